#!/usr/bin/env python3
"""Run a built testbench once for each run that design.json lists, and pass when every run ends in BENCH PASS."""
import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


def bench_runs(design_path):
    with open(design_path) as file:
        design = json.load(file)
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        runs.append((",".join(word.lstrip("+") for word in words), words + [f"+period_ns={period:g}"]))
    return runs


# The simulator's own end report starts with '- ' and follows the bench's verdict
def verdict(log, code):
    with open(log, errors="replace") as file:
        printed = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("- ")]
    last = printed[-1] if printed else "nothing"
    if code != 0:
        return f"ended with exit code {code}, last line '{last}'"
    if "BENCH FAIL" in printed or last != "BENCH PASS":
        errors = [line for line in printed if line.startswith("BENCH ERROR")]
        return f"ended in '{last}'" + (f", first error '{errors[0]}'" if errors else "")
    return None


def run_one(binary, name, plusargs, folder, timeout):
    log = os.path.join(folder, name.replace("/", "_") + ".log")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            code = subprocess.run([binary] + plusargs, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return name, f"timed out after {timeout} s", log, time.monotonic() - start
    return name, verdict(log, code), log, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="the built testbench")
    parser.add_argument("--design", default="design.json", help="design.json that lists the runs")
    parser.add_argument("--out", required=True, help="folder for the runs' logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    args = parser.parse_args()

    if not os.access(args.bench, os.X_OK):
        print(f"FAIL: no testbench at {args.bench}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    runs = bench_runs(args.design)
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(args.bench, *run, args.out, args.timeout), runs))

    failed = 0
    for name, problem, log, seconds in results:
        if problem:
            failed += 1
            print(f"FAIL run {name} ({seconds:.1f} s): {problem} ({log})")
        else:
            print(f"PASS run {name} ({seconds:.1f} s)")
        with open(log, errors="replace") as file:
            for line in file:
                if line.startswith("FIGURE ") and not line.startswith("FIGURE cycles"):
                    print(f"  {line.rstrip()}")
    print(f"{len(runs) - failed} of {len(runs)} runs passed")
    return 1 if failed or not runs else 0


if __name__ == "__main__":
    sys.exit(main())
