.. ======================================================================
.. 02_first_placement.rst : First floorplan and placement of the full RTL
.. ======================================================================

=====================================
Run 02: first floorplan and placement
=====================================

Synthesis, floorplan and global placement were run on the full RTL as it
stood at about 05:15 (the 32 files of design.json, copied to
``build/flow/rtl-snapshot``), at WL 12, with ``make place`` on 4 cores.
Timing was read at the slow corner with ideal clocks, 3% setup
uncertainty and 5% derates.

The core came from the synthesized area at 53% utilization: a die of
4,142.88 by 1,035.72 um (4.000:1) and a core of 4,122.72 by 1,013.04 um,
well above the plan's 3,400 by 850 um, because the design is about 2.8
times the planned 32,000 cells (run 01).

The following table gives the figures.

=============================================  ==============================
Item                                           Figure
=============================================  ==============================
Synthesized cells, ABC buffers removed         89,736 (13,084 flops)
Synthesized cell area                          1.340 mm2, plus 0.878 mm2 SRAM
Utilization, floorplan and after placement     53.1% and 55.9%
Placed cells                                   105,305 (4,449 buffers, 11,122 ties)
Setup WNS, clk_core / clk_adc / clk_cfg        +0.567 / +1.652 / +6.236 ns
Hold WNS at the fast corner, before the tree   -0.335 / -0.142 / +0.068 ns
Global route overflow                          none
Routing use, Metal2 to Metal5                  42.9%, 29.9%, 6.0%, 1.7%
Runtime of ``make place``                      9 min 55 s
=============================================  ==============================

The worst setup paths are all SRAM reads or internal arithmetic
(llr_out's read of u_llr_hi, chan_est, the equalizer), each with at least
0.56 ns to spare. The hold misses come mostly from the 0.42 ns hold time of
the SRAM data inputs, and are left to the clock-tree stage.

Every flop without a reset takes its own tie cell on this kit, which gives
the 11,122 ties.

The floorplan check passed all 67 items, and it failed on the planted
input (u_weights mirrored and ``cfg_ack`` moved south) with both misses
named. ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL
with lock, sdc, constrained and exceptions passing.

Not run: the clock tree, routing, IR drop and scan.
