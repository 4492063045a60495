# ======================================================================
# llr_out.py : Bit-true model of the LLR packer and erasure beats
# ======================================================================
"""Bit-true model of llr_out.

    beats = llr_out(symbols)

``symbols`` lists the data symbols in the order they reach llr_out.  Each
is ``(drop, bits, llrs)``: ``drop`` is the ``in_drop`` flag of the symbol,
``bits`` the 128 values of ``in_bits`` in bin order, and ``llrs`` the 128
bins' LLRs in bin order, each a list of ``bits[k]`` signed integers from
-15 to +15 (or the 50-bit ``in_llr`` word, see ``unpack_word``).  Training
symbols are not listed, because llr_out ignores them.

The result is the list of 60-bit beats as they leave on ``llr_data``, LLR
``j`` of a beat in bits ``[5j+4:5j]``, two's complement.  Backpressure on
``llr_ready`` changes only when the beats leave, never their values or
order.  ``beat_llrs(beat)`` splits a beat into twelve signed LLRs.
"""

BEAT_LLRS = 12


def unpack_word(word, bits):
    """The first ``bits`` LLRs of a 50-bit ``in_llr`` word, signed."""
    values = []
    for i in range(bits):
        field = (word >> (5 * i)) & 0x1F
        values.append(field - 32 if field & 0x10 else field)
    return values


def beat_llrs(beat):
    return unpack_word(beat, BEAT_LLRS)


def pack(values):
    """Beats for one stored symbol: a new beat at the start, zero-filled."""
    beats = []
    for start in range(0, len(values), BEAT_LLRS):
        beat = 0
        for j, value in enumerate(values[start:start + BEAT_LLRS]):
            beat |= (value & 0x1F) << (5 * j)
        beats.append(beat)
    return beats


def erasure_beats(bits):
    """Beats that a dropped symbol is replaced by, ceil(N / 12)."""
    total = sum(int(b) for b in bits)
    return (total + BEAT_LLRS - 1) // BEAT_LLRS


def llr_out(symbols):
    beats = []
    for drop, bits, llrs in symbols:
        if drop:
            beats += [0] * erasure_beats(bits)
            continue
        values = []
        for count, entry in zip(bits, llrs):
            count = int(count)
            if isinstance(entry, int):
                values += unpack_word(entry, count)
            else:
                values += [int(v) for v in entry[:count]]
        beats += pack(values)
    return beats
