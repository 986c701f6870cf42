#!/usr/bin/env python3
"""SRAM slack table by macro and pin class with the scan wire by chain, and the check of every slack against a limit."""

import argparse
import os
import sys


class CheckError(Exception):
    pass


SLACK_COLUMNS = ["macro", "direction", "class", "timed_pins", "idle_pins", "check", "slack_ps", "startpoint",
                 "endpoint"]
WIRE_COLUMNS = ["chain", "flops", "scan_input_wire_um", "hop_distance_um"]
# Checks of each corner, in the table's order
FIGURES = [("SS", "setup"), ("SS", "hold"), ("FF", "hold")]
DIRECTIONS = [("into", "into"), ("out", "out of")]


def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CheckError(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise CheckError(f"{path} holds no row")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None


# Slack of every class: {(macro, direction, class): {(corner, check): row}}
def read_slacks(data):
    classes = {}
    for corner in sorted({corner for corner, check in FIGURES}):
        path = os.path.join(data, f"{corner}.tsv")
        for row in read_tsv(path, SLACK_COLUMNS):
            key = (row["macro"], row["direction"], row["class"])
            figure = (corner, row["check"])
            where = f"{path}: {' '.join(key)} {row['check']}"
            if row["direction"] not in dict(DIRECTIONS) or figure not in FIGURES:
                raise CheckError(f"{where}: not a direction or check of this table")
            if figure in classes.get(key, {}):
                raise CheckError(f"{where}: read twice")
            row["timed_pins"] = int(number(row["timed_pins"], where))
            row["idle_pins"] = int(number(row["idle_pins"], where))
            if row["timed_pins"]:
                row["slack_ps"] = number(row["slack_ps"], where)
            elif row["slack_ps"] != "-" or not row["idle_pins"]:
                raise CheckError(f"{where}: a class without timed pins has a slack or no pins")
            classes.setdefault(key, {})[figure] = row
    for key, figures in classes.items():
        if len(figures) != len(FIGURES):
            raise CheckError(f"{' '.join(key)} lacks {', '.join(' at '.join(f) for f in FIGURES if f not in figures)}")
        if len({row["timed_pins"] for row in figures.values()}) != 1:
            raise CheckError(f"{' '.join(key)} has other timed pins at SS than at FF")
    return classes


def slack_text(row):
    return f"{row['slack_ps']:+.1f}" if row["timed_pins"] else "-"


def table(data, layout, limit):
    classes = read_slacks(data)
    chains = read_tsv(os.path.join(data, "scan_wire.tsv"), WIRE_COLUMNS)
    headings = "".join(f" {check + ' ' + corner:>9}" for corner, check in FIGURES)
    lines = [f"# SRAM paths of {layout} on our own extraction, worst slack of each pin class in ps",
             "# idle: inputs held by a tie cell and outputs that drive nothing, which no path reaches",
             f"{'macro':<26} {'direction':<9} {'class':<10} {'timed':>5} {'idle':>5}{headings}"]
    for key in sorted(classes):
        macro, direction, name = key
        figures = classes[key]
        first = figures[FIGURES[0]]
        slacks = "".join(f" {slack_text(figures[figure]):>9}" for figure in FIGURES)
        lines.append(f"{macro:<26} {dict(DIRECTIONS)[direction]:<9} {name:<10} {first['timed_pins']:>5} "
                     f"{first['idle_pins']:>5}{slacks}")

    # Worst path of each direction and check
    lines.append("# worst of every macro")
    failures = []
    for direction, label in DIRECTIONS:
        for corner, check in FIGURES:
            rows = [figures[corner, check] for key, figures in classes.items()
                    if key[1] == direction and figures[corner, check]["timed_pins"]]
            if not rows:
                raise CheckError(f"no timed {check} path {label} an SRAM")
            worst = min(rows, key=lambda row: row["slack_ps"])
            lines.append(f"{label + ', ' + check + ' at ' + corner:<21} {worst['slack_ps']:+8.1f}  "
                         f"{worst['startpoint']} to {worst['endpoint']}")
            failures += [(row, check, corner, label) for row in rows if row["slack_ps"] < limit]

    # Scan wire: the routed SI nets of each chain, and the distance between neighbours in the chain
    lines.append("# scan inputs by chain, um")
    lines.append(f"{'chain':<6} {'flops':>6} {'routed SI nets':>15} {'hop distance':>13}")
    flops = wire = distance = 0
    for row in chains:
        where = f"scan_wire.tsv: chain {row['chain']}"
        count = int(number(row["flops"], where))
        routed = number(row["scan_input_wire_um"], where)
        hops = number(row["hop_distance_um"], where)
        if count == 0 or routed <= 0:
            raise CheckError(f"{where} has no flop or no routed scan wire")
        flops += count
        wire += routed
        distance += hops
        lines.append(f"{row['chain']:<6} {count:>6} {routed:>15.1f} {hops:>13.1f}")
    lines.append(f"{'all':<6} {flops:>6} {wire:>15.1f} {distance:>13.1f}")
    return lines, failures, classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        lines, failures, classes = table(arguments.data, arguments.layout, arguments.limit)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    slacks = len(FIGURES) * sum(1 for figures in classes.values() if figures[FIGURES[0]]["timed_pins"])
    macros = len({key[0] for key in classes})
    for row, check, corner, label in sorted(failures, key=lambda item: item[0]["slack_ps"]):
        print(f"FAIL: {check} at {corner} {label} {row['macro']} {row['class']}: {row['slack_ps']:+.1f} ps, "
              f"from {row['startpoint']} to {row['endpoint']}")
    if failures:
        print(f"FAIL: {len(failures)} of {slacks} SRAM slacks of {macros} macros below {arguments.limit:g} ps")
        return 1
    print(f"PASS: {slacks} SRAM slacks of {macros} macros, each at least {arguments.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
