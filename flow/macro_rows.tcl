# ----------------------------------------------------------------------
# macro_rows.tcl : SRAM row plan shared by pins and macros
# ----------------------------------------------------------------------

# West-packed wrappers, a bar, then east-packed wrappers. The north row
# keeps the pin gap between its two groups.
set ::bbrx_north_row {u_smp_buf0 u_fft_dl | u_weights u_llr_hi}
set ::bbrx_south_row {u_smp_buf1 u_split_buf u_reorder_buf u_bitload | u_llr_lo}

# Below this the north pins and the clk_core entry no longer fit.
set ::bbrx_min_pin_gap 300.0

proc bbrx_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc bbrx_snap {value pitch origin mode} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$mode eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$origin + $steps * $pitch}]
}

# Wrapper name to macro instance, for every instance of a BLOCK master.
proc bbrx_find_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![regexp {^\\?(u_[a-z_0-9]+)[./\\]+u_macro$} $name -> wrapper]} {
            utl::error FLW 901 "Macro $name is not a wrapper's u_macro."
        }
        dict set found $wrapper $inst
    }
    return $found
}

# Pack one row: the west group from the west core edge, the east group
# from the east core edge, each neighbour a channel apart. Adds to the
# plan and returns the free span {x0 x1} between the groups.
proc bbrx_pack_row {plan_name row order} {
    upvar 1 $plan_name plan
    set orient [expr {$row eq "north" ? "R0" : "MX"}]
    set split  [lsearch $order |]
    set west   [lrange $order 0 [expr {$split - 1}]]
    set east   [lreverse [lrange $order [expr {$split + 1}] end]]

    set x_end [dict get $plan core_lx]
    foreach wrapper $west {
        lassign [bbrx_size $plan $wrapper] width height
        set x [dict get $plan core_lx]
        if {$wrapper ne [lindex $west 0]} {
            set x [bbrx_snap [expr {$x_end + $::env(MACRO_CHANNEL)}] [dict get $plan site] [dict get $plan core_lx] up]
        }
        bbrx_put plan $row $wrapper $x $orient
        set x_end [expr {$x + $width}]
    }

    set x_start [dict get $plan core_ux]
    foreach wrapper $east {
        lassign [bbrx_size $plan $wrapper] width height
        set limit $x_start
        if {$wrapper ne [lindex $east 0]} {
            set limit [expr {$x_start - $::env(MACRO_CHANNEL)}]
        }
        set x [bbrx_snap [expr {$limit - $width}] [dict get $plan site] [dict get $plan core_lx] down]
        bbrx_put plan $row $wrapper $x $orient
        set x_start $x
    }

    foreach group [list $west [lreverse $east]] {
        foreach left [lrange $group 0 end-1] right [lrange $group 1 end] {
            bbrx_add_channel plan $row $left $right
        }
    }

    # A span between the groups narrower than three channels is treated
    # as a channel too.
    if {$x_start - $x_end < 3 * $::env(MACRO_CHANNEL)} {
        bbrx_add_channel plan $row [lindex $west end] [lindex $east end]
    }
    return [list $x_end $x_start]
}

proc bbrx_size {plan wrapper} {
    set master [[dict get $plan macros $wrapper] getMaster]
    return [list [bbrx_um [$master getWidth]] [bbrx_um [$master getHeight]]]
}

# Rows sit flush with the north and south core edges.
proc bbrx_put {plan_name row wrapper x orient} {
    upvar 1 $plan_name plan
    lassign [bbrx_size $plan $wrapper] width height
    set y [expr {$row eq "north" ? [dict get $plan core_uy] - $height : [dict get $plan core_ly]}]
    dict set plan place $wrapper [list [dict get $plan macros $wrapper] $x $y $orient $width $height]
}

# Channel between two neighbours in a row, as deep as the shallower one.
proc bbrx_add_channel {plan_name row left right} {
    upvar 1 $plan_name plan
    lassign [dict get $plan place $left]  - left_x left_y - left_width left_height
    lassign [dict get $plan place $right] - right_x - - - right_height
    set depth [expr {min($left_height, $right_height)}]
    if {$row eq "north"} {
        set top [expr {$left_y + $left_height}]
        set box [list [expr {$left_x + $left_width}] [expr {$top - $depth}] $right_x $top]
    } else {
        set box [list [expr {$left_x + $left_width}] $left_y $right_x [expr {$left_y + $depth}]]
    }
    dict lappend plan ${row}_channels $box
}

# Plan both rows on the current core. The dict holds
#   place     wrapper -> {inst x y orient width height}
#   channels  {x0 y0 x1 y1} of each channel between macros
#   gap       {x0 x1} of the north pin gap
#   west      {y0 y1} of the free band on the west edge, east likewise
proc bbrx_plan_rows {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set plan  [dict create \
        core_lx  [bbrx_um [$core xMin]] core_ly [bbrx_um [$core yMin]] \
        core_ux  [bbrx_um [$core xMax]] core_uy [bbrx_um [$core yMax]] \
        site     [bbrx_um [[[lindex [$block getRows] 0] getSite] getWidth]] \
        macros   [bbrx_find_macros] place {} north_channels {} south_channels {}]

    set planned [lsearch -all -inline -not [concat $::bbrx_north_row $::bbrx_south_row] |]
    foreach wrapper $planned {
        if {![dict exists $plan macros $wrapper]} {
            utl::error FLW 902 "No macro found under $wrapper."
        }
    }
    if {[dict size [dict get $plan macros]] != [llength $planned]} {
        utl::error FLW 903 "Found [dict size [dict get $plan macros]] macros, planned [llength $planned]."
    }

    foreach row {north south} {
        lassign [bbrx_pack_row plan $row [set ::bbrx_${row}_row]] free_west free_east
        if {$free_east - $free_west < $::env(MACRO_CHANNEL)} {
            utl::error FLW 904 [format "The %s row needs %.1f um more core width." \
                $row [expr {$::env(MACRO_CHANNEL) - ($free_east - $free_west)}]]
        }
        if {$row eq "north"} {
            dict set plan gap [list $free_west $free_east]
        }
    }

    # A core too narrow for the pin gap sends u_fft_dl to a second tier
    # under u_smp_buf0.
    lassign [dict get $plan gap] gap_west gap_east
    if {$gap_east - $gap_west < $::bbrx_min_pin_gap} {
        utl::info FLW 905 [format "Pin gap of %.1f um too narrow, u_fft_dl goes to a second tier." \
            [expr {$gap_east - $gap_west}]]
        dict set plan north_channels {}
        dict set plan gap [bbrx_pack_row plan north [lsearch -all -inline -not $::bbrx_north_row u_fft_dl]]

        lassign [dict get $plan place u_smp_buf0] - x y - width
        lassign [bbrx_size $plan u_fft_dl] lower_width lower_height
        set lower_y [expr {$y - $::env(MACRO_CHANNEL) - $lower_height}]
        dict set plan place u_fft_dl [list [dict get $plan macros u_fft_dl] $x $lower_y R0 $lower_width $lower_height]
        dict lappend plan north_channels [list $x [expr {$lower_y + $lower_height}] [expr {$x + min($width, $lower_width)}] $y]
    }
    dict set plan channels [concat [dict get $plan north_channels] [dict get $plan south_channels]]

    set west_top [lindex [dict get $plan place u_smp_buf0] 2]
    if {[lindex [dict get $plan place u_fft_dl] 1] == [dict get $plan core_lx]} {
        set west_top [lindex [dict get $plan place u_fft_dl] 2]
    }
    set core_ly [dict get $plan core_ly]
    dict set plan west [list [expr {$core_ly + [lindex [dict get $plan place u_smp_buf1] 5]}] $west_top]
    dict set plan east [list [expr {$core_ly + [lindex [dict get $plan place u_llr_lo] 5]}] \
                             [lindex [dict get $plan place u_llr_hi] 2]]
    return $plan
}
