#!/usr/bin/env python3
"""Run every bench run of a release on its own RTL and on the current RTL, and compare the port and classifier
traces."""
import argparse
import bisect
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


# Column codes of a frame result, four to a column beat (interface specification, Plane and column beats)
FRAME_RESULT = 0
FIRST_COLUMN_BEAT = 9
LAST_COLUMN_BEAT = 24
CODE_BITS = 0x000F000F000F000F
NO_OBSTACLE = 8
UNKNOWN = 9
COLUMNS = 64
WORDS_PER_SWEEP = 128
FAR_SEGMENT = 4


# Points flag of a grid cell from its count, which saturates at 3, and its segment (block specification, Free-space
# classifier). A cell with one point is empty in segments 0 to 3 only, on the reference release and on the current
# RTL alike, so no column may move.
def current_points(count, segment):
    return count >= 2 or (count == 1 and segment >= FAR_SEGMENT)


reference_points = current_points

RULES = {
    "reference": (reference_points, "a cell with one point is empty in segments 0 to 3 only"),
    "current": (current_points, "a cell with one point is empty in segments 0 to 3 only"),
}


# One run of one build, in the folder that holds the release's cases: what went wrong, if anything, both traces
# where there are some, and the log
def run_bench(binary, plusargs, folder, timeout, cases):
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, "ports.trace")
    classifier = os.path.join(folder, "classifier.trace")
    log = os.path.join(folder, "bench.log")
    for path in (trace, classifier):
        if os.path.exists(path):
            os.remove(path)
    command = [binary] + plusargs[:-1] + [f"+trace_file={trace}", f"+classifier_file={classifier}", plusargs[-1]]
    problem = None
    with open(log, "w") as output, open(log + ".err", "w") as errors:
        try:
            result = subprocess.run(command, stdout=output, stderr=errors, timeout=timeout, cwd=cases)
            if result.returncode != 0:
                problem = f"ended with exit code {result.returncode} ({log})"
        except subprocess.TimeoutExpired:
            problem = f"timed out after {timeout} s"
    if not os.path.isfile(trace) or os.path.getsize(trace) == 0:
        return problem or f"no trace in {trace}", None, None, log
    if not os.path.isfile(classifier) or os.path.getsize(classifier) == 0:
        return problem or f"no classifier trace in {classifier}", None, None, log
    return problem, trace, classifier, log


BENCH_COLUMN_ERROR = re.compile(
    r"BENCH ERROR at [0-9.]+ ns: case \S+ packet \d+ \(frame result\) beat (\d+): "
    r"expected tuser 00 tlast ([01]) tdata ([0-9a-f]{16}), got tuser 00 tlast \2 tdata ([0-9a-f]{16})$")


# The bench's verdict. The reference must pass. The current build is held to the reference's expected codes, so it
# may fail, but only on column beats that moved in the traces, in the same order. Returns the problem, if any, and
# the number of beats that the bench reported.
def bench_verdict(log, moved_beats):
    # The simulator's own end report starts with '- ' and follows the bench's verdict
    with open(log, errors="replace") as file:
        printed = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("- ")]
    last = printed[-1] if printed else "nothing"
    if "BENCH error limit reached" in printed:
        return f"the bench stopped at its error limit, so the rest of the run went unchecked ({log})", 0
    if moved_beats is None:
        if last != "BENCH PASS" or "BENCH FAIL" in printed:
            return f"the bench did not end in BENCH PASS but in '{last}' ({log})", 0
        return None, 0

    if last not in ("BENCH PASS", "BENCH FAIL") or printed.count(last) != 1:
        return f"the bench did not end in one verdict but in '{last}' ({log})", 0
    remaining = iter(moved_beats)
    reported = 0
    for line in printed:
        if not line.startswith("BENCH ERROR"):
            continue
        match = BENCH_COLUMN_ERROR.match(line)
        if match is None or not FIRST_COLUMN_BEAT <= int(match.group(1)) <= LAST_COLUMN_BEAT:
            return f"the bench reports an error other than a column beat: '{line}'", 0
        wanted = (int(match.group(1)), int(match.group(3), 16), int(match.group(4), 16))
        if not any((beat.beat, beat.reference, beat.current) == wanted for beat in remaining):
            return f"the bench reports a column beat that moved in no trace line: '{line}'", 0
        reported += 1
    if last == "BENCH FAIL" and reported == 0:
        return f"the bench failed without an error line ({log})", 0
    return None, reported


# The lines of one port trace, by clock domain. From a random start state, each domain's lines are skipped up to
# the first cycle in which its reset, once applied, is released.
class TraceReader:
    def __init__(self, path, from_release):
        self.file = open(path)
        self.from_release = from_release
        self.applied = set()
        self.started = {}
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
        if domain not in self.started:
            if self.from_release:
                level = match.group(2)
                if level == "0":
                    self.applied.add(domain)
                if level != "1" or domain not in self.applied:
                    self.skipped[domain] = self.skipped.get(domain, 0) + 1
                    return domain
            self.started[domain] = int(match.group(1))
        self.queue(domain).append((self.number, line, match))
        return domain


# Trace lines of each clock domain. Groups: cycle, rst_n, tvalid, tdata, tuser, tlast, tready.
CORE_LINE = re.compile(r"core (\d+) rst_n ([01]) tvalid (0|1 tdata ([0-9a-f]{16}) tuser ([01]{2}) tlast ([01])) "
                       r"tready ([01])$")
DISP_LINE = re.compile(r"disp (\d+) rst_n ([01]) tready ([01])$")


def parse(line):
    return CORE_LINE.match(line) or DISP_LINE.match(line)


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


# A column beat of a frame result, taken at the port, with its data on both builds
ColumnBeat = collections.namedtuple("ColumnBeat", "number cycle beat reference current")


def codes(data):
    return [(data >> (16 * i)) & 0xF for i in range(4)]


# Two trace lines of one cycle may differ only in the column codes of a frame result's column beat
def codes_alone_differ(reference, current, beat):
    if current.re is not CORE_LINE or beat is None or not FIRST_COLUMN_BEAT <= beat <= LAST_COLUMN_BEAT:
        return False
    if any(reference.group(g) != current.group(g) for g in (1, 2, 5, 6, 7)) or current.group(4) is None:
        return False
    return not (int(reference.group(4), 16) ^ int(current.group(4), 16)) & ~CODE_BITS


# What a port comparison found: lines compared and skipped, every frame result's column beats, and the cycle from
# which the core domain was compared
class Tally:
    def __init__(self):
        self.compared = 0
        self.skipped = 0
        self.column_beats = []
        self.core_start = 0


# Compares the two port traces domain by domain, up to the first difference other than column codes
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
                if left_line != right_line and not codes_alone_differ(left_match, right_match, beat):
                    return tally, (number, left_line, right_line, "")
                if beat is not None and FIRST_COLUMN_BEAT <= beat <= LAST_COLUMN_BEAT and left_match.group(7) == "1":
                    tally.column_beats.append(ColumnBeat(number, int(left_match.group(1)), beat,
                                                         int(left_match.group(4), 16), int(right_match.group(4), 16)))
            if left and current.ended:
                return tally, (left[0][0], left[0][1], "(end of trace)", "")
            if right and reference.ended:
                return tally, (right[0][0], "(end of trace)", right[0][1], "")
    tally.skipped = sum(max(reference.skipped.get(domain, 0), current.skipped.get(domain, 0))
                        for domain in set(reference.skipped) | set(current.skipped))
    tally.core_start = max(reference.started.get("core", 0), current.started.get("core", 0))
    return tally, None


# Classifier trace lines: a reset's first cycle, a sweep's start, one word of four cells, and the sweep's codes
RESET_LINE = re.compile(r"(reset|start) (\d+)$")
CELLS_LINE = re.compile(r"cells (\d+) seg ([0-7]) group (1[0-5]|\d) usable ([01]) counts ([0-3]{4}) points ([01]{4}) "
                        r"obstacle ([01]{4})$")
DONE_LINE = re.compile(r"done (\d+) columns ([0-9a-f]{64})$")

Cells = collections.namedtuple("Cells", "cycle segment group usable counts points obstacle")


class Sweep:
    def __init__(self, start):
        self.start = start
        self.words = []
        self.done = None
        self.columns = None


# One classifier trace: its lines with the points flags and codes masked, which both builds must share, and its
# finished sweeps. Lines before the core domain's first compared cycle are left out.
def read_classifier(path, from_cycle):
    masked = []
    sweeps = []
    sweep = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            match = RESET_LINE.match(line) or CELLS_LINE.match(line) or DONE_LINE.match(line)
            if match is None:
                return masked, sweeps, f"line {number} cannot be read ('{line}')"
            cycle = int(match.group(2) if match.re is RESET_LINE else match.group(1))
            if cycle < from_cycle:
                continue
            if match.re is RESET_LINE:
                masked.append((number, line))
                if match.group(1) == "reset":
                    sweep = None
                elif sweep is not None:
                    return masked, sweeps, f"line {number}, a sweep starts before the one from cycle {sweep.start} ends"
                else:
                    sweep = Sweep(cycle)
                continue
            if sweep is None:
                return masked, sweeps, f"line {number} lies outside a sweep ('{line}')"
            if match.re is CELLS_LINE:
                masked.append((number, line.split(" points ")[0] + " obstacle " + match.group(7)))
                sweep.words.append(Cells(cycle, int(match.group(2)), int(match.group(3)), match.group(4) == "1",
                                         [int(digit) for digit in match.group(5)],
                                         [digit == "1" for digit in match.group(6)],
                                         [digit == "1" for digit in match.group(7)]))
                continue
            masked.append((number, f"done {cycle}"))
            if len(sweep.words) != WORDS_PER_SWEEP:
                words = len(sweep.words)
                return masked, sweeps, f"line {number}, the sweep from cycle {sweep.start} ends after {words} words"
            digits = match.group(2)
            sweep.done = cycle
            sweep.columns = [int(digits[COLUMNS - 1 - column], 16) for column in range(COLUMNS)]
            sweeps.append(sweep)
            sweep = None
    return masked, sweeps, None


# Column codes of one sweep under a points rule, as the classifier settles them in read order, with the cell that
# settled each column (segment and count), or None where none did
def classify(sweep, points):
    columns = [NO_OBSTACLE] * COLUMNS
    deciding = [None] * COLUMNS
    for word in sweep.words:
        for i in range(4):
            column = 4 * word.group + i
            if columns[column] != NO_OBSTACLE or not points(word.counts[i], word.segment):
                continue
            if not word.usable:
                columns[column] = UNKNOWN
            elif word.obstacle[i]:
                columns[column] = word.segment
            else:
                continue
            deciding[column] = (word.segment, word.counts[i])
    return columns, deciding


# Each build's classifier against its own rule: every points flag, and the codes of every finished sweep
def check_rule(sweeps, label):
    points, text = RULES[label]
    for sweep in sweeps:
        for word in sweep.words:
            for i in range(4):
                wanted = points(word.counts[i], word.segment)
                if word.points[i] != wanted:
                    return (f"the {label} build's classifier flags the cell of column {4 * word.group + i} in "
                            f"segment {word.segment}, count {word.counts[i]}, as "
                            f"{'holding points' if word.points[i] else 'empty'} at cycle {word.cycle}, against its "
                            f"rule ({text})")
        columns, _ = classify(sweep, points)
        for column in range(COLUMNS):
            if sweep.columns[column] != columns[column]:
                return (f"the {label} build's sweep that ended at cycle {sweep.done} gives column {column} code "
                        f"{sweep.columns[column]}, but its cells give {columns[column]} under its rule ({text})")
    return None


# What the column check found: frame results checked, and the columns that moved, counted by their move
class Columns:
    def __init__(self):
        self.frames = set()
        self.moves = collections.Counter()


# Every column beat of every frame result against the sweep that it was sent from, the last one to finish before
# it. On each build its codes must be those that the sweep's cells give under that build's rule, and each column
# that moved must be settled, under the current rule, by a cell in segments 4 to 7 that holds exactly one point.
# The last test follows from the first two, but it is the allowance itself, so we make it directly.
def check_columns(column_beats, reference_sweeps, current_sweeps):
    found = Columns()
    done = [sweep.done for sweep in reference_sweeps]
    outcomes = {}
    for beat in column_beats:
        index = bisect.bisect_left(done, beat.cycle) - 1
        if index < 0:
            return found, f"the column beat at line {beat.number} follows no finished sweep"
        found.frames.add(index)
        if index not in outcomes:
            outcomes[index] = (classify(reference_sweeps[index], reference_points)[0],
                               classify(current_sweeps[index], current_points))
        reference_columns, (current_columns, deciding) = outcomes[index]
        for i, (reference_code, current_code) in enumerate(zip(codes(beat.reference), codes(beat.current))):
            column = 4 * (beat.beat - FIRST_COLUMN_BEAT) + i
            where = f"column {column} of the frame result at line {beat.number} (sweep ended at cycle {done[index]})"
            if reference_code != reference_columns[column]:
                return found, (f"{where} reads {reference_code} on the reference, but its cells give "
                               f"{reference_columns[column]} under the reference's rule ({RULES['reference'][1]})")
            if current_code != current_columns[column]:
                return found, (f"{where} reads {current_code} on the current build and {reference_code} on the "
                               f"reference, but its cells give {current_columns[column]} under the current rule "
                               f"({RULES['current'][1]})")
            if reference_code == current_code:
                continue
            segment, count = deciding[column] if deciding[column] else (None, None)
            if segment is None or segment < FAR_SEGMENT or count != 1:
                settled = f"segment {segment} with count {count}" if segment is not None else "no cell"
                return found, (f"{where} moved from {reference_code} to {current_code}, settled by {settled}, not "
                               f"by a far cell with one point")
            found.moves[(reference_code, current_code)] += 1
    return found, None


def describe_moves(moves):
    return ", ".join(f"{before} to {after}: {count}" for (before, after), count in sorted(moves.items()))


# Both builds of one run. A trace difference is shown even where a bench failed, since it says where the two
# builds parted.
def run_pair(name, plusargs, args):
    with ThreadPoolExecutor(max_workers=2) as pair:
        builds = {label: pair.submit(run_bench, binary, plusargs, os.path.join(args.out, name, label), args.timeout,
                                     args.cases)
                  for label, binary in (("reference", args.reference), ("current", args.current))}
    outcomes = {label: future.result() for label, future in builds.items()}
    verdicts = []
    from_release = random_start(plusargs)
    tally = Tally()
    found = None
    if all(outcomes[label][1] for label in outcomes):
        tally, difference = compare(outcomes["reference"][1], outcomes["current"][1], from_release)
        if difference:
            number, left, right, reason = difference
            where = f"line {number}, {reason}" if reason else f"line {number}"
            verdicts.append(f"FAIL: run {name} differs at {where}: reference '{left}', current '{right}'")
        else:
            found, problems = check_classifier(outcomes, tally, from_release)
            verdicts += [f"FAIL: run {name}: {problem}" for problem in problems]

    # The current build's bench is held to the reference's codes, so it may report the beats that moved, in order
    moved = [beat for beat in tally.column_beats if beat.reference != beat.current]
    reported = 0
    for label in ("reference", "current"):
        problem, _, _, log = outcomes[label]
        if problem is None:
            problem, reported_here = bench_verdict(log, moved if label == "current" else None)
            reported += reported_here
        if problem:
            verdicts.append(f"FAIL: run {name} on the {label} build: {problem}")
    if verdicts:
        return verdicts, 0

    note = f" ({tally.skipped} lines before the first reset release skipped)" if from_release else ""
    head = (f"PASS run {name}: {tally.compared} lines compared{note}, {len(found.frames)} frame results held to both "
            f"rules")
    columns = sum(found.moves.values())
    if columns == 0:
        return [f"{head}, no column differs"], 0
    return [f"{head}, {columns} columns differ, each settled by a far cell with one point "
            f"({describe_moves(found.moves)}), and the current build's bench reports {reported} of their "
            f"{len(moved)} beats"], columns


# The classifier traces of both builds: equal but for points flags and codes, each build true to its rule, and every
# moved column explained. Each of the last two reports its first problem.
def check_classifier(outcomes, tally, from_release):
    from_cycle = tally.core_start if from_release else 0
    traces = {}
    for label in ("reference", "current"):
        masked, sweeps, problem = read_classifier(outcomes[label][2], from_cycle)
        if problem:
            return None, [f"the {label} build's classifier trace, {problem}"]
        traces[label] = (masked, sweeps)
    for (number, left), (_, right) in zip(traces["reference"][0], traces["current"][0]):
        if left != right:
            return None, [f"the classifier traces differ at line {number}: reference '{left}', current '{right}'"]
    if len(traces["reference"][0]) != len(traces["current"][0]):
        return None, [f"the classifier traces differ in length: {len(traces['reference'][0])} lines on the "
                      f"reference, {len(traces['current'][0])} on the current build"]
    problems = [check_rule(traces[label][1], label) for label in ("reference", "current")]
    found, problem = check_columns(tally.column_beats, traces["reference"][1], traces["current"][1])
    problems = [problem for problem in problems + [problem] if problem]
    return (None if problems else found), problems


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
    where = " of the runs that pass" if failed else ""
    print(f"{len(runs) - failed} of {len(runs)} runs pass, {columns} columns differ in all{where}, each settled by a "
          f"far cell with one point, in {time.monotonic() - started:.0f} s")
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
