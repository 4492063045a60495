.. ======================================================================
.. equalizer.rst : Rotator and per-bin weight multiply
.. ======================================================================

6.7 Equalizer
-------------

The equalizer reads a data symbol from ``u_reorder_buf`` in bin order,
rotates each bin by the pilot correction, multiplies it by its weight and
passes bin, rotated bin and weight on to the demapper. It also announces
every symbol, training symbols included, to ``chan_est`` for the bank swap.
The rotation uses the CORDIC rotation mode of *OFDM Transceiver System
Design over Multipath Frequency-Selective Fading Channel Using Joint
Carrier Synchronization and Channel Equalization Algorithm and Its
CORDIC-Based VLSI Architecture Design*, Section 7.2.

6.7.1 Symbol sequence
~~~~~~~~~~~~~~~~~~~~~

A ``ready_valid`` pulse in cycle ``t`` gives ``sym_start`` with ``sym_tag``
in cycle ``t+1``. For a data symbol the equalizer reads
``u_reorder_buf`` at ``{ready_half, k}`` for ``k = 0`` to 127 in cycles
``t+2`` to ``t+129``. The weight of bin ``k`` is read from ``u_weights`` at
``{bank, k}`` later, so that it arrives with the rotated bin (Section
6.7.4). ``bank`` is ``active_bank`` at the first read, held for the symbol.
A training symbol gives ``sym_start`` and nothing else. The next
``ready_valid`` may come 128 cycles after the previous one, so the
141-cycle spacing leaves 13 cycles.

6.7.2 Rotation
~~~~~~~~~~~~~~

Bin ``k`` of a symbol is rotated by ``-theta(k)``, with
``theta(k) = phase + k slope`` modulo ``2^16``. The holding register
(``phase``, ``slope``) is loaded at the first read of a data symbol with
index ``m`` (``sym_tag[7:0]``):

* for ``m = 0``, with 0 and 0,
* otherwise with the latest update whose ``rot_source`` is ``m - 1``,
* otherwise the register keeps its value.

An update measured on symbol ``m`` can arrive before symbol ``m`` starts
here, so updates are kept in two slots chosen by ``rot_source[0]``. The
choice is made in the ``sym_start`` cycle, so an update must arrive by the
cycle of ``ready_valid`` to count for that symbol. No symbol is rotated with two corrections.

The rotation is exact integer arithmetic, reproduced by
``model/equalizer.py``:

1. ``a = -theta`` as a 16-bit two's complement angle. The quadrant is
   ``q = (a + 2^13)[15:14]`` and the residual ``r = a - q 2^14`` lies in
   -8192 to 8191.
2. ``x + jy = Y 2^3`` (three guard bits), multiplied by ``j^q`` exactly.
3. ``WL + 1`` iterations ``i = 0, 1, ...``: when ``r >= 0``,
   ``x -= y >> i``, ``y += x >> i`` (both from the old values) and
   ``r -= A(i)``, otherwise the opposite signs. The shifts are arithmetic.
   ``A(i) = round(2^16 atan(2^-i) / (2 pi))`` is 8192, 4836, 2555, 1297,
   651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1 for ``i = 0`` to 14. Each
   pipeline stage does one iteration, and its direction is the sign of
   ``r`` as held in the stage's input flops.
4. ``Yrot = floor((x G + 2^17) / 2^18)`` for each part, held to ``WL``
   bits, with ``G = 19896 = 2^14 + 2^12 - 2^9 - 2^6 - 2^3``. ``G / 2^15``
   is the inverse CORDIC gain 0.607253 within 1.3e-4.

The internal width is ``WL + 5`` bits, enough for the gain of 1.65 on a
full-scale complex input. A rotated full-scale bin can exceed ``WL`` bits in
one part, and is then held at the limit. The residual angle after
``WL + 1`` iterations is below ``2^-WL`` rad, under one ``WL`` LSB at full
scale.

6.7.3 Weight multiply
~~~~~~~~~~~~~~~~~~~~~

With the weight word of Section 6.5.1,
``p = (M_RE + j M_IM) Yrot`` is formed exactly with three products, and
``Z = floor((16 p + 2^(14-E)) / 2^(15-E))`` for ``E < 15``,
``Z = 16 p`` for ``E = 15``, each part held to ``WL`` bits. This is ``W Yrot``
rounded half up.

6.7.4 Latency
~~~~~~~~~~~~~

The following table gives the pipeline, with ``c`` the cycle of the
``u_reorder_buf`` read of a bin and ``R = WL + 1`` the number of CORDIC
stages (13 at ``WL`` 12), each doing one iteration.

==========================================  ===============
Step                                        Cycle
==========================================  ===============
Bin read data registered                    c + 2
Quadrant step, CORDIC input                 c + 3
``u_weights`` read issued                   c + 2 + R
CORDIC output                               c + 3 + R
Gain, weight data registered                c + 4 + R
Sums ahead of the products                  c + 5 + R
Products                                    c + 6 + R
Complex sums with the rounding term         c + 7 + R
``out_*`` valid                             c + 8 + R
==========================================  ===============

``out_first`` follows ``sym_start`` by ``WL + 10`` cycles (22 at ``WL``
12), and ``out_valid`` is high for 128 consecutive cycles with ``out_bin``
0 to 127. ``out_weight`` is the word read, ``out_bank`` its bank and
``out_tag`` the symbol's tag. The reads of a symbol are contiguous, so
``out_bin`` and the weight address are counts restarted by the symbol's
first bin, and the bank and tag are taken from the symbol's first read.

6.7.5 Reset
~~~~~~~~~~~

Reset clears the read sequence, both update slots and the holding
register. The first ``ready_valid`` after reset starts a symbol normally.

6.7.6 Assertions
~~~~~~~~~~~~~~~~

The following table lists the assertions in ``equalizer``.

==============================================  ================================
Assertion                                       Fires when
==============================================  ================================
Holding register                                ``phase`` or ``slope`` changes
                                                other than from a symbol's first
                                                read
Update present                                  Data symbol ``m > 0`` starts
                                                without an update from
                                                ``m - 1``, where ``m - 1``
                                                was the last symbol started,
                                                at least 138 cycles earlier
Symbol spacing                                  ``ready_valid`` comes while more
                                                than two reads of the previous
                                                symbol remain
==============================================  ================================

The second assertion expects ``pilot_track`` to send an update for every
data symbol. After a dropped symbol, or at a closer spacing, the
correction is not defined (interface, Section 2.1), and nothing is
checked.
