#!/usr/bin/env python3
"""Side-by-side timing of several place-and-route seeds"""

import argparse
import json
import os
import re
import sys

CLOCKS = [("clk_ref", 25.0), ("clk_core", 50.0), ("clk_mem125", 125.0), ("rgmii_rxc", 125.0), ("usb_clk", 100.0)]


def seed_figures(directory):
    figures = {"status": None, "fmax": {}, "hold": None}
    status_path = os.path.join(directory, "status")
    if os.path.exists(status_path):
        figures["status"] = int(open(status_path).read().strip() or "1")
    report_path = os.path.join(directory, "report.json")
    if os.path.exists(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        for name, values in report.get("fmax", {}).items():
            for clock, _ in CLOCKS:
                if re.search(rf"\b{clock}\b", name):
                    figures["fmax"][clock] = values["achieved"]
    log_path = os.path.join(directory, "pnr.log")
    if os.path.exists(log_path):
        with open(log_path) as handle:
            figures["hold"] = sum("Hold/min time violation" in line for line in handle)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True)
    parser.add_argument("directories", nargs="+")
    args = parser.parse_args()

    header = f"{'seed':>6s} " + " ".join(f"{clock:>11s}" for clock, _ in CLOCKS) + "  hold  verdict"
    print(header)
    print(" " * 7 + " ".join(f"{mhz:>7.1f} MHz" for _, mhz in CLOCKS))
    met = {}
    for directory in args.directories:
        seed = directory.rstrip("/").rsplit("-", 1)[-1]
        figures = seed_figures(directory)
        cells = []
        good = figures["status"] == 0 and figures["hold"] == 0
        for clock, mhz in CLOCKS:
            achieved = figures["fmax"].get(clock)
            if achieved is None:
                good = False
                cells.append(f"{'missing':>11s}")
            else:
                good &= achieved >= mhz
                cells.append(f"{achieved:>11.2f}")
        hold = "?" if figures["hold"] is None else str(figures["hold"])
        met[seed] = good
        print(f"{seed:>6s} " + " ".join(cells) + f"  {hold:>4s}  {'met' if good else 'MISSED'}")

    others = [seed for seed in met if seed != args.committed]
    committed_met = met.get(args.committed, False)
    others_met = sum(met[seed] for seed in others)
    print(f"seeds: committed seed {args.committed} {'met' if committed_met else 'MISSED'}, "
          f"{others_met} of {len(others)} other seeds met")
    return 0 if committed_met and others_met >= 1 else 1


if __name__ == "__main__":
    sys.exit(main())
