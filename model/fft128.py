# ======================================================================
# fft128.py : Bit-true model of the 128-point SDF FFT
# ======================================================================
"""Bit-true model of fft128.

The unit transforms one symbol of 256 real samples, taken as 128 complex
values z[m] = x[2m] + j x[2m+1], with the radix-2^2 decimation-in-frequency
schedule of the RTL: seven butterfly stages, a trivial -j rotation inside
stages 2, 4 and 6, and a twiddle multiplier after each of those stages.

    fft128(samples, wl=12) -> (re, im)

``samples`` holds the 256 stored samples of the symbol in time order, as
signed integers with 13 significant bits.  The result holds Z[k] for
k = 0..127 in natural order, as signed ``wl``-bit integers.  The RTL
delivers them in bit-reversed order, given by ``output_order()``.
``words_to_samples(words)`` unpacks 128 sample-buffer words.
"""

import math

import numpy as np

POINTS = 128
STAGES = 7
COEF_ONE = 4096
INPUT_BITS = 13


def bit_reverse(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def output_order():
    """Bin index k of each output, in the order the RTL emits them."""
    return [bit_reverse(position) for position in range(POINTS)]


def cosine(exponent):
    """floor(4096 cos(2 pi e / 128) + 0.5), the RTL's coefficient table."""
    return math.floor(math.cos(6.283185307179586 * exponent / POINTS) * 4096.0 + 0.5)


def twiddle(exponent):
    """Coefficients (c, s) of W128^e, s read a quarter turn further on."""
    return cosine(exponent % POINTS), cosine((exponent + 32) % POINTS)


def rotator_exponent(position, delay):
    """Exponent of W128 applied after the BF2II stage of the given delay."""
    index = position % delay
    low = ((position // (2 * delay)) & 1) | (((position // delay) & 1) << 1)
    return index * low * (32 // delay)


def saturate(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


def shift_round(values, shift):
    if shift > 0:
        return (values + (1 << (shift - 1))) >> shift
    return values << (-shift)


def words_to_samples(words):
    """Unpack 32-bit buffer words into signed 13-bit samples, time order."""
    samples = []
    for word in words:
        for field in (word & 0xFFFF, (word >> 16) & 0xFFFF):
            value = field & 0x1FFF
            samples.append(value - 0x2000 if value & 0x1000 else value)
    return samples


def _butterfly(re, im, delay, stage, wl):
    re = re.reshape(-1, 2, delay)
    im = im.reshape(-1, 2, delay)
    a_re, a_im = re[:, 0, :], im[:, 0, :]
    b_re, b_im = re[:, 1, :], im[:, 1, :]

    # BF2II stages rotate the second operand by -j in odd blocks
    if stage % 2 == 0:
        odd = (np.arange(re.shape[0]) & 1).astype(bool)[:, None]
        b_re, b_im = np.where(odd, b_im, b_re), np.where(odd, -b_re, b_im)

    sum_re, sum_im = a_re + b_re, a_im + b_im
    dif_re, dif_im = a_re - b_re, a_im - b_im

    if stage == 1:
        shift = INPUT_BITS + 1 - wl
        outs = [shift_round(v, shift) for v in (sum_re, sum_im, dif_re, dif_im)]
    elif stage % 2 == 1:
        outs = [(v + 1) >> 1 for v in (sum_re, sum_im, dif_re, dif_im)]
    else:
        outs = [sum_re, sum_im, dif_re, dif_im]
    outs = [saturate(v, wl) for v in outs]

    out_re = np.stack([outs[0], outs[2]], axis=1).reshape(-1)
    out_im = np.stack([outs[1], outs[3]], axis=1).reshape(-1)
    return out_re, out_im


def _rotate(re, im, delay, wl):
    coefs = [twiddle(rotator_exponent(p, delay)) for p in range(POINTS)]
    cos = np.array([c for c, _ in coefs], dtype=np.int64)
    sin = np.array([s for _, s in coefs], dtype=np.int64)
    out_re = (re * cos - im * sin + 2048) >> 12
    out_im = (re * sin + im * cos + 2048) >> 12
    return saturate(out_re, wl), saturate(out_im, wl)


def fft128_positions(samples, wl=12):
    """Outputs in RTL order (position p holds Z[bit_reverse(p)])."""
    samples = np.asarray(samples, dtype=np.int64)
    assert samples.shape == (2 * POINTS,)
    re = samples[0::2].copy()
    im = samples[1::2].copy()
    for stage in range(1, STAGES + 1):
        delay = POINTS >> stage
        re, im = _butterfly(re, im, delay, stage, wl)
        if stage in (2, 4, 6):
            re, im = _rotate(re, im, delay, wl)
    return re, im


def fft128(samples, wl=12):
    """Z[k], k = 0..127, natural order, signed wl-bit integers."""
    pos_re, pos_im = fft128_positions(samples, wl)
    order = output_order()
    re = np.zeros(POINTS, dtype=np.int64)
    im = np.zeros(POINTS, dtype=np.int64)
    re[order] = pos_re
    im[order] = pos_im
    return re, im


if __name__ == "__main__":
    rng = np.random.default_rng(1)
    for wl in (11, 12, 13, 14):
        x = np.clip(np.round(rng.normal(0, 700, 256)), -4096, 4095).astype(np.int64)
        re, im = fft128(x, wl)
        z = x[0::2] + 1j * x[1::2]
        ref = np.fft.fft(z) / 16 * 2.0 ** (wl - 1) / 4096
        err = (re + 1j * im) - ref
        snr = 10 * np.log10(np.mean(np.abs(ref) ** 2) / np.mean(np.abs(err) ** 2))
        print(f"WL {wl}: SQNR {snr:.1f} dB, peak {np.max(np.abs(np.r_[re, im]))}")
