#!/usr/bin/env python3
"""Run every bench run on two builds of the RTL and compare their port traces line by line."""
import argparse
import collections
import json
import os
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor


def write_sources(args):
    with open(args.design) as file:
        design = json.load(file)
    with open(args.bench_design) as file:
        bench = json.load(file)["bench"]
    with open(args.config, "rb") as file:
        config = tomllib.load(file)

    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    lines = [os.path.join(args.root, path) for path in models + design["files"]]
    lines += bench["files"] + args.extra
    for path in lines:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: source {path} is missing")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")


def bench_runs(design_path, config_path):
    with open(design_path) as file:
        design = json.load(file)
    with open(config_path, "rb") as file:
        config = tomllib.load(file)
    bench = design["bench"]
    runs = [entry.split() for entry in bench["plusargs"]]
    for extra in config.get("extra_bench", []):
        if extra.get("top") == bench["top"] and extra.get("files") == bench["files"]:
            runs += [entry.split() for entry in extra.get("plusargs", [])]
    period = design["clocks"][0]["period_ns"]
    return [(",".join(word.lstrip("+") for word in words), words + [f"+period_ns={period:g}"]) for words in runs]


def random_start(plusargs):
    for word in plusargs:
        if word.startswith("+verilator+rand+reset+") and word.rsplit("+", 1)[1] != "0":
            return True
    return False


# One run of one build: what went wrong, if anything, and the trace where there is one
def run_bench(binary, plusargs, folder, timeout):
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, "ports.trace")
    log = os.path.join(folder, "bench.log")
    if os.path.exists(trace):
        os.remove(trace)
    command = [binary] + plusargs[:-1] + [f"+trace_file={trace}", plusargs[-1]]
    problem = None
    with open(log, "w") as output, open(log + ".err", "w") as errors:
        try:
            result = subprocess.run(command, stdout=output, stderr=errors, timeout=timeout)
            if result.returncode != 0:
                problem = f"ended with exit code {result.returncode} ({log})"
        except subprocess.TimeoutExpired:
            problem = f"timed out after {timeout} s"

    # The simulator's own end report starts with '- ' and follows the bench's verdict
    if problem is None:
        with open(log, errors="replace") as file:
            printed = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("- ")]
        if not printed or printed[-1] != "BENCH PASS" or "BENCH FAIL" in printed:
            last = printed[-1] if printed else "nothing"
            problem = f"the bench did not end in BENCH PASS but in '{last}' ({log})"
    if not os.path.isfile(trace) or os.path.getsize(trace) == 0:
        return problem or f"no trace in {trace}", None
    return problem, trace


# The lines of one trace, by clock domain. From a random start state, each domain's lines are skipped up to the
# first cycle in which its reset, once applied, is released.
class TraceReader:
    def __init__(self, path, from_release):
        self.file = open(path)
        self.from_release = from_release
        self.applied = set()
        self.started = set()
        self.skipped = {}
        self.queues = {}
        self.number = 0
        self.ended = False

    def queue(self, domain):
        return self.queues.setdefault(domain, collections.deque())

    def read(self):
        line = self.file.readline()
        if not line:
            self.ended = True
            return None
        self.number += 1
        line = line.rstrip("\n")
        domain = line.split(" ", 1)[0]
        if self.from_release and domain not in self.started:
            level = line.split(" rst_n ", 1)[1][:1] if " rst_n " in line else ""
            if level == "0":
                self.applied.add(domain)
            if level != "1" or domain not in self.applied:
                self.skipped[domain] = self.skipped.get(domain, 0) + 1
                return domain
            self.started.add(domain)
        self.queue(domain).append((self.number, line))
        return domain


# Compares the two traces domain by domain: equal lines, lines skipped, and the first difference
def compare(reference_path, current_path, from_release):
    reference = TraceReader(reference_path, from_release)
    current = TraceReader(current_path, from_release)
    compared = 0
    while not (reference.ended and current.ended):
        domains = {reference.read(), current.read()} - {None}
        if reference.ended or current.ended:
            domains |= set(reference.queues) | set(current.queues)
        for domain in sorted(domains):
            left = reference.queue(domain)
            right = current.queue(domain)
            while left and right:
                (_, left_line), (number, right_line) = left.popleft(), right.popleft()
                if left_line != right_line:
                    return compared, 0, (number, left_line, right_line)
                compared += 1
            if left and current.ended:
                return compared, 0, (left[0][0], left[0][1], "(end of trace)")
            if right and reference.ended:
                return compared, 0, (right[0][0], "(end of trace)", right[0][1])
    skipped = sum(max(reference.skipped.get(domain, 0), current.skipped.get(domain, 0))
                  for domain in set(reference.skipped) | set(current.skipped))
    return compared, skipped, None


# Both builds of one run. A trace difference is shown even where a bench failed, since it says where the two
# builds parted.
def run_pair(name, plusargs, args):
    with ThreadPoolExecutor(max_workers=2) as pair:
        builds = {label: pair.submit(run_bench, binary, plusargs, os.path.join(args.out, name, label), args.timeout)
                  for label, binary in (("reference", args.reference), ("current", args.current))}
    outcomes = {label: future.result() for label, future in builds.items()}
    verdicts = []
    from_release = random_start(plusargs)
    if outcomes["reference"][1] and outcomes["current"][1]:
        compared, skipped, difference = compare(outcomes["reference"][1], outcomes["current"][1], from_release)
        if difference:
            number, left, right = difference
            verdicts.append(f"FAIL: run {name} differs at line {number}: reference '{left}', current '{right}'")
    verdicts += [f"FAIL: run {name} on the {label} build: {problem}"
                 for label, (problem, _) in outcomes.items() if problem]
    if verdicts:
        return verdicts
    note = f" ({skipped} lines before the first reset release skipped)" if from_release else ""
    return [f"PASS run {name}: {compared} lines equal{note}"]


def run_all(args):
    started = time.monotonic()
    runs = bench_runs(args.design, args.config)
    print(f"reference: {args.reference_name}, current: {args.current_name}")
    print(f"{len(runs)} runs, each on both builds, {args.jobs} at a time")
    if any(random_start(plusargs) for _, plusargs in runs):
        print("Runs from a random start state are compared from the first release of each domain's reset, "
              "because the two builds may start from different states.")

    # Each pair takes two slots, and the longest runs start first
    with ThreadPoolExecutor(max_workers=max(1, args.jobs // 2)) as pool:
        order = sorted(range(len(runs)), key=lambda index: "test=unstored" not in runs[index][0])
        futures = {index: pool.submit(run_pair, runs[index][0], runs[index][1], args) for index in order}
    verdicts = [futures[index].result() for index in range(len(runs))]
    for lines in verdicts:
        print("\n".join(lines))
    failed = sum(not lines[0].startswith("PASS") for lines in verdicts)
    print(f"{len(runs) - failed} of {len(runs)} runs equal, in {time.monotonic() - started:.0f} s")
    print("LOCKSTEP FAIL" if failed or not runs else "LOCKSTEP PASS")
    return 1 if failed or not runs else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources", help="write the source list of one build")
    sources.add_argument("--design", required=True, help="design.json that names the RTL")
    sources.add_argument("--root", default="", help="folder that the RTL's paths are relative to")
    sources.add_argument("--bench-design", default="design.json", help="design.json that names the bench")
    sources.add_argument("--config", default="signoff/hosta_gpe.toml", help="sign-off configuration with the macros")
    sources.add_argument("--out", required=True)
    sources.add_argument("extra", nargs="*", help="more sources, after the bench")

    runs = commands.add_parser("run", help="run the bench on both builds and compare the traces")
    runs.add_argument("--reference", required=True, help="bench built on the reference RTL")
    runs.add_argument("--current", required=True, help="bench built on the current RTL")
    runs.add_argument("--reference-name", default="reference")
    runs.add_argument("--current-name", default="current")
    runs.add_argument("--design", default="design.json")
    runs.add_argument("--config", default="signoff/hosta_gpe.toml")
    runs.add_argument("--out", required=True)
    runs.add_argument("--jobs", type=int, default=4)
    runs.add_argument("--timeout", type=int, default=600, help="seconds for one run of one build")
    args = parser.parse_args()

    if args.command == "sources":
        write_sources(args)
        return 0
    return run_all(args)


if __name__ == "__main__":
    sys.exit(main())
