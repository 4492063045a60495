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
# Timing models of one mode and corner
# ======================================================================

# Two models are written from the tool's: the late one ($out) for
# read_liberty -max and the early one (HANDOFF_EARLY) for -min. They
# differ in the clock-to-output arcs only. Every value is timed again
# with the constraints' derates, since write_timing_model sets them aside
# and gives each output the late arrival alone.
if {$step eq "liberty"} {
    set early      $::env(HANDOFF_EARLY)
    set tool_model $::env(HANDOFF_MODEL)
    file delete -force $out $early $tool_model
    source $::env(PLATFORM_DIR)/setRC.tcl
    load_parasitics

    # The driving cell of the constraints would be counted into every
    # input arc of the model, so set_driving_cell is skipped while the
    # mode's constraints are read. The chip's own drivers take its place.
    # Port delays are skipped too. Each input is timed below from an
    # unclocked arrival of its own, as write_timing_model times it, and
    # sign-off's helper refuses to remove a delay with a reference pin.
    set ::skipped {set_driving_cell 0 set_input_delay 0 set_output_delay 0}
    foreach command [dict keys $::skipped] {
        rename $command sdc_$command
        proc $command {args} [list dict incr ::skipped $command]
    }
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    foreach command [dict keys $::skipped] {
        rename $command {}
        rename sdc_$command $command
    }
    utl::info FLW 985 "Commands skipped in [file tail $::env(HANDOFF_SDC)]: $::skipped."

    # The constraints' set_load is timed only once the parasitics are
    # loaded again after it.
    load_parasitics

    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name [file rootname [file tail $tool_model]] -cell_name bbrx $tool_model
    check_written $tool_model

    # ------------------------------------------------------------------
    # Tool's model, its timing groups parsed
    # ------------------------------------------------------------------

    set stream [open $tool_model]
    set lines [split [string trimright [read $stream]] \n]
    close $stream

    set model {}
    set capacitance {}
    set pin ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*bus\(} $line]} { set pin "" }
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {$pin ne "" && [regexp {^\s*capacitance : ([\d.]+);} $line -> value]} {
            dict set capacitance $pin $value
        }
        if {![regexp {^\s*timing\(\) \{$} $line]} {
            lappend model [list line $line]
            continue
        }
        set group [dict create pin $pin related "" type "" sense "" lines [list $line] tables {}]
        set depth 1
        while {$depth > 0} {
            incr index
            set line [lindex $lines $index]
            dict lappend group lines $line
            set number [expr {[llength [dict get $group lines]] - 1}]
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            foreach {field pattern} {related {related_pin : "([^"]+)";} type {timing_type : (\w+);} sense {timing_sense : (\w+);}} {
                if {[regexp $pattern $line -> value]} { dict set group $field $value }
            }
            if {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
                set axis {}
                set axis_line ""
            }
            if {[regexp {index_1\("([^"]*)"\);} $line -> axis]} { set axis_line $number }
            if {[regexp {values\("[^"]*"\);} $line]} {
                dict lappend group tables [dict create kind $table line $number axis_line $axis_line \
                    axis [lmap value [split $axis ,] { string trim $value }]]
            }
        }
        lappend model [list group $group]
    }

    # Clock of each clock port
    set clock_of {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            set port [get_full_name $source]
            if {[dict exists $clock_of $port]} {
                utl::error FLW 991 "$port carries more than one clock, which a model arc cannot tell apart."
            }
            dict set clock_of $port [get_full_name $clock]
        }
    }

    # Load axis of each clocked output, shared by its tables
    set axes {}
    foreach item $model {
        lassign $item kind group
        if {$kind ne "group" || [dict get $group type] ni {rising_edge falling_edge}} continue
        set port [dict get $group pin]
        foreach table [dict get $group tables] {
            set axis [dict get $table axis]
            if {[dict exists $axes $port] && [dict get $axes $port] ne $axis} {
                utl::error FLW 992 "The tables of $port have different load axes."
            }
            dict set axes $port $axis
        }
    }

    # Each output is timed at the tool's loads, which are those of its
    # driver's table, at the constraints' load, where the model is then
    # exact, and at the middle of each interval. OpenSTA adds the model
    # pin's own capacitance to the load that it drives, so the written
    # axis has that added.
    set loads {}
    set samples {}
    dict for {port axis} $axes {
        set constraint [format %.5f [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]]
        set axis [lsort -real -unique [linsert $axis end $constraint]]
        dict set loads $port $axis
        dict set samples $port [concat $axis [lmap low [lrange $axis 0 end-1] high [lrange $axis 1 end] {
            format %.6f [expr {($low + $high) / 2}]
        }]]
    }

    # ------------------------------------------------------------------
    # Setup and hold of each input
    # ------------------------------------------------------------------

    # Each input is given an unclocked arrival of 0 alone, and every check
    # that it reaches counts, as in write_timing_model.
    sta::set_use_default_arrival_clock 1
    set margins {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[dict exists $clock_of $name]} continue
        set_input_delay 0 $port
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
                set clock [$end target_clk]
                if {$clock eq "NULL"} continue
                set data [[$end path] arrival]
                set latency [$end target_clk_delay]
                if {[$end min_max] eq "max"} {
                    set role setup
                    set margin [expr {$data - $latency + [$end margin]}]
                } else {
                    set role hold
                    set margin [expr {$latency - $data + [$end margin]}]
                }
                set margin [sta::time_sta_ui $margin]
                set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                set key [list $name [get_full_name $clock] $edge $role $rf]
                if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                    dict set margins $key $margin
                }
            }
        }
        unset_input_delay $port
    }
    sta::set_use_default_arrival_clock 0

    # ------------------------------------------------------------------
    # Insertion delay of each clock
    # ------------------------------------------------------------------

    with_output_to_variable latency_report { report_clock_latency -include_internal_latency -digits 6 }
    set insertion {}
    foreach line [split $latency_report \n] {
        regexp {^Clock (\S+)} $line -> clock
        regexp {^(rise|fall) -> (rise|fall)} $line -> source_rf end_rf
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> least most]} {
            dict set insertion [list $clock $source_rf $end_rf min] $least
            dict set insertion [list $clock $source_rf $end_rf max] $most
        }
    }

    # ------------------------------------------------------------------
    # Clock-to-output at each load of the axis
    # ------------------------------------------------------------------

    # A load set after the parasitics is timed wrongly until they are
    # loaded again, so they are read once for each load.
    set arrivals {}
    set points [tcl::mathfunc::max 0 {*}[lmap axis [dict values $samples] { llength $axis }]]
    for {set point 0} {$point < $points} {incr point} {
        dict for {port axis} $samples {
            if {$point < [llength $axis]} { set_load [lindex $axis $point] [get_ports $port] }
        }
        load_parasitics
        report_worst_slack -max

        dict for {port axis} $samples {
            if {$point >= [llength $axis]} continue
            set vertex [lindex [[sta::find_pin $port] vertices] 0]
            foreach rf {rise fall} {
                foreach side {min max} {
                    dict set arrivals [list $port $point slew $rf $side] [sta::time_sta_ui [$vertex slew $rf $side]]
                    set paths [$vertex path_iterator $rf $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
                        if {$clock ni [dict values $clock_of]} continue
                        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
                        set key [list $port $point $clock $edge $rf $side]
                        if {![dict exists $arrivals $key] || [tcl::mathfunc::$side $time [dict get $arrivals $key]] == $time} {
                            dict set arrivals $key $time
                        }
                    }
                    $paths finish
                }
            }
        }
    }

    # ------------------------------------------------------------------
    # Late and early models
    # ------------------------------------------------------------------

    # Values are moved away from the flat block's timing by 0.01 ps, more
    # than the timer's single-precision rounding, and then rounded to 0.1 ps
    # in the same direction: late arcs, checks and the longest insertion
    # up, early arcs and the shortest insertion down.
    proc rounded {value side} {
        if {$side eq "max"} {
            set scaled [expr {ceil(($value + 1e-5) * 1e4)}]
        } else {
            set scaled [expr {floor(($value - 1e-5) * 1e4)}]
        }
        return [format %.5f [expr {$scaled / 1e4}]]
    }

    proc timed {values key} {
        if {![dict exists $values $key]} {
            utl::error FLW 993 "No timed value for the model arc $key."
        }
        return [dict get $values $key]
    }

    # The values of one table of a group, for the late (max) or early
    # (min) model
    proc table_values {group table side} {
        set kind [dict get $table kind]
        set port [dict get $group pin]
        set type [dict get $group type]
        switch -glob $type {
            rising_edge - falling_edge {
                set clock [dict get $::clock_of [dict get $group related]]
                set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
                set rf [expr {[string match *rise* $kind] ? "rise" : "fall"}]
                dict incr ::used [list $port $clock $edge]
                set count [llength [dict get $::loads $port]]
                set values {}
                for {set point 0} {$point < $count} {incr point} {
                    if {[string match *transition $kind]} {
                        lappend values [format %.5f [timed $::arrivals [list $port $point slew $rf $side]]]
                    } else {
                        lappend values [timed $::arrivals [list $port $point $clock $edge $rf $side]]
                    }
                }
                if {[string match *transition $kind]} { return $values }

                # The chip interpolates between two loads. Where the
                # arrival at the middle lies beyond the chord, both ends
                # are moved out by that gap.
                set moves [lrepeat $count 0.0]
                for {set low 0} {$low < $count - 1} {incr low} {
                    set middle [timed $::arrivals [list $port [expr {$count + $low}] $clock $edge $rf $side]]
                    set chord [expr {([lindex $values $low] + [lindex $values $low+1]) / 2}]
                    set gap [expr {$side eq "max" ? $middle - $chord : $chord - $middle}]
                    foreach point [list $low [expr {$low + 1}]] {
                        if {$gap > [lindex $moves $point]} { lset moves $point $gap }
                    }
                }
                set ::largest_move [tcl::mathfunc::max $::largest_move {*}$moves]
                return [lmap value $values move $moves {
                    rounded [expr {$side eq "max" ? $value + $move : $value - $move}] $side
                }]
            }
            setup_* - hold_* {
                set clock [dict get $::clock_of [dict get $group related]]
                set edge [expr {[string match *rising $type] ? "rise" : "fall"}]
                set role [lindex [split $type _] 0]
                set rf [expr {$kind eq "rise_constraint" ? "rise" : "fall"}]
                dict incr ::used [list $port $clock $edge $role $rf]
                return [list [rounded [timed $::margins [list $port $clock $edge $role $rf]] max]]
            }
            min_clock_tree_path - max_clock_tree_path {
                set clock [dict get $::clock_of $port]
                set end_rf [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
                set source_rf $end_rf
                if {[dict get $group sense] eq "negative_unate"} {
                    set source_rf [expr {$end_rf eq "rise" ? "fall" : "rise"}]
                }
                set tree_side [string range $type 0 2]
                return [list [rounded [timed $::insertion [list $clock $source_rf $end_rf $tree_side]] $tree_side]]
            }
        }
        utl::error FLW 994 "The model arc $type of $port is not timed here."
    }

    set ::used {}
    set ::largest_move 0.0
    foreach {file side} [list $out max $early min] {
        set stream [open $file w]
        foreach item $model {
            lassign $item kind content
            if {$kind eq "line"} {
                regsub {^library \(\S+\)} $content "library ([file rootname [file tail $file]])" content
                puts $stream $content
                continue
            }
            set group_lines [dict get $content lines]
            set port [dict get $content pin]
            foreach table [dict get $content tables] {
                set line [dict get $table line]
                set values [join [table_values $content $table $side] ,]
                lset group_lines $line [regsub {values\("[^"]*"\)} [lindex $group_lines $line] "values(\"$values\")"]
                if {[dict get $table axis_line] eq "" || ![dict exists $loads $port]} continue
                set line [dict get $table axis_line]
                set axis [lmap load [dict get $loads $port] { format %.5f [expr {$load + [dict get $capacitance $port]}] }]
                lset group_lines $line [regsub {index_1\("[^"]*"\)} [lindex $group_lines $line] "index_1(\"[join $axis {, }]\")"]
            }
            puts $stream [join $group_lines \n]
        }
        close $stream
        check_written $file
    }

    # Every check that an input reaches, and every clock that reaches an
    # output, must be an arc of the model.
    set timed [dict keys $margins]
    foreach key [dict keys $arrivals] {
        if {[llength $key] == 6} { lappend timed [list [lindex $key 0] [lindex $key 2] [lindex $key 3]] }
    }
    foreach key [lsort -unique $timed] {
        if {![dict exists $::used $key]} {
            utl::error FLW 995 "The tool's model has no arc for $key."
        }
    }
    utl::info FLW 996 [format "%d checks, %d clocked outputs at up to %d loads, %d insertion delays, arcs moved by up to %.4f ns to cover the chords." \
        [dict size $margins] [dict size $loads] $points [dict size $insertion] $::largest_move]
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
