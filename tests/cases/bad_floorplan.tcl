# ----------------------------------------------------------------------
# bad_floorplan.tcl : failing input for the floorplan check
# ----------------------------------------------------------------------

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

# Mirror u_weights, so its pins face the north edge
foreach inst [$block getInsts] {
    if {[string match "*u_weights*u_macro" [$inst getName]]} { set weights $inst }
}
set location [$weights getLocation]
$weights setPlacementStatus PLACED
$weights setOrient MX
$weights setLocation {*}$location
$weights setPlacementStatus FIRM

# Move cfg_ack to the south edge
set pin   [lindex [[$block findBTerm cfg_ack] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x     [expr {([$box xMin] + [$box xMax]) / 2}]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - $width / 2}] 0 [expr {$x + $width / 2}] $depth

write_db $::env(BAD_DB)
