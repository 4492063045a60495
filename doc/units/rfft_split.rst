.. ======================================================================
.. rfft_split.rst : Section 6.4, Hermitian split and reorder
.. ======================================================================

6.4 rfft_split
--------------

rfft_split turns the 128 complex outputs ``Z[k]`` of fft128 into the bins
``X[k]`` of the 256-point real transform of the symbol. It stores ``Z`` in
``u_split_buf``, reads it back in pairs ``(k, 128 - k)``, forms two bins a
pair, and sends the bins both to the estimation units as a stream and to
``u_reorder_buf`` by bin number.

6.4.1 Function
~~~~~~~~~~~~~~

Every valid input is written through port A of ``u_split_buf`` at address
``{half, in_index}``, one cycle after it arrives. The bit-reversed FFT
order therefore lands in natural order. The half is 0 for the first symbol
after reset and alternates by symbol. The word is ``[15:0]`` real and
``[31:16]`` imaginary, each WL bits sign-extended to 16.

Two cycles after the last input of a symbol, port B reads the half one
word a cycle for 128 cycles. Pair 0 reads ``Z[64]`` and then ``Z[0]``.
Pair ``p`` (1 to 63) reads ``Z[p]`` and then ``Z[128 - p]``. Each pair
gives two bins in consecutive cycles.

===========  ================  ===========================================
Pair         First bin         Second bin
===========  ================  ===========================================
0            ``X[0]``          ``X[64]``
1 to 63      ``X[p]``          ``X[128 - p]``
===========  ================  ===========================================

The split is

``X[k] = (Z[k] + conj(Z[128-k])) / 2 + W256^k (Z[k] - conj(Z[128-k])) / (2j)``

and ``X[128 - k]`` is formed from the same pair as
``conj(A - W256^k B)``, where ``A`` and ``B`` are the two terms above.
``X[64]`` is ``conj(Z[64])``, which is the same formula with ``k`` = 64.
``X[0]`` is the DC bin and is the real value ``Re Z[0] + Im Z[0]``, with
an imaginary part of 0. It is not used by the later units.

Each bin is written through port A of ``u_reorder_buf`` at address
``{half, k}`` in the cycle in which it leaves on ``bin_valid``, in the same
word format. The half is 0 for the first symbol after reset and alternates
by symbol. In the cycle after the last bin, ``ready_valid`` is asserted for
one cycle with the half in ``ready_half`` and the tag in ``ready_tag``.

6.4.2 Arithmetic
~~~~~~~~~~~~~~~~

Bins have WL bits at the scale of ``Z``, so ``bin ~ X[k] * 2^(WL-17)``
with ``X[k]`` computed from the integer samples. With the first read of a
pair ``(fr, fi)`` and the second ``(sr, si)``, the unit forms exactly

==========================  ================================================
Term                        Value
==========================  ================================================
``u``                       ``fr + sr + 1``
``v1``                      ``fi - si + 1``
``v2``                      ``si - fi + 1``
``g``                       ``fi + si``
``d``                       ``sr - fr``
``t_re``                    ``(g c - d s + 2048) >> 12``
``t_im``                    ``(g s + d c + 2048) >> 12``
==========================  ================================================

and the bins

==============  =====================================  ===========================
Bin             Real part                              Imaginary part
==============  =====================================  ===========================
First of pair   ``sat((u + t_re) >> 1)``               ``sat((v1 + t_im) >> 1)``
Second of pair  ``sat((u - t_re) >> 1)``               ``sat((v2 + t_im) >> 1)``
``X[0]``        ``sat(sr + si)``                       0
==============  =====================================  ===========================

where ``>>`` is an arithmetic shift and ``sat`` limits to WL bits. The
``+ 1`` terms round the halving half up. The coefficients are 13-bit two's
complement numbers with 1.0 at 4096,
``c = floor(4096 cos(2 pi p / 256) + 0.5)`` and
``s = floor(-4096 sin(2 pi p / 256) + 0.5)`` for pair ``p``. Pair 0 uses
``c = 0`` and ``s = -4096`` (a rotation by ``-j``), which makes its second
bin ``conj(Z[64])`` exactly. Every coefficient lies in the 13-bit range,
because the only value of 4096 would be the cosine of pair 0.

One complex product is needed a pair, so two multipliers form the real
part of ``W256^p B`` in the first cycle and the imaginary part in the
second. The reference model is ``model/rfft_split.py``.

6.4.3 Latency and pilot timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the cycles of one symbol, counted from the cycle of the
last input (``in_last``) as 0.

==================================  ======
Event                               Cycle
==================================  ======
Last write to ``u_split_buf``       1
First pair read                     2
``bin_first``                       10
``bin_last``                        137
``ready_valid``                     138
==================================  ======

``ready_valid`` therefore follows ``bin_first`` by 128 cycles. The output
number of bin ``k``, counted from ``bin_first`` as cycle 0, is ``2k`` for
``k`` from 1 to 63 and ``2 (128 - k) + 1`` for ``k`` from 65 to 127. The
table gives the pilot bins.

==========  ===================
Pilot bin   Cycle after bin_first
==========  ===================
8           16
120         17
24          48
104         49
40          80
88          81
56          112
72          113
==========  ===================

The last pilot (bin 72) leaves at cycle 113, so the 28-cycle pilot loop
ends by cycle 141.

6.4.4 Cycle budget and shared resources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit takes 128 inputs a symbol and accepts the next symbol's inputs as
soon as they come. With successive symbols ``T`` cycles apart (``T`` at
least 128, and at least 141 in operation), the table gives the outcome
wherever requests meet on one memory.

======================================  =====================================================
Case                                    Outcome
======================================  =====================================================
``u_split_buf``, write and pair read    Always in different halves. The pair read of a half
                                        ends ``2T - 255`` cycles before the symbol after next
                                        writes that half (1 cycle at ``T`` = 128, 27 at 141).
                                        An assertion checks every cycle.
``u_reorder_buf``, split write and      The half named by ``ready_valid`` is next written by
equalizer read                          the symbol after next, whose bin ``k`` lands
                                        ``2T - 128 + n(k)`` cycles after ``ready_valid``,
                                        ``n(k)`` being its output number. Bin 127 is the first
                                        bin at risk. An equalizer that reads bin ``k`` at
                                        cycle ``e + k`` after ``ready_valid`` is safe for
                                        ``e`` up to ``2T - 253`` (29 at ``T`` = 141).
======================================  =====================================================

6.4.5 Behaviour after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reset clears the pair read, the output stream and ``ready_valid``, and
sets both halves to 0. A symbol whose inputs are cut by the reset is lost.
The memories are not cleared. A half is read only after 128 writes of one
symbol, so no stale word reaches the output.

6.4.6 Assertions
~~~~~~~~~~~~~~~~

Two immediate assertions check that a write and a pair read in the same
cycle address different halves of ``u_split_buf``, and that a symbol
completes only when the pair read of the previous symbol has ended or is
in its last cycle.
