#!/usr/bin/env python3
"""Held-data and handshake-data crossings of the synthesized netlist against their simulation checks"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cdc_report import Netlist, flop_crossings, read_clocks, register  # noqa: E402

HELD = ("held data", "handshake data")


def checked_words(path):
    """(module, register) pairs that the checker binds a word check to"""
    with open(path) as handle:
        text = handle.read()
    pairs = set()
    for module, body in re.findall(r"^bind\s+(\w+)\s+\w+\b(.*?);", text, re.M | re.S):
        word = re.search(r"\.word\s*\(\s*(\w+)\s*\)", body)
        if not word:
            raise SystemExit(f"held: FAIL, a bind to {module} in {path} has no word connection")
        pairs.add((module, word.group(1)))
    return pairs


def held_crossings(netlist, clocks):
    """Every held-data or handshake-data crossing bit, as in the crossing report"""
    found = []
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "TRELLIS_FF":
            continue
        for crossing, rule, _, _ in flop_crossings(netlist, clocks, name, cell):
            if rule in HELD:
                crossing["rule"] = rule
                found.append(crossing)
    return found


def source_module(netlist, source):
    """Module and register that launch a crossing, from the source flop's file"""
    cell = netlist.cells.get(source)
    if cell is None:
        return None, None
    place = cell.get("attributes", {}).get("src", "").split("|")[0]
    module = os.path.splitext(os.path.basename(place.split(":")[0]))[0]
    return module or None, register(source).split(".")[-1]


def judge(groups, checked, prefix):
    """Print each group against one set of checks and return the error count"""
    errors = 0
    used = set()
    print(f"{prefix} {'from':10s} {'to':10s} {'bits':>4s}  {'verdict':8s} source")
    for (source_domain, domain, place, module, word), members in sorted(groups.items(), key=str):
        if module is None and members[0]["kind"] == "port":
            verdict, note = "exempt", "a pin, held by the device outside"
        elif (module, word) in checked:
            verdict, note = "checked", f"{module}.{word}"
            used.add((module, word))
        else:
            verdict, note = "ERROR", f"no word check bound to {module}.{word}"
            errors += 1
        print(f"{prefix} {source_domain:10s} {domain:10s} {len(members):4d}  {verdict:8s} {place} ({note})")

    # A check that matches no crossing is out of date
    for module, word in sorted(checked - used):
        print(f"{prefix} ERROR the check of {module}.{word} matches no crossing of the netlist")
        errors += 1
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized JSON")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--checker", required=True, help="testbench file that binds the word checks")
    parser.add_argument("--refuse", help="a copy of the checker with a check left out, which must fail")
    args = parser.parse_args()

    for path in [args.netlist, args.lpf, args.checker] + ([args.refuse] if args.refuse else []):
        if not os.path.exists(path):
            print(f"held: FAIL, {path} is missing")
            return 1

    # Read the checks and the crossings
    checked = checked_words(args.checker)
    print(f"held: {len(checked)} word checks in {args.checker}: "
          f"{', '.join(f'{module}.{word}' for module, word in sorted(checked))}")
    clocks = read_clocks(args.lpf)
    netlist = Netlist(args.netlist, clocks)
    crossings = held_crossings(netlist, clocks)
    if not crossings:
        print("held: FAIL, no held-data crossing found, which cannot be right for this design")
        return 1

    # Group the bits by the register that launches them
    groups = collections.defaultdict(list)
    for crossing in crossings:
        if crossing["kind"] == "port":
            key = (crossing["from"], crossing["to"], crossing["source"], None, None)
        else:
            module, word = source_module(netlist, crossing["source"])
            key = (crossing["from"], crossing["to"], register(crossing["source"]), module, word)
        groups[key].append(crossing)

    errors = judge(groups, checked, "held:")
    print(f"held: {len(crossings)} held-data and handshake-data bits in {len(groups)} groups, {errors} error(s)")

    # Judge the copy with a check left out, which must be refused
    if args.refuse:
        refused = judge(groups, checked_words(args.refuse), "held: refuse:")
        if refused == 0:
            print(f"held: FAIL, {args.refuse} passed although it leaves a check out")
            errors += 1
        else:
            print(f"held: {args.refuse} refused with {refused} error(s), as it must be")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
