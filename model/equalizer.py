# ======================================================================
# equalizer.py : Bit-true model of the rotator and weight multiply
# ======================================================================
"""Bit-true model of equalizer.

    equalize(y, words, phase, slope, wl=12) -> list of 128 Bin

``y`` holds the data symbol's bins Y[k], k = 0..127, as (re, im) signed
``wl``-bit pairs read from the reorder buffer.  ``words`` holds the 128
weight words of the active bank.  ``phase`` and ``slope`` are the
holding register's contents for the symbol (16 bits, full circle 2^16).
Each Bin carries k, the equalized z = (re, im), the rotated input
yrot = (re, im) and the weight word read.

``Rotation`` models the holding register: ``update(source, phase,
slope)`` for every rot_valid pulse, and ``load(index)`` at the start of
data symbol ``index``, which returns (phase, slope) for that symbol.
"""

from collections import namedtuple

# ----------------------------------------------------------------------
# Rotator
# ----------------------------------------------------------------------

BINS        = 128
GUARD       = 3
GAIN_SHIFT  = 15
GAIN        = 19896
ARCTANGENT  = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3,
               1, 1, 0]

Bin = namedtuple("Bin", "k z yrot weight")


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def iterations(wl):
    return wl + 1


def rotate(re, im, theta, wl=12):
    """Y rotated by -theta: quadrant step, wl + 1 CORDIC steps, gain."""
    angle = wrap16(-theta)
    quadrant = ((angle + 0x2000) & 0xFFFF) >> 14
    residual = wrap16(angle - (quadrant << 14))

    x = int(re) << GUARD
    y = int(im) << GUARD
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x

    for i in range(iterations(wl)):
        if residual >= 0:
            x, y = x - (y >> i), y + (x >> i)
            residual -= ARCTANGENT[i]
        else:
            x, y = x + (y >> i), y - (x >> i)
            residual += ARCTANGENT[i]

    half = 1 << (GAIN_SHIFT + GUARD - 1)
    out_re = saturate((x * GAIN + half) >> (GAIN_SHIFT + GUARD), wl)
    out_im = saturate((y * GAIN + half) >> (GAIN_SHIFT + GUARD), wl)
    return out_re, out_im


# ----------------------------------------------------------------------
# Weight multiply
# ----------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def apply_weight(word, re, im, wl=12):
    """Z = W Yrot with W = (m_re + j m_im) 2^(E - 11), rounded half up."""
    m_re = signed(word, 11)
    m_im = signed(word >> 11, 11)
    exponent = (word >> 22) & 0xF
    p_re = m_re * re - m_im * im
    p_im = m_re * im + m_im * re
    shift = 15 - exponent
    half = (1 << (shift - 1)) if shift else 0
    z_re = saturate(((p_re << 4) + half) >> shift, wl)
    z_im = saturate(((p_im << 4) + half) >> shift, wl)
    return z_re, z_im


def equalize(y, words, phase, slope, wl=12):
    out = []
    for k in range(BINS):
        theta = (phase + k * slope) & 0xFFFF
        yrot = rotate(y[k][0], y[k][1], theta, wl)
        z = apply_weight(words[k], yrot[0], yrot[1], wl)
        out.append(Bin(k, z, yrot, words[k]))
    return out


# ----------------------------------------------------------------------
# Holding register
# ----------------------------------------------------------------------

class Rotation:
    """Two update slots, chosen by the parity of the source symbol."""

    def __init__(self):
        self.slots = [None, None]
        self.held = (0, 0)

    def update(self, source, phase, slope):
        self.slots[source & 1] = (source & 0xFF, phase & 0xFFFF, slope & 0xFFFF)

    def load(self, index):
        """Phase and slope for data symbol ``index``.

        Symbol 0 of a frame is not rotated.  Symbol m takes the latest
        update measured on symbol m - 1, and keeps the previous values when
        there is none.
        """
        wanted = (index - 1) & 0xFF
        slot = self.slots[wanted & 1]
        if index == 0:
            self.held = (0, 0)
        elif slot is not None and slot[0] == wanted:
            self.held = slot[1:]
        return self.held
