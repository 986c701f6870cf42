#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs, and the DRC windows that the differing wires cross."""
import argparse
import re
import sys

WINDOW_UM = 9.72


class ReadError(Exception):
    pass


# Wiring of each net as a set of elements, so that the order the writer chose does not count
def read_nets(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not die or not section:
        raise ReadError(f"{path}: no UNITS, DIEAREA or NETS section")
    nets = {}
    for statement in section.group(2).split(" ;\n"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+)", statement)
        if not match:
            raise ReadError(f"{path}: unreadable net statement '{statement[:60]}'")
        head, _, wiring = statement.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", head))
        elements = frozenset(" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring) if part.strip())
        nets[match.group(1)] = (pins, elements)
    if len(nets) != int(section.group(1)):
        raise ReadError(f"{path}: {len(nets)} nets read, the header gives {section.group(1)}")
    scale = int(units.group(1))
    return nets, scale, [int(value) / scale for value in die.groups()]


# Bounding box of one wiring element: a point with a via or rectangle, or a path of points with * repeats
def element_box(element, scale):
    points = []
    last = None
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", element):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    if not points:
        raise ReadError(f"no point in wiring element '{element}'")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale


def windows_of(box, columns, rows):
    x1, y1, x2, y2 = box
    return {(column, row)
            for column in range(max(0, int(x1 // WINDOW_UM)), min(columns - 1, int(x2 // WINDOW_UM)) + 1)
            for row in range(max(0, int(y1 // WINDOW_UM)), min(rows - 1, int(y2 // WINDOW_UM)) + 1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    try:
        before, scale, die = read_nets(args.before)
        after, scale_after, die_after = read_nets(args.after)
        if scale != scale_after or die != die_after:
            raise ReadError("the two DEFs differ in units or die")
        columns = round((die[2] - die[0]) / WINDOW_UM)
        rows = round((die[3] - die[1]) / WINDOW_UM)

        changed = {}
        for name in sorted(set(before) | set(after)):
            old_pins, old_wiring = before.get(name, (frozenset(), frozenset()))
            new_pins, new_wiring = after.get(name, (frozenset(), frozenset()))
            if old_pins == new_pins and old_wiring == new_wiring:
                continue
            windows = set()
            for element in old_wiring ^ new_wiring:
                windows |= windows_of(element_box(element, scale), columns, rows)
            changed[name] = (old_pins ^ new_pins, len(old_wiring - new_wiring), len(new_wiring - old_wiring), windows)
    except (OSError, ReadError) as error:
        sys.exit(f"FAIL: {error}")

    print(f"{len(before)} nets before, {len(after)} after, {len(changed)} with other pins or wiring")
    print(f"{'net':24s} {'pins':>5s} {'removed':>8s} {'added':>6s}  windows (column,row from the south-west)")
    every = set()
    for name, (pins, removed, added, windows) in changed.items():
        every |= windows
        text = " ".join(f"{column},{row}" for column, row in sorted(windows))
        print(f"{name:24s} {len(pins):5d} {removed:8d} {added:6d}  {text}")
    print(f"windows with changed wiring: {len(every)} of {columns * rows}: "
          + " ".join(f"{column},{row}" for column, row in sorted(every)))


if __name__ == "__main__":
    main()
