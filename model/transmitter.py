# ======================================================================
# transmitter.py : DCO-OFDM transmitter and optical channel
# ======================================================================

import numpy as np

from model import sequences

# ----------------------------------------------------------------------
# Frame format
# ----------------------------------------------------------------------

FFT_SIZE     = 256
BINS         = 128
PREFIX       = 32
SYMBOL       = FFT_SIZE + PREFIX
WORD_SAMPLES = 2
ADC_BITS     = 12
ADC_TOP      = (1 << ADC_BITS) - 1
MAX_BITS     = 10
LLRS_A_BEAT  = 12

TRAINING = 0
DATA     = 1

# A training bin equalizes to 2^(WL-2), which the demapper reads as 4096,
# and level L of a bin with gain g is read as 4 g L.
GAIN_UNIT = 1024.0


def bin_bits(entry):
    """Bits of a bin from a bit-loading entry, larger codes acting as 10."""
    return min(entry & 0xF, MAX_BITS)


def bin_gain(entry):
    return (entry >> 4) & 0xFFF


def split_bits(bits):
    """In-phase and quadrature bit counts of a bin."""
    return (bits + 1) // 2, bits // 2


# ----------------------------------------------------------------------
# Constellation
# ----------------------------------------------------------------------

def pam_level(axis_bits):
    """Gray-coded PAM level of a list of bits, most significant first.

    Level index i counts from the most positive level, and its bits are the
    reflected Gray code of i, so the first bit is 0 on the positive side and
    neighbouring levels differ in one bit.
    """
    count = len(axis_bits)
    if count == 0:
        return 0.0
    code = 0
    for bit in axis_bits:
        code = (code << 1) | bit
    index = 0
    while code:
        index ^= code
        code >>= 1
    return float((1 << count) - 1 - 2 * index)


def pam_margins(axis_bits):
    """Distance of the level to each bit's nearest decision boundary, in levels."""
    count = len(axis_bits)
    level = pam_level(axis_bits)
    codes = [[(i >> (count - 1 - j)) & 1 for j in range(count)] for i in range(1 << count)]
    table = sorted((pam_level(code), code) for code in codes)
    margins = []
    for j in range(count):
        bounds = [(low + high) / 2.0 for (low, code_low), (high, code_high)
                  in zip(table, table[1:]) if code_low[j] != code_high[j]]
        margins.append(min(abs(level - bound) for bound in bounds))
    return margins


def bin_margins(bits, gain):
    """Decision margin of every bit of a bin, in units of the training amplitude."""
    count_i, _ = split_bits(len(bits))
    levels = pam_margins(bits[:count_i]) + pam_margins(bits[count_i:])
    return [gain / GAIN_UNIT * m for m in levels]


def bin_point(bits, gain):
    """Complex value of one data bin in units of the training amplitude."""
    count_i, count_q = split_bits(len(bits))
    level_i = pam_level(bits[:count_i])
    level_q = pam_level(bits[count_i:])
    return gain / GAIN_UNIT * complex(level_i, level_q)


def unit_gain(bits):
    count_i, count_q = split_bits(bits)
    power = ((1 << (2 * count_i)) - 1) / 3.0
    if count_q:
        power += ((1 << (2 * count_q)) - 1) / 3.0
    return int(round(GAIN_UNIT / np.sqrt(power)))


# ----------------------------------------------------------------------
# Symbols
# ----------------------------------------------------------------------

class Symbol:
    def __init__(self, kind, spectrum, bits=None, index=0, last=False, margins=None):
        self.kind = kind
        self.spectrum = spectrum
        self.bits = bits or []
        self.margins = margins or []
        self.index = index
        self.last = last


def sync_spectrum(rng=None):
    """sqrt(2) t(k) on the even bins, or with rng random QPSK of the same
    magnitude."""
    values = sequences.training()
    spectrum = np.zeros(BINS, complex)
    for k in range(2, BINS, 2):
        if rng is None:
            spectrum[k] = np.sqrt(2.0) * values[k]
        else:
            spectrum[k] = complex(*(1 - 2 * rng.integers(0, 2, 2)))
    return spectrum


def training_spectrum():
    spectrum = np.array(sequences.training(), complex)
    spectrum[0] = 0.0
    return spectrum


def data_symbol(table, rng, index, last):
    """Random data bits on the loaded bins, pilots on the pilot bins.

    The bit list is in LLR order: bin 1 to 127, and in each bin the in-phase
    bits then the quadrature bits, each most significant first.
    """
    spectrum = np.zeros(BINS, complex)
    pilots = sequences.pilots()
    bits = []
    margins = []
    for k in range(1, BINS):
        if k in pilots:
            spectrum[k] = pilots[k]
            continue
        count = bin_bits(table[k])
        if count == 0:
            continue
        values = [int(b) for b in rng.integers(0, 2, count)]
        bits.extend(values)
        margins.extend(bin_margins(values, bin_gain(table[k])))
        spectrum[k] = bin_point(values, bin_gain(table[k]))
    return Symbol(DATA, spectrum, bits, index, last, margins)


def frame_symbols(table, frame_len, rng, random_sync=False):
    sync = sync_spectrum(rng if random_sync else None)
    symbols = [Symbol(None, sync), Symbol(TRAINING, training_spectrum())]
    for index in range(frame_len):
        symbols.append(data_symbol(table, rng, index, index == frame_len - 1))
    return symbols


def modulate(spectrum):
    """Real 288-sample symbol with its prefix, at unit power a bin."""
    full = np.zeros(FFT_SIZE, complex)
    full[1:BINS] = spectrum[1:BINS]
    full[BINS + 1:] = np.conj(spectrum[BINS - 1:0:-1])
    body = np.real(np.fft.ifft(full)) * FFT_SIZE
    return np.concatenate([body[-PREFIX:], body])


# ----------------------------------------------------------------------
# Optical link
# ----------------------------------------------------------------------

class Link:
    """LED, optical channel and receiver front end, in ADC codes.

    amplitude    RMS of a symbol of unit-power bins, in codes
    bias         LED bias, in codes at the ADC
    clip_low     lowest LED level (the LED is off below it)
    clip_high    highest LED level
    taps         multipath impulse response at the sample rate
    taps_end     response at the end of the stream, for a drifting channel
    snr_db       in-band signal to noise ratio at the ADC
    sco_ppm      receiver sample period longer than the transmitter's
    offset       receiver sampling instant in transmitter samples
    """

    def __init__(self, amplitude=500.0, bias=2048.0, clip_low=0.0,
                 clip_high=4095.0, taps=(1.0,), taps_end=None, snr_db=48.0,
                 sco_ppm=0.0, offset=0.0, seed=1):
        self.amplitude = amplitude
        self.bias = bias
        self.clip_low = clip_low
        self.clip_high = clip_high
        self.taps = np.array(taps, float)
        self.taps_end = None if taps_end is None else np.array(taps_end, float)
        self.snr_db = snr_db
        self.sco_ppm = sco_ppm
        self.offset = offset
        self.rng = np.random.default_rng(seed)

    def led(self, signal):
        scale = self.amplitude / np.sqrt(2.0 * (BINS - 1))
        return np.clip(self.bias + scale * signal, self.clip_low, self.clip_high)

    def channel(self, light):
        """Multipath on the modulation, linear in time from taps to taps_end.

        The receiver front end removes the optical DC level and centres the
        signal at the bias again, so the taps act on the modulation only.
        """
        length = len(light)
        start = self.taps
        end = start if self.taps_end is None else self.taps_end
        count = max(len(start), len(end))
        start = np.pad(start, (0, count - len(start)))
        end = np.pad(end, (0, count - len(end)))
        ramp = np.arange(length) / max(length - 1, 1)
        modulation = light - self.bias
        out = np.full(length, self.bias)
        for m in range(count):
            weight = start[m] + (end[m] - start[m]) * ramp
            out[m:] += weight[m:] * modulation[:length - m]
        return out

    def sample(self, signal):
        """Receiver sampling with its own clock, by windowed-sinc interpolation."""
        ratio = 1.0 + self.sco_ppm * 1e-6
        if ratio == 1.0 and self.offset == 0.0:
            return signal.copy()
        count = int((len(signal) - 1 - self.offset) / ratio)
        times = self.offset + ratio * np.arange(count)
        half = 16
        base = np.floor(times).astype(int)
        out = np.zeros(count)
        for m in range(-half + 1, half + 1):
            index = base + m
            frac = times - index
            window = 0.5 + 0.5 * np.cos(np.pi * frac / half)
            valid = (index >= 0) & (index < len(signal))
            out[valid] += (signal[index[valid]] * np.sinc(frac[valid]) * window[valid])
        return out

    def receive(self, light):
        """ADC codes of a transmitted light waveform."""
        rx = self.sample(self.channel(light))
        noise = self.amplitude * 10.0 ** (-self.snr_db / 20.0)
        rx = rx + self.rng.normal(0.0, noise, len(rx))
        return np.clip(np.round(rx), 0, ADC_TOP).astype(int)

    def rx_index(self, tx_index):
        """Receiver sample that holds a transmitter sample."""
        ratio = 1.0 + self.sco_ppm * 1e-6
        return (tx_index - self.offset) / ratio


# ----------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------

class Stream:
    """Frames and idle stretches, sampled and packed into ADC words.

    Every entry of words is one clk_adc cycle, (valid, data), with the
    first sample of a word in data[11:0].
    """

    def __init__(self, link, seed=2):
        self.link = link
        self.rng = np.random.default_rng(seed)
        self.pieces = []
        self.symbols = []
        self.length = 0
        self.frame_count = 0

    def idle(self, words):
        self.pieces.append(np.zeros(words * WORD_SAMPLES))
        self.length += words * WORD_SAMPLES

    def frame(self, table, frame_len, profile=0, random_sync=False):
        for symbol in frame_symbols(table, frame_len, self.rng, random_sync):
            symbol.frame = self.frame_count
            symbol.profile = profile
            symbol.table = list(table)
            symbol.start = self.length
            symbol.end = self.length + SYMBOL
            samples = modulate(symbol.spectrum)
            self.pieces.append(samples)
            self.length += SYMBOL
            self.symbols.append(symbol)
        self.frame_count += 1

    def render(self, gaps=None):
        """Words of the stream, with gap cycles inserted before given words.

        gaps maps a word number to the count of adc_valid low cycles in
        front of it.
        """
        light = self.link.led(np.concatenate(self.pieces))
        codes = self.link.receive(light)
        codes = codes[:len(codes) - len(codes) % WORD_SAMPLES]
        gaps = gaps or {}
        words = []
        cycle_of_word = []
        for number in range(len(codes) // WORD_SAMPLES):
            for _ in range(gaps.get(number, 0)):
                words.append((0, 0))
            cycle_of_word.append(len(words))
            first = int(codes[WORD_SAMPLES * number])
            second = int(codes[WORD_SAMPLES * number + 1])
            words.append((1, (second << ADC_BITS) | first))
        for symbol in self.symbols:
            sample = int(np.ceil(self.link.rx_index(symbol.end - 1)))
            word = min(sample // WORD_SAMPLES, len(cycle_of_word) - 1)
            symbol.end_cycle = cycle_of_word[word]
            first = int(np.floor(self.link.rx_index(symbol.start)))
            symbol.start_cycle = cycle_of_word[max(first // WORD_SAMPLES, 0)]
        self.words = words
        return words


# ----------------------------------------------------------------------
# Expected LLR beats
# ----------------------------------------------------------------------

# A bit's sign is checked when its level lies this far from the bit's
# decision boundary, in units of the training amplitude. The WL 11 chain
# has an rms error of about -36 dB on this link (0.011 on each axis), so
# the margin is 5.3 standard deviations. 1024-QAM keeps its outer decisions
# checked and leaves its inner ones to the exact model.
CHECK_MARGIN = 0.06


def beats(bits, margins):
    """Beats of one data symbol as (bits, present, checked) 12-bit masks."""
    out = []
    for first in range(0, len(bits), LLRS_A_BEAT):
        value = 0
        present = 0
        checked = 0
        for position in range(min(LLRS_A_BEAT, len(bits) - first)):
            value |= bits[first + position] << position
            present |= 1 << position
            if margins[first + position] >= CHECK_MARGIN:
                checked |= 1 << position
        out.append((value, present, checked))
    return out


def beat_count(table):
    pilots = sequences.pilots()
    total = sum(bin_bits(table[k]) for k in range(1, BINS) if k not in pilots)
    return -(-total // LLRS_A_BEAT)
