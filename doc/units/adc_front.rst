.. ======================================================================
.. adc_front.rst : Section 6.1, front end
.. ======================================================================

6.1 adc_front
-------------

adc_front runs entirely on clk_adc. It registers the sample bus, removes
the DC level, finds each frame with a delay-and-correlate detector on the
synchronization symbol, cuts the training and data symbols into 288-sample
windows and writes them into the two sample buffers through port A. A
finished symbol is handed to smp_cdc with its slot and tag. Sample slips
requested by pilot_track move the start of a later window by one sample.

6.1.1 Ports
~~~~~~~~~~~

The unit has the ports that ``bbrx`` connects, plus ``scan_en`` for the
test enable of its clock gate.

=================  ===  ====  ==============================================
Port               Dir  Bits  Function
=================  ===  ====  ==============================================
adc_data           in   24    sample pair, ``[11:0]`` first, offset binary
adc_valid          in   1     ``adc_data`` holds a new word
rx_enable          in   1     CTRL.RX_EN
det_threshold      in   8     DETECT.THRESHOLD
det_floor          in   8     DETECT.FLOOR
frame_len          in   8     FRAME.FRAME_LEN
slip_valid         in   1     slip request, one cycle, with the two below
slip_dir           in   1     1 shortening (287), 0 lengthening (289)
slip_target        in   8     data symbol number of the window to move
slip_frame         in   1     frame parity of the request
buf_we             out  2     write enable of ``u_smp_buf0`` and ``u_smp_buf1``
buf_addr           out  8     word address, 0 to 143
buf_wdata          out  32    ``[15:0]`` first sample, ``[31:16]`` second
slot_free          in   2     slot may be written (from smp_cdc)
sym_done           out  1     symbol complete, one cycle
sym_slot           out  1     slot of the symbol, valid with ``sym_done``
sym_tag            out  10    ``{kind, last, index}``, valid with ``sym_done``
frame_count        out  16    frames detected, saturating
slip_count         out  16    slips applied, saturating
overflow_event     out  1     a symbol was dropped, one cycle
scan_en            in   1     test enable of the delay-line clock gate
=================  ===  ====  ==============================================

6.1.2 Capture and DC removal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``adc_data`` and ``adc_valid`` go straight into flops, because the bus is
valid only until 0.5 ns after the clock edge at the pin. Each 12-bit code
``a`` becomes ``c = a - 2048`` by inverting its top bit.

The DC level is a running mean kept as a 23-bit sum ``D`` with
``m = floor(D / 1024)``. Each word adds its two samples and removes twice
the mean:

``D <- D + c0 + c1 - 2 m``

so that ``D`` settles at 1024 times the mean with a time constant of 1024
samples (4.3 us). The output sample is ``y = c - m``. Because ``c`` and
``m`` both lie in -2048 to 2047, ``y`` lies in -4095 to 4095, which is
13 significant bits, stored sign-extended to 16. Word ``q`` always uses
the mean after word ``q - 2``, also across ``adc_valid`` gaps.

The sum is frozen from the word before the training start to the word
holding the last sample of the frame, so every sample of a frame is offset
by one constant and only bin 0 is affected. Between frames it runs. After
a change of the light level the detector needs the mean to settle, which
takes about 7,000 samples for an error of 0.5 codes from a step of 500.

6.1.3 Detector
~~~~~~~~~~~~~~

The detector works on a coarse copy of the samples,

``x = clip(floor((y + 64) / 128), -15, 15)``

which maps the whole ADC range onto 5 bits and clips only samples beyond
1,984 codes. A delay line of 129 words (258 samples, 1,290 flops) holds
``x``. It shifts only on a new word and is clocked through one
``clock_gate`` instead of an enable on each flop.

For the window that starts at sample ``d``, the detector keeps

``P(d) = sum over i = 0..127 of x(d+i) x(d+i+128)``

``E(d) = sum over i = 0..127 of x(d+i+128)^2`` (later half)

``F(d) = sum over i = 0..127 of x(d+i)^2`` (earlier half)

as running sums that move by two samples a cycle. The entering and
leaving terms of a word

``x(n-128) (x(n) - x(n-256))``, ``x(n)^2 - x(n-128)^2`` and
``x(n-128)^2 - x(n-256)^2``

are formed from the delay line without a register and added into word
totals, which are the first register after the line. The totals of a word
are registered at the end of its first cycle in the line, under the valid
of that word, and each running sum adds them in the next cycle with a
single adder in its loop. ``F`` is kept as ``3F``, and the window energy

``L = max(E, 3F/4)``

is held as ``max(4E, 3F)`` in a register beside the sums, outside their
loops. The table gives the widths.

====================  ========================  =====================
Quantity              Range                     Format
====================  ========================  =====================
``x``                 -15 to 15                 5 bits signed
sample step of P      -450 to 450               10 bits signed
sample step of E, F   -225 to 225               9 bits signed
``P``                 -28,800 to 28,800         16 bits signed
``E``                 0 to 28,800               15 bits unsigned
``3F``                0 to 86,400               17 bits unsigned
``4L``                0 to 115,200              17 bits unsigned
``THRESHOLD x 4L``    below 2^25                25 bits unsigned
====================  ========================  =====================

The sums are exact integers, and the delay line and sums clear together
at reset, so they never drift. They are tested once a word, at the even
window position ``d = 2q - 254`` closed by word ``q``, where words and
samples are counted from reset and sample ``2q`` is ``[11:0]`` of word
``q``. A window hits when

``P > 0``, ``L >= 64 + 128 FLOOR`` and ``128 P >= THRESHOLD x L``,

computed as ``512 P >= THRESHOLD x 4L`` without rounding. THRESHOLD is
therefore in units of 1/128 of the window energy, and its reset value
0x60 asks for a normalized correlation of 0.75. The floor of 64 at FLOOR 0
(an rms of 0.7 in units of ``x``, about 90 codes) keeps noise in silence
from hitting. Mains-driven and PWM-dimmed lamps leave a slow residue after
DC removal that is almost equal in the two halves of the window, so in
silence it passes the ratio test at any THRESHOLD, and FLOOR is raised
above its level. Both low bytes of ``4 (64 + 128 FLOOR)`` are zero, so the
floor test compares bits ``[16:8]`` of the ``4L`` register with
``{FLOOR, 1}``.

The earlier half enters the test because of the tail of a frame that runs
into silence. When the later half holds only the last ``m`` samples of the
frame, ``E`` and ``P`` are sums over those ``m`` samples, and a test
against ``E`` alone is the correlation of a handful of samples. At
500 codes rms, the level of the generated test cases, ``x`` has an rms of
4 and ``E`` passes 64 with ``m = 4``. Such windows hit often enough to
detect a frame several hundred cycles early. With ``L`` the earlier half, which is still full,
sets the scale. For ``E < 3F/4`` the ratio is at most

``P / L <= sqrt(E F) / (3F/4) = (4/3) sqrt(E/F)``

which stays below 0.75 for ``m < 41`` and above that needs a correlation
of ``0.56 sqrt(128/m)`` between the two halves (0.65 at ``m = 96``),
which the samples of a data symbol do not give. On the plateau both
halves hold the same signal, and on the rise from silence ``F`` is the
smaller, so ``L = E`` in both and the detection of a real frame is that
of the later half alone. The factor 3/4 leaves room for noise between
the halves on the plateau. A plain ``max(E, F)`` missed 8 more of the
288 frames of the first sweep in Section 6.1.4.

Every even bin, pilots included, repeats after 128 samples within one
symbol, so a symbol whose power lies mostly on even bins correlates with
itself. With THRESHOLD 0x30 or 0x40 and data bins 18 dB below the pilots
the tail can still hit. THRESHOLD should be 0x50 or more.

6.1.4 Symbol timing
~~~~~~~~~~~~~~~~~~~

The synchronization symbol is a 32-sample prefix and two equal halves of
128 samples, so sample ``n`` equals sample ``n + 128`` for ``n`` from the
symbol start ``s0`` to ``s0 + 159``. Without noise, ``P(d) = E(d)`` for the 33 positions
``d = s0`` to ``s0 + 32`` (the plateau). Before the plateau ``P / E``
rises over 128 positions, and after it falls over 128.

The first hit between frames detects the frame. The unit then searches
the plateau start as the last fall of the squared difference of the two
halves,

``D(d) = sum over i = 0..127 of (x(d+i) - x(d+i+128))^2 = E + F - 2P``

which is 0 on the plateau without noise. On the ramp each word takes two
pairs of unequal samples out of ``D`` and brings two equal pairs in, so
``D`` falls with every word, by about ``E / 64`` after silence and
``E / 32`` after the data symbol of a frame that has just ended. ``P``
rises there only on average, because the products of the earlier
frame's samples with the synchronization symbol leave it one pair a word
and are as likely to be negative as positive. Noise enters ``D`` only as
the difference of two noise samples, so ``D`` stays flat on the plateau.

The search works on ``3D = 3E + 3F - 6P``, formed from the sums of the
tested word in the stage that forms ``THRESHOLD x 4L``, as an unsigned
value below 2^19 (0 to 345,600). It takes no multiplier. For each tested
word, in order:

1. The hit sets the peak to ``3D`` of that word.
2. A later word with ``3D + floor(E / 32) <= peak`` moves the peak to its
   own ``3D`` and position. The margin of two thirds of the fall after
   silence keeps noise on the plateau from moving the peak late.
3. The search ends with the sixth word in a row that does not move the
   peak.

The margin ``floor(E / 32)`` of the same word is added to ``3D`` in the
stage after it, alongside the hit test. The peak is a 19-bit unsigned
register, and the sum, at most 346,500, is compared with it without
rounding.

With the peak at word ``q`` (``d = 2q - 254``), the training symbol starts
at sample ``d + 280``, that is word ``q + 13``, always at an even sample.
The estimate is biased eight samples early, because a window that starts
inside the cyclic prefix loses nothing, while a late one takes in the
next symbol. The length of the search follows from the pipeline. The test
of word ``q`` reaches the control five cycles after word ``q`` was at the
write stage, so the decision at word ``q + 6`` is taken with at most word
``q + 11`` written, and the DC sum can still be frozen from word
``q + 12``.

The figures below come from ``model/plateau_figures.py``. The model was
run over SNR 8, 12, 18 and 30 dB, a flat and two multipath channels,
THRESHOLD 0x30, 0x50 and 0x70 and eight seeds, one frame after silence
each (288 frames). Of the 271 frames detected once, the training start
fell from 12 samples before the true start to the true start between the
5th and 95th percentiles. The extremes, 14 samples early and 20 late,
occurred at 8 dB, where 17 frames were missed. A flat channel without
noise gives 12 samples early. A test against ``E`` alone gives the same
figures, except that 24 of the frames are detected a second time on
their tail.

A second run sends four frames of three data symbols, each followed by
two or three idle symbols, at 250, 500 and 1,000 codes rms, SNR 12, 18,
30 and 48 dB, three channels, four seeds and THRESHOLD 0x50 and 0x60
(1,152 frames). The table gives the outcome.

==================================  ==============  ==============
Outcome                             Test against E  Test against L
==================================  ==============  ==============
training within 8 words of its      1,072           1,151
true start
training 9 to 17 words off          1               1
detection on the previous tail      92              0
frame missed                        79              0
==================================  ==============  ==============

A detection on a tail also costs the frame that follows, because its
synchronization symbol passes while the unit cuts the false frame. The
one frame 9 to 17 words off starts late, at 12 dB.

A third run sends six frames of one data symbol with no gap between
them, each with its own synchronization symbol, after 3,000 samples of
silence. It uses 500 codes rms, a flat channel, 35 dB, THRESHOLD 0x60,
FLOOR 0, FRAME_LEN 1 and a uniform profile of 1 to 6 bits, over 60 seeds
(360 frames). Every frame was received without a bit wrong, and the
training start fell from 10 to 8 samples early between the 5th and 95th
percentiles, with extremes of 14 samples early and 0.

6.1.5 Windows and buffer writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Window 0 is the training symbol and window ``n`` (1 to FRAME_LEN) is data
symbol ``n - 1``. FRAME_LEN is sampled at detection, and 0 acts as 1.
Every window is 288 samples, and window ``n + 1`` starts 288 samples after
window ``n`` unless a slip moves it (Section 6.1.6). Word ``w`` of a window
is ``{sample 2w + 1, sample 2w}`` of it and is written to address ``w``.
A window that starts at the second sample of an input word is assembled
with the one-sample realignment register, which holds the second sample of
the previous word.

The table gives the tag of each window.

=========  =====  =====================  ===========================
Window     kind   last                   index
=========  =====  =====================  ===========================
0          0      0                      frame parity in bit 0
n >= 1     1      1 when n = FRAME_LEN   n - 1
=========  =====  =====================  ===========================

The frame parity is a flop of its own, 0 after reset and inverted at every
detection, so the first frame after reset has parity 1. The frame counter
is not used for it, because it saturates.

Slots alternate between ``u_smp_buf0`` and ``u_smp_buf1``, starting after
reset with slot 0. When a window starts, the unit checks ``slot_free`` of
the next slot. If the slot is free, the window is written there and the
next window will try the other slot. If it is not free, the window is
dropped. Nothing is written and no hand-over follows, ``overflow_event``
is 1 for one cycle, the window still counts, and the next window tries
the same slot again. The training symbol follows the same rule. The next
window keeps its own index in the tag, so the core sees the index of the
dropped window missing. A slot that was handed over is free again after
the time that Section 6.2.3 gives, and with clk_core as specified always
before the window after next starts.

Buffer words pass a write queue of four words. Normally each input word
gives one buffer word and the queue stays empty. A shortening slip from a
window that starts at an odd sample makes one input word close the old
window and open the new one, so two buffer words arise in one cycle and
one waits in the queue. The queue empties in any cycle without a buffer
word: a gap in ``adc_valid``, the skipped word of a lengthening slip, or
the synchronization symbol of the next frame. ``sym_done`` is 1 in the
cycle after word 143 of a written window is presented to the macro, with
``sym_slot`` and ``sym_tag``. The synchronization symbol is never written.

After the last word F of window FRAME_LEN the unit searches again, from
the window closed by word F + 1, so a frame may follow the previous one
immediately.

6.1.6 Sample slips
~~~~~~~~~~~~~~~~~~

A slip adds or drops one sample at a symbol boundary, the sample add/drop
of *A DoF-Based Spectral Detector and A Baseband Processor for Multiuser
MIMO-OFDMA Based Cognitive Radio Systems*. With ``slip_dir = 1`` the
window of data symbol ``slip_target`` starts 287 samples after the
previous window, and with ``slip_dir = 0`` 289 samples after it. The two
windows then share one sample, or one sample belongs to neither.

Every request carries the parity of the frame that it was measured in
(``slip_frame``), which pilot_track takes from the training tag. A request
made near the end of a frame can reach clk_adc after the next frame has
been detected, when frames follow each other without a gap, and its
target index then names a symbol of the wrong frame. A request belongs to
the frame being cut when ``slip_frame`` equals that frame's parity, and
only such requests are used.

Requests are kept in a table of eight windows, from the next window to
start onward. A request is entered when it belongs to the frame, arrives
while the frame is being cut (after the plateau search) and names a data
symbol below the frame's FRAME_LEN. It is used at the last word of the
window before its target, which is where the stride is fixed. The table
gives the outcome of every request. ``slip_count`` (SLIPS) counts the
slips applied, and no other request.

=======================================  ==================================
Request                                  Outcome
=======================================  ==================================
own frame, target within FRAME_LEN, not  entered, then applied and
started, within 8 windows                counted
same target as an earlier request        replaces the earlier request
another frame's parity                   dropped
target not below FRAME_LEN               dropped
own frame, target already started or     dropped, assertion
starting in the cycle of the request,
or the frame already ended
own frame, target 8 or more windows      dropped, assertion
ahead
while searching or before the start      dropped
shortening from an odd window with the   refused, the window starts 288
queue full                               samples after the previous one
=======================================  ==================================

pilot_track requests a slip for symbol ``n + 5`` after measuring symbol
``n``, which arrives more than a symbol before the boundary. The queue can
refuse a slip only after four shortening slips from odd windows in one
frame without a gap. A 255-symbol frame at 100 ppm needs about 7.4 slips
in one direction, half of them from odd windows.

The parity restarts at 0 with ``rst_n``. A request from a frame cut by
the reset that reaches clk_adc after the next frame has been detected
therefore belongs to that frame when the two parities happen to agree,
and is used if its target has not started and dropped otherwise, without
an assertion (Section 6.1.9).

6.1.7 Latency and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the delays from a word on the pins (cycle ``c``) with the
queue empty.

==============================  =======
Event                           Cycle
==============================  =======
capture flops hold the word     c + 1
DC removal, write stage         c + 2
buffer write presented          c + 3
``sym_done`` after word 143     c + 4
detector test of the word       c + 7
==============================  =======

A window takes 144 input words, 143.5 after a shortening slip, and one
buffer write a word. Successive ``sym_done`` pulses are therefore at
least 143 cycles apart, which is the figure that Section 3.2 starts from.

6.1.8 Settings and reset
~~~~~~~~~~~~~~~~~~~~~~~~

THRESHOLD and FLOOR are used by the test of the next word. RX_EN is
checked at each hit, so a frame found before RX_EN falls is cut to its
end. FRAME_LEN is sampled at detection.

``rst_n`` restarts the search and clears the delay line, the sums and
the DC sum (mean 2048 codes). The queue empties and the slot pointer
returns to slot 0. A frame cut by the reset is abandoned and none of its
remaining symbols is handed over. RX_EN is 0 in the clk_adc copy until
reg_port has sent the settings again (Section 6.11).

6.1.9 Assertions
~~~~~~~~~~~~~~~~

Two immediate assertions check slip requests of the own frame whose
target lies below FRAME_LEN. One fires for a target that has started,
starts in the cycle of the request, or belongs to a frame that has ended,
and one for a target eight or more windows ahead. Requests of another
frame raise no assertion, because back-to-back frames produce them in
normal operation.

Neither assertion is checked in the first 432 cycles after ``rst_n``
rises, because a request that the core made for a symbol handed over
before the reset can still arrive then. The core takes the last such
symbol at most three clk_core cycles after ``rst_n`` falls, when the
reset flag reaches it (Section 6.2.5). pilot_track requests the slip 420
clk_core cycles after ``core_sym_start`` (Sections 6.3.4, 6.4.3 and
6.6.9), and smp_cdc delivers it 5 to 7 clk_adc cycles later (Section
6.2.6), so the request arrives at most 431 cycles after ``rst_n`` falls,
one cycle being the phase between the two clocks.
A request of a frame detected after the reset comes no earlier than about
800 cycles after ``rst_n`` rises, because the first hit needs 64 words of
the new frame in the delay line and data symbol 0 must then be written
and measured. The counter that times the 432 cycles feeds only the
assertions and is removed in synthesis.

6.1.10 Size
~~~~~~~~~~~

Yosys with the slow-corner library gives 6,024 cells, of which 1,966 are
flops and 1,290 of those the delay line. The worst register-to-register
path in OpenSTA on that netlist, without wires and with the setup
uncertainty of 0.25 ns, has 1.17 ns of slack at the slow corner and runs
from the window index to the slip table. The path from the delay line
through the terms to the word totals has 2.76 ns, and the ``3D`` sum of
the threshold stage has 2.64 ns.
