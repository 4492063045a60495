# ----------------------------------------------------------------------
# bad_handoff_lib.tcl : early timing model with two optimistic arcs
# ----------------------------------------------------------------------

# tclsh bad_handoff_lib.tcl GOOD_early.lib BAD_early.lib
lassign $argv good bad

set stream [open $good]
set lines [split [read $stream] \n]
close $stream

# llr_data[0] leaves clk_core 50 ps later, adc_valid holds 50 ps less
#   pin            timing type   shift (ns)
set planted {
    llr_data[0]    rising_edge   +0.05
    adc_valid      hold_rising   -0.05
}

set pin ""
set type ""
set table ""
set moved {llr_data[0] 0 adc_valid 0}
set lines [lmap line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\(\w+\) \{$} $line -> table
    if {[regexp {^\s*timing\(\) \{} $line]} { set type "" }
    foreach {planted_pin planted_type shift} $planted {
        if {$pin ne $planted_pin || $type ne $planted_type} continue
        if {$table ni {cell_rise cell_fall rise_constraint fall_constraint}} continue
        if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} continue
        set values [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }]
        set line "$head[join $values ,]$tail"
        dict incr moved $pin
    }
    set line
}]

# Each arc has a rise and a fall table.
dict for {name count} $moved {
    if {$count != 2} { error "$good: $count tables of $name moved, not two." }
}

set stream [open $bad w]
puts -nonewline $stream [join $lines \n]
close $stream
