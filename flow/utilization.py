#!/usr/bin/env python3
# Utilization per unit of a placed design
#
# Cells are given to a unit by the hierarchical name that yosys and nextpnr
# derive from the instance path. Cells that nextpnr adds ($nextpnr_CCU2C carry
# ends, $PACKER constants) take the unit of the nearest named cell that they
# share a net with.

import argparse
import json
import re
import sys
from collections import Counter, defaultdict, deque

# Plan estimates: unit, count, LUTs each, block RAMs each
PLAN = [
    ("Match lane", 4, 6000, 26),
    ("Deflate encoder and bit packer", 4, 1500, 2),
    ("Stream scheduler and reassembly", 1, 3000, 8),
    ("RGMII MAC, framing and speed bridge", 1, 3500, 8),
    ("SDRAM controller and port arbiter", 1, 3000, 8),
    ("Trace trigger, timestamp and capture", 1, 4500, 12),
    ("USB FIFO bridge and register-bus host port", 1, 2500, 4),
    ("Clock, reset and macro wrappers, counters", 1, 1500, 0),
]

RULES = [
    (r"^u_engine\.g_lane\[\d+\]\.encoder\.", "Deflate encoder and bit packer"),
    (r"^u_engine\.", "Stream scheduler and reassembly"),
    (r"^(u_mac\.|rgmii_|phy_)", "RGMII MAC, framing and speed bridge"),
    (r"^(u_sdram\.|sdram_)", "SDRAM controller and port arbiter"),
    (r"^(u_trace\w*\.|\w+_ev_\w+)", "Trace trigger, timestamp and capture"),
    (r"^(u_usb\.|usb_)", "USB FIFO bridge and register-bus host port"),
]
DEFAULT_UNIT = "Clock, reset and macro wrappers, counters"

# Units whose growth the later change bounds, each lane on its own row
GROWTH_UNITS = [f"Match lane {lane}" for lane in range(4)] + ["Trace trigger, timestamp and capture"]
LANE_PATTERN = re.compile(r"^u_engine\.g_lane\[(\d+)\]\.match_lane\.")


def unit_of(name):
    match = LANE_PATTERN.match(name)
    if match:
        return f"Match lane {match.group(1)}"
    for pattern, unit in RULES:
        if re.match(pattern, name):
            return unit
    return DEFAULT_UNIT


def named(name):
    return not name.startswith("$")


def assign(cells):
    """Unit of every cell, following nets from unnamed cells to named ones"""
    by_bit = defaultdict(list)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    by_bit[bit].append(name)
    units = {name: unit_of(name) for name in cells if named(name)}
    for name in cells:
        if name in units:
            continue
        seen = {name}
        queue = deque([name])
        found = None
        while queue and found is None:
            current = queue.popleft()
            for bits in cells[current]["connections"].values():
                for bit in bits:
                    if not isinstance(bit, int) or len(by_bit[bit]) > 64:
                        continue
                    for other in by_bit[bit]:
                        if other in seen:
                            continue
                        if named(other):
                            found = units[other]
                            break
                        seen.add(other)
                        queue.append(other)
                    if found:
                        break
                if found:
                    break
        units[name] = found or DEFAULT_UNIT
    return units


def read_baseline(path):
    """Figures of the baseline run: unit, LUTs, flip-flops, block RAMs"""
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(field.isdigit() for field in fields[1:]):
                raise ValueError(f"{path}:{number}: expected unit, LUTs, flip-flops and block RAMs")
            figures[fields[0]] = tuple(int(field) for field in fields[1:])
    missing = [unit for unit in GROWTH_UNITS if unit not in figures]
    if missing:
        raise ValueError(f"{path}: no figures for {', '.join(missing)}")
    return figures


def growth_rows(figures, baseline):
    """Growth of each bounded unit, allowed strictly less than a tenth, no new block RAM"""
    rows = []
    for unit in GROWTH_UNITS:
        base_luts, base_flops, base_rams = baseline[unit]
        luts, flops, rams = figures[unit]
        # Largest whole number strictly below a tenth
        allow_luts = (base_luts - 1) // 10
        allow_flops = (base_flops - 1) // 10
        within = luts - base_luts <= allow_luts and flops - base_flops <= allow_flops and rams <= base_rams
        rows.append((unit, base_luts, luts, allow_luts, base_flops, flops, allow_flops, base_rams, rams, within))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Utilization per unit of a routed nextpnr JSON netlist.")
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--rst", help="write the table as a reStructuredText list-table here")
    parser.add_argument("--baseline", help="figures of the baseline run, checked for the bounded growth")
    parser.add_argument("--growth-rst", help="write the growth table here (needs --baseline)")
    parser.add_argument("--write-baseline", help="write this run's figures of the bounded units here")
    args = parser.parse_args()
    baseline = read_baseline(args.baseline) if args.baseline else None

    print(f"utilization: reading {args.routed}", flush=True)
    with open(args.routed) as handle:
        design = json.load(handle)
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1 or not modules[0].get("cells"):
        print("utilization: the file holds no single placed top module")
        return 1
    cells = modules[0]["cells"]
    units = assign(cells)

    counts = defaultdict(Counter)
    lanes = defaultdict(Counter)
    for name, cell in cells.items():
        unit = units[name]
        if unit.startswith("Match lane "):
            lanes[unit][cell["type"]] += 1
            unit = "Match lane"
        counts[unit][cell["type"]] += 1
    total = Counter()
    for unit_counts in counts.values():
        total.update(unit_counts)
    if total["TRELLIS_COMB"] == 0:
        print("utilization: no TRELLIS_COMB cells, not a placed ECP5 design")
        return 1

    rows = []
    for unit, count, luts, rams in PLAN:
        used = counts.get(unit, Counter())
        rows.append((unit, count, luts * count, rams * count, used["TRELLIS_COMB"], used["TRELLIS_FF"],
                     used["DP16KD"]))
    unknown = set(counts) - {row[0] for row in PLAN}
    if unknown:
        print(f"utilization: cells given to units outside the plan: {sorted(unknown)}")
        return 1

    header = f"{'unit':44} {'plan LUT':>9} {'LUT':>7} {'FF':>7} {'plan EBR':>9} {'EBR':>5}"
    print(header)
    for unit, count, plan_luts, plan_rams, luts, flops, rams in rows:
        print(f"{unit + (f' (x{count})' if count > 1 else ''):44} {plan_luts:9} {luts:7} {flops:7} "
              f"{plan_rams:9} {rams:5}")
    plan_luts = sum(row[2] for row in rows)
    plan_rams = sum(row[3] for row in rows)
    print(f"{'total':44} {plan_luts:9} {total['TRELLIS_COMB']:7} {total['TRELLIS_FF']:7} {plan_rams:9} "
          f"{total['DP16KD']:5}")

    if args.rst:
        lines = [".. list-table::", "   :header-rows: 1", "",
                 "   * - Unit", "     - Plan LUTs", "     - LUTs", "     - Flip-flops",
                 "     - Plan block RAMs", "     - Block RAMs"]
        for unit, count, plan_unit_luts, plan_unit_rams, luts, flops, rams in rows:
            label = f"{unit} (x{count})" if count > 1 else unit
            lines += [f"   * - {label}", f"     - {plan_unit_luts:,}", f"     - {luts:,}", f"     - {flops:,}",
                      f"     - {plan_unit_rams}", f"     - {rams}"]
        lines += ["   * - Total", f"     - {plan_luts:,}", f"     - {total['TRELLIS_COMB']:,}",
                  f"     - {total['TRELLIS_FF']:,}", f"     - {plan_rams}", f"     - {total['DP16KD']}"]
        with open(args.rst, "w") as table:
            table.write("\n".join(lines) + "\n")

    figures = {unit: (used["TRELLIS_COMB"], used["TRELLIS_FF"], used["DP16KD"]) for unit, used in lanes.items()}
    trace = counts.get("Trace trigger, timestamp and capture", Counter())
    figures["Trace trigger, timestamp and capture"] = (trace["TRELLIS_COMB"], trace["TRELLIS_FF"], trace["DP16KD"])
    if any(unit not in figures for unit in GROWTH_UNITS):
        print("utilization: a lane has no cells under u_engine.g_lane[n].match_lane")
        return 1
    if args.write_baseline:
        with open(args.write_baseline, "w") as handle:
            handle.write(f"# Generated by flow/utilization.py --write-baseline from {args.routed}\n"
                         "# unit\tLUTs\tflip-flops\tblock RAMs\n")
            for unit in GROWTH_UNITS:
                handle.write(f"{unit}\t" + "\t".join(str(value) for value in figures[unit]) + "\n")
    if baseline is None:
        return 0

    rows = growth_rows(figures, baseline)
    print(f"{'unit':40} {'LUT':>16} {'allowed':>8} {'FF':>16} {'allowed':>8} {'EBR':>10}  result")
    for unit, base_luts, luts, allow_luts, base_flops, flops, allow_flops, base_rams, rams, within in rows:
        print(f"{unit:40} {base_luts:6} to {luts:6} {luts - base_luts:+8} {base_flops:6} to {flops:6} {flops - base_flops:+8}"
              f" {base_rams:3} to {rams:3}  {'within' if within else 'OVER'} (at most +{allow_luts} LUTs, "
              f"+{allow_flops} FFs)")
    if args.growth_rst:
        lines = [".. list-table::", "   :header-rows: 1", "",
                 "   * - Unit", "     - Release 1.0 LUTs", "     - LUTs", "     - Allowed growth",
                 "     - Release 1.0 flip-flops", "     - Flip-flops", "     - Allowed growth",
                 "     - Block RAMs", "     - Result"]
        for unit, base_luts, luts, allow_luts, base_flops, flops, allow_flops, base_rams, rams, within in rows:
            lines += [f"   * - {unit}", f"     - {base_luts:,}", f"     - {luts:,} ({luts - base_luts:+,})",
                      f"     - {allow_luts}", f"     - {base_flops:,}", f"     - {flops:,} ({flops - base_flops:+,})",
                      f"     - {allow_flops}", f"     - {base_rams} to {rams}",
                      f"     - {'within' if within else 'over'}"]
        with open(args.growth_rst, "w") as table:
            table.write("\n".join(lines) + "\n")
    if not all(row[-1] for row in rows):
        print("utilization: a bounded unit grew by a tenth or more, or gained a block RAM")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
