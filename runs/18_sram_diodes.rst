.. ======================================================================
.. 18_sram_diodes.rst : Release 1.2 with diodes at the SRAM pins
.. ======================================================================

===============================================
Run 18: release 1.2 laid out with SRAM diodes
===============================================

Run 17's GDS, read with the SRAMs' own metal and gates, breaks the
cumulative antenna rule on three address nets of the LLR buffers (255 to
269 on Metal3 against 200, design review E15), while sign-off's antenna
check and the kit's deck pass it. Run 18 lays out the same RTL with a
diode beside every SRAM input and every gate that an SRAM drives
(specification, Section 8.8), and holds the final GDS to the rule with
``antenna-strict``. The bench case ``profiles`` changed too (E16), which
reaches neither synthesis nor layout.

1. What ran
===========

The flow stages and the ECO stage were built in one clone with an empty
``build/`` and ``HOME``, at 7 threads. The table gives the steps in order.

==========  ===========================================================  ============================
Commit      Command                                                      Result
==========  ===========================================================  ============================
4db9804     ``make cts FLOW_CORES=7`` (synthesis to clock tree),         kept by content for every
            11:21 to 12:17 UTC                                           later step
392a50f     ``make eco FLOW_CORES=7``: global route with the diodes,     routed block, 0 router
            detailed route and final report, 12:27 to 14:05 UTC          violations; ECO round 1
                                                                         stopped on a diode 34.3 um
                                                                         from its pin
c258454     ``make eco FLOW_CORES=7`` with the reach at 40 um            stopped at once, see below
c258454     ``make -o final eco FLOW_CORES=7``, 14:21 to 15:36 UTC       ECO in 3 rounds, GDS
6f8a58c     the commands of ``make signoff RECORD=1``, by hand: the      see Section 4
            record run, then ``signoff run --release`` at 10 jobs, and
            the own checks beside them
==========  ===========================================================  ============================

The reach of 40 um is read only by the diode report, but the file that
holds it is an input of the routing stage, so ``make eco`` cleared the
routed databases at once. It was stopped within a minute. The flow's
final database had already been copied as the ECO stage's starting point
(``6_0_eco_0.odb`` and its SDC), and was put back as the base's
``6_final.odb``. The ECO stage then ran with ``make -o final``, which
takes the routed block as it stands. A clean ``make signoff`` at 6f8a58c
routes again from the same clock-tree database with the same diode
placement, since the placement reads the aim of 20 um and not the reach.
That rebuild was not run.

2. Diodes
=========

The hook ahead of global routing added 1,799 diodes and the detailed
placer moved no cell more than 23.2 um::

    [INFO FLW-0966] 1799 SRAM antenna diodes added.
    SRAM diodes: 2784 pins, 0 without a diode within 30 um, farthest diode 28.4 um

Of the 2,784 pins, the rest are driven by a tie cell within 20 um. The
flow's own antenna repair added 38 diodes more. Each ECO round adds a
diode wherever the nearest lies beyond the aim of 20 um, so it gave new
diodes to the pins of nets that its edits had moved and to pins whose
diode from the round before had landed 20 to 34 um away. That added 96,
52 and 52 diodes in rounds 1 to 3, 2,037 in all (11,088 um2). The 104 of
rounds 2 and 3 are not needed by the 40 um rule and stand as a weakness
of the ECO script.

3. Closure ECO stage
====================

The flow's routed block met setup (+0.350 ns at the slow corner) and hold
at every corner (+0.002, +0.008 and +0.007 ns). The rounds then edited::

    ECO round 1 written: 126 edits, 124 cells added, 111 nets rerouted, 0 antenna rounds
    ECO round 2 written: 54 edits, 52 cells added, 52 nets rerouted, 0 antenna rounds
    ECO round 3 written: 54 edits, 54 cells added, 53 nets rerouted, 0 antenna rounds
    ECO done after 3 rounds of edits

Round 1 put 18 delay cells at SRAM data and address pins short of hold,
buffers at seven early SRAM read clocks, moved the two late sample-buffer
read clocks up one buffer and buffered two slew and one capacitance
misses. Rounds 2 and 3 moved those two clocks back and buffered them.

4. Sign-off
===========

The record run wrote the rows of ``runs/signoff.csv``, and
``signoff run --release`` then ended::

    PASS  antenna      1 of 1 items passed, 447 s
    PASS  drc          3 of 3 items passed, 2488 s
    PASS  faults       3 of 3 items passed, 49 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bbrx: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every own check passed: scan shift through all six chains, four-state,
reset paths, the clock report at three corners, ``sram-diodes`` and
``antenna-strict``::

    ok   every one of 2784 SRAM pins has a diode or tie cell within 40.0 um
    ok    antenna: 0 gates in 0 groups at or over the cumulative metal limit of 200, worst 0.0; 0 items of other rules

``antenna-strict`` also passed on the flow's final database before the
ECO stage (41 minutes at 4 threads). The table gives sign-off's figures
and the own checks against run 17.

==============================  ======================  ======================
Figure                          Run 17                  Run 18
==============================  ======================  ======================
Setup, slow, func / shift       +0.395 / +17.54 ns      +0.352 / +17.47 ns
Hold, slow / typical / fast     +0.146 / +0.085 /       +0.144 / +0.083 /
                                +0.052 ns               +0.047 ns
Cell area                       1,808,351 um2           1,819,420 um2
Antenna diodes                  not counted             2,037 (11,088 um2)
Strict antenna ratio over 200   not run (three nets     0 gates
                                255 to 269, E15)
Power, typical, workload        170.7 mW                170.7 mW
IR drop                         0.131%                  0.131%
clk_core insertion, skew, slow  1.893, 0.297 ns         2.106, 0.469 ns
clk_adc insertion, skew, slow   1.627, 0.370 ns         1.621, 0.376 ns
adc_capture, slow (+0.49)       +0.463 to +0.509 ns     +0.467 to +0.506 ns
sram_read, slow (-0.60)         -0.636 to -0.584 ns     -0.656 to -0.605 ns
Hold buffers                    724 cells, 0.65%        733 cells, 0.66%
Mutants                         27 of 30, 17 of 20      27 of 30, 17 of 20
Coverage                        98.9%, 97.4%            98.9%, 97.4%
rtl points on random cycles     75 of 42,872            76 of 42,872
==============================  ======================  ======================

Every scheduled offset lies within 0.15 ns of its written value at every
corner (typical: +0.265 to +0.295 for +0.29 and -0.422 to -0.384 for
-0.38; fast: +0.153 to +0.177 for +0.20 and -0.290 to -0.261 for -0.27).
The clk_core insertion and skew grew against run 17, to 0.469 ns of skew
against the limit of 0.6 ns. The ECO stage's own timing places the growth
in round 1 (insertion 1.891 to 2.073 ns, skew 0.268 to 0.435 ns at the
slow corner), whose clock edits match run 17's. The cause was not traced.

5. Not run or open
==================

- A ``make signoff`` from an empty ``build/`` at one commit was not run
  (Section 1). The stages from synthesis to the clock tree were built at
  4db9804 and kept by content; the routed block at 392a50f.
- The ECO rounds add diodes beyond the 40 um rule (Section 2).
- The hand-off views of release 1.2 were not written.
- The kit's extra DRC decks and density are not run, as in run 17.
