# ----------------------------------------------------------------------
# scan_chains.tcl : trace the scan chains, write the netlist
# ----------------------------------------------------------------------

set database $::env(SCAN_DB)
set work     $::env(SCAN_WORK)
set chain_count 6

read_db $database
set block [ord::get_db_block]
set ::failures 0

proc report {ok item text} {
    if {!$ok} { incr ::failures }
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
}

# The one output pin that drives a net, or the port that does.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return [list none {}]
}

# ======================================================================
# Chains, traced back from scan_out
# ======================================================================

# Buffers and inverters that repair put on a chain are passed through,
# the parity is left to the simulation.
set on_chain {}
set lengths  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net  [$port getNet]
    set flops 0
    set latches 0
    set ending "open"
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind source
        if {$kind eq "port"} {
            set ending $source
            break
        }
        if {$kind eq "none"} break
        set inst   [$source getInst]
        set master [$inst getMaster]
        set pin    [[$source getMTerm] getName]
        if {[$master findMTerm SCD] ne "NULL" && $pin eq "Q"} {
            incr flops
            dict incr on_chain [$inst getName]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[$master findMTerm GATE_N] ne "NULL"} {
            incr latches
            set net [[$inst findITerm D] getNet]
        } elseif {[$master findMTerm A] ne "NULL" && [llength [$master getMTerms]] <= 4} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match "u_scan_out_*" [$inst getName]] && $pin eq "X"} {
            # scan_out gate, held open by scan_en
            set net [[$inst findITerm A] getNet]
        } else {
            set ending "[$inst getName]/$pin"
            break
        }
    }
    report [expr {$ending eq "scan_in\[$chain\]"}] "chain $chain" \
        "$flops flops, $latches lockup latches, starts at $ending"
    lappend lengths $flops
}

# ======================================================================
# Every flop on one chain, chains balanced
# ======================================================================

set scan_flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_flops
        set seen [expr {[dict exists $on_chain [$inst getName]] ? [dict get $on_chain [$inst getName]] : 0}]
        if {$seen != 1} {
            report 0 "flop [$inst getName]" "on $seen chains"
        }
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
        incr plain
    }
}
report [expr {$plain == 0}] "scan flops" "$scan_flops scan flops, $plain flops without scan"
report [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] "coverage" \
    "[tcl::mathop::+ {*}$lengths] flops on chains"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
report [expr {$spread <= 1}] "balance" "lengths $lengths"

# ======================================================================
# Netlist and lengths for the simulation
# ======================================================================

set physical {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $work/netlist.v

set lengths_file [open $work/lengths.svh w]
puts $lengths_file "localparam int LENGTH \[6\] = '{[join $lengths ", "]};"
close $lengths_file

if {$::failures} {
    puts "SCAN TRACE FAILED: $::failures misses"
    exit 1
}
