# ----------------------------------------------------------------------
# handoff_ports.tcl : port slacks of one mode and corner
# ----------------------------------------------------------------------

# The block's own session (openroad, the database and the project's
# constraints with sign-off's helper) or the chip's view of the hand-off
# (plain sta, the hand-off netlist and stand-alone constraints). Both read
# the same SPEF and libraries.
set design $::env(PORTS_DESIGN)
set mode   $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)

foreach lib $::env(PORTS_LIBS) { read_liberty $lib }

if {$design eq "block"} {
    read_db $::env(PORTS_DB)
    read_spef $::env(PORTS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(PORTS_SDC)

    # The constraints' set_load is timed only once the parasitics are
    # loaded again after it.
    read_spef $::env(PORTS_SPEF)
} elseif {$design eq "standalone"} {
    read_verilog $::env(PORTS_NETLIST)
    link_design bbrx
    read_spef $::env(PORTS_SPEF)
    read_sdc $::env(PORTS_SDC)
} else {
    error "Unknown design $design."
}

# ======================================================================
# Port groups
# ======================================================================

#   group      direction  ports
set groups {
    adc        input      {adc_data[*] adc_valid}
    llr_out    output     {llr_data[*] llr_valid}
    llr_ready  input      {llr_ready}
    cfg_in     input      {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
    cfg_out    output     {cfg_rdata[*] cfg_ack}
    tw         output     {tw_word[*] tw_strobe}
    scan_in    input      {scan_in[*]}
    scan_out   output     {scan_out[*]}
}

# Worst slack in ns, to 0.1 ps, or none where no path is timed
proc worst_slack {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    return [format %.4f [expr {$worst * 1e9}]]
}

set figures {}
foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} { error "Port group $group matches no port." }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        lappend figures [list slack $group $check [worst_slack $delay $side $ports]]
    }
}

# ======================================================================
# Scheduled sinks
# ======================================================================

# The block finds them by query in its database. The hand-off names
# them, and every name must match exactly one pin of the netlist.
if {$design eq "block"} {
    source $::env(BBRX_FLOW)/clock_groups.tcl
    dict for {group entry} [bbrx_schedule] {
        foreach iterm [bbrx_group_sinks $group] {
            lappend figures [list sink $group [string map {\\ ""} [bbrx_pin_name $iterm]]]
        }
    }
} else {
    source $::env(PORTS_SCHEDULE)
    dict for {group names} $::bbrx_skew_sinks {
        foreach name $names {
            set pins [get_pins -quiet $name]
            if {[llength $pins] != 1} { error "Scheduled sink $name of $group matches [llength $pins] pins." }
            lappend figures [list sink $group [get_full_name $pins]]
        }
    }
}

set out [open $::env(PORTS_OUT) w]
foreach figure $figures { puts $out $figure }
puts $out end
close $out

# ======================================================================
# Comparison with the block
# ======================================================================

if {![info exists ::env(PORTS_REFERENCE)]} { exit }

set block_slacks {}
set block_sinks  {}
set stream [open $::env(PORTS_REFERENCE)]
set lines [split [string trimright [read $stream]] \n]
close $stream
if {[lindex $lines end] ne "end"} { error "$::env(PORTS_REFERENCE) ends early." }
foreach line [lrange $lines 0 end-1] {
    switch [lindex $line 0] {
        slack   { dict set block_slacks [lindex $line 1] [lindex $line 2] [lindex $line 3] }
        sink    { dict lappend block_sinks [lindex $line 1] [lindex $line 2] }
        default { error "Unread line in $::env(PORTS_REFERENCE): $line" }
    }
}

set tolerance 0.001
set failures 0
puts [format "%-6s %-8s %-10s %-6s %10s %12s" Mode Corner Group Check Block Stand-alone]
foreach figure $figures {
    lassign $figure kind group check value
    if {$kind ne "slack"} continue
    if {![dict exists $block_slacks $group $check]} {
        error "The block's figures hold no $check slack of $group."
    }
    set block [dict get $block_slacks $group $check]
    set differs [expr {($block eq "none") != ($value eq "none") ||
                       ($block ne "none" && abs($block - $value) > $tolerance)}]
    puts [format "%-6s %-8s %-10s %-6s %10s %12s%s" $mode $corner $group $check $block $value \
        [expr {$differs ? "  FAIL" : ""}]]
    incr failures $differs
}

set named_sinks {}
foreach figure $figures {
    if {[lindex $figure 0] eq "sink"} { dict lappend named_sinks [lindex $figure 1] [lindex $figure 2] }
}
if {![dict size $block_sinks]} { error "The block's figures hold no scheduled sink." }
foreach group [lsort -unique [concat [dict keys $named_sinks] [dict keys $block_sinks]]] {
    set named [expr {[dict exists $named_sinks $group] ? [lsort [dict get $named_sinks $group]] : {}}]
    set found [expr {[dict exists $block_sinks $group] ? [lsort [dict get $block_sinks $group]] : {}}]
    if {$named ne $found} {
        puts "FAIL sinks $group: [llength $named] named, [llength $found] built, not the same pins"
        incr failures
    } else {
        puts "ok   sinks $group: [llength $named] pins as built"
    }
}

if {$failures} {
    puts "FAIL $failures figures of $mode at the $corner corner differ from the block's by more than 1 ps."
    exit 1
}
puts "ok   $mode at the $corner corner: every port slack within 1 ps of the block's."
