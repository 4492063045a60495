# ----------------------------------------------------------------------
# bbrx.toml : Newbridge-BBRX sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/bbrx.limits.toml", "signoff/bbrx.crossings.toml", "signoff/bbrx.power.toml",
           "signoff/bbrx.block.toml"]
design  = "design.json"
patience = 4

# The block is the routed database after the ECO stage (flow variant
# "eco", flow/eco.tcl). A trial on an earlier stage of the base variant:
# -D final=build/flow/results/ihp-sg13g2/bbrx/base -D stage=3_place
[vars]
results = "build/flow/results/ihp-sg13g2/bbrx/base"
final   = "build/flow/results/ihp-sg13g2/bbrx/eco"
stage   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$final/$stage.odb"
gds   = "$final/6_final.gds"

# ----------------------------------------------------------------------
# The bench again at the top of the word-length range
# ----------------------------------------------------------------------

[[extra_bench]]
top      = "bbrx_tb"
files    = ["tb/bbrx_tb.sv"]
defines  = ["BBRX_WL=14"]
plusargs = ["+test=workload +wl=14", "+test=registers,low_level +wl=14",
            "+test=reset_adc,slip_reset +wl=14", "+test=reset_core +wl=14",
            "+test=reset_cfg +wl=14", "+test=reset_cfg_capture +wl=14", "+test=overflow +wl=14",
            "+test=back_to_back,profiles,follow_on +wl=14", "+test=tracking +wl=14",
            "+test=slip_short,slip_long +wl=14", "+test=floor +wl=14",
            "+test=core_slow_recovery +wl=14"]

# ----------------------------------------------------------------------
# Planted faults for the project's own checks
# ----------------------------------------------------------------------

# The top-level assertion that no weight address is read and written in
# one cycle fires on this fault (back_to_back, tracking and others).
[[fault]]
patch = "tests/faults/weight_collision.patch"
fails = "bench"

# The floor run checks both ends of the floor at FLOOR 0 and 8.
[[fault]]
patch = "tests/faults/detector_floor_base.patch"
fails = "bench"

# Settings read after a clk_cfg reset show the copy written before it
# (reset_cfg).
[[fault]]
patch = "tests/faults/readback_select.patch"
fails = "bench"
