.. ======================================================================
.. 17_release_1_2.rst : Release 1.2 laid out from its RTL
.. ======================================================================

==================================================
Run 17: release 1.2 laid out by one make signoff
==================================================

Release 1.2 takes the detector floor of release 1.1 into the RTL and
mends four faults of the detector and the register port (design review,
E11 to E14). It was laid out from its RTL as a new run, since the changes
reach the detector's datapath, the plateau search and 74 clk_cfg flops,
which a functional ECO on release 1.1's database would have rebuilt in
large part. Run 17 is ``make signoff RECORD=1 FLOW_CORES=7 JOBS=8`` in a
fresh clone of 0ed91eb with an empty ``build/`` and an empty ``HOME``:
synthesis to GDS, the closure ECO stage, the record run, sign-off at the
release bars and the own checks, in one command at one commit.

Sign-off ends **SIGNOFF PASS** with 30 checks passed (lock, frozen,
rebuilt and levels not applicable), and every own check passes. Release
1.2 is signed off by this run.

1. What ran
===========

==========  ======================================================  ===========================
Commit      Command                                                 Result
==========  ======================================================  ===========================
1689abc     ``make signoff RECORD=1 FLOW_CORES=7 JOBS=8``, stopped  the planted floor fault no
            at placement (06:38 to 07:08 UTC)                       longer applied to the
                                                                    detector (sign-off
                                                                    ``faults``), so the run was
                                                                    begun again at the fix
0ed91eb     ``make signoff RECORD=1 FLOW_CORES=7 JOBS=8`` in a      GDS, closure ECO in 3
            fresh clone, empty ``build/`` and ``HOME``, 07:08 UTC   rounds, record passes,
            to about 14:10 UTC                                      SIGNOFF PASS, own checks
                                                                    pass
0ed91eb     ``make unit-image FLOW_CORES=1`` on the ECO database    ``runs/bbrx_units.png``
==========  ======================================================  ===========================

Before the layout the function checks ran on the sources: bench 17 of 17,
mutants 90.0% and 85.0% (27 of 30, 17 of 20), coverage 98.9% lines and
97.4% branches, ``faults`` 3 of 3, and ``.ci/run`` on a clone of 0ed91eb
passed.

2. Closure ECO stage
====================

The flow's routed block met setup (+0.395 ns at the slow corner) and
hold at every corner (+0.020, +0.010 and +0.007 ns), with 1, 3 and 9
endpoints under the 0.05 ns aim. The rounds then edited::

    ECO round 1 written: 18 edits, 16 cells added, 32 nets rerouted, 0 antenna rounds
    ECO round 2 written: 2 edits, 0 cells added, 2 nets rerouted, 0 antenna rounds
    ECO round 3 written: 2 edits, 2 cells added, 3 nets rerouted, 0 antenna rounds
    ECO done after 3 rounds of edits

Round 1 put delay cells at the hold endpoints, buffers at seven early
SRAM read clocks and moved the two late sample-buffer read clocks up one
buffer, as in run 13. Rounds 2 and 3 moved those two back to their tap
and buffered them.

3. Figures
==========

The table gives sign-off's figures and the own checks against release
1.0 (run 13).

==============================  ======================  ======================
Figure                          Run 13 (release 1.0)    Run 17 (release 1.2)
==============================  ======================  ======================
Setup, slow, func / shift       +0.408 / +17.09 ns      +0.395 / +17.54 ns
Hold, slow / typical / fast     +0.161 / +0.094 /       +0.146 / +0.085 /
                                +0.053 ns               +0.052 ns
Cell area                       1,808,193 um2           1,808,351 um2
Synthesized cells               180,559                 180,663
Power, typical, workload        170.9 mW                170.7 mW
IR drop                         0.102%                  0.131%
clk_core insertion, skew, slow  1.998, 0.383 ns         1.893, 0.297 ns
clk_adc insertion, skew, slow   1.681, 0.433 ns         1.627, 0.370 ns
adc_capture, slow (+0.49)       +0.504 to +0.524 ns     +0.463 to +0.509 ns
sram_read, slow (-0.60)         -0.661 to -0.548 ns     -0.636 to -0.584 ns
Hold buffers                    704 cells, 0.63%        724 cells, 0.65%
Scan chains                     2,172 or 2,171          2,169 or 2,168
Mutants                         27 of 30, 17 of 20      27 of 30, 17 of 20
Coverage                        98.7%, 97.3%            98.9%, 97.4%
rtl points on random cycles     14 of 42,742            75 of 42,872
==============================  ======================  ======================

Every scheduled offset lies within 0.15 ns of its written value at every
corner (typical: adc_capture +0.261 to +0.296 for +0.29, sram_read
-0.407 to -0.376 for -0.38; fast: +0.149 to +0.177 for +0.20, -0.280 to
-0.259 for -0.27). Scan shift passes through all six chains, the
four-state run passes and every reset path meets its bound.

4. Not run or open
==================

- The ``rtl`` check passes, but 75 of its points rest on 20,000 random
  cycles, most of them bits of the detector's new ``scale_difference``.
- The hand-off views of release 1.2 (``make handoff``,
  ``make handoff-checks``) were not written in this run. The views and
  figures of the integration notes are those of run 13.
- The kit's extra DRC decks and density are not run, as in run 13.
