.. ======================================================================
.. 04_route_trial.rst : Routing trial without scan, and a sign-off trial
.. ======================================================================

=============================================
Run 04: routing trial and sign-off trial
=============================================

To learn early what routing and sign-off make of the full design, the flow
of commit 76a0605 (no scan, the stock clock tree with clusters of eight,
the functional SDC of that commit, which still timed through clear arcs)
was run from synthesis to GDS in a separate work folder with ``make route``
and ``make final`` on 6 cores. The sign-off command was then run on that
database with every check but coverage, mutants, frozen, rebuilt, levels,
faults and record. This is a trial. Scan, the skew schedule and the
designed clock trees were not in it, so it says nothing about those.

The following table gives the flow's own figures (slow corner for setup,
the flow's hold corner for hold).

=======================  ==========  ============  ==========  ==========
Stage                    Setup WNS   Hold WNS      Clock skew  Cells
=======================  ==========  ============  ==========  ==========
Clock tree, repaired     +0.152      -2.654        1.52 ns     107,282
Global route             +0.022      +0.041        1.44 ns     108,877
Final                    +0.591      -0.287        1.24 ns     108,897
=======================  ==========  ============  ==========  ==========

Detailed routing converged in 42 minutes to 0 violations, with 0 antenna
violations after one repair round and 2.79 m of wire. The whole run, from
synthesis to GDS, took 76 minutes. The clock-tree stage inserted 1,501 hold
buffers, under 1% of the cell area. Global routing had no overflow. The
picture is ``bbrx_routed_trial.png``.

The sign-off trial passed lock, design, bench, gatesim (22 runs on both
netlists), size, equiv, placement, macros, grid, routing, antenna, power,
ir, parasitics, corners, clocks, sdc and constrained. These lines are from
its report.

::

    FAIL  slack        27 of 33 items passed
      hold/func/slow_1p08V_125C: -0.2569 ns, u_adc_front.buf_wdata[0] to
        u_smp_buf0.u_macro/A_DIN[0]; 36 of 13464 endpoints miss
      hold/func/fast_1p32V_m40C: -0.094817 ns, u_adc_front.buf_wdata[7] to
        u_smp_buf1.u_macro/A_DIN[7]; 42 of 13464 endpoints miss
      hold/shift/slow_1p08V_125C: -2.1299 ns, u_reg_port.u_cfg_core.own_flag
        to u_reg_port.u_core_cfg.u_partner_flag.meta; 194 endpoints miss
    FAIL  electrical   capacitance: u_fft_dl.u_macro/A_DOUT[49] 70.74 fF
      (at most 64)
    FAIL  exceptions   2 of 31 exceptions match no path: the scan_out
      bounds of the functional SDC, which has no chains to time here

Setup is met in both modes at all three corners. The hold misses in func
are the sample buffers' data and address pins on clk_adc, whose hold
requirement the flow's single hold corner did not repair. In shift, all
three trees carry one clock, so the functional crossings between them
become paths of one clock, and the skew between the trees (built
separately) breaks hold. Structure and crossings failed only where this
trial lacks scan (the lockup-latch entry matches nothing, and the
shift-mode crossings of the functional inputs are listed for the scan
database). The IR check fed the grid over all its TopMetal1 pins, not at
the chip's TopMetal2 crossings (``scripts/feed_points.tcl``), so its figure
is not the specification's case. DRC and LVS were still running when this
record was written.

What follows for the designed flow: repair hold at every corner with the
SRAM pins' requirement, balance the three trees against each other for
shift (or time shift with scan flops, whose D input the scan enable
deselects), buffer the delay-line macro's output, and give sign-off the
real feed points.
