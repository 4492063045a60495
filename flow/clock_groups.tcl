# ----------------------------------------------------------------------
# clock_groups.tcl : sinks and branches of the scheduled clock groups
# ----------------------------------------------------------------------

source $::env(BBRX_SCHEDULE)

# mean_clock_arrival, as the constraints use it
source /opt/signoff/sdc.tcl

# Hook scripts are sourced inside a procedure, so shared state is global.
set ::bbrx_tolerance 0.05
set ::bbrx_cells [dict create leaf sg13g2_buf_4]

# ======================================================================
# Queries
# ======================================================================

# Register name as the RTL spells it.
proc bbrx_register {inst} {
    regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" name
    return $name
}

# Clock pins of the registers that match any of the patterns.
proc bbrx_register_clocks {args} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [[$inst getMaster] findMTerm Q] eq "NULL"} continue
        set name [bbrx_register $inst]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend pins $clock
                break
            }
        }
    }
    return $pins
}

# The clock port behind a net, through buffers, inverters and gates.
proc bbrx_clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq "NULL"} { return "" }
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Clock pins of the SRAM ports on a clock whose read data is used.
proc bbrx_sram_read_clocks {clock} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach port {A B} {
            set clock_pin [$inst findITerm ${port}_CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
            if {[bbrx_clock_root [$clock_pin getNet]] ne $clock} continue
            set read 0
            foreach iterm [$inst getITerms] {
                if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set read 1 }
            }
            if {$read} { lappend pins $clock_pin }
        }
    }
    return $pins
}

proc bbrx_group_sinks {group} {
    set pins [eval [dict get $::bbrx_skew_sinks $group]]
    if {![llength $pins]} { utl::error FLW 961 "Clock group $group has no sinks." }
    return $pins
}

proc bbrx_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc bbrx_sta_pin {iterm} {
    return [get_pins [bbrx_pin_name $iterm]]
}

# Rising arrival of the clock at a pin at the slow corner, in ns, midway
# between its early and late arrival as sign-off's mean arrival counts
# it. The pin's own arrival properties take the earliest and latest over
# every corner loaded, which mixes the fast and the slow corner.
proc bbrx_arrival {iterm} {
    sta::worst_slack_cmd max
    set vertex [lindex [[bbrx_sta_pin $iterm] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
        set corner [expr {[dict size $corners] == 1 ? [lindex [dict keys $corners] 0] : "slow"}]
        return [sta::time_sta_ui [dict get $corners $corner]]
    }
    error "No clock reaches [bbrx_pin_name $iterm]."
}

# ======================================================================
# Schedule
# ======================================================================

# {group {clock reference slow typical fast}}
proc bbrx_schedule {} {
    set schedule {}
    foreach {group clock reference slow typical fast} $::bbrx_skew_schedule {
        dict set schedule $group [list $clock $reference $slow $typical $fast]
    }
    return $schedule
}

# ======================================================================
# Before the tree
# ======================================================================

# Groups timed against the pin leave the balanced tree. Their clock pins
# are detached here and hung on their own branch after the tree.
proc bbrx_detach_pin_groups {} {
    set ::bbrx_detached {}
    dict for {group entry} [bbrx_schedule] {
        lassign $entry clock reference
        if {$reference ne "pin"} continue
        set pins [bbrx_group_sinks $group]
        foreach iterm $pins {
            if {[bbrx_clock_root [$iterm getNet]] ne $clock} {
                utl::error FLW 962 "[bbrx_pin_name $iterm] of $group is not on $clock."
            }
            $iterm disconnect
        }
        dict set ::bbrx_detached $group [lmap iterm $pins { bbrx_pin_name $iterm }]
        utl::info FLW 963 "$group: [llength $pins] clock pins kept out of the $clock tree."
    }
}

# ======================================================================
# After the tree
# ======================================================================

proc bbrx_centre_um {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A buffer from input_net to the given load pins, at x y in um. It is
# built in the database, because insert_buffer stops with EST-0104 on a
# built tree.
proc bbrx_add_buffer {master name input_net loads x y} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $output
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A pin group hangs on the clock port's own net through one rank of
# leaf buffers, eight sinks at most to a leaf.
proc bbrx_build_pin_group {group clock} {
    set root [[[ord::get_db_block] findBTerm $clock] getNet]
    set pins [bbrx_group_sinks $group]

    set sorted {}
    foreach iterm $pins {
        lassign [bbrx_centre_um [list $iterm]] x y
        lappend sorted [list $y $x $iterm]
    }
    set sorted [lmap entry [lsort -real -index 0 $sorted] { lindex $entry 2 }]
    set leaves [expr {([llength $sorted] + 7) / 8}]
    set size   [expr {([llength $sorted] + $leaves - 1) / $leaves}]
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
        set chunk [lrange $sorted [expr {$leaf * $size}] [expr {($leaf + 1) * $size - 1}]]
        bbrx_add_buffer [dict get $::bbrx_cells leaf] u_${group}_leaf_$leaf $root $chunk {*}[bbrx_centre_um $chunk]
    }
    estimate_parasitics -placement
    utl::info FLW 964 "$group: [llength $pins] sinks on $leaves leaf buffers from the $clock pin."
}

# The buffer or inverter that drives a net, or NULL at the root.
proc bbrx_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm A] ne "NULL" && [llength [[$inst getMaster] getMTerms]] <= 4} { return $inst }
    }
    return NULL
}

proc bbrx_branch_root {net} {
    if {![info exists ::bbrx_branches]} { return 0 }
    return [expr {[$net getName] in [concat {*}[dict values $::bbrx_branches]]}]
}

# Loads of a net other than the given pin.
proc bbrx_load_count {net iterm} {
    set count 0
    foreach load [$net getITerms] {
        if {![$load isOutputSignal] && $load ne $iterm} { incr count }
    }
    return $count
}

# A mean group moves each sink up its branch of the tree, one driver at
# a time, and keeps the tap whose slow-corner arrival lies nearest the
# target. Leaf buffers left without loads are then removed.
proc bbrx_build_mean_group {group clock offset} {
    estimate_parasitics -placement
    set target [expr {[mean_clock_arrival $clock slow] + $offset}]
    set emptied {}
    foreach iterm [bbrx_group_sinks $group] {
        set name  [bbrx_pin_name $iterm]
        set start [bbrx_arrival $iterm]
        set taps  [list [list [$iterm getNet] $start]]
        set arrival $start
        while {$arrival > $target + $::bbrx_tolerance} {
            set driver [bbrx_tree_driver [$iterm getNet]]
            if {$driver eq "NULL"} break
            set parent [[$driver findITerm A] getNet]

            # A sink climbs no higher than the root of its branch, since
            # the trunk above is shared by every branch.
            set above [bbrx_tree_driver $parent]
            if {$above ne "NULL" && [regexp {^u_clk_(core|adc|cfg)_trunk_} [$above getName]] &&
                ![bbrx_branch_root $parent]} break
            $iterm disconnect
            $iterm connect $parent
            estimate_parasitics -placement
            set arrival [bbrx_arrival $iterm]
            lappend taps [list $parent $arrival]
        }

        # A tap that already drives eight loads has no room for the sink,
        # by the kit's fanout limit, unless it is the sink's own net.
        set fitting {}
        foreach tap $taps {
            lassign $tap tapped
            if {$tapped ne [lindex $taps 0 0] && [bbrx_load_count $tapped $iterm] >= 8} continue
            lappend fitting [list [expr {abs([lindex $tap 1] - $target)}] {*}$tap]
        }
        set best [lindex [lsort -real -index 0 $fitting] 0]
        lassign $best - net arrival
        if {$net ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $net
        }
        foreach tap $taps {
            set tapped [lindex $tap 0]
            if {$tapped ne $net} { lappend emptied [$tapped getName] }
        }
        utl::info FLW 965 [format "%s %s: %.3f to %.3f ns at the slow corner, target %.3f, tap %s." \
            $group $name $start $arrival $target [$net getName]]
    }

    # Removing a leaf can leave its parent without loads too.
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach name [lsort -unique $emptied] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
            odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
            odb::dbNet_destroy $net
            set removed 1
        }
    }
    estimate_parasitics -placement
}

proc bbrx_build_groups {} {
    # Clock nets get parasitics only once their clocks are propagated.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::bbrx_scheduled {}
    dict for {group entry} [bbrx_schedule] {
        lassign $entry clock reference slow
        if {$reference eq "pin"} {
            bbrx_build_pin_group $group $clock
        } else {
            bbrx_build_mean_group $group $clock $slow
        }
        foreach iterm [bbrx_group_sinks $group] { dict set ::bbrx_scheduled [bbrx_pin_name $iterm] $group }
    }
}
