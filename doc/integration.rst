.. ======================================================================
.. integration.rst : Notes for integrating Newbridge-BBRX in the chip
.. ======================================================================

====================================
Newbridge-BBRX integration notes
====================================

1. Block
========

Newbridge-BBRX is the DCO-OFDM Li-Fi receive baseband of the access-point
chip. It is one flat hard block in IHP SG13G2 with nine kit SRAMs, clocked
at 120 MHz. Its outline is 4,309.44 by 1,077.30 um (4:1), fixed at RTL
freeze (specification, Section 8.1), and it sits between the transmit
baseband to the north and the MAC packet buffer to the south. Samples
enter on the west edge and LLRs leave on the east edge. The register
port, the timing word, clk_core, clk_cfg and the test pins are on the
north edge, and the south edge carries no signal.

The figures in these notes are those of run 13, the clean build of
release 1.0 with its ECO stage (``runs/13_clean_release.rst``), unless a
table names another run. Release 1.2, the current sources, is signed off
by run 19 (``runs/19_clean_signoff.rst``), one ``make signoff`` from an
empty build, whose figures the README gives.
Its layout has an antenna diode beside every SRAM input and every gate
that an SRAM drives (specification, Section 8.8), and its GDS meets the
cumulative antenna rule with the SRAMs' own metal and gates counted. Its
hand-off views have not been written yet, and the views of Section 2 are
those of run 13.

2. Hand-off views
=================

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the ECO stage (flow variant ``eco``, specification, Section
8.7), which is the database that sign-off judges. Each view is written by
a step of its own, and a step whose input is missing or whose tool
command fails stops the target with a non-zero exit. ``make handoff-pins``
writes the pin table of Section 3 into the same folder. The views are
listed in the following table.

========================================  ==========================================  ======================================
File                                      Contents                                    Use
========================================  ==========================================  ======================================
``bbrx.gds``                              final layout, the kit SRAM layouts merged   chip assembly, DRC and LVS
``bbrx.lef``                              abstract with pins and supply straps, and   chip floorplan and routing, read after
                                          obstructions on every layer in use          the kit's technology LEF
                                          (Section 8)
``bbrx.v``                                flat netlist of kit cells and the nine      chip netlist, simulation with the
                                          SRAM macros, without filler cells           kit's cell and SRAM models
``bbrx_power.v``                          the same netlist with VDD and VSS           LVS and power-aware simulation
``bbrx_slow.spef`` and so on              extracted parasitics of ``bbrx.v``, one     flat chip timing
                                          file a corner
``bbrx_func_slow_late.lib`` and           timing models of the cell ``bbrx``, a late  chip timing with the block as one cell,
``bbrx_func_slow_early.lib`` and so on    and an early one for each mode and corner   read with ``read_liberty -max`` (late)
                                          (twelve files)                              and ``-min`` (early)
``bbrx_func_slow.sdc`` and so on          constraints of one mode and corner (six     flat chip timing and port budgets
                                          files)
``skew_schedule.tcl``                     scheduled clock offsets, with the clock     flat chip timing, review of the
                                          pins of each group's sinks                  schedule
``bbrx_skew_schedule.txt``                offsets as built and the slack they buy     review of the schedule
``bbrx_pins.txt``                         every pin with its edge, layer and          chip floorplan
                                          position, the supply straps and the
                                          shapes nearest each edge
========================================  ==========================================  ======================================

2.1 Corners
-----------

The views are written at three corners, given in the following table.
The SRAMs have no -40 C view, so their -55 C view stands in at the fast
corner. The SPEF files are the extraction that sign-off times: one
extraction with the platform's OpenRCX rules, its resistance as
extracted and its capacitance scaled for the slow and fast corners.

=========  ===================  ===================  ============  ===========
Corner     Standard cells       SRAMs                Resistance    Capacitance
=========  ===================  ===================  ============  ===========
slow       1.08 V, 125 C        1.08 V, 125 C        1.0           1.12
typical    1.20 V, 25 C         1.20 V, 25 C         1.0           1.0
fast       1.32 V, -40 C        1.32 V, -55 C        1.0           0.88
=========  ===================  ===================  ============  ===========

2.2 Timing models
-----------------

Each mode and corner has two models of the cell ``bbrx``, a late one and
an early one, written in an OpenROAD session of their own with only that
corner's libraries loaded, so that no other corner's delays enter them.
The session reads the mode's constraints with propagated clocks and their
5% derates. ``write_timing_model`` of that session gives the ports, pin
capacitances, load axes and arc types, and its file stays in the
hand-off's logs. Every value of the two models is then timed again in the
session with the derates, because ``write_timing_model`` sets the derates
aside and gives each output only the late arrival.

==========================  =================================================
Arc                         Value in both models, or in each
==========================  =================================================
Setup at an input           late data less early clock plus setup, the worst
                            over the registers that the input reaches
Hold at an input            late clock less early data plus hold, the worst
                            over the same registers
Clock to output             late model: the latest arrival and slew; early
                            model: the earliest, at each load of the table
Insertion delay             ``max_clock_tree_path`` from the late latency,
                            ``min_clock_tree_path`` from the early one
==========================  =================================================

A chip reads the late model with ``read_liberty -max`` and the early one
with ``-min``. One file read alone is optimistic for one of the checks,
since the late clock-to-output then serves the hold check too. OpenSTA
3.1 reads ``min_delay_arc`` without a message but times the first arc of
a pin for both edges, so the two edges cannot share one library. The arcs
already carry the block's derates. A chip that applies a global
``set_timing_derate -cell_delay`` derates the clock-to-output arcs a
second time, which is pessimistic, and can set 1.0 on the block instance.

The clock-to-output tables are timed at the loads of the driver's table,
at the constraints' 10 fF and at the middle of each interval, and a
midpoint that lies outside the straight line between its neighbours moves
both points out by the gap (at most 5 ps in func and 24 ps in shift).
Every value is moved 0.01 ps away from the flat figure and rounded
outward to 0.1 ps. The constraints set ``sg13g2_buf_4`` as the driving
cell of every input, clock ports included. That command is skipped while
a model is written, because the driver would otherwise be counted into
every arc, and the chip's own drivers take its place. Input and output
delays are not part of a model, and the port budgets of Section 3.2 still
apply.

2.3 Constraints and flat timing
-------------------------------

The constraints of each mode and corner are written from the timer of a
session that has read the block's own constraints on the routed
database, so they read in any STA tool without the block's scripts, with
the clocks propagated through the built trees. The port budgets count
from the register nearest the mean arrival of each clock at that corner,
which the file names in its header. That register differs from corner to
corner, and for that reason the constraints are written for each corner.
A flat chip session reads the corner's kit libraries, ``bbrx.v``, the
corner's SPEF and the corner's constraints. ``skew_schedule.tcl`` gives
the offset of each scheduled group at each corner and names the clock
pins of its sinks (Section 5.2).

2.4 Model against flat timing
-----------------------------

Each pair of models is compared with flat timing of ``bbrx.v`` and its
SPEF under the same constraints and derates, at the same corner
(``make handoff-checks``, ``scripts/handoff_arcs.tcl``), port by port on
both edges. The models are timed as the chip would time them, with
propagated clocks and 10 fF on each output, and neither side counts a
driving cell. An edge on which a model is more optimistic than the flat
block fails the check, which ``make test-handoff-arcs`` shows failing on
a planted early model (``llr_data[0]`` 50 ps late and ``adc_valid`` with
50 ps less hold). The following table gives, for each group of ports and
edge, the port nearest the flat figure, and the largest difference in
the group, on the release 1.0 database of run 13. A positive difference
of a setup, hold or late arc and a negative one of an early arc is
pessimistic. No compared path passes through an SRAM.

=====  =======  ============  ======================  =============  =======  =======  ==========  =======
Mode   Corner   Ports         Edge                    Nearest port   Liberty  Flat     Diff (ps)   Largest
=====  =======  ============  ======================  =============  =======  =======  ==========  =======
func   slow     adc_inputs    setup                   adc_data[21]   0.2841   0.2841   +0.01       +0.11
func   slow     adc_inputs    hold                    adc_data[17]   -0.1826  -0.1826  +0.01       +0.11
func   slow     llr_ready     setup                   llr_ready      1.1804   1.1803   +0.08       +0.08
func   slow     llr_ready     hold                    llr_ready      0.8685   0.8684   +0.06       +0.06
func   slow     cfg_inputs    setup                   cfg_addr[2]    3.6164   3.6164   +0.01       +0.11
func   slow     cfg_inputs    hold                    cfg_wdata[1]   -0.1171  -0.1171  +0.01       +0.11
func   slow     llr_outputs   clock to output, late   llr_data[31]   2.1418   2.1417   +0.13       +0.84
func   slow     llr_outputs   clock to output, early  llr_data[47]   1.9555   1.9555   -0.01       -0.11
func   slow     tw_outputs    clock to output, late   tw_word[8]     2.4669   2.4665   +0.39       +1.10
func   slow     tw_outputs    clock to output, early  tw_word[2]     2.2527   2.2527   -0.01       -0.10
func   slow     cfg_outputs   clock to output, late   cfg_rdata[11]  2.2830   2.2828   +0.20       +0.76
func   slow     cfg_outputs   clock to output, early  cfg_rdata[3]   1.2841   1.2841   -0.02       -0.11
func   fast     adc_inputs    setup                   adc_data[2]    0.1042   0.1042   +0.02       +0.11
func   fast     adc_inputs    hold                    adc_data[10]   -0.0557  -0.0557  +0.01       +0.10
func   fast     llr_ready     setup                   llr_ready      0.3444   0.3443   +0.08       +0.08
func   fast     llr_ready     hold                    llr_ready      0.4308   0.4307   +0.11       +0.11
func   fast     cfg_inputs    setup                   cfg_wdata[9]   0.0533   0.0533   +0.01       +0.11
func   fast     cfg_inputs    hold                    cfg_wdata[12]  0.0212   0.0212   +0.01       +0.11
func   fast     llr_outputs   clock to output, late   llr_data[7]    0.9393   0.9392   +0.06       +0.46
func   fast     llr_outputs   clock to output, early  llr_data[27]   0.8530   0.8530   -0.01       -0.11
func   fast     tw_outputs    clock to output, late   tw_word[9]     1.1067   1.1066   +0.11       +0.56
func   fast     tw_outputs    clock to output, early  tw_word[11]    0.9912   0.9912   -0.01       -0.11
func   fast     cfg_outputs   clock to output, late   cfg_rdata[30]  0.8683   0.8682   +0.12       +0.35
func   fast     cfg_outputs   clock to output, early  cfg_rdata[14]  0.4457   0.4457   -0.02       -0.10
shift  slow     scan_inputs   setup                   scan_in[1]     -0.6611  -0.6611  +0.02       +0.11
shift  slow     scan_inputs   hold                    scan_in[4]     0.4814   0.4814   +0.02       +0.08
shift  slow     scan_outputs  clock to output, late   scan_out[3]    2.7894   2.7893   +0.14       +0.42
shift  slow     scan_outputs  clock to output, early  scan_out[1]    2.3139   2.3139   -0.02       -0.07
shift  fast     scan_inputs   setup                   scan_in[1]     -0.3533  -0.3533  +0.01       +0.10
shift  fast     scan_inputs   hold                    scan_in[4]     0.2691   0.2691   +0.04       +0.10
shift  fast     scan_outputs  clock to output, late   scan_out[3]    1.2062   1.2061   +0.14       +0.43
shift  fast     scan_outputs  clock to output, early  scan_out[2]    1.0629   1.0629   -0.03       -0.10
=====  =======  ============  ======================  =============  =======  =======  ==========  =======

The typical corner passes in the same way (``build/handoff/logs/arcs.rst``
holds all 48 rows). The models of run 13 itself, one file a mode and
corner written by ``write_timing_model``, fail the same comparison on all
48 edges (for example the early clock-to-output of ``tw_strobe`` by
0.173 ns at the slow corner and ``llr_ready`` setup by 0.183 ns). Not
compared are the reset ports, ``scan_in`` in func mode, the functional
outputs in shift mode and the insertion-delay arcs, which were checked
against the tool's own model without derates only.

2.5 Skew schedule report
------------------------

``bbrx_skew_schedule.txt`` gives, for every group of
``skew_schedule.tcl`` at each corner, the written value and the built
arrival of each sink, against the clock pin or against the mean arrival
at the clock's other registers as the group states. Below it stands the
worst slack of the paths launched at the sinks and of the paths captured
at them, for setup and hold at each corner. Sign-off judges the slow and
fast corners, and the typical figures are given for comparison.

The following table gives the written offsets and the range built in
run 13, in ns.

===========  =======  =======  ================
Group        Corner   Written  Built
===========  =======  =======  ================
adc_capture  slow       +0.49  +0.504 to +0.524
sram_read    slow       -0.60  -0.661 to -0.548
adc_capture  typical    +0.29  +0.290 to +0.303
sram_read    typical    -0.38  -0.425 to -0.348
adc_capture  fast       +0.20  +0.169 to +0.180
sram_read    fast       -0.27  -0.292 to -0.237
===========  =======  =======  ================

The slack that an offset buys is found in the same session. The sinks'
clock pins are first held at their built arrivals with
``set_clock_latency``, and then moved to the mean arrival of their clock,
where the balanced tree would have placed them, whether the group's
offset counts from the pin or from the mean. The difference of the two
slacks is the slack bought, and the slack at the mean is the built slack
less it. Holding the sinks at fixed arrivals in both cases keeps the
common-path credit of the built tree out of the difference. Both held
cases see no clock slew at the sinks, which cancels in the difference,
but the SRAMs' dependence on clock slew is not part of it. The following
table gives the worst slack of the paths launched at the sinks (from) and
captured at them (into), in ns, from run 13.

===========  =======  =====  ==========  =======  =======  =======
Group        Corner   Check  Paths         Built  At mean   Bought
===========  =======  =====  ==========  =======  =======  =======
adc_capture  slow     setup  from sinks    0.417   -0.569   +0.987
adc_capture  slow     setup  into sinks    2.136    2.136   +0.000
adc_capture  slow     hold   from sinks    0.444    0.353   +0.092
adc_capture  slow     hold   into sinks    0.208   -0.778   +0.986
sram_read    slow     setup  from sinks    1.152    0.477   +0.675
sram_read    slow     setup  into sinks    5.074    5.632   -0.558
sram_read    slow     hold   from sinks    4.305    4.835   -0.530
sram_read    slow     hold   into sinks    0.202   -0.375   +0.577
adc_capture  typical  setup  from sinks    3.357    2.707   +0.650
adc_capture  typical  setup  into sinks    3.205    3.205   +0.000
adc_capture  typical  hold   from sinks    0.262    0.200   +0.062
adc_capture  typical  hold   into sinks    0.262   -0.318   +0.581
sram_read    typical  setup  from sinks    3.990    3.552   +0.438
sram_read    typical  setup  into sinks    6.226    6.582   -0.356
sram_read    typical  hold   from sinks    2.417    2.770   -0.354
sram_read    typical  hold   into sinks    0.150   -0.251   +0.401
adc_capture  fast     setup  from sinks    4.969    4.504   +0.465
adc_capture  fast     setup  into sinks    3.790    3.790   +0.000
adc_capture  fast     hold   from sinks    0.153    0.111   +0.042
adc_capture  fast     hold   into sinks    0.153   -0.072   +0.225
sram_read    fast     setup  from sinks    5.592    5.288   +0.304
sram_read    fast     setup  into sinks    6.872    7.102   -0.230
sram_read    fast     hold   from sinks    1.455    1.692   -0.237
sram_read    fast     hold   into sinks    0.101   -0.164   +0.266
===========  =======  =====  ==========  =======  =======  =======

The adc_capture offset buys about 1 ns of hold on the sample bus at the
slow corner, and the sram_read offset 0.675 ns of setup on the read
paths, paid for by the address and write-data paths into the same pins,
which keep over 5 ns. The adc_capture setup into the sinks is bounded by
the reset path of ``rst_adc_n``, whose bound ignores clock latency, so the
offset buys nothing there.

2.6 Other databases
-------------------

``HANDOFF_DB`` names another database, and ``HANDOFF_PARASITICS=placement``
times a database that is not routed from placement estimates. The SPEF
and GDS steps then fail, as they must, and ``make -k handoff`` writes the
other views.

3. Pins
=======

3.1 Signal pins
---------------

Every signal pin is one rectangle on the die edge: 0.2 by 1.0 um on
Metal2 along the north edge at a pitch of 1.92 um, and 1.0 by 0.2 um on
Metal3 along the west and east edges at a pitch of 1.68 um. The following
table gives each group of pins of run 13, west to east along the north
edge and south to north along the west and east edges, with the centres
of its first and last pin. Bit 0 of every bus is at the first position.
``clk_adc`` lies inside the span of ``adc_data``, between bits 10 and
11. ``make handoff-pins`` (``scripts/pin_table.tcl``) writes this table
and the position of every pin into ``bbrx_pins.txt``.

=====  ===================  =====  =======  =====  ==========  ==========
Edge   Pins                 Dir    Layer    Count  First (um)  Last (um)
=====  ===================  =====  =======  =====  ==========  ==========
West   ``rst_adc_n``        in     Metal3   1      y 516.60
West   ``adc_valid``        in     Metal3   1      y 518.28
West   ``adc_data[23:0]``   in     Metal3   24     y 519.96    y 560.28
West   ``clk_adc``          in     Metal3   1      y 538.44
North  ``scan_in[5:0]``     in     Metal2   6      x 2,096.16  x 2,105.76
North  ``scan_en``          in     Metal2   1      x 2,107.68
North  ``test_mode``        in     Metal2   1      x 2,109.60
North  ``rst_cfg_n``        in     Metal2   1      x 2,111.52
North  ``clk_cfg``          in     Metal2   1      x 2,113.44
North  ``cfg_req``          in     Metal2   1      x 2,115.36
North  ``cfg_we``           in     Metal2   1      x 2,117.28
North  ``cfg_addr[11:0]``   in     Metal2   12     x 2,119.20  x 2,140.32
North  ``cfg_wdata[31:0]``  in     Metal2   32     x 2,142.24  x 2,201.76
North  ``clk_core``         in     Metal2   1      x 2,203.68
North  ``cfg_rdata[31:0]``  out    Metal2   32     x 2,205.60  x 2,265.12
North  ``cfg_ack``          out    Metal2   1      x 2,267.04
North  ``rst_core_n``       in     Metal2   1      x 2,268.96
North  ``tw_strobe``        out    Metal2   1      x 2,270.88
North  ``tw_word[15:0]``    out    Metal2   16     x 2,272.80  x 2,301.60
North  ``scan_out[5:0]``    out    Metal2   6      x 2,303.52  x 2,313.12
East   ``llr_data[59:0]``   out    Metal3   60     y 487.20    y 586.32
East   ``llr_valid``        out    Metal3   1      y 588.00
East   ``llr_ready``        in     Metal3   1      y 589.68
=====  ===================  =====  =======  =====  ==========  ==========

3.2 Port budgets
----------------

The interface document gives every port, register and outcome. The port
budgets that the chip must meet are the requirements', given in the
following table. They count from the mean arrival of the block's clock at
its registers, except the sample bus, which counts from the clk_adc pin
because it is forwarded with that clock. Minimum delays are 0.

================================  ========  ==========================================
Ports                             Clock     Budget at the block's pins
================================  ========  ==========================================
``adc_data``, ``adc_valid``       clk_adc   valid from 3.75 ns after a rising edge at
                                            the pin to 0.5 ns after the next
``llr_data``, ``llr_valid``       clk_core  output delay 4.2 ns
``llr_ready``                     clk_core  input delay 4.2 ns
``cfg_*``                         clk_cfg   9 ns in and out
``tw_word``, ``tw_strobe``        clk_core  output delay 3.3 ns
``scan_in``, ``scan_out``         scan_clk  16 ns in and out at 25 MHz
================================  ========  ==========================================

clk_adc, clk_core and clk_cfg are asynchronous to each other. Every
crossing inside the block is bounded by a maximum delay and has no hold
check.

4. Power
========

4.1 Supply pins
---------------

The block's supply pins are its TopMetal1 straps, which run north to
south across the core, a VDD and a VSS strap in every 75.6 um. TopMetal2
is left to the chip. The following table gives the straps of run 13
(x of the strap centres, y of their ends, in the die).

=====  ======  ===========  ===========  =========  ==========  ===================
Net    Straps  First x      Last x       Pitch      Width       y
=====  ======  ===========  ===========  =========  ==========  ===================
VDD    58      29.88 um     4,263.48 um  75.60 um   2.20 um     11.12 to 1,066.59
VSS    58      23.68 um     4,257.28 um  75.60 um   2.20 um     10.71 to 1,066.18
=====  ======  ===========  ===========  =========  ==========  ===================

Of the 58 straps of each net, one lies off the pitch, in the channels
between ``u_smp_buf0`` and ``u_fft_dl`` and between ``u_smp_buf1`` and
``u_split_buf`` (VDD at x 735.62 um, VSS at x 728.78 um). It is in two
pieces, one in each channel (VDD y 11.12 to 159.39 um and 989.73 to
1,066.59 um).

4.2 Feed points
---------------

The block's static IR drop is computed with the supply fed where the
chip's TopMetal2 straps cross its TopMetal1 straps of the same net. The
chip must provide those straps and a TopVia2 at every crossing, as the
following table gives. The straps run east to west across the whole
block, and the positions of their centres are in the die, whose core
starts 11.34 um above its lower edge. The crossings with the 57 full
straps of each net and with the lower piece of its short strap give 571
feed points a rail in run 13.

=====  ======  ===============  ==============  =========  ============
Net    Straps  First strap (y)  Last strap (y)  Pitch      Feed points
=====  ======  ===============  ==============  =========  ============
VDD    10      61.74 um         968.94 um       100.8 um   571
VSS    10      67.94 um         975.14 um       100.8 um   571
=====  ======  ===============  ==============  =========  ============

``make feed-points`` (``scripts/feed_points.tcl``) writes the crossings
into ``signoff/bbrx.power.toml``, from which sign-off computes the drop.
With the workload's activity in func mode at the typical corner, run 13
gave 170.9 mW, about 142 mA at 1.20 V, and a static drop of 0.10% of the
supply on each rail against the block's limit of 2.5%. The drop of the
chip's own grid from its pads to the feed points adds to the block's,
and the chip's share of the drop limit is set with the block's figure
included.

5. Clocks
=========

5.1 Insertion delay
-------------------

Each clock has one tree from its pin. clk_core enters at the centre of
the north pin group and runs on a balanced trunk along the middle of the
logic band (specification, Section 8.5). The following table gives the
arrival of each clock at its sinks in run 13, after routing, for the
chip's clock balancing. The mean and the spread are read midway between
the early and late derated arrivals, at the sinks outside the scheduled
groups, and the latest arrival is the late derated arrival at any sink.
The clock report gives the latest arrival alone for clk_cfg. The port
budgets of Section 3.2 count from the mean, so the chip balances clk_core
and clk_cfg against the block's mean arrival.

=========  =======  ======  =========  ================  ===========
Clock      Corner   Sinks   Mean (ns)  Spread (ns)       Latest (ns)
=========  =======  ======  =========  ================  ===========
clk_core   slow     10,792  1.733      1.520 to 1.903    1.998
clk_core   typical  10,792  1.107      0.965 to 1.206    1.266
clk_core   fast     10,792  0.754      0.654 to 0.844    0.886
clk_adc    slow     2,091   1.463      1.168 to 1.601    1.681
clk_adc    typical  2,091   0.921      0.741 to 1.029    1.081
clk_adc    fast     2,091   0.622      0.508 to 0.713    0.749
clk_cfg    slow     165                                  0.660
clk_cfg    typical  165                                  0.417
clk_cfg    fast     165                                  0.274
=========  =======  ======  =========  ================  ===========

The limits are 2.7 ns of insertion delay for clk_core and clk_adc, and
0.6 ns and 0.5 ns of spread outside the scheduled groups. clk_cfg has no
limit of its own.

5.2 Scheduled offsets
---------------------

Two groups of sinks are clocked apart from the balanced trees
(specification, Section 7.3). The following table gives their written
offsets and the range built in run 13. The offsets are built into the
clock tree of the netlist, so flat timing with the SPEF includes them,
and ``skew_schedule.tcl`` states the written values.

===========  ========  ==========  =======  ============  ==================
Group        Clock     Reference   Corner   Written (ns)  Built (ns)
===========  ========  ==========  =======  ============  ==================
adc_capture  clk_adc   pin         slow     +0.49         +0.504 to +0.524
adc_capture  clk_adc   pin         typical  +0.29         +0.290 to +0.303
adc_capture  clk_adc   pin         fast     +0.20         +0.169 to +0.180
sram_read    clk_core  mean        slow     -0.60         -0.661 to -0.548
sram_read    clk_core  mean        typical  -0.38         -0.425 to -0.348
sram_read    clk_core  mean        fast     -0.27         -0.292 to -0.237
===========  ========  ==========  =======  ============  ==================

6. Resets
=========

Each domain has its own active-low reset port: ``rst_core_n`` for
clk_core, ``rst_adc_n`` for clk_adc and ``rst_cfg_n`` for clk_cfg. A
port reaches only the reset synchronizer of its domain (``reset_sync``),
which holds two capture flops with an asynchronous clear and one plain
flop that drives the domain's internal reset. In func mode the port is
bounded by 8.333 ns to the capture flops and has no hold check, so the
chip may assert and release it at any time. A pulse of any length that
meets the minimum pulse width of the flops' reset pin in the kit's
Liberty is taken.

The following table gives what the synchronizer does in func mode, with
the edges counted as rising edges of the domain's own clock.

==========================  ======================================================
Event                       Internal reset
==========================  ======================================================
Port falls                  asserted at the first edge after the fall, or at the
                            second when the fall comes inside the setup window of
                            the first
Port held low               stays asserted
Port rises                  released at the third edge after the rise, or at the
                            fourth when the rise comes inside the recovery window
                            of the capture flops
Pulse shorter than a        asserted at the next edge and released two edges
period                      later, or one edge later inside the windows above
Pulse while the clock is    the capture flops are cleared and hold the reset. The
stopped                     internal reset is asserted at the first edge after the
                            clock starts again and released two edges later. Until
                            then the domain keeps its state, and no other domain
                            sees the reset
==========================  ======================================================

A reset therefore lasts at least two cycles of the domain's clock, and
takes effect only while that clock runs. A domain's reset clears its own
registers only. Its reset-occurred flag is then exchanged with every
domain that it has handshakes with, through two-flop synchronizers in
both directions, and no transfer with a partner starts until both flags
have gone round, so the partners' clocks must run as well before the
domains exchange data again. The interface document, Section 7, gives
what is seen at every port when one domain is reset alone.

In ``test_mode`` the internal reset follows the port through a bypass
multiplexer, asserted and released without a clock. Shift mode holds all
three ports inactive.

7. Scan
=======

Every flop of the block is a scan flop on one of six chains. The two test
inputs select the mode, as the following table gives.

=======  ==========  ==========  ==============  ====================================
Mode     scan_en     test_mode   Resets          Clocks
=======  ==========  ==========  ==============  ====================================
func     0           0           in use          clk_core, clk_adc, clk_cfg
shift    1           1           held at 1       one 25 MHz clock on all three ports
=======  ==========  ==========  ==============  ====================================

The tester drives one clock into ``clk_core``, ``clk_adc`` and
``clk_cfg`` in shift mode, and the constraints time it as one clock at
all three pins. A difference between the three pins' arrivals counts
against the ``scan_in`` budgets of chains 0 and 3 and against the half
period that their lockup latches leave. Each lockup latch is an
``sg13g2_dllrq_1``, transparent while the launching clock is low, placed
where a chain passes from one clock tree to another. In func mode each
``scan_out`` is held at 0 by a gate with ``scan_en``. Capture is not a
mode of the constraints, and only shift is timed.

The following table gives the chains of run 13, traced from ``scan_in``
to ``scan_out`` in the final layout.

=====  ============  ===================  ======================================
Chain  Scan flops    Lockup latch         Clock trees, in shift order
=====  ============  ===================  ======================================
0      2,172         ``u_scan_lockup_0``  clk_adc, then clk_core
1      2,172                              clk_core
2      2,172                              clk_core
3      2,172         ``u_scan_lockup_3``  clk_cfg, then clk_core
4      2,171                              clk_core
5      2,171                              clk_core
=====  ============  ===================  ======================================

Every chain starts at ``scan_in[i]`` and ends at ``scan_out[i]`` on the
north edge, and ends on a clk_core flop. In run 13 shift mode had
+17.09 ns of setup slack at the slow corner, and the shift simulation
passed through all six chains on the final netlist.

8. Neighbours and routing keep-outs
===================================

The block's signals use Metal2 to Metal5. Its grid uses Metal1 rails,
Metal5 straps over the SRAMs and the TopMetal1 straps, and TopMetal2 is
left to the chip, which routes over the block on that layer alone, where
its supply straps of Section 4.2 also run.

The abstract blocks Metal1 to Metal5 and TopMetal1 over the bounding box
of the block's shapes, which is the whole width of the outline from
10.71 um above the south edge to the north edge (run 13). The strip of
10.71 um along the south edge is therefore free in the abstract, and it
is empty in the layout. A chip router may route in it, and a routing
blockage over the strip keeps the chip's wires out of the block's
outline where the packet buffer abuts it.

The following table gives, for every layer, the distance from the north
and south die edges to the nearest shape of the block in run 13, and what
that shape is. The core edge lies 11.34 um inside both.

==========  =============================  ============================
Layer       North edge                     South edge
==========  =============================  ============================
Metal1      11.12 um, supply rail          11.12 um, supply rail
Metal2      0 um, pins                     13.76 um, signal wire
Metal3      1.16 um, signal wire           15.86 um, signal wire
Metal4      1.16 um, signal wire           15.86 um, signal wire
Metal5      11.03 um, supply strap         11.03 um, supply strap
TopMetal1   10.71 um, supply strap         10.71 um, supply strap
TopMetal2   none                           none
Cells       11.34 um                       11.34 um
==========  =============================  ============================

Toward the transmit baseband, every signal shape nearer the north edge
than the core lies between x 2,096.06 and 2,313.22 um, where the Metal2
pins meet the edge and the wires to them use Metal2 to Metal4. The chip's
connections to the north pins arrive there on Metal2. Elsewhere along the
north edge no signal shape is nearer the edge than the core, and the
supply shapes keep the clearances of the table.

Toward the MAC packet buffer, the south edge carries no pin, no signal
wire within 13.76 um and no shape of any layer within 10.71 um, so the
packet buffer can abut it with no routing channel between the two.

9. Open items
=============

The block is signed off: run 13 ends SIGNOFF PASS at the release bars.
The following table lists what sign-off did not check or what the views
leave open, with its figure.

=======================================  ===============================================  ======
Item                                     Figure                                           Run
=======================================  ===============================================  ======
Kit's extra DRC decks                    not run, not judged; two of their six parts      08, 13
                                         had not ended after 2 h 40 min on run 08
DRC density                              not checked; the main decks give no marker       13
LVS and DRC inside the SRAMs             kit SRAMs compared as black boxes                13
Slow and fast parasitics of the views    one nominal extraction, capacitance scaled
                                         (Section 2.1), not extracted at their corners
SRAM model at the fast corner            -55 C view in place of -40 C
Liberty models                           correct only as a pair, the late file read       13
                                         with ``-max`` and the early one with ``-min``;
                                         loads other than 10 fF checked at func slow
                                         only (Section 2.2)
Abstract obstruction at the south edge   stops 10.71 um inside the outline (Section 8)    13
Mutants that no run tells apart          3 of 30 survive; each changes no port under      13
                                         any input the specification allows
Antenna diodes off the SRAM nets         43 of 1,882 diodes stand on nets that no longer  19
                                         hold an SRAM pin or a gate an SRAM drives; the
                                         rule does not need them and no step removes them
=======================================  ===============================================  ======

10. Release 1.1
===============

Release 1.1 adds the detector floor as a register field, made as an ECO
on the release 1.0 database (release 1.1 specification). It is **not
signed off**: run 15 (``runs/15_release_1_1.rst``) ends SIGNOFF FAIL on
the ``rtl`` check alone (Section 10.4). The figures of this Section are
those of run 15.

10.1 What changes for the chip
------------------------------

=====================================  ==========================================
Item                                   Release 1.1 against release 1.0
=====================================  ==========================================
Register map                           DETECT (0x002) gains FLOOR in ``[15:8]``,
                                       RW in the clk_adc domain, reset 0; a
                                       window hits only when its energy is at
                                       least 64 + 128 FLOOR (interface, Section
                                       5.2, note 3). At reset the block behaves
                                       as release 1.0. A DETECT write during a
                                       frame takes effect at the next search
                                       (interface, Section 5.4)
Pins, outline, supply straps           unchanged (sign-off ``frozen``: ports,
                                       pins, pin order and outline)
Cells                                  362 added (227 gates, 16 scan flops, 12
                                       fanout buffers, 107 repeaters), 59
                                       removed, none of release 1.0 moved;
                                       cell area 1,812,166 um2 (+3,973 um2)
Nets                                   751 rerouted (sign-off ``frozen``)
Clock sinks                            clk_cfg 173 (+8), clk_adc 2,099 (+8),
                                       clk_core 10,792 (unchanged); no clock
                                       buffer added
Scan                                   13,046 scan flops in six chains of 2,175,
                                       2,175, 2,174, 2,174, 2,174 and 2,174;
                                       scan ports and modes unchanged
Views                                  the same set as Section 2, written by
                                       ``make handoff-floor`` into
                                       ``build/handoff-floor``
=====================================  ==========================================

10.2 Timing and clocks
----------------------

Setup at the slow corner is +0.408 ns and hold +0.161, +0.094 and +0.052 ns
at the slow, typical and fast corners in func mode, as in release 1.0
within 1 ps. The insertion delay of clk_adc at the slow corner rises from
1.681 to 1.704 ns and its spread outside the scheduled groups from 0.433
to 0.450 ns (limit 0.5 ns); clk_core stays at 2.007 and 0.383 ns. The
scheduled offsets at the slow corner are +0.507 to +0.527 ns for
adc_capture (written +0.49) and -0.662 to -0.548 ns for sram_read
(written -0.60). Hold buffers remain 704 cells, 0.63% of the cell area.
Static IR drop is 0.102% on each rail.

10.3 Hand-off views
-------------------

``make handoff-checks-floor`` passed on the views of release 1.1: the
stand-alone constraints read back every port slack within 1 ps of the
block's in both modes at the slow and fast corners, and every one of the
48 compared edges of the twelve Liberty models is at least as pessimistic
as the flat block (Section 2.4 describes the comparison). The pin table
of release 1.1 differs from release 1.0's (both written by ``make
handoff-pins`` at 27f983a and 0c47b08) only in the signal wires between
the die edge and the core on the north edge, near the pin gap: Metal2 now
spans 2,096.06 to 2,313.70 um (2,313.22 before), Metal3 2,130.62 to
2,313.70 um (2,292.10) and Metal4 2,109.50 to 2,275.78 um (2,221.06).
Every pin, supply shape and the other edges are unchanged.

10.4 Open
---------

=======================================  ===============================================
Item                                     Figure
=======================================  ===============================================
Sign-off of release 1.1                  SIGNOFF FAIL, 30 passed, ``rtl`` 5 of 6
                                         (design review, E10); with the fix of E10
                                         ``rtl`` alone passes, a whole sign-off
                                         has not run
One build from an empty ``build/`` at    not yet run (design review, F2)
one commit
=======================================  ===============================================

Until both are closed, the views of release 1.1 are for trial
integration only.
