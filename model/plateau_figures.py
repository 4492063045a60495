#!/usr/bin/env python3
# ======================================================================
# plateau_figures.py : Symbol timing figures of the plateau search
# ======================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import adc_front                                  # noqa: E402
from model import chain                                      # noqa: E402
from model import gen_cases as cases                         # noqa: E402
from model import transmitter as tx                          # noqa: E402

WORDS_A_SYMBOL = tx.SYMBOL // tx.WORD_SAMPLES
CHANNELS       = ((1.0,), (0.8, 0.25, -0.05), (1.0, 0.25, 0.08))
NEAR           = 8
FAR            = 17


class TimedFront(adc_front.AdcFront):
    """Front end that keeps the first word of every training window."""

    def run(self, words, slips=(), core_ratio=None, tail=400):
        self.starts = []
        self.cycle = 0
        return super().run(words, slips, core_ratio, tail)

    def _step(self, r, *inputs):
        before = r.state
        super()._step(r, *inputs)
        if before == adc_front.WAIT and r.state == adc_front.FRAME:
            self.starts.append(self.cycle - 2)
        self.cycle += 1


class LaterFront(TimedFront):
    """Window energy from the later half alone, L = E."""

    def _step(self, r, *inputs):
        super()._step(r, *inputs)
        r.detector["larger_sum"] = 4 * r.detector["energy_sum"]


class LargerFront(TimedFront):
    """Window energy max(E, F)."""

    def _step(self, r, *inputs):
        super()._step(r, *inputs)
        detector = r.detector
        detector["larger_sum"] = 4 * max(detector["energy_sum"], detector["early_sum"] // 3)


TESTS = (("L", TimedFront), ("E", LaterFront), ("max(E, F)", LargerFront))


def training_words(stream):
    return [s.start // tx.WORD_SAMPLES for s in stream.symbols if s.kind == tx.TRAINING]


def starts(words, threshold, frame_len, front=TimedFront):
    unit = front(threshold, frame_len)
    unit.run(words)
    return unit.starts


def spread(offsets):
    """5th and 95th percentile and extremes, in samples."""
    values = np.array(sorted(offsets)) * tx.WORD_SAMPLES
    return (int(np.percentile(values, 5)), int(np.percentile(values, 95)),
            int(values[0]), int(values[-1]))


# ----------------------------------------------------------------------
# Frames after silence
# ----------------------------------------------------------------------

def after_silence():
    streams = []
    for snr in (8.0, 12.0, 18.0, 30.0):
        for channel, taps in enumerate(CHANNELS):
            for threshold in (0x30, 0x50, 0x70):
                for seed in range(8):
                    number = 1000 * channel + 100 * seed + threshold
                    stream = tx.Stream(tx.Link(snr_db=snr, taps=taps, seed=number), number + 1)
                    stream.idle(4 * WORDS_A_SYMBOL)
                    stream.frame(cases.profile_uniform(4), 2)
                    stream.idle(4 * WORDS_A_SYMBOL)
                    streams.append((snr, threshold, stream.render(), training_words(stream)[0]))

    print("Frames after silence (%d frames)" % len(streams))
    for name, front in TESTS:
        offsets = []
        extremes = []
        repeated = 0
        missed = 0
        for snr, threshold, words, true in streams:
            found = starts(words, threshold, 2, front)
            near = [start - true for start in found if abs(start - true) <= FAR]
            if not near:
                missed += 1
            elif len(found) > 1:
                repeated += 1
            else:
                offsets.append(near[0])
                extremes.append((near[0], snr))
        low, high, first, last = spread(offsets)
        print("  test against %s" % name)
        print("    detected once                           %d" % len(offsets))
        print("    training start, 5th to 95th percentile  %d to %d samples" % (low, high))
        print("    extremes                                %d (%g dB) and %d (%g dB) samples" % (
            first, min(extremes)[1], last, max(extremes)[1]))
        print("    detected more than once                 %d" % repeated)
        print("    missed                                  %d" % missed)

    stream = tx.Stream(tx.Link(snr_db=200.0, seed=1), 2)
    stream.idle(4 * WORDS_A_SYMBOL)
    stream.frame(cases.profile_uniform(4), 2)
    stream.idle(4 * WORDS_A_SYMBOL)
    found = starts(stream.render(), 0x60, 2)
    print("  flat channel without noise                %d samples" % (
        tx.WORD_SAMPLES * (found[0] - training_words(stream)[0])))


# ----------------------------------------------------------------------
# Frames with idle symbols
# ----------------------------------------------------------------------

def with_idle():
    streams = []
    for amplitude in (250.0, 500.0, 1000.0):
        for snr in (12.0, 18.0, 30.0, 48.0):
            for channel, taps in enumerate(CHANNELS):
                for threshold in (0x50, 0x60):
                    for seed in range(4):
                        number = 5000 + 1000 * channel + 100 * seed + threshold
                        link = tx.Link(amplitude=amplitude, snr_db=snr, taps=taps, seed=number)
                        stream = tx.Stream(link, number + 1)
                        stream.idle(4 * WORDS_A_SYMBOL)
                        for frame in range(4):
                            stream.frame(cases.profile_uniform(4), 3)
                            stream.idle((2 + (frame + seed) % 2) * WORDS_A_SYMBOL)
                        streams.append((snr, threshold, stream.render(), training_words(stream)))

    print("Frames with idle symbols (%d frames)" % (4 * len(streams)))
    for name, front in TESTS[:2]:
        outcomes = {"near": 0, "far": 0, "tail": 0, "missed": 0}
        far_snr = []
        for snr, threshold, words, true in streams:
            found = starts(words, threshold, 3, front)
            for start in found:
                if min(abs(start - t) for t in true) > FAR:
                    outcomes["tail"] += 1
            for t in true:
                off = [start - t for start in found if abs(start - t) <= FAR]
                if not off:
                    outcomes["missed"] += 1
                elif min(abs(o) for o in off) <= NEAR:
                    outcomes["near"] += 1
                else:
                    outcomes["far"] += 1
                    far_snr.append((snr, min(off, key=abs)))
        print("  test against %s" % name)
        print("    training within 8 words of its start    %d" % outcomes["near"])
        print("    training 9 to 17 words off              %d, late %d, SNR up to %g dB" % (
            outcomes["far"], sum(o > 0 for _, o in far_snr),
            max([s for s, _ in far_snr] or [0])))
        print("    detection on the previous tail          %d" % outcomes["tail"])
        print("    frame missed                            %d" % outcomes["missed"])


# ----------------------------------------------------------------------
# Frames that follow one another at once
# ----------------------------------------------------------------------

def back_to_back(runs=60):
    settings = {chain.DETECT: 0x60, chain.FRAME: 1, chain.CTRL: 0x3}
    offsets = []
    received = 0
    wrong = 0
    frames = 0
    lost_runs = 0
    for run in range(runs):
        table = cases.profile_uniform(1 + run % 6)
        stream = tx.Stream(tx.Link(snr_db=35.0, seed=7000 + run), 8000 + run)
        stream.idle(3000 // tx.WORD_SAMPLES)
        for _ in range(6):
            stream.frame(table, 1, random_sync=True)
        stream.idle(2 * WORDS_A_SYMBOL)
        words = stream.render()
        true = training_words(stream)
        found = starts(words, 0x60, 1)
        for t in true:
            near = [start - t for start in found if abs(start - t) <= FAR * 4]
            if near:
                offsets.append(min(near, key=abs))

        # LLR signs of each data symbol against the bits sent
        result = chain.run(words, settings, {0: table}, wl=11)
        count = tx.beat_count(table)
        delivered = [s for s in result["handed"]["symbols"] if s["kind"] == 1]
        sent = [s for s in stream.symbols if s.kind == tx.DATA]
        lost = False
        for symbol in sent:
            frames += 1
            index = [n for n, s in enumerate(delivered)
                     if abs(s["cycle"] - 4 - symbol.end_cycle) <= FAR * 4]
            if not index:
                lost = True
                continue
            beats = result["beats"][count * index[0]:count * (index[0] + 1)]
            errors = 0
            for n, bit in enumerate(symbol.bits):
                field = (beats[n // tx.LLRS_A_BEAT] >> (5 * (n % tx.LLRS_A_BEAT))) & 0x1F
                errors += field == 0 or (field >= 16) != bool(bit)
            wrong += errors
            received += errors == 0
            lost = lost or errors > 0
        lost_runs += lost
    low, high, first, last = spread(offsets)
    print("Frames back to back, 35 dB (%d runs, %d frames)" % (runs, frames))
    print("    frames received without a bit wrong     %d" % received)
    print("    bits wrong                              %d" % wrong)
    print("    runs with a frame lost                  %d" % lost_runs)
    print("    training start, 5th to 95th percentile  %d to %d samples" % (low, high))
    print("    extremes                                %d and %d samples" % (first, last))


if __name__ == "__main__":
    after_silence()
    with_idle()
    back_to_back()
