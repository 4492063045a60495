.. ======================================================================
.. 19_clean_signoff.rst : Release 1.2 signed off from an empty build
.. ======================================================================

=====================================================
Run 19: release 1.2, one make signoff from empty
=====================================================

Run 18 built release 1.2's layout in steps at four commits and ran
sign-off by hand. Run 19 is one ``make signoff`` at one commit, from an
empty ``build/``, with nothing done by hand between its start and its
end. It is also the first run in which an ECO round gives an SRAM pin a
diode only where no diode or driving tie cell on its net lies within the
40 um reach (specification, Section 8.8). The RTL is that of run 18.

1. What ran
===========

In a fresh clone of 3ccac3c, with ``build/`` a link to an empty folder::

    make signoff RECORD=1 FLOW_CORES=12 JOBS=8

It ran from 18:39 to 23:44 UTC (5 h 05 min) and ended with status 0. The
session's ``HOME`` was set; it was not emptied. The table gives the
times of its steps, read from the files that each wrote.

================================================  ===========
Step                                              Ended (UTC)
================================================  ===========
synthesis                                         18:47
floorplan, placement                              19:12
clock tree                                        19:39
global route with the SRAM diodes                 19:52
detailed route (36 min), final report, GDS        20:38
ECO stage: rounds 1 to 3, report, GDS             21:38
record run (``signoff run --only ... --record``)  21:56
``signoff run --release`` (JOBS=8)                22:37
own checks, ``antenna-strict`` last (55 min)      23:44
================================================  ===========

The record run rewrote the bbrx rows of ``runs/signoff.csv``, which are
committed from it.

2. Diodes
=========

Ahead of global routing, the hook added the same diodes as in run 18::

    [INFO FLW-0966] 1799 SRAM antenna diodes added.
    SRAM diodes: 2784 pins, 0 without a diode within 40 um, farthest diode 28.4 um

The flow's own antenna repair added 38 more. Each ECO round logs every
diode that it adds, with the nearest diode or driving tie cell on the
pin's net before it. The table gives the counts.

=====  ======  ===========================================================
Round  Diodes  Pins given one, and the nearest protection before
=====  ======  ===========================================================
1      41      29 pins that the round's edits put on a net without a
               diode: 27 on the new nets, the new buffer at
               ``reorder_rdata[6]`` and ``u_smp_buf0.u_macro/B_CLK``
               (none); 11 pins that the flow's repairs after global
               routing had left without a diode within reach: 7 repair
               buffers on SRAM output nets (none) and 4 SRAM data pins
               behind repair buffers (44.3 to 61.2 um), whose diodes
               also cover 2 pins beside them; ``u_smp_buf1.u_macro/B_CLK``
               on the same clock net as ``u_smp_buf0`` (774.7 um)
2      2       both sample-buffer read clocks, moved onto a trunk net
               (none, and 774.7 um once the first had its diode)
3      2       both sample-buffer read clocks, behind the round's new
               buffers (none)
=====  ======  ===========================================================

No ECO diode went to a pin with protection within 40 um. Run 18's rounds
added 96, 52 and 52. The flow's routed block, before the ECO stage,
fails ``sram-diodes`` on 13 pins, the 11 of round 1 and the 2 beside
them (a run of the check on it): the hook runs ahead of global routing,
and the repairs that follow it put buffers in front of SRAM pins and
behind SRAM outputs, which only the ECO stage then protects. The final
block holds 1,882 diodes (1,799 + 38 + 45), against 2,037 in run 18, and
``sram-diodes`` passes on it::

    SRAM diodes: 2784 pins, 0 without a diode within 40 um, farthest diode 32.3 um
    ok   every one of 2784 SRAM pins has a diode or tie cell within 40.0 um

A probe (an OpenROAD script run once on the final database and once on
the flow's routed block, not part of the build) found 43 of these diodes
on nets that no longer hold an SRAM pin or a gate that an SRAM drives: 9
already so on the flow's routed block, and 34 more after the ECO stage,
whose edits put cells in front of SRAM pins and moved pins to other nets.
The rule of Section 8.8 does not need them, no step removes them, and
they are listed as a weakness (Section 5).

3. Closure ECO stage
====================

The flow's routed block met setup (+0.350 ns at the slow corner) and hold
at every corner (+0.002, +0.008 and +0.007 ns), as in run 18. The rounds
edited::

    ECO round 1 written: 71 edits, 69 cells added, 61 nets rerouted, 0 antenna rounds
    ECO round 2 written: 4 edits, 2 cells added, 2 nets rerouted, 0 antenna rounds
    ECO round 3 written: 4 edits, 4 cells added, 3 nets rerouted, 0 antenna rounds
    ECO done after 3 rounds of edits

Round 1 put 18 delay cells at SRAM data and address pins short of hold,
buffers at seven early SRAM read clocks, moved the two late sample-buffer
read clocks up one buffer and buffered two slew and one capacitance
misses, as in run 18. Rounds 2 and 3 moved those two clocks back and
buffered them. Each round's detailed route ended with 0 violations. The
ECO stage's own timing after round 3 gave setup +0.350 ns and hold
+0.128, +0.082 and +0.051 ns, the figures that sign-off then measured.

4. Sign-off
===========

``signoff run --release`` ended::

    PASS  antenna      1 of 1 items passed, 244 s
    PASS  ir           2 of 2 items passed, 1862 s
    PASS  rtl          7 of 7 items passed, 1934 s
    PASS  lvs          13 of 13 items passed, 2274 s
    PASS  drc          3 of 3 items passed, 2366 s
    PASS  faults       3 of 3 items passed, 72 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbrx: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every own check then passed: scan shift through all six chains,
four-state, the clock report at three corners, reset paths,
``sram-diodes`` and ``antenna-strict``::

    SCAN SHIFT PASSED
    FOUR-STATE PASS
    CLOCK REPORT (slow): all within limits
    ok   every one of 2784 SRAM pins has a diode or tie cell within 40.0 um
    ok    antenna: 0 gates in 0 groups at or over the cumulative metal limit of 200, worst 0.0; 0 items of other rules

The table gives sign-off's figures and the own checks against run 18.

==============================  ======================  ======================
Figure                          Run 18                  Run 19
==============================  ======================  ======================
Setup, slow, func / shift       +0.352 / +17.47 ns      +0.351 / +17.47 ns
Hold, slow / typical / fast     +0.144 / +0.083 /       +0.128 / +0.082 /
                                +0.047 ns               +0.045 ns
Cell area                       1,819,420 um2           1,818,608 um2
Antenna diodes                  2,037                   1,882
Strict antenna ratio over 200   0 gates                 0 gates
Power, typical, workload        170.7 mW                170.7 mW
IR drop                         0.131%                  0.131%
clk_core insertion, skew, slow  2.106, 0.469 ns         2.119, 0.477 ns
clk_adc insertion, skew, slow   1.621, 0.376 ns         1.622, 0.376 ns
adc_capture, slow (+0.49)       +0.467 to +0.506 ns     +0.467 to +0.506 ns
sram_read, slow (-0.60)         -0.656 to -0.605 ns     -0.652 to -0.608 ns
Hold buffers                    733 cells, 0.66%        733 cells, 0.66%
Mutants                         27 of 30, 17 of 20      27 of 30, 17 of 20
Coverage                        98.9%, 97.4%            98.9%, 97.4%
rtl points on random cycles     76 of 42,872            76 of 42,872
==============================  ======================  ======================

The worst hold at the slow corner is +0.128 ns in both modes (run 18:
+0.144), and the fast corner's worst is +0.045 ns in shift and +0.051 ns
in func. Every scheduled offset lies within 0.15 ns of its written value
at every corner (typical: +0.265 to +0.295 for +0.29 and -0.418 to -0.389
for -0.38; fast: +0.153 to +0.177 for +0.20 and -0.286 to -0.265 for
-0.27). clk_core's skew at the slow corner rose in ECO round 1 from 0.268
to 0.449 ns in the ECO stage's own timing, as in run 18; the cause was
not traced.

5. Not run or open
==================

- 43 diodes stand on nets that no longer hold an SRAM pin or a gate that
  an SRAM drives (Section 2). Neither the flow nor the ECO removes a
  diode whose pin an edit has moved to another net.
- The flow's routed block leaves 13 SRAM pins without a diode within
  40 um, since its repairs after global routing come after the diode
  hook; only the ECO stage's first round protects them (Section 2).
- The clk_core skew growth in ECO round 1 is not traced.
- The hand-off views of release 1.2 were not written.
- The kit's extra DRC decks and density are not run, as in run 18.
