# ----------------------------------------------------------------------
# clock_trunk.tcl : balanced clk_core trunk along the logic band
# ----------------------------------------------------------------------

# The clk_core pin sits at the centre of the north edge and the logic
# band runs 4 mm east to west, so the tree builder's own top levels
# came out up to 0.9 ns apart between near and far sinks. The trunk
# here drops from the pin to the band centre and then splits three
# times along the band, every arm cut into equal segments, so that each
# of the eight taps lies behind the same wire and the same buffers. The
# tree builder then builds only below the taps.

set ::bbrx_trunk [dict create \
    buffer   sg13g2_buf_16 \
    pad      sg13g2_buf_4  \
    split    sg13g2_buf_8  \
    levels   3             \
    segment  560.0         \
    balance  0.04          \
]

proc bbrx_um_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A trunk buffer at x y in um, driven from input_net, with a new net.
proc bbrx_trunk_buffer {name input_net x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster [dict get $::bbrx_trunk buffer]]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    $buffer setLocation [bbrx_um_to_dbu $x] [bbrx_um_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $output
}

# An arm from x_from to x_to at height y, in equal segments of at most
# the trunk segment, each ending at a buffer. Returns the last net.
proc bbrx_trunk_arm {prefix input_net x_from x_to y segments} {
    set net $input_net
    for {set step 1} {$step <= $segments} {incr step} {
        set x [expr {$x_from + ($x_to - $x_from) * $step / double($segments)}]
        set net [bbrx_trunk_buffer ${prefix}_$step $net $x $y]
    }
    return $net
}

# The band between the north and south macro rows, in um.
proc bbrx_logic_band {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set bottom [$core yMin]
    set top    [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] > $middle} {
            set top [expr {min($top, [$box yMin])}]
        } else {
            set bottom [expr {max($bottom, [$box yMax])}]
        }
    }
    return [list [expr {[$core xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] \
                 [expr {[$core xMax] / double($dbu)}] [expr {$top / double($dbu)}]]
}

# Builds the trunk of one clock and moves every sink of its port net to
# the tap of its column. Returns the tap nets, west to east.
proc bbrx_build_trunk {clock} {
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set levels  [dict get $::bbrx_trunk levels]
    set longest [dict get $::bbrx_trunk segment]
    set port    [$block findBTerm $clock]
    set root    [$port getNet]
    set sinks   [$root getITerms]

    lassign [bbrx_logic_band] x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set y_band [expr {($y0 + $y1) / 2.0}]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x_pin [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y_pin [expr {[$pin_box yMin] / double($dbu)}]

    # Drop from the pin to the band centre
    set x_centre [expr {$x0 + $width / 2.0}]
    set drop [expr {max(1, int(ceil(($y_pin - $y_band) / $longest)))}]
    set net $root
    for {set step 1} {$step <= $drop} {incr step} {
        set y [expr {$y_pin - ($y_pin - $y_band) * $step / double($drop)}]
        set x [expr {$x_pin + ($x_centre - $x_pin) * $step / double($drop)}]
        set net [bbrx_trunk_buffer u_${clock}_trunk_drop_$step $net $x $y]
    }

    # Binary splits along the band
    # Both arms of a level have the same segments, so every tap lies
    # behind the same wire and the same buffers.
    set nodes [list [list $x_centre $net]]
    set segments {}
    for {set level 1} {$level <= $levels} {incr level} {
        set arm   [expr {$width / pow(2, $level + 1)}]
        set count [expr {max(1, int(ceil($arm / $longest)))}]
        lappend segments [format %.0f [expr {$arm / $count}]]
        set next {}
        set index 0
        foreach node $nodes {
            lassign $node x net
            foreach side {-1 1} {
                set name u_${clock}_trunk_l${level}_$index
                lappend next [list [expr {$x + $side * $arm}] \
                    [bbrx_trunk_arm $name $net $x [expr {$x + $side * $arm}] $y_band $count]]
                incr index
            }
        }
        set nodes $next
    }

    # Sinks go to the tap of their column.
    set taps [lmap node $nodes { lindex $node 1 }]
    set column_width [expr {$width / [llength $taps]}]
    set counts [lrepeat [llength $taps] 0]
    foreach iterm $sinks {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set column [expr {max(0, min([llength $taps] - 1, int(($x - $x0) / $column_width)))}]
        $iterm disconnect
        $iterm connect [lindex $taps $column]
        lset counts $column [expr {[lindex $counts $column] + 1}]
    }

    set buffers [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] u_${clock}_trunk_*]]
    utl::info FLW 970 [format "%s trunk: %d buffers, %d taps, drop %d segments, arms in segments of %s um, sinks a tap %s." \
        $clock $buffers [llength $taps] $drop $segments $counts]
    return [lmap tap $taps { $tap getName }]
}

# Nets that the tree builder is to build: the taps, the other clock
# ports' nets and the outputs of clock gates.
proc bbrx_tree_roots {taps} {
    set block [ord::get_db_block]
    set roots $taps
    foreach clock {clk_adc clk_cfg} {
        lappend roots [[[$block findBTerm $clock] getNet] getName]
    }
    foreach inst [$block getInsts] {
        if {![string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} continue
        lappend roots [[[$inst findITerm GCLK] getNet] getName]
    }
    return $roots
}

# ======================================================================
# clk_adc branches
# ======================================================================

# The detector's clock gate hangs on the clk_adc port net itself, and
# every other sink moves to one buffer beside the pin, so that the gated
# and the free branch start together and can be balanced at their roots.
proc bbrx_split_gated {clock} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set port   [$block findBTerm $clock]
    set root   [$port getNet]
    set box    [[lindex [$port getBPins] 0] getBBox]
    set x      [expr {[$box xMax] / double($dbu) + 20.0}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set loads  {}
    set gates  {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match "sg13g2_*lgcp_*" [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [[[$iterm getInst] findITerm GCLK] getNet]
        } else {
            lappend loads $iterm
        }
    }
    set free [bbrx_trunk_buffer u_${clock}_free $root $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $free
    }
    utl::info FLW 971 "$clock: [llength $loads] sinks on the free branch, [llength $gates] gated branches."
    return [concat [list [$free getName]] [lmap net $gates { $net getName }]]
}

# ======================================================================
# Branch balance
# ======================================================================

# Clock pins of registers and macros below a net, through the tree's
# buffers and inverters.
proc bbrx_branch_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [bbrx_tree_output $inst]
            if {$output ne "NULL"} {
                lappend nets [$output getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Output of a clock buffer or inverter, else NULL.
proc bbrx_tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} { return NULL }
    foreach pin {X Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc bbrx_branch_mean {net} {
    set sum 0.0
    set count 0
    foreach iterm [bbrx_branch_sinks $net] {
        if {[bbrx_scheduled $iterm]} continue
        set arrival [bbrx_arrival $iterm]
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# One buffer between a branch root and everything below it.
proc bbrx_pad_branch {net index} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster [dict get $::bbrx_trunk pad]]
    set name   "u_clk_pad_[$net getName]_$index"
    set pad    [odb::dbInst_create $block $master $name]
    set out    [odb::dbNet_create $block ${name}_clock]
    $out setSigType CLOCK
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        if {[bbrx_scheduled $iterm]} continue
        $iterm disconnect
        $iterm connect $out
    }
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $out
    if {$driver ne "NULL"} {
        $pad setLocation {*}[$driver getLocation]
    } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        $pad setLocation [$box xMin] [$box yMin]
    }
    $pad setPlacementStatus PLACED
}

# The pad of bbrx_pad_branch taken out again.
proc bbrx_unpad_branch {net index} {
    set block [ord::get_db_block]
    set name  "u_clk_pad_[$net getName]_$index"
    set pad   [$block findInst $name]
    set out   [[$pad findITerm X] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out
}

# Sinks of the skew schedule, which pads leave where they are.
proc bbrx_scheduled {iterm} {
    return [expr {[info exists ::bbrx_scheduled] && [dict exists $::bbrx_scheduled [bbrx_pin_name $iterm]]}]
}

# Branches whose sinks arrive earlier on average than the latest
# branch's get buffers at their roots, one at a time, while each brings
# them nearer.
proc bbrx_balance_branches {clock branches} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set means {}
    foreach name $branches {
        dict set means $name [bbrx_branch_mean [$block findNet $name]]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    foreach name $branches {
        set net   [$block findNet $name]
        set mean  [dict get $means $name]
        set start $mean
        set pads  0
        while {$target - $mean > [dict get $::bbrx_trunk balance]} {
            bbrx_pad_branch $net $pads
            estimate_parasitics -placement
            set next [bbrx_branch_mean $net]
            incr pads
            if {abs($target - $next) > abs($target - $mean)} {
                bbrx_unpad_branch $net [incr pads -1]
                estimate_parasitics -placement
                break
            }
            set mean $next
        }
        utl::info FLW 972 [format "%s %s: mean %.3f to %.3f ns at the slow corner, target %.3f, %d pads." \
            $clock $name $start $mean $target $pads]
    }
}

# ======================================================================
# Fanout
# ======================================================================

# The tree builder's upper levels drove up to 32 buffers from one pin
# against the kit's fanout limit of 8. Every tree net with more loads is
# split: its loads, in order along x, go in equal groups behind new
# buffers beside them, so that a whole level moves by one buffer.
proc bbrx_split_clock_fanout {limit} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster [dict get $::bbrx_trunk split]]
    set nets {}
    foreach clock {clk_core clk_adc clk_cfg} {
        lappend nets [[$block findBTerm $clock] getNet]
    }
    set split 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads $iterm
            set output [bbrx_tree_output [$iterm getInst]]
            if {$output eq "NULL" && [string match "sg13g2_*lgcp_*" [[[$iterm getInst] getMaster] getName]]} {
                set output [[$iterm getInst] findITerm GCLK]
            }
            if {$output ne "NULL"} { lappend nets [$output getNet] }
        }
        if {[llength $loads] <= $limit} continue

        set keyed {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            lappend keyed [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $iterm]
        }
        # Groups of one less than the limit keep room for a scheduled
        # sink that climbs the tree later.
        set keyed  [lsort -integer -index 0 $keyed]
        set groups [expr {([llength $keyed] + $limit - 2) / ($limit - 1)}]
        set size   [expr {([llength $keyed] + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
            set chunk [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name "u_clk_split_[$net getName]_$group"
            set buffer [odb::dbInst_create $block $master $name]
            set out    [odb::dbNet_create $block ${name}_clock]
            $out setSigType CLOCK
            set x 0
            set y 0
            foreach entry $chunk {
                lassign $entry cx cy iterm
                incr x $cx
                incr y $cy
                $iterm disconnect
                $iterm connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            $buffer setLocation [expr {$x / (2 * [llength $chunk])}] [expr {$y / (2 * [llength $chunk])}]
            $buffer setPlacementStatus PLACED
        }
        utl::info FLW 974 "[$net getName]: [llength $loads] loads split over $groups buffers."
        incr split
    }
    utl::info FLW 975 "$split clock nets split to at most $limit loads."
}
