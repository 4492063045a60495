.. ======================================================================
.. 07_clock_trunk.rst : Designed clk_core trunk and branch balance
.. ======================================================================

===========================================
Run 07: clk_core trunk and branch balance
===========================================

The stock tree of run 05 missed the clk_core limits at the slow corner
(2.850 ns insertion, 0.882 ns skew). Two trees were built on the
scan-inserted placement of the RTL with the reg_port change of commit
5974807, each by a script that runs the tree hooks and the tree builder
without timing repair (4 threads), and measured by ``make clock-report``
with placement parasitics, one corner a session.

Trial A: trunk in short segments
================================

``flow/clock_trunk.tcl`` drops from the clk_core pin to the centre of the
logic band and splits three times along it, so that eight taps sit at the
centres of eight equal columns behind the same wire and buffers. Every
clk_core sink moves to the tap of its column and the tree builder builds
below the taps only (``-clk_nets``). With arms cut into 268 um segments of
``sg13g2_buf_16`` (27 buffers) the taps were balanced, but the trunk alone
took 1.54 to 1.59 ns at the slow corner.

::

    [INFO FLW-0970] clk_core trunk: 27 buffers, 8 taps, segment 268 um,
                    sinks a tap 296 1066 1668 1544 2030 2014 1473 703.

The mean arrival below each tap then ranged from 2.27 ns (296 sinks) to
2.50 ns (2,014 sinks), and the write ports of the SRAMs arrived 0.6 ns
early because the tree builder balances macro pins against the macros'
own clock paths. clk_adc, now listed by name, lost the balance between
its free sinks and the 1,290 behind the detector's clock gate (1.290 ns
of skew).

Trial B: long segments, balanced branches
=========================================

Three changes followed from those figures. Arms are cut into segments of
at most 560 um (536, 536 and 268 um, 17 buffers). The tree builder gets
``-no_insertion_delay``, since a macro's timing arcs start at its clock
pin. clk_adc is split at its pin into a free branch behind one buffer and
the gated branch, and after the tree every branch of a clock whose sinks
arrive earlier on average than the latest branch gets ``sg13g2_buf_4``
stages at its root (``bbrx_balance_branches``).

::

    [INFO FLW-0970] clk_core trunk: 17 buffers, 8 taps, drop 1 segments,
                    arms in segments of 536 536 268 um, ...
    [INFO FLW-0972] clk_core u_clk_core_trunk_l3_0_1_clock: mean 1.916 to 2.066 ns
                    at the slow corner, target 2.104, 1 pads.
    [INFO FLW-0972] clk_adc u_adc_front.u_detector.line_clk: mean 1.475 to 1.893 ns
                    at the slow corner, target 1.840, 4 pads.

The following table compares the slow corner. Insertion is the latest
late arrival; skew is read on late arrivals here, to compare with run 05.

==============================  ========  ========  ========  ======
Figure (slow corner)            Run 05    Trial A   Trial B   Limit
==============================  ========  ========  ========  ======
clk_core insertion (ns)         2.850     2.586     2.291     2.7
clk_core skew (ns)              0.882     0.711     0.412     0.6
clk_adc insertion (ns)          1.897     2.252     2.008     2.7
clk_adc skew (ns)               0.284     1.290     0.291     0.5
==============================  ========  ========  ========  ======

The clock report now reads skew and offsets midway between early and
late arrival, as sign-off's mean arrival does, and the insertion delay on
the late arrival. Trial B then read as follows.

==============================  ==============  ==============  ==============
Figure                          Slow            Typical         Fast
==============================  ==============  ==============  ==============
clk_core insertion (ns)         2.291           1.673           1.313
clk_core skew (ns)              0.392           0.311           0.267
clk_adc insertion (ns)          2.008           1.502           1.204
clk_adc skew (ns)               0.277           0.235           0.254
adc_capture after the pin (ns)  +0.45 to +0.55  +0.26 to +0.35  +0.17 to +0.24
sram_read from the mean (ns)    -0.74 to -0.66  -0.50 to -0.42  -0.37 to -0.28
==============================  ==============  ==============  ==============

Every figure was within its limit and every offset within 0.15 ns of its
written value. The sram_read sinks were placed against the late arrival,
0.1 ns earlier than meant; the groups are now built on the midway
arrival as well. Trial B is the tree of the flow from commit 52b93f2.
These figures rest on placement parasitics and are not sign-off figures.
