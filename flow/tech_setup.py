#!/usr/bin/env python3
"""Write the cell lists of the flow from the installed ASAP7 platform."""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
LIB_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_liberty(text):
    """Cells with their attributes, pins, flip-flop and latch groups."""
    cells = {}
    cell = pin = group = None
    depth = 0
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        head = re.match(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", line)
        if head:
            kind, name = head.groups()
            depth += 1
            if kind == "cell":
                cell = {"name": name, "depth": depth, "pins": {}, "ff": None, "latch": False, "attrs": {}}
                cells[name] = cell
            elif cell and kind == "pin" and depth == cell["depth"] + 1:
                pin = {"name": name, "depth": depth}
                cell["pins"][name] = pin
            elif cell and kind in ("ff", "latch") and depth == cell["depth"] + 1:
                group = {"kind": kind, "depth": depth}
                if kind == "ff":
                    cell["ff"] = group
                else:
                    cell["latch"] = True
            continue
        if line.startswith("}"):
            if group and depth == group["depth"]:
                group = None
            if pin and depth == pin["depth"]:
                pin = None
            if cell and depth == cell["depth"]:
                cell = None
            depth -= 1
            continue
        simple = re.match(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", line)
        if not simple or not cell:
            continue
        key, value = simple.groups()
        if group and depth == group["depth"]:
            group[key] = value
        elif pin and depth == pin["depth"]:
            pin[key] = value
        elif depth == cell["depth"]:
            cell["attrs"][key] = value
    return cells


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else f"v['{m.group(1)}']", python)
    return bool(eval(python, {}, {"v": values}))


def drive(name):
    found = re.search(r"x(\d+(?:p\d+)?)", name)
    return found.group(1) if found else ""


def outputs(cell):
    return {name: pin.get("function", "") for name, pin in cell["pins"].items() if pin.get("direction") == "output"}


def is_scan(cell):
    return cell["ff"] is not None and {"SI", "SE"} <= set(cell["pins"])


def twin_of(plain, scans):
    """The scan flop that behaves as the plain one with SE low, at the same drive."""
    inputs = [name for name, pin in plain["pins"].items() if pin.get("direction") == "input" and not pin.get("clock")]
    for scan in scans:
        if scan["ff"].get("clocked_on") != plain["ff"].get("clocked_on"):
            continue
        if outputs(scan) != outputs(plain) or drive(scan["name"]) != drive(plain["name"]):
            continue
        same = True
        for bits in itertools.product([False, True], repeat=len(inputs) + 1):
            values = dict(zip(inputs + ["SI"], bits), SE=False)
            if evaluate(scan["ff"]["next_state"], values) != evaluate(plain["ff"]["next_state"], values):
                same = False
                break
        if same:
            return scan["name"]
    return None


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro:
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--vt", nargs="+", required=True, choices=VT_TAGS)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    libs = []
    for vt in args.vt:
        for group in LIB_GROUPS:
            libs += sorted((args.platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))[:1]
    cells = {}
    for lib in libs:
        cells.update(parse_liberty(read_text(lib)))
    lefs = [args.platform / "lef" / f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef" for vt in args.vt]
    classes = lef_classes(lefs)
    primary = f"_ASAP7_75t_{VT_TAGS[args.vt[0]]}"

    # Don't-use rules for place and route
    barred = {}
    scans = [cell for cell in cells.values() if is_scan(cell)]
    for cell in cells.values():
        name = cell["name"]
        if cell["attrs"].get("dont_use") == "true":
            barred[name] = "barred in its Liberty"
        elif re.search(r"x(1p|p)\d", name):
            barred[name] = "drive below x1, barred by the platform for pin access"
        elif cell["latch"]:
            barred[name] = "latch, the design has none"
        elif "clock_gating_integrated_cell" in cell["attrs"] and "DC" in name:
            barred[name] = "clock gate without a test enable pin"
        elif cell["ff"] is not None:
            ff = cell["ff"]
            if "clear" in ff or "preset" in ff:
                barred[name] = "asynchronous set or reset, no scan twin"
            elif ff.get("clocked_on", "").startswith("!"):
                barred[name] = "falling edge, the design clocks on rising edges only"
            elif not is_scan(cell) and twin_of(cell, scans) is None:
                barred[name] = "no scan twin"
    layout = dict(barred)
    synthesis = dict(barred)
    for cell in scans:
        synthesis.setdefault(cell["name"], "scan flop, inserted after synthesis")
    for cell in cells.values():
        if "clock_gating_integrated_cell" in cell["attrs"]:
            synthesis.setdefault(cell["name"], "clock gates are instantiated, never inferred")

    # Cells for the clock tree, taps, ties and fill
    buffers = []
    for cell in cells.values():
        name = cell["name"]
        ins = [p for p, pin in cell["pins"].items() if pin.get("direction") == "input"]
        outs = outputs(cell)
        if name in layout or not name.endswith(primary) or len(ins) != 1 or len(outs) != 1:
            continue
        if list(outs.values())[0] == ins[0] and name.startswith("BUF"):
            if float(drive(name).replace("p", ".") or 0) >= 4:
                buffers.append((float(drive(name).replace("p", ".")), name))
    clock_cells = [name for _, name in sorted(buffers)]
    taps = sorted(n for n, c in classes.items() if c == "CORE WELLTAP" and n.endswith(primary) and "FILLER" not in n)
    # The placer fills each gap with cells of the threshold around it, so every threshold's fillers are listed
    fill = sorted((n for n, c in classes.items() if c == "CORE SPACER"), key=lambda n: (not n.startswith("DECAP"), n))
    ties = []
    for kind in ("TIEHIGH", "TIELOW"):
        for name, found in classes.items():
            if found == f"CORE {kind}" and name.endswith(primary):
                ties.append(f"{name} {next(iter(outputs(cells[name])))}")

    # Only cells of the kit leave here
    known = set(cells) | set(classes)
    lists = {
        "dont_use.txt": sorted(layout),
        "dont_use_synthesis.txt": sorted(synthesis),
        "clock_cells.txt": clock_cells,
        "tap_cells.txt": taps,
        "tie_cells.txt": ties,
        "fill_cells.txt": fill,
    }
    header = f"# Generated by flow/tech_setup.py from the installed ASAP7 platform, thresholds {' '.join(args.vt)}"
    args.out.mkdir(parents=True, exist_ok=True)
    for file_name, names in lists.items():
        stray = [n for n in names if n.split()[0] not in known]
        if stray or not names:
            sys.exit(f"tech_setup: {file_name} is empty or names cells outside the kit: {stray}")
        (args.out / file_name).write_text("\n".join([header] + names) + "\n")
    reasons = [f"{name}\t{synthesis[name]}" for name in sorted(synthesis)]
    (args.out / "dont_use_reasons.txt").write_text("\n".join([header] + reasons) + "\n")
    print(f"tech_setup: {len(cells)} cells read, {len(layout)} barred in layout, {len(synthesis)} in synthesis, "
          f"{len(clock_cells)} clock cells")


if __name__ == "__main__":
    main()
