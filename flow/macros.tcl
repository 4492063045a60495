# ----------------------------------------------------------------------
# macros.tcl : SRAM rows and channel blockages
# ----------------------------------------------------------------------

source $::env(BBRX_FLOW)/macro_rows.tcl

set plan [bbrx_plan_rows]

# SRAM pins lie on the bottom edge, so the north row stays R0 and the
# south row is mirrored (MX) to face the central band.
dict for {wrapper placement} [dict get $plan place] {
    lassign $placement inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 921 [format "%-14s %-3s at %8.2f %8.2f" $wrapper $orient $x $y]
}

# Channel keep-outs
# Soft blockages keep the global placer out of the channels, whose
# mouths otherwise overflow in global routing. Buffers may still land.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach box [dict get $plan channels] {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}
utl::info FLW 922 "[llength [dict get $plan channels]] channel blockages."
