# ----------------------------------------------------------------------
# post_cts.tcl : skew schedule, constraints on the tree, repair
# ----------------------------------------------------------------------

source $::env(BBRX_FLOW)/clock_groups.tcl
source $::env(BBRX_FLOW)/clock_trunk.tcl

# Fanout
bbrx_split_clock_fanout 8

# Scheduled groups
# The offsets are built ahead of timing repair, so that repair sees
# them. The mean arrival they count from needs the flag.
set ::clock_tree_built 1
bbrx_build_groups

# Branch balance
# The tree builder balances each branch alone, so branches of one clock
# with fewer sinks come out early. They get buffers at their roots,
# below any scheduled sink that hangs there.
foreach clock {clk_core clk_adc} {
    bbrx_balance_branches $clock [dict get $::bbrx_branches $clock]
}

# Port budgets count from the mean clock arrival, which exists only
# now, so the constraints are read again before any timing repair. They
# can be read only once with the flag set, since a reference pin can't
# be replaced.
source $::env(BBRX_SDC)

# Shift paths
# scan_en is freed for the rest of the flow, so that hold is repaired
# on the chains and on scan_in too. Sign-off's modes hold it by case
# analysis.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
