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
20 failures unless ``+max_errors`` gives another number. A watchdog ends a run that has not finished after three times
the length of its sample stream plus 3 ms.

1.1 Clocks and drive
--------------------

``+period_ns`` gives the period of clk_core (8.333 ns when absent). clk_adc
has the same nominal period and clk_cfg 20/8.333 of it. A case may stretch
clk_adc or clk_core by a number of ppm, so no clock is ever faster than its
constraint. Clock edges are placed at multiples of the exact period, so
rounding to the 1 ps precision never accumulates.

Every input changes 1 ns after the rising edge of its own clock, inside the
window that the port budgets leave. Outputs are sampled at the rising edge.
All three resets are asserted at time 0 for eight clk_cfg cycles and released
together. No output is judged before that reset has acted. ``test_mode``,
``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is not checked,
because a netlist with scan chains drives it.

1.2 Options
-----------

The table lists the plusargs that the bench reads.

==================  ============================================================
Plusarg             Effect
==================  ============================================================
``+test=NAME``      case to run (default ``workload``)
``+period_ns=P``    clk_core period in ns
``+no_exact``       ignores the model's exact LLR and timing-word files, for
                    builds with WL other than 12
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
frame format gives. The synchronization symbol carries ``sqrt(2) t(k)`` on the
even bins. The training symbol carries ``t(k)`` on bins 1 to 127, and data
symbols carry ``p(k)`` on the pilots and random bits on the loaded bins.
``model/sequences.py`` generates ``t(k)`` and ``p(k)``.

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
Sampling          windowed-sinc interpolation at the receiver's own instants
                  for a sampling-clock offset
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

2.2 Case generator
------------------

``model/gen_cases.py`` writes every case into ``tests/cases/``. Each file
begins with a comment line that names the command that generated it, and
``python3 model/gen_cases.py [NAME ...]`` rebuilds them. The random data and
noise are seeded, so the files are reproduced exactly. When
``model/chain.py`` can be imported and provides ``expect(case)``, the
generator also writes the exact LLR and timing-word files for the cases
without resets.

The files of one case are listed below. Values are hexadecimal, one record a
line.

================  ==============================================================
File              Record
================  ==============================================================
``.script.hex``   operation and four arguments (Section 2.3)
``.adc.hex``      one clk_adc cycle: ``{adc_valid, adc_data[23:0]}``
``.beats.hex``    one expected beat: transmitted bits, LLRs present, LLRs
                  whose sign is checked, each a 12-bit mask with LLR ``j`` in
                  bit ``j``
``.sym.hex``      one symbol handed to the core: kind (0 training, 1 data),
                  frame, index, last, beats, first beat, first and last
                  stream cycle
``.llr.hex``      one expected beat, 60 bits, from the reference model
``.tw.hex``       ``tw_word`` at each ``tw_strobe``, from the reference model
================  ==============================================================

2.3 Script
----------

The script is run in order by one process of the bench. Register accesses
are made one at a time with the four-phase protocol, except the one
background access that ``POST`` starts.

=========  =======================================================================
Operation  Action
=========  =======================================================================
CASE       counts of stream cycles, beats and symbols, and flags (exact LLRs,
           exact timing words, erasures allowed)
CLOCKS     clk_adc and clk_core stretch in ppm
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
                                an exact file
Erasure                         a symbol whose first beat is all zero has every
                                beat zero, and only the overflow run allows it
Hold                            while ``llr_valid`` is 1 and ``llr_ready`` 0 the
                                beat and ``llr_valid`` hold
Completion                      every expected symbol leaves within the drain
                                time, and no beat follows
==============================  ==================================================

A bit's sign is checked when its level lies at least 0.06 of the training
amplitude from that bit's decision boundary. This is six times the rms error
of the WL 11 chain, so the sign check holds at every accepted WL. It keeps
every bit of the constellations up to 64-QAM and the outer decisions of
1024-QAM. The inner decisions of 1024-QAM are judged by the exact files
only. The generator prints the share of LLRs that are sign-checked in each
case.

3.2 Timing word
---------------

``tw_word`` must not change outside a ``tw_strobe`` cycle, except during and
three cycles after a core reset, and must be 0 three cycles after a core
reset ends. There is one ``tw_strobe`` for every data symbol that reaches the
core. In a run with resets the count lies between the symbols kept and the
symbols sent. ``TIMING`` reads the last ``tw_word``, and the exact file gives
every value.

3.3 Register port
-----------------

Reads are compared with the expected value under a mask, and a full mask is
used wherever the register map defines every bit. On every clk_cfg edge
outside reset, ``cfg_rdata`` is 0 while ``cfg_ack`` is 0, ``cfg_ack`` does not
rise without ``cfg_req`` and does not fall while ``cfg_req`` is 1, and
``cfg_ack`` is 0 while the register port is in reset. An access that gets no
``cfg_ack`` within 4,000 clk_cfg cycles fails.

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
                the stream is unaffected, because the cases use reset values
                for every core setting there.
==============  ================================================================

A case that places a symbol end or a frame start within those margins of a
reset fails, because its outcome is not defined. An access that waits for a
domain in reset must not be acknowledged before two cycles of that domain
after its reset port rises.

4. Runs
=======

The eleven runs below take about 1.4 ms of simulated time together, and each
takes under 0.4 s on the RTL with Verilator. The design review's findings are
named by their numbers (R1 to R10).

The following table gives each run's stimulus, what it checks beyond
Section 3, and the findings that it covers.

=================  ==========================================  ==========================================  ========
Run                Stimulus                                    Checks                                      Findings
=================  ==========================================  ==========================================  ========
``workload``       five frames of 16 data symbols, profile 1   ``FIGURE symbol_cycles``: mean clk_core     R5
                   (2 to 8 bits), one idle symbol between      cycles between the first beats of
                   frames, clk_core 0.5% slower than clk_adc,  successive data symbols of a frame.
                   ``llr_ready`` always 1                      Every symbol delivered, FRAMES, DROPS,
                                                               STATUS, TIMING
``registers``      reset values, every writable bit both       read-back with full masks, unlisted         R2
                   ways, unlisted and read-only addresses,     addresses read 0 and are acknowledged,
                   the table window in all four profiles,      writes to read-only registers ignored,
                   two frames while profile 3 is rewritten     W1C of a clear STATUS, table access
                   and read                                    beside demapper reads
``reset_adc``      rst_adc_n held after an odd number of       symbols kept and dropped (Section 3.4),     R1, R2
                   hand-overs (toggle at 1) while FRAME_LEN    the held write acknowledged after the
                   is written, then a 600 ns pulse after an    release and used by the next frame,
                   even number, words presented in the first   FRAMES cleared, every setting read back
                   cycle after each
``reset_core``     rst_core_n held after an odd number of      delivery from the next frame, both table    R1, R2
                   hand-overs while a table entry is written,  writes acknowledged after the core is out
                   then a 4 ns pulse while another table       of reset and used by later frames,
                   write is on its way, after an even number   ``tw_word`` 0 and DROPS 0 after the reset,
                                                               every setting read back
``reset_cfg``      rst_cfg_n after an odd number of transfers  access abandoned, reset values read back,   R1, R2
                   to both domains with a core write in        table not reset, a request in the first
                   progress, then after an even number         cycle served, the stream unaffected
``overflow``       ``llr_ready`` 0 for eight symbols, then     erasure beats, DROPS equal to the erased    none
                   50% and 70% duty, profile 0 at 6 bits       symbols and at least 2, LLR_OVERFLOW set,
                                                               not cleared by 0, cleared by 1
``back_to_back``   six frames of three data symbols with no    every symbol, a training symbol right       R4
                   gap, profile 3, DD_EN set, three-tap        after a data symbol
                   channel
``profiles``       one frame in each profile, PROFILE written  every constellation from 1 to 10 bits,      none
                   between frames, profile 0 all 1024-QAM,     codes 11 to 15 as 10, 0-bit bins give no
                   gaps on ``adc_valid``                       LLRs
``tracking``       one frame of 48 symbols of 256-QAM, taps    every symbol with DD_EN set and STEP 3      R3
                   drifting from (0.85, 0.2, 0.05) to          (the unit models without DD give about
                   (0.95, 0.05, -0.08)                         7% wrong signs on this stimulus)
``slip_short``     receiver 250 ppm slow against the           SLIPS 2 to 6, TIMING positive, every        R5, R6
                   transmitter, so it drops samples, and       symbol, clk_adc 100 ppm fast against
                   clk_core stretched by 100 ppm               clk_core so that symbols can reach the
                                                               core 141 cycles apart
``slip_long``      receiver 250 ppm fast, so it adds samples   SLIPS 2 to 6, TIMING negative, every        R6
                                                               symbol
=================  ==========================================  ==========================================  ========

In the slip runs the timing offset drifts by 0.072 samples a symbol, so
each 16-symbol frame passes half a sample at least once. How many slips
follow depends on the loop's response, so the count is bounded here and
exact only against the model. A positive ``tw_word`` means that clk_adc runs
slow against the transmitter (about 4,700 at 250 ppm).

5. Not covered
==============

The bench does not cover the items below. They are listed so that the
sign-off record can show what rests on other checks.

=============================================  ===================================================
Item                                           Where it is covered, or why not
=============================================  ===================================================
Weight-memory port A and the same-address      assertions in the RTL (R4, R5), and the exact LLR
rule                                           files once the chain model exists
Rotator loads only at a symbol's first bin,    assertions in ``pilot_track`` and ``equalizer``
the 28-cycle pilot loop (R6)                   (R6)
WL 11 and WL 14 (R3)                           builds with another WL run with ``+no_exact``,
                                               because the bench cannot override the parameter
Exact LLRs and timing words                    need ``model/chain.py``, and without it the runs
                                               check signs, counts and order only
Number and direction of slips                  SLIPS is bounded and the sign of TIMING checked,
                                               and the exact files give both
STATUS.SAMPLE_OVERFLOW set                     no stimulus within the specification overruns the
                                               sample buffers, so the bit is only read as 0
PHASE                                          not compared
Acceptance of the first adc word after a       the word is presented, but the loss of one idle
reset                                          word is not visible at the ports
R7 to R10                                      floorplan check, synthesis record, offset check and
                                               the scan shift simulation
=============================================  ===================================================
