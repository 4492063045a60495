# ----------------------------------------------------------------------
# sram_diodes_check.tcl : Every SRAM pin has its antenna diode
# ----------------------------------------------------------------------

read_db $::env(DIODE_DB)
source $::env(BBRX_FLOW)/sram_diodes.tcl

set pins [llength [bbrx_diode_pins]]
set bare [bbrx_diode_report]
if {$pins == 0} {
    puts "FAIL no SRAM pin found in $::env(DIODE_DB)"
    exit 1
}
if {$bare > 0} {
    puts "FAIL $bare SRAM pins without an antenna diode within $::bbrx_diode_reach um"
    exit 1
}
puts "ok   every one of $pins SRAM pins has a diode or tie cell within $::bbrx_diode_reach um"
