# ----------------------------------------------------------------------
# bbrx.toml : Newbridge-BBRX sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/bbrx.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/bbrx/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/bbrx/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/bbrx/base/6_final.gds"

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

# ----------------------------------------------------------------------
# The bench again at the top of the word-length range
# ----------------------------------------------------------------------

[[extra_bench]]
top      = "bbrx_tb"
files    = ["tb/bbrx_tb.sv"]
defines  = ["BBRX_WL=14"]
plusargs = ["+test=workload +wl=14", "+test=registers +wl=14", "+test=reset_adc +wl=14",
            "+test=reset_core +wl=14", "+test=reset_cfg +wl=14", "+test=overflow +wl=14",
            "+test=back_to_back +wl=14", "+test=profiles +wl=14", "+test=tracking +wl=14",
            "+test=slip_short +wl=14", "+test=slip_long +wl=14"]
