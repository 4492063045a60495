# ----------------------------------------------------------------------
# handoff_arcs.tcl : Liberty model arcs against the flat block
# ----------------------------------------------------------------------

# flat (openroad, the routed block), model (plain sta, the hand-off
# Liberty pair) or table (tclsh, every mode and corner)
set role $::env(ARCS_ROLE)

# Inputs are compared on setup and hold, outputs on the late and the
# early clock-to-output, port by port.
#   mode   group         direction  ports
set groups {
    func   adc_inputs    input      {adc_data[*] adc_valid}
    func   llr_ready     input      {llr_ready}
    func   cfg_inputs    input      {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
    func   llr_outputs   output     {llr_data[*] llr_valid}
    func   tw_outputs    output     {tw_word[*] tw_strobe}
    func   cfg_outputs   output     {cfg_rdata[*] cfg_ack}
    shift  scan_inputs   input      {scan_in[*]}
    shift  scan_outputs  output     {scan_out[*]}
}

proc mode_groups {mode} {
    set found {}
    foreach {group_mode group direction patterns} $::groups {
        if {$group_mode eq $mode} { lappend found $group $direction $patterns }
    }
    return $found
}

proc kinds {direction} {
    return [expr {$direction eq "input" ? {setup hold} : {late early}}]
}

proc side {kind} {
    return [dict get {setup max hold min late max early min} $kind]
}

# The most demanding figure: the largest check or late arrival, the
# smallest early arrival
proc worse {kind value worst} {
    if {$worst eq ""} { return 1 }
    return [expr {$kind eq "early" ? $value < $worst : $value > $worst}]
}

proc ns {seconds} {
    return [format %.6f [expr {$seconds * 1e9}]]
}

proc timed_paths {port kind} {
    set direction [expr {$kind in {setup hold} ? "-from" : "-to"}]
    return [find_timing_paths $direction $port -path_delay [side $kind] -group_path_count 100000 -endpoint_path_count 1]
}

# ======================================================================
# Flat block
# ======================================================================

# The mode's constraints are read as the model session reads them, with
# set_driving_cell skipped, so that both count from an ideal edge at the
# block's pins. Setup and hold are given as a check at the pin (data
# delay less capture clock latency, plus the register's setup, or the
# reverse plus its hold), clock-to-output as the arrival at the pin. The
# constraints' derates apply.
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
    foreach {group direction patterns} [mode_groups $mode] {
        set ports [get_ports $patterns]
        if {$direction eq "output"} {
            puts $out [list load $group [format %.6f [expr {[sta::port_ext_pin_cap [lindex $ports 0] max] * 1e12}]]]
        }
        set timed 0
        foreach port $ports {
            foreach kind [kinds $direction] {
                set worst ""
                set macro 0
                foreach end [timed_paths $port $kind] {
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
                    if {[worse $kind $value $worst]} {
                        set worst $value
                        set worst_clock $clock_name
                    }
                    set macro [expr {$macro || [through_macro $end]}]
                }
                if {$worst eq ""} continue
                puts $out [list arc $group $kind [get_full_name $port] $worst_clock [ns $worst] $macro]
                incr timed
            }
        }
        if {!$timed} { error "No timed path for $group in $mode." }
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
# one instance of the cell, the late model for max and the early one for
# min timing, propagated clocks that reach its pins without delay, no
# port delay, no derate and the constraints' load on the outputs. A check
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

    read_liberty -max $::env(ARCS_LATE)
    read_liberty -min $::env(ARCS_EARLY)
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
    set constrained {}
    foreach line $flat {
        lassign $line word group kind port clock
        if {$word ne "arc" || [dict exists $constrained $port]} continue
        dict set constrained $port 1
        if {$kind in {setup hold}} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
            set_load [dict get $loads $group] [get_ports $port]
        }
    }
    report_checks -digits 4 > /dev/null

    # A port that the flat block times and the model does not is written
    # as none, and fails in the table.
    set out [open $::env(ARCS_OUT) w]
    foreach line $flat {
        lassign $line word group kind port clock flat_value macro
        if {$word ne "arc"} continue
        set worst ""
        foreach end [timed_paths [get_ports $port] $kind] {
            if {$kind eq "setup"} {
                set value [expr {[[$end target_clk] period] - [$end slack]}]
            } elseif {$kind eq "hold"} {
                set value [expr {-[$end slack]}]
            } else {
                set value [$end data_arrival_time]
            }
            if {[worse $kind $value $worst]} { set worst $value }
        }
        set model_value [expr {$worst eq "" ? "none" : [ns $worst]}]
        puts $out [list $mode $corner $group $kind $port $clock $model_value $flat_value $macro]
    }
    puts $out end
    close $out
    exit
}

# ======================================================================
# Table
# ======================================================================

# Each row is the port of its group and edge whose model is least
# pessimistic against the flat block, with the model less the flat block
# there and at the most pessimistic port. The model fails where it is
# more optimistic: a smaller setup or hold check, an earlier late or a
# later early clock-to-output, or a missing arc. A figure whose path
# passes an SRAM is marked, since it rests on the kit's SRAM view (at the
# fast corner its -55 C view, which stands in for -40 C).
if {$role eq "table"} {
    set labels {setup setup hold hold late "clock to output, late" early "clock to output, early"}
    set least {}
    set most {}
    foreach file $::env(ARCS_FILES) {
        foreach row [read_figures $file] {
            lassign $row mode corner group kind port clock model flat macro
            if {$model eq "none"} {
                set pessimism -Inf
            } else {
                set pessimism [expr {$kind eq "early" ? $flat - $model : $model - $flat}]
            }
            set key [list $mode $corner $group $kind]
            if {![dict exists $least $key] || $pessimism < [lindex [dict get $least $key] 0]} {
                dict set least $key [list $pessimism $row]
            }
            if {![dict exists $most $key] || $pessimism > [lindex [dict get $most $key] 0]} {
                dict set most $key [list $pessimism $row]
            }
        }
    }

    set rows {{Mode Corner Ports Edge Clock Port Liberty Flat "Difference (ps)" "Largest (ps)" Result Note}}
    set failed 0
    dict for {key entry} $least {
        lassign $entry pessimism row
        lassign $row mode corner group kind port clock model flat macro
        set notes {}
        if {$macro} { lappend notes SRAM }
        if {$model eq "none"} {
            lappend notes "no arc"
            set difference ""
        } else {
            set difference [format %+.2f [expr {($model - $flat) * 1e3}]]
            set model [format %.4f $model]
        }
        lassign [lindex [dict get $most $key] 1] - - - - - - most_model most_flat
        set largest ""
        if {$most_model ne "none"} { set largest [format %+.2f [expr {($most_model - $most_flat) * 1e3}]] }
        set result [expr {$pessimism < 0 ? "FAIL" : "ok"}]
        if {$result eq "FAIL"} { incr failed }
        lappend rows [list $mode $corner $group [dict get $labels $kind] $clock $port $model \
            [format %.4f $flat] $difference $largest $result [join $notes ", "]]
    }

    set widths [lrepeat [llength [lindex $rows 0]] 0]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell], 2)}]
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
    if {$failed} {
        puts "FAIL $failed of [dict size $least] edges of the models are more optimistic than the flat block."
        exit 1
    }
    puts "ok   every edge of every model is at least as pessimistic as the flat block."
    exit
}

error "Unknown role $role."
