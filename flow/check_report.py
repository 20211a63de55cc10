#!/usr/bin/env python3
"""Resource, clock and hold checks of synthesis and nextpnr results"""

import argparse
import json
import re
import sys

DEVICE_LUTS = 83640
DEVICE_EBRS = 208
PLAN_LUTS = 48000
PLAN_EBRS = 152
PORT_PINS = 164



def lpf_clocks(path):
    with open(path) as handle:
        return re.findall(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"', handle.read())


def idle_clocks(path):
    with open(path) as handle:
        return set(re.findall(r"Clock '[^']*?([A-Za-z0-9_]+)(?:\$TRELLIS_IO_IN)?' has no interior paths", handle.read()))


def check_stat(path, errors):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    if "=== dfl_top ===" not in text:
        errors.append(f"{path}: no statistics of dfl_top")
        return
    section = text.split("=== dfl_top ===", 1)[1]
    for line in section.splitlines():
        match = re.match(r"^\s+(\d+)\s+([A-Z][A-Z0-9_]+)\s*$", line)
        if match:
            cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
    if "LUT4" not in cells:
        errors.append(f"{path}: no LUT4 count found")
        return

    # Count a carry cell as two LUTs and a distributed RAM as its six
    luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 6 * cells.get("TRELLIS_DPR16X4", 0)
    ebrs = cells.get("DP16KD", 0)
    for name in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D",
                 "PFUMX", "L6MUX21", "EHXPLLL"):
        print(f"synth: {name:16s} {cells.get(name, 0):7d}")
    print(f"synth: LUT estimate {luts} of {DEVICE_LUTS} ({100 * luts / DEVICE_LUTS:.1f} %), plan {PLAN_LUTS}")
    print(f"synth: EBR {ebrs} of {DEVICE_EBRS} ({100 * ebrs / DEVICE_EBRS:.1f} %), plan {PLAN_EBRS}")
    if cells.get("MULT18X18D", 0):
        errors.append(f"{cells['MULT18X18D']} MULT18X18D, the design uses none")
    if cells.get("PFUMX", 0) or cells.get("L6MUX21", 0):
        errors.append("wide-LUT multiplexers present, synthesis must run with -nowidelut")
    if luts > DEVICE_LUTS:
        errors.append(f"LUT estimate {luts} exceeds the device's {DEVICE_LUTS}")
    if ebrs > DEVICE_EBRS:
        errors.append(f"{ebrs} EBR exceed the device's {DEVICE_EBRS}")


def check_report(path, errors, clocks):
    with open(path) as handle:
        report = json.load(handle)
    used = report.get("utilization")
    if not used:
        errors.append(f"{path}: no utilization section")
        return
    if used.get("TRELLIS_COMB", {}).get("available") != DEVICE_LUTS:
        errors.append(f"{path}: device has {used.get('TRELLIS_COMB', {}).get('available')} LUTs, "
                      f"not the LFE5U-85F's {DEVICE_LUTS}")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL",
                 "SIOLOGIC", "IOLOGIC", "DCCA"):
        figure = used.get(name, {"used": 0, "available": 0})
        print(f"report: {name:13s} {figure['used']:6d} / {figure['available']}")
    if used.get("MULT18X18D", {}).get("used", 0):
        errors.append("MULT18X18D in use")
    if used.get("TRELLIS_IO", {}).get("used", 0) != PORT_PINS:
        errors.append(f"{used.get('TRELLIS_IO', {}).get('used', 0)} I/O in use, the board has {PORT_PINS}")
    fmax = report.get("fmax", {})
    if fmax:
        for clock in clocks:
            if not any(re.search(rf"\b{clock}\b", name) for name in fmax):
                errors.append(f"{path}: clock {clock} is not timed")
            else:
                print(f"report: clock {clock} is timed")


def check_log(path, errors):
    hold = 0
    with open(path) as handle:
        for line in handle:
            if "Hold/min time violation" in line:
                hold += 1
                print(f"log: {line.rstrip()}")
            if line.startswith("ERROR"):
                errors.append(f"{path}: {line.strip()}")
    print(f"log: {hold} hold violation line(s)")
    if hold:
        errors.append(f"{hold} hold violation line(s) in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", help="yosys stat output")
    parser.add_argument("--report", help="nextpnr JSON report")
    parser.add_argument("--log", help="nextpnr log")
    parser.add_argument("--lpf", help="clocks that the report must time, less those the log calls idle")
    args = parser.parse_args()
    if not (args.stat or args.report or args.log):
        parser.error("nothing to check")

    errors = []
    clocks = []
    try:
        if args.lpf:
            clocks = lpf_clocks(args.lpf)
            if args.log:
                idle = idle_clocks(args.log)
                print(f"check: clocks without interior paths: {', '.join(sorted(idle)) or 'none'}")
                clocks = [clock for clock in clocks if clock not in idle]
        if args.stat:
            check_stat(args.stat, errors)
        if args.report:
            check_report(args.report, errors, clocks)
        if args.log:
            check_log(args.log, errors)
    except (OSError, ValueError) as error:
        errors.append(str(error))
    for error in errors:
        print(f"check: ERROR {error}")
    print(f"check: {len(errors)} error(s)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
