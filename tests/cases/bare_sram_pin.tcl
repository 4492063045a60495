# ----------------------------------------------------------------------
# bare_sram_pin.tcl : Diodes added, then one SRAM pin's removed
# ----------------------------------------------------------------------

# The good copy has the flow's diodes. The bad copy loses every diode on
# the net of u_llr_lo.u_macro/A_ADDR[6], and the pins of that net are
# written out as the ones the check must name. The ECO's diode step, at
# the reach, must add no diode to the good copy and must give the bad
# copy diodes on that net alone.
read_db $::env(DIODE_DB)
source $::env(BBRX_FLOW)/sram_diodes.tcl

set block [ord::get_db_block]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bbrx_diode_master} { incr diodes }
}
if {$diodes == 0} {
    bbrx_add_sram_diodes sram_diode_ $::bbrx_diode_aim
    global_connect
    detailed_placement
}
write_db $::env(GOOD_DB)

# The ECO's step on the good copy; a diode it adds is not written out
set fail 0
set added [bbrx_add_sram_diodes probe_good_ $::bbrx_diode_reach]
if {[llength $added]} {
    puts "FAIL the ECO's diode step added [llength $added] diodes to protected pins"
    set fail 1
}

set iterm [$block findITerm {u_llr_lo.u_macro/A_ADDR[6]}]
if {$iterm eq "NULL"} {
    puts "FAIL no pin u_llr_lo.u_macro/A_ADDR\[6\]"
    exit 1
}
set net [$iterm getNet]
set expected {}
foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq $::bbrx_diode_master} {
        odb::dbInst_destroy [$other getInst]
    }
}
foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] isBlock] && [$other isInputSignal]} {
        lappend expected "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
}
set out [open $::env(EXPECTED) w]
puts $out [join [lsort $expected] \n]
close $out
write_db $::env(BAD_DB)

# The ECO's step on the bad copy, not written out
set added [lsort -unique [bbrx_add_sram_diodes probe_bad_ $::bbrx_diode_reach]]
if {$added ne [list [$net getName]]} {
    puts "FAIL the ECO's diode step gave diodes to {$added}, not to [$net getName] alone"
    set fail 1
}
exit $fail
