# ----------------------------------------------------------------------
# floor_splice.tcl : FLOOR patch spliced into the routed release 1.0
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(FLOOR_DB_IN)] [file tail $::env(FLOOR_SDC_IN)]
package require json

# Every edit below is made with the router's incremental mode open.
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set handle [open $::env(FLOOR_CONES)]
set cones  [json::json2dict [read $handle]]
close $handle

proc splice_fail {message} {
    puts "FLOOR FAIL: $message"
    exit 1
}

# Database names escape the brackets of a register or net name.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

# The clock port behind a net, through clock buffers and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source [driver $net]
        if {$source eq "NULL"} { return "" }
        set inst [$source getInst]
        set next NULL
        foreach pin {A CLK} {
            if {[$inst findITerm $pin] ne "NULL"} { set next [[$inst findITerm $pin] getNet] }
        }
        set net $next
    }
    return ""
}
set roots {}
proc domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $::roots [$net getName]]} { dict set ::roots [$net getName] [clock_root $net] }
    return [dict get $::roots [$net getName]]
}

set fanout_limit 8
set touched {}

# ======================================================================
# Registers of the database by name
# ======================================================================

# Synthesis may give a register another suffix in the patched netlist
# (an enable found or not), so registers are matched without it.
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set key [lindex [split [string map {\\ ""} [$inst getName]] $] 0]
    dict set registers $key $inst
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst ne "NULL"} { return $inst }
    set key [lindex [split $name $] 0]
    if {[dict exists $::registers $key]} { return [dict get $::registers $key] }
    splice_fail "no cell $name in the database"
}

# ======================================================================
# New cells
# ======================================================================

# Gates are named eco_floor_N and their nets eco_floor_net_N. A new
# register keeps its name from synthesis, and its output net the
# netlist's name, as the equivalence check matches them.
set created {}
set new_nets {}
set count 0
proc new_net {synth_name {name ""}} {
    if {$name eq ""} { set name "eco_floor_net_[incr ::count]" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::new_nets $synth_name $net
    lappend ::touched $name
    return $net
}

set gate_of {}
foreach cell [dict get $cones cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { splice_fail "no cell master [dict get $cell master]" }
    set inst [odb::dbInst_create $block $master "eco_floor_[incr count]"]
    lappend created $inst
    dict set gate_of [dict get $cell name] $inst
    dict for {pin net} [dict get $cell pins] {
        if {[$master findMTerm $pin] eq "NULL"} { splice_fail "no pin $pin on [$master getName]" }
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} { new_net $net }
    }
}

set flop_of {}
foreach target [dict get $cones targets] {
    if {![dict get $target added]} continue
    set scan_master [string map {sg13g2_df sg13g2_sdf} [dict get $target master]]
    set master [$db findMaster $scan_master]
    if {$master eq "NULL" || [$master findMTerm SCD] eq "NULL"} { splice_fail "no scan twin of [dict get $target master]" }
    set inst [odb::dbInst_create $block $master [db_name [dict get $target register]]]
    lappend created $inst
    dict set flop_of [dict get $target register] $inst
    new_net [dict get $target Q] [db_name [dict get $target Q]]
}
puts "FLOOR cells: [dict size $gate_of] gates and [dict size $flop_of] scan flops created"

# ======================================================================
# Initial places
# ======================================================================

# Every new cell starts at the median of the cells that it connects to,
# repeated so that chains of new gates settle between their ends. A
# leaf net contributes its driver's place, a changed register its own.
set place {}
proc leaf_inst {synth_net} {
    set leaf [dict get $::cones leaves $synth_net]
    switch [dict get $leaf kind] {
        cell { return [find_cell [dict get $leaf cell]] }
        port {
            set net [[[ord::get_db_block] findBTerm [dict get $leaf port]] getNet]
            set iterm [lindex [$net getITerms] 0]
            return [expr {$iterm eq "" ? "NULL" : [$iterm getInst]}]
        }
        default { return NULL }
    }
}

# The clock of each new cell is that of the register whose cone it
# lies in. A neighbour on another clock, across a crossing whose held
# bus may be long, does not pull a cell.
set clock_of {}
proc anchor_clock {inst} {
    if {[dict exists $::clock_of $inst]} { return [dict get $::clock_of $inst] }
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} { return "" }
    return [domain $inst]
}
set driven_by {}
foreach cell [dict get $cones cells] {
    set inst [dict get $gate_of [dict get $cell name]]
    dict for {pin net} [dict get $cell pins] {
        if {[dict exists $new_nets $net] && [[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set driven_by $net $inst
        }
    }
}
foreach target [dict get $cones targets] {
    if {[dict get $target added]} {
        dict set driven_by [dict get $target Q] [dict get $flop_of [dict get $target register]]
    }
}
set inputs_of {}
foreach cell [dict get $cones cells] {
    set inst [dict get $gate_of [dict get $cell name]]
    dict for {pin net} [dict get $cell pins] {
        if {[[[$inst getMaster] findMTerm $pin] getIoType] ne "OUTPUT"} { dict lappend inputs_of $inst $net }
    }
}
foreach target [dict get $cones targets] {
    if {[dict get $target added]} {
        set sibling [find_cell [lindex [dict get $target CLK shared_with] 0]]
        set clock [domain $sibling]
        dict set clock_of [dict get $flop_of [dict get $target register]] $clock
    } else {
        set clock [domain [find_cell [dict get $target register]]]
    }
    set queue [list [dict get $target D]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {![dict exists $driven_by $net]} continue
        set inst [dict get $driven_by $net]
        if {[dict exists $clock_of $inst]} continue
        dict set clock_of $inst $clock
        if {[dict exists $inputs_of $inst]} { lappend queue {*}[dict get $inputs_of $inst] }
    }
}

# A new register is pulled only by the cells that it drives, so that it
# sits beside its loads and its own enable logic follows it.
set neighbours {}
proc link {a b {both 1}} {
    set clock_a [anchor_clock $a]
    set clock_b [anchor_clock $b]
    if {$clock_a ne "" && $clock_b ne "" && $clock_a ne $clock_b} return
    dict lappend ::neighbours $a $b
    if {$both} { dict lappend ::neighbours $b $a }
}
proc net_end {synth_net} {
    if {[dict exists $::driven_by $synth_net]} { return [dict get $::driven_by $synth_net] }
    return [leaf_inst $synth_net]
}
foreach cell [dict get $cones cells] {
    set inst [dict get $gate_of [dict get $cell name]]
    foreach net [dict get $inputs_of $inst] {
        set other [net_end $net]
        if {$other ne "NULL"} { link $inst $other }
    }
}
foreach target [dict get $cones targets] {
    set register [expr {[dict get $target added] ? [dict get $flop_of [dict get $target register]] \
                                                  : [find_cell [dict get $target register]]}]
    set other [net_end [dict get $target D]]
    if {$other ne "NULL"} { link $other $register [expr {![dict get $target added]}] }
}

proc median {values} {
    set values [lsort -integer $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} { return [lindex $values $middle] }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2}]
}
foreach inst $created {
    dict set place $inst {}
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $created {
        set xs {}
        set ys {}
        if {![dict exists $neighbours $inst]} continue
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $place $other]} {
                if {[dict get $place $other] eq ""} continue
                lassign [dict get $place $other] x y
            } else {
                lassign [centre $other] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} { dict set place $inst [list [median $xs] [median $ys]] }
    }
}
# The median of neighbours leaves a cone gate between its leaves, which
# may lie far apart, and its register far from both. A gate is moved
# to the median of the registers that it feeds, so that each cone sits
# at its register, and a new register to the median of the gates of its
# own clock that it drives outside its own cone: the clk_adc copy beside
# the comparison at scale_loud, the clk_cfg copy beside the read-back at
# access_result. The long wire of a cone is then its input from a leaf,
# which the repeaters below take.
set gates [dict values $gate_of]
set feeds {}
foreach target [dict get $cones targets] {
    set register [expr {[dict get $target added] ? [dict get $flop_of [dict get $target register]] \
                                                  : [find_cell [dict get $target register]]}]
    set seen {}
    set queue [list [dict get $target D]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {![dict exists $driven_by $net]} continue
        set inst [dict get $driven_by $net]
        if {$inst ni $gates || [dict exists $seen $inst]} continue
        dict set seen $inst 1
        dict lappend feeds $inst $register
        if {[dict exists $inputs_of $inst]} { lappend queue {*}[dict get $inputs_of $inst] }
    }
}
set q_of {}
foreach target [dict get $cones targets] {
    if {[dict get $target added]} { dict set q_of [dict get $target Q] [dict get $flop_of [dict get $target register]] }
}
set drives {}
foreach inst $gates {
    foreach net [dict get $inputs_of $inst] {
        if {![dict exists $q_of $net]} continue
        set flop [dict get $q_of $net]
        if {[dict exists $feeds $inst] && $flop in [dict get $feeds $inst]} continue
        if {[anchor_clock $inst] ne [anchor_clock $flop]} continue
        dict lappend drives $flop $inst
    }
}
proc place_of {inst} {
    if {[dict exists $::place $inst] && [dict get $::place $inst] ne ""} { return [dict get $::place $inst] }
    return [centre $inst]
}
proc median_place {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [place_of $inst] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [median $xs] [median $ys]]
}
# A gate that serves cones of two clocks (an inverter of the clk_cfg
# copy, which both the read-back and the clk_adc capture use) stays with
# the registers of its own clock.
proc place_gates {} {
    dict for {inst registers} $::feeds {
        set own [lmap register $registers {
            expr {[anchor_clock $register] eq [anchor_clock $inst] ? $register : [continue]}
        }]
        if {![llength $own]} { set own $registers }
        dict set ::place $inst [median_place $own]
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    place_gates
    dict for {flop loads} $drives {
        dict set place $flop [median_place [lsort -unique $loads]]
    }
}
place_gates
puts "FLOOR placement: [dict size $feeds] gates at their registers, [dict size $drives] new registers at their loads"


foreach inst $created {
    if {[dict get $place $inst] eq ""} { splice_fail "no place for [$inst getName]" }
    $inst setLocation {*}[dict get $place $inst]
    $inst setPlacementStatus PLACED
}

# ======================================================================
# Place the new cells only
# ======================================================================

# Unchanged cells are locked around the detailed placer, so that only
# the new cells move, each to free sites nearest its place.
proc place_new {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst in $::created} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_new
set moved 0
foreach inst $created {
    set wanted [dict get $place $inst]
    set now [centre $inst]
    set moved [expr {max($moved, [distance $wanted $now])}]
}
puts [format "FLOOR placed %d cells, at most %.1f um from their first places" [llength $created] [expr {$moved / double($dbu)}]]

# ======================================================================
# Leaf nets
# ======================================================================

# A leaf is the database net of the same register output, macro output
# or port. A port's net is taken behind its input buffer. Where a net
# already has the fanout limit, the nearest net of its buffer tree with
# room is used.
proc with_room {net near} {
    set best NULL
    set best_distance Inf
    set tree {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lappend tree $current
        if {[loads $current] < $::fanout_limit} {
            set source [driver $current]
            set at [expr {$source eq "NULL" ? $near : [centre [$source getInst]]}]
            if {[distance $at $near] < $best_distance} {
                set best $current
                set best_distance [distance $at $near]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
            lappend queue [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$best eq "NULL"} { set best [split_net $tree $near] }
    return $best
}

# Where a whole buffer tree is full, one load moves behind a new buffer
# that the new load then shares. The load is a new cell's where there
# is one, else a scan input, else the load nearest the new one, so that
# a functional path of release 1.0 gains a buffer only as a last resort.
proc movable_rank {iterm} {
    if {[string match eco_floor_* [[$iterm getInst] getName]]} { return 0 }
    if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
    return 2
}

set splits 0
proc split_net {tree near} {
    set moved ""
    set best_rank 3
    set best_distance Inf
    foreach net $tree {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [is_buffer [$iterm getInst]]} continue
            set rank [movable_rank $iterm]
            set d [distance [centre [$iterm getInst]] $near]
            if {$rank < $best_rank || ($rank == $best_rank && $d < $best_distance)} {
                set moved $iterm
                set best_rank $rank
                set best_distance $d
            }
        }
    }
    set net [$moved getNet]
    set name "eco_floor_fanout_[incr ::splits]"
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$buffer findITerm A] connect $net
    $moved disconnect
    $moved connect $output
    [$buffer findITerm X] connect $output
    lassign [centre [$moved getInst]] x y
    $buffer setLocation [expr {($x + [lindex $near 0]) / 2}] [expr {($y + [lindex $near 1]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend ::created $buffer
    lappend ::touched [$net getName] ${name}_net
    puts "FLOOR fanout: [$net getName] is full, [pin_name $moved] moved behind $name"
    return $output
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc leaf_net {synth_net near} {
    set leaf [dict get $::cones leaves $synth_net]
    switch [dict get $leaf kind] {
        cell {
            set iterm [[find_cell [dict get $leaf cell]] findITerm [dict get $leaf pin]]
            set net [$iterm getNet]
        }
        port {
            set net [[[ord::get_db_block] findBTerm [dict get $leaf port]] getNet]
            while {[llength [$net getITerms]] == 1 && [is_buffer [[lindex [$net getITerms] 0] getInst]]} {
                set net [[[[lindex [$net getITerms] 0] getInst] findITerm X] getNet]
            }
        }
        default { splice_fail "leaf $synth_net of kind [dict get $leaf kind] is not handled" }
    }
    if {$net eq "NULL"} { splice_fail "leaf $synth_net has no net in the database" }
    set net [with_room $net $near]
    lappend ::touched [$net getName]
    return $net
}

proc connect_net {iterm synth_net} {
    if {[dict exists $::new_nets $synth_net]} {
        $iterm connect [dict get $::new_nets $synth_net]
    } else {
        $iterm connect [leaf_net $synth_net [centre [$iterm getInst]]]
    }
}

foreach cell [dict get $cones cells] {
    set inst [dict get $gate_of [dict get $cell name]]
    dict for {pin net} [dict get $cell pins] {
        connect_net [$inst findITerm $pin] $net
    }
}

# ======================================================================
# Registers
# ======================================================================

# A changed register takes its new cone on D. The old cone is swept
# below.
set orphans {}
foreach target [dict get $cones targets] {
    if {[dict get $target added]} continue
    set inst [find_cell [dict get $target register]]
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    lappend orphans $old
    $iterm disconnect
    connect_net $iterm [dict get $target D]
}

# A new register takes the clock leaf and reset net nearest to it among
# those of the registers that share its clock and reset in the netlist,
# each under the fanout limit.
proc sibling_net {entry pin near} {
    set best NULL
    set best_distance Inf
    foreach name [dict get $entry shared_with] {
        set net [[find_cell $name] findITerm $pin]
        set net [$net getNet]
        if {$net eq "NULL" || [loads $net] >= $::fanout_limit} continue
        set source [driver $net]
        if {$source eq "NULL"} continue
        set at [centre [$source getInst]]
        if {[distance $at $near] < $best_distance} {
            set best $net
            set best_distance [distance $at $near]
        }
    }
    return [list $best $best_distance]
}

set clock_reach [expr {30 * $dbu}]
foreach target [dict get $cones targets] {
    if {![dict get $target added]} continue
    set inst [dict get $flop_of [dict get $target register]]
    set near [centre $inst]
    [$inst findITerm Q] connect [dict get $new_nets [dict get $target Q]]
    connect_net [$inst findITerm D] [dict get $target D]
    foreach pin {CLK RESET_B} {
        lassign [sibling_net [dict get $target $pin] $pin $near] net far
        if {$net eq "NULL"} { splice_fail "no $pin net with room for [$inst getName]" }
        [$inst findITerm $pin] connect $net
        lappend touched [$net getName]
        puts [format "FLOOR %s %s on %s, driver %.1f um away" [$inst getName] $pin [$net getName] [expr {$far / double($dbu)}]]
        # A flop far from its leaf's buffer lengthens the leaf and its
        # slew at every sink: it moves beside the buffer, and its data
        # wires take the distance instead.
        if {$pin eq "CLK" && $far > $clock_reach} {
            lassign [centre [[driver $net] getInst]] x y
            set box [$inst getBBox]
            $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
            set near [centre $inst]
            puts [format "FLOOR %s moved beside its clock leaf's buffer" [$inst getName]]
        }
    }
}

# ======================================================================
# Dead gates
# ======================================================================

# A gate whose outputs drive nothing is removed, and its inputs are
# looked at again. Registers, macros and ports stay.
set removed {}
set orphans [lmap net $orphans { $net getName }]
while {[llength $orphans]} {
    set orphans [lassign $orphans name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net] > 0} continue
    set source [driver $net]
    set inputs {}
    if {$source ne "NULL"} {
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} { set live 1 }
        }
        if {$live} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    set touched [lsearch -all -inline -not -exact $touched $name]
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {[$block findNet $input] eq "NULL"} continue
        lappend touched $input
        lappend orphans $input
    }
}
puts "FLOOR removed [llength $removed] dead gates"
foreach entry $removed {
    puts "FLOOR removed [lindex $entry 0] ([lindex $entry 1])"
}

# ======================================================================
# Scan chains
# ======================================================================

set chain_count 6
set hop_limit   [expr {100 * $dbu}]

# A chain's flops from scan_in to scan_out, traced back from the port
# gate through hop buffers, hold cells and the lockup latch.
proc out_pin {chain} {
    return [[[ord::get_db_block] findInst u_scan_out_$chain] findITerm A]
}
proc chain_flops {chain} {
    set flops {}
    set net [[out_pin $chain] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set source [driver $net]
        if {$source eq "NULL"} { splice_fail "chain $chain is open at [$net getName]" }
        set inst [$source getInst]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
            set net [[$inst findITerm SCD] getNet]
        } elseif {[[$inst getMaster] findMTerm GATE_N] ne "NULL"} {
            set net [[$inst findITerm D] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return [lreverse $flops]
}

# The chain's last run of one clock: its clk_core flops
proc run_start {flops} {
    set last [domain [lindex $flops end]]
    set index [expr {[llength $flops] - 1}]
    while {$index > 0 && [domain [lindex $flops [expr {$index - 1}]]] eq $last} { incr index -1 }
    return $index
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} { lappend ::touched [$old getName] }
    $iterm disconnect
    $iterm connect $net
    lappend ::touched [$net getName]
}

# New flops of one clock go into a run of that clock, between the two
# consecutive flops whose link the detour through their centre
# lengthens least, in nearest-neighbour order from the first of the
# two. A link between distant flops runs through hop buffers, so its
# last stage is the cell that drives the later flop's scan input.
set by_domain {}
set reach {}
dict for {name inst} $flop_of {
    dict lappend by_domain [domain $inst] $inst
}
dict for {clock group} $by_domain {
    set sx 0
    set sy 0
    foreach inst $group {
        lassign [centre $inst] x y
        incr sx $x
        incr sy $y
    }
    set middle [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    set best ""
    set best_cost Inf
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set flops [chain_flops $chain]
        foreach before [lrange $flops 0 end-1] after [lrange $flops 1 end] {
            if {[domain $before] ne $clock || [domain $after] ne $clock} continue
            set source [driver [[$after findITerm SCD] getNet]]
            set from [expr {$source eq "NULL" ? [centre $before] : [centre [$source getInst]]}]
            set cost [expr {[distance $from $middle] + [distance $middle [centre $after]] \
                            - [distance $from [centre $after]]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $chain $before $after]
            }
        }
    }
    if {$best eq ""} { splice_fail "no run of $clock in any chain" }
    lassign $best chain before after
    set source [driver [[$after findITerm SCD] getNet]]
    if {$source ne "NULL"} {
        dict set reach [[[$after findITerm SCD] getNet] getName] [distance [centre [$source getInst]] [centre $after]]
    }
    set order {}
    set at [centre $before]
    set rest $group
    while {[llength $rest]} {
        set nearest [lindex $rest 0]
        foreach inst $rest {
            if {[distance [centre $inst] $at] < [distance [centre $nearest] $at]} { set nearest $inst }
        }
        lappend order $nearest
        set rest [lsearch -all -inline -not -exact $rest $nearest]
        set at [centre $nearest]
    }
    set net [[$after findITerm SCD] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        lappend touched [$net getName]
        set net [[$inst findITerm Q] getNet]
    }
    reconnect [$after findITerm SCD] $net
    puts "FLOOR scan: [llength $order] $clock flops into chain $chain between [$before getName] and [$after getName]"
}

# Chains are then balanced again by moving flops between chain ends
# that meet. scan_stitch.tcl cuts the clk_core flops west to east, so
# the ends meet in this order along the core: the tail of chain 0 and
# the head of chain 1, and so on. A head is the first flop of the
# chain's clk_core run.
set links {{0 tail 1 head} {1 tail 2 head} {2 tail 3 tail} {3 head 4 tail} {4 head 5 tail}}

proc end_flop {chain end} {
    set flops [chain_flops $chain]
    return [expr {$end eq "tail" ? [lindex $flops end] : [lindex $flops [run_start $flops]]}]
}
foreach link $links {
    lassign $link a end_a b end_b
    set gap [distance [centre [end_flop $a $end_a]] [centre [end_flop $b $end_b]]]
    if {$gap > $hop_limit} {
        splice_fail [format "chain %d %s and chain %d %s lie %.0f um apart" $a $end_a $b $end_b [expr {$gap / double($dbu)}]]
    }
}

# k flops leave one end of a chain, which is closed behind them, and
# join another chain at one end, keeping their order.
proc move_flops {from from_end to to_end count} {
    set flops [chain_flops $from]
    if {$from_end eq "tail"} {
        set segment [lrange $flops end-[expr {$count - 1}] end]
        set entry [[lindex $segment 0] findITerm SCD]
        set exit [[out_pin $from] getNet]
        reconnect [out_pin $from] [$entry getNet]
    } else {
        set start [run_start $flops]
        set segment [lrange $flops $start [expr {$start + $count - 1}]]
        set entry [[lindex $segment 0] findITerm SCD]
        set next [[lindex $flops [expr {$start + $count}]] findITerm SCD]
        set exit [$next getNet]
        reconnect $next [$entry getNet]
    }
    set target [end_flop $to $to_end]
    foreach inst [list [lindex $segment 0] [lindex $segment end]] {
        if {[domain $inst] ne [domain $target]} { splice_fail "chain $to takes [$inst getName] across clocks" }
    }
    if {$to_end eq "head"} {
        set first [$target findITerm SCD]
        reconnect $entry [$first getNet]
        reconnect $first $exit
    } else {
        reconnect $entry [[out_pin $to] getNet]
        reconnect [out_pin $to] $exit
    }
    puts "FLOOR scan: $count flops from the $from_end of chain $from to the $to_end of chain $to"
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [llength [chain_flops $chain]]
}
set total [tcl::mathop::+ {*}$lengths]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

# Every choice of the chains that take one flop more is tried, and the
# one that moves fewest flops along the links is kept.
proc choices {chains count} {
    if {$count == 0} { return [list {}] }
    if {[llength $chains] < $count} { return {} }
    set found {}
    set rest [lrange $chains 1 end]
    foreach tail [choices $rest [expr {$count - 1}]] {
        lappend found [linsert $tail 0 [lindex $chains 0]]
    }
    return [concat $found [choices $rest $count]]
}
set best_flows ""
set best_moved Inf
foreach larger [choices {0 1 2 3 4 5} $extra] {
    set flows {}
    set carried 0
    foreach link $links {
        set a [lindex $link 0]
        set wanted [expr {$base + ($a in $larger)}]
        set carried [expr {$carried + [lindex $lengths $a] - $wanted}]
        lappend flows $carried
    }
    set moved [tcl::mathop::+ {*}[lmap flow $flows { expr {abs($flow)} }]]
    if {$moved < $best_moved} {
        set best_moved $moved
        set best_flows $flows
    }
}
puts "FLOOR scan: chain lengths $lengths before balancing, flows $best_flows along the links"
foreach link $links flow $best_flows {
    lassign $link a end_a b end_b
    if {$flow > 0} { move_flops $a $end_a $b $end_b $flow }
    if {$flow < 0} { move_flops $b $end_b $a $end_a [expr {-$flow}] }
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [chain_flops $chain]
    lappend lengths [llength $flops]
    set name [string map {\\ ""} [[lindex $flops end] getName]]
    if {[string match {*.meta$*} $name] || [string match {*.capture_n\[*\]$*} $name]} {
        splice_fail "chain $chain ends on the synchronizer stage $name"
    }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    splice_fail "chains unbalanced after the moves: $lengths"
}
puts "FLOOR scan: chain lengths $lengths"

# Each new flop takes the scan enable of the nearest flop whose enable
# net has room.
set enables {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [dict exists $flop_of [$inst getName]]} continue
    lappend enables [list [centre $inst] [$iterm getNet]]
}
foreach inst [dict values $flop_of] {
    set near [centre $inst]
    set best NULL
    set best_distance Inf
    foreach entry $enables {
        lassign $entry at net
        set d [distance $at $near]
        if {$d < $best_distance && [loads $net] < $fanout_limit} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq "NULL"} { splice_fail "no scan enable net with room for [$inst getName]" }
    [$inst findITerm SCE] connect $best
    lappend touched [$best getName]
}

# ======================================================================
# Fanout of the new nets
# ======================================================================

# The patched synthesis leaves buffering to the flow, so a net of the new
# cones may drive more than eight loads (an address decode of the
# read-back). Its loads, in order along the core, are split evenly
# among buffers that the driver feeds, each placed at the median of its
# loads.
foreach net [dict values $new_nets] {
    if {[loads $net] <= $fanout_limit} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    set sinks [lsort -command {apply {{a b} {
        expr {[lindex [centre [$a getInst]] 0] - [lindex [centre [$b getInst]] 0]}
    }}} $sinks]
    set groups [expr {int(ceil([llength $sinks] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "eco_floor_fanout_[incr splits]"
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set xs {}
        set ys {}
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $output
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        $buffer setLocation [median $xs] [median $ys]
        $buffer setPlacementStatus PLACED
        lappend created $buffer
        lappend touched ${name}_net
    }
    lappend touched [$net getName]
    puts "FLOOR fanout: [$net getName] drives [llength $sinks] loads, now through $groups buffers"
}

# ======================================================================
# Repeaters
# ======================================================================

# A new load that lies more than 200 um from its net's driver (a leaf
# of the read-back at reg_port, the held bus from the clk_cfg copy to
# the clk_adc copy) is reached through a chain of buffers: the first
# beside the driver, so that the release 1.0 net gains only a short
# stub, then one every 350 um towards the load. Loads of one net that
# lie within 200 um of each other share a chain, at most eight a chain.
# Clock and reset pins, which take the nearest leaf, are left alone, and
# so is a scan link that a new flop cuts, whose wire the flop only takes
# over: its new load counts as far only past the link's old reach plus
# the same 200 um.
set repeat_from [expr {200 * $dbu}]
set repeat_step [expr {350 * $dbu}]
set repeat_group [expr {200 * $dbu}]
set repeaters 0
proc repeater {input x y} {
    set name "eco_floor_repeater_[incr ::repeaters]"
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend ::created $buffer
    lappend ::touched ${name}_net
    return $output
}
set chains 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set source [driver $net]
    if {$source eq "NULL"} continue
    set from [centre [$source getInst]]
    set limit $repeat_from
    if {[dict exists $reach $name]} { set limit [expr {max($limit, [dict get $reach $name] + $repeat_from)}] }
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] ni $created} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B}} continue
        if {[distance [centre [$iterm getInst]] $from] > $limit} { lappend far $iterm }
    }
    set far [lsort -command [list apply {{from a b} {
        expr {[distance [centre [$a getInst]] $from] - [distance [centre [$b getInst]] $from]}
    }} $from] $far]
    while {[llength $far]} {
        set first [centre [[lindex $far 0] getInst]]
        set group {}
        set rest {}
        foreach iterm $far {
            if {[llength $group] < $fanout_limit && [distance [centre [$iterm getInst]] $first] <= $repeat_group} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest
        set xs {}
        set ys {}
        foreach iterm $group {
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set to [list [median $xs] [median $ys]]
        set length [distance $from $to]
        set count [expr {max(1, int(ceil($length / double($repeat_step))))}]
        lassign $from x0 y0
        lassign $to x1 y1
        set input $net
        for {set i 0} {$i < $count} {incr i} {
            set f [expr {$i == 0 ? min(0.5, 20.0 * $dbu / $length) : $i / double($count)}]
            set input [repeater $input [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
        }
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $input
        }
        incr chains
        puts [format "FLOOR repeaters: %s, %d loads %.0f um from the driver, %d buffers" \
                  $name [llength $group] [expr {$length / double($dbu)}] $count]
    }
}
puts "FLOOR repeaters: $repeaters buffers in $chains chains"

# Buffers made for fanout, repeaters and flops moved to their clock
# leaves are placed like the other new cells.
place_new

# ======================================================================
# Route the touched nets
# ======================================================================

set rerouted {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_0_floor_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} { splice_fail "no routing report $drc_report" }
if {[file size $drc_report] > 0} { splice_fail "routing violations after the splice, see $drc_report" }

set rounds 0
while {[check_antennas] && $rounds < 5} {
    incr rounds
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    if {[file size $drc_report] > 0} { splice_fail "routing violations after antenna round $rounds, see $drc_report" }
}

# ======================================================================
# Fill, supplies and the result
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
if {[check_antennas]} { splice_fail "antenna violations after $rounds rounds of repair" }
check_placement -verbose

orfs_write_db $::env(FLOOR_DB_OUT)
puts "FLOOR written: [llength $created] cells added, [llength $removed] removed,\
 [llength $rerouted] nets rerouted, $rounds antenna rounds"
