#!/usr/bin/env python3
# Growth of the bounded units between two synthesized designs
#
# Both designs come from flow/growth_synth.sh, which keeps every lane and the
# trace modules as modules of their own, so each unit is counted exactly by
# its instance path and no optimization across its edge moves cells in or
# out. LUTs are counted as flow/check_report.py estimates them: one per
# LUT4, two per CCU2C and six per TRELLIS_DPR16X4.

import argparse
import json
import re
import sys
from collections import Counter

UNITS = [(f"Match lane {lane}", rf"^u_engine\.g_lane\[{lane}\]\.match_lane$") for lane in range(4)] + [
    ("Trace trigger, timestamp and capture", r"^u_trace(_sdram|_bridge)?$"),
]
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def is_design(modules, kind):
    """A module of the design, not a cell of the device library"""
    attributes = modules.get(kind, {}).get("attributes", {})
    return kind in modules and "blackbox" not in attributes and "whitebox" not in attributes


def resources(modules, name, seen=()):
    """Library cells of a module and everything under it, by base cell name"""
    if name in seen:
        raise ValueError(f"module {name} contains itself")
    total = Counter()
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        if is_design(modules, kind):
            total.update(resources(modules, kind, seen + (name,)))
        else:
            # A library cell with parameters is named $paramod$<hash>\CELL
            total[kind.rsplit("\\", 1)[-1]] += 1
    return total


def measure(path):
    print(f"unit-growth: reading {path}", flush=True)
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError(f"{path}: expected one top module, found {len(tops)}")
    figures = {}
    for unit, pattern in UNITS:
        total = Counter()
        instances = [(name, cell["type"]) for name, cell in modules[tops[0]]["cells"].items()
                     if re.match(pattern, name)]
        kept = [kind for _, kind in instances if is_design(modules, kind)]
        if not kept or len(kept) != len(instances):
            raise ValueError(f"{path}: {unit} is not kept as a module ({len(instances)} instances, "
                             f"{len(kept)} kept)")
        for kind in kept:
            total.update(resources(modules, kind))
        luts = sum(weight * total[kind] for kind, weight in LUT_WEIGHT.items())
        figures[unit] = (luts, total["TRELLIS_FF"], total["DP16KD"])
    return figures


def read_plan(path):
    """Figures of the baseline's utilization table: unit, LUTs, flip-flops, block RAMs"""
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(field.isdigit() for field in fields[1:]):
                raise ValueError(f"{path}:{number}: expected unit, LUTs, flip-flops and block RAMs")
            figures[fields[0]] = tuple(int(field) for field in fields[1:])
    missing = [unit for unit, _ in UNITS if unit not in figures]
    if missing:
        raise ValueError(f"{path}: no figures for {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Growth of each lane and of the trace unit between two designs "
                                                 "synthesized by flow/growth_synth.sh.")
    parser.add_argument("baseline", help="JSON netlist of the baseline")
    parser.add_argument("current", help="JSON netlist of this checkout")
    parser.add_argument("--label", default="baseline", help="name of the baseline in the table")
    parser.add_argument("--plan", help="per-unit figures of the baseline's utilization table, whose tenth also "
                                       "bounds the growth")
    parser.add_argument("--rst", help="write the table as a reStructuredText list-table here")
    args = parser.parse_args()

    try:
        old = measure(args.baseline)
        new = measure(args.current)
    except (OSError, ValueError, KeyError) as error:
        print(f"unit-growth: {error}")
        return 1

    plan = {}
    if args.plan:
        try:
            plan = read_plan(args.plan)
        except (OSError, ValueError) as error:
            print(f"unit-growth: {error}")
            return 1

    rows = []
    for unit, _ in UNITS:
        (old_luts, old_flops, old_rams), (luts, flops, rams) = old[unit], new[unit]
        # Largest whole number strictly below a tenth, of this count and of the table's
        allow_luts, allow_flops = (old_luts - 1) // 10, (old_flops - 1) // 10
        if unit in plan:
            allow_luts = min(allow_luts, (plan[unit][0] - 1) // 10)
            allow_flops = min(allow_flops, (plan[unit][1] - 1) // 10)
        within = luts - old_luts <= allow_luts and flops - old_flops <= allow_flops and rams <= old_rams
        rows.append((unit, old_luts, luts, allow_luts, old_flops, flops, allow_flops, old_rams, rams, within))
        print(f"unit-growth: {unit}: LUTs {old_luts} to {luts} ({luts - old_luts:+}, at most +{allow_luts}), "
              f"flip-flops {old_flops} to {flops} ({flops - old_flops:+}, at most +{allow_flops}), "
              f"block RAMs {old_rams} to {rams}: {'within' if within else 'OVER'}")

    if args.rst:
        lines = [".. list-table::", "   :header-rows: 1", "",
                 "   * - Unit", f"     - LUTs, {args.label}", "     - LUTs", "     - Allowed growth",
                 f"     - Flip-flops, {args.label}", "     - Flip-flops", "     - Allowed growth",
                 "     - Block RAMs", "     - Result"]
        for unit, old_luts, luts, allow_luts, old_flops, flops, allow_flops, old_rams, rams, within in rows:
            lines += [f"   * - {unit}", f"     - {old_luts:,}", f"     - {luts:,} ({luts - old_luts:+,})",
                      f"     - {allow_luts}", f"     - {old_flops:,}", f"     - {flops:,} ({flops - old_flops:+,})",
                      f"     - {allow_flops}", f"     - {old_rams} to {rams}",
                      f"     - {'within' if within else 'over'}"]
        with open(args.rst, "w") as table:
            table.write("\n".join(lines) + "\n")
    if not all(row[-1] for row in rows):
        print("unit-growth: a bounded unit grew by a tenth or more, or gained a block RAM")
        return 1
    print("unit-growth: every bounded unit within its allowance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
