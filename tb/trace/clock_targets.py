#!/usr/bin/env python3
"""Per-clock verdict of an out-of-context nextpnr report"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("targets", nargs="+", help="CLOCK=MHZ for every clock of the unit")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    fmax = report.get("fmax")
    if not fmax:
        print("clocks: report has no fmax section")
        return 1

    # Judge each named clock, and fail on a clock the report lacks
    failed = 0
    for item in args.targets:
        name, _, value = item.partition("=")
        target = float(value)
        if name not in fmax:
            print(f"clocks: {name} is not in the report")
            failed += 1
            continue
        achieved = fmax[name]["achieved"]
        verdict = "met" if achieved >= target else "MISSED"
        failed += verdict != "met"
        print(f"clocks: {name:10s} {achieved:8.2f} MHz against {target:.2f} MHz {verdict}")

    # Fail on a clock that has no target
    for name in sorted(set(fmax) - {item.partition("=")[0] for item in args.targets}):
        print(f"clocks: {name} has no target")
        failed += 1

    print(f"clocks: {failed} missed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
