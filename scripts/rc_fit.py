#!/usr/bin/env python3
"""Per-layer resistance and capacitance for the layout's estimates, fitted to OpenRCX on the routed design."""
import argparse
import re
import sys

import numpy

LAYERS = [f"M{level}" for level in range(1, 8)]
VIAS = [f"V{level}" for level in range(1, 9)]
# A layer with less than this share of the routed length, or a via layer with less of the vias, is not fitted
MINIMUM_SHARE = 0.001
MINIMUM_NET_UM = 1.0


def read_platform(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?", line)
        if match:
            values[match.group(2)] = (float(match.group(3)), float(match.group(4) or 0))
    missing = [name for name in LAYERS + VIAS if name not in values]
    if missing:
        sys.exit(f"{path}: no values for {' '.join(missing)}")
    return values


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of every net."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(total) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "map" and re.match(r"\*\d+\s+\S+\s*$", line):
                key, name = line.split()
                names[key] = name
            elif line.startswith("*"):
                if section == "res":
                    sys.exit(f"{path}: cannot read '{line.strip()}'")
                section = None
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[3]) * r_scale
    if c_scale is None or r_scale is None or not nets:
        sys.exit(f"{path}: no units or no nets")
    return nets


def read_wires(path):
    wires = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) < 2 or len(fields) % 2:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            lengths = {}
            for key, value in zip(fields[2::2], fields[3::2]):
                lengths[re.sub(r"^via_M", "V", key)] = float(value)
            wires[fields[0].replace("\\", "")] = (fields[1], lengths)
    if not wires:
        sys.exit(f"{path}: no nets")
    return wires


def fit(columns, rows, targets, platform, kind):
    """Least squares with no value below zero. A layer or via layer with too little wire keeps the platform's value."""
    matrix = numpy.array([[row.get(column, 0.0) for column in columns] for row in rows])
    target = numpy.array(targets)
    totals = matrix.sum(axis=0)
    fixed = {}
    for group in ("M", "V"):
        members = [index for index, column in enumerate(columns) if column.startswith(group)]
        group_total = sum(totals[index] for index in members)
        for index in members:
            if totals[index] < MINIMUM_SHARE * group_total:
                fixed[columns[index]] = platform[columns[index]][kind]
    free = [index for index, column in enumerate(columns) if column not in fixed]
    residual = target - sum(matrix[:, columns.index(column)] * value for column, value in fixed.items())

    # The most negative value is set to zero and the rest solved again, until none is negative
    solution = numpy.zeros(0)
    while free:
        solution = numpy.linalg.lstsq(matrix[:, free], residual, rcond=None)[0]
        if solution.min() >= 0:
            break
        worst = free[int(numpy.argmin(solution))]
        fixed[columns[worst]] = 0.0
        free.remove(worst)
    values = dict(fixed)
    values.update({columns[index]: float(value) for index, value in zip(free, solution)})
    predicted = matrix @ numpy.array([values[column] for column in columns])
    error = numpy.abs(predicted - target) / numpy.maximum(target, 1e-12)
    kept = sorted(column for column, value in fixed.items() if value == platform[column][kind])
    zeroed = sorted(column for column, value in fixed.items() if value == 0.0)
    return values, kept, zeroed, float(numpy.median(error)), float(numpy.percentile(error, 95))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--platform-rc", required=True, help="the platform's setRC.tcl, for layers with too little wire")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = read_platform(args.platform_rc)
    extracted = read_spef(args.spef)
    wires = read_wires(args.wires)
    found = [name for name in wires if name in extracted]
    if len(found) < 0.99 * len(wires):
        sys.exit(f"only {len(found)} of {len(wires)} routed nets found in {args.spef}")
    nets = [name for name in found if sum(wires[name][1].get(layer, 0) for layer in LAYERS) >= MINIMUM_NET_UM]

    rows = [wires[name][1] for name in nets]
    capacitance, c_kept, c_zeroed, c_median, c_p95 = fit(LAYERS, rows, [extracted[name][0] for name in nets], platform, 1)
    resistance, r_kept, r_zeroed, r_median, r_p95 = fit(LAYERS + VIAS, rows, [extracted[name][1] for name in nets],
                                                        platform, 0)

    # Averages for estimates that know no layer, weighted by routed length
    averages = {}
    for kind in ("signal", "clock"):
        totals = {layer: sum(wires[name][1].get(layer, 0) for name in nets if wires[name][0] == kind) for layer in LAYERS}
        length = sum(totals.values())
        if length == 0:
            sys.exit(f"no routed {kind} nets")
        averages[kind] = (sum(resistance[layer] * totals[layer] for layer in LAYERS) / length,
                          sum(capacitance[layer] * totals[layer] for layer in LAYERS) / length)

    lines = [
        "# Generated by scripts/rc_fit.py (make rc-fit): per-layer RC fitted to OpenRCX on the routed hosta_gpe",
        f"# {len(nets)} nets; per-net error of the fit, median and 95th percentile: "
        f"capacitance {100 * c_median:.1f}% and {100 * c_p95:.1f}%, resistance {100 * r_median:.1f}% and {100 * r_p95:.1f}%",
        "# Units are the Liberty's: kohm and fF, per um for layers.",
    ]
    for quantity, kept, zeroed in (("capacitance", c_kept, c_zeroed), ("resistance", r_kept, r_zeroed)):
        if kept:
            lines.append(f"# Too little wire to fit the {quantity} of {' '.join(kept)}, so the platform's value stays.")
        if zeroed:
            lines.append(f"# The {quantity} of {' '.join(zeroed)} fitted below zero and is set to zero.")
    for layer in LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer]:.5E} -capacitance {capacitance[layer]:.5E}")
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -{kind} -resistance {averages[kind][0]:.5E} -capacitance {averages[kind][1]:.5E}")
    for via in VIAS:
        lines.append(f"set_layer_rc -via {via} -resistance {resistance[via]:.5E}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
