.. ======================================================================
.. 03_placement_wl11.rst : Placement of the full RTL at WL 11
.. ======================================================================

=====================================
Run 03: placement at WL 11, resets
=====================================

``make place`` was run on 8 cores on the RTL of commit 10c725d (WL 11),
from synthesis on. The
stages were redone because their inputs' content had changed. The
placement report (``make place-report``) reads timing at the slow corner
with ideal clocks, 3% setup uncertainty and 5% derates.

The following table gives the figures, with run 02 (WL 12, an earlier
tree) for comparison.

=============================================  ================  ================
Item                                           Run 02            Run 03
=============================================  ================  ================
Synthesized logic cells (flops)                89,736 (13,084)   88,941 (13,038)
Synthesized logic area                         1.340 mm2         1.339 mm2
Die (um)                                       4,142.88 x        4,142.88 x
                                               1,035.72          1,035.72
Placed cells                                   105,305           104,368
Buffers and ties after placement               4,449 and 11,122  4,370 and 11,057
Setup WNS clk_core (ns)                        +0.567            +0.626
Setup WNS clk_adc (ns)                         +1.652            +1.325
Setup WNS clk_cfg (ns)                         +6.236            +6.249
Hold WNS at fast, before the tree (ns)         -0.335            -0.334
Global route overflow                          0                 0
Metal2 / Metal3 usage                          42.9% / 29.9%     42.7% / 30.2%
Runtime (synthesis to placement)               9 min 55 s        12 min 11 s
=============================================  ================  ================

WL 11 gives no smaller block than WL 12 here, because chan_est grew by
about 5,600 cells with the new noise estimate between the two runs. The
worst setup paths are llr_out's erasure count (+0.626 ns), the reads of the
LLR buffer into llr_out, dd_update's dither product and chan_est's
curvature square. Every path of every unit passes. The floorplan check
passed and the layout picture is ``bbrx_placed.png``.

The second review's case C4 asks that a reset never moves an SRAM pin
inside its window. The reset flops assert on a clock edge, but OpenSTA
does not time through the clear arcs of the cleared flops by default, so
no path from ``u_rst_core.held_n`` to the SRAM pins was reported. With
``sta_preset_clear_arcs_enabled`` set, the path from the reset flop through
``u_equalizer.out_valid`` to ``u_bitload.u_macro/A_MEN`` is timed with
2.80 ns of slack, and the address pins have 4.37 ns. Setting the variable in
the functional SDC was tried and dropped: it also times every path from a
reset flop through a clear arc into the D pins of other flops, which stay
in reset themselves, and after scan insertion those paths missed by up to
0.51 ns and would have drawn repair. The own check ``make reset-paths``
(``scripts/reset_paths.tcl``) times only the paths that end at SRAM pins.
On this database every SRAM is reached from its domain's reset flop, with
at least 2.01 ns of slack (u_llr_lo, B_MEN), and ``make test-reset-paths``
shows it failing when 5 ns is asked.

Not run: scan, the clock tree, routing.
