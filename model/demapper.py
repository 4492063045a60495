# ======================================================================
# demapper.py : Bit-true model of the max-log demapper
# ======================================================================
"""Bit-true model of demapper.

    demap(bins, table, profile, shift, wl=12) -> list of 128 (bits, llrs)

``bins`` is the equalizer output of one data symbol (``equalizer.Bin``,
k = 0..127).  ``table`` holds the 512 bit-loading entries, ``profile``
and ``shift`` are PROFILE and LLR.SHIFT as sampled at the symbol's first
bin.  For each bin the result gives the bit count the unit reports and
its LLRs in output order (in-phase bits from the most significant, then
quadrature bits), each from -15 to +15, positive meaning 0.  A dropped
symbol reports the same bit counts with every LLR 0 (``drop=True``).

``bin_bits(k, entry)`` and ``axis_bits(bits)`` give the bit counts, and
``llrs(z, bits, gain, scale, shift, wl)`` the LLRs of one bin.
"""

PILOT_MASK  = 0xF
PILOT_VALUE = 8
MAX_BITS    = 10
FRAME       = 14
STEP_RATIO  = [16, 19, 23, 27]
GAIN_BITS   = 8
FRACTION    = 4
SHIFT_TOP   = 6
LLR_TOP     = 15


def bin_bits(k, entry):
    if k == 0 or (k & PILOT_MASK) == PILOT_VALUE:
        return 0
    return min(entry & 0xF, MAX_BITS)


def axis_bits(bits):
    return (bits + 1) // 2, bits // 2


def scale_factor(gain, scale, shift):
    """Mantissa a (8 bits) and shift s with g S 2^(SHIFT - 21) = a 2^(s - 6).

    The level is kept with FRACTION bits below the quarter step. From
    s = 6 on, any distance of one frame unit already saturates the LLR,
    so larger shifts are held at 6.
    """
    product = gain * STEP_RATIO[scale & 3]
    spare = max(0, product.bit_length() - GAIN_BITS)
    return product >> spare, min(SHIFT_TOP, spare + (scale >> 2) + shift + FRACTION - 23)


def align(value, shift):
    """value * 2^shift, floored."""
    if shift >= 0:
        return value << shift
    return value >> -shift


def round_llr(q):
    """floor(q / 2^(FRACTION + 2) + 1/2), held to the LLR range."""
    half = 1 << (FRACTION + 1)
    return max(-LLR_TOP, min(LLR_TOP, (q + half) >> (FRACTION + 2)))


def axis_llrs(q, gain_q, count):
    out = []
    for j in range(count):
        out.append(round_llr(q))
        q = abs(q) - (gain_q << (count - 1 - j)) if j < count - 1 else q
    return out


def llrs(z, bits, gain, scale, shift, wl=12):
    count_i, count_q = axis_bits(bits)
    if bits == 0:
        return []
    mantissa, exponent = scale_factor(gain, scale, shift)
    z_re = int(z[0]) << (FRAME - wl)
    z_im = int(z[1]) << (FRAME - wl)
    q_re = align(z_re * mantissa, exponent)
    q_im = align(z_im * mantissa, exponent)
    gain_q = align((gain << 2) * mantissa, exponent)
    return axis_llrs(q_re, gain_q, count_i) + axis_llrs(q_im, gain_q, count_q)


def demap(bins, table, profile, shift, wl=12, drop=False):
    out = []
    for b in bins:
        entry = table[(profile << 7) | b.k]
        bits = bin_bits(b.k, entry)
        scale = (b.weight >> 26) & 0x3F
        values = llrs(b.z, bits, entry >> 4, scale, shift, wl)
        if drop:
            values = [0] * bits
        out.append((bits, values))
    return out


def pack(values):
    """out_llr of one bin: LLR i in bits [5i+4:5i]."""
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0x1F) << (5 * i)
    return word
