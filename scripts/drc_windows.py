#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC draws ran, read back from their clips."""

import argparse
import csv
import glob
import os
import re
import sys
import textwrap
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

try:
    import klayout.db as db
except ImportError:
    print(f"FAIL: {sys.executable} has no klayout module; run the script with the Python of the flow's KLayout")
    sys.exit(1)

LEAD_RATIO = 1.5
OCCUPANCY_UM = 0.5
SMALL_SHAPE_UM2 = 1.0
SRAM_MASTERS = ("fakeram_256x128", "fakeregfile_128x64")


class ReadError(Exception):
    pass


def window_text(window):
    return f"{window[0]},{window[1]}"


# Routed DEF and platform LEFs

def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise ReadError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = int(units.group(1))
    x1, y1, x2, y2 = (int(v) / scale for v in die.groups())

    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if placed:
            x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
            components.append((words[1], words[2], x, y, placed.group(3)))
    return (x1, y1, x2, y2), components


def macro_sizes(lef_dir):
    """SIZE of every macro in the platform's LEF files, standard cells and SRAMs alike."""
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise ReadError(f"{lef_dir}: no LEF files")
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(2), re.M)
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def outlines(components, sizes):
    """Placed rectangle of every component, as (name, master, x1, y1, x2, y2)."""
    placed = []
    unknown = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if unknown:
        raise ReadError(f"no LEF gives the size of {len(unknown)} masters: {' '.join(unknown[:5])}")
    for name, master, x, y, orientation in components:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((name, master, x, y, x + width, y + height))
    return placed


# Window grid

class Grid:
    def __init__(self, die, columns, rows, pitch):
        x1, y1, x2, y2 = die
        tolerance = 0.001
        if abs(x1) > tolerance or abs(y1) > tolerance or abs(x2 - columns * pitch) > tolerance \
                or abs(y2 - rows * pitch) > tolerance:
            raise ReadError(f"die {x2 - x1:g} x {y2 - y1:g} um does not match the grid of {columns} x {rows} "
                            f"windows of {pitch:g} um ({columns * pitch:g} x {rows * pitch:g} um)")
        self.columns = columns
        self.rows = rows
        self.pitch = pitch

    def windows(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]

    def window_of(self, x, y):
        column = int(x // self.pitch)
        row = int(y // self.pitch)
        if 0 <= column < self.columns and 0 <= row < self.rows:
            return column, row
        return None

    def square(self, window):
        column, row = window
        return (column * self.pitch, row * self.pitch, (column + 1) * self.pitch, (row + 1) * self.pitch)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def window_kinds(grid, placed):
    """'cells' where a standard cell lies in the window, else 'sram' where an SRAM does."""
    cells = Counter()
    srams = []
    for _, master, x1, y1, x2, y2 in placed:
        if master in SRAM_MASTERS:
            srams.append((x1, y1, x2, y2))
            continue
        first = grid.window_of(max(x1, 0.0), max(y1, 0.0))
        last = grid.window_of(min(x2, grid.columns * grid.pitch) - 1e-6, min(y2, grid.rows * grid.pitch) - 1e-6)
        if not first or not last:
            continue
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                if overlap(grid.square((column, row)), (x1, y1, x2, y2)) > 0:
                    cells[(column, row)] += 1

    # A window over an SRAM with no cell has only the macro's keep-out or the core margin beside it
    kinds = {}
    shares = {}
    undecided = []
    area = grid.pitch * grid.pitch
    for window in grid.windows():
        shares[window] = sum(overlap(grid.square(window), r) for r in srams) / area
        if cells[window]:
            kinds[window] = "cells"
        elif shares[window] > 0:
            kinds[window] = "sram"
        else:
            undecided.append(window)
    if undecided:
        raise ReadError(f"{len(undecided)} windows hold neither a standard cell nor an SRAM: "
                        f"{' '.join(window_text(w) for w in undecided[:10])}")
    return kinds, shares


# Clips of a draw

def small_shape_centres(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path}: {len(tops)} top cells, one is expected")
    dbu = layout.dbu
    limit = SMALL_SHAPE_UM2 / (dbu * dbu)
    centres = []
    for layer in layout.layer_indexes():
        shapes = tops[0].begin_shapes_rec(layer)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                if shape.polygon.area() < limit:
                    box = shape.bbox().transformed(shapes.trans())
                    centres.append(((box.left + box.right) * dbu / 2, (box.bottom + box.top) * dbu / 2))
            shapes.next()
    return centres


def read_clip(job):
    path, columns, rows, pitch = job
    try:
        centres = small_shape_centres(path)
    except ReadError as error:
        return path, None, str(error)
    except Exception as error:
        return path, None, f"{path}: cannot read: {error}"
    if not centres:
        return path, None, f"{path}: no shapes smaller than {SMALL_SHAPE_UM2:g} um2"

    # Shapes are counted by the half-micron squares that they occupy, not one by one: inside its own window a clip
    # holds cells and fill in every row, while outside it holds only the nets and cells that reach in, however dense.
    occupied = {(int(x / OCCUPANCY_UM), int(y / OCCUPANCY_UM)) for x, y in centres}
    counts = Counter()
    for i, j in occupied:
        column = int((i + 0.5) * OCCUPANCY_UM // pitch)
        row = int((j + 0.5) * OCCUPANCY_UM // pitch)
        if 0 <= column < columns and 0 <= row < rows:
            counts[(column, row)] += 1
    if not counts:
        return path, None, f"{path}: all {len(centres)} small shapes lie off the die"
    ranked = counts.most_common(2)
    window, count = ranked[0]
    runner_up = ranked[1][1] if len(ranked) > 1 else 0
    if count < LEAD_RATIO * runner_up:
        return path, None, (f"{path}: no window clearly holds the most of its {len(centres)} small shapes "
                            f"({count} occupied squares in one, {runner_up} in the next)")
    return path, window, None


def clip_number(path):
    found = re.search(r"window(\d+)\.gds$", path)
    return int(found.group(1)) if found else -1


def read_draws(runs, grid, jobs):
    clips = {}
    for run in runs:
        found = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")), key=clip_number)
        if not found:
            raise ReadError(f"{run}: no clips (drc/window*.gds)")
        clips[run] = found

    work = [(path, grid.columns, grid.rows, grid.pitch) for run in runs for path in clips[run]]
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        results = {path: (window, error) for path, window, error in pool.map(read_clip, work)}

    draws = {}
    for run in runs:
        windows = {}
        for path in clips[run]:
            window, error = results[path]
            if error:
                raise ReadError(error)
            if window in windows:
                raise ReadError(f"{path}: reads window {window_text(window)}, as {windows[window]} does")
            windows[window] = path
        draws[run] = set(windows)
    return draws


# Report

def listing(windows):
    ordered = sorted(windows, key=lambda w: (w[1], w[0]))
    text = " ".join(window_text(w) for w in ordered) or "none"
    return "\n".join(textwrap.wrap(text, 100, initial_indent="    ", subsequent_indent="    "))


def draw_names(runs):
    names = [os.path.basename(os.path.normpath(run)) for run in runs]
    if len(set(names)) < len(names):
        return {run: os.path.normpath(run) for run in runs}
    return dict(zip(runs, names))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds, in draw order")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the layout that was drawn")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files, cells and SRAMs")
    parser.add_argument("--columns", type=int, default=26)
    parser.add_argument("--rows", type=int, default=13)
    parser.add_argument("--window-um", type=float, default=9.72)
    parser.add_argument("--csv", help="list of every window with its kind and first draw")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()

    try:
        die, components = read_def(args.def_path)
        grid = Grid(die, args.columns, args.rows, args.window_um)
        kinds, shares = window_kinds(grid, outlines(components, macro_sizes(args.lef_dir)))
        draws = read_draws(args.runs, grid, args.jobs)
    except (OSError, ReadError) as error:
        print(f"FAIL: {error}")
        return 1

    total = len(kinds)
    sram_total = sum(1 for k in kinds.values() if k == "sram")
    print(f"grid: {grid.columns} x {grid.rows} windows of {grid.pitch:g} um, {sram_total} over an SRAM alone and "
          f"{total - sram_total} with standard cells; column from the west, row from the south")

    names = draw_names(args.runs)
    width = max(len("draw"), *(len(n) for n in names.values()))
    print(f"{'draw':<{width}}  windows  new  cumulative")
    first_draw = {}
    for run in args.runs:
        new = [w for w in draws[run] if w not in first_draw]
        for window in new:
            first_draw[window] = names[run]
        print(f"{names[run]:<{width}}  {len(draws[run]):7d}  {len(new):3d}  {len(first_draw):10d}")

    drawn = set(first_draw)
    never = [w for w in grid.windows() if w not in drawn]
    for kind, label in (("sram", "over an SRAM alone"), ("cells", "with standard cells")):
        reached = [w for w in drawn if kinds[w] == kind]
        missed = [w for w in never if kinds[w] == kind]
        print(f"{label}: {len(reached)} drawn, {len(missed)} never drawn")
    half = sum(1 for w in never if shares[w] >= 0.5)
    print(f"never drawn, {len(never)} of {total} ({half} at least half over an SRAM):")
    for kind, label in (("sram", "over an SRAM alone"), ("cells", "with standard cells")):
        missed = [w for w in never if kinds[w] == kind]
        print(f"  {label} ({len(missed)}):")
        print(listing(missed))

    draws_read = f"{len(args.runs)} draw{'s' * (len(args.runs) > 1)} read"
    if args.csv:
        os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
        with open(args.csv, "w", newline="") as out:
            table = csv.writer(out)
            table.writerow(["column", "row", "kind", "sram_percent", "first_draw", "draws"])
            for window in grid.windows():
                count = sum(1 for run in args.runs if window in draws[run])
                table.writerow([window[0], window[1], kinds[window], f"{100 * shares[window]:.0f}",
                                first_draw.get(window, ""), count])
        print(f"ok: {draws_read}, {len(drawn)} of {total} windows drawn; list in {args.csv}")
    else:
        print(f"ok: {draws_read}, {len(drawn)} of {total} windows drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
