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


# Column codes of a frame result, four to a column beat (block interface, Plane and column beats)
FRAME_RESULT = 0
FIRST_COLUMN_BEAT = 9
LAST_COLUMN_BEAT = 24
CODE_BITS = 0x000F000F000F000F
NO_OBSTACLE = 8
UNKNOWN = 9


# Release 3.2 counts a cell with one point as empty. A column can then only lose its obstacle to a farther segment
# or to none, and an unknown column can only become none.
def rule_allows(reference, current):
    if reference == current:
        return True
    if reference < NO_OBSTACLE:
        return reference < current <= NO_OBSTACLE
    return reference == UNKNOWN and current == NO_OBSTACLE


# The columns of one column beat that moved, as (column, reference code, current code), and why the move breaks the
# rule, if it does
def column_changes(beat, reference_data, current_data):
    if (reference_data ^ current_data) & ~CODE_BITS:
        return [], "bits outside the column codes differ"
    changes = []
    for i in range(4):
        reference_code = (reference_data >> (16 * i)) & 0xF
        current_code = (current_data >> (16 * i)) & 0xF
        if reference_code != current_code:
            changes.append((4 * (beat - FIRST_COLUMN_BEAT) + i, reference_code, current_code))
    for column, reference_code, current_code in changes:
        if not rule_allows(reference_code, current_code):
            return changes, (f"column {column} moved from code {reference_code} to {current_code}, "
                             "which the one-point rule does not allow")
    return changes, None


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


BENCH_COLUMN_ERROR = re.compile(
    r"BENCH ERROR at [0-9.]+ ns: case \S+ packet \d+ \(frame result\) beat (\d+): "
    r"expected tuser 00 tlast ([01]) tdata ([0-9a-f]{16}), got tuser 00 tlast \2 tdata ([0-9a-f]{16})$")


# The bench's verdict. The reference must pass. The current build may fail only on column codes that the rule
# explains, and then the count of such beats is returned.
def bench_verdict(log, column_errors_allowed):
    # The simulator's own end report starts with '- ' and follows the bench's verdict
    with open(log, errors="replace") as file:
        printed = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("- ")]
    last = printed[-1] if printed else "nothing"
    if "BENCH error limit reached" in printed:
        return f"the bench stopped at its error limit, so the rest of the run went unchecked ({log})", 0
    if not column_errors_allowed:
        if last != "BENCH PASS" or "BENCH FAIL" in printed:
            return f"the bench did not end in BENCH PASS but in '{last}' ({log})", 0
        return None, 0

    if last not in ("BENCH PASS", "BENCH FAIL") or printed.count(last) != 1:
        return f"the bench did not end in one verdict but in '{last}' ({log})", 0
    reported = 0
    for line in printed:
        if not line.startswith("BENCH ERROR"):
            continue
        match = BENCH_COLUMN_ERROR.match(line)
        beat = int(match.group(1)) if match else -1
        if not FIRST_COLUMN_BEAT <= beat <= LAST_COLUMN_BEAT:
            return f"the bench reports an error other than a column code: '{line}'", 0
        _, reason = column_changes(beat, int(match.group(3), 16), int(match.group(4), 16))
        if reason:
            return f"the bench reports a column beat in which {reason}: '{line}'", 0
        reported += 1
    if last == "BENCH FAIL" and reported == 0:
        return f"the bench failed without an error line ({log})", 0
    return None, reported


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
        match = parse(line)
        if match is None:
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
        self.queue(domain).append((self.number, line, match))
        return domain


# Groups: cycle, rst_n, tvalid, tdata, tuser, tlast, tready
CORE_LINE = re.compile(r"core (\d+) rst_n ([01]) tvalid (0|1 tdata ([0-9a-f]{16}) tuser ([01]{2}) tlast ([01])) "
                       r"tready ([01])$")
DISP_LINE = re.compile(r"disp (\d+) rst_n ([01]) tready ([01])$")


# Place of each result beat in its packet, followed on the reference trace
class ResultPackets:
    def __init__(self):
        self.kind = None
        self.position = 0

    # The beat number that a line shows within a frame result, or None outside one. A beat that moves advances
    # the packet.
    def step(self, match):
        if match.group(4) is None:
            return None
        status = match.group(5) == "11"
        kind = int(match.group(4), 16) & 3 if status else self.kind
        beat = 0 if status else self.position + 1
        if match.group(7) == "1":
            self.kind, self.position = kind, beat
            if match.group(6) == "1":
                self.kind = None
        return beat if kind == FRAME_RESULT else None


# Why two trace lines of one cycle differ, unless the rule explains it: only the tdata of a frame result's column
# beat may differ
def line_difference(reference, current, beat):
    if current.re is not CORE_LINE or beat is None or not FIRST_COLUMN_BEAT <= beat <= LAST_COLUMN_BEAT:
        return [], ""
    if any(reference.group(g) != current.group(g) for g in (1, 2, 5, 6, 7)) or current.group(4) is None:
        return [], ""
    return column_changes(beat, int(reference.group(4), 16), int(current.group(4), 16))


def parse(line):
    return CORE_LINE.match(line) or DISP_LINE.match(line)


# What a comparison found: lines compared and skipped, lines that differ, and of those the column beats that moved
# and their columns that differ
class Tally:
    def __init__(self):
        self.compared = 0
        self.skipped = 0
        self.differing = 0
        self.beats = 0
        self.columns = 0


# Compares the two traces domain by domain, up to the first difference that the rule does not explain
def compare(reference_path, current_path, from_release):
    reference = TraceReader(reference_path, from_release)
    current = TraceReader(current_path, from_release)
    packets = ResultPackets()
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
                (_, left_line, left_match), (number, right_line, right_match) = left.popleft(), right.popleft()
                beat = packets.step(left_match) if left_match.re is CORE_LINE else None
                tally.compared += 1
                if left_line == right_line:
                    continue
                changes, reason = line_difference(left_match, right_match, beat)
                if reason is not None:
                    return tally, (number, left_line, right_line, reason)
                tally.differing += 1
                if left_match.group(7) == "1":
                    tally.beats += 1
                    tally.columns += len(changes)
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

    reported = 0
    for label, column_errors_allowed in (("reference", False), ("current", True)):
        problem, _, log = outcomes[label]
        if problem is None:
            problem, reported_here = bench_verdict(log, column_errors_allowed)
            reported += reported_here
        if problem:
            verdicts.append(f"FAIL: run {name} on the {label} build: {problem}")
    if verdicts:
        return verdicts, 0

    note = f" ({tally.skipped} lines before the first reset release skipped)" if random_start(plusargs) else ""
    if tally.differing == 0:
        return [f"PASS run {name}: {tally.compared} lines equal{note}, no column differs"], 0
    return [f"PASS run {name}: {tally.compared} lines compared{note}, {tally.columns} columns differ in "
            f"{tally.beats} column beats, each as the one-point rule allows, and the current build's bench "
            f"reports {reported} such beats"], tally.columns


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
    for lines, _ in verdicts:
        print("\n".join(lines))
    failed = sum(not lines[0].startswith("PASS") for lines, _ in verdicts)
    columns = sum(count for _, count in verdicts)
    print(f"{len(runs) - failed} of {len(runs)} runs pass, {columns} columns differ in all, "
          f"in {time.monotonic() - started:.0f} s")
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
