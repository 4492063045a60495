# ----------------------------------------------------------------------
# clock_report.tcl : insertion, skew, offsets and hold buffers
# ----------------------------------------------------------------------

# One corner a session, as sign-off times them, so that no corner's
# latency leaks into another's.
set corner   $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)

foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc $::env(BBRX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics of this corner once routed, else placement
# estimates
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} { error "No parasitics file $::env(CLOCK_SPEF)." }
    read_spef $::env(CLOCK_SPEF)
    puts "Parasitics: $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "Parasitics: placement estimates"
}
report_worst_slack -max

source $::env(BBRX_FLOW)/clock_groups.tcl

set insertion_limit 2.7
set skew_limit      {clk_core 0.6 clk_adc 0.5}
set offset_limit    0.15
set hold_share      8.0
set column [lsearch {slow typical fast} $corner]

set ::failures 0
proc report {ok item text} {
    if {!$ok} { incr ::failures }
    puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
}

# ======================================================================
# Sink arrivals
# ======================================================================

# Rising arrival at every register and macro clock pin, by clock. The
# late arrival, with its derate, bounds the insertion delay. Skew and
# offsets are read midway between early and late, as sign-off's mean
# arrival is.
set arrivals {}
set late_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set root [bbrx_clock_root [$iterm getNet]]
    if {$root eq ""} continue
    set late [get_property $pin arrival_max_rise]
    set middle [expr {([get_property $pin arrival_min_rise] + $late) / 2.0}]
    dict set arrivals $root [bbrx_pin_name $iterm] $middle
    dict set late_arrivals $root [bbrx_pin_name $iterm] $late
}

set grouped {}
dict for {group entry} [bbrx_schedule] {
    foreach iterm [bbrx_group_sinks $group] { dict set grouped [bbrx_pin_name $iterm] $group }
}

proc stats {values} {
    set sum [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ======================================================================
# Insertion delay and skew
# ======================================================================

set means {}
foreach clock {clk_core clk_adc clk_cfg} {
    if {![dict exists $arrivals $clock]} {
        report 0 "$clock tree" "no sinks"
        continue
    }
    set all   [dict values [dict get $late_arrivals $clock]]
    set plain {}
    set registers {}
    dict for {name value} [dict get $arrivals $clock] {
        if {[dict exists $grouped $name]} continue
        lappend plain $value
        if {![string match "*_CLK" $name]} { lappend registers $value }
    }
    lassign [stats $all] - - latest
    lassign [stats $plain] early mean late
    dict set means $clock [lindex [stats $registers] 1]
    if {$clock eq "clk_cfg"} {
        report 1 "$clock insertion" [format "%.3f ns, %d sinks" $latest [llength $all]]
    } else {
        report [expr {$latest <= $insertion_limit}] "$clock insertion" \
            [format "%.3f ns, limit %.1f, %d sinks" $latest $insertion_limit [llength $all]]
        set limit [dict get $skew_limit $clock]
        report [expr {$late - $early <= $limit}] "$clock skew" \
            [format "%.3f ns (%.3f to %.3f, mean %.3f) outside groups, limit %.1f" \
                [expr {$late - $early}] $early $late $mean $limit]
    }
}

# ======================================================================
# Scheduled offsets
# ======================================================================

dict for {group entry} [bbrx_schedule] {
    lassign $entry clock reference
    set written [lindex $entry [expr {2 + $column}]]
    set values {}
    foreach iterm [bbrx_group_sinks $group] {
        set name [bbrx_pin_name $iterm]
        if {[dict exists $arrivals $clock $name]} { lappend values [dict get $arrivals $clock $name] }
    }
    if {![llength $values]} {
        report 0 "offset $group" "no sink on $clock"
        continue
    }
    lassign [stats $values] early mean late
    set base [expr {$reference eq "pin" ? 0.0 : [dict get $means $clock]}]
    set worst [expr {max(abs($early - $base - $written), abs($late - $base - $written))}]
    report [expr {$worst <= $offset_limit}] "offset $group" \
        [format "%+.3f to %+.3f ns from the %s, written %+.3f, %d sinks" \
            [expr {$early - $base}] [expr {$late - $base}] $reference $written [llength $values]]
}

# ======================================================================
# Hold buffers
# ======================================================================

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    # Repair's hold buffers and the ECO stage's hold delay cells
    if {[string match "hold*" [$inst getName]] || [string match "eco*_hold*" [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
report [expr {$share < $hold_share}] "hold buffers" \
    [format "%d cells, %.0f um2, %.2f %% of %.0f um2" $hold_count $hold_area $share $cell_area]

# ======================================================================
# Slack
# ======================================================================

foreach clock {clk_core clk_adc clk_cfg} {
    foreach {side label} {max setup min hold} {
        set paths [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
        set total 0.0
        foreach path [find_timing_paths -path_delay $side -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts [format "     %-28s WNS %8.3f ns  TNS %10.3f ns" "$clock $label" $worst $total]
    }
}

if {$::failures} {
    puts "CLOCK REPORT ($corner): $::failures misses"
    exit 1
}
puts "CLOCK REPORT ($corner): all within limits"
