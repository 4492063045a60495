# ----------------------------------------------------------------------
# config_cts.mk : clock tree settings of bbrx
# ----------------------------------------------------------------------

# ======================================================================
# Clock tree
# ======================================================================

# The kit's fanout limit of 8 binds the tree too. On this 4.3 mm core,
# buffers every 300 um bring the clk_core mean at the slow corner down
# to 2.1 ns, from 2.9 ns at 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300

# Port budgets follow the built tree, so timing is repaired only after
# the hook has sourced the constraints again. Repair keeps 0.1 ns of
# hold slack, because 0.05 ns left sign-off's extraction 24 ps short at
# SRAM data pins.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BBRX_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.10

# Scheduled clock groups, read by both tree hooks
export BBRX_SCHEDULE = $(BBRX_ROOT)/constraints/skew_schedule.tcl
export PRE_CTS_TCL   = $(BBRX_FLOW)/pre_cts.tcl
