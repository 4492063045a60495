.. ======================================================================
.. 13_clean_release.rst : Clean build to the release sign-off
.. ======================================================================

=============================================
Run 13: clean build to the release sign-off
=============================================

A fresh clone of the repository, with an empty ``build/`` and an empty
``HOME``, built the block to GDS at 8 threads, ran the ECO stage in
rounds, and ran sign-off at the release bars, the own checks and the
hand-off views, all in that clone and at that thread count. The figures
of the README, ``runs/signoff.csv`` and the integration notes come from
this run.

The run in order:

==========  ======================================================  ==========
Commit      Command                                                 Time
==========  ======================================================  ==========
9e320e5     ``make final FLOW_CORES=8`` (synthesis to GDS)          2 h 13 min
2905b05     ``make signoff FLOW_CORES=8 JOBS=8 RECORD=--record``    1 h 15 min
            (every flow stage kept, ECO stage built; sign-off
            refused the command, own checks)
2905b05     ``make -j4 handoff``, ``make -j4 handoff-checks``,      12 min
            ``make unit-image`` (FLOW_CORES=1)
2905b05     ``signoff run --only`` the record's checks              12 min
            ``--record -j 8``, as ``make signoff RECORD=1`` now
            runs it
5f30e3f     ``make signoff FLOW_CORES=8 JOBS=12`` (every stage      35 min
            kept, sign-off at the release bars, own checks)
==========  ======================================================  ==========

The clone was brought from 9e320e5 to the later commits with ``git pull``
after the flow had ended. None of the later commits changed an input of a
flow stage, and each later ``make`` kept every stage by its digest
(``stage synth: inputs unchanged, results kept`` and so on to ``final``).
The final netlist equals that of run 10 bit for bit (same MD5), so the
flow repeats exactly at a fixed thread count.

Sign-off refused the first ``make signoff``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The target had passed ``--record`` and ``--release`` to one run. It now
writes the record (``RECORD=1``) in a run of its own, from the checks that
give the record's sixteen figures, and then runs the release. The record
run was made by hand with the command line that the fixed target now
gives, and the release run by the fixed target itself.

ECO stage
=========

The stage found the same misses as on run 10's block in run 12, and with
its final rules took three rounds of edits::

    ECO fast    setup +2.797 ns, hold -0.005 ns, 11 endpoints under 0.050 ns of hold
    ECO typical 0 slew and 1 capacitance violators, 2 clock sinks over 0.135 ns
    ECO round 1 written: 21 edits, 19 cells added, 38 nets rerouted, 1 antenna rounds
    ECO offset u_smp_buf0.u_macro/B_CLK: +0.134 ns late at the slow corner, moved from
        u_clk_pad_u_clk_core_trunk_l3_0_1_clock_0_clock to u_clk_core_trunk_l3_0_1_clock
    ECO round 2 written: 2 edits, 0 cells added, 2 nets rerouted, 0 antenna rounds
    ECO offset u_smp_buf0.u_macro/B_CLK: errors -0.093 -0.060 -0.033 ns, sg13g2_buf_16, expected within 0.039
    ECO round 3 written: 2 edits, 2 cells added, 3 nets rerouted, 1 antenna rounds
    ECO offset u_bitload.u_macro/A_CLK: -0.061 ns early at the slow corner, no cell brings it nearer
    ECO done after 3 rounds of edits

Round 1 put delay cells at the 11 hold endpoints under 0.05 ns, buffers at
five early SRAM read clocks, moved the two late sample-buffer read clocks
up one buffer, split both clk_adc leaf nets over the slew aim and buffered
``u_fft_dl`` ``A_DOUT[55]``. Rounds 2 and 3 moved the two sample-buffer
read clocks onto their tap and then buffered them. The rounds took 64
minutes and the flow's final report and GDS 10 minutes more.

The stage's own timing before and after (its figures equal sign-off's):

=========================================  ==============  ==============
Figure                                     Flow's block    ECO stage
=========================================  ==============  ==============
Setup, slow                                +0.408 ns       +0.408 ns
Hold, slow                                 +0.086 ns       +0.161 ns
Hold, typical                              +0.055 ns       +0.094 ns
Hold, fast                                 -0.005 ns       +0.053 ns
sram_read, slow (written -0.60)            -0.773..-0.406  -0.661..-0.548
sram_read, typical (written -0.38)         -0.496..-0.250  -0.425..-0.348
sram_read, fast (written -0.27)            -0.341..-0.165  -0.292..-0.237
Register clock sinks over 0.135 ns (typ.)  2               0
Capacitance misses                         1               0
clk_core insertion and skew, slow          1.947, 0.335    1.998, 0.383
clk_adc insertion and skew, slow           1.634, 0.389    1.681, 0.433
=========================================  ==============  ==============

Sign-off
========

``make signoff`` ran sign-off at the release bars with every stage kept::

    PASS  bench        17 of 17 items passed, 14 s
    PASS  coverage     3 of 3 items passed, 16 s
    PASS  mutants      2 of 2 items passed, 302 s
    PASS  slack        36 of 36 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 455 s
    PASS  clocks       13 of 13 items passed, 615 s
    PASS  routing      6 of 6 items passed, 918 s
    PASS  ir           2 of 2 items passed, 1094 s
    PASS  lvs          13 of 13 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 1526 s
    PASS  rtl          7 of 7 items passed, 1665 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbrx: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every other check passed as well (design, size, structure, equiv,
placement, crossings, antenna, parasitics, electrical, grid, corners,
constrained, exceptions, sdc, power, macros, faults). Lock is not
applicable because the clone has no lock folder beside it; ``signoff
lock`` in the working tree prints LOCK PASS. The figures, from the run's
report:

==============================  ===========================================
Figure                          Run 13
==============================  ===========================================
Setup, slow                     +0.408 ns func, +17.09 ns shift
Hold, slow / typical / fast     +0.161 / +0.094 / +0.053 ns, func and shift
Worst hold endpoint, fast       ``u_llr_lo.u_macro/A_ADDR[4]``
Mutants                         27 of 30 (bar 85%), 17 of 20 control,
                                by the design's own bench
Coverage                        98.7% lines, 97.3% branches
Power, typical, workload        170.9 mW
IR drop                         0.102% VSS, 0.102% VDD (limit 2.5%)
DRC (main decks), LVS           no marker; 622,743 instances compared
rtl                             7 of 7; 14 of 42,742 points rest on
                                20,000 random cycles
Die area goal                   4,642,560 um2 (4,642,000 to 4,643,100)
==============================  ===========================================

The extra DRC decks are not run (``[decks] extra_rules = false``), and
density is not checked, as sign-off notes.

Own checks
==========

The own checks of ``make signoff`` all passed on the ECO database::

    SCAN SHIFT PASSED   (6 chains, 2,172 or 2,171 flops, 13,030 in all)
    FOUR-STATE PASS
    RESET PATHS PASSED
    ok   clk_core insertion           1.998 ns, limit 2.7, 10792 sinks
    ok   clk_core skew                0.383 ns (1.520 to 1.903, mean 1.733) outside groups, limit 0.6
    ok   clk_adc skew                 0.433 ns (1.168 to 1.601, mean 1.463) outside groups, limit 0.5
    ok   offset sram_read             -0.661 to -0.548 ns from the mean, written -0.600, 9 sinks
    ok   hold buffers                 704 cells, 11476 um2, 0.63 % of 1808193 um2
    CLOCK REPORT (slow): all within limits
    ok   offset sram_read             -0.425 to -0.348 ns from the mean, written -0.380, 9 sinks
    CLOCK REPORT (typical): all within limits
    ok   offset sram_read             -0.292 to -0.237 ns from the mean, written -0.270, 9 sinks
    CLOCK REPORT (fast): all within limits

Every scheduled offset lies within 0.061 ns of its written value at every
corner (limit 0.15 ns). The hold-buffer count now includes the ECO
stage's delay cells. clk_adc skew at the slow corner is the thinnest
clock margin, 0.067 ns under its limit.

CI (``.ci/run``) on a fresh clone of 7bcc511, whose scripts equal those
of this run but for the sign-off target, passed in 16 min 15 s with an
empty ``HOME``.

Hand-off
========

``make handoff`` wrote every view from the ECO database in 7 minutes:
``bbrx.gds``, ``bbrx.lef``, ``bbrx.v``, ``bbrx_power.v``, the SPEF of each
corner, the stand-alone SDC of each mode and corner, the Liberty model of
each mode and corner, ``skew_schedule.tcl`` with the sinks as built,
``bbrx_skew_schedule.txt`` and ``bbrx_pins.txt``. ``make handoff-checks``
read every stand-alone SDC back in plain ``sta`` with only the netlist,
SPEF and libraries::

    ok   func at the slow corner: every port slack within 1 ps of the block's.
    ok   func at the fast corner: every port slack within 1 ps of the block's.
    ok   shift at the slow corner: every port slack within 1 ps of the block's.
    ok   shift at the fast corner: every port slack within 1 ps of the block's.
    func   slow     llr_ready  setup      1.0410       0.9910  FAIL     (planted budget, as it must)

The func-mode port slacks, in ns, were equal in both sessions to the
fourth decimal:

============  ================  ================
Ports         Slow setup, hold  Fast setup, hold
============  ================  ================
adc_*         4.3276, 0.2080    4.3009, 0.3918
llr_data      3.1770, 0.3952    3.6102, 0.1260
llr_ready     1.0410, 0.5531    2.7925, 0.1852
cfg inputs    5.5521, 0.3749    8.6532, 0.1187
cfg outputs   8.6182, 0.4996    9.7149, 0.1716
tw_*          3.6188, 0.6126    4.3343, 0.2338
scan_in       2.1357, 0.3792    3.7900, 0.1133
============  ================  ================

The Liberty comparison and the slack that each scheduled offset buys are
in the integration notes, Sections 2.4 and 2.5. The layout picture by
unit (``runs/bbrx_units.png``) was drawn from this run's final DEF.
