# ----------------------------------------------------------------------
# post_cts.tcl : constraints on the built tree, then repair
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only
# now, so the constraints are read again before any timing repair.
set ::clock_tree_built 1
source $::env(BBRX_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
