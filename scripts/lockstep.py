#!/usr/bin/env python3
"""Run every bench run of a release on its own RTL and on the current RTL, and compare the port traces."""
import argparse
import collections
import json
import os
import re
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
    lines += [os.path.join(args.bench_root, path) for path in bench["files"]] + args.extra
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


# One run of one build, in the folder that holds the release's cases: what went wrong, if anything, the trace where
# there is one, and the log
def run_bench(binary, plusargs, folder, timeout, cases):
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, "ports.trace")
    log = os.path.join(folder, "bench.log")
    if os.path.exists(trace):
        os.remove(trace)
    command = [binary] + plusargs[:-1] + [f"+trace_file={trace}", plusargs[-1]]
    problem = None
    with open(log, "w") as output, open(log + ".err", "w") as errors:
        try:
            result = subprocess.run(command, stdout=output, stderr=errors, timeout=timeout, cwd=cases)
            if result.returncode != 0:
                problem = f"ended with exit code {result.returncode} ({log})"
        except subprocess.TimeoutExpired:
            problem = f"timed out after {timeout} s"
    if not os.path.isfile(trace) or os.path.getsize(trace) == 0:
        return problem or f"no trace in {trace}", None, log
    return problem, trace, log


# The bench's verdict: its last line must be BENCH PASS, with no BENCH FAIL before it
def bench_verdict(log):
    # The simulator's own end report starts with '- ' and follows the bench's verdict
    with open(log, errors="replace") as file:
        printed = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("- ")]
    last = printed[-1] if printed else "nothing"
    if "BENCH error limit reached" in printed:
        return f"the bench stopped at its error limit, so the rest of the run went unchecked ({log})"
    if last != "BENCH PASS" or "BENCH FAIL" in printed:
        return f"the bench did not end in BENCH PASS but in '{last}' ({log})"
    return None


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
        self.unreadable = None

    def queue(self, domain):
        return self.queues.setdefault(domain, collections.deque())

    def read(self):
        line = self.file.readline()
        if not line:
            self.ended = True
            return None
        self.number += 1
        line = line.rstrip("\n")
        if parse(line) is None:
            self.unreadable = (self.number, line)
            self.ended = True
            return None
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


# Trace lines of each clock domain
CORE_LINE = re.compile(r"core (\d+) rst_n ([01]) tvalid (0|1 tdata ([0-9a-f]{16}) tuser ([01]{2}) tlast ([01])) "
                       r"tready ([01])$")
DISP_LINE = re.compile(r"disp (\d+) rst_n ([01]) tready ([01])$")


def parse(line):
    return CORE_LINE.match(line) or DISP_LINE.match(line)


# What a comparison found: lines compared, and lines skipped before the first reset release
class Tally:
    def __init__(self):
        self.compared = 0
        self.skipped = 0


# Compares the two traces domain by domain, up to the first line that differs
def compare(reference_path, current_path, from_release):
    reference = TraceReader(reference_path, from_release)
    current = TraceReader(current_path, from_release)
    tally = Tally()
    while not (reference.ended and current.ended):
        domains = {reference.read(), current.read()} - {None}
        if reference.unreadable:
            number, line = reference.unreadable
            return tally, (number, line, "", "the reference's line cannot be read")
        if current.unreadable:
            number, line = current.unreadable
            return tally, (number, "", line, "the current build's line cannot be read")
        if reference.ended or current.ended:
            domains |= set(reference.queues) | set(current.queues)
        for domain in sorted(domains):
            left = reference.queue(domain)
            right = current.queue(domain)
            while left and right:
                (_, left_line), (number, right_line) = left.popleft(), right.popleft()
                tally.compared += 1
                if left_line != right_line:
                    return tally, (number, left_line, right_line, "")
            if left and current.ended:
                return tally, (left[0][0], left[0][1], "(end of trace)", "")
            if right and reference.ended:
                return tally, (right[0][0], "(end of trace)", right[0][1], "")
    tally.skipped = sum(max(reference.skipped.get(domain, 0), current.skipped.get(domain, 0))
                        for domain in set(reference.skipped) | set(current.skipped))
    return tally, None


# Both builds of one run. A trace difference is shown even where a bench failed, since it says where the two
# builds parted.
def run_pair(name, plusargs, args):
    with ThreadPoolExecutor(max_workers=2) as pair:
        builds = {label: pair.submit(run_bench, binary, plusargs, os.path.join(args.out, name, label), args.timeout,
                                     args.cases)
                  for label, binary in (("reference", args.reference), ("current", args.current))}
    outcomes = {label: future.result() for label, future in builds.items()}
    verdicts = []
    tally = Tally()
    if outcomes["reference"][1] and outcomes["current"][1]:
        tally, difference = compare(outcomes["reference"][1], outcomes["current"][1], random_start(plusargs))
        if difference:
            number, left, right, reason = difference
            where = f"line {number}, {reason}" if reason else f"line {number}"
            verdicts.append(f"FAIL: run {name} differs at {where}: reference '{left}', current '{right}'")

    for label in ("reference", "current"):
        problem, _, log = outcomes[label]
        if problem is None:
            problem = bench_verdict(log)
        if problem:
            verdicts.append(f"FAIL: run {name} on the {label} build: {problem}")
    if verdicts:
        return verdicts

    note = f" ({tally.skipped} lines before the first reset release skipped)" if random_start(plusargs) else ""
    return [f"PASS run {name}: {tally.compared} lines equal{note}"]


def run_all(args):
    started = time.monotonic()
    args.reference, args.current, args.out = map(os.path.abspath, (args.reference, args.current, args.out))
    runs = bench_runs(args.design, args.config)
    print(f"reference: {args.reference_name}, current: {args.current_name}, both on the reference's bench and cases")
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
    print(f"{len(runs) - failed} of {len(runs)} runs pass, in {time.monotonic() - started:.0f} s")
    print("LOCKSTEP FAIL" if failed or not runs else "LOCKSTEP PASS")
    return 1 if failed or not runs else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources", help="write the source list of one build")
    sources.add_argument("--design", required=True, help="design.json that names the RTL")
    sources.add_argument("--root", default="", help="folder that the RTL's paths are relative to")
    sources.add_argument("--bench-design", default="design.json", help="design.json that names the bench")
    sources.add_argument("--bench-root", default="", help="folder that the bench's paths are relative to")
    sources.add_argument("--config", default="signoff/hosta_gpe.toml", help="sign-off configuration with the macros")
    sources.add_argument("--out", required=True)
    sources.add_argument("extra", nargs="*", help="more sources, after the bench")

    runs = commands.add_parser("run", help="run the bench on both builds and compare the traces")
    runs.add_argument("--reference", required=True, help="bench built on the reference RTL")
    runs.add_argument("--current", required=True, help="bench built on the current RTL")
    runs.add_argument("--reference-name", default="reference")
    runs.add_argument("--current-name", default="current")
    runs.add_argument("--design", default="design.json", help="design.json that lists the bench runs")
    runs.add_argument("--config", default="signoff/hosta_gpe.toml", help="configuration with the extra bench runs")
    runs.add_argument("--cases", default=".", help="folder that holds tests/cases, in which the runs start")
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
