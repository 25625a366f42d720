#!/usr/bin/env python3
"""Throughput of the testbench's rate runs over many seeds: mean, lowest and highest single run."""
import argparse
import concurrent.futures
import re
import statistics
import subprocess
import sys

GOAL_GBPS = 280.0

# the testbench's windows for a single run (HALF_DUPLICATE_* and RANDOM_PORT_* in the bench)
WINDOWS = {"throughput_gbps": (280.0, float("inf")), "half_duplicate_gbps": (276.0, 284.5),
           "random_port_gbps": (253.0, 261.0)}

# run name, test, figure, extra plusargs
SETS = [
    ("workload, round trip 6 to 11", "workload", "throughput_gbps", []),
    ("half duplicate, round trip 6 to 11", "half_duplicate", "half_duplicate_gbps", []),
    ("random port, round trip 6 to 11", "random_port", "random_port_gbps", []),
] + [
    (f"half duplicate, round trip fixed {trip}", "half_duplicate", "half_duplicate_gbps", [f"+round_trip={trip}"])
    for trip in (12, 16, 17, 18, 19)
]


def run_one(bench, test, figure, extra, seed):
    command = [bench, f"+test={test}", f"+seed={seed}", "+period_ns=0.909"] + extra
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    values = re.findall(rf"^FIGURE {figure} ([0-9.]+)$", result.stdout, re.M)
    if len(values) != 1:
        raise RuntimeError(f"{' '.join(command)}: {len(values)} lines FIGURE {figure}, exit {result.returncode}")
    if extra and not re.search(r"^NOTE fixed round trip", result.stdout, re.M):
        raise RuntimeError(f"{' '.join(command)}: the bench did not take {' '.join(extra)}")
    # as sign-off judges a run: the last line that is not a simulator remark is BENCH PASS
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    failed = re.search(r"BENCH FAIL|%Error|[Aa]ssertion failed", result.stdout)
    passed = result.returncode == 0 and not failed and lines and lines[-1] == "BENCH PASS"
    return float(values[0]), passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", help="the Verilator testbench binary (make build/bench/verilator/bench)")
    parser.add_argument("--seeds", type=int, default=100, help="seeds 1 to N for the runs at the testbench's mesh")
    parser.add_argument("--fixed-seeds", type=int, default=16, help="seeds 1 to N for the fixed round trips")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, test, figure, extra in SETS:
            seeds = args.fixed_seeds if extra else args.seeds
            for seed in range(1, seeds + 1):
                jobs[(name, seed)] = pool.submit(run_one, args.bench, test, figure, extra, seed)

    print(f"{'runs':<40} {'seeds':>5} {'mean':>7} {'lowest':>7} {'highest':>7} {'below 280':>9} "
          f"{'outside window':>14} {'bench fail':>10}")
    for name, test, figure, extra in SETS:
        results = [future.result() for (run, seed), future in sorted(jobs.items()) if run == name]
        values = [value for value, passed in results]
        below = sum(value < GOAL_GBPS for value in values)
        low, high = WINDOWS[figure]
        outside = sum(not low <= value <= high for value in values)
        failed = sum(not passed for value, passed in results)
        print(f"{name:<40} {len(values):>5} {statistics.mean(values):>7.2f} {min(values):>7.2f} "
              f"{max(values):>7.2f} {below:>9} {outside:>14} {failed:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
