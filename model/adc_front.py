# ======================================================================
# adc_front.py : Bit-true model of the front end
# ======================================================================
"""Bit-true, cycle-true model of adc_front.

    front = AdcFront(threshold=0x60, frame_len=8)
    result = front.run(words, slips=(), core_ratio=None)

``words`` holds one ``(valid, data)`` pair per clk_adc cycle, as
``transmitter.Stream.render`` returns it, with the first sample of a word
in ``data[11:0]``.  Cycle c is the cycle in which ``words[c]`` is on the
pins.  ``frame_len`` is FRAME_LEN, or a list of it for each detection in
order.  ``slips`` lists ``(cycle, dir, target, frame)`` requests, each seen
on ``slip_valid`` in that cycle (dir 1 shortens, frame is the frame parity
that pilot_track took from the training tag).

``core_ratio`` is None when both slots are always free. Otherwise it maps
a cycle to the clk_core period over the clk_adc period, and a slot is held
from its ``sym_done`` cycle ``d`` until smp_cdc returns it, in a cycle
from ``d + 2 + 134 r`` to ``d + 3 + 135 r`` (``release_window``).  A window
whose start falls inside that span for the slot it needs has no defined
outcome, and ``run`` raises ``UndefinedRelease``.

The result is a dict:

``symbols``   one dict per ``sym_done``: ``slot``, ``tag``, ``kind``,
              ``last``, ``index``, ``cycle`` and ``words`` (the 144 buffer
              words of the slot, ``[15:0]`` first sample)
``writes``    ``(cycle, slot, addr, word)`` for every cycle with ``buf_we``
``overflows`` cycles in which ``overflow_event`` is high
``dropped``   ``(frame, window, slot, cycle)`` for every window dropped for
              want of a slot, frame counted from 0 at the first detection
``frames``    final ``frame_count``
``slips``     final ``slip_count``

``symbol_samples(symbol)`` gives the 288 samples of a handed-over symbol,
and ``symbols(words, ...)`` runs the unit and returns ``(tag, samples)``
for every handed-over symbol in order.
"""

import math

DC_SHIFT    = 10
LAST_WORD   = 143
QUEUE_DEPTH = 4
TABLE_SIZE  = 8
DEPTH       = 129
PEAK_SHIFT  = 5
PEAK_HOLD   = 6
START_AHEAD = 13
ENERGY_MIN  = 64
FLOOR_STEP  = 128
SEARCH, TRACK, WAIT, FRAME = 0, 1, 2, 3

# Slot release through smp_cdc and fft128. The core's first edge after the
# hand-over toggle starts 134 clk_core cycles of synchronizer, start, load
# and 128 reads before the held bit clears, and clk_adc sees it two edges
# later. The toggle itself leaves one clk_adc cycle after sym_done.
CORE_HOLD_CYCLES = 134


class UndefinedRelease(Exception):
    """A window starts while the slot it needs may or may not be free."""


def release_window(done_cycle, ratio):
    """First and last clk_adc cycle from which a slot handed over in the
    sym_done cycle ``done_cycle`` can be free again, at a clk_core period of
    ``ratio`` clk_adc periods."""
    earliest = math.ceil(done_cycle + 2 + CORE_HOLD_CYCLES * ratio)
    latest = math.floor(done_cycle + 3 + (CORE_HOLD_CYCLES + 1) * ratio)
    return earliest, latest


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def centered(code):
    """Offset binary to two's complement, code - 2048."""
    return (code & 0xFFF) - 2048


def coarse(sample):
    """Detector sample: rounded to 1/128 and clipped to +-15."""
    value = (sample + 64) >> 7
    return max(-15, min(15, value))


def pack(first, second):
    return ((second & 0xFFFF) << 16) | (first & 0xFFFF)


def symbol_samples(symbol):
    out = []
    for word in symbol["words"]:
        out.append(signed(word, 16))
        out.append(signed(word >> 16, 16))
    return out


def symbols(words, threshold=0x60, frame_len=8, slips=(), core_ratio=None, floor=0):
    result = AdcFront(threshold, frame_len, floor=floor).run(words, slips, core_ratio)
    return [(symbol["tag"], symbol_samples(symbol)) for symbol in result["symbols"]]


class AdcFront:
    """Each run() starts from reset with constant settings."""

    def __init__(self, threshold=0x60, frame_len=8, rx_enable=1, floor=0):
        self.threshold = threshold
        self.energy_min = ENERGY_MIN + FLOOR_STEP * floor
        self.frame_lens = list(frame_len) if isinstance(frame_len, (list, tuple)) else [frame_len]
        self.rx_enable = rx_enable

    def frame_len(self, detection):
        """FRAME_LEN sampled at the given detection, counted from 0."""
        return self.frame_lens[min(detection, len(self.frame_lens) - 1)]

    def run(self, words, slips=(), core_ratio=None, tail=400):
        slip_at = {cycle: (direction, target, frame) for cycle, direction, target, frame in slips}
        r = _Registers()
        out = {"symbols": [], "writes": [], "overflows": [], "dropped": []}
        contents = {0: [0] * 144, 1: [0] * 144}
        held = [None, None]

        for cycle in range(len(words) + tail):
            pin_valid, pin_data = words[cycle] if cycle < len(words) else (0, 0)

            # testbench view of the outputs in this cycle
            if r.buf_we:
                out["writes"].append((cycle, r.buf_slot, r.buf_addr, r.buf_wdata))
                contents[r.buf_slot][r.buf_addr] = r.buf_wdata
            if r.sym_done:
                tag = r.sym_tag
                out["symbols"].append({
                    "slot": r.sym_slot, "tag": tag, "kind": tag >> 9,
                    "last": (tag >> 8) & 1, "index": tag & 0xFF, "cycle": cycle,
                    "words": list(contents[r.sym_slot])})
            if r.overflow_event:
                out["overflows"].append(cycle)
                out["dropped"].append((r.frame_count - 1, r.current_index, r.current_slot,
                                       cycle - 1))

            # slot_free from smp_cdc: True, False, or None while undecided
            slot_free = [True, True]
            if core_ratio is not None:
                if r.sym_done:
                    held[r.sym_slot] = release_window(cycle, core_ratio(cycle))
                for slot in (0, 1):
                    if held[slot] is None:
                        continue
                    earliest, latest = held[slot]
                    if cycle >= latest:
                        held[slot] = None
                    else:
                        slot_free[slot] = None if cycle >= earliest else False

            self._step(r, pin_valid, pin_data, slot_free, slip_at.get(cycle))
            if r.window_undefined:
                raise UndefinedRelease("window %d of frame %d starts in cycle %d, inside the "
                                       "release span of slot %d" % (
                                           r.current_index, r.frame_count - 1, cycle,
                                           r.current_slot))

        out["frames"] = r.frame_count
        out["slips"] = r.slip_count
        return out

    # ------------------------------------------------------------------
    def _step(self, r, pin_valid, pin_data, slot_free, slip):
        n = _Registers.__new__(_Registers)
        n.__dict__.update(r.__dict__)

        # capture
        n.capture_data = pin_data
        n.capture_valid = pin_valid

        # DC removal
        c0 = centered(r.capture_data)
        c1 = centered(r.capture_data >> 12)
        dc_mean = r.dc_sum >> DC_SHIFT
        dc_used = dc_mean if r.sample_valid else r.dc_saved
        n.sample0 = signed(c0 - dc_used, 13)
        n.sample1 = signed(c1 - dc_used, 13)
        n.sample_pair = c0 + c1
        n.sample_valid = r.capture_valid

        # detector pipeline
        d = r.detector
        nd = dict(d)
        if r.sample_valid:
            nd["line"] = [(coarse(r.sample0), coarse(r.sample1))] + d["line"][:DEPTH - 1]
        nd["line_valid"] = r.sample_valid
        line = d["line"]
        corr_step = [line[64][i] * (line[0][i] - line[128][i]) for i in (0, 1)]
        energy_step = [(line[0][i] - line[64][i]) * (line[0][i] + line[64][i]) for i in (0, 1)]
        early_step = [(line[64][i] - line[128][i]) * (line[64][i] + line[128][i]) for i in (0, 1)]
        nd["step_valid"] = d["line_valid"]
        if d["line_valid"]:
            nd["corr_word"] = sum(corr_step)
            nd["energy_word"] = sum(energy_step)
            nd["early_word"] = 3 * sum(early_step)
        else:
            nd["corr_word"] = 0
            nd["energy_word"] = 0
            nd["early_word"] = 0
        nd["sum_valid"] = d["step_valid"]
        nd["corr_sum"] = d["corr_sum"] + d["corr_word"]
        nd["energy_sum"] = d["energy_sum"] + d["energy_word"]
        nd["early_sum"] = d["early_sum"] + d["early_word"]
        nd["larger_sum"] = max(4 * nd["energy_sum"], nd["early_sum"])
        nd["scale_valid"] = d["sum_valid"]
        nd["scale_corr"] = d["corr_sum"]
        nd["scale_difference"] = 3 * d["energy_sum"] + d["early_sum"] - 6 * d["corr_sum"]
        nd["scale_level"] = nd["scale_difference"] + (d["energy_sum"] >> PEAK_SHIFT)
        nd["scaled_energy"] = self.threshold * d["larger_sum"]
        nd["hit_valid"] = d["scale_valid"]
        nd["scale_loud"] = d["larger_sum"] >= 4 * self.energy_min
        nd["hit"] = (d["scale_valid"] and d["scale_loud"] and d["scale_corr"] > 0
                     and d["scale_corr"] * 512 >= d["scaled_energy"])
        nd["hit_difference"] = d["scale_difference"]
        nd["hit_level"] = d["scale_level"]
        n.detector = nd

        # detection and plateau search
        hit_valid = d["hit_valid"]
        detect = (r.state == SEARCH and self.rx_enable and hit_valid
                  and not r.filter_on and d["hit"])
        new_peak = r.state == TRACK and hit_valid and d["hit_level"] <= r.peak_difference
        peak_done = r.state == TRACK and hit_valid and not new_peak and r.peak_hold == PEAK_HOLD - 1

        # windows
        frame_end = False
        window_start = False
        start_index = (r.current_index + 1) & 0xFF
        start_parity = r.window_odd
        emit_current = False
        emit_new = False
        slip_shorten = False
        slip_applied = False
        current_last = r.word_index == LAST_WORD
        if r.window_odd:
            current_data = pack(r.held_sample, r.sample0)
        else:
            current_data = pack(r.sample0, r.sample1)
        new_data = pack(r.sample0, r.sample1)
        word_next = r.word_index
        new_write = bool(slot_free[r.slot_next])

        if r.sample_valid and r.state == WAIT and r.sample_word == r.start_word:
            window_start = True
            start_index = 0
            start_parity = 0
            emit_new = True
            word_next = 1
        elif r.sample_valid and r.state == FRAME and not r.skip_word:
            emit_current = True
            word_next = r.word_index + 1
            if current_last:
                if r.current_index == r.frame_last:
                    frame_end = True
                else:
                    window_start = True
                    slip_here = r.table_valid[0]
                    slip_shorten = r.table_valid[0] and r.table_dir[0]
                    if slip_shorten and r.window_odd and r.queue_count == QUEUE_DEPTH:
                        slip_applied = False
                    else:
                        slip_applied = slip_here
                    start_parity = r.window_odd ^ int(slip_applied)
                    emit_new = slip_applied and slip_shorten and bool(r.window_odd)
                    word_next = 1 if emit_new else 0

        dc_frozen = r.state == FRAME or (
            r.state == WAIT and ((r.start_word - r.sample_word) & 0x3FF) <= 1)
        if r.sample_valid:
            n.dc_saved = dc_mean
            if not dc_frozen:
                n.dc_sum = r.dc_sum + r.sample_pair - 2 * dc_mean
            n.held_sample = r.sample1

        # detection registers
        if hit_valid:
            n.hit_word = (r.hit_word + 1) & 0x3FF
        if frame_end:
            n.filter_on = True
            n.filter_word = r.sample_word
        elif hit_valid and r.filter_on and r.hit_word == r.filter_word:
            n.filter_on = False
        if detect:
            n.frame_last = self.frame_len(r.frame_count) or 1
            n.frame_count = min(r.frame_count + 1, 0xFFFF)
            n.frame_parity = r.frame_parity ^ 1
        if detect or new_peak:
            n.peak_difference = d["hit_difference"]
            n.peak_word = r.hit_word
            n.peak_hold = 0
        elif r.state == TRACK and hit_valid:
            n.peak_hold = r.peak_hold + 1
        if peak_done:
            n.start_word = (r.peak_word + START_AHEAD) & 0x3FF

        # window registers
        n.overflow_event = False
        if r.sample_valid:
            n.sample_word = (r.sample_word + 1) & 0x3FF
        if r.sample_valid and r.skip_word:
            n.skip_word = False
        if detect:
            n.state = TRACK
        elif peak_done:
            n.state = WAIT
        elif frame_end:
            n.state = SEARCH
        elif window_start:
            n.state = FRAME
        n.window_undefined = window_start and slot_free[r.slot_next] is None
        if window_start:
            n.window_odd = start_parity
            n.word_index = word_next
            n.current_slot = r.slot_next
            n.current_write = new_write
            n.current_index = start_index
            n.overflow_event = not new_write
            if new_write:
                n.slot_next = r.slot_next ^ 1
            if slip_applied and not slip_shorten and not r.window_odd:
                n.skip_word = True
            if slip_applied:
                n.slip_count = min(r.slip_count + 1, 0xFFFF)
        elif emit_current:
            n.word_index = word_next

        # slip table
        base_next = start_index + 1 if window_start else r.table_base
        slip_open = r.state in (WAIT, FRAME) and not frame_end
        if frame_end or r.state in (SEARCH, TRACK):
            n.table_base = 0
            n.table_valid = [False] * TABLE_SIZE
        else:
            n.table_base = base_next
            valid = list(r.table_valid)
            direction = list(r.table_dir)
            if window_start:
                valid = valid[1:] + [False]
                direction = direction[1:] + [False]
            if slip is not None and slip_open:
                slip_dir, target, frame = slip
                offset = target + 1 - base_next
                own = frame == r.frame_parity and target < r.frame_last
                if own and 0 <= offset < TABLE_SIZE:
                    valid[offset] = True
                    direction[offset] = bool(slip_dir)
            n.table_valid = valid
            n.table_dir = direction

        # write queue
        pushes = []
        if emit_current and r.current_write:
            pushes.append((current_data, r.current_slot, current_last))
        if emit_new and new_write:
            pushes.append((new_data, r.slot_next, False))
        sequence = r.queue + pushes
        n.buf_we = False
        n.write_last = False
        if sequence:
            head = sequence[0]
            n.queue = sequence[1:]
            n.buf_we = True
            n.buf_slot = head[1]
            n.buf_addr = r.write_addr
            n.buf_wdata = pack(signed(head[0], 16), signed(head[0] >> 16, 16))
            n.write_last = head[2]
            n.write_addr = 0 if head[2] else r.write_addr + 1
        else:
            n.queue = []
        n.queue_count = len(n.queue)
        assert n.queue_count <= QUEUE_DEPTH

        if emit_current and r.current_write and current_last:
            n.done_slot = r.current_slot
            index = r.frame_parity if r.current_index == 0 else r.current_index - 1
            last = r.current_index != 0 and r.current_index == r.frame_last
            n.done_tag = (int(r.current_index != 0) << 9) | (int(last) << 8) | index
        n.sym_done = r.write_last
        if r.write_last:
            n.sym_slot = r.done_slot
            n.sym_tag = r.done_tag

        r.__dict__.update(n.__dict__)


class _Registers:
    """Register state after reset."""

    def __init__(self):
        self.capture_data = 0
        self.capture_valid = 0
        self.sample_valid = 0
        self.sample0 = 0
        self.sample1 = 0
        self.sample_pair = 0
        self.dc_sum = 0
        self.dc_saved = 0
        self.detector = {
            "line": [(0, 0)] * DEPTH, "line_valid": 0, "step_valid": 0,
            "early_word": 0, "early_sum": 0, "larger_sum": 0,
            "corr_word": 0, "energy_word": 0, "sum_valid": 0,
            "corr_sum": 0, "energy_sum": 0, "scale_valid": 0,
            "scale_corr": 0, "scale_difference": 0, "scale_level": 0, "scaled_energy": 0,
            "scale_loud": False, "hit_valid": 0, "hit": False, "hit_difference": 0,
            "hit_level": 0}
        self.state = SEARCH
        self.hit_word = 0
        self.filter_on = False
        self.filter_word = 0
        self.start_word = 0
        self.peak_difference = 0
        self.peak_word = 0
        self.peak_hold = 0
        self.frame_last = 0
        self.frame_count = 0
        self.frame_parity = 0
        self.sample_word = 0
        self.window_odd = 0
        self.word_index = 0
        self.skip_word = False
        self.held_sample = 0
        self.current_slot = 0
        self.current_write = False
        self.current_index = 0
        self.slot_next = 0
        self.overflow_event = False
        self.window_undefined = False
        self.slip_count = 0
        self.table_base = 0
        self.table_valid = [False] * TABLE_SIZE
        self.table_dir = [False] * TABLE_SIZE
        self.queue = []
        self.queue_count = 0
        self.buf_we = False
        self.buf_slot = 0
        self.buf_addr = 0
        self.buf_wdata = 0
        self.write_addr = 0
        self.write_last = False
        self.done_slot = 0
        self.done_tag = 0
        self.sym_done = False
        self.sym_slot = 0
        self.sym_tag = 0
