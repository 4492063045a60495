.. ======================================================================
.. demapper.rst : Max-log demapper and bit-loading table
.. ======================================================================

6.8 Demapper
------------

The demapper looks up each bin in the bit-loading table, forms its max-log
LLRs and passes them to ``llr_out``. It forwards every bin, with its bit
count and gain, to ``dd_update``. It also serves the register port's access
to ``u_bitload`` and decides, once a symbol, whether the LLR buffer has
room for it.

6.8.1 Bit-loading entry and constellation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_bitload`` holds four profiles of 128 entries, profile ``p`` and bin
``k`` at address ``{p, k}``. The following table gives the 16-bit entry.

==========  =====  ==========================================================
Field       Bits   Meaning
==========  =====  ==========================================================
bits        3:0    bits of the bin, 0 to 10, larger values act as 10
gain        15:4   bin gain ``g``, unsigned, in ``Z`` units at ``WL`` 12
==========  =====  ==========================================================

Bin 0 and the pilot bins have 0 bits whatever the entry says.

A bin with ``b`` bits (1 to 10) carries rectangular QAM with
``bI = ceil(b/2)`` in-phase and ``bQ = floor(b/2)`` quadrature bits. Each
axis with ``m`` bits is a PAM of ``M = 2^m`` levels
``x(i) = (M - 1 - 2i) g``, where the level index ``i`` counts from the most
positive level. The bits of level ``i``, most significant first, are the
reflected Gray code of ``i``, ``i XOR (i >> 1)``. So the first bit is 0 on
the positive side, and neighbouring levels differ in one bit. The
transmitter maps in-phase bits first, then quadrature bits, in LLR order.

The following table gives the 4- and 8-level axes.

=========  ===============  ===============
Level      Bits, m = 2      Bits, m = 3
=========  ===============  ===============
``+7g``                     000
``+5g``                     001
``+3g``    00               011
``+g``     01               010
``-g``     11               110
``-3g``    10               111
``-5g``                     101
``-7g``                     100
=========  ===============  ===============

``g = 1024`` is the training amplitude after equalization. In the 14-bit
frame used below, ``zf = Z 2^(14-WL)`` and the level unit is ``4g``. The
pilot bins are 8, 24, ..., 120.

6.8.2 LLRs
~~~~~~~~~~

For an axis with ``m`` bits, the LLR of bit ``j`` follows the
piecewise-linear recursion

``D(1) = zf``, ``D(j+1) = |D(j)| - 2^(m-j) 4g``,

positive meaning 0. ``D(j)`` equals ``(d1^2 - d0^2) / (16 g)``, the max-log
distance difference over the level unit, within one level spacing of each
of bit ``j``'s decision boundaries. Further out its magnitude is smaller
than the exact max-log value. Those LLRs are large and mostly saturate, so
the recursion keeps one adder a bit.

The max-log LLR in natural units is ``4 (4g) D / N0``, with ``N0`` the noise
variance of ``zf``. With ``S = 2^(L/4)`` from the weight word
(Section 6.5.3) as ``2^24 / N0``, the LLR delivered is

``LLR = LLR_nat 2^(SHIFT - 1) = D g S 2^(SHIFT - 21)``,

so ``SHIFT`` 1 gives one output step per natural unit. The arithmetic is
exact integer, reproduced by ``model/demapper.py``:

1. ``gk = g K(L[1:0])`` with ``K`` = 16, 19, 23, 27 (``2^(f/4)`` in
   sixteenths).
2. ``a`` is the top 8 bits of ``gk`` and ``e = min(6, sp + L[5:2] + SHIFT -
   19)``, where ``sp`` is the number of bits dropped (0 when ``gk < 256``).
   ``a`` is at least 16 when ``g`` is not 0, so from ``e = 6`` on a distance
   of one frame unit already saturates the LLR and the limit changes no
   output.
3. ``Q(1) = floor(zf a 2^e)`` and ``G = floor(4g a 2^e)``, in 64ths of an
   output step.
4. ``Q(j+1) = |Q(j)| - G 2^(m-j)``, exact in 34 bits.
5. ``LLR(j) = floor((Q(j) + 32) / 64)``, held to -15 to +15.

When ``e`` is negative, ``Q(1)`` and ``G`` are floored separately, and
``Q(j)`` can differ from ``D(j) a 2^e`` by less than ``2^m - 1`` (31 for
1024-QAM), which is under half an output step. Step 5 rounds every ``Q(j)``
from -32 to 31 to 0. So every LLR is either 0 or has the sign of ``D(j)``,
at every ``SHIFT`` and scale, and a point exactly on a decision boundary
(``D(j) = 0``) gives 0. Each LLR is within 1 of
``floor(D(j) a 2^(e-6) + 1/2)`` held to -15 to +15, and equal to it when
``e`` is 0 or more.

LLR ``i`` of the bin goes to ``out_llr[5i+4:5i]``, in-phase bits from the
most significant first, then quadrature bits. Unused fields, and all fields
of bins with 0 bits, are 0. ``out_bits`` is the bin's bit count.

6.8.3 Settings and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``PROFILE``, ``SHIFT`` and ``slot_free`` are sampled with the first bin of
a data symbol (``in_first``), which follows the equalizer's ``sym_start``
by ``WL + 10`` cycles (22 at ``WL`` 12). The table is read at
``{PROFILE, k}``. When ``slot_free`` is 0, the whole symbol is dropped. It
is still passed on bin by bin with ``out_drop`` 1, its true ``out_bits``
and all LLR fields 0, so that ``llr_out`` can count the erasure beats.
``overflow_event`` pulses once, in the cycle after that first bin, and
``drop_count`` counts the symbol, stopping at 0xFFFF. A dropped symbol is
still forwarded to ``dd_update``.

6.8.4 Bit-loading table access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_bitload`` is single-port. The demapper reads it in every cycle of
``in_valid``. A register access arrives as a ``table_req`` pulse with
``table_we``, ``table_addr`` and ``table_wdata``. It is held and done in the
first cycle without ``in_valid``, never delaying the demapper.

The following table gives the outcomes.

==============================================  ================================
Case                                            Outcome
==============================================  ================================
Request while a symbol passes                   Done in the first cycle after
                                                the symbol's last bin, at most
                                                128 cycles later
Access done in cycle ``c``                      ``table_done`` pulses in cycle
                                                ``c + 3``, with ``table_rdata``
                                                (held until the next done)
Demapper read in cycle ``c + 1`` or later of    Sees the new entry
the same entry
Second request before ``table_done``            Not allowed (assertion)
==============================================  ================================

6.8.5 Latency and outputs
~~~~~~~~~~~~~~~~~~~~~~~~~

The table read data are registered at the macro pins, two cycles after the
bin enters. The ``dd_*`` outputs follow ``in_valid`` by 3 cycles and the
``out_*`` outputs by 13 cycles. Both are one bin a cycle for 128 cycles, in
the order received.

6.8.6 Reset
~~~~~~~~~~~

Reset clears the outputs, the held settings, a pending table access,
``overflow_event`` and ``drop_count``. The table itself is not reset.

6.8.7 Assertions
~~~~~~~~~~~~~~~~

One assertion fires when ``table_req`` arrives while an access is pending.
