#!/usr/bin/env python3
"""Clock-crossing sweep"""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

RUNS = ["reset_alone", "reset_phases", "reset_crossing", "refused", "swap_traffic"]
FIRST_SEED = 101
LONG_SEEDS = 30
SHORT_SEEDS = 2
REG_PERIOD_PS = 4000

# Exit statuses of the sweep. Any other status, a crash included, is a sweep that could not run.
BENCH_FAILED = 3
NOT_FINISHED = 2


def write_files(args):
    # List the design's RTL and the bench, with the models in place
    with open(args.design) as handle:
        design = json.load(handle)
    files = list(design["files"])
    for pair in args.replace:
        old, new = pair.split("=", 1)
        if old not in files:
            sys.exit(f"FAIL: {old} is not in {args.design}")
        files[files.index(old)] = new
    files = args.add + files + design["bench"]["files"]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit(f"FAIL: missing {' '.join(missing)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        for name in files:
            handle.write(os.path.abspath(name) + "\n")
    print(f"crossing: {len(files)} files in {args.out}")


def seeds_of(size, run_index):
    # Give each run of the short sweep its own pair of the long sweep's seeds
    if size == "short":
        return [FIRST_SEED + SHORT_SEEDS * run_index + k for k in range(SHORT_SEEDS)]
    return list(range(FIRST_SEED, FIRST_SEED + LONG_SEEDS))


def phase_ps(seed):
    # Step by the golden ratio of the period, so that consecutive seeds spread evenly
    return seed * 2473 % REG_PERIOD_PS


def run_one(command, run, seed, folder, timeout):
    # Run one seed and judge it by its exit status and its last bench line
    log = os.path.join(folder, run, f"seed_{seed}.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    plusargs = [f"+test={run}", f"+seed={seed}", f"+reg_phase_ps={phase_ps(seed)}", f"+sync_seed={seed}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if status is None:
        verdict, reason = "broken", f"no end after {timeout} s"
    elif verdicts and verdicts[-1] == "BENCH PASS" and status == 0:
        verdict, reason = "pass", ""
    elif verdicts and verdicts[-1] == "BENCH FAIL":
        verdict, reason = "fail", errors[0] if errors else "BENCH FAIL"
    elif verdicts and verdicts[-1] == "BENCH PASS":
        verdict, reason = "broken", f"BENCH PASS, but exit status {status}"
    else:
        verdict, reason = "broken", f"no BENCH line, exit status {status}"
    return {"run": run, "seed": seed, "verdict": verdict, "reason": reason, "log": log, "seconds": seconds}


def sweep(args):
    if not args.command:
        print("FAIL: no simulation command after --")
        return NOT_FINISHED
    runs = args.runs.split(",") if args.runs else RUNS
    unknown = [run for run in runs if run not in RUNS]
    if unknown:
        print(f"FAIL: unknown runs {' '.join(unknown)}")
        return NOT_FINISHED
    with open(args.testbench) as handle:
        if "reg_phase_ps" not in handle.read():
            print(f"FAIL: {args.testbench} does not read +reg_phase_ps, so the phase would not move")
            return NOT_FINISHED

    # Queue every run and seed
    jobs = []
    for run in runs:
        seeds = [int(word) for word in args.seeds.split(",")] if args.seeds else seeds_of(args.size,
                                                                                         RUNS.index(run))
        jobs += [(run, seed) for seed in seeds]
    print(f"crossing: {len(jobs)} runs on {args.jobs} threads, logs in {args.out}", flush=True)
    os.makedirs(args.out, exist_ok=True)

    # Run them, and report each as it ends
    start = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args.command, run, seed, args.out, args.timeout) for run, seed in jobs]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            print(f"  {result['run']:<15} seed {result['seed']:<4} {result['verdict']:<6} "
                  f"{result['seconds']:5.0f} s  {result['reason']}", flush=True)
    elapsed = time.monotonic() - start

    # Summarise each run name
    lines = []
    for run in runs:
        mine = [result for result in results if result["run"] == run]
        passed = sum(result["verdict"] == "pass" for result in mine)
        phases = sorted({phase_ps(result["seed"]) for result in mine})
        lines.append(f"{run:<15} {len(mine)} seeds, {passed} passed, {len(mine) - passed} failed, "
                     f"{len(phases)} clk_reg delays from {phases[0] / 1000:.3f} to {phases[-1] / 1000:.3f} ns")
    failures = sorted((result for result in results if result["verdict"] != "pass"),
                      key=lambda result: (runs.index(result["run"]), result["seed"]))
    for result in failures:
        lines.append(f"{result['verdict'].upper()} {result['run']} seed {result['seed']}: {result['reason']}")
        lines.append(f"  log {result['log']}")
        lines.append(f"  repeat: {args.repeat} CROSSING_RUNS={result['run']} CROSSING_SEEDS={result['seed']}")
    lines.append(f"{len(results)} runs in {elapsed:.0f} s, {len(results) - len(failures)} passed, "
                 f"{len(failures)} failed")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Tell a broken run apart from a failed bench
    if any(result["verdict"] == "broken" for result in failures):
        print("FAIL: crossing sweep, some runs did not finish")
        return NOT_FINISHED
    if failures:
        print("FAIL: crossing sweep")
        return BENCH_FAILED
    print("PASS: crossing sweep")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="what", required=True)

    files = commands.add_parser("files", help="write the bench's file list")
    files.add_argument("--design", required=True)
    files.add_argument("--replace", action="append", default=[], metavar="OLD=NEW")
    files.add_argument("--add", action="append", default=[])
    files.add_argument("--out", required=True)

    runs = commands.add_parser("sweep", help="run the sweep")
    runs.add_argument("--size", choices=["short", "long"], default="short")
    runs.add_argument("--runs", help="comma-separated run names")
    runs.add_argument("--seeds", help="comma-separated seeds for every run")
    runs.add_argument("--jobs", type=int, default=4)
    runs.add_argument("--timeout", type=int, default=600)
    runs.add_argument("--out", required=True)
    runs.add_argument("--testbench", default="tb/hll_slice_tb.sv")
    runs.add_argument("--repeat", default="make crossing-sweep")
    runs.add_argument("command", nargs=argparse.REMAINDER)

    args = parser.parse_args()
    if args.what == "files":
        write_files(args)
        return 0
    if args.command and args.command[0] == "--":
        args.command = args.command[1:]
    return sweep(args)


if __name__ == "__main__":
    sys.exit(main())
