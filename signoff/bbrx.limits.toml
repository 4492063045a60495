# ----------------------------------------------------------------------
# bbrx.limits.toml : Newbridge-BBRX sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                      # ceiling, twice the 32,000 planned

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_adc"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# sample bus, source-synchronous with clk_adc at the pin
[[timing.port]]
name     = ["adc_data", "adc_valid"]
modes    = ["func"]
input_ns = [0.5, 3.75]
against  = "pin"

# LLR bus to the LDPC decoder
[[timing.port]]
name      = ["llr_data", "llr_valid"]
modes     = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name     = "llr_ready"
modes    = ["func"]
input_ns = [0.0, 4.2]

# register port
[[timing.port]]
name     = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"]
modes    = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name      = ["cfg_rdata", "cfg_ack"]
modes     = ["func"]
output_ns = [0.0, 9.0]

# timing word to the clock generator
[[timing.port]]
name      = ["tw_word", "tw_strobe"]
modes     = ["func"]
output_ns = [0.0, 3.3]

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_symbol_cycles"
max    = 144

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze: 4:1 at 53% starting utilization
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 4642000
max    = 4643100
