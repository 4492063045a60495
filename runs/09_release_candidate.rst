.. ======================================================================
.. 09_release_candidate.rst : Clean rebuild to GDS and its sign-off
.. ======================================================================

=============================================
Run 09: clean rebuild to GDS and its sign-off
=============================================

The flow of commit 03e2718 ran from an empty work folder to GDS with
``make final`` (8 threads), with every fix of run 08 in it. The tree step
was restarted once from the placed database, because the first attempt
read clock arrivals over both corners (commit 03e2718 gives the reason).

::

    [INFO FLW-0975] 9 clock nets split to at most 8 loads.
    [INFO FLW-0972] clk_core u_clk_core_trunk_l3_0_1_clock: mean 1.877 to 2.021 ns
                    at the slow corner, target 2.073, 1 pads.
    [INFO RSZ-0032] Inserted 438 hold buffers.
    Total          2748010        468663           17.05%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow and detailed routing ended with no
violation after 23 minutes. Antenna repair then ran its five rounds on one
net that it did not clear, about 40 minutes, and sign-off's own antenna
check passed on the result.

Sign-off
========

``signoff run`` was run on this database in two parts (out folders
``build/signoff-c`` and ``build/signoff-c-decks``), so that the layout and
timing checks finished within the session. The function checks (bench,
coverage, mutants, gatesim, rtl) are those of run 08, on the same RTL.
The following lines are from its output.

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    15 of 15 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      12 of 12 items passed
    PASS  power        5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  sdc          22 of 22 items passed
    PASS  routing      6 of 6 items passed

The worst slack of each mode and corner, from sign-off's timing reports,
is given in the following table (ns).

=====  ========  ========  ========  ========  ========  ========
Mode   Setup     Hold      Setup     Hold      Setup     Hold
       slow      slow      typical   typical   fast      fast
=====  ========  ========  ========  ========  ========  ========
func   +0.481    +0.066    +2.217    +0.032    +2.819    +0.009
shift  +17.032   +0.066    +17.729   +0.032    +18.123   +0.009
=====  ========  ========  ========  ========  ========  ========

The shift mode's worst output hold is now +0.796 ns at the slow corner
(scan_out[2]), against -0.509 ns in run 08.

Own checks
==========

The scan shift simulation of the final netlist passed on all six chains
(8,752 cycles each), the four-state run of the final netlist passed, and
the reset-path check passed. The clock report read sign-off's extracted
parasitics of each corner, one corner a session.

==============================  ================  ================  ================
Figure                          Slow              Typical           Fast
==============================  ================  ================  ================
clk_core insertion (ns)         1.924             1.223             0.851
clk_core skew (ns)              0.279             0.179             0.148
clk_adc insertion (ns)          1.707             1.072             0.725
clk_adc skew (ns)               0.402             0.243             0.157
adc_capture after the pin (ns)  +0.448 to +0.521  +0.262 to +0.308  +0.155 to +0.186
sram_read from the mean (ns)    -0.735 to -0.456  -0.472 to -0.293  -0.326 to -0.199
hold buffers (% of cell area)   0.64              0.64              0.64
==============================  ================  ================  ================

Every figure is within its limit except the sram_read offsets at the
typical and fast corners, whose latest sinks lie 0.157 ns and 0.151 ns
from the written -0.45 and -0.35 ns. Those values were set from placement
estimates (run 07). The nine sinks sit at taps whose arrivals spread
0.28 ns at the slow corner, and the routed tree scales from slow to fast
by 0.43, not the 0.55 of the placed one. The miss stands in
``signoff/pending``.

Hand-off
========

``make handoff`` wrote every view of this database into
``build/handoff``: GDS, LEF, both netlists, SPEF at three corners, Liberty
for func and shift at three corners, the constraints and the skew schedule
report. The report gives, at the slow corner, the slack that each offset
buys against the sinks clocked at their reference.

::

    adc_capture on clk_adc against the pin, written +0.490 ns
    Built offset +0.447 to +0.519 ns
    Worst slack, ns                        Built       At pin    Bought      At mean    Bought
    setup, launched at the sinks           0.503        0.972    -0.469       -0.616    +1.119
    hold, captured at the sinks            0.212        0.505    -0.293       -0.833    +1.045

    sram_read on clk_core against the mean, written -0.600 ns
    Built offset -0.735 to -0.456 ns
    Worst slack, ns                        Built      At mean    Bought
    setup, launched at the sinks           1.258        0.487    +0.772
    hold, captured at the sinks            0.313       -0.399    +0.712

The sram_read lead buys 0.77 ns on the read paths and 0.71 ns of hold at
the SRAM inputs. Placed on the tree mean, adc_capture would miss the
bus's hold window by 0.83 ns.

Sign-off's IR check read 0.10% (1.24 mV) at the 571 feed points of each
rail, at 171 mW of workload power. Its goals check failed in this partial
run only because the bench figure was not measured in it.

Not finished in the session: the DRC and LVS decks on this GDS (run 08
passed LVS on the earlier layout), and a single whole ``signoff run``
that records ``runs/signoff.csv``.
