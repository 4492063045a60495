# ----------------------------------------------------------------------
# pre_cts.tcl : scheduled pin groups, trunk and branch roots
# ----------------------------------------------------------------------

source $::env(BBRX_FLOW)/clock_groups.tcl
source $::env(BBRX_FLOW)/clock_trunk.tcl

bbrx_detach_pin_groups

# Branch roots
# The tree builder builds below these nets only, and post_cts.tcl
# balances the branches of each clock at their roots.
set ::bbrx_branches [dict create \
    clk_core [bbrx_build_trunk clk_core] \
    clk_adc  [bbrx_split_gated clk_adc] \
    clk_cfg  [list [[[[ord::get_db_block] findBTerm clk_cfg] getNet] getName]] \
]

# Macro clock pins are balanced as pins. The macros' own clock paths are
# inside their timing arcs already.
set ::env(CTS_ARGS) [list \
    -sink_clustering_enable \
    -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -no_insertion_delay \
    -repair_clock_nets \
    -clk_nets                 [concat {*}[dict values $::bbrx_branches]] \
]
