#!/usr/bin/env python3
"""Setup slack lost from one layout stage to the next, per endpoint, from endpoint_slack.tcl's files."""
import argparse
import math
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            endpoint, clock, slack = fields
            slacks[endpoint] = (clock, float(slack))
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share / 100 * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="NAME=FILE, in flow order")
    parser.add_argument("--worst", type=int, default=1000, help="endpoints taken at each earlier stage")
    parser.add_argument("--percentile", type=float, default=95)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.stages) < 2:
        sys.exit("need at least two stages")

    stages = [stage.split("=", 1) for stage in args.stages]
    slacks = [(name, read_slacks(path)) for name, path in stages]
    rows = []
    failed = False
    for (before_name, before), (after_name, after) in zip(slacks, slacks[1:]):
        # The most critical endpoints before the step, where the margin acts
        critical = sorted(before, key=lambda endpoint: before[endpoint][1])[:args.worst]
        common = [endpoint for endpoint in critical if endpoint in after and after[endpoint][0] == before[endpoint][0]]
        if len(common) < 0.95 * len(critical):
            print(f"FAIL: {before_name} to {after_name}: only {len(common)} of {len(critical)} endpoints found after the step")
            failed = True
            continue
        losses = [before[endpoint][1] - after[endpoint][1] for endpoint in common]
        worst_before = min(slack for _, slack in before.values())
        worst_after = min(slack for _, slack in after.values())
        rows.append((before_name, after_name, worst_before, worst_after, worst_before - worst_after,
                     percentile(losses, args.percentile), max(losses), sum(losses) / len(losses), len(common)))

    header = (f"{'from':<10} {'to':<10} {'wns_from':>9} {'wns_to':>9} {'wns_loss':>9} "
              f"{'p' + format(args.percentile, 'g') + '_loss':>9} {'max_loss':>9} {'mean_loss':>9} {'endpoints':>9}")
    lines = [f"# Setup slack in ps at the slow corner. Losses are over the {args.worst} worst endpoints of each earlier stage.",
             header]
    for row in rows:
        lines.append(f"{row[0]:<10} {row[1]:<10} " + " ".join(f"{value:>9.1f}" for value in row[2:8]) + f" {row[8]:>9d}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
