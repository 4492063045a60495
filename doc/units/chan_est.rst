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

The noise is estimated per block of eight bins, ``8b`` to ``8b+7``. Each
block has four difference pairs, ``(8b, 8b+1)``, ``(8b+2, 8b+3)``,
``(8b+4, 8b+5)`` and ``(8b+6, 8b+7)``. In block 0 the pair ``(0, 1)`` is
replaced by ``(1, 2)``, because bin 0 carries no training value. For a
channel that changes little between neighbouring bins, each difference has
the noise of two bins, so the four squared magnitudes sum to
``8 sigma^2``. The block value, used for all eight bins, is

``sigma^2 = max(NOISE_FLOOR, floor(sum |hf(a) - hf(b)|^2 / 8))``.

A channel that varies within the block raises the estimate, which errs on
the safe side for the MMSE weight. ``NOISE_FLOOR`` is in frame units
squared (16 is one ``WL`` 12 LSB squared).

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
``|h|^2 / D``, which approaches ``1/(1 + KAPPA/256)`` at high SNR. The bin
gains of the bit-loading table should include that factor when ``KAPPA`` is
not 0.

6.5.4 Order, latency and budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Training bins arrive in pair order, two streams interleaved: bins 0 to 63
rising and bins 127 to 65 falling, with bin 64 second. A block is complete
once its last pair has arrived, so every estimate passes an 18-entry delay
line before its weight is formed, and the block value is ready when the
first bin of the block leaves the line. Bin 64 belongs to the block of bins
65 to 71, which arrive last, so it is held and inserted again after bin 65.
Each block keeps two noise values per stream, so a block's value stays
readable while the next block of the same stream is summed.

The following table gives the timing, counted from the cycle in which the
first training bin is on ``bin_*``.

===============================================  ==========
Event                                            Cycle
===============================================  ==========
First port A write (bin 0)                       31
Writes, one a cycle, in arrival order            31 to 159
Last write (bin 64)                              160
Earliest ``eq_sym_start`` of data symbol 0       271
===============================================  ==========

The earliest data-symbol start is the 141-cycle spacing plus the 130 cycles
from the symbol's first bin to its ``ready_valid`` and ``sym_start``, so
the last write is 111 cycles ahead of it. A training symbol may follow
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
Decision-directed writes are covered in Section 6.9. ``KAPPA`` and
``NOISE_FLOOR`` are sampled with the first bin of a training symbol.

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
Weights ready                                   A data symbol's ``eq_sym_start``
                                                comes before the last training
                                                write of the frame
==============================================  ================================
