.. ======================================================================
.. chan_est.rst : Channel estimator and weight port arbiter
.. ======================================================================

6.5 Channel estimator
---------------------

``chan_est`` forms the least-squares channel estimate of every bin from the
training symbol, estimates the noise, and writes one MMSE weight word per
bin into the shadow bank of ``u_weights``. It owns port A of the weight
memory and the bank pointer ``active_bank``, and it passes the
decision-directed write-back of ``dd_update`` through the same port. The
least-squares estimate on a known training symbol and the clipping-noise
term follow *Enhanced PAPR Reduction and Channel Estimation Techniques in
Multi-Carrier Wireless Communication System*, Sections 2.8.1 and 2.9.1.

6.5.1 Weight word
~~~~~~~~~~~~~~~~~

The word holds a complex mantissa with a shared exponent, and a scale term
for the demapper. Its format is the same for every ``WL``.

==========  =====  ==========================================================
Field       Bits   Meaning
==========  =====  ==========================================================
``M_RE``    10:0   real mantissa, two's complement
``M_IM``    21:11  imaginary mantissa, two's complement
``E``       25:22  exponent, unsigned
``L``       31:26  LLR scale, unsigned, ``S = 2^(L/4)``
==========  =====  ==========================================================

The weight is ``W = (M_RE + j M_IM) 2^(E - 11)`` and the equalizer output is
``Z = W Yrot`` in units of the ``WL``-bit datapath. A training bin is
equalized to ``2^(WL-2)`` (1024 at ``WL`` 12), so ``Z`` keeps a factor of
two of headroom above the training amplitude.

The sizes follow from the range of the channel. In the 14-bit frame of
Section 6.5.2 a bin estimate lies between 1 and 11585, so ``|W|`` lies
between about 0.18 and 4096 (for ``KAPPA`` up to 255). ``chan_est``
normalizes the larger mantissa into 256 to 511, which leaves one bit for
the decision-directed update to grow a weight by up to 6 dB within a frame.
A 9-bit normalized mantissa with four exponent bits covers that range with
a quantization error below -54 dB of the weight, 20 dB under the error
budget of 1024-QAM. Two 11-bit mantissas, the exponent and a 6-bit scale
fill 32 bits. The LMS increment, typically a fraction of a mantissa LSB, is
kept by dithered rounding in ``dd_update`` (Section 6.9), not by extra
fraction bits. A stored weight of 0 gives ``Z = 0``.

6.5.2 Estimate and noise
~~~~~~~~~~~~~~~~~~~~~~~~

A bin with ``bin_tag[9] = 0`` is a training bin. Its estimate is
``h(k) = t(k) X(k)``, with ``t(k)`` from Section 2.1 and the negation of
``-2^(WL-1)`` held at ``2^(WL-1) - 1``. All arithmetic below works in a
14-bit frame, ``hf = h 2^(14-WL)``, so that the stored word means the same
for every ``WL``.

The FFT window starts ``D0 = 2 ADVANCE + 8`` samples ahead of the symbol
body (``ADVANCE`` above 16 acts as 16), so every estimate carries the
linear phase ``exp(-j 2 pi k D0 / 256)``, plus a few samples of detector
error and channel delay. The noise estimate removes the known part with
the rotation ``h'(k) = hf(k) exp(j 2 pi k D0 / 256)`` and then takes the
second difference

``s(k) = 2 h'(k) - h'(k-1) - h'(k+1)``,

which cancels a constant and any remaining linear phase to first order.
For white noise of variance ``sigma^2`` per bin, ``E|s|^2 = 6 sigma^2``. A
residual delay of ``d`` samples leaves ``|s|^2 / |h|^2`` of about
``(2 pi d / 256)^4``, which for ``d = 4`` biases the estimate by about
-48 dB of the bin power. A first difference over the uncorrected ramp
reads about -11 dB of the bin power at ``D0 = 16``.

The rotation is applied relative to the centre bin, which gives the same
magnitude with one constant a symbol:

``s(k) exp(-j 2 pi k D0 / 256) = 2 hf(k) - (C u + j S v) / 512``,

with ``u = hf(k+1) + hf(k-1)``, ``v = hf(k+1) - hf(k-1)`` and ``C + j S``
the value of ``512 exp(j 2 pi D0 / 256)`` rounded per part, taken from a
17-entry table by ``ADVANCE`` (``model/chan_est.py`` holds the table). The
four products are exact and each part of the bracket is rounded half up:

``g_re = floor((C u_re - S v_im + 256) / 512)``,
``g_im = floor((C u_im + S v_re + 256) / 512)``, ``s = 2 hf(k) - g``.

Each part of the 9-bit constant is within ``2^-10`` of its value, which
moves ``s`` by at most about ``2^-9 |h|`` and reads as at most -62 dB of
the bin power, well under the residual-delay term above.

The centres are bins 2 to 62 and 65 to 126, whose neighbours both carry a
training value and lie in the same half of the spectrum. Bins 1 and 127
therefore enter only as neighbours, and bins 63 and 64, which arrive in
different streams, enter only as neighbours of 62 and 65. Each block of
eight bins, ``8b`` to ``8b+7``, sums ``w(k) |s(k)|^2`` over the centres
that it contains. The weights ``w(2) = 3``, ``w(62) = w(65) = w(126) = 2``
and ``w(k) = 1`` otherwise give every block a total weight of eight. The
block value, used for all eight bins, is

``sigma^2 = min(2^29 - 1, max(NOISE_FLOOR, floor(683 sum / 2^15)))``,

where ``683 / 2^15`` is ``1/48`` within 0.05%. A channel that curves within
the block raises the estimate, which errs on the safe side for the MMSE
weight. ``NOISE_FLOOR`` is in frame units squared (16 is one ``WL`` 12 LSB
squared). The weight itself uses the unrotated ``hf(k)``.

6.5.3 MMSE weight and scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every step is an exact integer operation, reproduced by ``model/chan_est.py``.
For each bin ``k`` from 1 to 127:

=========================  ====================================================
Quantity                   Definition
=========================  ====================================================
``P``                      ``hf_re^2 + hf_im^2``
``KP``                     ``floor(KAPPA P / 256)``, the clipping-noise power
``D``                      ``P + KP + sigma^2``
``N``                      ``sigma^2 + KP``
``n``, ``d``               ``n`` is the leading-one position of ``D``, ``d`` its
                           top 12 bits (``D`` shifted so that 2048 <= d < 4096)
``r0``                     ``T(i)`` with ``i = d[10:6]`` and
                           ``T(i) = round(256 / (1 + (i + 0.5) / 32))``
``r``                      ``floor(r0 floor((2^20 - d r0) / 256) / 256)``,
                           one Newton-Raphson step, ``1/D = r 2^-(11+n)``
``q``                      ``q_re = hf_re r``, ``q_im = -hf_im r``
``u``                      leading-one position of ``|q_re| OR |q_im|``
``E``                      ``u + 4 - n``, held to 0 to 15
``M``                      ``floor((q + 2^(s-1)) / 2^s)`` with ``s = n + E - 12``,
                           held to -1024 to 1023
=========================  ====================================================

So the stored weight is ``W = 2^(WL-2) conj(h) / ((1 + KAPPA/256) |h|^2 +
sigma^2)`` in ``WL`` units, the MMSE weight with the clipping-noise term. The
shift ``s`` is at least 2 whenever ``q`` is not 0. The table seed is good to
about 7 bits and the Newton-Raphson step to about 13, above the 9-bit
mantissa.

The scale term estimates the precision ``1/N0`` of ``Z`` relative to the
training amplitude, ``S = D^2 / (N P)``. It is formed from base-2
logarithms with three fraction bits, ``lg(x) = 8 p + f``, where ``p`` is the
leading-one position of ``x`` and ``f`` the next three bits:

``L = min(63, max(0, floor((2 lg(D) - lg(N) - lg(P) + 1) / 2)))``,

and ``L = 63`` when ``N = 0``. The logarithm is within 0.09 of ``log2``, so
``S`` is within about 1 dB. Bin 0 and every bin with ``P = 0`` get the word 0.
Note that the MMSE weight scales the constellation by
``|h|^2 / D``, which approaches ``1/(1 + KAPPA/256)`` at high SNR. At a bin
SNR of 20 dB the remaining factor ``sigma^2 / P`` costs 0.04 dB, so the bin
gains of the bit-loading table need only include ``1/(1 + KAPPA/256)`` when
``KAPPA`` is not 0.

6.5.4 Order, latency and budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Training bins arrive in pair order, two streams interleaved: bins 0 to 63
rising and bins 127 to 65 falling, with bin 64 second. They must arrive in
128 consecutive cycles, which ``rfft_split`` guarantees, because the delay
line shifts every cycle. Bin 64 belongs to the block of bins 64 to 71,
which arrive last, so it is held and inserted again into the falling
stream two cycles after bin 65. Neighbours in a stream are then always two
entries apart.

The last term of a block needs the bin that arrives 16 cycles after the
block's first bin, and the block value is in its register 11 cycles after
that bin is inserted. The weight pipeline reads the value four cycles
after a bin leaves the delay line, so the line holds 23 entries, the
fewest for which every block value is ready. Each stream keeps two block values, so a
block's value stays readable while the next block of the same stream is
summed.

The following table gives the timing, counted from the cycle in which the
first training bin is on ``bin_*``.

===============================================  ==========
Event                                            Cycle
===============================================  ==========
First port A write (bin 0)                       37
Writes, one a cycle, in arrival order            37 to 165
Last write (bin 64)                              166
Earliest ``eq_sym_start`` of data symbol 0       271
===============================================  ==========

The earliest data-symbol start is the 141-cycle spacing plus the 130 cycles
from the symbol's first bin to its ``ready_valid`` and ``sym_start``, so
the last write is 105 cycles ahead of it. A training symbol may follow
another 141 cycles later. The delay line then shifts both, and the second
symbol's first write comes after the first symbol's last.

6.5.5 Weight port A and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank ``b`` holds words ``{b, k}``. Training writes go to the shadow bank,
``!active_bank``. Decision-directed writes arrive on ``dd_we``, ``dd_addr``
and ``dd_wdata``, each carrying the bank it was read from in ``dd_addr[7]``.
The arbiter registers the chosen write, so a write reaches the macro one
cycle after it is presented.

The following table gives every outcome on port A.

==============================================  ================================
Case                                            Outcome
==============================================  ================================
Training write and decision-directed write in   The training write is done, the
one cycle                                       decision-directed write is
                                                dropped
Decision-directed write from the first          Dropped
training write until the bank swap
Decision-directed write for the bank that is    Dropped
not active
Any other decision-directed write               Written
Last training write of a symbol (bin 64)        The swap is armed
First ``eq_sym_start`` with ``eq_sym_tag[9]``   ``active_bank`` toggles in the
= 1 while the swap is armed                     next cycle, the suspension ends
Training write while the swap is armed          The swap is disarmed until that
                                                symbol's last write
==============================================  ================================

The equalizer issues its first read of a symbol two cycles after its
``sym_start``, so the first data symbol of a frame reads the new bank and
the previous bank is never read again. Training writes never meet an
equalizer read on one address, because they go to the other bank.
Decision-directed writes are covered in Section 6.9. ``KAPPA``,
``NOISE_FLOOR`` and ``ADVANCE`` (input ``window``) are sampled with the
first bin of a training symbol. ``ADVANCE`` must then still hold the value
with which ``fft128`` started that symbol, which is the case when it is
changed between frames.

6.5.6 Reset
~~~~~~~~~~~

Reset clears ``active_bank`` to 0, the swap and the suspension. The banks
hold no valid weights until the first training symbol has been written.
``fft128`` passes no data symbol before a training symbol after reset, so
the first data symbol reads the bank written by that training symbol.

6.5.7 Assertions
~~~~~~~~~~~~~~~~

The following table lists the assertions in ``chan_est``.

==============================================  ================================
Assertion                                       Fires when
==============================================  ================================
Pair order                                      A training bin index differs
                                                from the pair order
Reinsertion slot                                A training bin arrives in one of
                                                the two cycles that insert bin 64
Contiguous arrival                              A training symbol's bins are not
                                                on ``bin_*`` in consecutive
                                                cycles
Weights ready                                   A data symbol's ``eq_sym_start``
                                                comes before the last training
                                                write of the frame
==============================================  ================================
