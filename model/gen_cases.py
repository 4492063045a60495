#!/usr/bin/env python3
# ======================================================================
# gen_cases.py : Testbench stimulus and expected outputs
# ======================================================================

import argparse
import contextlib
import glob
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import adc_front                                  # noqa: E402
from model import chain                                      # noqa: E402
from model import demapper                                   # noqa: E402
from model import sequences                                  # noqa: E402
from model import transmitter as tx                          # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
COMMAND  = "python3 model/gen_cases.py"

WORDS_A_SYMBOL = tx.SYMBOL // tx.WORD_SAMPLES

# Word lengths that the bench is built at. Only the default gets exact
# files, because the sign-off mutant check elaborates the design at its
# default WL under every bench.
BUILD_WLS = (11, 14)
EXACT_WLS = (11,)

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

ID      = 0x000
CTRL    = 0x001
DETECT  = 0x002
FRAME   = 0x003
WINDOW  = 0x004
CLIP    = 0x005
NOISE   = 0x006
LOOP    = 0x007
DD      = 0x008
LLR     = 0x009
STATUS  = 0x010
DROPS   = 0x011
FRAMES  = 0x012
SLIPS   = 0x013
TIMING  = 0x014
PHASE   = 0x015
BITLOAD = 0x200

ID_VALUE = 0x42425258

# Reset value and writable bits
SETTINGS = {
    CTRL:   (0x0002, 0x0037),
    DETECT: (0x0060, 0xFFFF),
    FRAME:  (0x0008, 0x00FF),
    WINDOW: (0x0004, 0x001F),
    CLIP:   (0x0000, 0x00FF),
    NOISE:  (0x0010, 0xFFFF),
    LOOP:   (0x2121, 0xFFFF),
    DD:     (0x0006, 0x000F),
    LLR:    (0x0000, 0x000F),
}

RX_EN    = 0x01
TRACK_EN = 0x02
DD_EN    = 0x04

# ----------------------------------------------------------------------
# Script operations, each with four arguments
# ----------------------------------------------------------------------

OP_END     = 0x00
OP_CASE    = 0x01   # words, beats, symbols, flags
OP_CLOCKS  = 0x02   # clk_adc and clk_core stretch in ppm, clk_cfg delay in ps, latest cycle
OP_WRITE   = 0x03   # address, data
OP_READ    = 0x04   # address, expected, mask
OP_START   = 0x05   # start the sample stream
OP_AT      = 0x06   # wait for a stream cycle
OP_RESET   = 0x07   # domain, width in ps, pulse, assert or release
OP_READY   = 0x08   # llr_ready mode, duty in 1/256
OP_DRAIN   = 0x09   # timeout in clk_core cycles after the stream ends
OP_POST    = 0x0A   # write flag and domain, address, data, in the background
OP_JOIN    = 0x0B   # outcome, expected, mask
OP_CYCLES  = 0x0C   # clk_core cycles
OP_DROPS   = 0x0D   # DROPS and STATUS.LLR_OVERFLOW against the erasures seen
OP_TIMING  = 0x0E   # TIMING against the last tw_word
OP_SYMBOL  = 0x0F   # wait until a symbol has left the LLR port
OP_RANGE   = 0x10   # address, lowest and highest value
OP_CAPTURE = 0x11   # table address, new entry, reset delay in ps, clk_cfg cycles
OP_ENTRIES = 0x12   # entries known at least, reset attempts
OP_PILOTS  = 0x13   # tw_strobe and tw_word checked (0) or not (1) from here

FLAG_EXACT_LLR = 0x1
FLAG_EXACT_TW  = 0x2
FLAG_ERASURES  = 0x4
FLAG_WL_SHIFT  = 8     # bit 8 + (WL - 11) set for each WL with exact files

DOMAIN_ADC  = 1
DOMAIN_CORE = 2
DOMAIN_CFG  = 3

READY_ON     = 0
READY_OFF    = 1
READY_RANDOM = 2

JOIN_DONE      = 1
JOIN_ABANDONED = 2

ADC_SETTINGS  = (DETECT, FRAME)
CORE_SETTINGS = (WINDOW, CLIP, NOISE, LOOP, DD, LLR)
CORE_STATUS   = (DROPS, TIMING, PHASE)
ADC_STATUS    = (FRAMES, SLIPS)


def transfer_domains(addr, we):
    """Domains that a register access hands over to."""
    if addr in (CTRL, STATUS):
        return (DOMAIN_ADC, DOMAIN_CORE) if (we or addr == STATUS) else ()
    if BITLOAD <= addr < BITLOAD + 512:
        return (DOMAIN_CORE,)
    if we and addr in ADC_SETTINGS or not we and addr in ADC_STATUS:
        return (DOMAIN_ADC,)
    if we and addr in CORE_SETTINGS or not we and addr in CORE_STATUS:
        return (DOMAIN_CORE,)
    return ()


# ----------------------------------------------------------------------
# Bit-loading profiles
# ----------------------------------------------------------------------

def entry(bits, gain=None):
    if gain is None:
        gain = tx.unit_gain(min(bits, tx.MAX_BITS)) if bits else 0
    return (gain << 4) | bits


def profile_uniform(bits):
    return [entry(0)] + [entry(bits) for _ in range(1, tx.BINS)]


def profile_sloped():
    """Loading that falls with frequency, as on a band-limited LED."""
    table = [entry(0)]
    for k in range(1, tx.BINS):
        table.append(entry(max(2, 8 - k // 20)))
    return table


def profile_sizes():
    """Every size from 0 to 10 bits, and codes 11 to 15 acting as 10."""
    codes = list(range(0, 16))
    return [entry(0)] + [entry(codes[k % 16]) for k in range(1, tx.BINS)]


def clipped(table, kappa):
    """Receiver table for a KAPPA that is not 0.

    The MMSE weight scales the constellation by 1 / (1 + KAPPA/256), so the
    receiver's bin gains carry that factor while the transmitter keeps its
    own.
    """
    return [entry(e & 0xF, int(round(tx.bin_gain(e) * 256 / (256 + kappa)))) for e in table]


COMB_BIN  = 1
COMB_GAIN = 0xFFF


def profile_comb():
    """QPSK throughout, with bins 1, 17, ..., 113 at the largest bin gain.

    The eight strong bins repeat every 16 bins, so their samples 16 apart add
    in phase at the output of the fourth FFT stage, which then saturates on
    some symbols while the LED stays inside its range. The split pairs bin k
    with bin 128 - k, so bins 15, 31, ..., 127 take the saturation error as
    well and carry BPSK only.
    """
    table = [entry(0)]
    for k in range(1, tx.BINS):
        if k % 16 == COMB_BIN:
            table.append(entry(2, COMB_GAIN))
        elif k % 16 == 16 - COMB_BIN:
            table.append(entry(1))
        else:
            table.append(entry(2))
    return table


def profile_odd():
    codes = [1, 3, 5, 7, 9, 10, 0, 6, 2, 8, 4, 10]
    return [entry(0)] + [entry(codes[k % len(codes)]) for k in range(1, tx.BINS)]


# Bin gains under 16, at which g K can stay under 256 and keep all its bits
FAINT_FIRST = 97
FAINT_GAINS = (7, 9, 11, 13)


def faint(table):
    """The table with bins from FAINT_FIRST at the faint gains in turn."""
    table = list(table)
    for k in range(FAINT_FIRST, tx.BINS):
        table[k] = entry(table[k] & 0xF, FAINT_GAINS[(k - FAINT_FIRST) % len(FAINT_GAINS)])
    return table


@contextlib.contextmanager
def short_mantissa():
    """Demapper model that drops the last bit of a g K under 256 and
    raises its exponent by one."""
    plain = demapper.scale_factor

    def scale_factor(gain, scale, shift):
        if gain * demapper.STEP_RATIO[scale & 3] >= 1 << demapper.GAIN_BITS:
            return plain(gain, scale, shift)
        mantissa, exponent = plain(gain, scale, shift + 1)
        return mantissa >> 1, exponent

    demapper.scale_factor = scale_factor
    try:
        yield
    finally:
        demapper.scale_factor = plain


# ----------------------------------------------------------------------
# DETECT written in the stream
# ----------------------------------------------------------------------

class ScheduledFront(adc_front.AdcFront):
    """Front end that takes new DETECT values at given stream cycles."""

    def __init__(self, writes, threshold=0x60, floor=0, **settings):
        super().__init__(threshold=threshold, floor=floor, **settings)
        self.first_value = (floor << 8) | threshold
        self.writes = dict(writes)
        self.cycle = 0

    def detect(self, value):
        self.threshold = value & 0xFF
        self.energy_min = adc_front.ENERGY_MIN + adc_front.FLOOR_STEP * ((value >> 8) & 0xFF)

    def run(self, words, slips=(), core_ratio=None, tail=400):
        self.cycle = 0
        self.detect(self.first_value)
        return super().run(words, slips, core_ratio, tail)

    def _step(self, r, *inputs):
        if self.cycle in self.writes:
            self.detect(self.writes[self.cycle])
        self.cycle += 1
        super()._step(r, *inputs)


@contextlib.contextmanager
def detect_schedule(writes):
    """chain.run builds its own front end, so the class is swapped while
    it runs when a case writes DETECT in the stream."""
    if not writes:
        yield
        return
    plain = adc_front.AdcFront
    adc_front.AdcFront = lambda **settings: ScheduledFront(writes, **settings)
    try:
        yield
    finally:
        adc_front.AdcFront = plain


# ----------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, link, seed, note):
        self.name = name
        self.note = note
        self.stream = tx.Stream(link, seed)
        self.script = []
        self.flags = 0
        self.exact = True
        self.adc_ppm = 0
        self.core_ppm = 0
        self.cfg_delay_ps = 0
        self.clock_changes = []
        self.unchecked_frames = set()
        self.undefined = set()                 # (frame, index) of LLRs not defined
        self.tables = {}
        self.registers = {addr: value for addr, (value, _) in SETTINGS.items()}
        self.transfers = {DOMAIN_ADC: 0, DOMAIN_CORE: 0}
        self.frame_settings = []
        self.figures = []
        self.detect_writes = []

    # stream
    def idle(self, symbols):
        self.stream.idle(int(symbols * WORDS_A_SYMBOL))

    def frame(self, profile, frame_len, table=None, random_sync=False):
        table = self.tables[profile] if table is None else table
        self.stream.frame(table, frame_len, profile, random_sync)
        self.frame_settings.append({"profile": profile, "frame_len": frame_len})

    def render(self, gaps=None):
        self.words = self.stream.render(gaps)
        self.symbols = [s for s in self.stream.symbols if s.kind is not None]
        for symbol in self.symbols:
            symbol.dropped = False
            symbol.beats = tx.beats(symbol.bits, symbol.margins) if symbol.kind == tx.DATA else []
        self.number_beats()

    def checked_timing(self, words):
        """Timing words of the data symbols whose tw_strobe is checked."""
        delivered = [s for s in self.symbols if s.kind == tx.DATA and not s.dropped]
        if len(delivered) != len(words):
            raise SystemExit("%s: model gives %d timing words for %d data symbols"
                             % (self.name, len(words), len(delivered)))
        return [word for s, word in zip(delivered, words) if s.frame not in self.unchecked_frames]

    def number_beats(self):
        first = 0
        for symbol in self.symbols:
            symbol.first_beat = first
            first += len(symbol.beats)

    def drop(self, dropped):
        """Marks the symbols that the model drops at the sample buffers,
        given as (frame, window), and takes their beats out."""
        for frame, window in dropped:
            kind, index = (tx.TRAINING, 0) if window == 0 else (tx.DATA, window - 1)
            found = [s for s in self.symbols if s.frame == frame and s.kind == kind
                     and (kind == tx.TRAINING or s.index == index)]
            if len(found) != 1:
                raise SystemExit("%s: the model drops window %d of frame %d, which was not sent"
                                 % (self.name, window, frame))
            found[0].dropped = True
            found[0].beats = []
        self.number_beats()

    # clocks
    def clock_ratio(self, adc_ppm, core_ppm):
        return (1.0 + core_ppm * 1e-6) / (1.0 + adc_ppm * 1e-6)

    def core_ratio(self, cycle):
        """clk_core period over clk_adc period in a stream cycle."""
        ratio = self.clock_ratio(self.adc_ppm, self.core_ppm)
        for start, adc_ppm, core_ppm in self.clock_changes:
            if cycle >= start:
                ratio = self.clock_ratio(adc_ppm, core_ppm)
        return ratio

    def clocks(self, first, last, adc_ppm, core_ppm):
        """Stretches clk_adc and clk_core anew from a stream cycle in an idle
        stretch, no later than cycle last. The model takes the new ratio from
        cycle first, so no symbol may be written or released in between."""
        for symbol in self.symbols:
            if symbol.start_cycle - CLOCK_GUARD <= last and first <= symbol.end_cycle + CLOCK_GUARD:
                raise SystemExit("%s: clock change at cycles %d to %d too close to frame %d"
                                 % (self.name, first, last, symbol.frame))
        self.at(first)
        self.op(OP_CLOCKS, adc_ppm, core_ppm, self.cfg_delay_ps, last)
        self.clock_changes.append((first, adc_ppm, core_ppm))

    def pilots(self, checked, frame=None):
        """Checks tw_strobe and tw_word from here on, or stops checking
        them for the given frame, whose symbols come too close together for
        pilot_track."""
        self.op(OP_PILOTS, 0 if checked else 1)
        if not checked:
            self.unchecked_frames.add(frame)

    def handed_over(self, after, before):
        """Symbols handed to the core between two stream cycles."""
        return sum(1 for s in self.symbols if after < s.end_cycle < before)

    def data_symbols(self, frame=None):
        return [s for s in self.symbols
                if s.kind == tx.DATA and (frame is None or s.frame == frame)]

    # script
    def op(self, code, a=0, b=0, c=0, d=0):
        self.script.append((code, a, b, c, d))

    def count(self, addr, we):
        for domain in transfer_domains(addr, we):
            self.transfers[domain] += 1

    def write(self, addr, value):
        self.op(OP_WRITE, addr, value)
        self.count(addr, True)
        if addr in SETTINGS:
            self.registers[addr] = value & SETTINGS[addr][1]

    def read(self, addr, expect, mask=0xFFFFFFFF):
        self.op(OP_READ, addr, expect & mask, mask)
        self.count(addr, False)

    def post(self, we, addr, value=0, needs=0):
        """Access in the background, with the domain that is held in reset."""
        self.op(OP_POST, int(we) | (needs << 4), addr, value)
        self.count(addr, we)
        if we and addr in SETTINGS:
            self.registers[addr] = value & SETTINGS[addr][1]

    def join(self, outcome=JOIN_DONE, expect=0, mask=0):
        self.op(OP_JOIN, outcome, expect & mask, mask)

    def reset(self, domain, width_ps=200000, mode=0):
        self.op(OP_RESET, domain, width_ps, mode)
        if domain == DOMAIN_CFG:
            self.reset_values()

    def reset_values(self):
        """Register file after a clk_cfg reset."""
        self.transfers = {DOMAIN_ADC: 0, DOMAIN_CORE: 0}
        self.registers = {addr: value for addr, (value, _) in SETTINGS.items()}

    def read_settings(self):
        for addr in SETTINGS:
            self.read(addr, self.registers[addr])

    def load_table(self, profile, table):
        self.tables[profile] = table
        for k, value in enumerate(table):
            self.write(BITLOAD + 128 * profile + k, value)

    def start(self):
        """Starts the stream; settings and tables at this point feed the model."""
        self.settings = dict(self.registers)
        self.op(OP_START)

    def at(self, cycle):
        self.op(OP_AT, int(cycle))

    def middle(self, symbol):
        return (symbol.start_cycle + symbol.end_cycle) // 2

    def drain(self, timeout=2000):
        self.op(OP_DRAIN, timeout)

    # model
    def model(self, wl, changes=None):
        """Chain model run from the settings at the start, with changes."""
        settings = dict(self.settings)
        settings.update(changes or {})
        with detect_schedule(self.detect_writes):
            return chain.run(self.words, settings, self.tables, wl, core_ratio=self.core_ratio)

    def expected(self, wl):
        if not self.exact:
            return None
        with detect_schedule(self.detect_writes):
            return chain.expect(self, wl=wl)

    # files
    def header(self, kind):
        return "// %s.%s.hex : generated by %s %s\n" % (self.name, kind, COMMAND, self.name)

    def write_values(self, kind, values, width):
        with open(os.path.join(CASE_DIR, "%s.%s.hex" % (self.name, kind)), "w") as out:
            out.write(self.header(kind))
            for value in values:
                out.write("%0*x\n" % (width, value))

    def save(self):
        path = os.path.join(CASE_DIR, self.name)

        # Symbols dropped at the sample buffers, the same at every WL
        expects = {wl: self.expected(wl) for wl in BUILD_WLS}
        if self.exact:
            drops = {tuple(expects[wl]["dropped"]) for wl in BUILD_WLS}
            if len(drops) != 1:
                raise SystemExit("%s: model drops differ between word lengths" % self.name)
            self.drop(drops.pop())
        for symbol in self.symbols:
            if symbol.kind == tx.DATA and (symbol.frame, symbol.index) in self.undefined:
                symbol.beats = [(bits, present, 0) for bits, present, _ in symbol.beats]
        beats = [b for s in self.symbols for b in s.beats]

        # Exact files for each word length
        for stale in glob.glob(path + ".*llr.hex") + glob.glob(path + ".*tw.hex"):
            os.remove(stale)
        report = []
        if not self.exact:
            first = sum(len(s.beats) for s in self.data_symbols(0))
            for wl in BUILD_WLS:
                errors = sign_errors(beats[:first], self.model(wl)["beats"][:first])
                report.append("WL %d model %d sign errors in frame 0" % (wl, errors))
        dropped = [s for s in self.symbols if s.dropped]
        if dropped:
            report.append("model drops %s at the sample buffers" % ", ".join(
                "frame %d %s" % (s.frame, "training" if s.kind == tx.TRAINING else
                                 "data symbol %d" % s.index) for s in dropped))
        for wl in BUILD_WLS:
            expect = expects[wl]
            if expect is None:
                continue
            if len(expect["llr"]) != len(beats):
                report.append("WL %d model gives %d beats" % (wl, len(expect["llr"])))
                continue
            report.append("WL %d model %d sign errors" % (wl, sign_errors(beats, expect["llr"])))

            # A decision that the bit-true model itself gets wrong is a
            # channel error, not a design fault: the exact files still check
            # it, the sign check leaves it out.
            beats = exempt_errors(beats, expect["llr"])
            if wl in EXACT_WLS:
                self.write_values("wl%d.llr" % wl, expect["llr"], 15)
                self.write_values("wl%d.tw" % wl, self.checked_timing(expect["tw"]), 4)
                self.flags |= FLAG_EXACT_LLR | FLAG_EXACT_TW | (1 << (FLAG_WL_SHIFT + wl - 11))

        with open(path + ".script.hex", "w") as out:
            out.write(self.header("script"))
            out.write("// %s\n" % self.note)
            lines = [(OP_CASE, len(self.words), len(beats), len(self.symbols), self.flags),
                     (OP_CLOCKS, self.adc_ppm, self.core_ppm, self.cfg_delay_ps, 0)]
            lines += self.script
            lines.append((OP_END, 0, 0, 0, 0))
            for line in lines:
                out.write("%02x %08x %08x %08x %08x\n" % line)

        with open(path + ".adc.hex", "w") as out:
            out.write(self.header("adc"))
            for valid, data in self.words:
                out.write("%07x\n" % ((valid << 24) | data))

        with open(path + ".beats.hex", "w") as out:
            out.write(self.header("beats"))
            for bits, present, checked in beats:
                out.write("%03x %03x %03x\n" % (bits, present, checked))

        with open(path + ".sym.hex", "w") as out:
            out.write(self.header("sym"))
            for s in self.symbols:
                unchecked = s.frame in self.unchecked_frames
                undefined = s.kind == tx.DATA and (s.frame, s.index) in self.undefined
                flags = (int(s.last) | (int(s.dropped) << 1) | (int(unchecked) << 2)
                         | (int(undefined) << 3))
                out.write("%x %02x %02x %x %04x %05x %06x %06x\n" % (
                    s.kind, s.frame, s.index, flags, len(s.beats),
                    s.first_beat, s.start_cycle, s.end_cycle))

        present = sum(bin(b[1]).count("1") for b in beats)
        checked = sum(bin(b[2]).count("1") for b in beats)
        print("%-14s %6d cycles %5d beats %4d symbols flags %03x, %d of %d LLRs sign-checked"
              % (self.name, len(self.words), len(beats), len(self.symbols), self.flags,
                 checked, present))
        for line in report + self.figures:
            print("    " + line)


def exempt_errors(beats, llr_beats):
    """The beats with sign-checked LLRs that the model gets wrong unmarked."""
    kept = []
    for (bits, present, checked), beat in zip(beats, llr_beats):
        for j in range(tx.LLRS_A_BEAT):
            field = (beat >> (5 * j)) & 0x1F
            if (checked >> j) & 1 and (field == 0 or (field >= 16) != bool((bits >> j) & 1)):
                checked &= ~(1 << j)
        kept.append((bits, present, checked))
    return kept


def sign_errors(beats, llr_beats):
    """Sign-checked LLRs that are 0 or disagree with the bit sent."""
    errors = 0
    for (bits, _, checked), beat in zip(beats, llr_beats):
        for j in range(tx.LLRS_A_BEAT):
            if not (checked >> j) & 1:
                continue
            field = (beat >> (5 * j)) & 0x1F
            if field == 0 or (field >= 16) != bool((bits >> j) & 1):
                errors += 1
    return errors


def resend_sweep(case, domain, delays):
    """Resets one domain alone, then writes FRAME after each delay in turn.

    The settings go out again once the link is back, and a write that
    arrives just after them must still reach clk_adc and read back.
    """
    for step, delay in enumerate(delays):
        value = 5 + (step & 1)
        case.reset(domain, width_ps=4000)
        if delay:
            case.op(OP_CYCLES, delay)
        case.write(FRAME, value)
        case.read(FRAME, value)


def program(case, profiles, settings):
    """Tables, then settings, then read-back, before the stream starts."""
    for profile, table in profiles.items():
        case.load_table(profile, table)
    for addr, value in settings.items():
        case.write(addr, value)
    case.read_settings()


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

LEAD_IN = 4
KAPPA   = 0x08


def case_workload():
    case = Case("workload", tx.Link(seed=11), 12,
                "sustained frames, clk_core 0.5% slow, figure symbol_cycles")
    case.core_ppm = 5000
    case.tables[1] = profile_sloped()
    case.idle(LEAD_IN)
    for _ in range(5):
        case.frame(1, 16)
        case.idle(1)
    case.render()

    program(case, {1: case.tables[1]},
            {FRAME: 16, CTRL: RX_EN | TRACK_EN | DD_EN | (1 << 4)})
    case.start()
    case.drain()
    case.read(FRAMES, 5)
    case.read(STATUS, 0)
    case.read(DROPS, 0)
    case.op(OP_TIMING)
    return case


def case_registers():
    case = Case("registers", tx.Link(seed=21), 22,
                "register map, reset values, table window, table access during traffic")
    case.tables[0] = profile_uniform(4)
    case.idle(LEAD_IN)
    for _ in range(2):
        case.frame(0, 4)
        case.idle(2)
    case.render()

    # Reset values
    case.read(ID, ID_VALUE)
    case.read_settings()
    for addr in (STATUS, DROPS, FRAMES, SLIPS, TIMING, PHASE):
        case.read(addr, 0)

    # Unlisted addresses and read-only registers
    for addr in (0x00A, 0x00F, 0x016, 0x01F, 0x100, 0x1FF, 0x400, 0xFFF):
        case.write(addr, 0xFFFFFFFF)
        case.read(addr, 0)
    for addr in (ID, DROPS, FRAMES, SLIPS, TIMING, PHASE):
        case.write(addr, 0x00005A5A)
        case.read(addr, ID_VALUE if addr == ID else 0)
    case.write(STATUS, 0x3)
    case.read(STATUS, 0)

    # Every writable bit both ways, unlisted bits reading 0
    first = {CTRL: 0xFFFFFFCF, DETECT: 0xFFFFFFA5, FRAME: 0xFFFFFF5A, WINDOW: 0xFFFFFFF0,
             CLIP: 0xFFFFFFA5, NOISE: 0xFFFFA5A5, LOOP: 0xFFFF5A5A, DD: 0xFFFFFFF5,
             LLR: 0xFFFFFFFA}
    second = {CTRL: 0x30, DETECT: 0x5A, FRAME: 0xA5, WINDOW: 0x0F, CLIP: 0x5A,
              NOISE: 0x5A5A, LOOP: 0xA5A5, DD: 0xA, LLR: 0x5}
    for pattern in (first, second):
        for addr, value in pattern.items():
            case.write(addr, value)
        case.read_settings()

    # Table window: profile from addr[8:7], bin from addr[6:0]
    for profile in range(4):
        for k, value in ((0, 0x0120), (5, 0x3A50 + profile), (127, 0xFFF0 | (11 + profile))):
            case.write(BITLOAD + 128 * profile + k, value ^ (profile << 12))
    for profile in range(4):
        for k, value in ((0, 0x0120), (5, 0x3A50 + profile), (127, 0xFFF0 | (11 + profile))):
            case.read(BITLOAD + 128 * profile + k, value ^ (profile << 12))

    # Traffic on profile 0 while profile 3 is rewritten and read
    for addr, (value, _) in SETTINGS.items():
        case.write(addr, value)
    program(case, {0: case.tables[0]}, {FRAME: 4, CTRL: RX_EN | TRACK_EN})
    case.start()
    case.at(case.middle(case.data_symbols(0)[0]))
    case.read(FRAMES, 1)
    scratch = profile_odd()
    for k in range(0, 128, 4):
        case.write(BITLOAD + 3 * 128 + k, scratch[k])
    for k in range(0, 128, 4):
        case.read(BITLOAD + 3 * 128 + k, scratch[k])
    case.drain()
    case.read(FRAMES, 2)
    case.read(SLIPS, 0)
    case.read(STATUS, 0)
    case.read(DROPS, 0)
    case.op(OP_TIMING)
    return case


def case_reset_adc():
    case = Case("reset_adc", tx.Link(seed=31), 32,
                "clk_adc reset alone after odd and even hand-overs, settings read back")
    sent = profile_sloped()
    case.tables[1] = clipped(sent, KAPPA)
    case.idle(LEAD_IN)
    for frame_len in (5, 5):
        case.frame(1, frame_len, sent)
        case.idle(4)
    for frame_len in (4, 4, 4, 4):
        case.frame(1, frame_len, sent)
        case.idle(4)
    case.render()

    case.exact = False
    resend_sweep(case, DOMAIN_ADC, range(0, 120, 4))
    program(case, {1: case.tables[1]},
            {FRAME: 5, WINDOW: 6, CLIP: KAPPA, LLR: 4, DETECT: 0x60,
             CTRL: RX_EN | TRACK_EN | DD_EN | (1 << 4)})
    case.start()

    # Odd count, toggle at 1: the reset is held while an adc setting is written
    cut = case.data_symbols(1)[2]
    assert case.handed_over(0, case.middle(cut)) % 2 == 1
    case.at(case.middle(cut))
    case.reset(DOMAIN_ADC, mode=1)
    case.read(ID, ID_VALUE)
    case.read(FRAME, 5)
    case.post(True, FRAME, 4, needs=DOMAIN_ADC)
    case.op(OP_CYCLES, 150)
    case.reset(DOMAIN_ADC, mode=2)
    release = case.middle(cut) + 200
    case.join()
    case.read(FRAMES, 0)
    case.read_settings()

    # Even count since the first reset, then a read of an adc counter at once
    cut = case.data_symbols(3)[2]
    assert case.handed_over(release, case.middle(cut)) % 2 == 0
    case.at(case.middle(cut))
    case.reset(DOMAIN_ADC, width_ps=600000)
    case.read(FRAMES, 0)
    case.read_settings()

    case.drain()
    case.read(FRAMES, 2)
    case.read(SLIPS, 0)
    case.read(DROPS, 0)
    case.read(STATUS, 0, 0x1)
    case.op(OP_TIMING)
    return case


# Stream cycles, counted from the last word of a training symbol, after
# which reset_core pulses rst_core_n. The internal reset then falls on five
# consecutive clk_core edges around the one at which fft128 passes the
# second output of the symbol into its last stage, which offset 147 hits
# at WL 11. The values follow the RTL's pipeline latency.
FFT_HAND_OFFSETS = (145, 146, 147, 148, 149)


def case_reset_core():
    case = Case("reset_core", tx.Link(seed=41), 42,
                "clk_core reset alone after odd and even hand-overs, 4 ns pulse during an access")
    sent = [profile_sloped()]
    sent.append(list(sent[0]))
    sent[1][10] = entry(6)
    sent[2:] = [list(sent[1])]
    sent[2][20] = entry(3)
    first, second, third = (clipped(table, KAPPA) for table in sent)
    case.tables[1] = first
    case.idle(LEAD_IN)
    for table in (sent[0], sent[0], sent[1], sent[1], sent[2], sent[2]):
        case.frame(1, 6, table)
        case.idle(3)
    for _ in FFT_HAND_OFFSETS:
        case.frame(1, 1, sent[2])
        case.idle(1)
        case.frame(1, 1, sent[2])
        case.idle(4)
    case.render()

    case.exact = False
    program(case, {1: first},
            {FRAME: 6, WINDOW: 5, CLIP: KAPPA, NOISE: 0x18, DD: 0x5, LLR: 4,
             CTRL: RX_EN | TRACK_EN | DD_EN | (1 << 4)})
    case.start()

    # Odd count, a table write held until the core is out of reset
    cut = case.data_symbols(1)[1]
    assert case.handed_over(0, case.middle(cut)) % 2 == 1
    case.at(case.middle(cut))
    case.reset(DOMAIN_CORE, mode=1)
    case.read(LLR, 4)
    case.post(True, BITLOAD + 128 + 10, second[10], needs=DOMAIN_CORE)
    case.op(OP_CYCLES, 120)
    case.reset(DOMAIN_CORE, mode=2)
    release = case.middle(cut) + 150
    case.join()
    case.read(DROPS, 0)
    case.read(TIMING, 0)
    case.read_settings()
    case.read(BITLOAD + 128 + 10, second[10])

    # Even count, a 4 ns pulse while a table write is on its way
    cut = case.data_symbols(3)[1]
    if case.handed_over(release, case.middle(cut)) % 2:
        cut = case.data_symbols(3)[2]
    assert case.handed_over(release, case.middle(cut)) % 2 == 0
    case.at(case.middle(cut))
    case.post(True, BITLOAD + 128 + 20, third[20], needs=DOMAIN_CORE)
    case.op(OP_CYCLES, 4)
    case.reset(DOMAIN_CORE, width_ps=4000)
    case.join()
    case.read(BITLOAD + 128 + 20, third[20])
    case.read_settings()

    # Pairs of short frames, the first cut by a 4 ns pulse one clk_core
    # cycle later than in the previous pair, the second delivered whole
    case.at(case.middle(case.data_symbols(5)[0]))
    case.write(FRAME, 1)
    for step, offset in enumerate(FFT_HAND_OFFSETS):
        frame = 6 + 2 * step
        training = [s for s in case.symbols if s.frame == frame and s.kind == tx.TRAINING][0]
        case.at(training.end_cycle + offset)
        case.reset(DOMAIN_CORE, width_ps=4000)
    case.read(DROPS, 0)
    case.read_settings()

    case.drain()
    case.read(FRAMES, 6 + 2 * len(FFT_HAND_OFFSETS))
    case.read(SLIPS, 0)

    # Every entry of the profile survives every reset assertion
    for k, value in enumerate(third):
        case.read(BITLOAD + 128 + k, value)

    case.read(DROPS, 0)
    case.read(STATUS, 0)
    case.op(OP_TIMING)
    return case


# Every writable field away from its reset value
ALTERED = {CTRL: RX_EN | DD_EN | (2 << 4), DETECT: 0xFF58, FRAME: 0x0B, WINDOW: 0x09,
           CLIP: 0x20, NOISE: 0x0123, LOOP: 0x3412, DD: 0x3, LLR: 0x5}


def altered_then_reset(case, held=None, first=()):
    """Writes ALTERED, pulses rst_cfg_n with one domain held in reset or
    none, and reads the settings back before and after they are sent."""
    for addr, value in ALTERED.items():
        case.write(addr, value)
    if held:
        case.reset(held, mode=1)
    case.reset(DOMAIN_CFG, width_ps=300000)
    for addr in first:
        case.read(addr, case.registers[addr])
    if held:
        case.read_settings()
        case.reset(held, mode=2)
    case.read(STATUS, 0)
    case.read_settings()


def case_reset_cfg():
    case = Case("reset_cfg", tx.Link(seed=51), 52,
                "clk_cfg reset alone after odd and even transfers, access abandoned")
    case.tables[0] = profile_uniform(4)
    case.idle(LEAD_IN)
    for _ in range(4):
        case.frame(0, 5)
        case.idle(8)
    case.render()

    resend_sweep(case, DOMAIN_CFG, range(0, 40, 2))

    # Settings read across rst_cfg_n. With both domains running, only the
    # first two reads after the reset come before the settings are sent,
    # so each pulse reads two other registers first.
    altered_then_reset(case, held=DOMAIN_CORE)
    altered_then_reset(case, held=DOMAIN_ADC)
    for first in ((CTRL, LOOP), (DETECT, LLR), (FRAME, WINDOW), (NOISE, CLIP), (DD, CTRL)):
        altered_then_reset(case, first=first)

    # DETECT, WINDOW, CLIP, NOISE, LOOP and LLR keep their reset values
    program(case, {0: case.tables[0]}, {FRAME: 5, CTRL: RX_EN | TRACK_EN})
    case.start()

    for frame, parity in ((1, 1), (3, 0)):
        case.at(case.middle(case.data_symbols(frame)[1]))
        if case.transfers[DOMAIN_ADC] % 2 != parity:
            case.read(FRAMES, frame + 1)
        if case.transfers[DOMAIN_CORE] % 2 != parity:
            case.read(DROPS, 0)
        assert case.transfers[DOMAIN_ADC] % 2 == parity
        assert case.transfers[DOMAIN_CORE] % 2 == parity
        if parity:
            case.post(True, NOISE, 0x77)
            case.op(OP_CYCLES, 2)
            case.reset(DOMAIN_CFG, width_ps=300000)
            case.join(JOIN_ABANDONED)
        else:
            case.reset(DOMAIN_CFG, width_ps=300000)
        case.write(CTRL, RX_EN | TRACK_EN)
        case.read_settings()
        case.write(FRAME, 5)
        case.read(BITLOAD + 0, case.tables[0][0])
        case.read(BITLOAD + 5, case.tables[0][5])
        case.read(FRAMES, frame + 1)

    case.drain()
    case.read(FRAMES, 4)
    case.read(SLIPS, 0)
    case.read(DROPS, 0)
    case.read(STATUS, 0)
    case.op(OP_TIMING)
    return case


# With clk_core 40 ppm slow, 12 of its periods equal 5 clk_cfg periods to
# within 0.5 ps for the first 300 us. Starting clk_cfg 2.5 ns late then
# puts every fifth rising edge of clk_cfg on a rising edge of clk_core at
# the 1 ps precision.
CAPTURE_CORE_PPM     = 40
CAPTURE_CFG_DELAY_PS = 2500
CAPTURE_ATTEMPTS     = 48
CAPTURE_FIRST_PS     = 39600
CAPTURE_STEP_PS      = 1250


def capture_entries(count):
    """Table indices outside profile 0 with five bits set.

    No index is a bit subset of another, so a write that reaches the table
    with some address bits cleared never lands on another swept entry.
    """
    indices = [k for k in range(128, 512) if bin(k).count("1") == 5]
    step = len(indices) / count
    return [indices[int(i * step)] for i in range(count)]


def case_reset_cfg_capture():
    case = Case("reset_cfg_capture", tx.Link(seed=111), 112,
                "rst_cfg_n swept across the clk_core capture of bit-loading writes")
    case.core_ppm = CAPTURE_CORE_PPM
    case.cfg_delay_ps = CAPTURE_CFG_DELAY_PS
    rng = np.random.default_rng(113)
    case.tables[0] = profile_sloped()
    case.tables[0][0] = entry(0, 0x5A5)
    for profile in range(1, 4):
        case.tables[profile] = [int(v) for v in rng.integers(1, 0x10000, tx.BINS)]
    case.idle(LEAD_IN)
    case.frame(0, 2)
    case.idle(2)
    case.render()

    for profile in range(4):
        case.load_table(profile, case.tables[profile])

    # Reset delays step through 60 ns while the start edge cycles through
    # the five clk_cfg phases against clk_core
    for step, index in enumerate(capture_entries(CAPTURE_ATTEMPTS)):
        old = case.tables[index // 128][index % 128]
        delay = CAPTURE_FIRST_PS + step * CAPTURE_STEP_PS
        case.op(OP_CAPTURE, BITLOAD + index, old ^ 0xFFFF, delay, 1 + step % 5)
    case.reset_values()
    case.op(OP_ENTRIES, 512, CAPTURE_ATTEMPTS)

    program(case, {}, {FRAME: 2, CTRL: RX_EN | TRACK_EN})
    case.start()
    case.drain()
    case.read(FRAMES, 1)
    case.read(STATUS, 0)
    case.read(DROPS, 0)
    case.op(OP_TIMING)
    return case


# clk_core stretch of the sample-overflow frames, as from a wrongly set
# PLL. Symbols then reach the core 133 cycles apart, above the 128 that
# fft128 needs, while a slot is released at least 5 clk_adc cycles after
# the symbol after next would start in it. pilot_track needs 138, so its
# outputs are not checked for those frames. The clocks change, and the
# check of tw_strobe stops or resumes, 800 cycles after the end of the
# previous frame, when its last tw_strobe has passed.
SLOW_CORE_PPM = 80000
CLOCK_GUARD   = 200
CHANGE_AFTER  = 800


def case_overflow():
    case = Case("overflow", tx.Link(seed=61), 62,
                "LLR backpressure until overflow, erasures, DROPS and W1C; clk_core 8% slow "
                "for two frames, which lose their last symbol at the sample buffers")
    case.flags |= FLAG_ERASURES
    case.tables[0] = profile_uniform(6)
    case.idle(LEAD_IN)
    for _ in range(2):
        case.frame(0, 12)
        case.idle(3)
    case.idle(5)
    for _ in range(3):
        case.frame(0, 2)
        case.idle(8)
    case.render()
    short = [[s for s in case.symbols if s.frame == frame] for frame in (2, 3, 4)]

    program(case, {0: case.tables[0]}, {FRAME: 12, CTRL: RX_EN | TRACK_EN})
    case.start()
    data = case.data_symbols(0)
    case.at(data[1].end_cycle)
    case.op(OP_READY, READY_OFF)
    case.at(data[9].end_cycle)
    case.op(OP_READY, READY_RANDOM, 128)
    case.at(data[11].end_cycle + 3 * WORDS_A_SYMBOL)
    case.op(OP_READY, READY_ON)
    case.op(OP_SYMBOL, case.symbols.index(data[-1]))

    # A table access with bit 0 of its data set is not a clear
    case.write(BITLOAD + 3 * 128, 0x0001)
    case.read(BITLOAD + 3 * 128, 0x0001)
    case.op(OP_DROPS, 2, 1)

    # STATUS.LLR_OVERFLOW is cleared by a 1 only
    case.write(STATUS, 0x0)
    case.read(STATUS, 0x1, 0x1)
    case.write(STATUS, 0x1)
    case.read(STATUS, 0x0, 0x1)
    case.op(OP_DROPS, 2, 0)

    case.op(OP_READY, READY_RANDOM, 180)

    # Frames of two data symbols from here, sampled at the next detection
    case.at(case.symbols[case.symbols.index(data[-1]) + 1].end_cycle)
    case.write(FRAME, 2)

    # clk_core slow for the first and third short frame. The symbol after
    # next finds its slot held, so each loses its last data symbol: in slot
    # 0, then after the normal frame between them in slot 1.
    for step, (symbols, core_ppm) in enumerate(zip(short, (SLOW_CORE_PPM, 0, SLOW_CORE_PPM))):
        previous = case.symbols[case.symbols.index(symbols[0]) - 1]
        first = previous.end_cycle + CHANGE_AFTER
        case.clocks(first, first + 100, 0, core_ppm)
        case.pilots(not core_ppm, symbols[0].frame)
        case.op(OP_READY, READY_ON)
        case.at(symbols[-1].start_cycle + 20)
        case.read(STATUS, 0x2 if core_ppm else 0x0, 0x2)
        if step == 0:
            case.write(STATUS, 0x1)
            case.read(STATUS, 0x2, 0x2)
            case.write(STATUS, 0x2)
            case.read(STATUS, 0x0, 0x2)
    case.at(short[-1][-1].end_cycle + CHANGE_AFTER)
    case.pilots(True)
    case.read(STATUS, 0x2, 0x2)

    case.drain()
    case.op(OP_DROPS, 2, 0)
    case.read(STATUS, 0x2, 0x3)
    case.read(FRAMES, 5)
    case.op(OP_TIMING)
    return case


def case_core_slow_recovery():
    case = Case("core_slow_recovery", tx.Link(seed=131), 132,
                "clk_core 8% slow for a frame that loses a data symbol in its middle at the "
                "sample buffers and goes on, then the next frame at the nominal clock")
    case.tables[0] = profile_uniform(4)
    case.idle(LEAD_IN)
    for _ in range(2):
        case.frame(0, 4)
        case.idle(8)
        case.frame(0, 4)
        case.idle(8)
    case.render()
    frames = [[s for s in case.symbols if s.frame == frame] for frame in range(4)]

    program(case, {0: case.tables[0]}, {FRAME: 4, CTRL: RX_EN | TRACK_EN})
    case.start()

    # clk_core slow for the first frame after reset, whose update slots are
    # empty, and for the third, whose slots hold the second frame's updates
    for symbols in frames:
        frame = symbols[0].frame
        slow = frame % 2 == 0
        if frame == 0:
            first = 100
        else:
            first = case.symbols[case.symbols.index(symbols[0]) - 1].end_cycle + CHANGE_AFTER
        case.clocks(first, first + 100, 0, SLOW_CORE_PPM if slow else 0)
        case.pilots(not slow, frame)

        # Symbols reach the core 133 cycles apart, so every data symbol
        # after the first is rotated by an undefined correction
        if slow:
            case.undefined.update((frame, s.index) for s in symbols
                                  if s.kind == tx.DATA and s.index > 0)
        case.at(symbols[-1].end_cycle + CHANGE_AFTER // 2)
        case.read(STATUS, 0x2 if slow else 0x0, 0x3)
        case.read(DROPS, 0)
        case.read(FRAMES, frame + 1)
        if slow:
            case.write(STATUS, 0x2)
            case.read(STATUS, 0x0, 0x3)

    case.drain()
    case.read(FRAMES, 4)
    case.read(STATUS, 0)
    case.op(OP_DROPS, 0, 1)
    case.op(OP_TIMING)
    return case


def case_back_to_back():
    case = Case("back_to_back", tx.Link(taps=(0.8, 0.25, -0.05), seed=71), 72,
                "frames without gaps, a training symbol after a data symbol")
    case.tables[3] = profile_odd()
    case.idle(LEAD_IN)
    for _ in range(6):
        case.frame(3, 3)
    case.idle(2)
    case.render()

    program(case, {3: case.tables[3]},
            {FRAME: 3, CTRL: RX_EN | TRACK_EN | DD_EN | (3 << 4)})
    case.start()
    case.drain()
    case.read(FRAMES, 6)
    case.read(STATUS, 0)
    case.read(DROPS, 0)
    case.op(OP_TIMING)
    return case


def case_low_level():
    case = Case("low_level", tx.Link(amplitude=250.0, snr_db=40.0, seed=141), 142,
                "three frames of two QPSK data symbols at 250 codes rms and 40 dB, training "
                "start from the peak word's own window")
    case.tables[0] = profile_uniform(2)
    case.idle(LEAD_IN)
    for _ in range(3):
        case.frame(0, 2)
        case.idle(2)
    case.render()

    program(case, {0: case.tables[0]}, {FRAME: 2, CTRL: RX_EN | TRACK_EN})
    case.start()
    case.drain()
    case.read(FRAMES, 3)
    case.read(STATUS, 0)
    case.read(DROPS, 0)
    case.op(OP_TIMING)
    case.figures.append("WL 11 model first tw_word %04x" % (case.model(11)["tw"][0] & 0xFFFF))
    return case


# Frames that follow one another at once, each with a synchronization
# symbol of its own, after 3,000 samples of silence at 35 dB. With a
# search on P alone, frames 1 and 5 of this stream start 44 and 48
# samples early.
FOLLOW_LINK_SEED   = 7021
FOLLOW_STREAM_SEED = 8021


def case_follow_on():
    case = Case("follow_on", tx.Link(snr_db=35.0, seed=FOLLOW_LINK_SEED), FOLLOW_STREAM_SEED,
                "six frames of one data symbol without gaps, each with its own synchronization "
                "symbol, after 3,000 samples of silence at 35 dB")
    case.tables[0] = profile_uniform(4)
    case.stream.idle(3000 // tx.WORD_SAMPLES)
    for _ in range(6):
        case.frame(0, 1, random_sync=True)
    case.idle(2)
    case.render()

    program(case, {0: case.tables[0]}, {FRAME: 1, CTRL: RX_EN | TRACK_EN})
    case.start()
    case.drain()
    case.read(FRAMES, 6)
    case.read(STATUS, 0)
    case.read(DROPS, 0)
    case.op(OP_TIMING)
    return case


def case_profiles():
    case = Case("profiles", tx.Link(taps=(0.9, 0.1), seed=81), 82,
                "four profiles, every size from 1 to 10 bits, strong comb, faint bins, "
                "adc_valid gaps")
    tables = {0: faint(profile_uniform(10)), 1: profile_comb(), 2: profile_sizes(),
              3: profile_odd()}
    case.tables.update(tables)
    case.idle(LEAD_IN)
    for profile in range(4):
        case.frame(profile, 2)
        case.idle(4)
    rng = np.random.default_rng(83)
    gaps = {int(w): 1 + int(rng.integers(0, 3)) for w in rng.integers(0, 200 * WORDS_A_SYMBOL, 60)}
    case.render(gaps)

    program(case, tables, {FRAME: 2, CTRL: RX_EN | TRACK_EN})
    case.start()

    # Only an odd g K has a last bit to lose, and only near a rounding step
    exact = case.expected(11)["llr"]
    with short_mantissa():
        short = case.expected(11)["llr"]
    moved = sum(1 for a, b in zip(exact, short) for j in range(tx.LLRS_A_BEAT)
                if (a >> 5 * j) & 0x1F != (b >> 5 * j) & 0x1F)
    if not moved:
        raise SystemExit("profiles: no LLR of the faint bins needs the last bit of g K")
    case.figures.append("WL 11 model %d LLRs change without the last bit of g K" % moved)

    for profile in range(1, 4):
        last = case.data_symbols(profile - 1)[-1]
        case.op(OP_SYMBOL, case.symbols.index(last))
        case.write(CTRL, RX_EN | TRACK_EN | (profile << 4))
    case.drain()
    case.read(FRAMES, 4)
    case.read(STATUS, 0)
    case.read(DROPS, 0)
    case.op(OP_TIMING)
    return case


def case_tracking():
    case = Case("tracking", tx.Link(taps=(0.85, 0.2, 0.05), taps_end=(0.95, 0.05, -0.08),
                                    seed=91), 92,
                "decision-directed tracking of a drifting channel, DD.STEP 2")
    case.tables[0] = profile_uniform(6)
    case.idle(LEAD_IN)
    case.frame(0, 48)
    case.idle(2)
    case.render()

    program(case, {0: case.tables[0]},
            {FRAME: 48, DD: 2, CTRL: RX_EN | TRACK_EN | DD_EN})
    case.start()
    case.drain()
    case.read(FRAMES, 1)
    case.read(STATUS, 0)
    case.read(DROPS, 0)
    case.op(OP_TIMING)

    # The same stream without the update, for the test plan
    beats = [b for s in case.symbols for b in s.beats]
    for wl in BUILD_WLS:
        for changes, what in (({CTRL: RX_EN | TRACK_EN}, "DD_EN 0"), ({DD: 3}, "STEP 3")):
            errors = sign_errors(beats, case.model(wl, changes)["beats"])
            case.figures.append("WL %d model with %s %d sign errors" % (wl, what, errors))
    return case


def profile_graded():
    """From 10 bits at the low bins down to 1 bit, and the band edge empty.

    Each bin carries what it can before the timing loop has converged. Bins
    above 116 stay empty, because the resampler of the transmitter model
    loses the band edge at half-sample offsets (bin 127 keeps 12%).
    """
    table = [entry(0)]
    for k in range(1, tx.BINS):
        table.append(entry(10 - k // 12 if k < 108 else 1 if k < 117 else 0))
    return table


def slip_case(name, sco_ppm, adc_ppm, core_ppm, frames, frame_len, note):
    case = Case(name, tx.Link(sco_ppm=sco_ppm, taps=(0.9, 0.15), seed=101), 102, note)
    case.adc_ppm = adc_ppm
    case.core_ppm = core_ppm
    case.tables[2] = profile_graded()
    case.idle(LEAD_IN)
    for _ in range(frames):
        case.frame(2, frame_len)
        case.idle(2)
    case.render()

    program(case, {2: case.tables[2]},
            {FRAME: frame_len, CTRL: RX_EN | TRACK_EN | DD_EN | (2 << 4)})
    case.start()
    case.drain()
    case.read(FRAMES, frames)

    # SLIPS is exact when every word length gives the same count
    counts = {case.model(wl)["handed"]["slips"] for wl in BUILD_WLS}
    if len(counts) != 1 or min(counts) < 2:
        raise SystemExit("%s: model slip counts %s" % (name, sorted(counts)))
    case.read(SLIPS, counts.pop())
    case.read(STATUS, 0)
    case.read(DROPS, 0)
    case.op(OP_TIMING)
    case.read(TIMING, 0x8000 if sco_ppm < 0 else 0, 0x8000)
    return case


# At 100 ppm the timing offset drifts by 0.029 samples a symbol, so a
# 64-symbol frame slips twice. The 160-symbol frame slips five times, the
# last time at data symbol 159, so that symbol indices pass 127.
SLIP_FRAME = 64
LONG_FRAME = 160
SLIP_PPM   = 100


def case_slip_short():
    return slip_case("slip_short", SLIP_PPM, 0, 100, 2, SLIP_FRAME,
                     "receiver slow, shortening slips, clk_adc 100 ppm fast against clk_core")


def case_slip_long():
    return slip_case("slip_long", -SLIP_PPM, 100, 0, 1, LONG_FRAME,
                     "receiver fast, lengthening slips in one frame of 160 symbols, clk_adc 100 ppm "
                     "slow against clk_core")


# Frame A, the first after reset, asks after data symbol 16 for a
# shortening slip of symbol 21 at this sampling offset. A clk_adc reset
# cuts A 44 cycles after that symbol's last word, which keeps the symbol
# delivered, and frame B begins 20 words after the reset with parity 1
# again. The request reaches clk_adc while B cuts its first windows.
RESET_SLIP_FRAME  = 60
RESET_SLIP_OFFSET = -0.12
RESET_SLIP_SOURCE = 16
RESET_SLIP_AFTER  = 44
RESET_SLIP_LEAD   = 20
RESET_SLIP_WIDTH  = 30000


def case_slip_reset():
    case = Case("slip_reset", tx.Link(sco_ppm=SLIP_PPM, taps=(0.9, 0.15),
                                      offset=RESET_SLIP_OFFSET, seed=151), 152,
                "clk_adc reset after the slip request of frame A, frame B of the same parity "
                "40 samples after the reset")
    case.exact = False
    case.tables[2] = profile_graded()
    case.idle(LEAD_IN)

    # Frame A ends inside data symbol 17, where frame B begins
    case.frame(2, RESET_SLIP_SOURCE + 2)
    stream = case.stream
    stream.symbols.pop()
    keep = 2 * (RESET_SLIP_AFTER + RESET_SLIP_LEAD)
    stream.length -= tx.SYMBOL - keep
    stream.pieces[-1] = stream.pieces[-1][:keep]
    case.frame_settings[-1]["frame_len"] = RESET_SLIP_FRAME
    case.frame(2, RESET_SLIP_FRAME)
    case.idle(2)
    case.render()
    source = [s for s in case.data_symbols(0) if s.index == RESET_SLIP_SOURCE][0]
    fall = source.end_cycle + RESET_SLIP_AFTER + 1
    sync = [s for s in case.symbols if s.frame == 1 and s.kind == tx.TRAINING][0]
    if abs(sync.start_cycle - WORDS_A_SYMBOL - fall - RESET_SLIP_LEAD) > 1:
        raise SystemExit("slip_reset: frame B starts %d words after the reset"
                         % (sync.start_cycle - WORDS_A_SYMBOL - fall))

    program(case, {2: case.tables[2]},
            {FRAME: RESET_SLIP_FRAME, CTRL: RX_EN | TRACK_EN | DD_EN | (2 << 4)})
    case.start()

    # The request of frame A, made after the reset
    requests = case.model(11)["slips"]
    if not requests or requests[0][1:] != (1, RESET_SLIP_SOURCE + 5, 1):
        raise SystemExit("slip_reset: frame A requests %s" % requests[:1])

    # Frame B alone, from reset, with and without the stale request at any
    # cycle of its first three windows
    after = case.words[fall:]
    counts = set()
    beats = [b for s in case.data_symbols(1) for b in s.beats]
    for wl in BUILD_WLS:
        result = chain.run(after, dict(case.settings), case.tables, wl)
        counts.add(result["handed"]["slips"])
        if len(result["beats"]) != len(beats):
            raise SystemExit("slip_reset: model gives %d beats for frame B" % len(result["beats"]))
        case.figures.append("WL %d model %d sign errors in frame B from reset" % (
            wl, sign_errors(beats, result["beats"])))
    if len(counts) != 1:
        raise SystemExit("slip_reset: model slip counts %s" % sorted(counts))
    own = result["slips"]
    front = adc_front.AdcFront(0x60, RESET_SLIP_FRAME)
    plain = front.run(after, own)
    first = sync.start_cycle - fall
    for arrival in range(first, first + 3 * WORDS_A_SYMBOL, 16):
        stale = sorted(own + [(arrival, 1, RESET_SLIP_SOURCE + 5, 1)])
        moved = front.run(after, stale)
        if moved["symbols"] != plain["symbols"] or moved["slips"] != plain["slips"]:
            raise SystemExit("slip_reset: the stale request at cycle %d is used" % arrival)
    case.figures.append("request for data symbol %d of frame A dropped in frame B, %d slips of B"
                        % (RESET_SLIP_SOURCE + 5, plain["slips"]))

    case.at(fall - 1)
    case.reset(DOMAIN_ADC, width_ps=RESET_SLIP_WIDTH)
    case.read(FRAMES, 0)
    case.drain()
    case.read(FRAMES, 1)
    case.read(SLIPS, counts.pop())
    case.read(STATUS, 0)
    case.read(DROPS, 0)
    case.op(OP_TIMING)
    return case


# Ambient light from a dimmed lamp, as DC removal leaves it: a sine of
# 200 codes peak and 2,048 samples period gives windows up to L = 512 in
# silence, which pass the ratio test at any THRESHOLD. FLOOR 8 asks for
# L >= 1,088, below the L of about 2,000 of a frame at 500 codes rms.
RESIDUE_CODES  = 200
RESIDUE_PERIOD = 2048
FLOOR_SET      = 0x08

# Bursts of a pattern that repeats every 128 samples, so that both halves
# of a full window hold it and L is exactly the energy of one period. Each
# entry gives the samples at +-256 codes (x = +-2) and at +-384 codes
# (x = +-3) in each half period: L = 56 and 64 around the floor of FLOOR
# 0, and L = 1,080 and 1,088 around that of FLOOR 8.
BURSTS = ((0x00, (7, 0), False), (0x00, (8, 0), True),
          (FLOOR_SET, (0, 60), False), (FLOOR_SET, (1, 60), True))
BURST_WORDS = 256

# A DETECT write reaches the clk_adc copy within this many stream cycles
# of its OP_AT, and the model takes it there. Each write is placed where
# any cycle up to WRITE_SPAN gives the same detections.
WRITE_TAKEN = 24
WRITE_SPAN  = 120

# Stream cycles after a reset in which FLOOR 0 would detect the residue
STRETCH = 1800


def add_samples(words, wave):
    """ADC words with a sample offset added, clipped to the ADC range."""
    out = []
    for n, (valid, data) in enumerate(words):
        first = min(tx.ADC_TOP, max(0, (data & tx.ADC_TOP) + int(wave[2 * n])))
        second = min(tx.ADC_TOP, max(0, (data >> tx.ADC_BITS) + int(wave[2 * n + 1])))
        out.append((valid, (second << tx.ADC_BITS) | first))
    return out


def residue(count, off, on):
    """The residue in samples, switched off from word off to word on."""
    times = np.arange(2 * count)
    wave = np.round(RESIDUE_CODES * np.sin(2.0 * np.pi * times / RESIDUE_PERIOD))
    wave[2 * off:2 * on] = 0
    return wave.astype(int)


def burst_period(twos, threes):
    period = np.zeros(128, int)
    period[:threes] = 384
    period[threes:threes + twos] = 256
    period[64:] = -period[:64]
    return period


def burst_energy(twos, threes):
    return 2 * (4 * twos + 9 * threes)


class LevelFront(ScheduledFront):
    """Front end model that keeps L of every tested window."""

    def run(self, words, slips=(), core_ratio=None, tail=400):
        self.levels = []
        return super().run(words, slips, core_ratio, tail)

    def _step(self, r, *inputs):
        self.levels.append(r.detector["larger_sum"] // 4 if r.detector["scale_valid"] else 0)
        super()._step(r, *inputs)


def front_model(case, writes, front_class=ScheduledFront):
    settings = case.settings
    front = front_class(writes, threshold=settings[DETECT] & 0xFF,
                        floor=(settings[DETECT] >> 8) & 0xFF,
                        frame_len=settings[FRAME] & 0xFF, rx_enable=settings[CTRL] & RX_EN)
    return front, front.run(case.words)["symbols"]


def front_run(case, writes):
    return front_model(case, writes)[1]


def detections(case, writes=None):
    """sym_done cycles of the training windows that the front end hands over."""
    symbols = front_run(case, case.detect_writes if writes is None else writes)
    return [s["cycle"] for s in symbols if s["kind"] == 0]


def write_detect(case, cycle, value):
    """DETECT written at a stream cycle, with every outcome of its timing checked."""
    outcomes = set()
    for offset in range(0, WRITE_SPAN + 1, WRITE_SPAN // 4):
        symbols = front_run(case, case.detect_writes + [(cycle + offset, value)])
        outcomes.add(tuple((s["cycle"], s["tag"]) for s in symbols))
    if len(outcomes) != 1:
        raise SystemExit("%s: DETECT %04x at cycle %d depends on its timing"
                         % (case.name, value, cycle))
    case.at(cycle)
    case.write(DETECT, value)
    case.read(DETECT, value)
    case.detect_writes.append((cycle + WRITE_TAKEN, value))


def frames_before(case, cycle):
    """FRAMES at a stream cycle, which must lie clear of every detection."""
    done = detections(case)
    for training in done:
        if training - 2 * WORDS_A_SYMBOL <= cycle <= training:
            raise SystemExit("%s: FRAMES read at cycle %d near a detection" % (case.name, cycle))
    return sum(1 for training in done if training < cycle)


def residue_stretch(case, start):
    """Checks that FLOOR 0 would detect the residue in the stretch from start."""
    done = detections(case, case.detect_writes + [(start, 0x0060)])
    if not any(start < training < start + STRETCH - WORDS_A_SYMBOL for training in done):
        raise SystemExit("%s: FLOOR 0 finds no residue from cycle %d" % (case.name, start))
    case.at(start + STRETCH)
    case.read(FRAMES, 0)


def model_symbols(case):
    """Symbol table from the front end model, with the windows of frames
    that no transmitter sent added as symbols whose LLR values only the
    exact files give."""
    handed = front_run(case, case.detect_writes)
    table = case.tables[0]
    count = sum(tx.bin_bits(table[k]) for k in range(1, tx.BINS) if k not in sequences.pilots())
    symbols = []
    frame = -1
    for window in handed:
        kind = tx.TRAINING if window["kind"] == 0 else tx.DATA
        if kind == tx.TRAINING:
            frame += 1
            case.frame_settings.append({"profile": 0, "frame_len": case.settings[FRAME]})
        end = window["cycle"] - 4
        sent = [s for s in case.symbols if s.kind == kind and abs(s.end_cycle - end) < 40
                and (kind == tx.TRAINING or s.index == window["index"])]
        if sent:
            symbol = sent[0]
        else:
            symbol = tx.Symbol(kind, None, [0] * count if kind == tx.DATA else None,
                               window["index"], bool(window["last"]), [0.0] * count)
            symbol.start_cycle = end - WORDS_A_SYMBOL + 1
            symbol.end_cycle = end
        symbol.frame = frame
        symbol.dropped = False
        symbol.beats = tx.beats(symbol.bits, symbol.margins) if kind == tx.DATA else []
        symbols.append(symbol)
    case.symbols = symbols
    case.frame_settings = case.frame_settings[:frame + 1]
    case.number_beats()


def case_floor():
    case = Case("floor", tx.Link(seed=121), 122,
                "slow residue in silence against DETECT.FLOOR, L at the floor of FLOOR 0 and 8, "
                "writes of DETECT in mid-stream and in the first cycle after each reset")
    case.tables[0] = profile_uniform(4)
    case.idle(36)
    for rest in (14, 10, 150):
        case.frame(0, 4)
        case.idle(rest)
    case.render()
    sent = [[s for s in case.symbols if s.frame == frame] for frame in range(3)]

    # The lamp goes off after the third frame, for the bursts, and on again
    # at a zero crossing of the residue
    period_words = RESIDUE_PERIOD // tx.WORD_SAMPLES
    off = -(-(sent[2][-1].end_cycle + 600) // period_words) * period_words
    bursts = [off + 2000 + 1500 * step for step in range(len(BURSTS))]
    on = -(-(bursts[-1] + 2000) // period_words) * period_words
    wave = residue(len(case.words), off, on)
    for start, (_, counts, _) in zip(bursts, BURSTS):
        wave[2 * start:2 * (start + BURST_WORDS)] = np.tile(burst_period(*counts), BURST_WORDS // 64)
    case.words = add_samples(case.words, wave)

    program(case, {0: case.tables[0]}, {FRAME: 4, CTRL: RX_EN | TRACK_EN})
    case.start()

    # FLOOR 0 takes the residue for a frame, and FLOOR 8 stops it there
    first = detections(case)[0]
    write_detect(case, first + WORDS_A_SYMBOL + 72, (FLOOR_SET << 8) | 0x58)
    case.read(FRAMES, 1)
    quiet = sent[0][0].start_cycle - 2 * WORDS_A_SYMBOL
    if quiet - first < 20 * WORDS_A_SYMBOL:
        raise SystemExit("floor: quiet stretch too short")
    case.at(quiet)
    case.read(FRAMES, frames_before(case, quiet))

    # FLOOR 0 written in a frame, which ends unchanged, and the next search
    # takes the residue again until FLOOR 8 is back
    write_detect(case, case.middle(sent[0][2]), 0x0060)
    extra = [c for c in detections(case) if c > sent[0][-1].end_cycle]
    if not extra or extra[0] > sent[1][0].start_cycle - 4 * WORDS_A_SYMBOL:
        raise SystemExit("floor: FLOOR 0 after the first frame finds no residue")
    write_detect(case, extra[0] + WORDS_A_SYMBOL + 72, (FLOOR_SET << 8) | 0x60)

    # FLOOR 0xFF written in a frame keeps the next frame from being found
    write_detect(case, case.middle(sent[1][2]), 0xFF60)
    if any(c > sent[1][-1].end_cycle + WORDS_A_SYMBOL for c in detections(case)):
        raise SystemExit("floor: a frame is found with FLOOR 0xFF")
    case.at(off)
    case.read(FRAMES, frames_before(case, off))

    # Bursts just below and at the floor, each followed by FRAMES
    for start, (floor, counts, found) in zip(bursts, BURSTS):
        if case.detect_writes[-1][1] >> 8 != floor:
            write_detect(case, start - 600, (floor << 8) | 0x60)
        front, _ = front_model(case, case.detect_writes, LevelFront)
        level = max(front.levels[start:start + BURST_WORDS + 16])
        if level != burst_energy(*counts):
            raise SystemExit("floor: burst at %d gives L = %d" % (start, level))
        hits = [c for c in detections(case) if start < c < start + 1200]
        if bool(hits) != found:
            raise SystemExit("floor: burst of L = %d at FLOOR %d %s" % (
                level, floor, "missed" if found else "found"))
        case.at(start + 1300)
        case.read(FRAMES, frames_before(case, start + 1300))
        case.figures.append("burst of L = %d at FLOOR %d %s" % (
            level, floor, "found" if found else "not found"))

    # Each reset alone with an access to DETECT in the first cycle. A read
    # follows a reset while FLOOR 8 and RX_EN 1 are in the register file. A
    # write of FLOOR 8 follows one while FLOOR 0 is in the file and RX_EN is
    # 0, so that only the value written keeps the residue out afterwards.
    start = on + 1000
    if case.detect_writes[-1][1] != (FLOOR_SET << 8) | 0x60:
        write_detect(case, start, (FLOOR_SET << 8) | 0x60)
    for domain, written in ((DOMAIN_ADC, False), (DOMAIN_ADC, True), (DOMAIN_CORE, True),
                            (DOMAIN_CFG, False), (DOMAIN_CFG, True)):
        start += 200
        case.at(start)
        if written and domain != DOMAIN_CFG:
            case.write(CTRL, TRACK_EN)
            case.write(DETECT, 0x0060)
        case.reset(domain, width_ps=300000)
        if not written:
            case.read(DETECT, case.registers[DETECT])
            case.read_settings()
            if domain == DOMAIN_CFG:
                continue
        else:
            case.write(DETECT, (FLOOR_SET << 8) | 0x60)
            case.read_settings()
            case.write(CTRL, RX_EN | TRACK_EN)
            case.write(FRAME, 4)
        residue_stretch(case, start + 200)
        start += 200 + STRETCH
    if start > len(case.words) - 2 * WORDS_A_SYMBOL:
        raise SystemExit("floor: stream too short for the resets")

    model_symbols(case)
    case.drain()
    case.read(FRAMES, 0)
    case.read(SLIPS, 0)
    case.read(STATUS, 0)
    case.read(DROPS, 0)
    case.op(OP_TIMING)
    return case


CASES = [case_workload, case_registers, case_reset_adc, case_reset_core, case_reset_cfg,
         case_reset_cfg_capture, case_overflow, case_back_to_back, case_profiles, case_low_level,
         case_follow_on, case_tracking, case_slip_short, case_slip_long, case_slip_reset, case_floor,
         case_core_slow_recovery]



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(CASE_DIR, exist_ok=True)
    for build in CASES:
        name = build.__name__[len("case_"):]
        if args.names and name not in args.names:
            continue
        build().save()


if __name__ == "__main__":
    main()
