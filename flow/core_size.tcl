# ----------------------------------------------------------------------
# core_size.tcl : die and core from the synthesized area
# ----------------------------------------------------------------------

# ABC buffers
# They are removed here, ahead of the flow's own removal, so that the
# core is sized without them.
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# Synthesized area
# Each flop is counted at the area of its scan twin (sg13g2_sdf* for
# sg13g2_df*), which replaces it right after the floorplan.
set block       [ord::get_db_block]
set cell_area   0.0
set macro_area  0.0
set cell_count  0
set dbu         [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Outline
# The die is 4:1 and the core sits inside it by a margin of whole sites
# (x) and whole rows (y), because the floorplan snaps the core origin to
# the row grid. With the die height h, the core area
# (a h - 2 mx)(h - 2 my) equals the synthesized area over the
# utilization, so h is the positive root of
# a h^2 - 2 (mx + a my) h + 4 mx my - A = 0.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set margin_x    $::env(FLOORPLAN_MARGIN_X)
set margin_y    $::env(FLOORPLAN_MARGIN_Y)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

set a $aspect
set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# Core height in whole rows, width in whole sites.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_width  [expr {round(($aspect * ($core_height + 2 * $margin_y) - 2 * $margin_x) / $site_width) * $site_width}]

# Frozen outline
# From RTL freeze on, the core keeps the size derived at the freeze
# (BBRX_FROZEN_CORE, width and height in um); the size that this
# synthesis alone would give is printed beside it.
if {[info exists ::env(BBRX_FROZEN_CORE)] && $::env(BBRX_FROZEN_CORE) ne ""} {
    puts [format "Derived core %.2f x %.2f um; frozen core %s um kept" \
        $core_width $core_height $::env(BBRX_FROZEN_CORE)]
    lassign $::env(BBRX_FROZEN_CORE) core_width core_height
}
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts "Core sizing"
puts [format "  standard cells      %8d  %12.1f um2" $cell_count $cell_area]
puts [format "  macros                        %12.1f um2" $macro_area]
puts [format "  target utilization  %8.1f %%" [expr {100 * $utilization}]]
puts [format "  core                %8.2f x %.2f um" $core_width $core_height]
puts [format "  die                 %8.2f x %.2f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  utilization         %8.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
