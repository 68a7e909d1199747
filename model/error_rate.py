"""Bit and frame errors of the model over transmit amplitudes and Eb/N0.

usage: python3 model/error_rate.py [--amplitudes 20 40 64] [--ebn0 1 3 5 5.5 6 7 none] [--frames 25] [--jobs 3]
Frame f carries the information bits of seed 1000 + f and the noise of seed 2000 + f at every point,
so two runs with the same arguments decode the same frames.
"""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sccc_model as model  # noqa: E402


def level_of(text):
    return None if text == "none" else float(text)


def run_frame(task):
    frame, amplitude, levels = task
    rng = np.random.default_rng(1000 + frame)
    info = rng.integers(0, 2, model.FRAME_BITS)
    samples = model.modulate(model.symbols_of(model.encode(info)), amplitude)
    results = []
    for level in levels:
        i_samples, q_samples = model.awgn_channel(samples, level, 2000 + frame, amplitude)
        try:
            decisions, spread = model.decode(i_samples, q_samples)
            errors = int((decisions != info).sum())
        except ArithmeticError:
            errors = model.FRAME_BITS
            spread = 2 ** (model.METRIC_BITS - 1)
        results.append((amplitude, level, errors, spread))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--amplitudes", nargs="+", type=float, default=[20.0, 40.0, 64.0])
    parser.add_argument("--ebn0", nargs="+", type=level_of, default=[1.0, 3.0, 5.0, 5.5, 6.0, 7.0, None])
    parser.add_argument("--frames", type=int, default=25)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    tasks = [(frame, amplitude, arguments.ebn0)
             for amplitude in arguments.amplitudes for frame in range(arguments.frames)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        outcomes = [result for results in pool.map(run_frame, tasks, chunksize=1) for result in results]

    print("%9s %6s %6s %10s %8s %12s %7s" % ("amplitude", "ebn0", "frames", "bit_errors", "ber",
                                               "frame_errors", "spread"))
    for amplitude in arguments.amplitudes:
        for level in arguments.ebn0:
            point = [(errors, spread) for a, l, errors, spread in outcomes if a == amplitude and l == level]
            bit_errors = sum(errors for errors, _ in point)
            frame_errors = sum(1 for errors, _ in point if errors > 0)
            spread = max(spread for _, spread in point)
            ber = bit_errors / (len(point) * model.FRAME_BITS)
            level_text = "none" if level is None else "%g" % level
            print("%9g %6s %6d %10d %8.2e %12d %7d" % (amplitude, level_text, len(point), bit_errors, ber,
                                                        frame_errors, spread))
    return 0


if __name__ == "__main__":
    sys.exit(main())
