# ----------------------------------------------------------------------
# skew_schedule.tcl : scheduled clock offsets of bbrx
# ----------------------------------------------------------------------

# Arrival of each group's clock in ns at the slow, typical and fast
# corners, against the clock pin (pin) or against the mean arrival at
# the clock's other registers (mean). Each is met within 0.15 ns after
# routing.

# adc_capture
# The sample bus is valid only until 0.5 ns after the clk_adc pin edge,
# so its capture flops hang on one rank of leaf buffers from the pin,
# outside the balanced tree. The values are those of that branch, and
# the input hold check at each corner holds them to the bus window.

# sram_read
# Read access takes 5.2 to 6.6 ns at the slow corner, so the clk_core
# SRAM ports that are read are clocked ahead of the tree mean. The
# lead stays within 1 ns at the slow corner, which the address and
# write-data paths into the same ports can give up. The slow value
# builds the tree; the typical and fast values are the slow one scaled
# by the routed clk_core tree's insertion at those corners (run 09:
# 1.223 and 0.851 ns against 1.924 ns, ratios 0.636 and 0.442).

#   group         clock     reference  slow    typical  fast
set ::bbrx_skew_schedule {
    adc_capture   clk_adc   pin        0.49    0.29     0.20
    sram_read     clk_core  mean      -0.60   -0.38    -0.27
}

# Sinks of each group
set ::bbrx_skew_sinks {
    adc_capture   {bbrx_register_clocks u_adc_front.capture_data* u_adc_front.capture_valid}
    sram_read     {bbrx_sram_read_clocks clk_core}
}
