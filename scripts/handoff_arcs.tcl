# ----------------------------------------------------------------------
# handoff_arcs.tcl : Liberty model arcs against the flat block
# ----------------------------------------------------------------------

# flat (openroad, the routed block), model (plain sta, the hand-off
# Liberty) or table (tclsh, every mode and corner)
set role $::env(ARCS_ROLE)

#   mode   arc           kind    ports
set arcs {
    func   adc_data      setup   {adc_data[*]}
    func   adc_data      hold    {adc_data[*]}
    func   llr_data      late    {llr_data[*]}
    func   llr_data      early   {llr_data[*]}
    func   tw_word       late    {tw_word[*]}
    func   tw_word       early   {tw_word[*]}
    func   llr_ready     setup   {llr_ready}
    func   cfg_wdata     setup   {cfg_wdata[*]}
    shift  scan_in       setup   {scan_in[*]}
    shift  scan_in       hold    {scan_in[*]}
    shift  scan_out      late    {scan_out[*]}
    shift  scan_out      early   {scan_out[*]}
}

proc side {kind} {
    return [dict get {setup max hold min late max early min} $kind]
}

proc mode_arcs {mode} {
    set found {}
    foreach {arc_mode arc kind ports} $::arcs {
        if {$arc_mode eq $mode} { lappend found $arc $kind $ports }
    }
    return $found
}

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# ======================================================================
# Flat block
# ======================================================================

# The mode's constraints are read as the model session reads them, with
# set_driving_cell skipped, so that both count from an ideal edge at the
# block's pins. Setup and hold are given as a check at the pin (data
# delay less capture clock latency, plus the register's setup, or the
# reverse plus its hold), clock-to-output as the arrival at the pin.
if {$role eq "flat"} {
    set mode $::env(ARCS_MODE)
    foreach lib $::env(ARCS_LIBS) { read_liberty $lib }
    read_db $::env(ARCS_DB)
    read_spef $::env(ARCS_SPEF)

    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(ARCS_SDC)
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    read_spef $::env(ARCS_SPEF)
    report_worst_slack -max

    proc through_macro {end} {
        foreach point [get_property $end points] {
            set pin [$point pin]
            if {[$pin is_top_level_port]} continue
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { return 1 }
        }
        return 0
    }

    set out [open $::env(ARCS_OUT) w]
    foreach clock [all_clocks] {
        puts $out [list clock [get_full_name $clock] [ns [$clock period]] \
            [lmap pin [$clock sources] { get_full_name $pin }]]
    }
    foreach {arc kind patterns} [mode_arcs $mode] {
        set ports [get_ports $patterns]
        set delay [side $kind]
        set worst ""
        set macro 0
        if {$kind in {setup hold}} {
            set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
            set load [sta::port_ext_pin_cap [lindex $ports 0] max]
            puts $out [list load $arc [format %.6f [expr {$load * 1e12}]]]
        }
        foreach end $ends {
            if {$kind in {setup hold}} {
                if {![$end is_check]} continue
                set start [lindex [get_property $end points] 0]
                set data [expr {[$end data_arrival_time] - [$start arrival]}]
                set clock [$end target_clk_delay]
                set value [expr {$kind eq "setup" ? $data - $clock + [$end margin] : $clock - $data + [$end margin]}]
                set clock_name [get_full_name [$end target_clk]]
            } else {
                set value [$end data_arrival_time]
                set clock_name [get_full_name [get_property $end startpoint_clock]]
            }
            if {$worst eq "" || ($kind eq "early" ? $value < $worst : $value > $worst)} {
                set worst $value
                set worst_clock $clock_name
            }
            set macro [expr {$macro || [through_macro $end]}]
        }
        if {$worst eq ""} { error "No timed path for $arc $kind in $mode." }
        puts $out [list arc $arc $kind $worst_clock [ns $worst] $macro]
    }
    puts $out end
    close $out
    exit
}

# ======================================================================
# Hand-off model
# ======================================================================

proc read_figures {file} {
    set stream [open $file]
    set lines [split [string trimright [read $stream]] \n]
    close $stream
    if {[lindex $lines end] ne "end"} { error "$file ends early." }
    return [lrange $lines 0 end-1]
}

# The model is timed as a chip would time it after its own tree is built:
# one instance of the cell, propagated clocks that reach its pins without
# delay, no port delay and the constraints' load on the outputs. A check
# arc is then the period less the setup slack, or the hold slack negated.
# With ideal clocks OpenSTA moves every arc of the model by the model's
# own clock tree path.
if {$role eq "model"} {
    set mode   $::env(ARCS_MODE)
    set corner $::env(ARCS_CORNER)
    set flat   [read_figures $::env(ARCS_FLAT)]

    set stream [open $::env(ARCS_NETLIST)]
    set declarations {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
            lappend declarations $direction [string trim $range] $name
        } elseif {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13_)} $line]} {
            break
        }
    }
    close $stream
    if {![llength $declarations]} { error "No port of bbrx found in $::env(ARCS_NETLIST)." }

    set wrapper [open $::env(ARCS_WRAPPER) w]
    set names [lmap {direction range name} $declarations { set name }]
    puts $wrapper "module bbrx_model_top ([join $names {, }]);"
    foreach {direction range name} $declarations { puts $wrapper "  $direction $range $name;" }
    puts $wrapper "  bbrx u_model ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    read_liberty $::env(ARCS_MODEL)
    read_verilog $::env(ARCS_WRAPPER)
    link_design bbrx_model_top

    set loads {}
    foreach line $flat {
        switch [lindex $line 0] {
            clock {
                create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 3]]
                set_propagated_clock [get_clocks [lindex $line 1]]
            }
            load  { dict set loads [lindex $line 1] [lindex $line 2] }
        }
    }
    foreach {arc kind patterns} [mode_arcs $mode] {
        foreach line $flat {
            lassign $line word flat_arc flat_kind clock
            if {$word ne "arc" || $flat_arc ne $arc || $flat_kind ne $kind} continue
            if {$kind in {setup hold}} {
                set_input_delay 0 -clock $clock [get_ports $patterns]
            } else {
                set_output_delay 0 -clock $clock [get_ports $patterns]
                set_load [dict get $loads $arc] [get_ports $patterns]
            }
        }
    }
    report_checks -digits 4 > /dev/null

    set rows {}
    foreach line $flat {
        lassign $line word arc kind clock flat_value macro
        if {$word ne "arc"} continue
        set patterns [lindex [mode_arcs $mode] [expr {[lsearch -exact [mode_arcs $mode] $arc] + 2}]]
        set ports [get_ports $patterns]
        set delay [side $kind]
        if {$kind in {setup hold}} {
            set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        }
        set worst ""
        foreach end $ends {
            if {$kind eq "setup"} {
                set value [expr {[[$end target_clk] period] - [$end slack]}]
            } elseif {$kind eq "hold"} {
                set value [expr {-[$end slack]}]
            } else {
                set value [$end data_arrival_time]
            }
            if {$worst eq "" || ($kind eq "early" ? $value < $worst : $value > $worst)} { set worst $value }
        }
        if {$worst eq ""} { error "The model has no $kind arc for $arc against $clock." }
        lappend rows [list $mode $corner $arc $kind $clock [ns $worst] $flat_value $macro]
    }

    set out [open $::env(ARCS_OUT) w]
    foreach row $rows { puts $out $row }
    puts $out end
    close $out
    exit
}

# ======================================================================
# Table
# ======================================================================

# Differences are the model less the flat block. A figure whose path
# passes an SRAM is marked, since it rests on the kit's SRAM view (at the
# fast corner its -55 C view, which stands in for -40 C).
if {$role eq "table"} {
    set labels {setup setup hold hold late "clock to output, late" early "clock to output, early"}
    set rows {{Mode Corner Arc Clock Liberty Flat Difference Note}}
    foreach file $::env(ARCS_FILES) {
        foreach row [read_figures $file] {
            lassign $row mode corner arc kind clock model flat macro
            set note [expr {$macro ? "SRAM" : ""}]
            lappend rows [list $mode $corner "$arc [dict get $labels $kind]" $clock $model $flat \
                [format %+.4f [expr {$model - $flat}]] $note]
        }
    }

    set widths [lrepeat [llength [lindex $rows 0]] 0]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]]
        if {[llength $lines] == 2} { lappend lines $rule }
    }
    lappend lines $rule

    set out [open $::env(ARCS_OUT) w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    exit
}

error "Unknown role $role."
