#!/usr/bin/env python3
"""Hold-buffer table of a routed stage, and the check of its count against a limit."""

import argparse
import collections
import os
import re
import sys


class CheckError(Exception):
    pass


# Rows of the class table
CLASSES = [
    ("scan", "scan hop (QN to SI)"),
    ("scan_gates", "scan hop, of them between different gates"),
    ("functional_gates", "functional, between different gated trees"),
    ("functional_mixed", "functional, between gated and ungated"),
    ("sram_in", "into an SRAM"),
    ("sram_out", "out of an SRAM"),
    ("other", "other: ports, paths in one tree"),
]
# A buffer in front of ends of several classes counts with the class of most ends. On a tie it counts with a path
# into or out of an SRAM or a functional path before a scan hop, since a new scan order would not remove it.
TIE_ORDER = ["sram_in", "sram_out", "functional_gates", "functional_mixed", "scan", "other"]
INSERTED = [
    ("cts", "inserted after the clock tree"),
    ("grt", "inserted at global route"),
    ("late", "inserted after global route"),
]
RELATIONS = ["one tree or one gate", "different gates", "gated and ungated", "clk_disp"]
CORNERS = ["SS", "FF"]

SECTIONS = {
    "Hold buffers by path class": 1,
    "Hold buffer area": 2,
    "Scan hops by clock relation": 4,
    "SRAM clock pins against the registers": 4,
}


def read_table(path, columns, types):
    """Rows of a tab-separated table whose header is exactly the columns given."""
    if not os.path.isfile(path):
        raise CheckError(f"no table {path}")
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CheckError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path} line {number}: {len(fields)} fields, not {len(columns)}")
        row = {}
        for column, kind, field in zip(columns, types, fields):
            if kind is float:
                try:
                    row[column] = float(field)
                except ValueError:
                    raise CheckError(f"{path} line {number}: {column} '{field}' is no number") from None
            elif kind == "figure":
                if field != "-" and not re.fullmatch(r"[+-]?\d+(\.\d+)?", field):
                    raise CheckError(f"{path} line {number}: {column} '{field}' is no number")
                row[column] = field
            elif kind is int:
                if not field.isdigit():
                    raise CheckError(f"{path} line {number}: {column} '{field}' is no count")
                row[column] = int(field)
            else:
                if not field:
                    raise CheckError(f"{path} line {number}: {column} is empty")
                row[column] = field
        rows.append(row)
    return rows


def read_buffers(folder, stage):
    return read_table(os.path.join(folder, f"buffers_{stage}.tsv"), ["buffer", "master", "area_um2", "head", "ends"],
                      [str, str, float, str, str])


def read_clocks(folder, corner):
    rows = read_table(os.path.join(folder, f"clocks_{corner}.tsv"), ["pin", "kind", "source", "root", "arrival_ps"],
                      [str, str, str, str, float])
    for row in rows:
        if row["kind"] not in ("register", "gate", "sram"):
            raise CheckError(f"clocks_{corner}.tsv: pin {row['pin']} of unknown kind {row['kind']}")
    return rows


def instance(pin):
    """Instance of a pin, or None for a port."""
    return pin.rsplit("/", 1)[0] if "/" in pin else None


class Clocks:
    """Clock source (nearest gate or port) and root clock of every register, gate and SRAM."""

    def __init__(self, rows):
        self.source = {}
        self.root = {}
        self.kind = {}
        for row in rows:
            name = instance(row["pin"])
            self.source.setdefault(name, row["source"])
            self.root.setdefault(name, row["root"])
            self.kind[name] = row["kind"]

    def known(self, name):
        return name in self.source

    def relation(self, launch, capture):
        for name in (launch, capture):
            if not self.known(name):
                raise CheckError(f"{name} is no register, gate or SRAM of the clock table")
        if "clk_disp" in (self.root[launch], self.root[capture]):
            return "clk_disp"
        gated = [not self.source[name].startswith("port:") for name in (launch, capture)]
        if gated[0] and gated[1]:
            return "one tree or one gate" if self.source[launch] == self.source[capture] else "different gates"
        if gated[0] or gated[1]:
            return "gated and ungated"
        return "one tree or one gate"


def end_class(row, clocks):
    """Class of the worst hold path into a pin, with the clock relation of its start and end."""
    if row["endpoint"] == "-":
        return ("other", "untimed")
    start, end = instance(row["startpoint"]), instance(row["endpoint"])
    if end is not None and clocks.kind.get(end) == "sram":
        return ("sram_in", "")
    if start is not None and clocks.kind.get(start) == "sram":
        return ("sram_out", "")
    if start is None or end is None:
        return ("other", "port")
    relation = clocks.relation(start, end)
    if row["endpoint"].endswith("/SI"):
        return ("scan", relation)
    if relation == "different gates":
        return ("functional_gates", relation)
    if relation == "gated and ungated":
        return ("functional_mixed", relation)
    return ("other", relation)


def class_rows(buffers, ends, clocks, earlier):
    counts = collections.Counter()
    mixed = 0
    order = {key: index for index, key in enumerate(TIE_ORDER)}
    end_classes = {row["pin"]: end_class(row, clocks) for row in ends}
    for buffer in buffers:
        classes = collections.Counter()
        for pin in buffer["ends"].split(","):
            if pin not in end_classes:
                raise CheckError(f"no hold path for {pin}, an end of {buffer['buffer']}")
            classes[end_classes[pin]] += 1
        if len(classes) > 1:
            mixed += 1
        kind, relation = max(classes, key=lambda item: (classes[item], -order[item[0]], item[1]))
        counts[kind] += 1
        if kind == "scan" and relation == "different gates":
            counts["scan_gates"] += 1

    after_tree, at_global_route = earlier
    inserted = collections.Counter()
    for buffer in buffers:
        if buffer["buffer"] in after_tree:
            inserted["cts"] += 1
        elif buffer["buffer"] in at_global_route:
            inserted["grt"] += 1
        else:
            inserted["late"] += 1

    rows = [(label, counts[key]) for key, label in CLASSES]
    rows.append(("total", len(buffers)))
    rows += [(label, inserted[key]) for key, label in INSERTED]
    rows.append(("in front of ends of more than one class", mixed))
    return rows


def area_rows(buffers):
    count = collections.Counter()
    area = collections.Counter()
    for buffer in buffers:
        count[buffer["master"]] += 1
        area[buffer["master"]] += buffer["area_um2"]
    rows = [(master, count[master], f"{area[master]:.2f}") for master in sorted(count)]
    rows.append(("total", len(buffers), f"{sum(area.values()):.2f}"))
    return rows


def hop_rows(hops, clocks):
    if not hops:
        raise CheckError("no scan hop in the routed netlist")
    count = collections.Counter()
    buffered = collections.Counter()
    holds = collections.Counter()
    for hop in hops:
        relation = clocks.relation(hop["launch"], hop["capture"])
        count[relation] += 1
        holds[relation] += hop["hold_buffers"]
        if hop["hold_buffers"]:
            buffered[relation] += 1
    rows = []
    for relation in RELATIONS + ["total"]:
        if relation == "total":
            hops_of, buffered_of, holds_of = len(hops), sum(buffered.values()), sum(holds.values())
        else:
            hops_of, buffered_of, holds_of = count[relation], buffered[relation], holds[relation]
        share = f"{100.0 * buffered_of / hops_of:.1f}%" if hops_of else "-"
        rows.append((relation, hops_of, buffered_of, share, holds_of))
    return rows


def sram_rows(clocks_by_corner):
    arrivals = {}
    ranges = {}
    for corner, rows in clocks_by_corner.items():
        srams = [row for row in rows if row["kind"] == "sram"]
        if not srams:
            raise CheckError(f"no SRAM clock pin at {corner}")
        roots = {row["root"] for row in srams}
        registers = [row["arrival_ps"] for row in rows if row["kind"] == "register" and row["root"] in roots]
        if not registers:
            raise CheckError(f"no register on the SRAMs' clock at {corner}")
        ranges[corner] = (min(registers), max(registers))
        for row in srams:
            arrivals.setdefault(row["pin"], {})[corner] = row["arrival_ps"]
    result = []
    for pin in sorted(arrivals):
        if set(arrivals[pin]) != set(CORNERS):
            raise CheckError(f"SRAM clock pin {pin} is not timed at both corners")
        fields = [pin]
        for corner in CORNERS:
            arrival = arrivals[pin][corner]
            fields += [f"{arrival:.1f}", f"{arrival - ranges[corner][1]:+.1f}"]
        result.append(tuple(fields))
    for index, label in enumerate(("registers, earliest", "registers, latest")):
        fields = [label]
        for corner in CORNERS:
            fields += [f"{ranges[corner][index]:.1f}", "-"]
        result.append(tuple(fields))
    return result


def format_section(title, header, rows, width):
    lines = [title]
    lines.append("  " + header[0].ljust(width) + "".join(f"{column:>10s}" for column in header[1:]))
    for row in rows:
        lines.append("  " + str(row[0]).ljust(width) + "".join(f"{str(field):>10s}" for field in row[1:]))
    return lines


def make_table(arguments):
    folder = arguments.data
    buffers = read_buffers(folder, arguments.stage)
    earlier = [{row["buffer"] for row in read_buffers(folder, stage)} for stage in arguments.earlier]
    ends = read_table(os.path.join(folder, "ends.tsv"), ["pin", "endpoint", "startpoint", "slack_ps"],
                      [str, str, str, "figure"])
    hops = read_table(os.path.join(folder, "hops.tsv"), ["capture", "launch", "hold_buffers", "other_buffers"],
                      [str, str, int, int])
    clocks_by_corner = {corner: read_clocks(folder, corner) for corner in CORNERS}
    clocks = Clocks(clocks_by_corner["FF"])

    lines = [f"Hold buffers of {arguments.stage}, with the hold paths at FF on {arguments.spef} and the functional",
             "constraints, scan_en left free. Clock arrivals are rising and late, without derates, in ps. Late is the",
             "time after the latest register on the same clock.", ""]
    lines += format_section("Hold buffers by path class", ["class", "buffers"],
                            class_rows(buffers, ends, clocks, earlier), 44)
    lines.append("")
    lines += format_section("Hold buffer area", ["master", "buffers", "um2"], area_rows(buffers), 44)
    lines.append("")
    lines += format_section("Scan hops by clock relation", ["relation", "hops", "buffered", "share", "buffers"],
                            hop_rows(hops, clocks), 44)
    lines.append("")
    lines += format_section("SRAM clock pins against the registers",
                            ["clock pin", "SS", "SS late", "FF", "FF late"],
                            sram_rows(clocks_by_corner), 44)
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as out:
        out.write(text)
    print(text, end="")


def read_total(path):
    """Hold-buffer total of a table file, after every section is found with rows of the right shape."""
    if not os.path.isfile(path):
        raise CheckError(f"no table {path}")
    with open(path) as source:
        lines = source.read().splitlines()
    found = {}
    section = None
    header = False
    for number, line in enumerate(lines, start=1):
        if not line.strip():
            continue
        if line in SECTIONS:
            section = line
            found[section] = []
            header = True
            continue
        if section is None:
            continue
        if not line.startswith("  "):
            raise CheckError(f"{path} line {number}: '{line}' is no section and no row")
        if header:
            header = False
            continue
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) != SECTIONS[section] + 1:
            raise CheckError(f"{path} line {number}: {len(fields)} fields in '{line.strip()}'")
        for field in fields[1:]:
            if not re.fullmatch(r"[+-]?\d+(\.\d+)?%?|-", field):
                raise CheckError(f"{path} line {number}: '{field}' is no figure")
        found[section].append(fields)
    for section in SECTIONS:
        if section not in found:
            raise CheckError(f"{path}: no section '{section}'")
    for section, rows in found.items():
        if len(rows) < 2:
            raise CheckError(f"{path}: section '{section}' has no rows")
    totals = [row for row in found["Hold buffers by path class"] if row[0] == "total"]
    if len(totals) != 1 or not totals[0][1].isdigit():
        raise CheckError(f"{path}: no total of hold buffers")
    return int(totals[0][1])


def check(arguments):
    total = read_total(arguments.table)
    if total < arguments.limit:
        print(f"PASS: {total} hold buffers, below the limit of {arguments.limit}")
        return 0
    print(f"FAIL: {total} hold buffers, not below the limit of {arguments.limit}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("data")
    table.add_argument("--stage", required=True)
    table.add_argument("--earlier", nargs=2, required=True, metavar=("CLOCK_TREE", "GLOBAL_ROUTE"))
    table.add_argument("--spef", required=True)
    table.add_argument("--out", required=True)
    limit = commands.add_parser("check")
    limit.add_argument("table")
    limit.add_argument("--limit", type=int, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "table":
            make_table(arguments)
            return 0
        return check(arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
