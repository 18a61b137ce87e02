#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gain_noise.py  Rounding noise of the last inverse transform by stage order
# -----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

parser = argparse.ArgumentParser(description="Rounding noise of the gained inverse transform.")
parser.add_argument("--model", default="model", help="model folder")
parser.add_argument("--gain", type=int, default=6)
parser.add_argument("--level-db", type=float, default=-40.0)
parser.add_argument("--trials", type=int, default=8)
args = parser.parse_args()
if not (Path(args.model) / "ros_model.py").exists():
    sys.exit("gain_noise: no model in %s (run make gain-src)" % args.model)
sys.path.insert(0, args.model)
import ros_model as model
import gen_vectors as vectors


# Same stages with exact arithmetic and the same quantized twiddles
def exact_transform(re, im, inverse, shifts):
    x = np.array(re, dtype=float) + 1j * np.array(im, dtype=float)
    for stage in range(model.STAGES):
        a, b, k = model.stage_pairs(stage, inverse)
        w = model.TWIDDLE_RE[k] + 1j * (-model.TWIDDLE_IM[k] if inverse else model.TWIDDLE_IM[k])
        product = x[b] if stage == 0 else w * x[b] / 32768.0
        scale = 2.0 ** (shifts[stage] - 15)
        x[a], x[b] = (x[a] + product) / scale, (x[a] - product) / scale
    return x


gain = args.gain
orders = {
    "unscaled stages last (release 1.1)": ([16] * (9 - gain) + [15] * gain, 1),
    "unscaled stages first": ([15] * gain + [16] * (9 - gain), 1),
    "release 1.0 output shifted": ([16] * 9, 2 ** gain),
}
code = vectors.CODES[vectors.UP]
replica = vectors.REPLICAS[vectors.UP]
amplitude = 32767 * 10 ** (args.level_db / 20)
generator = np.random.default_rng(1)
noise = {name: [] for name in orders}
peaks = []
for trial in range(args.trials):
    delay = int(generator.integers(20, 300))
    window = np.zeros(model.SIZE, complex)
    window[delay:delay + len(code)] = amplitude * code[:model.SIZE - delay] * np.exp(2j * np.pi * generator.uniform())
    slot_re = np.zeros(model.SIZE, np.int64)
    slot_im = np.zeros(model.SIZE, np.int64)
    slot_re[model.BITREV9] = np.round(window.real).astype(np.int64)
    slot_im[model.BITREV9] = np.round(window.imag).astype(np.int64)
    x_re, x_im, _ = model.forward_scaled(slot_re, slot_im)
    xr_re, xr_im, _ = model.replica_multiply(x_re, x_im, replica[0], replica[1])
    exact = exact_transform(xr_re, xr_im, True, orders["unscaled stages last (release 1.1)"][0])
    peaks.append(np.abs(exact).max())
    for name, (shifts, factor) in orders.items():
        re, im, _ = model.transform(xr_re, xr_im, inverse=True, shift=shifts)
        error = (re + 1j * im) * factor - exact
        noise[name].append(np.sqrt(np.mean(np.abs(error) ** 2)))

print("echo %.0f dB below full scale, P = %d, %d trials, peak magnitude %.0f LSB"
      % (-args.level_db, gain, args.trials, np.mean(peaks)))
for name, values in noise.items():
    print("%-36s %6.2f LSB rms (complex)" % (name, np.mean(values)))
