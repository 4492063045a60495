# ----------------------------------------------------------------------
# check_floorplan.tcl : placed database against the floorplan targets
# ----------------------------------------------------------------------

set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/results/ihp-sg13g2/bbrx/base/3_place.odb"}]
set config   [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

set target_utilization 53.0
set utilization_band   5.0
set target_aspect      4.0
set channel_target     40.0
set grid               0.005

set north_row {u_smp_buf0 u_fft_dl u_weights u_llr_hi}
set south_row {u_smp_buf1 u_split_buf u_reorder_buf u_bitload u_llr_lo}

set ::failures 0

proc report {ok item text} {
    if {!$ok} { incr ::failures }
    puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

if {![file exists $database] || ![file exists $config]} {
    report 0 inputs "missing $database or $config"
    exit 1
}
read_db $database
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]]  die_lx  die_ly  die_ux  die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy

# ======================================================================
# Outline and utilization
# ======================================================================

set aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
report [expr {abs($aspect - $target_aspect) < 0.02 * $target_aspect}] outline \
    [format "die %.2f x %.2f um, %.3f:1, core %.2f x %.2f um" \
        [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $aspect \
        [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report [expr {abs($utilization - $target_utilization) <= $utilization_band}] utilization \
    [format "%.1f %% (cells %.0f um2, macros %.0f um2), target %.0f %% +- %.0f" \
        $utilization $cell_area $macro_area $target_utilization $utilization_band]

# ======================================================================
# Macros
# ======================================================================

set boxes {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^\\?(u_[a-z_0-9]+)[./\\]+u_macro$} $name -> wrapper]} {
        report 0 "macro $name" "not inside a wrapper"
        continue
    }
    set box [box_um [$inst getBBox]]
    dict set boxes $wrapper $box
    lassign $box x0 y0 x1 y1

    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "fixed $wrapper" [$inst getPlacementStatus]
    report [expr {$x0 >= $core_lx && $y0 >= $core_ly && $x1 <= $core_ux && $y1 <= $core_uy}] \
        "inside $wrapper" [format "%.3f %.3f %.3f %.3f" {*}$box]
    set step [expr {$grid * [$block getDbUnitsPerMicron]}]
    set on_grid 1
    foreach coordinate [$inst getLocation] {
        if {abs($coordinate / $step - round($coordinate / $step)) > 1e-6} { set on_grid 0 }
    }
    report $on_grid "snap $wrapper" [format "origin %.3f %.3f" [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]

    # Signal pins must face the central band: the side of the macro
    # nearer the core's middle.
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        lappend pin_y [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
    }
    set pin_mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    set centre   [expr {($y0 + $y1) / 2}]
    set orient   [$inst getOrient]
    if {$wrapper in $north_row} {
        set flush [expr {abs($y1 - $core_uy) < 0.01 || $wrapper eq "u_fft_dl"}]
        report [expr {$orient eq "R0" && $pin_mean < $centre}] "orientation $wrapper" \
            [format "%s, pins %.1f um below centre" $orient [expr {$centre - $pin_mean}]]
    } elseif {$wrapper in $south_row} {
        set flush [expr {abs($y0 - $core_ly) < 0.01}]
        report [expr {$orient eq "MX" && $pin_mean > $centre}] "orientation $wrapper" \
            [format "%s, pins %.1f um above centre" $orient [expr {$pin_mean - $centre}]]
    } else {
        set flush 0
        report 0 "row $wrapper" "belongs to no planned row"
    }
    report $flush "edge $wrapper" [format "bottom %.2f top %.2f" $y0 $y1]
}

set planned [concat $north_row $south_row]
report [expr {[lsort [dict keys $boxes]] eq [lsort $planned]}] "macro set" \
    "[dict size $boxes] found: [lsort [dict keys $boxes]]"

set wrappers [dict keys $boxes]
foreach a $wrappers {
    foreach b [lrange $wrappers [expr {[lsearch $wrappers $a] + 1}] end] {
        if {[overlap_area [dict get $boxes $a] [dict get $boxes $b]] > 0} {
            report 0 "overlap $a" "overlaps $b"
        }
    }
}
report 1 "overlap" "checked [llength $wrappers] macros pairwise"

# ======================================================================
# Channels
# ======================================================================

# Neighbours in a row closer than three channels form a channel, which
# must be at least about 40 um wide and covered by soft placement
# blockages.
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [box_um [$blockage getBBox]] }
}
foreach row [list $north_row $south_row] {
    set placed [lsearch -all -inline -exact -not [lmap w $row { expr {[dict exists $boxes $w] ? $w : ""} }] ""]
    set placed [lsort -command {apply {{a b} {
        upvar 1 boxes boxes
        expr {[lindex [dict get $boxes $a] 0] < [lindex [dict get $boxes $b] 0] ? -1 : 1}
    }}} $placed]
    foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
        lassign [dict get $boxes $left]  - ly0 lx1 ly1
        lassign [dict get $boxes $right] rx0 ry0 - ry1
        set width [expr {$rx0 - $lx1}]
        if {$width <= 0 || $width > 3 * $channel_target} continue
        set channel [list $lx1 [expr {max($ly0, $ry0)}] $rx0 [expr {min($ly1, $ry1)}]]
        set covered 0.0
        foreach box $soft { set covered [expr {$covered + [overlap_area $channel $box]}] }
        set area [expr {$width * ([lindex $channel 3] - [lindex $channel 1])}]
        set share [expr {$area > 0 ? 100.0 * $covered / $area : 0.0}]
        report [expr {$width >= $channel_target - 5.0 && $share >= 99.0}] "channel $left-$right" \
            [format "%.2f um wide, %.0f %% soft blockage" $width $share]
    }
}

# Second tier, when used, keeps its own channel under u_smp_buf0.
if {[dict exists $boxes u_fft_dl] && [dict exists $boxes u_smp_buf0] &&
    abs([lindex [dict get $boxes u_fft_dl] 3] - $core_uy) > 0.01} {
    lassign [dict get $boxes u_smp_buf0] ux0 uy0 ux1
    lassign [dict get $boxes u_fft_dl]   lx0 - lx1 ly1
    set channel [list [expr {max($ux0, $lx0)}] $ly1 [expr {min($ux1, $lx1)}] $uy0]
    set covered 0.0
    foreach box $soft { set covered [expr {$covered + [overlap_area $channel $box]}] }
    set area [expr {([lindex $channel 2] - [lindex $channel 0]) * ($uy0 - $ly1)}]
    report [expr {$uy0 - $ly1 >= $channel_target - 5.0 && $covered >= 0.99 * $area}] "channel u_smp_buf0-u_fft_dl" \
        [format "%.2f um high, second tier" [expr {$uy0 - $ly1}]]
}

# No row may reach under a macro.
set rows_under 0
foreach row [$block getRows] {
    set row_box [box_um [$row getBBox]]
    dict for {wrapper box} $boxes {
        if {[overlap_area $row_box $box] > 0} { incr rows_under }
    }
}
report [expr {$rows_under == 0}] "rows" "$rows_under rows overlap macros"

# ======================================================================
# Ports
# ======================================================================

proc expected_side {name} {
    foreach {pattern side} {
        adc_*      west   clk_adc    west   rst_adc_n  west
        llr_*      east
        cfg_*      north  tw_*       north  scan_*     north
        clk_core   north  clk_cfg    north  rst_core_n north  rst_cfg_n  north
        test_mode  north
    } {
        if {[string match $pattern $name]} { return $side }
    }
    return none
}

set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set sides {north 0 south 0 east 0 west 0}
set pin_gap {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
        report 0 "side $name" "not placed"
        continue
    }
    set pin_box [[lindex $pins 0] getBBox]
    lassign [box_um $pin_box] x0 y0 x1 y1
    set side unknown
    if {abs($y1 - $die_uy) < 0.01} { set side north }
    if {abs($y0 - $die_ly) < 0.01} { set side south }
    if {abs($x0 - $die_lx) < 0.01} { set side west }
    if {abs($x1 - $die_ux) < 0.01} { set side east }
    dict incr sides $side
    set wanted [expected_side $name]
    if {$side ne $wanted} {
        report 0 "side $name" "on the $side edge, planned $wanted"
    }
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set level [lsearch $layer_order $layer]
    if {$level < 1 || $level > 4} {
        report 0 "layer $name" "on $layer"
    }
    if {$name eq "clk_core"} {
        set clock_x [expr {($x0 + $x1) / 2}]
    }
}
report [expr {[dict get $sides south] == 0}] "ports by side" \
    [format "north %d, south %d, east %d, west %d" {*}[lmap s {north south east west} { dict get $sides $s }]]

# clk_core enters at the centre of the widest gap in the north row.
set north_spans {}
foreach wrapper $north_row {
    if {![dict exists $boxes $wrapper]} continue
    lassign [dict get $boxes $wrapper] x0 - x1 y1
    if {abs($y1 - $core_uy) < 0.01} { lappend north_spans [list $x0 $x1] }
}
set north_spans [lsort -real -index 0 $north_spans]
set widest {0 0}
foreach left [lrange $north_spans 0 end-1] right [lrange $north_spans 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > [lindex $widest 1] - [lindex $widest 0]} {
        set widest [list [lindex $left 1] [lindex $right 0]]
    }
}
set gap_centre [expr {([lindex $widest 0] + [lindex $widest 1]) / 2}]
if {[info exists clock_x]} {
    report [expr {abs($clock_x - $gap_centre) <= 1.0}] "clk_core entry" \
        [format "x %.2f, pin gap %.2f to %.2f (%.1f um)" $clock_x {*}$widest [expr {[lindex $widest 1] - [lindex $widest 0]}]]
} else {
    report 0 "clk_core entry" "no clk_core port"
}

# ======================================================================
# Routing layers and supply
# ======================================================================

set settings [read [open $config]]
foreach {variable wanted} {
    MIN_ROUTING_LAYER     Metal2
    MAX_ROUTING_LAYER     Metal5
    FLOORPLAN_UTILIZATION 53
    FLOORPLAN_ASPECT      4
} {
    set value none
    regexp "export\\s+$variable\\s*\\??=\\s*(\\S+)" $settings -> value
    report [expr {$value eq $wanted}] "flow $variable" "$value in [file tail $config]"
}
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set tech_layers [[[ord::get_db] getTech] getLayers]
set routing_names {}
foreach layer $tech_layers {
    if {[$layer getRoutingLevel] > 0} { dict set routing_names [$layer getRoutingLevel] [$layer getName] }
}
set min_name [expr {[dict exists $routing_names $min_layer] ? [dict get $routing_names $min_layer] : "unset"}]
set max_name [expr {[dict exists $routing_names $max_layer] ? [dict get $routing_names $max_layer] : "unset"}]
report [expr {$min_name eq "Metal2" && $max_name eq "Metal5"}] "database routing layers" "$min_name to $max_name"

set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
set supply_layers [lsort -unique $supply_layers]
report [expr {$supply_layers eq "TopMetal1"}] "supply pins" "on $supply_layers"

set top_shapes 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
report [expr {$top_shapes == 0}] "TopMetal2" "$top_shapes supply shapes"

# Every macro supply pin on its net, and each net in one piece.
set loose {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report [expr {[llength $loose] == 0}] "macro supply pins" "[llength $loose] not on VDD or VSS [lrange $loose 0 3]"
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    report $connected "grid $net" [expr {$connected ? "all shapes connected" : $message}]
}

# ======================================================================
# Verdict
# ======================================================================

if {$::failures} {
    puts "FLOORPLAN CHECK FAILED: $::failures misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
