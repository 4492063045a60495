# ----------------------------------------------------------------------
# bad_clock_tree.tcl : failing input for the clock report
# ----------------------------------------------------------------------

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Twenty delay cells ahead of one clk_core register
foreach inst [$block getInsts] {
    if {[string match "*u_llr_out*" [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set victim $inst
        break
    }
}
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set step 0} {$step < 20} {incr step} {
    set cell [odb::dbInst_create $block $delay bad_clock_delay_$step]
    set out  [odb::dbNet_create $block bad_clock_net_$step]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    $cell setLocation {*}[$victim getLocation]
    $cell setPlacementStatus PLACED
    set net $out
}
$clock_pin connect $net
puts "Delayed [$victim getName]"

# Hold buffers worth a tenth of the standard-cell area
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area [expr {double([$delay getWidth]) * [$delay getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.1 * $area / $cell_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $delay hold_bad_$index
}
puts "Added $count unconnected hold cells"

write_db $::env(BAD_DB)
