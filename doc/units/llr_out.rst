.. ======================================================================
.. llr_out.rst : Section 6.10, LLR buffer and output packer
.. ======================================================================

6.10 llr_out
------------

llr_out stores the LLRs of each data symbol from the demapper in the LLR
buffer (``u_llr_lo`` and ``u_llr_hi``), one 64-bit word a bin, and sends
them to the decoder twelve to a beat on ``llr_data`` with valid/ready. A
symbol that the demapper dropped because the buffer was full is replaced
in its place in the order by the same number of all-zero beats. The beat
format and the order are those of the interface document, Sections 3 and
3.1.

6.10.1 Ports
~~~~~~~~~~~~

The unit runs on clk_core. Its ports are listed below.

============  ====  ====  =========================================================
Port          Dir   Bits  Function
============  ====  ====  =========================================================
in_valid      in    1     bin from the demapper
in_first      in    1     first bin (bin 0) of a symbol
in_last       in    1     last bin (bin 127) of a symbol
in_drop       in    1     symbol dropped, constant over its bins
in_bin        in    7     bin number
in_bits       in    4     LLRs of the bin, 0 to 10
in_llr        in    50    LLR ``i`` in ``[5i+4:5i]``, ``i < in_bits``
in_tag        in    10    symbol tag, kind 0 (training) symbols are ignored
slot_free     out   1     a slot is free for the next symbol
buf_we        out   1     buffer write, port A of both macros
buf_waddr     out   9     ``{slot, bin}``
buf_wdata     out   64    buffer word, ``[31:0]`` to u_llr_lo, ``[63:32]`` to u_llr_hi
buf_re        out   1     buffer read, port B of both macros
buf_raddr     out   9     ``{slot, bin}``
buf_rdata     in    64    read data, registered at once
llr_data      out   60    beat, LLR ``j`` in ``[5j+4:5j]``
llr_valid     out   1     beat on ``llr_data``
llr_ready     in    1     decoder takes the beat
============  ====  ====  =========================================================

6.10.2 Buffer words
~~~~~~~~~~~~~~~~~~~

The buffer holds four slots of 128 words, the word of bin ``k`` of slot
``s`` at address ``128 s + k``. Both macros are written and read together
as one 64-bit word with the format below. The format does not depend on
``WL``.

=========  ===========================  ==========================================
Bits       Bins 1 to 127                Bin 0
=========  ===========================  ==========================================
[3:0]      ``in_bits``                  0
[53:4]     ``in_llr``, LLR ``i`` in     ``[35:4]`` erasure beats to send before
           ``[5i+8:5i+4]``              this symbol, ``[53:36]`` zero
[63:54]    zero                         zero
=========  ===========================  ==========================================

Bin 0 carries no LLRs, so its word is free to hold the count of zero
beats that belong ahead of the symbol (Section 6.10.4).

6.10.3 Slots
~~~~~~~~~~~~

Three counters modulo 8 follow the slots: symbols allocated, symbols
completely written and symbols freed. The slot of a count is its two low
bits, so slots are used in turn. A data symbol with ``in_drop = 0`` is
given the next slot at its first bin and is complete after its last bin.
The packer reads complete slots in order, and a slot is freed when the
packer has taken its bin 127.

``slot_free`` is a register that is 1 while fewer than four slots are
allocated. It falls only when a symbol is given the last free slot, at
that symbol's first bin, so a 1 seen by the demapper at the start of a
symbol still holds when the symbol reaches llr_out. A 0 can rise at any
time when the packer frees a slot. A symbol that arrives with
``in_drop = 1`` is dropped even if a slot has been freed since the
demapper decided.

6.10.4 Dropped symbols
~~~~~~~~~~~~~~~~~~~~~~

For a dropped symbol the unit adds up ``in_bits`` over its bins the way
the packer fills beats, and one cycle after the last bin it adds
``ceil(N / 12)`` to a pending count (``N`` the sum of ``in_bits``, so a
symbol without LLRs adds nothing). The count is placed in the order as
follows.

==========================================  ================================================
Situation                                   Outcome
==========================================  ================================================
Next data symbol is stored                  Its bin 0 word takes the pending count, which
                                            is cleared. The packer sends those zero beats
                                            before the symbol's own beats.
No slot allocated and the packer is idle    The packer sends the pending zero beats at once,
                                            one a cycle, so the last dropped symbols of a
                                            stream are not held back.
==========================================  ================================================

A symbol is dropped only after the demapper saw every slot allocated,
and pending zeros are sent only after every allocated slot has been read,
so the zero beats follow every stored symbol that came before them. The count saturates at
2^32 - 1 beats, which takes more than 47 s of continuous dropping at the
highest beat rate. No pending beat is sent in a cycle in which a symbol
is given a slot.

6.10.5 Packer
~~~~~~~~~~~~~

For each complete slot the packer reads bins 0 to 127 and keeps a partial
beat of ``fill`` LLRs (0 to 11). The bin 0 word first releases its
erasure beats, one a cycle. Each further bin places its ``b`` LLRs at beat
positions ``fill`` to ``fill + b - 1``, LLR ``i`` of the bin at position
``fill + i`` and LLRs beyond ``b`` masked to zero. When the beat reaches
twelve LLRs it is sent, and the LLRs beyond it start the next beat. After
bin 127 a partial beat is sent with its unused positions at zero, so the
next symbol starts a new beat. A symbol of ``N`` LLRs gives
``ceil(N / 12)`` beats.

Reads run two cycles ahead of the packer. A word arriving when the packer
cannot take it (the output holds two beats, or erasure beats are still
being sent) is discarded and read again. This is safe because the slot
stays allocated until its bin 127 has been taken. Read data from the
macros go into a flop with no logic in front.

6.10.6 Output
~~~~~~~~~~~~~

``llr_data`` and ``llr_valid`` come straight from flops. A spare beat
register behind them takes a beat produced while the output is held, and
the packer waits while the spare is full. ``llr_ready`` therefore steers
only these two registers. While ``llr_valid`` is 1 and ``llr_ready`` is 0
the beat and ``llr_valid`` hold.

6.10.7 Latency and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below hold with ``llr_ready`` at 1.

=========================================  ====================================
Item                                       Cycles
=========================================  ====================================
Bin on ``in_*`` to buffer write            1 (write at the following edge)
Last bin of a symbol to its first beat     7, when the packer is idle
Packer time per stored symbol              132 (1 select, 128 reads, 2 read
                                           latency, 1 final beat)
Erasure beats                              1 a cycle
=========================================  ====================================

The packer needs 132 cycles for a symbol of up to 127 x 10 LLRs (106
beats), under the minimum symbol spacing of 141, so a decoder that keeps
``llr_ready`` at 1 never causes a drop. After a stall the packer resumes
within three cycles, because a discarded word is read again.

6.10.8 Shared resources
~~~~~~~~~~~~~~~~~~~~~~~

Port A writes only the slot of the symbol being received, and port B
reads only complete slots that have not been freed. A slot is given out
again only after the packer has taken its last bin, so a slot that is
being read is never overwritten, and the two ports never address one word
in the same cycle. When no slot is free the demapper drops the symbol
(interface document, Section 3.1) and llr_out sends its erasure beats as
described in Section 6.10.4.

6.10.9 Reset
~~~~~~~~~~~~

Reset empties the buffer (all slots free, ``slot_free`` 1), clears the
pending count and the partial beat, and sets ``llr_valid`` to 0. Words
left in the macros are never read, because only slots written after the
reset are complete.

6.10.10 Assertions
~~~~~~~~~~~~~~~~~~

Three assertions in ``llr_out.sv`` check the buffer and the port.

===============  =================================================================
Name             Fails when
===============  =================================================================
slot_available   a symbol with ``in_drop = 0`` arrives while all four slots are
                 allocated
no_collision     ``buf_we`` and ``buf_re`` address the same word in one cycle
beat_held        ``llr_data`` changes or ``llr_valid`` falls after a cycle with
                 ``llr_valid`` 1 and ``llr_ready`` 0
===============  =================================================================
