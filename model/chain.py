# ======================================================================
# chain.py : Bit-true model of the whole receive chain
# ======================================================================
"""Bit-true model of bbrx from the sample stream to the LLR beats.

    result = run(words, settings, tables, wl=12)
    expect(case) -> {"llr": [60-bit beats], "tw": [tw_word at each strobe],
                     "dropped": [(frame, window) of symbols dropped at the
                     sample buffers]}

``words`` holds one ``(valid, data)`` pair per clk_adc cycle.  ``settings``
maps register addresses to the values written before the stream starts,
and ``tables`` maps a profile to its 128 bit-loading entries.  The result
holds the beats in the order they leave, the timing words in strobe order,
the symbols handed over, the slips applied and the rotator updates.

The model follows each symbol through the units in order.  Symbol timing
matters in three places.  The front end is cycle-true, and a slot it
hands over is free again after the release time of smp_cdc and fft128 at
the clk_core period in force, so a symbol that finds its slot held is
dropped as in the RTL.  The other two are settled by rule rather than by
cycle.  A slip request made while measuring data symbol n names symbol
n + 5 and the frame parity, and reaches the front end while symbol n + 4
is written.  A request whose target lies past the end of its frame reaches
it just after the next frame's training symbol, where the parity drops it.
The equalizer takes the update measured on symbol m - 1 for symbol m.
The LLR buffer never fills, because the model has no backpressure.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import adc_front                                  # noqa: E402
from model import chan_est                                   # noqa: E402
from model import dd_update                                  # noqa: E402
from model import demapper                                   # noqa: E402
from model import equalizer                                  # noqa: E402
from model import fft128                                     # noqa: E402
from model import llr_out                                    # noqa: E402
from model import pilot_track                                # noqa: E402
from model import rfft_split                                 # noqa: E402

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

CTRL   = 0x001
DETECT = 0x002
FRAME  = 0x003
WINDOW = 0x004
CLIP   = 0x005
NOISE  = 0x006
LOOP   = 0x007
DD     = 0x008
LLR    = 0x009

RESET_VALUES = {CTRL: 0x2, DETECT: 0x60, FRAME: 0x08, WINDOW: 0x04, CLIP: 0x00,
                NOISE: 0x0010, LOOP: 0x2121, DD: 0x6, LLR: 0x0}

BINS = 128


def _setting(settings, address):
    return settings.get(address, RESET_VALUES[address])


# ----------------------------------------------------------------------
# Core chain
# ----------------------------------------------------------------------

class Core:
    """State of the clk_core units across symbols."""

    def __init__(self, settings, tables, wl, frame_profiles=None):
        self.settings = settings
        self.wl = wl
        self.frame_profiles = frame_profiles
        self.frame = -1
        self.table = [0] * 512
        for profile, entries in tables.items():
            for k, entry in enumerate(entries):
                self.table[(profile << 7) | k] = entry
        self.pilot = pilot_track.PilotTrack(wl)
        self.rotation = equalizer.Rotation()
        self.updater = dd_update.Updater(wl)
        self.banks = [[0] * BINS, [0] * BINS]
        self.active = 0
        self.trained = False
        self.symbols = []
        self.timing_words = []
        self.slip_requests = []
        self.updates = []

    def transform(self, words):
        advance = min(16, _setting(self.settings, WINDOW) & 0x1F)
        start = 16 - advance
        samples = fft128.words_to_samples(words[start:start + BINS])
        z_re, z_im = fft128.fft128(samples, self.wl)
        return rfft_split.rfft_split(z_re, z_im, self.wl)

    def symbol(self, handed):
        kind = handed["kind"]
        tag = handed["tag"]
        ctrl = _setting(self.settings, CTRL)

        # data before the first training symbol is dropped
        if kind == 1 and not self.trained:
            return
        bins = self.transform(handed["words"])

        # estimation and pilot loops
        update = self.pilot.symbol(tag, bins, (ctrl >> 1) & 1, _setting(self.settings, LOOP))
        if kind == 0:
            self.trained = True
            self.frame += 1
            kappa = _setting(self.settings, CLIP) & 0xFF
            floor = _setting(self.settings, NOISE) & 0xFFFF
            advance = min(16, _setting(self.settings, WINDOW) & 0x1F)
            self.banks[1 - self.active] = chan_est.estimate(bins, kappa, floor, self.wl, advance)
            self.active = 1 - self.active
            return
        self.updates.append(update)
        self.timing_words.append(update["tw_word"])
        if update["slip"] is not None:
            self.slip_requests.append((handed["index"],) + update["slip"])

        # equalizer, with the correction measured on the previous symbol
        index = handed["index"]
        phase, slope = self.rotation.load(index)
        self.rotation.update(update["rot_source"], update["rot_phase"], update["rot_slope"])
        y = [(0, 0)] * BINS
        for k, re, im in bins:
            y[k] = (int(re), int(im))
        bank = self.active
        equalized = equalizer.equalize(y, self.banks[bank], phase, slope, self.wl)

        # demapper and weight update
        profile = (ctrl >> 4) & 3
        if self.frame_profiles:
            profile = self.frame_profiles[self.frame]
        shift = _setting(self.settings, LLR) & 0xF
        demapped = demapper.demap(equalized, self.table, profile, shift, self.wl)
        bits = [count for count, _ in demapped]
        gains = [self.table[(profile << 7) | k] >> 4 for k in range(BINS)]
        dd = _setting(self.settings, DD)
        for k, word in self.updater.symbol(equalized, bits, gains, (ctrl >> 2) & 1, dd & 0xF):
            self.banks[bank][k] = word
        self.symbols.append((False, bits, [values for _, values in demapped]))


# ----------------------------------------------------------------------
# Whole chain
# ----------------------------------------------------------------------

def run(words, settings, tables, wl=12, frame_profiles=None, passes=32, frame_lens=None,
        core_ratio=None):
    """Runs the chain, adding each slip request and running again.

    ``frame_profiles`` gives the profile of each frame in order, where the
    profile changes between frames, in place of CTRL.PROFILE, and
    ``frame_lens`` gives FRAME_LEN at each detection in the same way.
    ``core_ratio`` maps a clk_adc cycle to the clk_core period over the
    clk_adc period, for the release of the sample buffers.
    """
    ctrl = _setting(settings, CTRL)
    front = adc_front.AdcFront(threshold=_setting(settings, DETECT) & 0xFF,
                               floor=(_setting(settings, DETECT) >> 8) & 0xFF,
                               frame_len=frame_lens or (_setting(settings, FRAME) & 0xFF),
                               rx_enable=ctrl & 1)
    slips = []
    placed = set()
    for _ in range(passes):
        handed = front.run(words, slips=sorted(slips), core_ratio=core_ratio)
        core = Core(settings, tables, wl, frame_profiles)
        added = False
        frame = -1
        for symbol in handed["symbols"]:
            if symbol["kind"] == 0:
                frame += 1
            before = len(core.slip_requests)
            core.symbol(symbol)
            if len(core.slip_requests) == before:
                continue

            source, direction, target, parity = core.slip_requests[-1]
            if (frame, source) in placed:
                continue
            placed.add((frame, source))
            cycle = _request_cycle(handed["symbols"], frame, target)
            if cycle is not None:
                slips.append((cycle, direction, target, parity))
                added = True
                break
        if not added:
            return {"beats": llr_out.llr_out(core.symbols), "tw": core.timing_words,
                    "handed": handed, "slips": sorted(slips), "updates": core.updates,
                    "slip_count": handed["slips"],
                    "dropped": [(frame, window) for frame, window, _, _ in handed["dropped"]]}
    raise RuntimeError("slip requests did not settle")


def _request_cycle(symbols, frame, target):
    """A cycle inside data symbol target - 1 of the frame, else just after
    the next frame's training symbol, or None at the end of the stream."""
    current = -1
    for symbol in symbols:
        if symbol["kind"] == 0:
            current += 1
            if current == frame + 1:
                return symbol["cycle"] + 1
        if current == frame and symbol["kind"] == 1 and symbol["index"] == target - 2:
            return symbol["cycle"] + 1
    return None


def expect(case, wl=12):
    """Exact beats and timing words of a generated case, and the symbols
    dropped at the sample buffers."""
    settings = dict(case.settings)
    profiles = [entry["profile"] for entry in case.frame_settings]
    lengths = [entry["frame_len"] for entry in case.frame_settings]
    result = run(case.words, settings, case.tables, wl, profiles, frame_lens=lengths,
                 core_ratio=case.core_ratio)
    return {"llr": result["beats"], "tw": result["tw"], "slips": result["slip_count"],
            "dropped": result["dropped"]}
