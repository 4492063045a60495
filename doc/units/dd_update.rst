.. ======================================================================
.. dd_update.rst : Decision-directed weight update
.. ======================================================================

6.9 Weight update
-----------------

``dd_update`` slices each equalized bin to its nearest constellation point,
forms the error and applies one LMS step to the bin's weight, which is
written back through the port A arbiter of ``chan_est``. The update
minimizes the mean-square error of each bin, the MMSE criterion of *OFDM
Transceiver System Design over Multipath Frequency-Selective Fading Channel
Using Joint Carrier Synchronization and Channel Equalization Algorithm and
Its CORDIC-Based VLSI Architecture Design*, Section 4.4, and it acts as the
per-bin complex gain loop of its Section 5.3. Pilot rotation stays with
``pilot_track``.

6.9.1 Update
~~~~~~~~~~~~

A bin is updated when ``DD_EN`` was 1 at the symbol's bin 0 and the bin has
at least one bit. The arithmetic is exact integer, reproduced by
``model/dd_update.py``, with ``zf = Z 2^(14-WL)`` and the level unit
``4g`` as in Section 6.8.1:

1. Slicer, per axis with ``m`` bits: ``c = 4g 2^(m-1)``, then for
   ``j = 2`` to ``m``, ``c += 4g 2^(m-j)`` when ``|zf| >= c``, else
   ``c -= 4g 2^(m-j)``. The decision is ``d = c`` for ``zf >= 0`` and
   ``-c`` otherwise, and 0 for an axis with no bits.
2. Error ``e = floor((d - zf) / 2^(14-WL))``, held to ``WL + 1`` bits.
3. Gradient ``p = e conj(Yrot)``, exact.
4. Increment ``delta = floor((floor(p 2^(8-s)) + u) / 256)`` with
   ``s = 2 WL - 9 + STEP - E``, held to -2048 to 2047. ``u`` is the dither
   byte of Section 6.9.2.
5. ``M' = M + delta`` for each part, held to -1024 to 1023. ``E`` and ``L``
   are kept.

The step is ``mu = 2^-STEP`` scaled by ``2^(2E)``, which stands for
``|W|^2``: with the mantissa normalized (Section 6.5.1), a bin moves its
output ``Z`` by ``mu`` to ``mu/4`` of the error a symbol, whatever its
channel gain. ``STEP`` 6 gives a time constant of 64 to 256 symbols.

6.9.2 Dithered rounding
~~~~~~~~~~~~~~~~~~~~~~~

Near convergence an increment is often a fraction of a mantissa LSB. The
increment keeps 8 fraction bits, and adding a uniform byte before dropping
them rounds it up with a probability equal to the fraction. So an
increment of a sixth of an LSB moves the mantissa by one LSB in one update
out of six, and the expected step is exact to within ``2^-8`` LSB.

The dither comes from a 16-bit register with the feedback
``s[15] ^ s[13] ^ s[12] ^ s[10]`` shifted in at ``s[0]``, set to 0xFFFF by
reset. Each update uses ``s[7:0]`` for the real part and ``s[15:8]`` for
the imaginary part, and the register then advances sixteen steps. It does
not advance for bins that are not updated.

6.9.3 Write-back and budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_valid``, ``write_addr = {bank, k}`` and ``write_data`` follow the
bin's ``in_valid`` by 13 cycles. With the equalizer and demapper pipelines,
the word of bin ``k`` reaches the macro 22 cycles after the equalizer read
it, for every ``WL``, including the arbiter register.

A read and a write never meet on one address in one cycle. Within a symbol
each address is read once, and the write of bin ``k`` comes while the
equalizer reads bin ``k + 22``. The next symbol reads bin ``k`` at least
141 cycles after this symbol read it, and 119 cycles after the write.
Training writes go to the other bank (Section 6.5.5).

``DD_EN`` and ``STEP`` are sampled when bin 0 of a symbol enters
``dd_update``, ``WL + 13`` cycles after the equalizer's ``sym_start``
(25 at ``WL`` 12).

6.9.4 Reset
~~~~~~~~~~~

Reset clears the write outputs, the sampled settings (``DD_EN`` 0) and sets
the dither register to 0xFFFF. Bins in the pipeline are lost.

6.9.5 Assertions
~~~~~~~~~~~~~~~~

``dd_update`` has no assertion of its own. The collision of a read and a
write on one weight address is checked at the macro pins at the top level.
