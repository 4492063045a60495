# ----------------------------------------------------------------------
# eco.tcl : Last fixes on the routed block, as a stage of its own
# ----------------------------------------------------------------------
# Run by 'make eco' through the flow's 'run' target in the flow variant
# "eco", so that the flow's settings and Liberty corners apply. It reads
# the routed block (6_0_eco_start.odb, a copy of the base variant's
# 6_final.odb), makes the edits listed below, routes only the nets that
# they touch, fills, and writes 6_1_fill.odb and .sdc. The flow's own
# final report and GDS steps then run on it in the same variant.
#
# Every edit adds one buffer or moves one clock pin up its branch. No cell
# of the routed block moves or changes; only the nets that an edit touches
# are rerouted.
#
# The edits answer the misses of run 10 (runs/10): sign-off's, each the
# only item over its limit, and the own clock report's:
#
#   hold_weights_addr7
#     Hold at the fast corner, func and shift: u_chan_est.weight_addr[7]
#     to u_weights.u_macro/A_ADDR[7] missed by 0.0046 ns, the only one of
#     26,492 endpoints. The path is one flop and one buffer, with 7.7 ns
#     of setup slack at the typical corner. A delay cell in front of the
#     SRAM pin, placed beside the driving buffer, adds its delay.
#
#   cap_fft_dl_dout55
#     Capacitance at the slow and typical corners: u_fft_dl.u_macro
#     A_DOUT[55] drove 73.4 fF (slow) against 64 fF, the only pin over.
#     Its net runs about 240 um to one mux input. An sg13g2_buf_4 beside
#     the pin takes the wire; the read path has 4.9 ns of setup slack at
#     the typical corner.
#
#   sram_read
#     The own clock report of run 10 read the nine SRAM read ports 0.367 ns
#     apart at the slow corner; see the edit below.
#
#   slew_adc_leaf_4_15 and slew_adc_leaf_4_14
#     Clock slew at the typical corner: 194.8 ps against 150 ps at
#     u_reg_port.u_adc_side.response[13]/CLK and 190.3 ps at
#     u_reg_port.u_adc_side.rx_enable/CLK (found once the first was
#     mended, run 11), the only clock sinks over.
#     Its net, clknet_4_15__leaf_u_clk_adc_free_clock, runs about 800 um
#     from its sg13g2_buf_16 driver (x 1,460 um) to its seven loads (x
#     2,125 to 2,258 um). A second sg13g2_buf_16 halfway cuts the wire in
#     two, each about 400 um.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc eco_fail {message} {
    puts "ECO FAIL: $message"
    exit 1
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { eco_fail "no instance $name" }
    return $inst
}

# The database keeps bus bits escaped (a\[3\]), timing names do not (a[3]).
proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} { eco_fail "no net $name" }
    return $net
}

# Centre of an instance in um.
proc eco_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ======================================================================
# Edits
# ======================================================================

remove_fillers
global_route -start_incremental

set touched {}

# hold_weights_addr7: a delay cell in front of the SRAM address pin.
set pin  {u_weights.u_macro/A_ADDR[7]}
set net  [get_full_name [get_nets -of_objects [get_pins $pin]]]
lappend touched $net
set sram [eco_inst u_weights.u_macro]
set driver [lindex [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction==output"]] 0]
lassign [eco_centre [eco_inst [get_full_name $driver]]] x y
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
    -location [list $x $y] -buffer_name eco_hold_weights_addr7 -net_name eco_hold_weights_addr7_net

# slew_adc_leaf_4_15: a buffer halfway between the driver and its loads.
set net    clknet_4_15__leaf_u_clk_adc_free_clock
set dbnet  [eco_net $net]
set loads  {}
set sx 0.0
set sy 0.0
foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [eco_centre [$iterm getInst]] dx dy
    } else {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [eco_centre [$iterm getInst]] lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
    }
}
if {[llength $loads] != 7} { eco_fail "$net has [llength $loads] loads, not 7" }
set clock_loads $loads
set cx [expr {$sx / [llength $loads]}]
set cy [expr {$sy / [llength $loads]}]
set mx [expr {($dx + $cx) / 2.0}]
set my [expr {($dy + $cy) / 2.0}]
puts [format "ECO slew_adc_leaf_4_15: driver at %.1f %.1f, loads centred at %.1f %.1f, buffer at %.1f %.1f" \
    $dx $dy $cx $cy $mx $my]
lappend touched $net
insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $loads \
    -location [list $mx $my] -buffer_name eco_clk_adc_leaf_4_15 -net_name eco_clk_adc_leaf_4_15_net

# slew_adc_leaf_4_14: the sister net of 4_15 has four loads near its
# driver and three (two leaf buffers and rx_enable) 650 to 750 um east of
# it. A second sg13g2_buf_16 halfway drives the three far loads.
set net    clknet_4_14__leaf_u_clk_adc_free_clock
set dbnet  [eco_net $net]
set far    {}
set sx 0.0
set sy 0.0
foreach iterm [$dbnet getITerms] {
    lassign [eco_centre [$iterm getInst]] lx ly
    if {[$iterm isOutputSignal]} {
        set dx $lx
        set dy $ly
        continue
    }
    if {$lx < 1800.0} continue
    lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
}
if {[llength $far] != 3} { eco_fail "$net has [llength $far] loads east of x 1800 um, not 3" }
set cx [expr {$sx / 3.0}]
set cy [expr {$sy / 3.0}]
set mx [expr {($dx + $cx) / 2.0}]
set my [expr {($dy + $cy) / 2.0}]
puts [format "ECO slew_adc_leaf_4_14: driver at %.1f %.1f, far loads centred at %.1f %.1f, buffer at %.1f %.1f" \
    $dx $dy $cx $cy $mx $my]
lappend touched $net
insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $far \
    -location [list $mx $my] -buffer_name eco_clk_adc_leaf_4_14 -net_name eco_clk_adc_leaf_4_14_net
set clock_loads [concat $clock_loads $far]

# cap_fft_dl_dout55: a buffer at the SRAM's output pin, which then sees
# only the short wire to the buffer.
set pin    {u_fft_dl.u_macro/A_DOUT[55]}
set net    [get_full_name [get_nets -of_objects [get_pins $pin]]]
set loads  [get_pins -of_objects [get_nets $net] -filter "direction==input"]
if {[llength $loads] != 1} { eco_fail "$net has [llength $loads] loads, not 1" }
set box    [[[eco_inst u_fft_dl.u_macro] findITerm {A_DOUT[55]}] getBBox]
set px     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set py     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
lappend touched $net
insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
    -location [list $px [expr {$py - 10.0}]] -buffer_name eco_cap_fft_dl_dout55 -net_name eco_cap_fft_dl_dout55_net

# sram_read: the nine read ports arrived -0.773 to -0.406 ns from the
# clk_core mean at the slow corner, a spread of 0.367 ns that no written
# value holds within 0.15 ns. The three earliest (u_weights, u_llr_hi,
# u_llr_lo at -0.77) each get an sg13g2_buf_4 at their B_CLK pin, which
# adds its own delay; the two latest (u_smp_buf0 and u_smp_buf1 at -0.41
# and -0.43) move one buffer up their branch, from the output of the
# buffer that drives them to its input. Hold at those B ports had 0.18 ns
# and more at the fast corner, and the read data of the three delayed
# ports 1.28 ns and more of setup at the slow corner.
foreach macro {u_weights u_llr_hi u_llr_lo} {
    set pin  $macro.u_macro/B_CLK
    set net  [get_full_name [get_nets -of_objects [get_pins $pin]]]
    lappend touched $net
    set box  [[[eco_inst $macro.u_macro] findITerm B_CLK] getBBox]
    set px   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side [expr {[[eco_inst $macro.u_macro] getOrient] eq "MX" ? 10.0 : -10.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
        -location [list $px [expr {$py + $side}]] -buffer_name eco_sram_read_$macro -net_name eco_sram_read_${macro}_net
}
foreach macro {u_smp_buf0 u_smp_buf1} {
    set iterm [[eco_inst $macro.u_macro] findITerm B_CLK]
    set below [$iterm getNet]
    set driver ""
    foreach other [$below getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_16"} {
        eco_fail "$macro B_CLK is not driven by an sg13g2_buf_16"
    }
    set above [[$driver findITerm A] getNet]
    lappend touched [$below getName] [$above getName]
    $iterm disconnect
    $iterm connect $above
    puts "ECO sram_read $macro B_CLK moved from [$below getName] to [$above getName], above [$driver getName]"
}

# ======================================================================
# Place the new cells only
# ======================================================================

# insert_buffer may add a number to the names given: the new cells and
# nets are those whose names start with eco_.
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} { lappend new_cells [$inst getName] }
}
if {[llength $new_cells] != 7} { eco_fail "[llength $new_cells] new cells, not 7: $new_cells" }
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} { lappend touched [$net getName] }
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells [$inst getName]] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach name $new_cells {
    set inst [eco_inst $name]
    lassign [eco_centre $inst] ix iy
    puts [format "ECO placed %s (%s) at %.2f %.2f" $name [[$inst getMaster] getName] $ix $iy]
}

# ======================================================================
# Route the touched nets
# ======================================================================

foreach name [lsort -unique $touched] {
    set wire [[eco_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
# The router writes each violation left at its end into the report.
if {![file exists $drc_report]} { eco_fail "no routing report $drc_report" }
if {[file size $drc_report] > 0} { eco_fail "routing violations after the ECO, see $drc_report" }
puts "ECO detailed route: no violation"

# Antennas on the new wires: the flow's own repair, as in its routing
# stage (diodes, then the router again), at most five rounds.
set rounds 0
while {[check_antennas] && $rounds < 5} {
    incr rounds
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    if {[file size $drc_report] > 0} { eco_fail "routing violations after antenna round $rounds, see $drc_report" }
}
puts "ECO antenna repair rounds: $rounds"

# ======================================================================
# Fill, supplies, antennas and the result
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
if {[check_antennas]} { eco_fail "antenna violations after $rounds rounds of repair" }
check_placement -verbose

# The database is written before any extraction, which drops the
# router's min-area patches from the wires.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing of the edited paths, with the flow's own extraction.
if {![env_var_exists_and_non_empty RCX_RULES]} { eco_fail "no RCX_RULES for the extraction" }
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -to [get_pins {u_weights.u_macro/A_ADDR[7]}] -path_delay min -format end
report_checks -to [get_pins {u_weights.u_macro/A_ADDR[7]}] -path_delay max -format end
report_checks -through [get_pins {u_fft_dl.u_macro/A_DOUT[55]}] -format end
puts [format "ECO capacitance u_fft_dl.u_macro/A_DOUT\[55\] net %s" [get_full_name [get_nets -of_objects [get_pins {u_fft_dl.u_macro/A_DOUT[55]}]]]]
report_net [get_full_name [get_nets -of_objects [get_pins {u_fft_dl.u_macro/A_DOUT[55]}]]]
foreach pin [concat [get_pins eco_clk_adc_leaf_4_1*/A] $clock_loads] {
    puts [format "ECO slew %s %.4f ns" [get_full_name $pin] [get_property $pin slew_max]]
}

puts "ECO written: [llength $new_cells] cells added, [llength [lsort -unique $touched]] nets rerouted"
