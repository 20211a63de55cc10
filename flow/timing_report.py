#!/usr/bin/env python3
"""Timing and utilization summary of a nextpnr-ecp5 report"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--target", action="append", default=[],
                        help="required MHz for every clock, or CLOCK=MHZ")
    parser.add_argument("--paths", type=int, default=1)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)

    # Check the report sections
    for section in ("fmax", "utilization"):
        if section not in report or not report[section]:
            print(f"timing: report has no {section} section", file=sys.stderr)
            return 1

    required = {}
    default = None
    for item in args.target:
        if "=" in str(item):
            name, value = item.split("=", 1)
            required[name] = float(value)
        else:
            default = float(item)

    # Print utilization
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
        if cell in report["utilization"]:
            used = report["utilization"][cell]["used"]
            available = report["utilization"][cell]["available"]
            print(f"util: {cell:13s} {used:6d} / {available}")

    # Compare each clock with its target
    failed = 0
    for clock, figures in sorted(report["fmax"].items()):
        achieved = figures["achieved"]
        target = required.get(clock, default)
        if target is None:
            target = figures["constraint"]
        verdict = "met" if achieved >= target else "MISSED"
        failed += verdict != "met"
        print(f"fmax: {clock:30s} {achieved:8.2f} MHz against {target:.2f} MHz {verdict}")

    # Show the worst paths
    for path in report.get("critical_paths", [])[:args.paths]:
        delay = sum(step.get("delay", 0.0) for step in path.get("path", []))
        print(f"path: {path.get('from')} -> {path.get('to')} {delay:.2f} ns")
        for step in path.get("path", [])[-12:]:
            print(f"      {step.get('type'):8s} {step.get('delay', 0.0):6.3f} {step.get('to', {}).get('cell', '')}")

    print(f"timing: {failed} clock(s) missed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
