#!/usr/bin/env python3
"""Spread of the solver's adaptation after a floor release, on the model.

Release 2.1's specification (Pulse detector, Release 2.1, Readback and the
solver) gives the fall of a tone of amplitude 1000 on all four elements in
noise of 20 per rail, at the reset MU_SHIFT with L 32, THRESH 8.0 and
POST_GUARD 4: the tone's power at element 0 against the mean of |y|^2 / 16
over outputs 256 to 511 after the first clean output.

This script measures that fall on release 2.1's bit-exact model (the
patched copy that make eco-source writes) for many noise realizations, tone
frequencies and phase patterns between the elements, and prints each run
and the mean, rms spread and lowest fall per frequency and per pattern.
Each run is built as the case generator's release_adaptation case is, with
its trip and recovery checks, so a run that does not trip or recover fails
the script. It is a measurement for a run record, not a test: it asserts
no figure.

Usage: adaptation_spread.py MODEL_DIR [--taps N] [--seeds N] [--jobs N]
"""

import argparse
import math
import os
import statistics
import sys
import tempfile
from multiprocessing import Pool

FREQUENCIES = [0.0, 0.003, 0.0191, 0.2, 0.45, 0.5, -0.33, -0.49]
PATTERNS = ["in_phase", "plane_wave", "random"]
AMPLITUDE = 1000
NOISE = 20
BEGIN = 300
SEED_BASE = 52000

gen = None


def load(model_dir):
    global gen
    sys.path.insert(0, model_dir)
    import gen_cases
    gen = gen_cases


def phases_of(pattern, rng):
    if pattern == "in_phase":
        return [0.0] * 4
    if pattern == "plane_wave":
        # a uniform linear array at half a wavelength, from a random direction
        step = math.pi * math.sin(rng.uniform(-math.pi / 2, math.pi / 2))
        return [step * e for e in range(4)]
    return [rng.uniform(0, 2 * math.pi) for _ in range(4)]


def one_run(job):
    taps, frequency, pattern, seed = job
    model = gen.model
    case = gen.Case(f"spread_{seed}", taps=taps)
    scene = case.scene(seed, noise=NOISE)
    first, t = gen.start(case, gen.release_settings(4, 0x80))
    scene.tone(AMPLITUDE, frequency, BEGIN, None, phases_of(pattern, scene.rng))
    trip = gen.expect_trip(case, t, range(4), BEGIN)
    count = trip + model.DEPTH + 600
    gen.expect_recovery(case, t, trip, 4, count)
    result = {}

    def measure(run):
        clean = gen.first_clean(run, t, trip, count - 1)
        window = [run.slot(t(n)) for n in range(clean + 256, clean + 512)]
        if any(slot["blank"] for slot in window):
            run.fail(f"a blanked output from {clean + 256} to {clean + 511}")
        power = sum(i * i + q * q for slot in window for i, q in [slot["y"]])
        power /= 16 * len(window)
        result["drop"] = 10 * math.log10(AMPLITUDE * AMPLITUDE / power)
        result["clean"] = clean

    case.verify(measure)
    case.stream(scene, first, count)
    with tempfile.TemporaryDirectory() as root:
        case.finish(root)
    if "drop" not in result:
        raise RuntimeError(f"seed {seed}: no figure measured")
    return frequency, pattern, seed, result["drop"], result["clean"]


def summary(label, drops):
    mean = statistics.fmean(drops)
    rms = statistics.pstdev(drops)
    return (f"{label:24s} runs {len(drops):5d} mean {mean:6.2f} dB "
            f"rms {rms:4.2f} dB lowest {min(drops):6.2f} dB "
            f"under 29 dB {sum(d < 29 for d in drops)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir")
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--seeds", type=int, default=20,
                        help="noise realizations per frequency and pattern")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    model_dir = os.path.abspath(args.model_dir)
    if not os.path.isfile(os.path.join(model_dir, "gen_cases.py")):
        print(f"no case generator in {model_dir}", file=sys.stderr)
        return 2

    jobs = []
    seed = SEED_BASE
    for frequency in FREQUENCIES:
        for pattern in PATTERNS:
            for _ in range(args.seeds):
                jobs.append((args.taps, frequency, pattern, seed))
                seed += 1
    with Pool(args.jobs, initializer=load, initargs=(model_dir,)) as pool:
        results = pool.map(one_run, jobs, chunksize=1)

    print(f"TAPS {args.taps}, {len(results)} runs, tone {AMPLITUDE}, "
          f"noise {NOISE} per rail")
    for frequency, pattern, seed, drop, clean in results:
        print(f"run f {frequency:+.4f} {pattern:10s} seed {seed} "
              f"first clean {clean} fall {drop:.2f} dB")
    for frequency in FREQUENCIES:
        print(summary(f"f {frequency:+.4f}",
                      [r[3] for r in results if r[0] == frequency]))
    for pattern in PATTERNS:
        print(summary(pattern, [r[3] for r in results if r[1] == pattern]))
    print(summary("all", [r[3] for r in results]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
