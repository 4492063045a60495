# ----------------------------------------------------------------------
# eco.tcl : One round of ECO edits on the routed block
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_DB_IN)] 6_0_eco_start.sdc

source $::env(BBRX_FLOW)/clock_groups.tcl
foreach corner {slow typical fast} {
    source $::env(ECO_FINDINGS_DIR)/findings_$corner.tcl
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set round $::env(ECO_ROUND)

proc eco_fail {message} {
    puts "ECO FAIL: $message"
    exit 1
}

# Delays in ns at the slow, typical and fast corners, read from the
# kit's tables at 0.1 ns input slew and 15 fF of load. They choose a
# cell; the next round's extraction measures what it gave.
set cell_delays {
    sg13g2_buf_16        {0.131 0.097 0.072}
    sg13g2_buf_4         {0.173 0.124 0.093}
    sg13g2_dlygate4sd1_1 {0.288 0.191 0.131}
    sg13g2_dlygate4sd2_1 {0.367 0.246 0.171}
    sg13g2_dlygate4sd3_1 {0.662 0.435 0.304}
}

proc finding {corner key} {
    return [dict get $::eco_findings($corner) $key]
}

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Centre of a pin's shapes, in um
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A place in the core beside a pin. Macro pins face the core, so the
# cell goes 10 um off the macro's pin edge.
proc beside {iterm} {
    lassign [pin_centre $iterm] x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set y [expr {[$inst getOrient] eq "MX" ? $y + 10.0 : $y - 10.0}]
    }
    return [list $x $y]
}

proc db_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { eco_fail "no pin $name" }
    return [sta::sta_to_db_pin $pin]
}

set edits   {}
set touched {}

# A cell in front of one load pin, beside that pin
proc insert_at_pin {master iterm label} {
    set name [bbrx_eco_name $label]
    lappend ::touched [[$iterm getNet] getName]
    insert_buffer -buffer_cell $master -load_pins [get_pins [pin_label $iterm]] \
        -location [beside $iterm] -buffer_name $name -net_name ${name}_net
    lappend ::edits [list $label $master [pin_label $iterm]]
}

# Timing name of a pin: the database escapes bus brackets, the timer
# does not.
proc pin_label {iterm} {
    return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set ::eco_count 0
proc bbrx_eco_name {label} {
    incr ::eco_count
    return "eco${::round}_${::eco_count}_$label"
}

remove_fillers
global_route -start_incremental

# ======================================================================
# Hold
# ======================================================================

# An endpoint under the hold target at any corner gets a delay cell at
# the pin, the smallest whose fast-corner delay covers the deficit, if
# the slow corner's setup slack there keeps 0.2 ns after it.
set target $::env(ECO_HOLD_TARGET)
set deficits {}
foreach corner {slow typical fast} {
    dict for {pin slack} [finding $corner hold] {
        set deficit [expr {$target - $slack}]
        if {![dict exists $deficits $pin] || [dict get $deficits $pin] < $deficit} {
            dict set deficits $pin $deficit
        }
    }
}
dict for {pin deficit} $deficits {
    if {[string first / $pin] < 0} {
        puts [format "ECO hold %s: port, %.4f ns short, left to the chip" $pin $deficit]
        continue
    }
    set setup [expr {[dict exists [finding slow setup] $pin] ? [dict get [finding slow setup] $pin] : 1.0}]
    set chosen ""
    foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        lassign [dict get $cell_delays $master] slow - fast
        if {$setup - $slow < 0.2} break
        set chosen $master
        if {$fast >= $deficit} break
    }
    if {$chosen eq ""} {
        puts [format "ECO hold %s: %.4f ns short, setup slack %.3f ns leaves no room" $pin $deficit $setup]
        continue
    }
    puts [format "ECO hold %s: %.4f ns short, setup slack %.3f ns, %s" $pin $deficit $setup $chosen]
    insert_at_pin $chosen [db_pin $pin] hold
}

# ======================================================================
# Scheduled offsets
# ======================================================================

# A sink off its written offset by more than the aim at any corner is
# moved: one buffer up its branch when late, or behind the cell whose
# delays bring it nearest at all three corners when early.
set aim $::env(ECO_OFFSET_AIM)

# A sink may climb onto any net of a branch and onto the trunk's tap
# that roots its branch, but not onto the trunk above, whose every net
# is shared by several branches.
proc trunk_buffer {inst} {
    return [expr {$inst ne "NULL" && [regexp {^u_clk_(core|adc|cfg)_trunk_} [$inst getName]]}]
}
proc climbable {net} {
    if {![trunk_buffer [bbrx_tree_driver $net]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [trunk_buffer [$iterm getInst]]} { return 0 }
    }
    return 1
}
dict for {name entry} [finding slow offsets] {
    set errors {}
    foreach corner {slow typical fast} {
        lassign [dict get [finding $corner offsets] $name] group offset written
        lappend errors [expr {$offset - $written}]
    }
    set worst [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]]
    if {$worst <= $aim} continue
    set iterm [db_pin $name]

    if {[lindex $errors 0] > 0} {
        set below  [$iterm getNet]
        set driver [bbrx_tree_driver $below]
        set above  [expr {$driver eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
        if {$above eq "NULL" || ![climbable $above]} {
            puts [format "ECO offset %s: %+.3f ns late at the slow corner, no buffer above it to take" $name [lindex $errors 0]]
            continue
        }
        lappend touched [$below getName] [$above getName]
        $iterm disconnect
        $iterm connect $above
        lappend edits [list offset_up [[$driver getMaster] getName] $name]
        puts [format "ECO offset %s: %+.3f ns late at the slow corner, moved from %s to %s" \
            $name [lindex $errors 0] [$below getName] [$above getName]]
        continue
    }

    set best ""
    set best_worst $worst
    dict for {master delays} $cell_delays {
        set after [tcl::mathfunc::max {*}[lmap error $errors delay $delays { expr {abs($error + $delay)} }]]
        if {$after < $best_worst} {
            set best $master
            set best_worst $after
        }
    }
    if {$best eq ""} {
        puts [format "ECO offset %s: %+.3f ns early at the slow corner, no cell brings it nearer" $name [lindex $errors 0]]
        continue
    }
    puts [format "ECO offset %s: errors %s ns, %s, expected within %.3f" $name \
        [join [lmap error $errors { format %+.3f $error }] " "] $best $best_worst]
    insert_at_pin $best $iterm offset
}

# ======================================================================
# Clock slew
# ======================================================================

# A leaf net with sinks over the slew aim gets a second buffer halfway
# to the loads beyond half its reach, which then drives them.
set nets {}
dict for {pin slew} [finding typical clock_slews] {
    set net [[db_pin $pin] getNet]
    dict lappend nets [$net getName] $pin
}
dict for {net_name pins} $nets {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { eco_fail "clock net $net_name has no driver" }
    lassign [pin_centre $driver] dx dy
    set reach 0.0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [pin_centre $iterm] lx ly
        set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
    }
    set far {}
    set sx 0.0
    set sy 0.0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [pin_centre $iterm] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) < $reach / 2.0} continue
        lappend far [get_pins [pin_label $iterm]]
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
    }
    set mx [expr {($dx + $sx / [llength $far]) / 2.0}]
    set my [expr {($dy + $sy / [llength $far]) / 2.0}]
    set name [bbrx_eco_name clock_slew]
    lappend touched $net_name
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name -load_pins $far \
        -location [list $mx $my] -buffer_name $name -net_name ${name}_net
    lappend edits [list clock_slew sg13g2_buf_16 $net_name]
    puts [format "ECO clock slew %s: %d sinks over, reach %.0f um, %d far loads from a buffer at %.1f %.1f" \
        $net_name [llength $pins] $reach [llength $far] $mx $my]
}

# ======================================================================
# Slew and capacitance
# ======================================================================

# A load pin over its slew limit gets a buffer beside it, and a driver
# over its capacitance limit a buffer beside it for all its loads.
set slewed {}
set loaded {}
foreach corner {slow typical fast} {
    foreach pin [finding $corner slew_violators] {
        if {[string first / $pin] >= 0 && [[db_pin $pin] isInputSignal]} { dict set slewed $pin 1 }
    }
    foreach pin [finding $corner capacitance_violators] {
        if {[string first / $pin] >= 0 && [[db_pin $pin] isOutputSignal]} { dict set loaded $pin 1 }
    }
}
foreach pin [dict keys $slewed] {
    puts "ECO slew $pin: buffer beside the pin"
    insert_at_pin sg13g2_buf_4 [db_pin $pin] slew
}
foreach pin [dict keys $loaded] {
    set iterm [db_pin $pin]
    set net_name [[$iterm getNet] getName]
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} { lappend loads [get_pins [pin_label $load]] }
    }
    set name [bbrx_eco_name capacitance]
    lappend touched $net_name
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins $loads \
        -location [beside $iterm] -buffer_name $name -net_name ${name}_net
    lappend edits [list capacitance sg13g2_buf_4 $pin]
    puts "ECO capacitance $pin: buffer beside the driver for [llength $loads] loads"
}

# ======================================================================
# SRAM antenna diodes
# ======================================================================

# An edit that puts a cell in front of an SRAM pin, or behind one of its
# outputs, leaves that pin's diode on the old net, so the pin gets a new
# one (flow/sram_diodes.tcl). A pin with a diode or tie cell on its net
# within the reach gets none.
source $::env(BBRX_FLOW)/sram_diodes.tcl
foreach net_name [bbrx_add_sram_diodes eco${round}_diode_ $::bbrx_diode_reach] {
    lappend touched $net_name
    lappend edits [list diode $::bbrx_diode_master $net_name]
    puts "ECO diode on $net_name"
}

if {![llength $edits]} {
    puts "ECO no edit in round $round"
    exit 0
}

# ======================================================================
# Place the new cells only
# ======================================================================

set new_cells {}
foreach inst [$block getInsts] {
    if {[string match "eco${round}_*" [$inst getName]]} { lappend new_cells $inst }
}
foreach net [$block getNets] {
    if {[string match "eco${round}_*" [$net getName]]} { lappend touched [$net getName] }
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    lassign [centre $inst] x y
    puts [format "ECO placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
if {[bbrx_diode_report] > 0} { eco_fail "SRAM pins without an antenna diode beside them" }

# ======================================================================
# Route the touched nets
# ======================================================================

foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { eco_fail "no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_0_eco_${round}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} { eco_fail "no routing report $drc_report" }
if {[file size $drc_report] > 0} { eco_fail "routing violations after the ECO, see $drc_report" }

# Antennas on the new wires, as in the flow's routing stage
set rounds 0
while {[check_antennas] && $rounds < 5} {
    incr rounds
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    if {[file size $drc_report] > 0} { eco_fail "routing violations after antenna round $rounds, see $drc_report" }
}

# ======================================================================
# Fill, supplies and the result
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
if {[check_antennas]} { eco_fail "antenna violations after $rounds rounds of repair" }
check_placement -verbose

# Written before any extraction, which drops the router's min-area
# patches from the wires.
orfs_write_db $::env(ECO_DB_OUT)
puts "ECO round $round written: [llength $edits] edits, [llength $new_cells] cells added,\
 [llength [lsort -unique $touched]] nets rerouted, $rounds antenna rounds"
