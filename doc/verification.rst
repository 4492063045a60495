.. ======================================================================
.. verification.rst : Newbridge-BBRX test plan
.. ======================================================================

=====================================
Newbridge-BBRX test plan, datasheet
=====================================

1. Testbench
============

The top-level testbench (``tb/bbrx_tb.sv``, module ``bbrx_tb``) is written
from the specification and the interface document. It drives every port of
``bbrx`` as the interface document states and judges the block only by what
is seen at its ports. It reads its stimulus and expectations from
``tests/cases/`` with ``$readmemh``, so it needs no DPI and writes no file.
The design stands once, as ``dut``, with its default parameters.

Each run is chosen by ``+test=NAME`` and reads the case files ``NAME.*.hex``.
The run ends with ``BENCH PASS`` when no check failed. Every failure prints
one line that starts with ``BENCH FAIL`` and gives the time, the symbol or
register concerned, and the expected and observed values. A run stops after
20 failures unless ``+max_errors`` gives another number. A watchdog ends a
run that has not finished after three times the length of its sample stream
plus 3 ms.

1.1 Clocks and drive
--------------------

``+period_ns`` gives the period of clk_core (8.333 ns when absent). clk_adc
has the same nominal period and clk_cfg 20/8.333 of it. A case may stretch
clk_adc or clk_core by a number of ppm, so no clock is ever faster than its
constraint, and may start clk_cfg a number of picoseconds late. The
script may change the stretch of clk_adc and clk_core during a run, which
the ``overflow`` run does to slow clk_core below its specification. Clock
edges are placed at multiples of the exact period from the last change, so
rounding to the 1 ps precision never accumulates.

Every input changes 1 ns after the rising edge of its own clock, inside the
window that the port budgets leave. Outputs are sampled at the rising edge.
All three resets are asserted at time 0 for eight clk_cfg cycles and
released together. No output is judged before that reset has acted.
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out``
is not checked, because a netlist with scan chains drives it.

1.2 Word length
---------------

The bench cannot override ``WL``, so each word length is a build of its
own with the define ``BBRX_WL``, and ``+wl`` tells the bench which one it
runs against. The case files hold the reference model's exact LLRs and
timing words for WL 11, the design's default. At any other WL the bench
checks LLR signs, counts, order and every register, but no exact value.
A WL 11 build run with another ``+wl`` loses only the exact check, while
another build run without ``+wl`` fails the exact comparison within the
first data symbol.

The two builds are listed below.

=========  =======================  ===============  ============================
WL         Define                   Plusargs         Sign-off entry
=========  =======================  ===============  ============================
11         none (design default)    ``+test=NAME``   ``bench`` in ``design.json``
14         ``BBRX_WL=14``           ``+test=NAME``   ``[[extra_bench]]`` in
                                    ``+wl=14``       ``signoff/bbrx.toml``
=========  =======================  ===============  ============================

The sign-off command runs the second build in its coverage and mutant
checks, where every run must pass before any mutant is applied. The mutant
check elaborates the design once, at its default WL, for every bench, so
exact files for WL 14 would fail there. They are therefore not kept. The
generator still runs the model at WL 14 and leaves out of the sign check
every LLR that the model gets wrong at either word length, so that the
sign checks of the WL 14 build hold.

1.3 Options
-----------

The table lists the plusargs that the bench reads.

==================  ============================================================
Plusarg             Effect
==================  ============================================================
``+test=NAME``      case to run (default ``workload``)
``+period_ns=P``    clk_core period in ns
``+wl=N``           word length of the build (default 11)
``+verbose``        prints the first beat of every symbol and every tw_strobe
``+max_errors=N``   failures before the run stops (default 20)
==================  ============================================================

2. Stimulus
===========

2.1 Transmitter and channel
---------------------------

``model/transmitter.py`` builds the sample stream that an optical link
would deliver to the ADC. Each frame is a synchronization symbol, a training
symbol and ``FRAME_LEN`` data symbols of 288 samples, as the specification's
frame format gives. The synchronization symbol carries ``sqrt(2) t(k)`` on
the even bins. The training symbol carries ``t(k)`` on bins 1 to 127, and
data symbols carry ``p(k)`` on the pilots and random bits on the loaded
bins. ``model/sequences.py`` generates ``t(k)`` and ``p(k)``.

Each in-phase or quadrature axis with ``m`` bits uses the reflected Gray code
of the level index counted from the most positive level, so the first bit is
0 on the positive side. Level ``L`` of a bin with gain ``g`` is sent as
``g L / 1024`` times the training amplitude, which the demapper sees as
``4 g L`` against a training bin of 4096 in its frame units. The gain of a
constellation at the training power is ``1024 / sqrt(P)``, with ``P`` the
mean power of the levels.

The real symbols pass through the steps below, in order.

================  ==============================================================
Step              Model
================  ==============================================================
Modulation        256-point inverse FFT of the Hermitian spectrum, 32-sample
                  cyclic prefix
LED               DC bias plus the signal, clipped below at 0 (LED off) and
                  above at 4095
Channel           FIR of a few taps at the sample rate, linear in time from
                  one tap set to another for a drifting channel
Sampling          windowed-sinc interpolation (32 taps) at the receiver's own
                  instants for a sampling-clock offset
Noise             Gaussian, at an in-band SNR against the signal rms value
ADC               rounded to 12 bits, offset binary, two samples a word with
                  the first in ``[11:0]``
================  ==============================================================

The link values that every case shares are given below. The fixed-point
description of fft128 places its best SQNR at an input of about 700 rms, and
500 keeps both clipping levels 4.1 standard deviations from the bias.

==================  ==================
Parameter           Value
==================  ==================
Signal rms          500 codes
LED bias            2048 codes
In-band SNR         48 dB
Lead-in             4 idle symbols
==================  ==================

A half-sample delay by a symmetric interpolator has a zero at the Nyquist
frequency, so at half-sample timing offsets the sampling step keeps 82% of
bin 120 and 12% of bin 127. The cases with a sampling-clock offset
therefore load no bits above bin 116.

2.2 Case generator
------------------

``model/gen_cases.py`` writes every case into ``tests/cases/``. Each file
begins with a comment line that names the command that generated it, and
``python3 model/gen_cases.py [NAME ...]`` rebuilds them in about 30 s. The
random data and noise are seeded, so the files are reproduced exactly.

For every case without a reset of clk_adc or clk_core, the generator runs
the reference chain model (``model/chain.py``) at WL 11 and WL 14, and
writes the exact beats and timing words of WL 11. When the model gives
another number of beats than the transmitted bits need, the case gets no
exact files and the generator says so. Where a case writes PROFILE or
FRAME between frames, the model is given the profile and FRAME_LEN of each
frame in order. The model's front end also frees each sample buffer at the
time that the interface document, Section 2.1, gives for the clk_core
period in force, so it drops the symbols that find their buffer held. The
generator marks them dropped, gives them no beats, and stops when a symbol
starts between the two bounds of that rule.

The generator also prints, for each word length, how many sign-checked
LLRs of the model's own output are wrong, over the first frame for the
two reset runs. Such an LLR is a decision that the bit-true chain itself
loses to the channel, so the generator takes it out of the sign check and
leaves it to the exact files. A failing sign check on the RTL is then a
fault of the RTL and not of the stimulus. At WL 11 the ``workload`` case
has one such LLR and the ``floor`` case 11, and every other case has none.

The files of one case are listed below. Values are hexadecimal, one record a
line.

==================  ============================================================
File                Record
==================  ============================================================
``.script.hex``     operation and four arguments (Section 2.3)
``.adc.hex``        one clk_adc cycle: ``{adc_valid, adc_data[23:0]}``
``.beats.hex``      one expected beat: transmitted bits, LLRs present, LLRs
                    whose sign is checked, each a 12-bit mask with LLR ``j``
                    in bit ``j``
``.sym.hex``        one symbol of a frame: kind (0 training, 1 data), frame,
                    index, flags (bit 0 last of its frame, bit 1 dropped at
                    the sample buffers, bit 2 timing word not checked),
                    beats, first beat, first and last stream cycle
``.wl11.llr.hex``   one beat of the model at WL 11, 60 bits
``.wl11.tw.hex``    ``tw_word`` of the model at WL 11, one for each data
                    symbol whose timing word is checked
==================  ============================================================

The ``CASE`` line carries the flags below.

==========  ================================================================
Bit         Meaning
==========  ================================================================
0           exact LLR files present
1           exact timing-word files present
2           erasure beats allowed (overflow run)
8 to 11     exact files present for WL 11 to 14, one bit each
==========  ================================================================

2.3 Script
----------

The script is run in order by one process of the bench. Register accesses
are made one at a time with the four-phase protocol, except the one
background access that ``POST`` starts.

=========  =======================================================================
Operation  Action
=========  =======================================================================
CASE       counts of stream cycles, beats and symbols, and flags
CLOCKS     clk_adc and clk_core stretch in ppm and clk_cfg start delay in ps
           on the first line. Later in the script, a new stretch of clk_adc and
           clk_core from the edge after the next, which fails when the stream
           is past a given cycle
WRITE      register write, waits for ``cfg_ack``
READ       register read, compares under a mask
START      starts the sample stream
AT         waits for a stream cycle
RESET      pulses, asserts or releases one domain's reset, and returns one edge
           after the release so that the next access reaches the port in the
           first cycle after the internal reset ends
READY      ``llr_ready`` always 1, always 0, or 1 with a given duty from an LFSR
DRAIN      waits until every expected symbol has left, then 600 cycles more
POST       starts a register access in the background, naming the domain that
           is held in reset
JOIN       waits for it, and checks its outcome and read data
CYCLES     waits a number of clk_core cycles
DROPS      reads DROPS and STATUS and compares them with the erasures seen
TIMING     reads TIMING and compares it with the last ``tw_word``
SYMBOL     waits until a given symbol has left the LLR port
RANGE      register read, compared with a lowest and a highest value
CAPTURE    BITLOAD write from a set clk_cfg phase, cut by a 4 ns rst_cfg_n pulse at
           a set delay, then the entry read back (Section 4.5)
ENTRIES    reads back every bit-loading entry whose last value the bench knows
PILOTS     stops or resumes the check of ``tw_strobe`` and ``tw_word``
=========  =======================================================================

3. Checks
=========

3.1 LLR port
------------

The bench walks the expected symbols in order and takes each beat that moves
(``llr_valid`` and ``llr_ready`` both 1) as the next beat of the current
symbol. A data symbol gives exactly ``ceil(N/12)`` beats, with ``N`` from its
profile's table, so a lost, extra or repeated beat or symbol misaligns every
later comparison and fails. The checks on every beat are listed below.

==============================  ==================================================
Check                           Rule
==============================  ==================================================
Padding                         LLRs after the last of the symbol are 0
Range                           no LLR is -16
Sign                            a checked LLR is positive for a 0 and negative
                                for a 1, and 0 fails
Exact                           every LLR equals the model's, when the case has
                                exact files for the build's WL (WL 11)
Erasure                         a symbol whose first beat is all zero has every
                                beat zero, and only the overflow run allows it
Hold                            while ``llr_valid`` is 1 and ``llr_ready`` 0 the
                                beat and ``llr_valid`` hold
Completion                      every expected symbol leaves within the drain
                                time, and no beat follows
Sample overflow                 a symbol that the model drops at the sample
                                buffers gives no beat, and every other symbol
                                its own
==============================  ==================================================

A bit's sign is checked when its level lies at least 0.06 of the training
amplitude from that bit's decision boundary. On the cases' link the WL 11
chain has an rms error of about -36 dB of the training amplitude (0.011 on
each axis), so the check sits 5.3 standard deviations out. It keeps every
bit of the constellations up to 256-QAM and the decisions of 1024-QAM at
three levels or more from their boundary. The inner decisions of 1024-QAM
are judged by the exact files only. The generator prints the number of
sign-checked LLRs in each case.

3.2 Timing word
---------------

``tw_word`` must not change outside a ``tw_strobe`` cycle, except during and
three cycles after a core reset, and must be 0 three cycles after a core
reset ends. There is one ``tw_strobe`` for every data symbol that reaches the
core. In a run with a clk_adc or clk_core reset after the stream starts,
the count lies between the symbols kept and the symbols sent. ``TIMING``
reads the last ``tw_word``, and with exact files every ``tw_word`` up to the
first clk_core reset in the stream must equal the model's. Resets before the
stream leave both checks exact. While clk_core is slowed in the
``overflow`` run, symbols reach the core closer than pilot_track needs, and
the interface document leaves its outputs undefined. The script then stops
the check, and the strobes in that stretch are counted apart and not judged.

3.3 Register port
-----------------

Reads are compared with the expected value under a mask, and a full mask is
used wherever the register map defines every bit. The rules below are
checked on every clk_cfg edge outside reset and on every access.

=================================  =============================================
Rule                               Check
=================================  =============================================
Read data                          ``cfg_rdata`` is 0 while ``cfg_ack`` is 0, and
                                   0 with the ``cfg_ack`` of a write
Acknowledge                        ``cfg_ack`` does not rise without ``cfg_req``,
                                   does not fall while ``cfg_req`` is 1, and has
                                   fallen one edge after ``cfg_req`` is seen 0
Access that needs no other domain  ``cfg_ack`` is seen at the second edge after
                                   ``cfg_req`` rises, also while another domain
                                   is in reset
Reset                              ``cfg_ack`` is 0 while the register port is in
                                   reset
First access after a clk_cfg       ``cfg_ack`` of an access that needs clk_core or
reset                              clk_adc rises no earlier than the bound of the
                                   interface document, Section 7, counted in
                                   clk_cfg edges from the rise of ``rst_cfg_n``
Time-out                           an access that gets no ``cfg_ack`` within
                                   4,000 clk_cfg cycles fails
=================================  =============================================

3.4 Resets
----------

The bench derives the expected symbols after a reset from the interface
document's outcomes, with the rules below. Stream cycles count clk_adc cycles
from the start of the stream.

==============  ================================================================
Reset           Expected outcome
==============  ================================================================
rst_adc_n       symbols that ended more than 40 stream cycles before the reset
                are delivered. Symbols of a frame that started before the
                release are not. Frames that start after the release are
                delivered whole.
rst_core_n      beats that leave before the internal reset are checked in
                sequence. ``llr_valid`` is 0 from two edges after the port
                falls until the port rises. Delivery resumes with the first
                data symbol of the first frame whose training symbol ends at
                least 40 stream cycles after the release. DROPS restarts.
rst_cfg_n       the access in progress is abandoned without ``cfg_ack``, and
                the stream is unaffected, because the run writes the reset
                value of every core setting except CTRL, which it writes
                again before the next frame.
==============  ================================================================

A case that places a symbol end or a frame start within those margins of a
reset fails, because its outcome is not defined. An access that waits for a
domain in reset must not be acknowledged before two cycles of that domain
after its reset port rises.

4. Runs
=======

The twelve runs below take about 2.2 ms of simulated time together. On the
RTL with Verilator each takes under 0.7 s, and all twelve take about 4 s
in each build.

The following table gives each run's stimulus and what it checks beyond
Section 3. At WL 11 every case but ``reset_adc``, ``slip_reset`` and
``reset_core`` compares every LLR and timing word with the model. The
``reset_adc`` and ``reset_core`` cases set KAPPA to
8, so their bit-loading tables carry the bin gains scaled by 256/264, as
the channel estimator section requires, and they use LLR.SHIFT 4.

=====================  ==========================================  ==========================================
Run                    Stimulus                                    Checks
=====================  ==========================================  ==========================================
``workload``           five frames of 16 data symbols, profile 1   ``FIGURE symbol_cycles``, the mean clk_core
                       (2 to 8 bits), one idle symbol between      cycles between the first beats of
                       frames, clk_core 0.5% slower than clk_adc,  successive data symbols of a frame. Every
                       ``llr_ready`` always 1                      symbol delivered, FRAMES, DROPS, STATUS,
                                                                   TIMING
``registers``          reset values, every writable bit both       read-back with full masks, unlisted
                       ways, unlisted and read-only addresses,     addresses read 0 and are acknowledged,
                       the table window in all four profiles,      writes to read-only registers ignored,
                       two frames while profile 3 is rewritten     W1C of a clear STATUS, table access
                       and read                                    beside demapper reads
``reset_adc``          before the stream, 30 pulses of 4 ns each   each FRAME write read back (Section 4.4).
                       followed by a FRAME write after a delay     Symbols kept and dropped (Section 3.4),
                       of 0 to 116 clk_core cycles. Then           ID and FRAME acknowledged at once during
                       rst_adc_n held after an odd number of       the reset, the held write acknowledged
                       hand-overs (toggle at 1) while ID and       after the release and used by the next
                       FRAME are read and FRAME_LEN is written,    frame, FRAMES cleared, every setting read
                       then a 600 ns pulse after an even number,   back
                       words presented in the first cycle after
                       each
``reset_core``         rst_core_n held after an odd number of      delivery from the next frame, LLR read at
                       hand-overs while LLR is read and a table    once during the reset, both table writes
                       entry is written, then a 4 ns pulse while   acknowledged after the core is out of
                       another table write is on its way, after    reset and used by later frames,
                       an even number. Then five pairs of          ``tw_word`` 0 and DROPS 0 after the reset,
                       one-symbol frames, the first of each cut    the second frame of each pair delivered
                       by a 4 ns pulse 145 to 149 stream cycles    whole, every setting and all 128 entries
                       after the last word of its training symbol  of the profile in use read back at the end
                       (Section 4.5)
``reset_cfg``          before the stream, 20 pulses of 4 ns each   each FRAME write read back (Section 4.4).
                       followed by a FRAME write after a delay     Every setting reads its reset value in
                       of 0 to 38 clk_core cycles, then seven      the first cycle after those seven pulses
                       pulses after every setting is written       and after the settings are sent, and the
                       away from its reset value, the first with   stream that follows is exact. Access
                       clk_core and the second with clk_adc held   abandoned, reset values read back, table
                       in reset (Section 4.4). Then rst_cfg_n      not reset, a request in the first cycle
                       after an odd number of transfers to both    served, the stream unaffected
                       domains with a core write in progress,
                       then after an even number
``reset_cfg_capture``  every table entry written, then 48 table    each entry swept holds its old or its new
                       writes, each cut by a 4 ns pulse of         value, both outcomes occur, every other
                       rst_cfg_n 39.6 to 98.35 ns after            entry keeps its last written value, exact
                       ``cfg_req`` rises, with clk_core 40 ppm     LLRs of the frame
                       slow and clk_cfg started 2.5 ns late
                       (Section 4.5). Then one frame of two data
                       symbols in profile 0
``overflow``           ``llr_ready`` 0 for eight symbols, then     erasure beats, later symbols in their
                       50% and 70% duty, profile 0 at 6 bits.      place, DROPS equal to the erased symbols
                       Then three frames of two data symbols       and at least 2, LLR_OVERFLOW set, kept
                       with clk_core 8% slow, at its period and    by a table write with data bit 0 set
                       8% slow again (Section 4.6)                 and by a STATUS write of 0, cleared by 1.
                                                                   Each slow frame loses its last symbol at
                                                                   the sample buffers, in slot 0 and then in
                                                                   slot 1, and the rest is exact.
                                                                   SAMPLE_OVERFLOW set, kept by a STATUS
                                                                   write of 1, cleared by 2, DROPS and
                                                                   FRAMES as without the drops
``back_to_back``       six frames of three data symbols with no    every symbol, a training symbol right
                       gap, profile 3, DD_EN set, three-tap        after a data symbol
                       channel
``profiles``           one frame in each profile, PROFILE written  every constellation from 1 to 10 bits,
                       between frames, profile 0 all 1024-QAM      codes 11 to 15 as 10, 0-bit bins give no
                       with bins 97 to 127 at bin gains 7 to 13    LLRs, saturation in the fourth FFT stage,
                       (Section 4.7), profile 1 a strong comb      every bit of a ``g K`` under 256
                       (Section 4.3), gaps on ``adc_valid``
``tracking``           one frame of 48 symbols of 64-QAM, taps     decision-directed tracking with DD.STEP 2
                       drifting from (0.85, 0.2, 0.05) to          (Section 4.2)
                       (0.95, 0.05, -0.08) over the stream
``slip_short``         receiver 100 ppm slow against the           SLIPS exactly 4, TIMING positive, clk_adc
                       transmitter, two frames of 64 symbols,      100 ppm fast against clk_core, so that
                       profile 2 graded from 10 bits to 1 bit      symbols can reach the core 141 cycles apart
``slip_long``          receiver 100 ppm fast, one frame of 160     SLIPS exactly 5, TIMING negative, clk_adc
                       symbols, otherwise as ``slip_short``        100 ppm slow against clk_core, symbol
                                                                   indices and a slip target above 127
``low_level``          three frames of two QPSK data symbols at    training start at word ``q + 13`` of the
                       250 codes rms and 40 dB, in the run of      word whose own window holds the peak
                       ``registers``                               (specification, Section 6.1.4), through
                                                                   exact LLRs and every timing word
``follow_on``          six frames of one data symbol with no gap,  every frame received with exact LLRs and
                       each with its own synchronization symbol,   timing words, FRAMES 6. The plateau
                       3,000 samples of silence before, 35 dB,     search on ``3D`` (specification, Section
                       profile 0 at 4 bits, in the run of          6.1.4) keeps each training start within
                       ``back_to_back``                            a few samples of the prefix
``slip_reset``         frame A of 60 data symbols, 100 ppm, asks   no assertion fires. Every beat and LLR
                       after data symbol 16 for a shortening       sign of frame B, FRAMES 0 after the reset
                       slip of symbol 21. rst_adc_n pulses for     and 1 at the end, SLIPS of frame B alone,
                       30 ns 44 cycles after that symbol, and      DROPS and STATUS. The request reaches
                       frame B, parity 1 again, begins 40 samples  clk_adc in B's first windows, more than
                       after the reset. In the run of              eight windows ahead, and is dropped
                       ``reset_adc``                               (specification, Section 6.1.6)
=====================  ==========================================  ==========================================

4.1 Slips
---------

At 100 ppm the timing offset drifts by 0.029 samples a symbol. pilot_track
requests a slip when the predicted offset passes half a sample, and the
model applies the slips at data symbols 20 and 55 of each 64-symbol frame,
and at 20, 55, 89, 124 and 159 in the 160-symbol frame of ``slip_long``.
The last of these needs bit 7 of the symbol index in the tag, in the slip
target and in the update that the equalizer matches. The second slip of a
frame moves a window that starts at an odd sample, which exercises the
write queue of adc_front in the shortening direction.
The model gives the same count at WL 11 and WL 14, and the generator stops
if they differ, so SLIPS is checked exactly. A positive ``tw_word`` means
that clk_adc runs slow against the transmitter (1,887 at 100 ppm).

The graded profile loads bin ``k`` with ``10 - floor(k/12)`` bits below
bin 108, 1 bit from 108 to 116 and none above. The first data symbol of a
frame is rotated by no timing correction, and the loop's error peaks at
1.25 times one symbol's drift on the second symbol, about 0.10 rad at
bin 116. The graded profile keeps the largest point of every bin within
its decision margin under that error.

4.2 Decision-directed tracking
------------------------------

With the weights fixed at training, the drifting channel of the
``tracking`` run raises the equalizer error to about -14 dB of the training
amplitude by the last symbol, which 64-QAM cannot carry. The model gives
the sign errors below among the 34,272 sign-checked LLRs of the run. STEP 2 moves a bin's output by a quarter to a
sixteenth of its error a symbol, and STEP 3 already lags the drift.

===================  ============  ============
Setting              WL 11         WL 14
===================  ============  ============
DD_EN 1, STEP 2      0             0
DD_EN 1, STEP 3      13            12
DD_EN 0              376           355
===================  ============  ============

The run uses DD_EN 1 and STEP 2. ``python3 model/gen_cases.py tracking``
prints these figures.

4.3 FFT saturation
------------------

An OFDM symbol is close to Gaussian, and the scaling of fft128 keeps it
well inside the word at every stage, so on the link of Section 2.1 no
stage saturates in the other runs. Profile 1 of the ``profiles`` run therefore loads
bins 1, 17, ..., 113 with QPSK at bin gain 0xFFF, 5.7 times the QPSK unit
gain, and every other bin with QPSK at unit gain. The eight strong bins
repeat every 16 bins, so the samples that the fourth stage adds, 16 apart,
add in phase. At WL 11 the two data symbols of that frame saturate four
differences of the fourth stage in the model, while the LED stays inside
its range. The split pairs bin ``k`` with bin ``128 - k``, so
bins 15, 31, ..., 127 share the saturated outputs and carry BPSK only,
which keeps their signs correct. The saturated values are checked through
the exact LLRs of the run.

4.4 Settings sent again after a reset
-------------------------------------

After a reset of clk_cfg or clk_adc alone, the register file sends the
clk_adc settings again before any other transfer. A write of FRAME that
arrives while that transfer is out, or just after it, must be sent on its
own and read back. The time from the release to the end of that transfer
is not specified, so ``reset_cfg`` and ``reset_adc`` sweep the delay of the
write after a 4 ns reset pulse. The steps are 2 clk_core cycles after a
clk_cfg reset and 4 after a clk_adc reset, both shorter than one transfer
of 10 clk_cfg cycles. Both sweeps reach past the end of the settings
transfer, which lies one access time before the acknowledgement of an
access made in the first cycle after the reset. Delay 0 is that access.
The sweeps run before the stream starts, so the frames that follow are
unaffected.

A read of a setting after a clk_cfg reset must give the reset value,
although the clk_cfg copies keep the values written before the reset until
the settings are sent. ``reset_cfg`` writes every setting away from its
reset value (DETECT 0xFF58, LOOP 0x3412 and LLR 0x5, for example) before
each of seven pulses. In the first two, one domain is held in reset across
the pulse, clk_core in the first and clk_adc in the second, so its settings
are not sent, and every setting is read while it is held. With both domains
running, only the first two reads of a script after the release come before
the settings are sent, so each of the other five pulses is followed by a
different pair (CTRL and LOOP, DETECT and LLR, FRAME and WINDOW, NOISE and
CLIP, DD and CTRL). A STATUS read then waits for the settings, and every
setting is read again. The frames that follow use the reset DETECT and core
settings that the last pulse sent. With the read-back select tied to the
copies, the run fails at the first read after the first of them. A clk_adc
copy that keeps FLOOR 0xFF loses every frame, and clk_core copies that keep
their values give wrong timing words.

4.5 Resets on a capture
-----------------------

The clk_cfg reset asserts on a clk_cfg edge, while clk_core takes a
register transfer on a clk_core edge. ``reset_cfg_capture`` places the two
at many relative times. With clk_core 40 ppm slow, 12 clk_core periods
equal 5 clk_cfg periods to within 0.5 ps for the first 300 us of a run,
and clk_cfg starts 2.5 ns after clk_core, so every fifth rising edge of
clk_cfg falls on a rising edge of clk_core at the 1 ps precision. The
sweep runs between 155 us and 190 us, and an attempt that finds no shared
edge within 20 clk_cfg cycles fails.

Every bit-loading entry is written first, and the bench keeps the last
value written to each. Each of the 48 attempts then waits for a shared
edge, starts a BITLOAD write 1 to 5 clk_cfg cycles later and pulses
rst_cfg_n for 4 ns at a delay after ``cfg_req`` rises. The delay steps by
1.25 ns from 39.6 ns to 98.35 ns while the start cycles through the five
phases. The write carries the complement of the old entry. The swept
entries lie outside profile 0 and have five of their nine index bits set,
so no swept index is a bit subset of another. After each attempt the entry
is read back and must hold its old or its new value, and the new one if
the write was acknowledged. After the sweep every entry is read back
against the bench's copy, and a frame in profile 0 is compared with the
model's exact LLRs.

The table gives the outcomes measured on the RTL, with the time from the
internal clk_cfg reset to the clk_core edge that takes the write, as
found with a probe in a copy of the design.

=================================  ========  =========================================
Internal reset                     Attempts  Entry afterwards
=================================  ========  =========================================
15.0 to 16.7 ns before the take    6         new value
before the take would have come,   10        old value, the core saw the link down
no take                                      first
1.7 ns before the take             3         new value
on the clk_core edge of the take   3         new value
1.7 to 25.0 ns after the take      26        new value
=================================  ========  =========================================

In zero-delay simulation every flop that the reset clears changes in the
same instant, so a capture sees either all the old bits or all the cleared
ones. The run therefore checks the handshake's outcome and that no other
entry changes, but it cannot show the mixed capture of design review item
I1, which needs the reset-to-output delay of the held bus to fall inside
the setup window of the clk_core flops. With the register port as it was
before the fix (held bus cleared by rst_cfg_n), the run passes as well. In
the nine attempts where the write is taken after the reset, the core then
sees the operation cleared to SETTINGS and takes the reset settings
instead of writing the entry, which is also a permitted outcome (19 old
values, 29 new). Clearing only the low four address bits and the low data
byte under the reset, as a stand-in for a mixed capture, fails the run
with eight entries written that were not swept.

The short clk_core pulses of ``reset_core`` assert the internal reset on
five consecutive clk_core edges around the one at which fft128 passes the
second output of a training symbol into its last stage. At WL 11 the
pulse placed after stream cycle 147, counted from the symbol's last word,
lands on that edge, as measured on the RTL. A valid flag of the last
rotator that the reset fails to clear starts a false symbol only there,
and the frame after it then fails. The offsets follow the RTL's latency,
so a change of the FFT pipeline needs them measured again.

4.6 Sample overflow
-------------------

The interface document, Section 2.1, gives the cycle from which a sample
buffer is free again and the cycle in which the symbol after next needs it.
adc_front's model applies that rule at the clk_core period in force, and
the generator stops when a symbol starts between the two bounds, so every
drop that a case expects is certain. The ``overflow`` run slows clk_core by
8% (80,000 ppm) between frames, with ``r = 1.08``. The buffer of a
symbol is then free from 151 or 152 cycles after its last word, and the
symbol after next needs it 146 cycles after, so it is dropped with five
cycles to spare. Symbols reach the core 132 to 134 cycles apart, above the
128 that the chain takes.

Only the last data symbol of a frame can be dropped on its own. A data
symbol that followed a dropped one in its frame would miss the update of
its predecessor, on which the equalizer's assertion fires. The slow frames
therefore carry two data symbols, so that the training symbol holds the
buffer that data symbol 1 needs. Data symbol 0 is not rotated, so its LLRs
are exact although pilot_track is not defined at that spacing, which on
the RTL gives an extra ``tw_strobe`` for the training symbol. The script
stops the timing-word check 800 cycles after the previous frame ends, when
its last ``tw_strobe`` has passed, and changes the clocks there as well.

The two earlier frames leave the slot pointer at 0, so the first slow frame
drops a symbol that needs slot 0. The frame at the normal period between
the slow ones writes three symbols and moves the pointer, so the second
slow frame drops a symbol that needs slot 1. A held flag of either slot
that is never set lets the dropped symbol through, which gives beats that
the model does not expect and fails the run.

4.7 Small bin gains
-------------------

The demapper keeps ``g K`` whole when it is under 256 (specification,
Section 6.8.2), which takes a bin gain of 15 or less. For an even ``g K``,
dropping its last bit and raising ``e`` by one gives the same ``Q(1)`` and
``G``. At WL 11 the LLRs are also the same where ``e`` is held at 6,
because every LLR there is 0 or saturated either way. Only an odd
``g K`` under 256 can show the rule, that is an odd bin gain of 13 or
less with a scale fraction ``L[1:0]`` other than 0, and then only in an
LLR whose ``Q(j)`` lies near a rounding step. Such an error moves the LLR by one step at most and never
reverses its sign, so the exact files at WL 11 show it and the sign check
does not.

Profile 0 of the ``profiles`` run therefore loads bins 97 to 127 with
1024-QAM at bin gains 7, 9, 11 and 13 in turn, 9.5 to 15 dB under the
1024-QAM unit gain of 39, and the channel gives their scale fractions.
With the last bit of ``g K`` dropped, 37 of the model's LLRs at WL 11
change, all in the first frame, and the generator stops when none does.
The sign check keeps its margin of 0.06 on these bins, so it covers only
their outer levels.

5. Review findings
==================

The table gives the runs that cover each finding of the design review,
each of its four further cases, the case found during implementation and
the faults found after release 1.1.

======  ==========================================  ===========================================
Item    Case                                        Runs
======  ==========================================  ===========================================
R1      reset of one domain alone replays or        ``reset_adc``, ``reset_core``,
        creates a transfer                          ``reset_cfg``, each after an odd and an
                                                    even number of hand-overs
R2      access accepted while the logic behind it   ``reset_adc``, ``reset_core`` (accesses
        is in reset                                 held during the reset, every setting read
                                                    back after it), ``reset_cfg``
R3      word length range and LMS increment         every run at WL 11 and WL 14, ``tracking``
                                                    at both
R4      training and update writes on weight        ``back_to_back``, exact LLRs
        port A
R5      symbols 141 cycles apart                    ``slip_short``, ``workload``
R6      rotator correction inside a symbol          ``slip_short``, ``slip_long`` (exact LLRs
                                                    and timing words), and the equalizer and
                                                    pilot_track assertions in every run
R7-R10  floorplan, size, offsets, scan              not covered by the bench (Section 6)
C1      clk_core reset shorter than a clk_cfg       ``reset_core`` (4 ns pulse while a table
        period during a pending access              write waits for the core)
C2      LLR-buffer overflow misaligns later         ``overflow`` (erasures in place, later
        codewords                                   beats compared exactly)
C3      reset of the sending domain alone creates   ``reset_adc`` (symbol hand-over),
        a false transfer                            ``reset_cfg`` (register transfers),
                                                    ``reset_core`` (slot release)
C4      asynchronous reset assertion corrupts the   ``reset_core`` (every entry of the profile
        bit-loading table                           in use read back and used after both
                                                    resets), ``reset_cfg``
I1      clk_cfg reset in the clk_core cycle that    ``reset_cfg_capture`` (every entry old or
        takes a table write hands over a mix of     new, no other entry changed), which cannot
        old and cleared bits                        show a mix in zero-delay simulation
                                                    (Section 4.5)
E11     detector test a word behind its labels      every run with exact files, ``low_level``
E12     frame that follows another at once found    ``follow_on`` (six frames without a gap,
        up to 60 samples early                      exact LLRs)
E13     slip assertion after a legal clk_adc reset  ``slip_reset``
E14     setting copies cleared under a capture      ``reset_cfg`` (settings read before and
                                                    after the resend that loads the reset
                                                    values); the mix itself only by sign-off
                                                    ``crossings``
E15     antenna ratio over the limit on SRAM nets   ``antenna-strict`` and ``sram-diodes`` on
        in the GDS                                  the final block (Section 8)
E16     a short ``g K`` that loses its last bit     ``profiles`` (bins at gains 7 to 13,
                                                    Section 4.7)
======  ==========================================  ===========================================

6. Not covered
==============

The bench does not check the items below. They are listed so that the
sign-off record can show what rests on other checks.

=============================================  ===================================================
Item                                           Where it is covered, or why not
=============================================  ===================================================
A weight address read and written in one       assertion ``weight_port_collision`` in ``bbrx``
cycle (R5)                                     on every run. The sign-off ``faults`` check
                                               plants ``tests/faults/weight_collision.patch``,
                                               which makes the write address follow the read
                                               address. The assertion then fires in seven of
                                               the twelve runs (in ``workload`` at weight
                                               address 0x97)
Rotator loads only at a symbol's first bin,    assertions in ``equalizer`` and ``pilot_track``
the 28-cycle pilot loop (R6)
Exact LLRs after a reset of clk_adc or         the model has no resets, so ``reset_adc``,
clk_core                                       ``slip_reset`` and ``reset_core`` check signs,
                                               counts and order
Exact LLRs and timing words at WL 14           the mutant check cannot build WL 14, so only
                                               signs, counts and registers are checked there
WL 12 and WL 13                                no build
A data symbol dropped at the sample buffers    the equalizer's assertion on the update of the
with another data symbol of its frame after    previous symbol fires on the next one, so the
it                                             ``overflow`` run drops only the last symbol of a
                                               frame (Section 4.6)
``tw_word`` and ``tw_strobe`` while clk_core   not defined by the interface document, and not
is slowed                                      checked in the slow frames of ``overflow``
PHASE                                          not compared
Acceptance of the first adc word after a       the word is presented, but the loss of one idle
reset                                          word is not visible at the ports
Sampling offsets beyond 100 ppm                outside the requirements
Time from a clk_adc or clk_core reset to the   not specified, so only the outcome of the access
first acknowledged access                      is checked. After a clk_cfg reset the lower bound
                                               of the interface document is checked (Section
                                               3.3)
A mix of held-bus bits taken at a clk_cfg      zero-delay simulation changes every cleared flop
reset (I1)                                     in one instant (Section 4.5). The fix keeps the
                                               held bus out of the reset, which is seen in the
                                               RTL and not checked by a run
R7 to R10                                      floorplan check, synthesis record, offset check and
                                               the scan shift simulation
=============================================  ===================================================

7. Mutant check
===============

With both builds and the twelve runs of Section 4, the sign-off mutant
check (``signoff run signoff/bbrx.toml --only mutants``) catches 27 of the
30 mutants drawn over all modules and 17 of the 20 drawn in control logic,
against bars of 26 and 14. With ``--release``, where the WL 14 build does
not count, the draw and every verdict are the same. Three of the mutants
are caught only by a stimulus made for them, as the table gives.

==========================================  ==================================================
Mutant                                      Run that catches it
==========================================  ==================================================
fft128's last rotator, valid flag stuck     ``reset_core``, whose short clk_core pulses place
at 1                                        a reset on the edge at which that flag would
                                            start a false symbol (Section 4.5)
Slot 0 never marked held by the core        ``overflow``, whose first slow frame then delivers
                                            the symbol that the model drops at the sample
                                            buffers (Section 4.6)
Register-port reset flag cleared without    ``reset_cfg``, in which the FRAME write after a
waiting for the acknowledgement             4 ns clk_cfg reset is then acknowledged at the
                                            21st or 22nd clk_cfg edge, before the bound of
                                            the interface document, Section 7
==========================================  ==================================================

No proof of equivalence finishes on this design, and the three survivors
over all modules below stay. Each proof stops at its limit of 20 s of CPU
time, and runs of the check with ``patience`` 8 and 12 in place of 4 kept
that limit, every verdict and the run time of about 7 minutes at four
jobs. None of the three changes a port under any input that the
specification allows.

==========================================  ==================================================
Survivor                                    Why no run catches it
==========================================  ==================================================
pilot_track symbol index bit 7 inverted     the inversion also feeds the flop's hold path, so
                                            bit 7 toggles every cycle after a load and reads
                                            right only an even number of cycles after it.
                                            The index is read 134 cycles (slip step) and 136
                                            cycles (slip request, ``rot_source``) after the
                                            symbol's first bin loads it, a fixed delay, and
                                            wherever pilot_track's outputs are defined the
                                            next first bin comes at least 138 cycles after it
                                            (interface document, Section 2.1). No FRAME_LEN,
                                            index above 127 or slip pattern moves either read
Detector ``sum_valid`` without reset        its input ``step_valid`` is cleared by the same
                                            reset, which asserts on a clk_adc edge and lasts
                                            two more edges with the clock running
                                            (specification, Section 7.1). A reset in the
                                            middle of a detection clears ``step_valid`` at
                                            its first edge, and ``sum_valid`` copies the 0
                                            at the next, before the reset ends
Slip table direction, constant bit 7        the shift sets the direction of entry 7, whose
                                            valid bit it clears. A direction is used only
                                            with its valid bit, and a request writes both of
                                            its entry, so every valid entry carries the
                                            direction requested, in either direction, at any
                                            position of the table and for a request that
                                            replaces another
==========================================  ==================================================

The two read delays of the symbol index were measured with a probe bound
into a separate build of the design over ``workload``, ``back_to_back``,
``reset_core``, ``slip_short`` and ``slip_long``, and did not vary.

The control logic meets its bar. Its three survivors are listed below.

==========================================  ==================================================
Survivor                                    Why no run catches it
==========================================  ==================================================
reg_port ``access_clear`` loaded in every   the host holds ``cfg_wdata`` until ``cfg_ack``,
cycle but the one that starts an access     so a domain always takes the same clear bits. After
                                            an abandoned STATUS write the clear may take
                                            effect or not in either case
Table request registers of the clk_core     the held bus does not move between the take and
side loaded in every cycle but the take     the next cycle, in which the demapper copies them
chan_est ``train_we`` without reset         its input ``valid10`` is cleared by the same
                                            reset, as for ``sum_valid`` above
==========================================  ==================================================

8. Checks on netlists and layouts
=================================

Besides the testbench, the project runs its own checks on the netlist and
the layout, each with a make target, and each shown failing on a planted
input. The table lists them.

======================  ==================================================  =========================
Target                  What it checks                                      Planted failure
======================  ==================================================  =========================
``check-floorplan``     utilization, macros, keep-outs, pin sides,          ``test-check-floorplan``
                        orientation, routing layers, supply connection
``scan-shift``          ones, zeros and walking patterns through every      ``test-scan-shift``
                        chain of the placed or final netlist
``reset-paths``         each reset flop through the cleared flops to every  ``test-reset-paths``
                        SRAM pin, at the slow corner
``four-state``          no control output unknown after reset, in Icarus    ``test-four-state``
                        (``four_state.rst``)
``clock-report``        insertion delay, skew outside groups, scheduled     ``test-clock-report``
                        offsets and hold-buffer area, at every corner,
                        with sign-off's extracted parasitics once routed
``sram-diodes``         a diode or driving tie cell within 40 um of every   ``test-sram-diodes``
                        SRAM input and every gate an SRAM drives
                        (specification, Section 8.8)
``antenna-strict``      cumulative metal over gate area on the GDS, macros  ``test-antenna-strict``
                        included, a diffusion counted only from the metal
                        that joins it (specification, Section 8.8)
======================  ==================================================  =========================

``make signoff`` runs every check but the floorplan check on the routed
block after ``signoff run``. CI runs the floorplan check, the scan shift
and the reset-path check on the placed database, each with its planted
failure, and the planted failures of both antenna checks.
``test-sram-diodes`` adds the flow's diodes to the placed database, where
the check must pass, then removes the diodes of the net of
``u_llr_lo.u_macro/A_ADDR[6]``, and the check must name exactly the SRAM
pins of that net. On the same copies it runs the ECO's diode step at the
40 um reach: it must add no diode to the protected copy, and give diodes
to the stripped net alone. ``test-antenna-strict`` lays a gate input on a Metal2
wire 0.5 um wide (``tests/cases/antenna_case.py``). For an inverter input,
125 um of wire gives a ratio of 258.9 and for the ``A_ADDR[0]`` pin of an
SRAM, whose gates lie inside the macro, 200 um give 549.9. The check must
fail on both, and pass on 50 um and 5 um.
``test-clock-report`` delays one clk_core register behind twenty delay
cells, adds unconnected hold cells worth a tenth of the cell area
and misstates the sram_read offset by 0.5 ns, and the report must fail on
each (seen on the tree of run 09).
