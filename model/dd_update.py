# ======================================================================
# dd_update.py : Bit-true model of the decision-directed weight update
# ======================================================================
"""Bit-true model of dd_update.

    updater = Updater(wl=12)
    writes = updater.symbol(bins, bits, gains, enable, step)

``bins`` is the equalizer output of one data symbol (``equalizer.Bin``),
``bits`` and ``gains`` the bit count and bin gain the demapper reports for
each bin k (``demapper.bin_bits`` and entry bits [15:4]).  ``enable`` and
``step`` are DD.EN and DD.STEP as sampled at the symbol's bin 0.  The
result is the list of (k, word) written back, in bin order, and the
caller stores each word into the bank the symbol was read from.

The updater keeps the dither register across symbols, as the unit does
from reset, so one Updater serves a whole run.  ``slice_axis`` and
``update`` give the arithmetic of one axis and one bin.
"""

FRAME          = 14
MANTISSA_BITS  = 11
DELTA_BITS     = 12
DITHER_BITS    = 8
DITHER_SEED    = 0xFFFF
DITHER_STEPS   = 16


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def slice_axis(z, count, gain):
    """Nearest level (2i - (M - 1)) g of an axis, in frame units."""
    if count == 0:
        return 0
    magnitude = abs(z)
    level = gain << (count - 1)
    for j in range(count - 1):
        step = gain << (count - 2 - j)
        level = level + step if magnitude >= level else level - step
    return level if z >= 0 else -level


def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | feedback) & 0xFFFF


def increment(product, exponent, step, dither, wl):
    """product 2^(E + 9 - 2 WL - STEP), rounded by the dither."""
    shift = 2 * wl - 9 + step - exponent - DITHER_BITS
    if shift >= 0:
        value = product >> shift
    else:
        value = product << -shift
    return saturate((value + dither) >> DITHER_BITS, DELTA_BITS)


class Updater:
    def __init__(self, wl=12):
        self.wl = wl
        self.state = DITHER_SEED

    def update(self, b, bits, gain, step):
        wl = self.wl
        count_i, count_q = (bits + 1) // 2, bits // 2
        z_re = int(b.z[0]) << (FRAME - wl)
        z_im = int(b.z[1]) << (FRAME - wl)
        d_re = slice_axis(z_re, count_i, gain << 2)
        d_im = slice_axis(z_im, count_q, gain << 2)
        e_re = saturate((d_re - z_re) >> (FRAME - wl), wl + 1)
        e_im = saturate((d_im - z_im) >> (FRAME - wl), wl + 1)

        y_re, y_im = int(b.yrot[0]), int(b.yrot[1])
        p_re = e_re * y_re + e_im * y_im
        p_im = e_im * y_re - e_re * y_im

        word = b.weight
        m_re = signed(word, 11)
        m_im = signed(word >> 11, 11)
        exponent = (word >> 22) & 0xF
        m_re = saturate(m_re + increment(p_re, exponent, step, self.state & 0xFF, wl),
                        MANTISSA_BITS)
        m_im = saturate(m_im + increment(p_im, exponent, step, self.state >> 8, wl),
                        MANTISSA_BITS)
        for _ in range(DITHER_STEPS):
            self.state = lfsr_step(self.state)
        return (word & 0xFFC00000) | ((m_im & 0x7FF) << 11) | (m_re & 0x7FF)

    def symbol(self, bins, bits, gains, enable, step):
        writes = []
        if not enable:
            return writes
        for b in bins:
            if bits[b.k] == 0:
                continue
            writes.append((b.k, self.update(b, bits[b.k], gains[b.k], step)))
        return writes
