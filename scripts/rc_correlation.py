#!/usr/bin/env python3
"""Setup slack from global-route estimates against extracted parasitics at the routed design's worst endpoints."""
import argparse
import sys

from stage_margins import percentile, read_slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimated", required=True, help="endpoint slack with global-route estimates")
    parser.add_argument("--extracted", required=True, help="endpoint slack with extracted parasitics")
    parser.add_argument("--worst", type=int, default=1000)
    parser.add_argument("--within-ps", type=float, default=15.0)
    parser.add_argument("--agreeing-pct", type=float, default=95.0)
    parser.add_argument("--mean-offset-ps", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    estimated = read_slacks(args.estimated)
    extracted = read_slacks(args.extracted)
    worst = sorted(extracted, key=lambda endpoint: extracted[endpoint][1])[:args.worst]
    if len(worst) < args.worst:
        sys.exit(f"{args.extracted}: only {len(worst)} endpoints")
    missing = [endpoint for endpoint in worst if endpoint not in estimated]
    if missing:
        sys.exit(f"{len(missing)} of the {args.worst} worst endpoints have no estimate, such as {missing[0]}")

    offsets = [estimated[endpoint][1] - extracted[endpoint][1] for endpoint in worst]
    agreeing = 100.0 * sum(abs(offset) <= args.within_ps for offset in offsets) / len(offsets)
    mean = sum(offsets) / len(offsets)
    magnitudes = [abs(offset) for offset in offsets]
    lines = [
        f"# Estimate minus extraction at the {args.worst} worst setup endpoints of the routed design, in ps",
        f"agreeing_pct {agreeing:.1f} (within {args.within_ps:g} ps, at least {args.agreeing_pct:g})",
        f"mean_offset_ps {mean:.2f} (magnitude under {args.mean_offset_ps:g})",
        f"p95_abs_offset_ps {percentile(magnitudes, 95):.2f}",
        f"max_abs_offset_ps {max(magnitudes):.2f}",
        f"worst_slack_ps estimated {min(estimated[endpoint][1] for endpoint in worst):.1f} "
        f"extracted {extracted[worst[0]][1]:.1f}",
    ]
    failures = []
    if agreeing < args.agreeing_pct:
        failures.append(f"only {agreeing:.1f}% of endpoints agree within {args.within_ps:g} ps")
    if abs(mean) >= args.mean_offset_ps:
        failures.append(f"mean offset {mean:.2f} ps")
    lines += [f"FAIL: {failure}" for failure in failures] or ["rc_correlation: passed"]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
