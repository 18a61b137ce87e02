# -----------------------------------------------------------------------------
# ros_model.py  Bit-exact beat-level model of the separator
# -----------------------------------------------------------------------------

import math

import numpy as np

SIZE = 512
STAGES = 9
GUARD_MASK = 0x1FF
GAIN_MASK = 0x7

# -----------------------------------------------------------------------------
# Beat types
# -----------------------------------------------------------------------------

PULSE_HEADER = 0x1
SAMPLE = 0x2
REPLICA_HEADER = 0x3
REPLICA_DATA = 0x4
THRESHOLD_PAIR = 0x5
CONTROL = 0x6

DEFAULT_THRESHOLD = 0xFFFF
DEFAULT_ITERATIONS = 2
DEFAULT_GUARD = 0
DEFAULT_GAIN = 0

# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV9 = np.array([bitrev(a, 9) for a in range(SIZE)], dtype=np.int64)
BITREV8 = np.array([bitrev(j, 8) for j in range(256)], dtype=np.int64)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value):
    clipped = np.clip(value, -32768, 32767)
    return clipped, bool(np.any(clipped != value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# -----------------------------------------------------------------------------
# Twiddle table
# -----------------------------------------------------------------------------

QUARTER_WAVE = [math.floor(32767 * math.cos(2 * math.pi * m / SIZE) + 0.5) for m in range(129)]


def twiddle(k):
    if k <= 128:
        return QUARTER_WAVE[k], -QUARTER_WAVE[128 - k]
    return -QUARTER_WAVE[256 - k], -QUARTER_WAVE[k - 128]


TWIDDLE_RE = np.array([twiddle(k)[0] for k in range(256)], dtype=np.int64)
TWIDDLE_IM = np.array([twiddle(k)[1] for k in range(256)], dtype=np.int64)

# -----------------------------------------------------------------------------
# Butterfly and transforms
# -----------------------------------------------------------------------------


def stage_pairs(stage, inverse):
    j = np.arange(256, dtype=np.int64)
    log_span = 8 - stage if inverse else stage
    span = 1 << log_span
    a = ((j >> log_span) << (log_span + 1)) | (j & (span - 1))
    if inverse:
        k = BITREV8[j >> (8 - stage)]
    else:
        k = (j & (span - 1)) << (8 - stage)
    return a, a + span, k


def butterfly(a_re, a_im, b_re, b_im, w_re, w_im, shift, bypass):
    if bypass:
        wb_re = b_re << 15
        wb_im = b_im << 15
    else:
        wb_re = w_re * b_re - w_im * b_im
        wb_im = w_re * b_im + w_im * b_re
    upper_re, clip0 = saturate(round_shift((a_re << 15) + wb_re, shift))
    upper_im, clip1 = saturate(round_shift((a_im << 15) + wb_im, shift))
    lower_re, clip2 = saturate(round_shift((a_re << 15) - wb_re, shift))
    lower_im, clip3 = saturate(round_shift((a_im << 15) - wb_im, shift))
    return upper_re, upper_im, lower_re, lower_im, clip0 or clip1 or clip2 or clip3


def transform(re, im, inverse, shift):
    """In-place radix-2 transform on storage addresses, pair order of the sequencer.

    shift is one value for every stage or a list of nine, one per stage.
    """
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    shifts = [shift] * STAGES if np.isscalar(shift) else list(shift)
    clipped = False
    for stage in range(STAGES):
        a, b, k = stage_pairs(stage, inverse)
        w_re = TWIDDLE_RE[k]
        w_im = -TWIDDLE_IM[k] if inverse else TWIDDLE_IM[k]
        upper_re, upper_im, lower_re, lower_im, clip = butterfly(
            re[a], im[a], re[b], im[b], w_re, w_im, shifts[stage], stage == 0)
        re[a], im[a], re[b], im[b] = upper_re, upper_im, lower_re, lower_im
        clipped = clipped or clip
    return re, im, clipped


def forward_scaled(re, im):
    return transform(re, im, inverse=False, shift=16)


def forward_unscaled(re, im):
    return transform(re, im, inverse=False, shift=15)


def inverse_scaled(re, im):
    return transform(re, im, inverse=True, shift=16)


def gain_shifts(gain):
    """Stage shifts of the last inverse transform: the last P stages are unscaled."""
    return [16] * (STAGES - gain) + [15] * gain


def inverse_gained(re, im, gain):
    return transform(re, im, inverse=True, shift=gain_shifts(gain))


# -----------------------------------------------------------------------------
# Replica, estimate and cancel
# -----------------------------------------------------------------------------


def replica_multiply(x_re, x_im, r_re, r_im):
    product_re, clip0 = saturate(round_shift(x_re * r_re - x_im * r_im, 15))
    product_im, clip1 = saturate(round_shift(x_re * r_im + x_im * r_re, 15))
    return product_re, product_im, clip0 or clip1


def cross_spectrum(u_re, u_im, d_re, d_im):
    # A clip of K is not a saturation of the pulse.
    k_re, _ = saturate(round_shift(u_re * d_re + u_im * d_im, 15))
    k_im, _ = saturate(round_shift(u_im * d_re - u_re * d_im, 15))
    return k_re, k_im


def estimate(y_re, y_im, threshold, guard):
    """Threshold and guard the opposite profile, left in bit-reversed storage order."""
    gate = BITREV9
    level = np.maximum(np.abs(y_re), np.abs(y_im))
    keep = (level >= threshold) & (gate < SIZE - guard)
    return np.where(keep, y_re, 0), np.where(keep, y_im, 0), int(np.count_nonzero(keep))


def cancel(xr_re, xr_im, e_re, e_im, k_re, k_im):
    ek_re = e_re * k_re - e_im * k_im
    ek_im = e_re * k_im + e_im * k_re
    y_re, clip0 = saturate(round_shift((xr_re << 15) - ek_re, 15))
    y_im, clip1 = saturate(round_shift((xr_im << 15) - ek_im, 15))
    return y_re, y_im, clip0 or clip1


# -----------------------------------------------------------------------------
# One pulse
# -----------------------------------------------------------------------------


class PulseResult:
    def __init__(self, first, second, saturation, clipped_passes, estimate_points):
        self.first = first
        self.second = second
        self.saturation = saturation
        self.clipped_passes = clipped_passes
        self.estimate_points = estimate_points


def process_window(samples, code, iterations, threshold_u, threshold_d, guard, replica_u, replica_d, gain=0):
    """samples: 512 (I, Q) pairs; replicas: (re, im) arrays. Returns a PulseResult."""
    samples = np.asarray(samples, dtype=np.int64).reshape(SIZE, 2)
    clipped_passes = set()

    # load
    slot_re = np.zeros(SIZE, dtype=np.int64)
    slot_im = np.zeros(SIZE, dtype=np.int64)
    slot_re[BITREV9] = samples[:, 0]
    slot_im[BITREV9] = samples[:, 1]

    # forward 0 (both engines hold the same samples)
    x_re, x_im, clip = forward_scaled(slot_re, slot_im)
    if clip:
        clipped_passes.add("forward 0")

    # replica
    xr = {}
    for engine, replica in (("U", replica_u), ("D", replica_d)):
        re, im, clip = replica_multiply(x_re, x_im, replica[0], replica[1])
        if clip:
            clipped_passes.add("replica")
        xr[engine] = (re, im)

    # inverse 0, the last inverse when N = 0
    profile = {}
    for engine in ("U", "D"):
        re, im, clip = inverse_gained(*xr[engine], gain if iterations == 0 else 0)
        if clip:
            clipped_passes.add("inverse 0")
        profile[engine] = (re, im)

    k_re, k_im = cross_spectrum(replica_u[0], replica_u[1], replica_d[0], replica_d[1])
    k_lane = {"U": (k_re, k_im), "D": (k_re, -k_im)}
    opposite = {"U": ("D", threshold_d), "D": ("U", threshold_u)}

    estimate_points = []
    for iteration in range(1, iterations + 1):
        points = {}
        spectrum = {}

        # forward i, from the profiles of the previous pass
        for engine in ("U", "D"):
            source, threshold = opposite[engine]
            p_re, p_im, points[engine] = estimate(*profile[source], threshold, guard)
            e_re, e_im, clip = forward_unscaled(p_re, p_im)
            if clip:
                clipped_passes.add("forward %d" % iteration)
            spectrum[engine] = (e_re, e_im)
        estimate_points.append(points)

        # cancel i and inverse i
        for engine in ("U", "D"):
            y_re, y_im, clip = cancel(*xr[engine], *spectrum[engine], *k_lane[engine])
            if clip:
                clipped_passes.add("cancel %d" % iteration)
            re, im, clip = inverse_gained(y_re, y_im, gain if iteration == iterations else 0)
            if clip:
                clipped_passes.add("inverse %d" % iteration)
            profile[engine] = (re, im)

    # copy-out in range order
    ranged = {engine: (profile[engine][0][BITREV9], profile[engine][1][BITREV9]) for engine in ("U", "D")}
    first, second = ("U", "D") if code == 0 else ("D", "U")
    return PulseResult(ranged[first], ranged[second], bool(clipped_passes), clipped_passes, estimate_points)


# -----------------------------------------------------------------------------
# Result packet
# -----------------------------------------------------------------------------


def header_beat(pulse, polarization, code, iterations, saturation, decode_error, guard, gain=0):
    return ((pulse & 0xFFFF) << 48
            | (polarization & 1) << 47
            | (code & 1) << 46
            | (iterations & 3) << 44
            | int(saturation) << 43
            | int(decode_error) << 42
            | (SIZE - guard) << 32
            | (gain & GAIN_MASK) << 28)


def range_beat(first_re, first_im, second_re, second_im):
    return ((int(first_re) & 0xFFFF) << 48
            | (int(first_im) & 0xFFFF) << 32
            | (int(second_re) & 0xFFFF) << 16
            | (int(second_im) & 0xFFFF))


# -----------------------------------------------------------------------------
# Beat-level model
# -----------------------------------------------------------------------------


class Separator:
    """Takes sample-stream beats in order and returns finished result packets."""

    IDLE = "idle"
    PULSE = "pulse"
    SKIP = "skip"
    REPLICA = "replica"

    def __init__(self):
        self.replica = [(np.zeros(SIZE, dtype=np.int64), np.zeros(SIZE, dtype=np.int64)) for _ in range(2)]
        self.results = []
        self.core_reset()

    def core_reset(self):
        self.threshold_u = DEFAULT_THRESHOLD
        self.threshold_d = DEFAULT_THRESHOLD
        self.iterations = DEFAULT_ITERATIONS
        self.guard = DEFAULT_GUARD
        self.gain = DEFAULT_GAIN
        self.replica_valid = [False, False]
        self.decode_error = False
        self.state = self.IDLE
        self.count = 0

    def ddc_reset(self):
        self.state = self.IDLE
        self.count = 0
        self.decode_error = True

    def push(self, beat_type, payload):
        """Decode one beat. Returns the list of packets it completes (zero or one)."""
        beat_type &= 0xF
        payload &= 0xFFFFFFFF

        # beats inside a pulse or a replica load
        if self.state == self.PULSE:
            if beat_type == SAMPLE:
                self.samples.append((signed16(payload >> 16), signed16(payload)))
                if len(self.samples) == SIZE:
                    self.state = self.IDLE
                    return [self._finish_pulse()]
                return []
            self.decode_error = True
            self.state = self.IDLE
        elif self.state == self.SKIP:
            if beat_type == SAMPLE:
                self.count += 1
                if self.count == SIZE:
                    self.state = self.IDLE
                return []
            self.decode_error = True
            self.state = self.IDLE
        elif self.state == self.REPLICA:
            if beat_type == REPLICA_DATA:
                self.replica[self.loading][0][self.count] = signed16(payload >> 16)
                self.replica[self.loading][1][self.count] = signed16(payload)
                self.count += 1
                if self.count == SIZE:
                    self.replica_valid[self.loading] = True
                    self.state = self.IDLE
                return []
            self.decode_error = True
            self.state = self.IDLE

        # first beat of whatever follows
        if beat_type == PULSE_HEADER:
            if all(self.replica_valid):
                self.header = {
                    "pulse": payload >> 16,
                    "code": (payload >> 1) & 1,
                    "polarization": payload & 1,
                    "iterations": self.iterations,
                    "threshold_u": self.threshold_u,
                    "threshold_d": self.threshold_d,
                    "guard": self.guard,
                    "gain": self.gain,
                    "decode_error": self.decode_error,
                }
                self.decode_error = False
                self.samples = []
                self.state = self.PULSE
            else:
                self.count = 0
                self.state = self.SKIP
        elif beat_type == REPLICA_HEADER:
            self.loading = payload & 1
            self.replica_valid[self.loading] = False
            self.count = 0
            self.state = self.REPLICA
        elif beat_type == THRESHOLD_PAIR:
            self.threshold_u = payload >> 16
            self.threshold_d = payload & 0xFFFF
        elif beat_type == CONTROL:
            self.iterations = payload & 3
            self.gain = (payload >> 4) & GAIN_MASK
            self.guard = (payload >> 16) & GUARD_MASK
        else:
            self.decode_error = True
        return []

    def run(self, beats):
        packets = []
        for beat_type, payload in beats:
            packets.extend(self.push(beat_type, payload))
        return packets

    def _finish_pulse(self):
        header = self.header
        result = process_window(
            self.samples, header["code"], header["iterations"], header["threshold_u"],
            header["threshold_d"], header["guard"], self.replica[0], self.replica[1], header["gain"])
        self.results.append((header, result))
        packet = [header_beat(header["pulse"], header["polarization"], header["code"],
                              header["iterations"], result.saturation, header["decode_error"],
                              header["guard"], header["gain"])]
        for gate in range(SIZE):
            packet.append(range_beat(result.first[0][gate], result.first[1][gate],
                                     result.second[0][gate], result.second[1][gate]))
        return packet
