.. ======================================================================
.. 12_eco_rounds.rst : ECO stage in rounds, trial on run 10's block
.. ======================================================================

===================================================
Run 12: ECO stage in rounds, on the block of run 10
===================================================

Run 11's ECO stage reported -0.23 ns of hold at
``u_weights.u_macro/A_ADDR[7]``, where sign-off passed the same endpoint.
Its seven edits were also written for the cell and net names of run 10,
so they held only for that one build. This run found the cause of the
disagreement, rewrote the stage so that it picks its edits from a view
equal to sign-off's, and tried the new stage on the routed block of run
10 (``build/flow`` of the work tree, base variant, digests valid), the
block that a rebuild of the same commit gives.

Cause of the disagreement
=========================

Four OpenROAD sessions timed the endpoint on run 11's ECO database. Each
read the same libraries. The table gives the hold slack in ns.

==============================================  ===========  ===========
Session                                         Slow         Fast
==============================================  ===========  ===========
As the ECO stage: both flow corners, the        -0.228       -0.119
flow's written SDC, ``extract_parasitics``
in the session
The same with ``define_process_corner`` first   -0.228       -0.119
Both flow corners, sign-off's SPEF of each      +0.387       +0.071
corner read with ``read_spef -corner``
Fast corner alone, sign-off's SPEF, the         -            +0.071
project's constraints, as sign-off
==============================================  ===========  ===========

Two corners in one session were not the cause: with sign-off's SPEF
they gave sign-off's figure. The extraction in the session was. Its
values stay in the database and never reach the timer, which then sees
pin capacitance alone (0.019 pF on the clk_core input net against
0.082 pF with the SPEF)::

    0.019    0.023    0.010    0.010 ^ clk_core (in)             in-session extraction
    0.082    0.065    0.049    0.049 ^ clk_core (in)             sign-off's SPEF

Without wire delay the data path into the SRAM shrank more than the clock
paths of buf_16 stages, and the slow corner's SRAM hold time (0.763 ns at
the small slew) exceeded it.

The stage now times the block at each corner in a session of its own
(``flow/eco_analysis.tcl``). It extracts with the kit's rules and cut
resistances, scales the capacitance by 1.12 (slow) or 0.88 (fast) as
sign-off does, writes a SPEF file and reads it back, and reads the
project's constraints. On run 11's database its figures equal sign-off's:
setup +0.408 ns and hold +0.090 ns at the slow corner, hold +0.021 ns at
the fast corner, and the sram_read offsets -0.679 to -0.462 ns (slow),
-0.435 to -0.298 ns (typical) and -0.301 to -0.210 ns (fast), as the
clock report of run 11 gave them. The endpoint itself reads +0.387 ns
(slow) and +0.071 ns (fast), as sign-off does.

Rounds
======

Each round lists what lies outside the aims of specification Section
8.7 and edits it (``flow/eco.tcl``). The trial ran in two parts. The
first part's round 1 used an offset aim of 0.08 ns and did not let a late
sink climb past the pad buffer of its branch. Its findings also missed
the one capacitance miss, because the timer's report was captured with a
command that evaluates only its first argument. After round 1 the aim
went to 0.06 ns, a sink may climb onto its branch's tap of the trunk, and
the capture was mended. The second part started from round 1's database.
Its lines::

    ECO hold u_weights.u_macro/A_ADDR[7]: 0.0547 ns short, setup slack 1.000 ns, sg13g2_dlygate4sd1_1
    ECO offset u_weights.u_macro/B_CLK: errors -0.173 -0.115 -0.071 ns, sg13g2_buf_4, expected within 0.022
    ECO clock slew clknet_4_15__leaf_u_clk_adc_free_clock: 1 sinks over, reach 870 um, 7 far loads from a buffer at 1842.4 850.8
    ECO round 1 written: 18 edits, 16 cells added, 33 nets rerouted, 1 antenna rounds
    ECO offset u_smp_buf0.u_macro/B_CLK: +0.134 ns late at the slow corner, moved from
        u_clk_pad_u_clk_core_trunk_l3_0_1_clock_0_clock to u_clk_core_trunk_l3_0_1_clock
    ECO capacitance u_fft_dl.u_macro/A_DOUT[55]: buffer beside the driver for 1 loads
    ECO offset u_smp_buf0.u_macro/B_CLK: errors -0.092 -0.059 -0.032 ns, sg13g2_buf_16, expected within 0.040
    ECO no edit in round 3
    ECO done after 2 rounds of edits

Round 1 put 11 delay cells at the hold endpoints under 0.05 ns (eight
of them on ``u_llr_lo`` write data), buffers at three early SRAM read
clocks, moved two late ones up, and split both clk_adc leaf nets over
the slew aim. Round 2 (the second part's first) buffered two early read
clocks, moved the two sample buffers' read clocks onto their tap and
buffered the SRAM output over its capacitance limit. Round 3 buffered
those two read clocks again, and the next findings needed no edit.
The second part took 35 minutes for four timing rounds and two rounds
of edits, at 8 threads for the edits and three sessions of 4 threads for
the timing, on a machine shared with the clean run's flow.

Before and after, as the stage's own timing gives them (slow corner
unless stated):

=========================================  ==============  ==============
Figure                                     Run 10 block    After round 3
=========================================  ==============  ==============
Hold, fast                                 -0.005 ns       +0.052 ns
Hold, typical                              +0.055 ns       +0.094 ns
Setup                                      +0.408 ns       +0.408 ns
Register clock sinks over 0.135 ns (typ.)  2               0
Capacitance misses                         1               0
sram_read, slow (written -0.60)            -0.773..-0.406  -0.662..-0.548
sram_read, typical (written -0.38)         -0.496..-0.250  -0.425..-0.348
sram_read, fast (written -0.27)            -0.341..-0.165  -0.292..-0.237
clk_core skew outside groups               -               0.383 ns
clk_adc skew                               -               0.433 ns
=========================================  ==============  ==============

Every sram_read sink then lies within 0.062 ns of its written value at
every corner, against 0.138 ns in run 11. ``u_bitload``'s read clock
stays 0.062 ns early, since no cell's delays bring it nearer at all three
corners. clk_adc skew rose from 0.415 ns (run 11) to 0.433 ns, because
the split of ``clknet_4_14`` now takes four far loads instead of three,
and stays under its 0.5 ns.

Not done in this run: the flow's final report, the GDS and sign-off on
the trial database. The clean run that follows (run 13) builds the stage
from the flow's own results and runs sign-off on it.
