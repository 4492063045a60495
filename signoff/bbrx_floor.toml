# ----------------------------------------------------------------------
# bbrx_floor.toml : sign-off of release 1.1, the detector floor ECO
# ----------------------------------------------------------------------

include = ["signoff/bbrx.limits.toml", "signoff/bbrx.crossings.toml", "signoff/bbrx.power.toml",
           "signoff/bbrx.block.toml"]
design   = "build/floor/src/design.json"
patience = 4

# The patched sources are the copy that make floor-src writes, and the
# block is the ECO's final database in the flow variant "floor"
# (eco/floor.mk). Release 1.0's final database is the frozen start. A
# trial on the spliced database before the closure rounds:
# -D stage=6_0_floor_1
[vars]
release = "build/flow/results/ihp-sg13g2/bbrx/eco"
final   = "build/flow/results/ihp-sg13g2/bbrx/floor"
stage   = "6_final"

[files]
synth = "$final/1_2_yosys.v"
odb   = "$final/$stage.odb"
gds   = "$final/6_final.gds"

# ----------------------------------------------------------------------
# The ECO against release 1.0
# ----------------------------------------------------------------------

# The new flops join the clock tree. The other exceptions are the gates
# of the old fan-in cones of scale_loud and access_result[15:8] that
# drive nothing once the new cones are in, which eco/floor_splice.tcl
# removes and lists in its log ("FLOOR removed").
[frozen]
start  = "$release/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_port.floor_level*", "u_reg_port.u_adc_side.floor_level*", "_289916_",
          "_289918_", "_289920_", "_298124_", "_298133_", "_298135_", "_298153_", "_298165_",
          "_298167_", "_298171_", "_298173_", "_298179_", "_298181_", "_298184_", "_298186_",
          "_298188_", "_298190_", "_298194_", "_298196_", "_298201_", "_298205_", "_298208_",
          "_298210_", "_298214_", "_298216_", "_298220_", "_298222_", "_298224_", "_298226_",
          "_298232_", "_298234_", "_298237_", "_298240_", "_298244_", "_298246_", "_298252_",
          "_298254_", "_298257_", "_298259_", "_298261_", "_298263_", "_298267_", "_298269_",
          "_298273_", "_298276_", "_298279_", "_298281_", "_331779_", "_331781_", "_331783_",
          "_331785_", "_331787_", "_331789_", "place21217", "place21277", "place21278",
          "place21392", "place21394", "place22954"]
reason = "FLOOR adds 16 flops on the clk_cfg and clk_adc trees, and the cones of the 9 changed registers replace their old gates"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 400

# ----------------------------------------------------------------------
# Registers that synthesis recoded
# ----------------------------------------------------------------------

# Release 1.0's synthesis, whose cells the ECO keeps, merged
# log_denominator5[6] into an equal register of bit 7 and did not keep
# product_low[1] to [9] as registers of their own; neither netlist, release
# 1.0's or the patched one, has a register of those names. The rtl check of
# release 1.0 matched them without help, but on the patched RTL it left them
# without a partner and then counted scale6, which log_denominator5 feeds,
# as different (run 15). chan_est and pilot_track are the same in both
# RTLs, so what these registers feed rests on the random runs.
[[retimed]]
registers = ["u_chan_est.log_denominator5[6]", "u_pilot_track.product_low[1]",
             "u_pilot_track.product_low[2]", "u_pilot_track.product_low[3]",
             "u_pilot_track.product_low[4]", "u_pilot_track.product_low[5]",
             "u_pilot_track.product_low[6]", "u_pilot_track.product_low[7]",
             "u_pilot_track.product_low[8]", "u_pilot_track.product_low[9]"]
reason = "synthesis merged log_denominator5[6] with bit 7 and recoded the low bits of product_low, in release 1.0's netlist that the ECO keeps"

# ----------------------------------------------------------------------
# Crossing of the new setting
# ----------------------------------------------------------------------

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.floor_level"]
to       = ["u_reg_port.u_adc_side.*"]
gated_by = ["u_reg_port.u_adc_channel.req"]
reason   = "FLOOR's clk_cfg copy, changed only as the clk_adc channel launches and held until its acknowledgement returns, as THRESHOLD is"

# ----------------------------------------------------------------------
# The bench again at the top of the word-length range
# ----------------------------------------------------------------------

[[extra_bench]]
top      = "bbrx_tb"
files    = ["build/floor/src/tb/bbrx_tb.sv"]
defines  = ["BBRX_WL=14"]
plusargs = ["+test=workload +wl=14 +cases=build/floor/src/tests/cases/",
            "+test=registers +wl=14 +cases=build/floor/src/tests/cases/",
            "+test=reset_adc +wl=14 +cases=build/floor/src/tests/cases/",
            "+test=reset_core +wl=14 +cases=build/floor/src/tests/cases/",
            "+test=reset_cfg +wl=14 +cases=build/floor/src/tests/cases/",
            "+test=reset_cfg_capture +wl=14 +cases=build/floor/src/tests/cases/",
            "+test=overflow +wl=14 +cases=build/floor/src/tests/cases/",
            "+test=back_to_back,profiles +wl=14 +cases=build/floor/src/tests/cases/",
            "+test=tracking +wl=14 +cases=build/floor/src/tests/cases/",
            "+test=slip_short,slip_long +wl=14 +cases=build/floor/src/tests/cases/",
            "+test=floor +wl=14 +cases=build/floor/src/tests/cases/",
            "+test=core_slow_recovery +wl=14 +cases=build/floor/src/tests/cases/"]

# ----------------------------------------------------------------------
# Planted faults for the project's own checks
# ----------------------------------------------------------------------

# The release 1.0 fault, in the patched copy
[[fault]]
patch = "tests/faults/floor_weight_collision.patch"
fails = "bench"

# The floor run checks both ends of the floor at FLOOR 0 and 8.
[[fault]]
patch = "tests/faults/floor_base.patch"
fails = "bench"
