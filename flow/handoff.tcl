# ----------------------------------------------------------------------
# handoff.tcl : abstract, netlist, SPEF, Liberty and sink views of bbrx
# ----------------------------------------------------------------------

set step $::env(HANDOFF_STEP)
set out  $::env(HANDOFF_OUT)

proc check_written {file} {
    if {![file exists $file] || [file size $file] == 0} {
        utl::error FLW 981 "[file tail $file] was not written."
    }
    utl::info FLW 982 "[file tail $file]: [file size $file] bytes."
}

# Placement estimates serve a database that is not routed yet.
proc load_parasitics {} {
    if {$::env(HANDOFF_PARASITICS) eq "placement"} {
        estimate_parasitics -placement
    } else {
        read_spef $::env(HANDOFF_PARASITICS)
    }
}

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)

# ======================================================================
# Abstract and netlists
# ======================================================================

if {$step eq "abstract"} {
    file delete -force $out/bbrx.lef $out/bbrx.v $out/bbrx_power.v
    write_abstract_lef -bloat_occupied_layers $out/bbrx.lef
    check_written $out/bbrx.lef

    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} { lappend fillers [[$inst getMaster] getName] }
    }
    set fillers [lsort -unique $fillers]

    write_verilog -remove_cells $fillers $out/bbrx.v
    check_written $out/bbrx.v
    write_verilog -include_pwr_gnd -remove_cells $fillers $out/bbrx_power.v
    check_written $out/bbrx_power.v
    exit
}

# ======================================================================
# Parasitics of one corner
# ======================================================================

if {$step eq "spef"} {
    # write_spef only reports an extraction that produced nothing, so
    # the file of an earlier run is removed first.
    file delete -force $out

    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
    }
    if {!$routed} {
        utl::error FLW 983 "[file tail $::env(HANDOFF_DB)] holds no routed signal wire to extract."
    }
    lassign $::env(HANDOFF_RC) resistance capacitance
    utl::info FLW 984 "$routed routed signal nets, rules [file tail $::env(HANDOFF_RULES)], scaled $resistance R, $capacitance C."

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
    adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
    write_spef $out
    check_written $out
    exit
}

# ======================================================================
# Timing model of one mode and corner
# ======================================================================

if {$step eq "liberty"} {
    file delete -force $out
    source $::env(PLATFORM_DIR)/setRC.tcl
    load_parasitics

    # The driving cell of the constraints would be counted into every
    # input arc of the model, so set_driving_cell is skipped while the
    # mode's constraints are read. The chip's own drivers take its place.
    set ::driving_cells_skipped 0
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} { incr ::driving_cells_skipped }
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    utl::info FLW 985 "$::driving_cells_skipped set_driving_cell commands skipped in [file tail $::env(HANDOFF_SDC)]."

    # The constraints' set_load is timed only once the parasitics are
    # loaded again after it.
    load_parasitics

    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name [file rootname [file tail $out]] -cell_name bbrx $out
    check_written $out
    exit
}

# ======================================================================
# Scheduled sinks as built
# ======================================================================

# The schedule finds its sinks by query in the database, which a chip
# session has not got, so the hand-off copy names their clock pins.
if {$step eq "sinks"} {
    file delete -force $out
    source $::env(BBRX_FLOW)/clock_groups.tcl

    set schedule [open $out w]
    puts $schedule "# [string repeat - 70]"
    puts $schedule "# [file tail $out] : scheduled clock offsets of bbrx, sinks as built"
    puts $schedule "# [string repeat - 70]"
    puts $schedule ""
    puts $schedule "# Written by flow/handoff.tcl from constraints/skew_schedule.tcl on"
    puts $schedule "# [file tail $::env(HANDOFF_DB)]. Arrival of each group's clock in ns at the slow,"
    puts $schedule "# typical and fast corners, against the clock pin (pin) or against the"
    puts $schedule "# mean arrival at the clock's other registers (mean)."
    puts $schedule ""
    puts $schedule "#   group         clock     reference  slow    typical  fast"
    puts $schedule "set bbrx_skew_schedule \{"
    dict for {group entry} [bbrx_schedule] {
        lassign $entry clock reference slow typical fast
        puts $schedule [format "    %-13s %-9s %-9s %6.2f  %6.2f   %6.2f" $group $clock $reference $slow $typical $fast]
    }
    puts $schedule "\}"
    puts $schedule ""
    puts $schedule "# Clock pins of each group's sinks"
    puts $schedule "set bbrx_skew_sinks \{"
    set count 0
    dict for {group entry} [bbrx_schedule] {
        puts $schedule "    $group \{"
        foreach name [lsort -dictionary [lmap iterm [bbrx_group_sinks $group] { string map {\\ ""} [bbrx_pin_name $iterm] }]] {
            puts $schedule "        $name"
            incr count
        }
        puts $schedule "    \}"
    }
    puts $schedule "\}"
    close $schedule
    utl::info FLW 990 "[file tail $out]: $count scheduled sinks."
    exit
}

utl::error FLW 986 "Unknown hand-off step $step."
