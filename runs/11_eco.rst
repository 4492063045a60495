.. ======================================================================
.. 11_eco.rst : ECO stage on the routed block of run 10
.. ======================================================================

=============================================
Run 11: ECO stage on the routed block of run 10
=============================================

``make eco`` (``flow/eco.tcl``) read the final database of run 10 in the
flow variant ``eco``, made the edits of the specification's Section 8.7,
routed the touched nets, repaired their antennas and filled, and the
flow's own final report and GDS steps ran on the result. ``make signoff``
then ran the whole sign-off and the own checks on it.

First attempt
=============

The first ECO database (six edits) went through ``signoff run``, which
printed, among passes of slack (36 of 36) and electrical (19 of 19)::

    FAIL  clocks       11 of 13 items passed, 719 s
        fail slew/func/typ_1p20V_25C: 190.35 ps (at most 150),
             u_reg_port.u_adc_side.rx_enable$_DFFE_PN0P_/CLK; 1 of 13032 pins over
    FAIL  routing      5 of 10 items passed, 1161 s
        fail rules/Min_Area/Metal2: 18056 in .../routing/violations.txt
        note: no wire has a patch: extract_parasitics drops them, so write
              the database and the DEF before it

The ECO script had extracted parasitics for its own timing report before
it wrote the database, which dropped the router's min-area patches from
every wire. It now writes the database first. The second slew pin is on
the sister net of the first one mended (clknet_4_14), whose three far
loads lie 650 to 750 um east of the driver; run 10's sign-off had counted
"2 of 13032 pins over" and named only the worst. A seventh edit drives
those three from a buffer halfway. That run was stopped before its DRC.

ECO
===

The second ECO run (seven edits, 12 threads) printed::

    ECO slew_adc_leaf_4_15: driver at 1465.7 818.4, loads centred at 2216.1 883.2, buffer at 1840.9 850.8
    ECO slew_adc_leaf_4_14: driver at 1454.6 791.9, far loads centred at 2141.5 849.9, buffer at 1798.1 820.9
    ECO sram_read u_smp_buf0 B_CLK moved from clknet_0_u_clk_core_trunk_l3_0_1_clock
        to u_clk_pad_u_clk_core_trunk_l3_0_1_clock_0_clock, above clkbuf_0_u_clk_core_trunk_l3_0_1_clock
    ECO detailed route: no violation
    [INFO GRT-0012] Found 2 antenna violations.
    ECO antenna repair rounds: 1
    [INFO ANT-0002] Found 0 net violations.
    ECO written: 7 cells added, 15 nets rerouted

It ran at 12 threads (``FLOW_CORES=12``), whereas ``make signoff`` runs
it at 8, at which its routing may differ in detail; the edits and their
checks are the same. It took 24 minutes, most of it in the router's passes over the whole
block (about 6 minutes a round). Its own report, with both flow corners
in one session, read -0.23 ns of hold at ``u_weights.u_macro/A_ADDR[7]``;
sign-off, one corner at a time, passes that endpoint (below), so the
session's figure is not used.

Sign-off
========

``make signoff FLOW_CORES=8 JOBS=10 RECORD=--record`` in the clone of
commit f16a557 kept every flow stage (built there in run 10) and the ECO
stage (built by ``make eco`` from the same commit in another work folder
and moved in) by their digests, and ran the whole sign-off and the own
checks. It ended with exit 0::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 18 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  crossings    15 of 15 items passed, 257 s
    PASS  antenna      1 of 1 items passed, 264 s
    PASS  placement    3 of 3 items passed, 274 s
    PASS  grid         7 of 7 items passed, 364 s
    PASS  parasitics   3 of 3 items passed, 396 s
    PASS  electrical   19 of 19 items passed, 396 s
    PASS  slack        36 of 36 items passed, 415 s
    PASS  corners      12 of 12 items passed, 421 s
    PASS  exceptions   3 of 3 items passed, 643 s
    PASS  constrained  19 of 19 items passed, 644 s
    PASS  clocks       13 of 13 items passed, 644 s
    PASS  sdc          22 of 22 items passed, 652 s
    PASS  gatesim      24 of 24 items passed, 664 s
    PASS  macros       19 of 19 items passed, 754 s
    PASS  power        5 of 5 items passed, 777 s
    OPEN  mutants      1 of 2 items passed, 787 s
    PASS  routing      6 of 6 items passed, 978 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  lvs          13 of 13 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 1624 s
    PASS  rtl          7 of 7 items passed, 1868 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 27 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bbrx (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, record

Worst slacks from its figures (ns): setup +0.408 func slow, +17.12 shift
slow; hold +0.090 slow and +0.021 fast in both modes. Power 170.8 mW,
IR drop 0.10%, DRC with the kit's main decks no marker, LVS pass. The
record ``runs/signoff.csv`` is this run's.

The own checks::

    SCAN SHIFT PASSED   (6 chains, 2,172 or 2,171 flops)
    FOUR-STATE PASS
    RESET PATHS PASSED
    ok   clk_core insertion           2.034 ns, limit 2.7, 10792 sinks
    ok   clk_core skew                0.417 ns (1.520 to 1.938, mean 1.734) outside groups, limit 0.6
    ok   clk_adc insertion            1.661 ns, limit 2.7, 2091 sinks
    ok   clk_adc skew                 0.415 ns (1.168 to 1.582, mean 1.463) outside groups, limit 0.5
    ok   clk_cfg insertion            0.660 ns, 165 sinks
    ok   offset adc_capture           +0.504 to +0.524 ns from the pin, written +0.490, 25 sinks
    ok   offset sram_read             -0.679 to -0.462 ns from the mean, written -0.600, 9 sinks
    ok   hold buffers                 693 cells, 11316 um2, 0.63 % of 1807828 um2
    CLOCK REPORT (slow): all within limits
    ok   clk_core insertion           1.290 ns, limit 2.7, 10792 sinks
    ok   clk_core skew                0.263 ns (0.965 to 1.228, mean 1.107) outside groups, limit 0.6
    ok   clk_adc insertion            1.070 ns, limit 2.7, 2091 sinks
    ok   clk_adc skew                 0.278 ns (0.741 to 1.020, mean 0.921) outside groups, limit 0.5
    ok   clk_cfg insertion            0.417 ns, 165 sinks
    ok   offset adc_capture           +0.290 to +0.303 ns from the pin, written +0.290, 25 sinks
    ok   offset sram_read             -0.435 to -0.298 ns from the mean, written -0.380, 9 sinks
    ok   hold buffers                 693 cells, 11316 um2, 0.63 % of 1807828 um2
    CLOCK REPORT (typical): all within limits
    ok   clk_core insertion           0.886 ns, limit 2.7, 10792 sinks
    ok   clk_core skew                0.190 ns (0.654 to 0.844, mean 0.754) outside groups, limit 0.6
    ok   clk_adc insertion            0.741 ns, limit 2.7, 2091 sinks
    ok   clk_adc skew                 0.199 ns (0.507 to 0.706, mean 0.621) outside groups, limit 0.5
    ok   clk_cfg insertion            0.274 ns, 165 sinks
    ok   offset adc_capture           +0.169 to +0.180 ns from the pin, written +0.200, 25 sinks
    ok   offset sram_read             -0.301 to -0.210 ns from the mean, written -0.270, 9 sinks
    ok   hold buffers                 693 cells, 11316 um2, 0.63 % of 1807828 um2
    CLOCK REPORT (fast): all within limits

Before and after the ECO (slow corner unless stated):

=========================================  ==============  ==============
Figure                                     Run 10          Run 11
=========================================  ==============  ==============
Hold, fast, func                           -0.0046 ns      +0.021 ns
Worst clock slew over 150 ps (typical)     2 pins          none
Pins over their capacitance limit          1 (73.4 fF)     none
sram_read offsets                          -0.773..-0.406  -0.679..-0.462
clk_core skew outside groups               0.335 ns        0.417 ns
clk_adc skew                               0.389 ns        0.415 ns
clk_core insertion                         1.947 ns        2.034 ns
=========================================  ==============  ==============

Moving the two smp_buf read clocks onto the pad net ahead of
``clkbuf_0_u_clk_core_trunk_l3_0_1_clock`` loads that net with two long
wires, so that buffer and every register below it arrive later; clk_core
skew outside the groups rose by 0.08 ns and stays under its 0.6 ns.

``make handoff`` wrote every view from this database; its skew schedule
report gives sram_read -0.679 to -0.462 ns at the slow corner, as the
clock report does.
