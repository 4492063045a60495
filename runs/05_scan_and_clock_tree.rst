.. ======================================================================
.. 05_scan_and_clock_tree.rst : Scan insertion and the first clock tree
.. ======================================================================

==========================================
Run 05: scan insertion and the clock tree
==========================================

Scan was added to the flow, and the clock tree with the skew schedule
was built once on the scan-inserted placement, in a separate work folder
(``FLOW_WORK=build/flow-scan``, 6 cores), on the RTL of commit 76a0605.

Scan
====

All 13,030 flops are replaced by ``sg13g2_sdfrbpq_1`` at the end of the
floorplan step and stitched after global placement into six chains of
2,172 or 2,171 flops, cut west to east. The clk_adc flops form chain 0 and
the clk_cfg flops chain 3, each behind one ``sg13g2_dllrq_1`` lockup latch.
No chain ends on a synchronizer's first stage. The core is now sized with
each flop at its scan twin's area, which gave a die of 4,324.32 by
1,081.08 um.

::

    [INFO FLW-0932] 13030 flops replaced by scan flops.
    [INFO FLW-0949] 6 chains, 13030 flops, 2 lockup latches.

``make scan-shift`` shifted ones, zeros, a walking one and a walking zero
through all six chains of the placed netlist (8,752 cycles each) and got
every pattern back; ``make test-scan-shift`` failed chain 3 alone on a
planted inverter. The floorplan check passed its 67 items.

Placed timing read -0.507 ns on clk_core and -0.672 ns on clk_adc at the
slow corner, but every failing path ran from a reset flop through a clear
arc into D logic, which the functional SDC then timed
(``sta_preset_clear_arcs_enabled``, run 03). Those paths end at flops that
stay in reset, and the setting was taken out of the SDC. The worst
functional path had +0.308 ns (u_llr_lo to u_llr_out).

Clock tree
==========

The stock tree was built with clusters of eight and a buffer distance of
300 um (100 um gave a 2.9 ns clk_core mean at the slow corner). The 25
adc_capture flops were taken out of the clk_adc tree and hung on four
leaf buffers from the pin, and the nine read SRAM clock pins were moved up
their branches towards the sram_read target. The following table gives the
clock report, with placement parasitics, one corner a session.

===============================  ===========  ===========  ===========  ======
Figure                           Slow         Typical      Fast         Limit
===============================  ===========  ===========  ===========  ======
clk_core insertion (ns)          2.850        2.000        1.510        2.7
clk_core skew outside groups     0.882        0.630        0.479        0.6
clk_adc insertion (ns)           1.897        1.432        1.155        2.7
clk_adc skew outside groups      0.284        0.291        0.314        0.5
adc_capture, after the pin (ns)  0.48, 0.49   0.29, 0.30   0.19, 0.20
sram_read, from the mean (ns)    -0.89, 0.19  -0.52, 0.08  -0.32, 0.12
===============================  ===========  ===========  ===========  ======

After the repair of the tree stage, clk_core setup was -0.070 ns at slow
and hold -0.539 ns at fast (u_weights B_ADDR, whose hold time at the fast
corner is 1.39 ns). There were 1,101 hold buffers, 1.00% of the cell area.
Global routing had no overflow (Metal2 47.5%, Metal3 37.3%). Its repair
stayed in its last pass for ten minutes on a ``scan_en`` net of 13,032
pins and was stopped.

Open after this run: the clk_core insertion delay and skew at the slow
corner, the spread of the sram_read offsets after repair, fast-corner hold
at the SRAM address pins, a buffered ``scan_en`` tree, and a clean
``make`` rebuild of the tree stage.
