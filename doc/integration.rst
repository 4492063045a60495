.. ======================================================================
.. integration.rst : Notes for integrating Newbridge-BBRX in the chip
.. ======================================================================

====================================
Newbridge-BBRX integration notes
====================================

1. Block
========

Newbridge-BBRX is one flat hard block, placed between the transmit
baseband (north) and the MAC packet buffer (south). Its outline is 4:1,
and the current figures are those of ``runs/02_first_placement.rst``. The
outline is fixed at RTL freeze. The hand-off views (GDS, LEF, Liberty for
both modes, netlist, SPEF, SDC and the skew schedule) are built by the
Makefile once the block is routed. They do not exist yet.

2. Ports and timing
===================

The interface document gives every port, register and outcome. The port
budgets that the chip must meet are the requirements'. They count from the
mean arrival of the block's clock at its registers, except the sample bus,
which counts from the clk_adc pin.

==============================  ========  ==========================================
Ports                           Clock     Budget at the block
==============================  ========  ==========================================
adc_data, adc_valid             clk_adc   valid 3.75 ns after the pin edge to 0.5 ns
                                          after the next
llr_data, llr_valid             clk_core  output delay 4.2 ns
llr_ready                       clk_core  input delay 4.2 ns
cfg_*                           clk_cfg   9 ns in and out
tw_word, tw_strobe              clk_core  output delay 3.3 ns
scan_in, scan_out               scan      16 ns in and out at 25 MHz
==============================  ========  ==========================================

clk_adc, clk_core and clk_cfg are asynchronous to each other. Every
crossing inside the block is bounded by a maximum delay and has no hold
check. The resets are asynchronous inputs, each captured inside the block.

3. Power
========

The block's supply pins are its TopMetal1 straps, VDD and VSS, every
75.6 um. TopMetal2 is left to the chip, whose straps are expected to run
east to west at a pitch of 100.8 um and to drop onto the TopMetal1 straps
where they cross. The block's own static IR drop is held to 2.5% of the
supply on each rail with those feed points. The chip's own drop adds to
it.

4. Test
=======

``test_mode`` and ``scan_en`` must be 0 in operation. In shift mode both
are 1, the resets are inactive and one 25 MHz clock drives all three clock
ports. Six chains of 2,171 or 2,172 scan flops run from ``scan_in`` to
``scan_out``, all on the north edge, with a lockup latch where a chain
enters the clk_adc or clk_cfg flops. Scan is inserted in the flow after
synthesis, so the RTL ties ``scan_out`` to 0 and the netlist drives it from
the last flop of each chain.
