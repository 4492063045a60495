# ----------------------------------------------------------------------
# eco_analysis.tcl : ECO findings on the routed block, one corner
# ----------------------------------------------------------------------

# One corner a session: with several corners loaded, a pin's clock
# arrival properties take the earliest and latest over all of them.
set corner   $::env(ECO_CORNER)
set findings $::env(ECO_FINDINGS)
file delete -force $findings

foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_db $::env(ECO_DB)

# ======================================================================
# Parasitics
# ======================================================================

# The extraction of sign-off: the kit's rules, its cut resistances, and
# the nominal capacitance scaled by 1.12 at the slow corner and 0.88 at
# the fast one. The extracted values reach the timer only through a
# SPEF file, so they are written and read back.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
set spef [file rootname $findings].spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(BBRX_SDC)

# Shift paths get hold findings too. Sign-off holds scan_en by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]

source $::env(BBRX_FLOW)/clock_groups.tcl

set result [dict create corner $corner]

# ======================================================================
# Setup and hold
# ======================================================================

set hold_target  $::env(ECO_HOLD_TARGET)
set setup_window 1.0

proc endpoint_slacks {side limit} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $pin] || [dict get $slacks $pin] > $slack} {
            dict set slacks $pin $slack
        }
    }
    return $slacks
}

dict set result hold  [endpoint_slacks min $hold_target]
dict set result setup [endpoint_slacks max $setup_window]
dict set result worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
dict set result worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ======================================================================
# Slew and capacitance
# ======================================================================

# Pins over their Liberty limits, as the timer lists them.
proc limit_violators {flag} {
    set pins {}
    with_output_to_variable report "report_check_types $flag -violators -format end"
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin]} { lappend pins $pin }
    }
    return $pins
}
dict set result slew_violators     [limit_violators -max_slew]
dict set result capacitance_violators [limit_violators -max_capacitance]

# Register clock pins at the typical corner, against sign-off's 150 ps.
# Macro clock pins are held to their Liberty limits above.
set clock_slews {}
if {$corner eq "typical"} {
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $::env(ECO_CLOCK_SLEW)} { dict set clock_slews [get_full_name $pin] $slew }
    }
}
dict set result clock_slews $clock_slews

# ======================================================================
# Scheduled offsets
# ======================================================================

# Arrivals midway between early and late, against the mean of the
# clock's registers outside the groups, as the clock report reads them.
set grouped {}
dict for {group entry} [bbrx_schedule] {
    foreach iterm [bbrx_group_sinks $group] { dict set grouped [bbrx_pin_name $iterm] $group }
}
set sums      {}
set counts    {}
set spans     {}
set insertion {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set root [bbrx_clock_root [$iterm getNet]]
    if {$root eq ""} continue
    set late   [get_property $pin arrival_max_rise]
    set middle [expr {([get_property $pin arrival_min_rise] + $late) / 2.0}]
    set name   [bbrx_pin_name $iterm]
    if {![dict exists $insertion $root] || [dict get $insertion $root] < $late} { dict set insertion $root $late }
    if {[dict exists $grouped $name]} continue
    if {![dict exists $spans $root]} { dict set spans $root [list $middle $middle] }
    lassign [dict get $spans $root] early latest
    dict set spans $root [list [expr {min($early, $middle)}] [expr {max($latest, $middle)}]]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {![dict exists $sums $root]} {
        dict set sums   $root 0.0
        dict set counts $root 0
    }
    dict set sums $root [expr {[dict get $sums $root] + $middle}]
    dict incr counts $root
}
set column [lsearch {slow typical fast} $corner]
set offsets {}
dict for {group entry} [bbrx_schedule] {
    lassign $entry clock reference
    set written [lindex $entry [expr {2 + $column}]]
    set base [expr {$reference eq "pin" ? 0.0 : [dict get $sums $clock] / [dict get $counts $clock]}]
    foreach iterm [bbrx_group_sinks $group] {
        set pin [bbrx_sta_pin $iterm]
        set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        dict set offsets [bbrx_pin_name $iterm] [list $group [expr {$middle - $base}] $written]
    }
}
dict set result offsets $offsets
dict set result skews     $spans
dict set result insertion $insertion

# ======================================================================
# Summary
# ======================================================================

puts [format "ECO %-7s setup %+.3f ns, hold %+.3f ns, %d endpoints under %.3f ns of hold" \
    $corner [dict get $result worst_setup] [dict get $result worst_hold] \
    [dict size [dict get $result hold]] $hold_target]
puts [format "ECO %-7s %d slew and %d capacitance violators, %d clock sinks over %.3f ns" \
    $corner [llength [dict get $result slew_violators]] [llength [dict get $result capacitance_violators]] \
    [dict size $clock_slews] $::env(ECO_CLOCK_SLEW)]
dict for {clock span} $spans {
    lassign $span early latest
    puts [format "ECO %-7s %s insertion %.3f ns, skew outside groups %.3f ns" \
        $corner $clock [dict get $insertion $clock] [expr {$latest - $early}]]
}
foreach pin [lsort [dict keys [dict get $result hold]]] {
    puts [format "ECO %-7s hold %+.4f ns %s" $corner [dict get $result hold $pin] $pin]
}
dict for {name entry} $offsets {
    lassign $entry group offset written
    puts [format "ECO %-7s offset %s %+.3f ns, written %+.3f %s" $corner $group $offset $written $name]
}

set handle [open $findings w]
puts $handle [list set ::eco_findings($corner) $result]
close $handle
puts "ECO findings written: $findings"
