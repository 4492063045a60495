# ----------------------------------------------------------------------
# pre_grt.tcl : SRAM antenna diodes ahead of global routing
# ----------------------------------------------------------------------

source $::env(BBRX_FLOW)/sram_diodes.tcl

set diode_nets [bbrx_add_sram_diodes sram_diode_ $::bbrx_diode_aim]
utl::info FLW 966 "[llength $diode_nets] SRAM antenna diodes added."
global_connect

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

if {[bbrx_diode_report] > 0} {
    utl::error FLW 967 "SRAM pins without an antenna diode beside them."
}
