# ----------------------------------------------------------------------
# place_report.tcl : timing by unit and congestion after placement
# ----------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(FLOW_RESULTS)/3_place.odb
read_sdc $::env(BBRX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ======================================================================
# Cells
# ======================================================================

set count   0
set area    0.0
set buffers 0
set ties    0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match "sg13g2_buf_*" [$master getName]]} { incr buffers }
    if {[string match "sg13g2_tie*" [$master getName]]} { incr ties }
}
puts [format "cells %d (buffers %d, ties %d), area %.0f um2" $count $buffers $ties $area]

# ======================================================================
# Worst slack by clock, slow corner, ideal clocks
# ======================================================================

foreach clock {clk_core clk_adc clk_cfg} {
    set paths [find_timing_paths -path_delay max -corner slow -path_group $clock -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    set hold  [find_timing_paths -path_delay min -corner fast -path_group $clock -group_path_count 1]
    set hold_slack [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]
    puts [format "%-9s setup %8s ns   hold (fast) %8s ns" $clock $slack $hold_slack]
}
report_tns -max
report_wns -max

# ======================================================================
# Worst endpoints by unit
# ======================================================================

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^\\?(u_[a-z_0-9]+)} $name -> unit]} { return $unit }
    if {[regexp {/} $name]} { return top }
    return port
}

set units {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set key "[unit_of [get_property $path startpoint]] > [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $units $key]} {
        dict set units $key [list $slack 0 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {$slack < 0} { dict set units $key [lreplace [dict get $units $key] 1 1 [expr {[lindex [dict get $units $key] 1] + 1}]] }
}
set ranked {}
dict for {key value} $units { lappend ranked [list [lindex $value 0] $key] }
puts [format "%-32s %9s %6s  %s" "start unit > end unit" "worst ns" "fails" "worst path"]
foreach entry [lsort -real -index 0 $ranked] {
    lassign [dict get $units [lindex $entry 1]] slack fails start end
    puts [format "%-32s %9.3f %6d  %s -> %s" [lindex $entry 1] $slack $fails $start $end]
}

foreach clock {clk_core clk_adc clk_cfg} {
    report_checks -path_delay max -corner slow -path_group $clock -fields {fanout cap slew}
}

# ======================================================================
# Congestion
# ======================================================================

global_route -allow_congestion -congestion_report_file $::env(FLOW_WORK)/place_congestion.rpt -verbose
