# -----------------------------------------------------------------------------
# test_model.py  Checks of the reference model and its vectors
# -----------------------------------------------------------------------------

import math
from pathlib import Path

import numpy as np
import pytest

import gen_vectors
import ros_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
LATENCY = 6

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------


def to_storage(values):
    """Complex values in range order to (re, im) at bit-reversed addresses."""
    re = np.zeros(model.SIZE, dtype=np.int64)
    im = np.zeros(model.SIZE, dtype=np.int64)
    re[model.BITREV9] = np.real(values).astype(np.int64)
    im[model.BITREV9] = np.imag(values).astype(np.int64)
    return re, im


def random_vector(seed, limit):
    rng = np.random.default_rng(seed)
    return rng.integers(-limit, limit + 1, model.SIZE) + 1j * rng.integers(-limit, limit + 1, model.SIZE)


def level(profile):
    return np.maximum(np.abs(profile[0]), np.abs(profile[1]))


# -----------------------------------------------------------------------------
# (a) transforms against the floating-point FFT
# -----------------------------------------------------------------------------


def transform_error(kind, seed, transforms=None):
    transforms = transforms or {
        "forward": model.forward_scaled, "inverse": model.inverse_scaled, "estimate": model.forward_unscaled}
    if kind == "inverse":
        values = random_vector(seed, 23000)
        re, im, clipped = transforms[kind](np.real(values).astype(np.int64), np.imag(values).astype(np.int64))
        result = (re + 1j * im)[model.BITREV9]
        reference = np.fft.ifft(values)
    else:
        limit = 23000 if kind == "forward" else 60
        values = random_vector(seed, limit)
        re, im, clipped = transforms[kind](*to_storage(values))
        result = re + 1j * im
        reference = np.fft.fft(values) / (model.SIZE if kind == "forward" else 1)
    assert not clipped
    return max(np.abs(result.real - reference.real).max(), np.abs(result.imag - reference.imag).max())


# Rounding bounds per part: half an LSB per scaled stage, halved by every later
# stage, plus twiddle quantization. The unscaled transform lets stage errors grow.
BOUNDS = {"forward": 2.0, "inverse": 2.0, "estimate": 16.0}


@pytest.mark.parametrize("kind", ["forward", "inverse", "estimate"])
@pytest.mark.parametrize("seed", range(4))
def test_transform_matches_fft(kind, seed):
    assert transform_error(kind, seed) <= BOUNDS[kind]


def test_transform_check_fails_on_wrong_twiddle_sign():
    def inverse_with_forward_twiddles(re, im):
        return model.transform(re, im, inverse=False, shift=16)
    broken = {"inverse": inverse_with_forward_twiddles}
    with pytest.raises(AssertionError):
        assert transform_error("inverse", 0, broken) <= BOUNDS["inverse"]


# -----------------------------------------------------------------------------
# (b) twiddle table
# -----------------------------------------------------------------------------


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle_mismatches(table):
    mismatches = []
    for k in range(256):
        angle = 2 * math.pi * k / model.SIZE
        expected = (round_half_away(32767 * math.cos(angle)), round_half_away(-32767 * math.sin(angle)))
        if tuple(table(k)) != expected:
            mismatches.append((k, table(k), expected))
    return mismatches


def test_twiddle_table():
    assert model.QUARTER_WAVE[0] == 32767 and model.QUARTER_WAVE[128] == 0
    assert twiddle_mismatches(model.twiddle) == []


def test_twiddle_check_fails_on_sign_error():
    def flipped(k):
        re, im = model.twiddle(k)
        return (re, -im) if k > 128 else (re, im)
    assert twiddle_mismatches(flipped) != []


# -----------------------------------------------------------------------------
# (c) hazard rule of the pass schedule
# -----------------------------------------------------------------------------


def hazards(inverse, latency=LATENCY, order=None):
    """Lists every read that comes before or in the cycle of the write it depends on."""
    order = order or (lambda stage: range(256))
    written = {}
    reads = []
    writes = set()
    faults = []
    cycle = 0
    for stage in range(model.STAGES):
        a, b, _ = model.stage_pairs(stage, inverse)
        for j in order(stage):
            for address in (int(a[j]), int(b[j])):
                reads.append((address, cycle))
                if stage > 0 and cycle <= written[address]:
                    faults.append(("early read", stage, j, address))
            for address in (int(a[j]), int(b[j])):
                written[address] = cycle + latency
                writes.add((address, cycle + latency))
            cycle += 1
    faults += [("read while written", address, when) for address, when in reads if (address, when) in writes]
    return faults


@pytest.mark.parametrize("inverse", [False, True])
def test_no_hazard_at_six_cycles(inverse):
    assert hazards(inverse) == []


@pytest.mark.parametrize("inverse", [False, True])
def test_hazard_check_fails_on_bad_schedule(inverse):
    assert hazards(inverse, latency=200) != []
    descending = lambda stage: range(255, -1, -1) if stage % 2 else range(256)
    assert hazards(inverse, order=descending) != []


# -----------------------------------------------------------------------------
# (d) cancellation on an ideal scene
# -----------------------------------------------------------------------------


IDEAL_SCENE = dict(
    first=[gen_vectors.Target(50, 18000, 0.4, 0.0), gen_vectors.Target(310, 20000, -1.2, 0.0)],
    second=[gen_vectors.Target(140, 26000, 1.1, 0.0), gen_vectors.Target(380, 15000, 2.6, 0.0)],
    noise=0.0)


def cancellation_residues(threshold_u, threshold_d, code):
    scene = gen_vectors.Scene(5, **IDEAL_SCENE)
    window, first_only = scene.window(code, 0, gen_vectors.H)
    replicas = (gen_vectors.REPLICAS[gen_vectors.UP], gen_vectors.REPLICAS[gen_vectors.DOWN])
    reference = model.process_window(first_only, code, 0, 0xFFFF, 0xFFFF, 63, *replicas)
    residues = []
    for iterations in range(4):
        result = model.process_window(window, code, iterations, threshold_u, threshold_d, 63, *replicas)
        residues.append(gen_vectors.residue_rms(result.first, reference.first, 63))
    return residues


def check_cancellation(residues):
    assert residues[0] > 5.0
    assert residues[1] < 0.5 * residues[0]
    assert residues[2] < 0.5 * residues[0]


@pytest.mark.parametrize("code", [gen_vectors.UP, gen_vectors.DOWN])
def test_cancellation_reduces_second_trip(code):
    check_cancellation(cancellation_residues(90, 90, code))


def test_cancellation_check_fails_without_estimate():
    with pytest.raises(AssertionError):
        check_cancellation(cancellation_residues(0xFFFF, 0xFFFF, gen_vectors.UP))


# -----------------------------------------------------------------------------
# (e) guard gates against a linear correlation
# -----------------------------------------------------------------------------


def linear_profile(window, code):
    """Linear correlation in model units, for the gates where the whole code fits."""
    values = window[:, 0] + 1j * window[:, 1]
    spectrum = np.fft.fft(code, model.SIZE)
    scale = gen_vectors.REPLICA_PEAK / np.abs(spectrum).max() / 32768 / model.SIZE
    length = len(code)
    gates = model.SIZE - length + 1
    return np.array([np.sum(values[g:g + length] * np.conj(code)) * scale for g in range(gates)])


def circular_profile(window, code):
    values = window[:, 0] + 1j * window[:, 1]
    spectrum = np.fft.fft(code, model.SIZE)
    scale = gen_vectors.REPLICA_PEAK / np.abs(spectrum).max() / 32768 / model.SIZE
    return np.fft.ifft(np.fft.fft(values) * np.conj(spectrum)) * model.SIZE * scale


def check_guard(guard, early=10, threshold=60):
    codes = gen_vectors.CODES
    up, down = gen_vectors.UP, gen_vectors.DOWN
    scene = gen_vectors.Scene(7, first=[gen_vectors.Target(200, 20000, 0.3, 0.0)],
                              second=[gen_vectors.Target(-early, 26000, -0.8, 0.0)], noise=0.0)
    window, _ = scene.window(up, 0, gen_vectors.H)
    replicas = (gen_vectors.REPLICAS[up], gen_vectors.REPLICAS[down])
    result = model.process_window(window, up, 2, threshold, threshold, guard, *replicas)
    valid = model.SIZE - guard
    false_gate = model.SIZE - early

    # the circular result shows the false echo
    circular = circular_profile(window, codes[down])
    assert int(np.argmax(np.abs(circular))) == false_gate
    assert level(result.second)[false_gate] >= threshold

    # valid gates: no false echo, and the first trip equals the linear correlation
    linear_second = linear_profile(window, codes[down])
    linear_first = linear_profile(window, codes[up])
    assert np.abs(linear_second).max() < threshold
    assert level(result.second)[:valid].max() < threshold
    gates = min(valid, len(linear_first))
    first = result.first[0][:gates] + 1j * result.first[1][:gates]
    assert np.abs(first - linear_first[:gates]).max() < 3.0


def test_guard_gates_hide_wrapped_echo():
    check_guard(gen_vectors.CODE_LENGTH - 1)


def test_guard_check_fails_without_guard():
    with pytest.raises(AssertionError):
        check_guard(0)


# -----------------------------------------------------------------------------
# (f) vector files
# -----------------------------------------------------------------------------


def stale_files(directory):
    stale = []
    for name, text in gen_vectors.build().items():
        path = directory / name
        if not path.is_file() or path.read_text() != text:
            stale.append(name)
    return stale


def test_vectors_up_to_date():
    assert stale_files(CASES_DIR) == []


def test_vector_check_fails_on_edited_file(tmp_path):
    for path in CASES_DIR.glob("*.hex"):
        (tmp_path / path.name).write_text(path.read_text())
    edited = tmp_path / "guard.results.hex"
    lines = edited.read_text().splitlines()
    lines[5] = "%016x" % (int(lines[5], 16) ^ 1)
    edited.write_text("\n".join(lines) + "\n")
    assert stale_files(tmp_path) == ["guard.results.hex"]


# -----------------------------------------------------------------------------
# (g) profile gain
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("gain", [1, 4, 7])
def test_gain_scales_inverse(gain):
    values = random_vector(gain, 23000 >> gain)
    re, im, clipped = model.inverse_gained(np.real(values).astype(np.int64), np.imag(values).astype(np.int64), gain)
    result = (re + 1j * im)[model.BITREV9]
    reference = np.fft.ifft(values) * (1 << gain)
    assert not clipped
    assert max(np.abs(result.real - reference.real).max(), np.abs(result.imag - reference.imag).max()) <= 2 << gain


def headroom_clips(shifts):
    """Two in-phase peaks 64 gates apart, each about half of full scale after a gain of 64."""
    profile = np.zeros(model.SIZE)
    profile[[100, 164]] = 17000 / 64
    values = np.round(np.fft.fft(profile))
    _, _, clipped = model.transform(np.real(values).astype(np.int64), np.imag(values).astype(np.int64), True, shifts)
    return clipped


def test_gain_stages_last_keep_headroom():
    assert not headroom_clips(model.gain_shifts(6))


def test_headroom_check_fails_with_gain_stages_first():
    assert headroom_clips(model.gain_shifts(6)[::-1])


def test_gain_register():
    separator = model.Separator()
    separator.push(model.CONTROL, 0x00120051)
    assert (separator.gain, separator.iterations, separator.guard) == (5, 1, 0x12)
    separator.ddc_reset()
    assert separator.gain == 5
    separator.core_reset()
    assert separator.gain == 0
    header = model.header_beat(1, 0, 0, 2, False, False, 0, 7)
    assert header >> 28 & 0xF == 7
