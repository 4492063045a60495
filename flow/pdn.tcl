# ----------------------------------------------------------------------
# pdn.tcl : power grid of bbrx
# ----------------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# TopMetal2 belongs to the chip, so the block's supply pins are its
# TopMetal1 straps.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ======================================================================
# SRAM grid
# ======================================================================

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4.
# Metal5 straps cross them every 15 um, which is less than the shortest
# pin (VDDARRAY! of the 64x64 macro, 18.9 um).
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend sram_masters [$master getName] }
}
set sram_masters [lsort -unique $sram_masters]

define_pdn_grid -macro -name sram_grid -cells $sram_masters -voltage_domains CORE \
    -grid_over_boundary -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 2.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
