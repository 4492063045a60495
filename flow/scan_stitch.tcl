# ----------------------------------------------------------------------
# scan_stitch.tcl : six scan chains stitched by placement
# ----------------------------------------------------------------------

# Every port, clock and first-stage name here comes from the RTL. The
# chains are built after global placement rather than in the skip-io
# step, because pins.tcl places every pin and the flow then skips that
# step.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 6

# The clock port behind a net, through clock gates.
proc bbrx_clock_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq "NULL" || [$source findITerm CLK] eq "NULL"} { return "" }
        set net [[$source findITerm CLK] getNet]
    }
    return ""
}

# Synchronizer stages that feed the next stage only: sync_2ff's meta
# and both capture_n flops of reset_sync. No chain ends on one and no
# lockup latch follows one, or the crossing check fails.
proc bbrx_first_stage {inst} {
    set name [string map {\\ ""} [$inst getName]]
    return [expr {[string match {*.meta$*} $name] || [string match {*.capture_n\[*\]$*} $name]}]
}

proc bbrx_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bbrx_distance {a b} {
    lassign [bbrx_centre $a] ax ay
    lassign [bbrx_centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc bbrx_port_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc bbrx_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 941 "No port $name." }
    return [$bterm getNet]
}

# Column serpentine from the north edge, with an even number of columns
# so that the run also ends at the north edge. The last column is the
# one nearer the scan pins at x_pins.
proc bbrx_serpentine {flops x_pins} {
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [bbrx_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set width  [expr {max($x1 - $x0, 1)}]
    set height [expr {max($y1 - $y0, 1)}]

    # Column pitch sqrt(3 W H / n) balances column runs against zigzag.
    set pitch   [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
    set columns [expr {max(2, 2 * round($width / $pitch / 2.0))}]
    set reverse [expr {abs($x0 - $x_pins) < abs($x1 - $x_pins)}]

    set keyed {}
    foreach inst $flops x $xs y $ys {
        set column [expr {min($columns - 1, int(($x - $x0) * $columns / $width))}]
        if {$reverse} { set column [expr {$columns - 1 - $column}] }
        set key [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

    # Move the last flop that is not a first stage to the end.
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        if {![bbrx_first_stage [lindex $ordered $index]]} break
    }
    if {$index < 0} { utl::error FLW 942 "A scan run holds only synchronizer first stages." }
    set last [lindex $ordered $index]
    return [concat [lreplace $ordered $index $index] [list $last]]
}

# Scan ports get their buffers here, because the placer buffered the
# ports before the chains existed. Each sits inside the core below its
# pin. The input's buffer returns the net that it drives.
proc bbrx_port_buffer {name inst_name} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set net    [bbrx_port_net $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $inst_name]
    set out    [odb::dbNet_create $block "${inst_name}_net"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    bbrx_place_at_pin $buffer $name
    return $out
}

proc bbrx_drive_port {name inst_name source} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] $inst_name]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect [bbrx_port_net $name]
    bbrx_place_at_pin $buffer $name
}

proc bbrx_place_at_pin {inst name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [expr {[[$block getCoreArea] yMax] - 10 * $dbu}]
    $inst setPlacementStatus PLACED
}

# Remove the tie cells and buffers that drove a net, and the net.
proc bbrx_remove_tie {net port} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match "sg13g2_tie*" $master] && ![string match "sg13g2_buf_*" $master]} {
            utl::error FLW 947 "$port also reaches [$inst getName]."
        }
        set input [$inst findITerm A]
        set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1 && ![llength [$input_net getBTerms]]} {
            bbrx_remove_tie $input_net $port
        }
    }
    odb::dbNet_destroy $net
}

# ======================================================================
# Flops by clock domain
# ======================================================================

set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set root [bbrx_clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk_core clk_adc clk_cfg}} {
        utl::error FLW 943 "Scan flop [$inst getName] is clocked from '$root'."
    }
    dict lappend domains $root $inst
}
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
    utl::info FLW 944 [format "%-8s %6d scan flops" $domain [llength $flops]]
}

# ======================================================================
# Chains
# ======================================================================

# Chain sizes differ by one flop at most.
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# clk_core flops, west to east, are cut into one slice per chain. Each
# smaller domain goes whole to the chain whose slice lies nearest its
# centroid, ahead of the chain's clk_core run and one lockup latch.
# Every chain then ends on a clk_core flop, so that scan_out leaves at
# the shift clock's mean arrival and not from the short clk_cfg tree,
# which missed the port's hold by 0.66 ns at the fast corner.
set core {}
foreach inst [dict get $domains clk_core] {
    lappend core [list [lindex [bbrx_centre $inst] 0] $inst]
}
set core [lmap entry [lsort -real -index 0 $core] { lindex $entry 1 }]

set foreign {}
dict for {domain flops} $domains {
    if {$domain eq "clk_core"} continue
    if {[llength $flops] >= [lindex $sizes end]} {
        utl::error FLW 945 "$domain has more flops than one chain holds."
    }
    set sum 0.0
    foreach inst $flops { set sum [expr {$sum + [lindex [bbrx_centre $inst] 0]}] }
    lappend foreign [list $domain [expr {$sum / [llength $flops]}] [llength $flops]]
}

# Slice centres for one assignment of domains to chains.
proc bbrx_slices {core sizes assignment foreign} {
    set slices {}
    set start 0
    foreach size $sizes chain [lsearch -all $sizes *] {
        foreach entry $foreign {
            lassign $entry domain x count
            if {[dict get $assignment $domain] == $chain} { incr size -$count }
        }
        set slice [lrange $core $start [expr {$start + $size - 1}]]
        lappend slices $slice
        incr start $size
    }
    return $slices
}

# Every assignment of distinct chains is tried, the nearest kept.
set best {}
set best_cost Inf
set chains [lsearch -all $sizes *]
proc bbrx_assignments {domains chains} {
    if {![llength $domains]} { return [list {}] }
    set found {}
    foreach chain $chains {
        set rest [lsearch -all -inline -not -exact $chains $chain]
        foreach tail [bbrx_assignments [lrange $domains 1 end] $rest] {
            lappend found [dict merge [dict create [lindex $domains 0] $chain] $tail]
        }
    }
    return $found
}
foreach assignment [bbrx_assignments [lmap entry $foreign { lindex $entry 0 }] $chains] {
    set slices [bbrx_slices $core $sizes $assignment $foreign]
    set cost 0.0
    foreach entry $foreign {
        lassign $entry domain x
        set slice [lindex $slices [dict get $assignment $domain]]
        set middle [lindex [bbrx_centre [lindex $slice [expr {[llength $slice] / 2}]]] 0]
        set cost [expr {$cost + abs($middle - $x)}]
    }
    if {$cost < $best_cost} {
        set best_cost $cost
        set best $assignment
    }
}
set slices [bbrx_slices $core $sizes $best $foreign]

# ======================================================================
# Stitching
# ======================================================================

# scan_en gets its own input buffer, which the placer's port buffering
# skips under case analysis. Design repair then builds the tree behind
# it, where it would leave a port net with 13,000 loads alone.
set enable_port [bbrx_port_net scan_en]
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] u_scan_en_buffer]
set scan_enable [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$enable_port getITerms] {
    $iterm disconnect
    $iterm connect $scan_enable
}
[$enable_buffer findITerm A] connect $enable_port
[$enable_buffer findITerm X] connect $scan_enable
set enable_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$enable_buffer setLocation [$enable_box xMin] [expr {[$enable_box yMin] - 20 * $dbu}]
$enable_buffer setPlacementStatus PLACED
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master   [[ord::get_db] findMaster sg13g2_tiehi]
set out_master    [[ord::get_db] findMaster sg13g2_and2_2]
set hop_master    [[ord::get_db] findMaster sg13g2_buf_1]
set hop_limit     [expr {100 * $dbu}]
set latches 0
set hops    0

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_net [bbrx_port_buffer "scan_in\[$chain\]" u_scan_in_$chain]
    set pin_x  [bbrx_port_x "scan_in\[$chain\]"]
    set runs {}
    set run_domains {}
    dict for {domain number} $best {
        if {$number == $chain} {
            lappend runs [dict get $domains $domain]
            lappend run_domains $domain
        }
    }
    lappend runs [lindex $slices $chain]
    lappend run_domains clk_core

    set previous $in_net
    set source_inst ""
    set length 0
    set first ""
    foreach run $runs domain $run_domains {
        if {![llength $run]} continue
        set ordered [bbrx_serpentine $run $pin_x]
        if {$first eq ""} { set first [lindex $ordered 0] }

        # Lockup latch between clock trees
        # It is transparent while the launching clock is low, so the
        # next tree may clock up to half a period late or early.
        if {$previous ne $in_net} {
            set name "u_scan_lockup_$chain"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
            set high  [odb::dbNet_create $block "${name}_reset_b"]
            set out   [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm D]       connect $previous
            [$latch findITerm GATE_N]  connect $launch_clock
            [$latch findITerm RESET_B] connect $high
            [$tie findITerm L_HI]      connect $high
            [$latch findITerm Q]       connect $out
            lassign [$launch_inst getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous $out
            set source_inst $latch
            incr latches
            utl::info FLW 946 "Chain $chain: lockup latch $name into $domain."
        }

        foreach inst $ordered {
            [$inst findITerm SCE] connect $scan_enable

            # A hop longer than hop_limit starts at a buffer beside the
            # source, so that a functional output never carries the wire.
            set source $previous
            if {$source_inst ne "" && [bbrx_distance $source_inst $inst] > $hop_limit} {
                set hop    [odb::dbInst_create $block $hop_master "u_scan_hop_[incr hops]"]
                set source [odb::dbNet_create $block "scan_hop_$hops"]
                [$hop findITerm A] connect $previous
                [$hop findITerm X] connect $source
                $hop setLocation {*}[$source_inst getLocation]
                $hop setPlacementStatus PLACED
            }
            [$inst findITerm SCD] connect $source
            set source_inst $inst
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set previous [$q getNet]
        }
        set launch_inst  [lindex $ordered end]
        set launch_clock [[$launch_inst findITerm CLK] getNet]
        incr length [llength $ordered]
    }

    # scan_out is tied low in the RTL. Its tie, and any buffer after it,
    # go. A gate beside the last flop drives the port, so that the flop's
    # functional output never carries the wire to the pin. The gate holds
    # scan_out low in functional mode, where the last flop of a chain may
    # have no reset and would show an unknown after reset.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net  [$out_port getNet]
    $out_port disconnect
    if {$old_net ne "NULL"} {
        bbrx_remove_tie $old_net "scan_out\[$chain\]"
    }
    set buffer [odb::dbInst_create $block $out_master "u_scan_out_$chain"]
    set out    [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm B] connect $scan_enable
    [$buffer findITerm X] connect $out
    $out_port connect [odb::dbNet_create $block "scan_out_${chain}_port"]
    bbrx_drive_port "scan_out\[$chain\]" u_scan_out_port_$chain $out
    $buffer setLocation {*}[$launch_inst getLocation]
    $buffer setPlacementStatus PLACED

    utl::info FLW 948 [format "Chain %d: %d flops, %s to %s." $chain $length \
        [$first getName] [$launch_inst getName]]
}
utl::info FLW 949 "$chain_count chains, $total flops, $latches lockup latches, $hops hop buffers."
