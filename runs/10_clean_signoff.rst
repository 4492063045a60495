.. ======================================================================
.. 10_clean_signoff.rst : make signoff from a clean checkout
.. ======================================================================

====================================================
Run 10: make signoff from a clean checkout, in full
====================================================

``make signoff FLOW_CORES=8 JOBS=8 RECORD=--record`` ran in a fresh clone
of commit 0342571 (flow stage inputs as in 33faecd) with an empty build
folder and an empty HOME: synthesis to GDS, then one whole ``signoff
run`` and the own checks. The flow took 1 h 53 min (17:09 to 19:02), the
sign-off run about 45 min.

What changed before the run
===========================

The rtl check of run 08 paired 1,477 registers of the netlist with none
of the RTL. Its ``rtl/points.txt`` named, for instance, ``line[0][108]``
as only in the netlist and ``block_sum[1][*]`` as only in the RTL. The
flow's synthesis widens a register array whose ports all move together
(``opt_mem_widen``, seen in ``1_2_yosys.log``) before it maps it to flip-
flops, so the bits took other words' names (``u_chan_est.line`` became 4
words of 232 bits for 32 of 29 in ``mem.json``). ``flow/synth_memories.tcl``
maps every array to registers right after reading, and the names stay.
The rest of the differences were registers that synthesis merged because
the RTL held the same bit twice: sign copies of the sample-buffer,
delay-line and split-buffer write data, ``dl_wdata``'s write enable
(equal to ``phase``), ``tw_strobe`` (equal to ``rot_valid``) and bit 0
of the split read address (equal to bit 1 of the read count). Each is now
wiring after one register (specification, Section 8.1).

A trial of the rtl check on the synthesis of the changed RTL (out folder
``build/signoff-rtl-try3``) passed all 7 of its items in 1,078 s, with 15
of 42,742 compare points resting on random cycles.

The synthesis of the changed RTL would have given a core one row taller,
so the core now keeps its frozen size (``BBRX_FROZEN_CORE``)::

    Derived core 4304.16 x 1058.40 um; frozen core 4289.28 1054.62 um kept
      standard cells         89302     1528058.6 um2
      utilization            53.20 %

The kit's extra DRC decks are left out (``[decks] extra_rules = false``),
as sign-off leaves them out of a release for a block of over 10,000
cells; on run 08's layout two of their parts had not ended in 2 h 40 min.

Flow
====

::

    [INFO RSZ-0032] Inserted 482 hold buffers.
    Total          2748010        469550           17.09%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The antenna repair cleared every net this time (run 09 left one).

Sign-off
========

The whole run printed (times are cumulative seconds)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 58 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  placement    3 of 3 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 265 s
    PASS  crossings    15 of 15 items passed, 285 s
    PASS  antenna      1 of 1 items passed, 325 s
    PASS  parasitics   3 of 3 items passed, 416 s
    FAIL  electrical   15 of 19 items passed, 417 s
    FAIL  slack        34 of 36 items passed, 426 s
    PASS  corners      12 of 12 items passed, 448 s
    PASS  grid         7 of 7 items passed, 456 s
    FAIL  clocks       11 of 13 items passed, 682 s
    PASS  constrained  19 of 19 items passed, 715 s
    PASS  exceptions   3 of 3 items passed, 737 s
    PASS  sdc          22 of 22 items passed, 750 s
    PASS  power        5 of 5 items passed, 839 s
    PASS  gatesim      24 of 24 items passed, 871 s
    PASS  routing      6 of 6 items passed, 998 s
    PASS  macros       19 of 19 items passed, 1025 s
    OPEN  mutants      1 of 2 items passed, 1297 s
    PASS  ir           2 of 2 items passed, 1587 s
    PASS  lvs          13 of 13 items passed, 1697 s
    PASS  drc          3 of 3 items passed, 1779 s
    PASS  rtl          7 of 7 items passed, 2284 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 32 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bbrx (not signed off): 25 passed; failed: slack, clocks,
    electrical; open: mutants; not applicable: lock, frozen, rebuilt,
    levels, record

``lock`` was N/A because the clone had no lock folder beside it; the
same command in the working tree printed ``LOCK PASS``. The misses, each
the only one of its kind::

    fail hold/func/fast_1p32V_m40C: -0.004628 ns (at least 0),
         u_chan_est.weight_addr[7]$_DFFE_PN0P_/Q to u_weights.u_macro/A_ADDR[7];
         1 of 26492 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.004678 ns, the same path
    fail slew/func/typ_1p20V_25C: 194.78 ps (at most 150),
         u_reg_port.u_adc_side.response[13]$_DFFE_PP_/CLK; 2 of 13032 pins over
    fail capacitance/func/slow_1p08V_125C: 1 pins over;
         worst u_fft_dl.u_macro/A_DOUT[55] 73.36 fF (at most 64)
    (and the same in shift, and at the typical corner with 65.99 fF)

The own checks that ``make signoff`` runs after it::

    SCAN SHIFT PASSED   (6 chains, 2,172 or 2,171 flops, 13,030 on chains)
    FOUR-STATE PASS
    RESET PATHS PASSED
    ok   clk_core insertion           1.947 ns, limit 2.7, 10792 sinks
    ok   clk_core skew                0.335 ns (1.519 to 1.854, mean 1.728) outside groups, limit 0.6
    ok   clk_adc insertion            1.634 ns, limit 2.7, 2091 sinks
    ok   clk_adc skew                 0.389 ns (1.168 to 1.556, mean 1.460) outside groups, limit 0.5
    ok   offset adc_capture           +0.504 to +0.524 ns from the pin, written +0.490, 25 sinks
    FAIL offset sram_read             -0.773 to -0.406 ns from the mean, written -0.600, 9 sinks
    ok   hold buffers                 693 cells, 11316 um2, 0.63 % of 1807649 um2
    ok   offset sram_read             -0.496 to -0.250 ns from the mean, written -0.380, 9 sinks   (typical)

Diagnosis
=========

- The hold miss is one SRAM address pin at the fast corner, 4.6 ps short
  after sign-off's extraction; the flow's repair had kept 0.10 ns against
  its own estimate. The path has 7.7 ns of setup slack.
- The clock slew is one leaf net of the free clk_adc tree whose driver
  stands 800 um from its seven loads (x 1,460 against 2,125 to 2,258 um).
- The capacitance is one SRAM output with a 240 um wire to its only load.
- The nine SRAM read ports arrived 0.367 ns apart at the slow corner:
  u_weights, u_llr_hi and u_llr_lo at -0.77 ns, u_smp_buf0 and u_smp_buf1
  at -0.41 and -0.43 ns, the other four between -0.67 and -0.56 ns. No
  written value holds that spread within 0.15 ns.

Each is answered by an edit of the ECO stage (``flow/eco.tcl``, run 11).
