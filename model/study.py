#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# study.py   Phase and gain error left by the two passes
# ------------------------------------------------------------------------------

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import tge_model as model

TAPS = [32, 64, 64, 32]

# ------------------------------------------------------------------------------
# Channel settings
# ------------------------------------------------------------------------------

#                name              phase0  drift    curvature  gain   gain_slope  noise
SETTINGS = [
    ("nominal",        0.00,  0.0,     0.0,       1.00,  0.0,        2.0),
    ("phase 0.3",      0.30,  0.0,     0.0,       1.00,  0.0,        2.0),
    ("drift 1e-4",    -0.15,  1.0e-4,  0.0,       1.00,  0.0,        2.0),
    ("curvature",     -0.10,  5.0e-5,  2.0e-8,    1.00,  0.0,        2.0),
    ("gain 1.10",      0.10,  2.0e-5,  0.0,       1.10,  0.0,        2.0),
    ("gain 0.90",     -0.20, -3.0e-5,  0.0,       0.90,  0.0,        2.0),
    ("gain slope",     0.00,  0.0,     0.0,       0.96,  2.0e-5,     2.0),
    ("noise 4",        0.20,  5.0e-5,  0.0,       1.05,  0.0,        4.0),
]


def block_errors(coeffs16, truth):
    phase_error = []
    gain_error = []
    for s in range(model.SEGMENTS):
        for u in range(model.SEGMENT):
            t = model.SEGMENT * s + u
            phase_error.append(model.phase_at(coeffs16[s], u) / 2 ** 24 - truth["phase"][t])
            gain_error.append(model.gain_at(coeffs16[s], u) / 4096 * truth["gain"][t] - 1)
    return np.array(phase_error), np.array(gain_error)


def run_one(job):
    setting, seed = job
    _, phase0, drift, curvature, gain, gain_slope, noise = setting
    table = dict(phase0=phase0, drift=drift, curvature=curvature, gain=gain,
                 gain_slope=gain_slope, noise_sigma=noise, seed=seed)
    samples, truth = channel.block_samples(table, TAPS)
    config = dict(target=TAPS, phase=0, freq=0, gain=4096)
    result = model.run_block(samples, config)

    errors = [block_errors(coeffs, truth) for coeffs in result["coeffs"]]
    q = np.concatenate([np.array(lane["detection"]["q"])
                        for lane in result["passes"][1]["lanes"]])
    symbol_errors = int(np.sum(np.sign(q) != truth["symbols"]))
    invalid = 32 - bin(result["fit_valid"]).count("1")
    return errors, symbol_errors, invalid


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="phase and gain error after each pass")
    parser.add_argument("--seeds", type=int, default=6)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = [(setting, 1000 + seed) for setting in SETTINGS for seed in range(args.seeds)]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_one, jobs))

    print(f"RMS phase error (samples) and gain error (%) over {args.seeds} blocks a setting")
    print(f"{'setting':<12} {'phase start':>11} {'pass 1':>7} {'pass 2':>7}"
          f"   {'gain start':>10} {'pass 1':>7} {'pass 2':>7}   {'sym err':>7} {'invalid':>7}")
    index = 0
    for setting in SETTINGS:
        batch = results[index:index + args.seeds]
        index += args.seeds
        phase = [np.sqrt(np.mean(np.concatenate([b[0][p][0] for b in batch]) ** 2))
                 for p in range(3)]
        gain = [100 * np.sqrt(np.mean(np.concatenate([b[0][p][1] for b in batch]) ** 2))
                for p in range(3)]
        symbols = sum(b[1] for b in batch)
        invalid = sum(b[2] for b in batch)
        print(f"{setting[0]:<12} {phase[0]:11.3f} {phase[1]:7.3f} {phase[2]:7.3f}"
              f"   {gain[0]:10.2f} {gain[1]:7.2f} {gain[2]:7.2f}   {symbols:7d} {invalid:7d}")


if __name__ == "__main__":
    main()
