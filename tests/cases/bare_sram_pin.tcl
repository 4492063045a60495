# ----------------------------------------------------------------------
# bare_sram_pin.tcl : Diodes added, then one SRAM pin's removed
# ----------------------------------------------------------------------

# The good copy has the flow's diodes. The bad copy loses every diode on
# the net of u_llr_lo.u_macro/A_ADDR[6], and the pins of that net are
# written out as the ones the check must name.
read_db $::env(DIODE_DB)
source $::env(BBRX_FLOW)/sram_diodes.tcl

set block [ord::get_db_block]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bbrx_diode_master} { incr diodes }
}
if {$diodes == 0} {
    bbrx_add_sram_diodes sram_diode_
    global_connect
    detailed_placement
}
write_db $::env(GOOD_DB)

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
