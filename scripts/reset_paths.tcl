# ----------------------------------------------------------------------
# reset_paths.tcl : Reset assertion to SRAM pins, through clear arcs
# ----------------------------------------------------------------------

# Each domain's reset asserts from a clocked flop, so the path from that
# flop through the clear arcs of the flops it resets to the SRAM address,
# enable and data pins can be timed. Sign-off does not time through clear
# arcs, and paths that end at the cleared flops' own D pins are of no
# consequence, because those flops stay in reset. Only the SRAM pins count
# here, at the slow corner, against REQUIRED_SLACK (default 0).

foreach lib [split $::env(SLOW_LIBS)] {
    read_liberty $lib
}
read_db $::env(RESET_DB)
read_sdc $::env(RESET_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set ::sta_preset_clear_arcs_enabled 1
set required [expr {[info exists ::env(REQUIRED_SLACK)] ? $::env(REQUIRED_SLACK) : 0.0}]

set failed 0
foreach domain {core adc} {
    set start [get_pins u_rst_$domain.held_n*/CLK]
    if {[llength $start] != 1} {
        puts "FAIL $domain reset flop not found"
        incr failed
        continue
    }
    foreach macro [get_cells *.u_macro] {
        set name [get_full_name $macro]
        set ends [get_pins -of_objects $macro -filter "direction == input && name !~ *CLK && name !~ *DLY"]
        set path [find_timing_paths -from $start -to $ends -path_delay max]
        if {[llength $path] == 0} {
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
        if {$slack < $required} {
            puts [format "FAIL %-5s %-16s %8.3f ns at %s" $domain $name $slack $endpoint]
            incr failed
        } else {
            puts [format "ok   %-5s %-16s %8.3f ns at %s" $domain $name $slack $endpoint]
        }
        incr checked($domain)
    }
    if {![info exists checked($domain)]} {
        puts "FAIL $domain reset reaches no SRAM pin through a clear arc"
        incr failed
    }
}

if {$failed} {
    puts "RESET PATHS FAILED: $failed misses"
    exit 1
}
puts "RESET PATHS PASSED"
