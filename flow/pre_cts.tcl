# ----------------------------------------------------------------------
# pre_cts.tcl : scheduled pin groups kept out of the tree
# ----------------------------------------------------------------------

source $::env(BBRX_FLOW)/clock_groups.tcl

bbrx_detach_pin_groups
