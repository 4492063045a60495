# ======================================================================
# rfft_split.py : Bit-true model of the Hermitian split
# ======================================================================
"""Bit-true model of rfft_split.

    rfft_split(z_re, z_im, wl=12) -> list of (k, re, im)

``z_re`` and ``z_im`` hold Z[k], k = 0..127, in natural order as signed
``wl``-bit integers (the output of ``fft128.fft128``).  The result is the
128 bins X[k] of the 256-point real transform in the order the RTL emits
them: X[0], X[64], then X[p], X[128-p] for p = 1..63.  Each bin is a
signed ``wl``-bit pair.  ``bin_order()`` gives the emitted k sequence and
``emit_cycle(k)`` the cycle of bin k counted from the first bin.
"""

import math

POINTS = 128


def twiddle(pair):
    """Coefficients (c, s) for pair p: W256^p, and -j for pair 0."""
    if pair == 0:
        return 0, -4096
    angle = 6.283185307179586 * pair / 256
    cosine = math.floor(math.cos(angle) * 4096.0 + 0.5)
    sine = math.floor(-math.sin(angle) * 4096.0 + 0.5)
    return cosine, sine


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bin_order():
    order = [0, 64]
    for pair in range(1, 64):
        order += [pair, POINTS - pair]
    return order


def emit_cycle(k):
    return bin_order().index(k)


def split_pair(pair, zk, zm, wl=12):
    """Two bins from the pair's reads, zk first and zm second, each (re, im).

    Pair p > 0 reads Z[p] then Z[128-p].  Pair 0 reads Z[64] then Z[0].
    """
    zk_re, zk_im = int(zk[0]), int(zk[1])
    zm_re, zm_im = int(zm[0]), int(zm[1])

    sum_re = zk_re + zm_re + 1
    dif_im_k = zk_im - zm_im + 1
    dif_im_m = zm_im - zk_im + 1
    sum_im = zk_im + zm_im
    dif_re = zm_re - zk_re
    dc = zm_re + zm_im

    cosine, sine = twiddle(pair)
    rot_re = (sum_im * cosine - dif_re * sine + 2048) >> 12
    rot_im = (sum_im * sine + dif_re * cosine + 2048) >> 12

    if pair == 0:
        first = (saturate(dc, wl), 0)
    else:
        first = (saturate((sum_re + rot_re) >> 1, wl),
                 saturate((dif_im_k + rot_im) >> 1, wl))
    second = (saturate((sum_re - rot_re) >> 1, wl),
              saturate((dif_im_m + rot_im) >> 1, wl))
    return first, second


def rfft_split(z_re, z_im, wl=12):
    result = []
    for pair in range(64):
        first_k = 64 if pair == 0 else pair
        second_k = (POINTS - pair) % POINTS
        zk = (z_re[first_k], z_im[first_k])
        zm = (z_re[second_k], z_im[second_k])
        first, second = split_pair(pair, zk, zm, wl)
        result.append((0 if pair == 0 else pair, first[0], first[1]))
        result.append((64 if pair == 0 else POINTS - pair, second[0], second[1]))
    return result


if __name__ == "__main__":
    import numpy as np

    import fft128

    rng = np.random.default_rng(2)
    wl = 12
    x = np.clip(np.round(rng.normal(0, 700, 256)), -4096, 4095).astype(np.int64)
    z_re, z_im = fft128.fft128(x, wl)
    bins = rfft_split(z_re, z_im, wl)
    ref = np.fft.fft(x) / 16 * 2.0 ** (wl - 1) / 4096
    err = [complex(re, im) - ref[k] for k, re, im in bins if k != 0]
    power = np.mean([abs(ref[k]) ** 2 for k, _, _ in bins if k != 0])
    snr = 10 * np.log10(power / np.mean(np.abs(err) ** 2))
    print(f"WL {wl}: split SQNR {snr:.1f} dB")
    print("DC", bins[0], ref[0])
    print("pilot cycles", {k: emit_cycle(k) for k in (8, 24, 40, 56, 72, 88, 104, 120)})
