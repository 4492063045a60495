# ----------------------------------------------------------------------
# handoff_skew.tcl : built skew schedule and its slack, one corner
# ----------------------------------------------------------------------

# ======================================================================
# Summary of the corners
# ======================================================================

# Run in tclsh once every corner has written its rows, this gathers them
# into two tables: the offsets, and the slack that each offset buys.
if {[info exists ::env(HANDOFF_TABLE)]} {
    set rows {}
    foreach file $::env(HANDOFF_ROWS) {
        set stream [open $file]
        set lines [split [string trimright [read $stream]] \n]
        close $stream
        if {[lindex $lines end] ne "end"} { error "$file ends early." }
        lappend rows {*}[lrange $lines 0 end-1]
    }

    set table [open $::env(HANDOFF_TABLE) w]
    set rule [format "%-11s  %-7s  %-7s  %-16s" =========== ======= ======= ================]
    puts $table $rule
    puts $table [string trimright [format "%-11s  %-7s  %-7s  %-16s" Group Corner Written Built]]
    puts $table $rule
    foreach row $rows {
        if {[lindex $row 0] ne "offset"} continue
        lassign $row - group corner written low high
        puts $table [format "%-11s  %-7s  %+7.2f  %+.3f to %+.3f" $group $corner $written $low $high]
    }
    puts $table $rule
    puts $table ""

    set rule [format "%-11s  %-7s  %-5s  %-10s  %7s  %7s  %7s" =========== ======= ===== ========== ======= ======= =======]
    puts $table $rule
    puts $table [format "%-11s  %-7s  %-5s  %-10s  %7s  %7s  %7s" Group Corner Check Paths Built "At mean" Bought]
    puts $table $rule
    foreach row $rows {
        if {[lindex $row 0] ne "slack"} continue
        lassign $row - group corner check paths built moved bought
        puts $table [format "%-11s  %-7s  %-5s  %-10s  %7s  %7s  %7s" $group $corner $check $paths $built $moved $bought]
    }
    puts $table $rule
    close $table
    exit
}

set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

proc load_parasitics {} {
    if {$::env(HANDOFF_PARASITICS) eq "placement"} {
        estimate_parasitics -placement
    } else {
        read_spef $::env(HANDOFF_PARASITICS)
    }
}

# The constraints' set_load is timed only once the parasitics are
# loaded again after it.
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(BBRX_SDC)
load_parasitics

source $::env(BBRX_FLOW)/clock_groups.tcl

set column [lsearch {slow typical fast} $corner]
if {$column < 0} { utl::error FLW 987 "Unknown corner $corner." }

# Setup and hold at every corner. Sign-off judges both at the slow and
# the fast corner, and the typical figures are given for comparison.
set checks {setup max hold min}

# ======================================================================
# Reference arrivals
# ======================================================================

set grouped {}
dict for {group entry} [bbrx_schedule] {
    foreach iterm [bbrx_group_sinks $group] { dict set grouped [bbrx_pin_name $iterm] $group }
}

# Mean late and early rising arrival at the registers of each clock,
# macros and scheduled sinks left out. Offsets are read midway between
# the two, as the clock report and sign-off's mean arrival read them.
set registers {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[dict exists $grouped [bbrx_pin_name $iterm]]} continue
    set clock [bbrx_clock_root [$iterm getNet]]
    if {$clock eq ""} continue
    dict lappend registers $clock [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc reference_arrival {reference clock} {
    if {$reference eq "pin"} { return {0.0 0.0} }
    set arrivals [dict get $::registers $clock]
    set late  [tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 0 }]]
    set early [tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
    return [list [expr {$late / [llength $arrivals]}] [expr {$early / [llength $arrivals]}]]
}

# ======================================================================
# Slack around the sinks
# ======================================================================

# Clock pins of the sinks, and the inputs that they clock. A macro port
# clocks the inputs that share the prefix of its clock pin.
proc sink_pins {iterms} {
    set clocks {}
    set inputs {}
    foreach iterm $iterms {
        lappend clocks [bbrx_sta_pin $iterm]
        set clock_name [[$iterm getMTerm] getName]
        set prefix [string range $clock_name 0 end-3]
        foreach input [[$iterm getInst] getITerms] {
            set name [[$input getMTerm] getName]
            if {$name eq $clock_name || ![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[string match "${prefix}*" $name]} { lappend inputs [bbrx_sta_pin $input] }
        }
    }
    return [list $clocks $inputs]
}

proc worst_slack {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# {check {launched captured}} for the sides in checks
proc group_slack {clocks inputs} {
    set slack {}
    foreach {check side} $::checks {
        dict set slack $check [list [worst_slack $side -from $clocks] [worst_slack $side -to $inputs]]
    }
    return $slack
}

# Sinks held at the given late and early arrivals. The tree is cut at
# the sinks in both the built and the moved case, so that the common
# path credit, which only a built path has, leaves the difference.
proc hold_sinks {clocks arrivals} {
    foreach pin $clocks arrival $arrivals {
        lassign $arrival late early
        set_clock_latency -max $late  $pin
        set_clock_latency -min $early $pin
    }
}

proc number {value} {
    if {$value eq ""} { return "none" }
    return [format "%.3f" $value]
}

# ======================================================================
# Groups
# ======================================================================

set report [open $::env(HANDOFF_OUT) w]
puts $report [string repeat = 70]
set parasitics [expr {$::env(HANDOFF_PARASITICS) eq "placement" ? "placement estimates" : [file tail $::env(HANDOFF_PARASITICS)]}]
puts $report "Corner $corner, [file tail $::env(HANDOFF_DB)], parasitics from $parasitics"
puts $report [string repeat = 70]

set summary {}
dict for {group entry} [bbrx_schedule] {
    lassign $entry clock reference
    set written [lindex $entry [expr {2 + $column}]]
    lassign [reference_arrival $reference $clock] reference_late reference_early
    set sinks [bbrx_group_sinks $group]
    lassign [sink_pins $sinks] clocks inputs

    puts $report ""
    puts $report [format "%s on %s against the %s, written %+.3f ns" $group $clock $reference $written]
    if {$reference eq "mean"} {
        puts $report [format "Mean arrival of %d %s registers %.3f ns" [llength [dict get $registers $clock]] $clock $reference_late]
    }
    set built {}
    set rows {}
    foreach iterm $sinks pin $clocks {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend built [list $late $early]
        lappend rows [list [string map {\\ ""} [bbrx_pin_name $iterm]] $late \
            [expr {($late + $early - $reference_late - $reference_early) / 2.0}]]
    }
    set offsets [lmap row $rows { lindex $row 2 }]

    puts $report ""
    puts $report [format "%-52s %9s %9s" "Sink" "Arrival" "Offset"]
    foreach row [lsort -dictionary -index 0 $rows] {
        puts $report [format "%-52s %9.3f %+9.3f" {*}$row]
    }
    set low  [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts $report [format "Built offset %+.3f to %+.3f ns" $low $high]
    lappend summary [list offset $group $corner $written [format %.3f $low] [format %.3f $high]]

    # A pin group is also set against the mean of its clock, where the
    # balanced tree would have put it.
    set without [expr {$reference eq "pin" ? {pin mean} : {mean}}]

    set slack [dict create built [group_slack $clocks $inputs]]
    hold_sinks $clocks $built
    dict set slack cut [group_slack $clocks $inputs]
    foreach target $without {
        set arrival [reference_arrival $target $clock]
        hold_sinks $clocks [lrepeat [llength $clocks] $arrival]
        dict set slack $target [group_slack $clocks $inputs]
    }
    foreach pin $clocks { unset_clock_latency $pin }

    puts $report ""
    set header [format "%-34s %9s" "Worst slack, ns" "Built"]
    foreach target $without {
        append header [format " %12s %9s" "At $target" "Bought"]
    }
    puts $report $header
    foreach {check side} $checks {
        foreach end {launched captured} paths {"from sinks" "into sinks"} index {0 1} {
            set as_built [lindex [dict get $slack built $check] $index]
            set cut      [lindex [dict get $slack cut $check] $index]
            set line [format "%-34s %9s" "$check, $end at the sinks" [number $as_built]]
            foreach target $without {
                set moved [lindex [dict get $slack $target $check] $index]
                if {$as_built eq "" || $cut eq "" || $moved eq ""} {
                    append line [format " %12s %9s" none none]
                    set figures {none none}
                } else {
                    set bought [expr {$cut - $moved}]
                    append line [format " %12.3f %+9.3f" [expr {$as_built - $bought}] $bought]
                    set figures [list [format %.3f [expr {$as_built - $bought}]] [format %+.3f $bought]]
                }
                if {$target eq "mean"} {
                    lappend summary [list slack $group $corner $check $paths [number $as_built] {*}$figures]
                }
            }
            puts $report $line
        }
    }
}

puts $report ""
close $report

set rows [open $::env(HANDOFF_ROWS) w]
foreach row $summary { puts $rows $row }
puts $rows end
close $rows
utl::info FLW 988 "Skew schedule at the $corner corner written to [file tail $::env(HANDOFF_OUT)]."
