.. ======================================================================
.. 14_release_1_1_trial.rst : Release 1.0 rebuilt, trial of release 1.1
.. ======================================================================

====================================================================
Run 14: release 1.0 rebuilt, and a trial of the release 1.1 ECO
====================================================================

Run 14 was meant as the record of release 1.1: one ``make signoff-floor``
from a clean checkout. It did not get there. It rebuilt release 1.0 and
its closure ECO stage from an empty ``build/``, and a trial beside it ran
the functional ECO on a routed release 1.0 database and found four faults
of the splice. Three are fixed since, and the fix of the fourth has still
to be judged by sign-off. No sign-off of release 1.1 has
been run, and no figure of release 1.1 in the documents comes from a
sign-off run.

1. What ran
===========

==========  ==========================================================  ==========
Commit      Command                                                     Result
==========  ==========================================================  ==========
b8d0e8d     ``make signoff-floor RECORD=1 FLOW_CORES=8 JOBS=8`` in a    release 1.0 GDS after
            fresh clone with an empty ``build/`` and ``HOME``           2 h 48 min; closure
                                                                        rounds 1 and 2 as run 13
f967dd9     trial clone, ``make eco FLOW_CORES=7``, stopped after the   flow's final database
            flow's final database (before the closure ECO stage)       after 2 h 46 min
349a2d3     trial splice (``eco/floor_splice.tcl`` by hand through      356 cells added, routed
            the flow's ``run`` target, 4 to 6 threads) on that          clean
            database, and ``signoff run --only`` on its result
002dfe7     the same splice stopped after placement                     fanout fix seen working
9756e43     the same splice stopped after placement                     flops beside their leaves
==========  ==========================================================  ==========

The trial splice ran the script of 349a2d3 without that commit's
exemption of cut scan links from repeaters, which was added while it ran;
the splice stopped after placement shows that the exemption changes
nothing on this database (the two cut links are 17 and 93 um long). The
two clones shared the machine, at times with more threads than its 15
cores (three trial splices were left running at once for an hour), so
their times are not those of a run alone. The release 1.0 build of the
first clone repeated run 13's closure ECO stage edit for edit::

    ECO round 1 written: 21 edits, 19 cells added, 38 nets rerouted, 1 antenna rounds
    ECO round 2 written: 2 edits, 0 cells added, 2 nets rerouted, 0 antenna rounds

The functional ECO of b8d0e8d stops at the first fault below, so that
clone's ``make`` cannot end in sign-off at that commit.

2. Trial splice
===============

The patched synthesis gives the cones of the 16 new and 9 changed
registers: 227 gates and 128 leaf nets (``eco/floor_cones.py``). The
splice of 349a2d3 on the trial database logged::

    FLOOR cells: 227 gates and 16 scan flops created
    FLOOR placed 243 cells, at most 64.0 um from their first places
    FLOOR scan: chain lengths 2180 2172 2172 2180 2171 2171 before balancing, flows 5 2 0 6 3 along the links
    FLOOR scan: chain lengths 2175 2175 2174 2174 2174 2174
    FLOOR repeaters: 107 buffers in 31 chains
    FLOOR written: 356 cells added, 59 removed, 527 nets rerouted, 1 antenna rounds

Detailed routing ended with no violation, and again after the one round
of antenna repair. The clk_cfg flops took leaves 12 to 55 um from their
drivers, and the clk_adc flops leaves 66 to 156 um away. Six nets at the
fanout limit each moved one load behind a new buffer. The longest repeater
chains, six buffers each, carry the held bus from the clk_cfg copy at
reg_port to the clk_adc copy beside ``scale_loud``, about 2 mm.

Faults of the splice that the trial found, in order:

1. The repeater pass read a membership test as a command and stopped
   (fixed in 349a2d3).
2. A gate shared by the read-back (clk_cfg) and the clk_adc capture
   counted the registers of both clocks, so the clk_cfg copy landed halfway
   between reg_port and the detector, 620 to 740 um from every clk_cfg and
   reset leaf of its siblings (fixed in 349a2d3; design review E4).
3. Three nets of the new read-back cone drive 16, 16 and 14 loads
   (fixed in 002dfe7, design review E7; the splice stopped after
   placement then split them over six buffers, and no new driver had more
   than eight loads).
4. A clk_adc leaf that took new flops exceeds the clock slew limit at the
   typical corner (design review E8). Since 9756e43 a new flop more than 30 um from its leaf's buffer moves beside it; the
   splice stopped after placement then put every new flop 7 to 46 um from
   its leaf's buffer (before: up to 156 um). Whether that brings the slew
   under the limit is open until sign-off runs on the ECO's database.

3. Sign-off checks on the trial database
========================================

``signoff run signoff/bbrx_floor.toml --only electrical,slack,clocks
-D stage=test_1 -j 4`` on the spliced database, before any closure
round, and then ``--only crossings,equiv,structure,antenna,placement``. The trial
database is the flow's final one, without the closure
ECO stage of release 1.0, so misses that stage mends in release 1.0 are
present too.

============  =========  ========================================================
Check         Items      Failing items
============  =========  ========================================================
electrical    9 of 19    fanout of the three new nets (fault 3), all corners and
                         modes; capacitance at ``u_fft_dl.u_macro/A_DOUT[55]``,
                         73.36 fF against 64 (slow), which release 1.0's closure
                         stage buffers
slack         34 of 36   hold at the fast corner, -0.005 ns at
                         ``u_weights.u_macro/A_ADDR[7]`` in func and shift, which
                         release 1.0's closure stage mends; setup +0.408 ns
clocks        11 of 13   slew 198.82 ps against 150 at the typical corner,
                         ``u_reg_port.u_adc_side.response[13]`` CLK, 2 of 13,048
                         pins, in func and shift (fault 4)
equiv         6 of 6     none: the spliced netlist equals the patched synthesis
                         (with scan_en and test_mode at 0)
crossings     16 of 16   none, the new qualified crossing of FLOOR included
structure     7 of 7     none
placement     3 of 3     none
antenna       1 of 1     none
============  =========  ========================================================

The other checks of sign-off were not run on the trial database.

4. Bench of the patched copy
============================

In the trial clone, on the patched copy that ``make floor-src`` writes:
the bench at f967dd9, mutants and coverage at 5e242b1. The patches are the
same at both commits.

==========================  ===================================================
Command                     Result
==========================  ===================================================
``make floor-bench``        bench 17 of 17 items, design 14 of 14
``make floor-mutants``      PASS: 90.0% of all mutants and 85.0% of control
                            mutants killed by the design's own bench (bars of
                            the locked limits: 26 of 30 and 14 of 20)
``make floor-coverage``     PASS: 99.0% of lines and 97.5% of branches
==========================  ===================================================

CI of 6446ccd on a clean clone with an empty ``HOME`` ran the bench of
release 1.0 and of the patched copy side by side (both 17 of 17) and
ended with exit 0.

5. Open
=======

- Release 1.1 has no sign-off run: the single ``make signoff-floor`` of
  design review F2, and with it the frozen table, the ``cells_added``
  goal, DRC, LVS and the own checks on the ECO's database, are still to
  run.
- Fault 4: the move of new flops to their leaves' buffers is not yet
  judged by sign-off ``clocks``.
- The hand-off views of release 1.1 are not written.
