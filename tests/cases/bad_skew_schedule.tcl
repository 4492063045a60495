# ----------------------------------------------------------------------
# bad_skew_schedule.tcl : skew schedule with a misstated offset
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] ../../constraints/skew_schedule.tcl]

# sram_read written 0.5 ns earlier than built, at every corner
set misstated {}
foreach {group clock reference slow typical fast} $::bbrx_skew_schedule {
    if {$group eq "sram_read"} {
        lassign [lmap value [list $slow $typical $fast] { format %.2f [expr {$value - 0.5}] }] slow typical fast
    }
    lappend misstated $group $clock $reference $slow $typical $fast
}
set ::bbrx_skew_schedule $misstated
