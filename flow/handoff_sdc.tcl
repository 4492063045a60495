# ----------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone constraints of one mode and corner
# ----------------------------------------------------------------------

set out $::env(HANDOFF_OUT)
file delete -force $out

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)

proc load_parasitics {} {
    if {$::env(HANDOFF_PARASITICS) eq "placement"} {
        estimate_parasitics -placement
    } else {
        read_spef $::env(HANDOFF_PARASITICS)
    }
}

source $::env(PLATFORM_DIR)/setRC.tcl
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# ======================================================================
# Constraints as the timer holds them
# ======================================================================

# at_mean_arrival has put the register nearest the mean arrival of each
# clock at this corner as the reference pin of the port budgets, and
# write_sdc names it. The nearest register differs from corner to corner,
# and on run 11's database none lay within 1.4 ps of the mean at both the
# slow and the fast corner, so the constraints are written one corner a
# file.
set timer_sdc [file rootname $out].timer.sdc
write_sdc -no_timestamp -digits 6 $timer_sdc

# The constraints read after the last at_mean_arrival leave the arrivals
# out of date, and the clock pins hold none until they are timed again.
report_worst_slack -max

set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set arrival [sta::time_sta_ui [lindex [dict values $arrivals] 0]]
    lappend references [format "%-9s %s at %.4f ns, mean %.4f ns" $clock [get_full_name $pin] \
        $arrival [mean_clock_arrival $clock]]
}

# ======================================================================
# Stand-alone file
# ======================================================================

# write_sdc names each library cell with its library, which is that of
# this corner alone. The library is left open, so that the file reads
# with the libraries of any corner.
set stream [open $timer_sdc]
set lines [split [string trimright [read $stream]] \n]
close $stream
file delete $timer_sdc

set name [file tail $out]
set sdc [open $out w]
puts $sdc "# [string repeat - 70]"
puts $sdc "# $name : $::env(HANDOFF_MODE) mode constraints of bbrx, $::env(HANDOFF_CORNER) corner"
puts $sdc "# [string repeat - 70]"
puts $sdc ""
puts $sdc "# Written by flow/handoff_sdc.tcl from $::env(HANDOFF_SDC) and"
puts $sdc "# [file tail $::env(HANDOFF_DB)], with the clocks propagated through the built trees."
puts $sdc "# Port budgets count from the register nearest the mean clock arrival"
puts $sdc "# at this corner:"
foreach line $references { puts $sdc "#   $line" }
puts $sdc ""
set replaced 0
foreach line $lines {
    incr replaced [regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line]
    puts $sdc $line
}
close $sdc
utl::info FLW 989 "$name: [llength $lines] lines, $replaced library cells left open, [llength $references] reference pins."
