.. ======================================================================
.. 01_first_synthesis.rst : First full synthesis and the choice of WL
.. ======================================================================

========================================
Run 01: first synthesis and word length
========================================

The first synthesis of the full RTL (every unit, nine SRAM wrappers) was
run with the project's flow settings (``make synth``, slang front end,
``ABC_AREA = 1``) at WL 12 and at WL 11, on the units of commit 9bba451
with the top-level parameter set through the ``BBRX_WL`` define, which was
added to the top level just after that commit. The counts below are
from ``synth_stat.txt``. Logic cells exclude the ABC buffers, which the
flow removes before the floorplan, and the two tie cells.

The following table gives the two syntheses.

======  ===========  =======  ==========  ======  =================  ================
WL      All cells    Buffers  Logic       Flops   Logic area (um2)   Macro area (um2)
======  ===========  =======  ==========  ======  =================  ================
12      182,398      92,377   90,010      13,001  1,338,293          877,800
11      171,514      86,921   84,582      12,573  1,273,370          877,800
======  ===========  =======  ==========  ======  =================  ================

The plan assumed about 32,000 cells. The unit estimates were low by a
factor of two to four, most of all for the arithmetic units (a 12 by 12
multiplier is about 900 cells in this kit) and for the pipeline registers
that one bin a cycle at 8.333 ns needs. Unit syntheses at WL 12 gave
fft128 14,536, rfft_split 4,526, adc_front 5,168, chan_est 12,442,
equalizer 9,875, demapper 10,187, dd_update 9,246, pilot_track 7,200,
llr_out 2,692, reg_port 1,102 and smp_cdc 159 cells.

WL was set to 11, the value nearest the planned count, as the
architecture prescribes. WL alone cannot reach 32,000, so the planned size
was corrected in the specification (Section 8.1). The synthesized logic
stays under the sign-off ceiling of 1.5 times the locked 64,000 cells.

Not checked in this run: timing, and any unit's share of the count in the
flat netlist.
