.. ======================================================================
.. pilot_track.rst : Section 6.6, pilot phase and timing tracking
.. ======================================================================

6.6 pilot_track
---------------

pilot_track takes the eight pilot bins of every symbol from the rfft_split
output stream (``bin_*``), measures their phase against the training
symbol, fits a common phase and a phase slope across the band, and runs
one PI loop on each. From the loops it issues a rotator update for the
equalizer, the timing word ``tw_word`` and, when the timing offset passes
half a sample, a slip request to the front end. The loops follow the
joint carrier and timing tracking of *OFDM Transceiver System Design over
Multipath Frequency-Selective Fading Channel Using Joint Carrier
Synchronization and Channel Equalization Algorithm and Its CORDIC-Based
VLSI Architecture Design*, Section 5, and the angle is measured by CORDIC
vectoring as in Section 7.2 of the same work.

6.6.1 Ports
~~~~~~~~~~~

The unit runs on clk_core. Its ports are listed below.

================  ====  ====  ===================================================
Port              Dir   Bits  Function
================  ====  ====  ===================================================
bin_valid         in    1     bin on ``bin_re``, ``bin_im``, ``bin_index``
bin_first         in    1     first bin of a symbol, samples the settings
bin_last          in    1     last bin of a symbol (not used)
bin_index         in    7     bin number ``k``, pilots where ``k mod 16 = 8``
bin_re, bin_im    in    WL    bin value, signed
bin_tag           in    10    symbol tag ``{kind, last, index}``
track_enable      in    1     TRACK_EN
loop_gains        in    16    LOOP
rot_valid         out   1     rotator update, one cycle
rot_phase         out   16    phase at bin 0 of the next data symbol
rot_slope         out   16    phase increment per bin
rot_source        out   8     index ``n`` of the data symbol measured
tw_word           out   16    timing word, changes only with ``tw_strobe``
tw_strobe         out   1     one cycle, together with ``rot_valid``
slip_req          out   1     slip request, one cycle
slip_dir          out   1     1 shortening (287 samples), 0 lengthening (289)
slip_target       out   8     data symbol index at which the slip applies
slip_frame        out   1     frame parity taken from the training tag
phase_status      out   16    measured common phase, read as PHASE
================  ====  ====  ===================================================

6.6.2 Phase convention
~~~~~~~~~~~~~~~~~~~~~~

Phases are 16-bit two's complement words with a full circle of 2^16
(Section 4). A receive window that starts ``tau`` samples late turns bin
``k`` by ``+2 pi k tau / 256``, which is ``256 k tau`` phase units. A
timing offset therefore shows as a slope of ``256 tau`` units per bin,
and a one-sample shift of the window changes the slope by 256 units per
bin and the phase at bin 64 by 16384 units (a quarter circle). The phase
at bin 0 does not change with timing.

The pilot of bin ``k`` has the offset ``d = k - 64`` from the band centre,
``d = 8c`` with ``c = 2p - 7`` for pilot number ``p = (k - 8) / 16``. The
offsets are -56, -40, ..., 56, and the sum of their squares is 10752.

6.6.3 Measurement
~~~~~~~~~~~~~~~~~

Two identical vectoring engines (``cordic_vector``) take the pilots in
turn, so the two pilots of a pair, which leave the split in consecutive
cycles, run side by side. Each engine computes ``z0 + atan2(y, x)`` with
the angle in units of 2^-24 of a circle:

1. The input is extended to ``WL + 4`` bits with two guard bits below the
   LSB. A vector with ``x < 0`` is turned by -90 degrees (``y >= 0``) or
   +90 degrees (``y < 0``) and ``z`` is corrected by 2^22 accordingly.
2. Fourteen micro-rotations follow, step ``i`` = 0 to 13, one a cycle.
   With ``y >= 0`` the step computes ``x + (y >>> i)``,
   ``y - (x >>> i)`` and ``z + A(i)``, otherwise the opposite signs.
   ``A(i)`` is ``atan(2^-i)`` in units of 2^-24 of a circle, rounded to
   the nearest integer (2097152, 1238021, 654136, ..., 326). The shifts
   are arithmetic, so they round towards minus infinity.

The last step leaves at most ``atan(2^-13)``, 1.3 units of 2^-16, so the
angle error is set by the input noise and not by the engine. The CORDIC
gain only scales ``x`` and does not enter the angle.

On a training symbol (kind 0) every engine starts from ``z0 = 0``, and
the angle of pilot ``p``, rounded to 16 bits (add 128, keep bits
``[23:8]``), is stored as its reference ``R(p)``. Keeping the reference as
an angle gives the phase of ``X(p) conj(R(p))`` without a complex
multiplier. The training and pilot values come from the same sequence
(Section 2.1), so ``t(k) p(k) = +1`` and the difference is the phase
change of the pilot since training.

On a data symbol the engine starts from

``z0 = -(R(p) << 8) - phase - 8 c slope``  (modulo 2^24)

where ``phase`` and ``slope`` are the loop predictions for this symbol
(Section 6.6.5). It therefore returns the residual ``e(p)`` of the pilot
directly, as a signed 24-bit value. A pilot can turn through any angle
between symbols as long as the prediction follows it, and no angle wraps
in the fit.

6.6.4 Fit
~~~~~~~~~

When the eighth residual of a symbol is in, the phase and slope errors
are formed from the sums ``S0 = sum e(p)`` and ``S1 = sum c(p) e(p)``,
both exact:

``phase_error = (S0 + 4) >>> 3``

``slope_error = (S1 x 3121 + 2^21) >>> 22``

The phase error is the mean residual. The slope error is the
least-squares slope ``sum d e / 10752 = S1 / 1344``, with 1/1344 taken as
3121 / 2^22 (relative error 7.6 x 10^-5). Both carry 8 fraction bits of a
phase unit, the slope per bin.

6.6.5 Loops
~~~~~~~~~~~

The loop state is four signed 24-bit registers with 8 fraction bits:
``phase`` (the phase at bin 64 predicted for the next data symbol,
modulo 2^24), ``phase_rate``, ``slope`` (per bin) and ``slope_rate``.
Each data symbol with TRACK_EN set updates them as follows, ``>>>`` being
an arithmetic shift by the LOOP field named.

=========================  =============================================================
Register                   New value
=========================  =============================================================
phase_rate                 ``phase_rate + (phase_error >>> KI_phase)``
phase                      ``phase + phase_rate' + (phase_error >>> KP_phase) + step_phase``
slope_rate                 ``slope_rate + (slope_error >>> KI_timing)``
slope                      ``slope + slope_rate' + (slope_error >>> KP_timing) + step_slope``
=========================  =============================================================

The primed rates are the new values, and all sums wrap at 24 bits. The
slip steps are zero except at the symbol before a slip (Section 6.6.7).

Each loop is a type-2 loop whose prediction for symbol ``n + 1`` uses the
measurement of symbol ``n``, one symbol of loop delay. With
``Kp = 2^-KP`` and ``Ki = 2^-KI`` its characteristic equation is

``z^2 + (Kp + Ki - 2) z + (1 - Kp) = 0``

and it is stable for ``0 < Kp < 2``, ``Ki > 0`` and ``2 Kp + Ki < 4``.
Every LOOP setting gives ``Kp, Ki <= 1`` and is therefore stable. A
sampling offset of 100 ppm moves the window by 288 x 10^-4 samples a
symbol, a slope ramp of 7.37 units per bin per symbol, which a type-2 loop
follows with no steady-state error. The reset value of LOOP is
**0x2121** (``Kp = 1/2`` and ``Ki = 1/4`` in both loops). Its poles lie at
radius 0.71, so the loops settle within about ten symbols, and the slope
ramp of 100 ppm in either direction is followed.

6.6.6 Outputs
~~~~~~~~~~~~~

After the update of data symbol ``n`` the unit asserts ``rot_valid`` and
``tw_strobe`` for one cycle with the values below. The equalizer loads the
update at the first bin of data symbol ``n + 1``, so the pilots of symbol
``n`` correct symbol ``n + 1``.

==============  ===============================================================
Port            Value
==============  ===============================================================
rot_slope       ``slope`` rounded to whole units (add 128, bits ``[23:8]``)
rot_phase       ``phase`` rounded the same way, minus ``64 x rot_slope``,
                modulo 2^16, so that the rotation is exact at bin 64
rot_source      ``n``
tw_word         ``slope_rate`` saturated to -32768 to 32767
phase_status    ``phase`` before the update plus ``phase_error``, rounded:
                the common phase measured on symbol ``n``
==============  ===============================================================

``tw_word`` is the drift of the slope per symbol. One LSB is 2^-8 units
per bin per symbol, which is a sampling-frequency error of
``2^-8 / (256 x 288) = 5.30 x 10^-8`` (0.053 ppm), and 100 ppm reads as
1887. A positive word means that the window drifts late, that is, clk_adc
runs slow against the transmitter and should be raised. A clock generator
that integrates the word drives it towards zero.

6.6.7 Slips
~~~~~~~~~~~

After the update of data symbol ``n``, a slip is requested when all of
the following hold: TRACK_EN is set, no slip is pending, ``n <= 250``, and
``|slope| > 128`` units per bin (the predicted timing offset is past half
a sample). ``slip_req`` is then asserted for one cycle, together with
``rot_valid``, with ``slip_target = n + 5`` and ``slip_dir = 1`` for a
positive slope (shortening, the window of symbol ``n + 5`` starts one
sample early) or 0 for a negative slope (lengthening). ``slip_frame`` is
the frame parity, ``bin_tag[0]`` of the last training symbol, which lets
adc_front drop a request that reaches it after the next frame has been
detected. Targets past the end of the frame are requested too, and
adc_front drops them.

The slip stays pending until the update of symbol ``n + 4``, which
predicts symbol ``n + 5`` and adds the step of the slip.

=============  ================  ================
slip_dir       step_slope        step_phase
=============  ================  ================
1 shortening   -256 units/bin    -16384 units
0 lengthening  +256 units/bin    +16384 units
=============  ================  ================

The correction applied to symbol ``n + 5`` thus includes the slip, and
the loops see no step. No new slip is requested while one is pending. A
training symbol drops a pending slip, because the loops restart there.

6.6.8 Symbol kinds and settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TRACK_EN and LOOP are sampled at the first bin of each symbol and hold for
that symbol's measurement and update.

================  =================================================================
Case              Behaviour
================  =================================================================
Training symbol   References stored, all four loop registers cleared, a pending
                  slip dropped, frame parity taken from ``bin_tag[0]``. No
                  update, ``tw_word`` keeps its value.
Data, TRACK_EN 1  Update as in Sections 6.6.5 to 6.6.7.
Data, TRACK_EN 0  The loop registers are cleared and the update carries
                  ``rot_phase = rot_slope = 0`` and ``tw_word = 0``. No slip is
                  requested. ``phase_status`` still gives the measured phase.
================  =================================================================

6.6.9 Latency and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pilots leave the split at output numbers 16, 17, 48, 49, 80, 81, 112
and 113, counted from ``bin_first``. Counting the cycle in which the last
pilot is on the ``bin_*`` ports as cycle 0, the update is built as
follows.

=======  ==============================================================
Cycle    Step
=======  ==============================================================
1        pilot, reference and ``c x slope`` registered, start angle formed
2        engine loaded with the pre-rotated vector
3 - 16   fourteen micro-rotations, residual ready in cycle 16
17       residual registered
18       ``c x e`` registered
19       sums complete
20       phase error and partial products of the slope error
21       slope error and measured phase
22       rates and proportional terms
23       predictions
24       ``rot_valid``, ``tw_strobe``, ``slip_req`` and port words
=======  ==============================================================

The loop takes 24 cycles against the budget of 28. The update of symbol
``n`` is complete at output number 137, before the next symbol can start
(141 cycles after the previous one, Section 3.2), so the next symbol's
pilots always see the new predictions. Each engine is busy 15 cycles per
pilot and receives one pilot every 32 cycles.

6.6.10 Reset
~~~~~~~~~~~~

Reset clears the loop registers, the references, the frame parity, a
pending slip and every output, so ``tw_word`` and ``phase_status`` read 0 and no update is issued
until a data symbol has been measured. The core ignores data symbols until
the next training symbol, so the references are always those of the
current frame when they are used.

6.6.11 Assertions
~~~~~~~~~~~~~~~~~

Three assertions in ``pilot_track.sv`` check every symbol.

=============  ==================================================================
Name           Fails when
=============  ==================================================================
budget_met     28 cycles after a data symbol's output number 113 on
               ``bin_*``, ``rot_valid`` has not been asserted
strobe_paired  ``tw_strobe`` differs from ``rot_valid``
engine_free    a pilot is started on an engine that is still busy
=============  ==================================================================

``budget_met`` fires, for example, when a data symbol carries fewer than
eight pilot bins, because its update is then never issued.
