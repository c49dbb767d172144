#!/usr/bin/env python3
# Estimate error report

import argparse
import os
import sys
import time

import numpy as np

import hll_model as hm

CARDINALITIES = (0, 10, 100, 1000, 3000, 3500, 4500, 10000, 30000, 100000, 10 ** 6, 10 ** 7, 10 ** 8)
STREAMS = 32
CHUNK = 1 << 20

ROOT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPORT_PATH = os.path.join(ROOT_DIR, "build", "model", "error_report.txt")


def add_keys(registers, first, last, stream):
    for start in range(first, last, CHUNK):
        stop = min(start + CHUNK, last)
        keys = np.arange(start, stop, dtype=np.uint64) | np.uint64(stream << 48)
        hashes = hm.fmix64_array(keys)
        index = (hashes >> np.uint64(52)).astype(np.intp)
        np.maximum.at(registers, index, hm.rank_array(hashes))


def sweep(cardinalities, stream, verbose=False):
    # Snapshot one growing sketch at each cardinality
    registers = np.zeros(hm.REGISTERS, dtype=np.uint8)
    results = {}
    done = 0
    start = time.time()
    for cardinality in sorted(cardinalities):
        add_keys(registers, done, cardinality, stream)
        done = cardinality
        v, zacc = hm.accumulate(registers)
        results[cardinality] = (hm.estimate(zacc, v), hm.path_name(zacc, v))
        if verbose:
            print(f"  n={cardinality:>11,}  {time.time() - start:6.1f} s", flush=True)
    return results


def relative_error(estimate, cardinality):
    return (estimate - cardinality) / cardinality if cardinality else 0.0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Relative error of the slice estimate against the true count.")
    parser.add_argument("--output", default=REPORT_PATH)
    args = parser.parse_args(argv)

    # Sweep every key stream through all cardinalities
    print(f"sweeping {STREAMS} key streams to {max(CARDINALITIES):,} distinct keys each", flush=True)
    results = []
    for stream in range(STREAMS):
        results.append(sweep(CARDINALITIES, stream, verbose=(stream == 0)))
        print(f"  stream {stream} done", flush=True)

    lines = [
        f"{'n':>12}  {'estimate':>12}  {'error %':>8}  {'path':>6}  {'mean error %':>12}  {'rms error %':>11}",
    ]
    for cardinality in CARDINALITIES:
        estimate, path = results[0][cardinality]
        errors = [relative_error(result[cardinality][0], cardinality) for result in results]
        mean = 100.0 * sum(errors) / STREAMS
        rms = 100.0 * (sum(error * error for error in errors) / STREAMS) ** 0.5
        error = 100.0 * relative_error(estimate, cardinality)
        lines.append(f"{cardinality:>12,}  {estimate:>12,}  {error:>8.2f}  {path:>6}  {mean:>12.2f}  {rms:>11.2f}")
    lines.append(f"estimate, error and path from stream 0, mean and rms over {STREAMS} streams")
    lines.append(f"standard error 1.04/sqrt(4096) = {100.0 * 1.04 / 64:.2f} %")
    text = "\n".join(lines) + "\n"

    print()
    print(text, end="")
    os.makedirs(os.path.dirname(args.output), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
