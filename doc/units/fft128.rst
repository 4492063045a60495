.. ======================================================================
.. fft128.rst : Section 6.3, 128-point complex FFT
.. ======================================================================

6.3 fft128
----------

fft128 reads one symbol from a sample buffer and computes the 128-point
complex transform ``Z[k]`` of ``z[m] = x[2m] + j x[2m+1]``, ``m`` = 0 to
127, where ``x[n]`` are the 256 real samples of the symbol body. The
pipeline is a radix-2^2 single-path delay feedback (SDF) structure with
seven butterfly stages and takes one complex sample per cycle. The 256-point
real transform is completed by rfft_split (Section 6.4).

6.3.1 Input
~~~~~~~~~~~

On ``sym_start`` the unit samples ``sym_slot``, ``sym_tag`` and ``window``.
A window above 16 acts as 16. The unit then reads 128 consecutive words of
buffer ``sym_slot``, starting at word ``16 - window``, one word a cycle.
The read data of both buffers are registered before the slot is selected.
Bits ``[12:0]`` of each 16-bit field are taken as the 13-bit sample, so
the stored sign extension is not checked. Word ``w`` gives
``z[w - 16 + window]`` with the real part from ``[15:0]`` and the imaginary
part from ``[31:16]``.

After the last read, ``release_slot_valid`` is asserted for one cycle with
``release_slot`` equal to the slot, and the front end may overwrite the
buffer from then on.

6.3.2 Transform
~~~~~~~~~~~~~~~

Stage ``s`` (1 to 7) combines the samples at positions ``p`` and
``p + D`` within each block of ``2D``, with ``D = 2^(7-s)`` (64, 32, 16, 8,
4, 2, 1). The sum goes to position ``p`` and the difference to ``p + D``.
In stages 2, 4 and 6 the second operand is first multiplied by ``-j``
where position bit ``log2(D) + 1`` is 1. The stage outputs of stages 2, 4
and 6 are then multiplied by ``W128^e = exp(-j 2 pi e / 128)`` with

``e = (p mod D) * (b1 + 2 b0) * 32 / D``

where ``b1`` is position bit ``log2(D) + 1`` and ``b0`` is position bit
``log2(D)``. Output position ``p`` holds ``Z[k]`` with ``k`` the 7-bit
reverse of ``p``, and ``out_index`` gives ``k``.

The delay of stage 1 is held in ``u_fft_dl`` as 32 words (addresses 0 to
31) of two samples, ``{im1, re1, im0, re0}`` with 16-bit fields, sample 0
first in time. Raw 13-bit inputs and WL-bit differences share the word,
both sign-extended.
The macro writes on every second cycle and reads on the cycles between,
whether or not a symbol is present. A pair written in cycle ``W`` is read
in cycle ``W + 59`` and leaves the delay in cycles ``W + 62`` and
``W + 63``. The delays of stages 2 to 7 are flops. Every delay line shifts
every cycle, so a symbol drains completely without a following one.

6.3.3 Number formats and scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every value is a fraction of full scale. An input sample ``a`` stands for
``a / 2^12`` and an internal or output value ``y`` of WL bits for
``y / 2^(WL-1)``. Only the number of fraction bits changes with WL.

The scaling schedule halves the results of the four BF2I stages (1, 3, 5
and 7) and keeps those of the three BF2II stages (2, 4 and 6), so the
output is the transform divided by 16:

``out ~ Z[k] * 2^(WL-17)`` with ``Z[k]`` computed from the integer samples.

The schedule follows from the received signal, which is a sum of many
subcarriers and close to Gaussian. An unscaled radix-2 stage raises its
rms value by the square root of 2. Halving at stage ``s`` whenever ``s`` is
odd keeps the rms value after every stage at or below that of the input,
so the headroom that the front end leaves for the peaks of the time signal
is kept through the pipeline. After seven stages the output rms value is
0.71 of the input rms value. A single bin then carries a constellation
point times the channel gain, whose peaks stay far below full scale. Bins
of a single strong tone, which are not an OFDM signal, saturate.

The table gives the rounding of each operation. ``sat`` limits to the
WL-bit range, and ``>>`` is an arithmetic shift.

=================  ==========================================================
Operation          Result
=================  ==========================================================
Stage 1            ``sat((a + b + h) >> (14 - WL))`` and the same for
                   ``a - b``, with ``h = 2^(13-WL)`` (``h = 0`` at WL 14)
Stages 3, 5, 7     ``sat((a + b + 1) >> 1)`` and ``sat((a - b + 1) >> 1)``
Stages 2, 4, 6     ``sat(a + b')`` and ``sat(a - b')``, where ``b'`` is ``b``
                   or ``-j b`` formed exactly
Twiddle product    ``re = sat((y_re c - y_im s + 2048) >> 12)``,
                   ``im = sat((y_re s + y_im c + 2048) >> 12)``
=================  ==========================================================

The coefficients are 14-bit two's complement numbers with 1.0 at 4096,
``c = C(e)`` and ``s = C((e + 32) mod 128)`` with
``C(e) = floor(4096 cos(2 pi e / 128) + 0.5)``, so ``s`` is the rounded
value of ``-4096 sin(2 pi e / 128)``. They are computed when the
RTL is elaborated, and the reference model (``model/fft128.py``) uses the
same expressions. The multipliers after stages 2 and 4 form the product
with three multiplications, ``c (y_re + y_im)``, ``y_im (c + s)`` and
``y_re (s - c)``, which give the same integer sums exactly. After stage 6
the angle is a multiple of ``pi/4``, so the multiplier there uses the
constant 2896 on ``y_re + y_im`` or ``y_im - y_re`` and passes the other
angles through, again with the same results as the formula.

The reference model measures the quantization noise of the output against
a floating-point transform for Gaussian samples with an rms value of 700
(about 12 dB below the 13-bit full scale). The table gives the result.

======  ================
WL      Output SQNR (dB)
======  ================
11      42.9
12      48.4
13      55.4
14      62.5
======  ================

6.3.4 Latency and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the cycles of one symbol, counted from the ``sym_start``
cycle as 0.

======================================  ======
Event                                   Cycle
======================================  ======
``buf_re`` asserted, first read         1
Last read                               128
``release_slot_valid``                  129
``out_valid`` and ``out_first``         146
``out_last``                            273
======================================  ======

The outputs of one symbol are 128 consecutive valid cycles and carry the
symbol's tag in ``out_tag``. The unit takes a new ``sym_start`` from cycle
128 of the previous symbol on, that is in the cycle of its last read or
later. Its input stage is busy for 128 cycles of the 141-cycle minimum
spacing, so 13 cycles are spare. Up to two symbols are in the pipeline at
once, and their outputs never overlap.

6.3.5 Shared resources
~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome wherever two requests can meet.

==========================  ===============================================
Case                        Outcome
==========================  ===============================================
``u_fft_dl`` read and       Never in one cycle. Writes take the odd cycles
write                       and reads the even cycles of a free-running
                            phase.
``sym_start`` in the last   Accepted. The previous slot is released in the
read cycle                  next cycle and the new reads follow without a
                            gap.
``sym_start`` earlier in    Not allowed by the spacing rule. The assertion
the read                    fires, and the outputs of both symbols are not
                            defined.
Release of a dropped        Asserted in the cycle after ``sym_start``. It
symbol                      cannot meet another release, because no symbol
                            is being read before the first training symbol.
==========================  ===============================================

6.3.6 Behaviour after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset the weights of the later units are not valid, so fft128 drops
every data symbol (``sym_tag[9]``, the kind bit, equal to 1) until it has
started a training symbol. A dropped symbol is not read and gives no
output. Its slot is released in the cycle after ``sym_start``. The first
training symbol and every later symbol are transformed. Symbols in the
pipeline when the reset is asserted are lost. The delay lines hold
arbitrary values after reset, which reach only cycles with ``out_valid``
at 0.

6.3.7 Assertions
~~~~~~~~~~~~~~~~

One immediate assertion checks that ``sym_start`` arrives only while no
symbol is being read, or in the last read cycle.
