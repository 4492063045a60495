# ----------------------------------------------------------------------
# bad_handoff_sdc.tcl : stand-alone constraints with one budget moved
# ----------------------------------------------------------------------

# tclsh bad_handoff_sdc.tcl GOOD.sdc BAD.sdc
lassign $argv good bad

set stream [open $good]
set lines [split [read $stream] \n]
close $stream

# llr_ready arrives 50 ps later than its budget
set moved 0
set lines [lmap line $lines {
    if {[regexp {^set_input_delay (\S+) (.* -max .*\[get_ports \{llr_ready\}\])$} $line -> delay rest]} {
        set line "set_input_delay [format %.6f [expr {$delay + 0.05}]] $rest"
        incr moved
    }
    set line
}]
if {$moved != 1} { error "$good holds $moved maximum input delays of llr_ready, not one." }

set stream [open $bad w]
puts -nonewline $stream [join $lines \n]
close $stream
