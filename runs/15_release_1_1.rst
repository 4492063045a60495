.. ======================================================================
.. 15_release_1_1.rst : The functional ECO of release 1.1 built and judged
.. ======================================================================

=====================================================================
Run 15: release 1.1 built by make signoff-floor, sign-off open on rtl
=====================================================================

Run 15 is ``make signoff-floor RECORD=1 FLOW_CORES=8 JOBS=12`` in one
clone with an empty ``HOME``. It built release 1.0's closure ECO stage and
the whole functional ECO of release 1.1 (patched synthesis, splice, closure
rounds, final report and GDS) without a step by hand, and judged the result
at the release bars. Sign-off ends **SIGNOFF FAIL** with 30 checks passed
and one failed, ``rtl``, and every own check passes. The ``rtl`` failure
comes from registers that release 1.0's synthesis merged or recoded
(Section 4). Release 1.1 is therefore **not signed off** by this run.

1. What ran
===========

=========  ==========================================================  ===========================
Commit     Command                                                     Result
=========  ==========================================================  ===========================
27f983a    ``make signoff-floor RECORD=1 FLOW_CORES=8 JOBS=12``        release 1.0's closure stage
           (run 15a), 16:16 to 19:59 UTC                               and the functional ECO to
                                                                       GDS; record run stopped
                                                                       with an error on two goals
0c47b08    the same command in the same clone (run 15b), 19:59 to      every stage kept; record
           21:22 UTC                                                   passes; SIGNOFF FAIL on rtl;
                                                                       own checks pass
27f983a    ``make signoff`` (release 1.0) in a second clone, with      SIGNOFF PASS bbrx, 30
           copies of run 15a's release 1.0 stages, ``FLOW_CORES=4      passed; own checks pass
           JOBS=4``
0c47b08    ``make -j3 handoff-floor FLOW_CORES=1``, then               views of release 1.1
           ``make -j3 handoff-checks-floor FLOW_CORES=1``              written; both checks pass
f8af2dc    ``signoff run signoff/bbrx_floor.toml --only rtl`` on run   Section 4
           15's database
=========  ==========================================================  ===========================

The clone was made at b8d0e8d for run 14, whose ``make signoff-floor``
built release 1.0 to the flow's final GDS there. Its stages were kept by
the digest of their inputs (``flow/stage_keep.py``), which no commit since
has changed. Release 1.0's closure ECO stage had no GDS in that build, so
run 15a built it again. It repeated run 13's rounds edit for edit::

    ECO round 1 written: 21 edits, 19 cells added, 38 nets rerouted, 1 antenna rounds
    ECO round 2 written: 2 edits, 0 cells added, 2 nets rerouted, 0 antenna rounds
    ECO round 3 written: 2 edits, 2 cells added, 3 nets rerouted, 1 antenna rounds

Run 15a's record run had no ``frozen`` check, and the goals
``cells_moved`` and ``cells_added`` of ``signoff/bbrx_floor.toml`` had no
figure, so the record ended with an error; the release sign-off that
followed was stopped after 14 minutes, since the fix needed a commit of
its own. 0c47b08 adds ``frozen`` to the
record run of ``make signoff-floor`` (``eco/floor.mk``) and changes no
stage's input. Run 15b therefore kept every stage and ran the record, the
release sign-off and the own checks. The record of run 15 thus comes from
two commands in one clone, and release 1.0's flow stages in it were built
at b8d0e8d. No single command from an empty ``build/`` at one commit has
made release 1.1 (``doc/design_review.rst``, F2).

Times: release 1.0's closure stage 2 h 08 min, patched synthesis 6 min,
splice 41 min, closure rounds 3 min, final report and GDS 13 min (run
15a); record 23 min, release sign-off 52 min, own checks 8 min (run 15b).
The second clone's release 1.0 sign-off shared the machine during the
splice and the release sign-off, so those times are not those of a run
alone.

2. The functional ECO
=====================

The splice of 27f983a (``eco/floor_splice.tcl``) logged::

    FLOOR cells: 227 gates and 16 scan flops created
    FLOOR placement: 227 gates at their registers, 16 new registers at their loads
    FLOOR placed 243 cells, at most 64.0 um from their first places
    FLOOR scan: chain lengths 2175 2175 2174 2174 2174 2174
    FLOOR fanout: eco_floor_net_178 drives 16 loads, now through 2 buffers
    FLOOR fanout: eco_floor_net_274 drives 16 loads, now through 2 buffers
    FLOOR fanout: eco_floor_net_310 drives 14 loads, now through 2 buffers
    FLOOR repeaters: 107 buffers in 31 chains
    FLOOR written: 362 cells added, 59 removed, 532 nets rerouted, 1 antenna rounds

Six leaf nets that already drove eight loads each passed one load to a new
buffer (E2), and the three new nets above were split (E7). Twelve of the 16
new flops were more than 30 um from their clock leaf's buffer and were
moved beside it (E8). The longest repeater chains, six buffers each over
1.8 to 2.1 mm, carry the held bus from the clk_cfg copy of FLOOR to its
clk_adc copy and the channel signals between reg_port and the detector (E4).

The first analysis of the closure rounds (``eco/floor_rounds.sh``, round 3
being the spliced database) found nothing to edit at any corner::

    ECO slow    setup +0.408 ns, hold +0.161 ns, 0 endpoints under 0.050 ns of hold
    ECO slow    0 slew and 0 capacitance violators, 0 clock sinks over 0.135 ns
    ECO typical setup +2.161 ns, hold +0.094 ns, 0 endpoints under 0.050 ns of hold
    ECO typical 0 slew and 0 capacitance violators, 0 clock sinks over 0.135 ns
    ECO fast    setup +2.792 ns, hold +0.052 ns, 0 endpoints under 0.050 ns of hold
    ECO fast    0 slew and 0 capacitance violators, 0 clock sinks over 0.135 ns
    ECO no edit in round 4

So the closure rounds added no cell. The clock-slew round, which would
have split a leaf and added a clock buffer that ``[frozen]`` does not
except, did not run.

.. image:: bbrx_floor_cells.png

The picture (``make floor-image``, ``eco/floor_image.py``, from run 15's
final DEF) shows the new cells over the block: the clk_cfg copy of FLOOR
with the read-back cone under the north pin gap in reg_port, the clk_adc
copy and the comparison at the detector in the west, and the repeater
chains between them.

3. Sign-off and own checks
==========================

Run 15b's release sign-off of ``signoff/bbrx_floor.toml``::

    SIGNOFF FAIL bbrx_floor (not signed off): 30 passed; failed: rtl; not applicable: lock, rebuilt, levels

Every other check passed, among them ``frozen`` 7 of 7 (ports, pins, pin
order, outline, placement and clock tree unchanged but for the listed
exceptions, and no exception unused), ``equiv`` 6 of 6 against the patched
synthesis, ``bench`` 17 of 17, ``mutants``, ``coverage``, ``crossings`` 16
of 16, ``clocks`` 13 of 13, ``electrical`` 19 of 19, ``slack`` 36 of 36,
``drc`` 3 of 3, ``lvs`` 13 of 13, ``goals`` 9 of 9 and ``record`` 18 of 18.
The record run of run 15b passed its 12 checks and wrote the 16 rows of
``bbrx_floor`` in ``runs/signoff.csv``.

The own checks on the ECO's database (``make floor-own-checks``) passed:
scan shift through all six chains (2,175, 2,175, 2,174, 2,174, 2,174 and
2,174 flops, 13,046 scan flops, 8,764 or 8,765 cycles compared a chain),
the four-state simulation, the clock report at three corners and the reset
paths.

The table sets the figures of release 1.1 (run 15) beside those of release
1.0 (run 13).

=========================================  ====================  ====================
Figure                                     Release 1.0, run 13   Release 1.1, run 15
=========================================  ====================  ====================
Cells of release 1.0 moved (goal 0)        -                     0
Cells added (goal 400)                     -                     362
Cells removed                              -                     59
Nets rerouted (sign-off ``frozen``)        -                     751 (532 by the
                                                                 splice's count)
Setup, slow corner, func                   +0.408 ns             +0.408 ns
Hold, slow / typical / fast, func          +0.161 / +0.094 /     +0.161 / +0.094 /
                                           +0.053 ns             +0.052 ns
Setup and hold, shift, slow                +17.09 ns, +0.161 ns  +17.07 ns, +0.161 ns
clk_core insertion / skew, slow            1.998 / 0.383 ns      2.007 / 0.383 ns
clk_adc insertion / skew, slow             1.681 / 0.433 ns      1.704 / 0.450 ns
clk_adc insertion / skew, fast             0.749 / 0.206 ns      0.758 / 0.213 ns
clk_cfg insertion, slow; sinks             0.660 ns; 165         0.667 ns; 173
clk_adc sinks                              2,091                 2,099
Offset adc_capture, slow (written +0.49)   +0.504 to +0.524 ns   +0.507 to +0.527 ns
Offset sram_read, slow (written -0.60)     -0.661 to -0.548 ns   -0.662 to -0.548 ns
Hold buffers                               704 cells, 0.63%      704 cells, 0.63%
Static IR drop, each rail                  0.102%                0.102%
Power (sign-off workload)                  170.9 mW              171.0 mW
Scan flops; chain lengths                  13,030; 2,172 or      13,046; 2,175 or
                                           2,171                 2,174
Cell area                                  1,808,193 um2         1,812,166 um2
Bench; mutants; coverage                   17 of 17; 27 of 30,   17 of 17 (patched);
                                           17 of 20; 98.7% and   27 of 30, 17 of 20;
                                           97.3%                 99.0% and 97.5%
DRC, LVS                                   pass                  pass
Sign-off                                   SIGNOFF PASS (30)     SIGNOFF FAIL: rtl
=========================================  ====================  ====================

The hand-off views of release 1.1 (``make handoff-floor``,
``build/handoff-floor``) were written from run 15's database, and ``make
handoff-checks-floor`` passed: every port slack within 1 ps of the block's
at both modes and corners read back, and all 48 compared edges of the twelve
models at least as pessimistic as the flat block.

4. The rtl failure
==================

::

    FAIL  rtl          5 of 6 items passed, 2643 s
            fail registers: 6 of 13586 registers' next states differ from the RTL: u_chan_est.scale6[0], ... and 1 more
            note: 24 registers of the RTL have no partner: u_demapper.level_re[4][4], ... and 19 more

The six registers are ``u_chan_est.scale6[5:0]``. Against release 1.0's
run of the same check at 27f983a (which passed with 14 points on random
cycles), ten more RTL registers have no partner: ``log_denominator5[6]``
of chan_est, which feeds scale6, and ``product_low[1]`` to ``[9]`` of
pilot_track. Neither synthesized netlist has a register of those names:
release 1.0's synthesis merged bit 6 of log_denominator5 with an equal
register of bit 7 and did not keep the low bits of product_low as
registers of their own. chan_est and pilot_track are the same in both RTLs,
and the ECO does not touch their cells, so the difference lies in how the
check matches registers on the patched RTL, which also left 147 points
undecided where release 1.0's left 14. f8af2dc lists the ten registers as
retimed in ``signoff/bbrx_floor.toml``, as the check's documentation asks
where synthesis moved registers. The result of that check alone on run
15's database follows.

``signoff run signoff/bbrx_floor.toml --only rtl -j 3`` at f8af2dc on run
15's database (21:14 to 21:37 UTC)::

    PASS  rtl          7 of 7 items passed, 1407 s
            note: behind [[retimed]], and never changed in the random cycles: u_chan_est.scale6[3], u_chan_est.scale6[4], u_chan_est.scale6[5]
            note: not a full proof: 153 of 42971 compare points rest on 20000 random cycles (u_adc_front.u_detector.early_step0[4], ... and 150 more)

This is the check alone and not a release sign-off. It leaves two
weaknesses. Bits 5 to 3 of scale6 never changed in the random cycles, so
their comparison with the RTL shows little; the bench, which runs the same
chan_est cells as release 1.0, covers them. And 153 points rest on random
cycles, where release 1.0's check left 14; among them are detector
registers that the patch changes, which ``equiv`` proves against the
patched synthesis (6 of 6).

5. Still open
=============

- Release 1.1 has no SIGNOFF PASS: run 15 failed ``rtl``. With f8af2dc
  the check passes alone, but a whole ``make signoff-floor`` at f8af2dc or
  later has not run.
- The two weaknesses of the ``rtl`` check in Section 4.
- F2: the run must come from one command at one commit from an empty
  ``build/``. Run 15 took two commands in a clone whose release 1.0 stages
  were built at b8d0e8d.
