# ----------------------------------------------------------------------
# scan_replace.tcl : every flop swapped for its scan twin
# ----------------------------------------------------------------------

# scan_replace crashes on this kit once the power grid is built, so it
# runs at the end of the floorplan step. SCD and SCE stay open until the
# chains are stitched after global placement.
scan_replace

set flops 0
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr flops
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    utl::error FLW 931 "[llength $plain] flops have no scan twin: [lrange $plain 0 4]"
}
utl::info FLW 932 "$flops flops replaced by scan flops."
