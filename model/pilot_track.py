# ======================================================================
# pilot_track.py : Bit-true model of the pilot phase and timing loops
# ======================================================================
"""Bit-true model of pilot_track.

    tracker = PilotTrack(wl=12)
    update = tracker.symbol(tag, bins, track_enable=1, loop_gains=LOOP_RESET)

``tag`` is the 10-bit symbol tag ``{kind, last, index}``.  ``bins`` holds
the symbol's bins as ``(k, re, im)`` triples in any order (the list that
``rfft_split.rfft_split`` returns), or as a mapping from ``k`` to
``(re, im)``.  Only the pilot bins are used.  ``track_enable`` and
``loop_gains`` are the TRACK_EN bit and the LOOP register as sampled at the
symbol's first bin.

A training symbol stores the pilot reference angles, restarts the loops and
returns None.  A data symbol returns a dict with the rotator update
(``rot_phase``, ``rot_slope``, ``rot_source``), ``tw_word``,
``phase_status`` and ``slip``, which is None or ``(slip_dir,
slip_target, slip_frame)``, the last being the frame parity that the
training tag carried in bit 0.  All 16-bit results are unsigned 16-bit integers, as seen
on the ports.

``cordic_vector(x, y, z, wl)`` is the vectoring engine alone.
"""

PILOT_BINS  = (8, 24, 40, 56, 72, 88, 104, 120)
ITERATIONS  = 14
ANGLE_BITS  = 24
QUARTER     = 1 << 22
LOOP_RESET  = 0x2121
SLOPE_LIMIT = 1 << 15
SLOPE_STEP  = 1 << 16
PHASE_STEP  = 1 << 22
SLIP_AHEAD  = 5
LAST_SLIP   = 250

# atan(2^-i) in units of 2^-24 of a circle, rounded
ATAN_TABLE = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718,
              20860, 10430, 5215, 2608, 1304, 652, 326)


def wrap(value, bits):
    """Two's complement wrap of an integer to ``bits`` bits."""
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def cordic_vector(x, y, z, wl=12):
    """z + atan2(y, x) in units of 2^-24 of a circle, 24-bit wrapped."""
    width = wl + 4
    x = int(x) << 2
    y = int(y) << 2
    z = int(z)

    # quadrant pre-rotation
    if x < 0:
        if y >= 0:
            x, y = y, -x
            z += QUARTER
        else:
            x, y = -y, x
            z -= QUARTER
    z = wrap(z, ANGLE_BITS)

    for step in range(ITERATIONS):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            z = z + ATAN_TABLE[step]
        else:
            x, y = x - (y >> step), y + (x >> step)
            z = z - ATAN_TABLE[step]
        x = wrap(x, width)
        y = wrap(y, width)
        z = wrap(z, ANGLE_BITS)
    return z


def coefficient(k):
    """Pilot offset from bin 64 in units of 8 bins: -7, -5, ..., 7."""
    return 2 * (k >> 4) - 7


def round_phase(value):
    """24-bit phase with 8 fraction bits to a 16-bit port word."""
    return ((value + 128) >> 8) & 0xFFFF


def signed16(value):
    return wrap(value, 16)


class PilotTrack:
    """Loop state of pilot_track across symbols."""

    def __init__(self, wl=12):
        self.wl = wl
        self.reference = [0] * 8
        self.tw_word = 0
        self.phase_status = 0
        self.frame_parity = 0
        self.clear_loops()

    def clear_loops(self):
        self.phase = 0
        self.phase_rate = 0
        self.slope = 0
        self.slope_rate = 0
        self.pending = False
        self.pending_dir = 0
        self.pending_target = 0

    def _pilots(self, bins):
        if isinstance(bins, dict):
            table = {int(k): value for k, value in bins.items()}
        else:
            table = {int(k): (re, im) for k, re, im in bins}
        return [(k, int(table[k][0]), int(table[k][1])) for k in PILOT_BINS]

    def symbol(self, tag, bins, track_enable=1, loop_gains=LOOP_RESET):
        kind = (tag >> 9) & 1
        index = tag & 0xFF
        pilots = self._pilots(bins)

        # training symbol: store references, restart loops
        if kind == 0:
            self.frame_parity = index & 1
            for k, re, im in pilots:
                angle = cordic_vector(re, im, 0, self.wl)
                self.reference[k >> 4] = round_phase(angle)
            self.clear_loops()
            return None

        # residuals against the prediction for this symbol
        sum_residual = 0
        sum_weighted = 0
        for k, re, im in pilots:
            c = coefficient(k)
            start = -(self.reference[k >> 4] << 8) - self.phase
            start -= (c * self.slope) << 3
            residual = cordic_vector(re, im, wrap(start, ANGLE_BITS), self.wl)
            sum_residual += residual
            sum_weighted += c * residual

        # least-squares fit, 1/1344 taken as 3121 / 2^22
        phase_error = (sum_residual + 4) >> 3
        slope_error = (sum_weighted * 3072 + sum_weighted * 49 + (1 << 21)) >> 22
        measured = wrap(self.phase + phase_error, ANGLE_BITS)

        # slip due at the next symbol
        step_phase = 0
        step_slope = 0
        if self.pending and ((index + 1) & 0xFF) == self.pending_target:
            if self.pending_dir:
                step_phase = -PHASE_STEP
                step_slope = -SLOPE_STEP
            else:
                step_phase = PHASE_STEP
                step_slope = SLOPE_STEP
            self.pending = False

        # PI filters
        if track_enable:
            phase_kp = loop_gains & 0xF
            phase_ki = (loop_gains >> 4) & 0xF
            slope_kp = (loop_gains >> 8) & 0xF
            slope_ki = (loop_gains >> 12) & 0xF
            self.phase_rate = wrap(self.phase_rate + (phase_error >> phase_ki), ANGLE_BITS)
            self.slope_rate = wrap(self.slope_rate + (slope_error >> slope_ki), ANGLE_BITS)
            self.phase = wrap(self.phase + self.phase_rate + (phase_error >> phase_kp)
                              + step_phase, ANGLE_BITS)
            self.slope = wrap(self.slope + self.slope_rate + (slope_error >> slope_kp)
                              + step_slope, ANGLE_BITS)
        else:
            self.phase = 0
            self.phase_rate = 0
            self.slope = 0
            self.slope_rate = 0

        # slip request
        slip = None
        if (track_enable and not self.pending and index <= LAST_SLIP
                and abs(self.slope) > SLOPE_LIMIT):
            self.pending = True
            self.pending_dir = 1 if self.slope > 0 else 0
            self.pending_target = index + SLIP_AHEAD
            slip = (self.pending_dir, self.pending_target, self.frame_parity)

        # port words
        rot_slope = round_phase(self.slope)
        rot_phase = (round_phase(self.phase) - (signed16(rot_slope) << 6)) & 0xFFFF
        self.tw_word = max(-32768, min(32767, self.slope_rate)) & 0xFFFF
        self.phase_status = round_phase(measured)

        return {
            "rot_phase": rot_phase,
            "rot_slope": rot_slope,
            "rot_source": index,
            "tw_word": self.tw_word,
            "phase_status": self.phase_status,
            "slip": slip,
        }
