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
fixed at RTL freeze at 4,309.44 by 1,077.30 um (specification, Section
8.1). The hand-off views (GDS, LEF, Liberty for both modes, netlist, SPEF,
SDC and the skew schedule) are built by ``make handoff`` from the routed
database (Section 5).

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

5. Hand-off views
=================

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the ECO stage (flow variant ``eco``, specification, Section
8.7), which is the database that sign-off judges. Each view is written by a step of its own, and a
step whose input is missing or whose tool command fails stops the target
with a non-zero exit. The views are listed in the table below.

========================================  ==========================================  ======================================
File                                      Contents                                    Use
========================================  ==========================================  ======================================
``bbrx.gds``                              final layout after the ECO stage            chip assembly, DRC and LVS
``bbrx.lef``                              abstract, every layer in use blocked        chip floorplan and routing
                                          over the outline
``bbrx.v``                                netlist without filler cells                chip netlist, simulation
``bbrx_power.v``                          the same netlist with VDD and VSS           LVS and power-aware simulation
``bbrx_slow.spef`` and so on              extracted parasitics, one file a corner     flat chip timing
``bbrx_func_slow.lib`` and so on          timing model, one file a mode and corner    chip timing with the block as one cell
``bbrx_func.sdc``, ``bbrx_shift.sdc``     constraints of each mode                    flat chip timing and port budgets
``skew_schedule.tcl``                     scheduled clock offsets                     flat chip timing
``bbrx_skew_schedule.txt``                built offsets and the slack they buy        review of the schedule
========================================  ==========================================  ======================================

5.1 Corners
-----------

The views are written at three corners. The SRAMs have no -40 C view, so
their -55 C view stands in at the fast corner. The platform's OpenRCX
rules describe the nominal process only. The slow and fast extractions
are therefore scaled from the nominal one by the spread that the kit's
own maximum and minimum OpenRCX rules show against its nominal rules.
Those rule files are not used directly, because their nominal
capacitance is about twice that of the platform's rules. The factors are
given in the following table.

=========  ===================  ===================  ============  ===========
Corner     Standard cells       SRAMs                Resistance    Capacitance
=========  ===================  ===================  ============  ===========
slow       1.08 V, 125 C        1.08 V, 125 C        1.016         1.114
typical    1.20 V, 25 C         1.20 V, 25 C         1.0           1.0
fast       1.32 V, -40 C        1.32 V, -55 C        0.984         0.877
=========  ===================  ===================  ============  ===========

Sign-off extracts its own parasitics and does not read these files.

5.2 Timing models
-----------------

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own, with only that corner's libraries loaded, so that no other
corner's delays enter it. The session reads the mode's constraints with
``::clock_tree_built`` set to 1, so the clocks are propagated and the
clock-to-output, setup and hold arcs include the built tree. Its
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs give the
insertion delay of each clock.

The constraints set ``sg13g2_buf_4`` as the driving cell of every input,
clock ports included. That command is skipped while the model is
written, because the driver would otherwise be counted into every arc
and would delay the clocks as well. The chip's own drivers take its
place. The 5% derates of the constraints are part of every arc, so the
chip must not derate the block's cell again. Input and output delays are
not part of a model, and the port budgets of section 2 still apply.

The constraints count the port budgets from the mean clock arrival with
``at_mean_arrival``, which they take from ``/opt/signoff/sdc.tcl``. A
chip session that reads them must have that file, and must set
``::clock_tree_built`` to 1 once the tree is built.

5.3 Skew schedule report
------------------------

``bbrx_skew_schedule.txt`` gives, for every group of
``skew_schedule.tcl`` at each corner, the written value and the built
arrival of each sink, against the clock pin or against the mean arrival
at the clock's other registers as the group states. Below it stands the
worst slack of the paths launched at the sinks and of the paths captured
at them, for setup at the slow corner and for hold at the slow and fast
corners.

The slack that an offset buys is found in the same session. The sinks'
clock pins are first held at their built arrivals with
``set_clock_latency``, and then moved to the reference arrival. The
difference of the two is the slack bought, and the column of the moved
case is the built slack less that difference. Holding the sinks at fixed
arrivals in both cases keeps the common-path credit of the built tree
out of the difference. A group timed against the pin is also moved to
the mean arrival of its clock, where the balanced tree would have placed
it.

5.4 Earlier databases
---------------------

``HANDOFF_DB`` names another database, and ``HANDOFF_PARASITICS=placement``
times a database that is not routed from placement estimates. The SPEF
and GDS steps then fail, as they must, and ``make -k handoff`` writes the
other views.
