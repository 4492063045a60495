# ======================================================================
# chan_est.py : Bit-true model of the channel estimator
# ======================================================================
"""Bit-true model of chan_est.

    estimate(bins, kappa, noise_floor, wl=12, advance=4) -> list of 128 weight words

``bins`` is one training symbol as rfft_split emits it, a list of
``(k, re, im)`` with signed ``wl``-bit values (``rfft_split.rfft_split``
gives it).  ``kappa`` is CLIP.KAPPA (0 to 255), ``noise_floor`` is
NOISE.NOISE_FLOOR (0 to 65535) and ``advance`` is WINDOW.ADVANCE (0 to 31,
above 16 acts as 16), all as sampled at the symbol's first bin.
The result holds the weight word of bin k at index k, as the unit writes it
into the shadow bank.  The active bank then holds these words from the
first data symbol of the frame, and dd_update rewrites them.

``write_order()`` gives the bins in the order the unit writes them, and
``unpack(word)`` splits a word into (m_re, m_im, exponent, scale).
"""

import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import sequences                                  # noqa: E402

# ----------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------

BINS          = 128
FRAME         = 14
BLOCK         = 8
MANTISSA_BITS = 11
EXPONENT_TOP  = 15
EXPONENT_BIAS = 11
SCALE_TOP     = 63
DELAY         = 18

RECIPROCAL = [round(256 / (1 + (i + 0.5) / 32)) for i in range(32)]


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def pack(m_re, m_im, exponent, scale):
    return ((scale & 0x3F) << 26) | ((exponent & 0xF) << 22) | \
           ((m_im & 0x7FF) << 11) | (m_re & 0x7FF)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    return (signed(word, 11), signed(word >> 11, 11), (word >> 22) & 0xF,
            (word >> 26) & 0x3F)


def log8(value):
    """log2 in eighths: leading-one position and the next three bits."""
    top = value.bit_length() - 1
    if top >= 3:
        fraction = (value >> (top - 3)) & 7
    else:
        fraction = (value << (3 - top)) & 7
    return 8 * top + fraction


# ----------------------------------------------------------------------
# Noise estimate
# ----------------------------------------------------------------------

ADVANCE_TOP = 16
NOISE_TOP   = (1 << 29) - 1
THIRD       = 683
THIRD_SHIFT = 15

# exp(j 2 pi D0 / 256) with D0 = 2 ADVANCE + 8, in 512ths
ROTATION = [(round(512 * math.cos(math.pi * (a + 4) / 64)),
             round(512 * math.sin(math.pi * (a + 4) / 64))) for a in range(ADVANCE_TOP + 1)]

# Centres of the second differences: both neighbours trained and in the
# same half of the spectrum
CENTRES = list(range(2, 63)) + list(range(65, 127))


def centre_weight(k):
    """Terms that stand in for the missing centres at the ends of each half."""
    if k == 2:
        return 3
    if k in (62, 65, 126):
        return 2
    return 1


def second_difference(h, k, advance):
    """2 h'(k) - h'(k-1) - h'(k+1) of the ramp-free estimate, turned back by k D0."""
    c, s = ROTATION[min(advance, ADVANCE_TOP)]
    u_re = h[k + 1][0] + h[k - 1][0]
    u_im = h[k + 1][1] + h[k - 1][1]
    v_re = h[k + 1][0] - h[k - 1][0]
    v_im = h[k + 1][1] - h[k - 1][1]
    g_re = (c * u_re - s * v_im + 256) >> 9
    g_im = (c * u_im + s * v_re + 256) >> 9
    return 2 * h[k][0] - g_re, 2 * h[k][1] - g_im


def block_noise(h, noise_floor, advance=4):
    """sigma^2 of each block of eight bins, in frame units squared."""
    sums = [0] * (BINS // BLOCK)
    for k in CENTRES:
        s_re, s_im = second_difference(h, k, advance)
        sums[k // BLOCK] += centre_weight(k) * (s_re * s_re + s_im * s_im)
    return [min(NOISE_TOP, max(noise_floor, (total * THIRD) >> THIRD_SHIFT)) for total in sums]


# ----------------------------------------------------------------------
# Weight of one bin
# ----------------------------------------------------------------------

def reciprocal(denominator):
    """1/D as r * 2^-(11 + n), r in (1024, 2048]."""
    top = denominator.bit_length() - 1
    if top >= 11:
        normal = denominator >> (top - 11)
    else:
        normal = denominator << (11 - top)
    seed = RECIPROCAL[(normal >> 6) & 31]
    product = normal * seed
    error = ((1 << 20) - product) >> 8
    return (seed * error) >> 8, top


def weight(h_re, h_im, noise, kappa):
    power = h_re * h_re + h_im * h_im
    if power == 0:
        return 0
    clipping = (kappa * power) >> 8
    denominator = power + clipping + noise
    interference = noise + clipping

    r, top = reciprocal(denominator)
    q_re = h_re * r
    q_im = -h_im * r

    lead = (abs(q_re) | abs(q_im)).bit_length() - 1
    exponent = min(EXPONENT_TOP, max(0, lead + 4 - top))
    shift = top + exponent - 12
    m_re = saturate((q_re + (1 << (shift - 1))) >> shift, MANTISSA_BITS)
    m_im = saturate((q_im + (1 << (shift - 1))) >> shift, MANTISSA_BITS)

    if interference == 0:
        scale = SCALE_TOP
    else:
        eighths = 2 * log8(denominator) - log8(interference) - log8(power)
        scale = min(SCALE_TOP, max(0, (eighths + 1) >> 1))
    return pack(m_re, m_im, exponent, scale)


# ----------------------------------------------------------------------
# Symbol
# ----------------------------------------------------------------------

def channel(bins, wl=12):
    """LS estimate h(k) = t(k) X(k) in frame units, saturated to wl bits."""
    training = sequences.training()
    h = [(0, 0)] * BINS
    for k, re, im in bins:
        re = saturate(training[k] * int(re), wl) << (FRAME - wl)
        im = saturate(training[k] * int(im), wl) << (FRAME - wl)
        h[k] = (re, im)
    return h


def estimate(bins, kappa, noise_floor, wl=12, advance=4):
    h = channel(bins, wl)
    noise = block_noise(h, noise_floor, advance)
    words = [0] * BINS
    for k in range(1, BINS):
        words[k] = weight(h[k][0], h[k][1], noise[k // BLOCK], kappa)
    return words


def write_order():
    """Bins in write order: the arrival order with bin 64 moved last."""
    order = [0]
    for pair in range(1, 64):
        order += [pair, BINS - pair]
    return order + [64]


if __name__ == "__main__":
    import numpy as np

    rng = np.random.default_rng(1)
    wl = 12
    taps = np.array([1.0, 0.35, -0.12])
    response = np.fft.fft(taps, 256)[:BINS]
    training = sequences.training()
    bins = []
    for k in write_order()[:-1] + [64]:
        value = 181.0 * training[k] * response[k] + rng.normal(0, 1.0, 2) @ [1, 1j]
        bins.append((k, int(round(value.real)), int(round(value.imag))))
    words = estimate(bins, 0, 16, wl)
    for k in (1, 8, 64, 127):
        m_re, m_im, exponent, scale = unpack(words[k])
        w = complex(m_re, m_im) * 2.0 ** (exponent - EXPONENT_BIAS)
        print(k, w * 181.0 * response[k] * training[k] / 1024 * 4, exponent, scale)
