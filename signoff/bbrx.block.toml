# ----------------------------------------------------------------------
# bbrx.block.toml : sign-off settings shared by every release
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------
# Layout decks
# ----------------------------------------------------------------------

# The kit's main DRC rules run on the whole die. Its extra rule decks are
# left out, as sign-off leaves them out of a release for a block of over
# 10,000 cells: on this die two of their six parts had not ended after
# 2 h 40 min (runs/08). Not run, therefore not judged.
[decks]
extra_rules = false

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bbrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bbrx_shift.sdc"]

# ----------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; functional mode holds both test inputs low"

# Lockup latches sit wherever a chain passes from one clock tree to
# another (scan_stitch.tcl).
[[allow]]
what   = "latch"
names  = ["u_scan_lockup_*"]
reason = "scan lockup latches between clock trees, open while the launching clock is low"

# Shift budgets of the specification, Section 8.6. In functional mode
# scan_in keeps the same 40% share of the clk_core period.
[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.0, 3.333]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 16.0]

# The tester drives the functional inputs with the scan inputs' budget
# and holds them still during shift. They reach only the scan flops' D
# pins, whose checks the shift SDC disables.
[[timing.port]]
name     = ["adc_data", "adc_valid", "llr_ready", "cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"]
modes    = ["shift"]
input_ns = [0.0, 16.0]

# ----------------------------------------------------------------------
# Registers clocked apart for pin timing
# ----------------------------------------------------------------------

[[timing.offset]]
name   = ["u_adc_front.capture_data*", "u_adc_front.capture_valid*"]
reason = "adc_capture group: the sample bus is valid only until 0.5 ns after the clk_adc pin edge, so its capture flops hang on a short branch from the pin, ahead of the tree mean (constraints/skew_schedule.tcl)"

# ----------------------------------------------------------------------
# Outline fixed at RTL freeze (specification, Section 8.1)
# ----------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 4309.43
max    = 4309.45

[[goal]]
figure = "die_height_um"
min    = 1077.29
max    = 1077.31
