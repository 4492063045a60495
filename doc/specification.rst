.. ======================================================================
.. specification.rst : Newbridge-BBRX block specification
.. ======================================================================

==========================================
Newbridge-BBRX receive baseband, datasheet
==========================================

1. Overview
===========

Newbridge-BBRX is the DCO-OFDM Li-Fi receive baseband of the optical
access-point chip. It captures two 12-bit real samples per clk_adc cycle on
its west edge, finds each frame by its synchronization symbol, transforms
every 288-sample symbol with a 256-point real FFT, equalizes the 127 used
bins against a least-squares channel estimate with MMSE weights, tracks
common phase and sampling-clock offset from eight pilots, and delivers 5-bit
max-log LLRs to the LDPC decoder on its east edge. A register port on
clk_cfg configures it, and a 16-bit timing word steers the clock generator.

The block is one flat partition in IHP SG13G2 with nine kit SRAMs, clocked
at 120 MHz. Ports, registers and everything seen at them are specified in
the interface document (``interface.rst``). This document gives the
internal organization, the number formats, the cycle budgets and the
physical plan.

The following table lists the main figures.

=================================  ===========================================
Item                               Value
=================================  ===========================================
Sample rate                        240 MS/s, two samples per clk_adc cycle
Symbol                             256 samples plus 32-sample cyclic prefix
Symbol period at the core          144 clk_core cycles nominal, 141 minimum
Used bins                          1 to 127, bin 0 (DC) carries nothing
Pilot bins                         8, 24, 40, 56, 72, 88, 104, 120
Constellations                     0 to 10 bits a bin (BPSK to 1024-QAM)
LLR output                         twelve 5-bit LLRs a beat, valid/ready
Internal word length ``WL``        12 (range 11 to 14), FFT and equalizer
Clocks                             clk_core 120 MHz, clk_adc 120 MHz,
                                   clk_cfg 50 MHz, scan 25 MHz
=================================  ===========================================

2. Frame format
===============

A frame is a synchronization symbol, a training symbol and ``FRAME_LEN``
data symbols, all of 288 samples with a 32-sample cyclic prefix.

===============  =============================================================
Symbol           Content
===============  =============================================================
Synchronization  Even bins only, so that the 256-sample body is two equal
                 halves of 128 samples. It is used for detection and is not
                 handed to the core.
Training         Every bin 1 to 127 carries the known BPSK value ``t(k)``.
Data             Pilot bins carry the known BPSK value ``p(k)``. The other
                 bins carry Gray-mapped rectangular QAM with the bit count
                 and gain of the active bit-loading profile.
===============  =============================================================

The training and pilot values come from the sequence of Section 2.1.
Samples are real and DC-biased (offset binary at the ADC).

2.1 Known sequences
-------------------

``t(k)`` and ``p(k)`` are the outputs of the 9-bit LFSR with polynomial
``x^9 + x^5 + 1``, seeded with all ones, clocked once per bin from bin 0 to
bin 127. Each clock forms ``s[8] xor s[4]`` of the register ``s[8:0]``,
gives it as the output and shifts it in at ``s[0]``. The first clock gives
bin 0. A 0 output gives +1 and a 1 gives -1. The same sequence value at a
pilot bin serves as both ``t(k)`` and ``p(k)``, so the product
``t(k) p(k)`` is +1 at every pilot.

3. Data flow and units
======================

Samples flow west to east through eleven units, each one module in
``rtl/``. Memories sit in wrappers at the top level so that each macro
keeps its architectural instance name.

=============  =========  ======================================================
Unit           Clock      Function
=============  =========  ======================================================
adc_front      clk_adc    Input registers, DC removal, delay-and-correlate
                          detector, symbol counter, sample add and drop,
                          sample buffer write
smp_cdc        both       Symbol hand-over to clk_core, slot release and slip
                          request back to clk_adc, reset partnership
fft128         clk_core   128-point complex radix-2^2 SDF pipeline
rfft_split     clk_core   Bit-reversed write, pair read, Hermitian split,
                          natural-order reorder write
chan_est       clk_core   LS estimate, noise estimate, MMSE weight with
                          clipping-noise term, LLR scale, weight port A arbiter
pilot_track    clk_core   Pilot phases by CORDIC vectoring, common phase and
                          slope, two PI filters, rotator update, timing word,
                          slip request
equalizer      clk_core   Per-bin CORDIC rotation and complex weight multiply
demapper       clk_core   Max-log LLRs for 0 to 10 bits a bin, bit-loading
                          table with register access
dd_update      clk_core   Slicer, error and LMS weight update
llr_out        clk_core   LLR buffer, erasure insertion, packer, valid/ready
reg_port       clk_cfg    Register file, req/ack, settings and status
                          hand-over to clk_core and clk_adc
=============  =========  ======================================================

3.1 Symbol slots and tags
-------------------------

Every symbol carries a tag from adc_front to llr_out. The tag is 10 bits,
with the fields from the top bit down.

=========  ====  ==============================================================
Field      Bits  Meaning
=========  ====  ==============================================================
kind       1     ``tag[9]``, 0 training, 1 data
last       1     ``tag[8]``, last symbol of its frame
index      8     ``tag[7:0]``, data symbol number in the frame. A training
                 symbol carries the frame parity in ``tag[0]`` and 0 above it.
=========  ====  ==============================================================

The frame parity is inverted by adc_front at every detection. pilot_track
returns it with every slip request, so that adc_front can drop a request
that reaches it after the next frame has been detected. The other units
pass the tag unchanged and read no index of a training symbol.

Every clk_core stage processes one symbol at a time and accepts the next
one as soon as the previous one has left it. No stage waits for a following
symbol to finish the current one, so the last symbol of a frame is
delivered without another frame behind it.

3.2 Minimum symbol spacing
--------------------------

clk_adc is steered within 100 ppm of the transmitter, and clk_core is free
running. One symbol is 144 clk_adc cycles. A shortening slip drops one
sample, so that symbol ends after 143 clk_adc cycles, because the word that
completes it arrives half a word early. With clk_adc 100 ppm fast these are
``143 / 1.0001 = 142.99`` clk_core cycles, which the synchronizer samples as
142 whole cycles at worst. The two-flop synchronizer can then resolve one
hand-over a cycle late and the next on time, which takes one more cycle
off. Successive symbols can therefore reach clk_core 141 cycles apart, and
141 is the minimum spacing. A cycle with ``adc_valid`` low only lengthens
the spacing.

Every stage, hand-over and write-back in clk_core is budgeted under 141
cycles: a stage takes 128 cycles of input per symbol and may take the next
symbol 128 cycles after the previous start, and every decision-directed
weight write-back lands within 141 cycles of the read of the same
address (Section 6.9).

4. Number formats
=================

The formats below are fixed for every ``WL`` from 11 to 14. Only the
datapath between memories changes with ``WL``.

==================  ====  ========================================================
Word                Bits  Format
==================  ====  ========================================================
ADC sample          12    unsigned offset binary, ``adc_data[11:0]`` first in time
Stored sample       16    signed, DC removed, 13 significant bits sign-extended
Sample buffer word  32    ``[15:0]`` even (first) sample, ``[31:16]`` odd sample
FFT delay word      64    two complex samples, 16-bit fields, ``{im1,re1,im0,re0}``
Split and reorder   32    ``[15:0]`` real, ``[31:16]`` imaginary, WL bits
                          sign-extended to 16
Weight word         32    Section 6.5
Bit-loading entry   16    ``[3:0]`` bits of the bin (0 to 10), ``[15:4]`` bin gain
                          (unsigned, 12 bits, Section 6.8)
LLR buffer word     64    Section 6.10
Phase               16    two's complement, full circle is 2^16
==================  ====  ========================================================

The unit sections give the internal formats, scaling and rounding, derived
by the fixed-point word-length method of *OFDM Transceiver System Design
over Multipath Frequency-Selective Fading Channel Using Joint Carrier
Synchronization and Channel Equalization Algorithm and Its CORDIC-Based VLSI
Architecture Design*, Section 7.3.

5. Memories
===========

The nine macros are the kit's. ``A_DLY`` and ``B_DLY`` are tied to 1 and the
BIST inputs are tied off inside each wrapper. Every read is registered at
the macro pins with no logic before the first flop, so a read issued in
cycle ``t`` gives data in a flop at the end of cycle ``t + 1``.

=====================  ==================  ===============  ===============================
Instance               Macro               Ports            Contents
=====================  ==================  ===============  ===============================
u_smp_buf0, 1          2P 256x32           A adc write,     one symbol each, words 0 to 143
                                           B core read
u_fft_dl               1P 64x64            core             first-stage delay, 32 words used
u_split_buf            2P 256x32           A write, B read  FFT output, halves by symbol
u_reorder_buf          2P 256x32           A write, B read  split output by bin, halves
u_weights              2P 256x32           A write (arb.),  banks 0 and 1 of 128 words
                                           B read
u_bitload              1P 512x16           core             four profiles of 128 entries
u_llr_lo, u_llr_hi     2P 512x32           A write, B read  four symbol slots of 128 words
=====================  ==================  ===============  ===============================

Requests meet on shared resources in five places. Their outcomes are given
in the interface document, Section 6, and in the unit sections: register
access to the bit-loading table against demapper reads, the weight
memory's port A, a sample buffer that the core still holds when a symbol
needs it, the LLR buffer when full, and every port while the domain
behind it is in reset.

6. Units
========

.. include:: units/adc_front.rst
.. include:: units/smp_cdc.rst
.. include:: units/fft128.rst
.. include:: units/rfft_split.rst
.. include:: units/chan_est.rst
.. include:: units/pilot_track.rst
.. include:: units/equalizer.rst
.. include:: units/demapper.rst
.. include:: units/dd_update.rst
.. include:: units/llr_out.rst
.. include:: units/reg_port.rst

7. Clocks, resets and modes
===========================

The three functional clocks are asynchronous to each other. Crossings use
three schemes only: two-flop synchronizers behind ``sync_2ff``, toggle
handshakes that qualify held buses, and the sample buffers with a
synchronized slot hand-over. Every crossing is bounded by a maximum delay
that ignores clock latency, and has no hold check.

7.1 Resets
----------

Each domain has its own active-low reset port. ``reset_sync`` captures the
port asynchronously and asserts the domain's internal reset from a clocked
flop, one to two cycles after the port falls, and releases it two cycles
after the port rises. The clocked assertion keeps the address and enable
pins of the SRAMs from changing inside their setup and hold window during
an access, because the path from the reset flop through the cleared flops
to the macro pins is an ordinary timed path. In ``test_mode`` the internal
reset follows the port through a bypass multiplexer, so that no scan flop
drives a reset while the chains shift.

A reset of any length, even shorter than a clock period, is captured and
lasts at least two cycles of the domain's own clock. Each domain keeps a
reset-occurred flag, set while it is in reset and cleared only when every
handshake partner has returned a synchronized acknowledgement. No transfer
with a partner starts while that flag is set on either side. The outcomes
at the ports are given in the interface document, Section 7.

7.2 Modes
---------

=======  ==========  ==========  ===========================================
Mode     scan_en     test_mode   Clocks
=======  ==========  ==========  ===========================================
func     0           0           clk_core, clk_adc, clk_cfg
shift    1           1           scan_clk (25 MHz) on all three clock ports
=======  ==========  ==========  ===========================================

Every flop is a scan flop on one of six chains, balanced within one flop,
starting and ending on the north edge. A lockup latch is placed wherever a
chain passes from one clock tree to another. Clock gates are
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable
on ``scan_en``.

In func mode ``scan_out`` is held low by an AND gate with ``scan_en``
beside the last flop of each chain, because a chain may end on a flop
without reset.

7.3 Skew schedule
-----------------

Two groups of sinks are clocked apart from the balanced trees. Their
values stand in ``constraints/skew_schedule.tcl``, with the sinks found by
query, and each is met within 0.15 ns after routing at every corner. The
table gives the written values in ns.

===========  ========  ==========  ======  =======  ======
Group        Clock     Reference   Slow    Typical  Fast
===========  ========  ==========  ======  =======  ======
adc_capture  clk_adc   pin         +0.49   +0.29    +0.20
sram_read    clk_core  mean        -0.60   -0.38    -0.27
===========  ========  ==========  ======  =======  ======

The 25 flops that capture ``adc_data`` and ``adc_valid`` hang on one rank of
``sg13g2_buf_4`` leaves straight from the clk_adc pin, because the bus is
valid only until 0.5 ns after the pin edge. Their arrival is bounded by
that window less the flops' hold time, and the paths out of them take
about 1.4 ns of hold delay at the slow corner to reach the tree's mean.

The clock pins of the nine SRAM ports that are read in clk_core are moved
up their branches until they arrive about 0.6 ns before the mean at the
slow corner, because a read takes 5.2 to 6.6 ns there and leaves under
1 ns for the path to the capture flop. The address and write-data paths
into the same pins give up the same time.
The slow value builds the tree. The typical and fast values are the slow
one scaled by the routed clk_core tree's insertion delay at those corners,
1.223 and 0.851 ns against 1.924 ns in run 09 (ratios 0.636 and 0.442).
The values first written, -0.45 and -0.35 from placement estimates of
run 07, lay 0.157 and 0.151 ns from the routed offsets of run 09.

The tree hook places each sink from placement estimates, which routing
moves by up to 0.2 ns at the slow corner. The ECO stage (Section 8.7)
therefore measures every scheduled sink after routing at each corner and
brings any sink that lies more than 0.06 ns from its written value nearer
to it, so that the schedule holds within 0.15 ns through a rebuild.

8. Physical plan
================

8.1 Size and outline
--------------------

The first synthesis (run 01) replaced the plan's unit estimates. At every
WL the block is well above the 32,000 cells first assumed, because one bin
a cycle at 8.333 ns needs wide pipelines and a multiplier of this kit is
about 900 cells. WL is therefore 11, the value nearest the plan, and the
planned size is corrected to about 89,000 synthesized logic cells
(1.34 mm2, run 03) and about 105,000 placed cells once ties and repair
buffers are in. The ceiling of sign-off, 1.5 times the 64,000 cells of the limits, is
96,000 synthesized logic cells.

The core is derived in ``flow/core_size.tcl`` from the synthesized area.
The nine macros take 0.878 mm2. At 53% utilization, counting macros, the
core area is ``(A_cells + 0.878 mm2) / 0.53``, and a 4:1 die of height
``h`` holds it.

The RTL is frozen at commit 5974807, and the outline with it. The
following table gives the figures of the frozen synthesis, with each flop
counted at the area of its scan flop and the ABC buffers removed.

=============================  ==================
Figure                         Frozen value
=============================  ==================
Standard cells                 88,627
Standard-cell area             1,525,433 um2
Macro area                     878,432 um2
Utilization                    53.1%
Core                           4,289.28 x 1,054.62 um
Die                            4,309.44 x 1,077.30 um
Die area (die_area_um2)        4,642,560 um2
Aspect ratio                   4.000:1
=============================  ==================

Sign-off holds the die to these dimensions ([[goal]] entries of
``signoff/bbrx.toml``). A later RTL change needs a reason from a report, a
review or a failing test, and keeps this outline.

The outline is held in ``flow/config.mk`` (``BBRX_FROZEN_CORE``), and
``flow/core_size.tcl`` prints beside it the core that a synthesis alone
would give.

Changes after the freeze:

==========  ===========================================  ==========================
Commit      Change                                       Reason
==========  ===========================================  ==========================
8c69474     Sign copies of the sample-buffer,            rtl check of run 08
            delay-line and split-buffer write data are   (``rtl/points.txt``): 37
            wiring after one register per bit;           SRAM inputs and
            ``dl_we``, ``tw_strobe`` and bit 0 of the    ``tw_strobe`` differ, as
            split read address are the registers that    synthesis merged the
            they equalled (``phase``, ``rot_valid``,     equal registers that the
            ``read_count[1]``)                           RTL holds twice
461d056     DETECT.FLOOR and the detector floor test     lamp residue detected in
            ``L >= 64 + 128 FLOOR`` (Section 6.1.3);     silence; rotation check
            equalizer rotation check limited to the      fired where interface
            symbols that interface Section 2.1 defines   Section 2.1 leaves the
                                                         rotation undefined
854ec93     The six detector term registers removed, so  the test of word ``q``
            the word totals are the first register       carried the window of
            after the delay line                         word ``q - 1`` (run
                                                         ``low_level`` failed)
03e6dbc     Slip-request assertions skip the first 432   assertion fired after a
            cycles after a clk_adc reset; no             legal clk_adc reset (run
            synthesized logic changes                    ``slip_reset`` failed)
0b76019     Plateau search on ``3D = 3E + 3F - 6P``      frames that follow another
            with the margin ``floor(E / 32)``            at once found up to 60
            (Section 6.1.4)                              samples early (run
                                                         ``follow_on`` failed)
f0b9fdd     clk_cfg setting copies without reset,        rst_cfg_n could change a
            loaded with the reset values by the first    copy under a capture in
            SETTINGS after a clk_cfg reset (Section      clk_core or clk_adc
            6.11)
                                                         (``crossings`` failed with
                                                         the copies listed as
                                                         unqualified)
==========  ===========================================  ==========================

The synthesis of the changed RTL (run 10) has 89,302 standard cells and
1,528,059 um2 of cells counted as above (+0.2%), which the frozen core
holds at 53.2% utilization; alone it would have given a core one row
taller (4,304.16 x 1,058.40 um).

8.2 Macro rows
--------------

The macros sit in two rows flush with the north and south core edges.
Their pins lie on one long edge, so the north row is placed R0 and the
south row MX, and every pin edge faces the central band. Positions are
derived by script from the core width, with channels of 40 um between
neighbours that carry soft placement blockages. The extra width of the
corrected core goes into the north pin gap.

The following table gives the rows of the frozen outline (lower-left x
in the die).

=============  =====  ========  ============  =============
Macro          Row    x (um)    Width (um)    Orientation
=============  =====  ========  ============  =============
u_smp_buf0     north  10.08     702.83        R0
u_fft_dl       north  753.12    784.48        R0
pin gap        north  1,537.60  1,332.80
u_weights      north  2,870.40  702.83        R0
u_llr_hi       north  3,613.44  685.49        R0
u_smp_buf1     south  10.08     702.83        MX
u_split_buf    south  753.12    702.83        MX
u_reorder_buf  south  1,496.16  702.83        MX
u_bitload      south  2,239.20  236.80        MX
u_llr_lo       south  3,613.44  685.49        MX
=============  =====  ========  ============  =============

8.3 Pins
--------

``adc_`` ports, ``clk_adc`` and ``rst_adc_n`` are on the west edge and
``llr_`` ports on the east edge. The north edge carries the register port,
the timing word, the other clocks and resets, ``test_mode`` and the scan
ports (114 pins), with ``clk_core`` at the centre of the pin gap. The south
edge carries no signal. Signals are routed on Metal2 to Metal5.

8.4 Power grid
--------------

The grid has Metal1 rails under every row and TopMetal1 straps every
75.6 um, a VDD and VSS pair each, joined by via stacks where they cross.
The supply pins are the TopMetal1 straps, and TopMetal2 is left to the
chip. A macro grid of Metal5 straps every 15 um crosses the Metal4 supply
pins of every SRAM (``VDD!``, ``VDDARRAY!``, ``VSS!``) and joins the
TopMetal1 straps above. Core-wide Metal5 straps were tried and removed,
because pdngen could then no longer join the rails beside the macros to
TopMetal1 (PDN-0179). The chip's TopMetal2 straps run
east to west at a pitch of 100.8 um, VDD 50.4 um and VSS 56.6 um above the
core's lower edge in each pitch, and the block is fed where they cross its
TopMetal1 straps of the same net (``scripts/feed_points.tcl`` lists the
crossings for sign-off). Static IR drop is at most 2.5% of the supply on each
rail at the workload's power.

8.5 Clock trees
---------------

clk_core enters at the centre of the north pin gap. A trunk of
``sg13g2_buf_16`` drops from the pin to the middle of the logic band and
splits three times along it, with both arms of a split cut into equal
segments of at most 560 um, so that eight taps at the centres of eight
equal columns lie behind the same wire and the same four buffers. Every
clk_core sink is moved to the tap of its column, and the tree builder
builds a tree below each tap with leaf clusters of at most eight sinks for
the kit's fanout limit. Branches whose sinks arrive earlier on average
than the latest branch then get ``sg13g2_buf_4`` stages at their roots, one
at a time while each brings them nearer.

clk_adc enters on the west edge. Its pin feeds the detector's clock gate
and one buffer that carries every other sink, and the two branches are
balanced at their roots in the same way. clk_cfg gets the tree builder's
tree. The skew schedule of ``constraints/skew_schedule.tcl`` is built after
the trees (Section 7.3).

Every clock net with more than eight loads is split behind new buffers in
groups of seven, because the kit's fanout limit of eight binds the tree
and the builder's upper levels exceed it. The scheduled sinks are then
moved (Section 7.3) and the branches balanced below them.

Insertion delay is at most 2.7 ns for clk_core and clk_adc, and skew
outside scheduled groups at most 0.6 ns and 0.5 ns. Once routed and
after the ECO stage (run 13), the trees gave 1.998 ns and 0.383 ns for
clk_core and 1.681 ns and 0.433 ns for clk_adc at the slow corner.

8.6 Scan ports
--------------

Each of the six chains starts at ``scan_in`` and ends at ``scan_out`` on
the north edge. In func mode the constraints give ``scan_in`` an input
delay of 3.333 ns (40% of the clk_core period) and ``scan_out`` the output
delays of the other clk_core outputs, 4.2 ns and a minimum of 0, all
against clk_core. Neither times a path in func mode, because ``scan_en``
deselects every scan input and holds each ``scan_out`` at 0 through its
AND gate, so the delays only keep the ports constrained. At 25 MHz
the period is 40 ns. The tester and the chip's
pads take 40% of it on each side, so input and output delays are 16 ns,
and 40 - 16 - 1.2 = 22.8 ns remain between a port and the first or last
chain flop after the 1.2 ns of setup uncertainty. Minimum delays are 0,
because the tester changes ``scan_in`` no earlier than the clock edge.

8.7 Last fixes on the routed block
----------------------------------

The last misses of a routed block are fixed by an ECO stage
(``make eco``, ``flow/eco.sh``) in the flow variant ``eco``. It works in
rounds on the final database of the flow. Each round first times the
block at the slow, typical and fast corners, one corner a session
(``flow/eco_analysis.tcl``), with the parasitics that sign-off extracts
and the project's own constraints, and lists what lies outside the aims
below. A second session (``flow/eco.tcl``) then edits the database, places
only the new cells, routes only the nets that it touched, repairs their
antennas and fills. The rounds stop when a round finds nothing to edit or
after three rounds of edits, and the flow's own final report and GDS steps
run on the result. Sign-off, the hand-off views and the own checks read
the variant ``eco``.

Each aim lies inside its sign-off limit, so that a rebuild which moves a
figure a little leaves it within the limit. The table gives the aims and
the edit that each miss gets.

=========================  ===========  ========================================
Finding                    Aim          Edit
=========================  ===========  ========================================
Hold slack, any corner     0.05 ns      ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` in
                                        front of the pin, the smallest that
                                        covers the deficit at the fast corner
                                        while 0.2 ns of setup slack remains
Scheduled offset, any      0.06 ns      late at the slow corner: the sink moves
corner (Section 7.3)                    one buffer up its branch; early: a
                                        buffer or delay cell in front of the
                                        pin, the one whose delays at the three
                                        corners bring it nearest
Register clock slew,       0.135 ns     ``sg13g2_buf_16`` halfway from the driver
typical corner                          to the loads beyond half its reach
Slew over the Liberty      limit        ``sg13g2_buf_4`` beside the load pin
limit at an input pin
Capacitance over the       limit        ``sg13g2_buf_4`` beside the driver for
Liberty limit                           all its loads
=========================  ===========  ========================================

The edits of each round stand in its log, and the run records give them.
No cell of the routed block moves or changes. The edit session writes its
database before any extraction, since the extraction drops the router's
min-area patches from the wires. The timing sessions extract in the same
way as sign-off, with the kit's rules and cut resistances and the nominal
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one,
and read the result back through a SPEF file, because the extracted
values reach the timer only that way. Their figures equal sign-off's
(runs 12 and 13).

8.8 Antennas at the SRAMs
-------------------------

Every SRAM input, and every standard-cell input that an SRAM output
drives, has an antenna diode (``sg13g2_antennanp``) beside it. The
router's antenna check reads an SRAM pin's gate area and partial metal
from the LEF, but it sees neither the macro's own wire beyond the pin nor
the level at which a driver inside the macro joins its output net, so it
can pass a net that breaks the rule on the GDS. A diode beside the pin
joins the net at Metal1 or Metal2, below any wire that the router adds.

The diodes are added ahead of global routing (``flow/pre_grt.tcl``) and
legalized by the detailed placer. There a pin gets a diode where no diode
on its net, and no tie cell that drives its net, lies within 20 um, which
leaves the placer room to move the cells apart; a tie cell's own
diffusion joins the net at Metal1. An ECO edit that puts a cell in front
of an SRAM pin, or behind an SRAM output, leaves the old diode on the old
net. Each ECO round therefore gives a diode to each pin with no diode or
driving tie cell on its net within 40 um, and to no other pin. The ECO
places its cells with every other cell fixed, and a diode can then land
up to 34 um from its pin (run 18), so a pin counts as protected with a
diode or driving tie cell within 40 um. The table gives the rules and
the checks that hold the final block to them.

===============================  =========================================  ==================
Rule                             Limit                                      Check
===============================  =========================================  ==================
Protection beside each of the    a diode or a driving tie cell within       ``sram-diodes``
2,784 SRAM pins and driven       40 um of the pin
gates
Cumulative metal over gate area  200 (Ant.b), a diffusion counted only      ``antenna-strict``
on the GDS, macros included      from the metal level that joins it
===============================  =========================================  ==================

The second check runs the kit's antenna deck with two changes. A diode or
driver protects a gate only from the metal level at which it joins the
net, and every gate is held to the limit without a diode. The kit's deck
as installed takes a net as protected when any diffusion joins it at any
level, which passes a net whose driver is reached only through a higher
metal.
