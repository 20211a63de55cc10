#!/usr/bin/env python3
"""Planted-fault table and runner"""

import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# Fault operators, in a fixed order
# Each is (name, pattern, replacement). A line qualifies when the pattern
# matches; only the first match in the line is changed.
RTL_OPERATORS = [
    ("equal-to-unequal", r"==", "!="),
    ("unequal-to-equal", r"!=", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("less-to-less-equal", r"(?<![<=])<(?![<=])", "<="),
    ("greater-to-greater-equal", r"(?<![->=])>(?![>=])", ">="),
    ("plus-one-to-plus-two", r"\+ 1'b1|\+ 1\b", "+ 2"),
    ("one-bit-flip", r"1'b0", "1'b1"),
    ("zero-bit-flip", r"1'b1", "1'b0"),
    ("invert-condition", r"\bif \((.*)\)", r"if (!(\1))"),
]

CONSTRAINT_OPERATORS = [
    ("halve-frequency", r"FREQUENCY (PORT|NET) (\S+) ([0-9.]+) MHZ",
     lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHZ"),
    ("swap-io-type", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ("move-site", r'SITE "([A-Z]+)([0-9]+)"',
     lambda m: f'SITE "{m.group(1)}{int(m.group(2)) % 30 + 1}"'),
]

FLOW_OPERATORS = [
    ("drop-nowidelut", r" -nowidelut", ""),
    ("change-device", r"--85k", "--45k"),
    ("change-speed", r"--speed 8", "--speed 6"),
]

# Target groups and the check that must catch each fault
GROUPS = [
    ("rtl/engine/dfl_lane*.v", RTL_OPERATORS, "make unit-tb-short"),
    ("rtl/engine/dfl_encoder*.v", RTL_OPERATORS, "make unit-tb-short"),
    ("rtl/engine/dfl_packer*.v", RTL_OPERATORS, "make unit-tb-short"),
    ("rtl/engine/dfl_trace_lane.v", RTL_OPERATORS, "make engine-smoke"),
    ("rtl/shell/dfl_trace.v", RTL_OPERATORS, "make trace-tb"),
    ("rtl/shell/dfl_knobs.v", RTL_OPERATORS, "make knobs-tb"),
    ("constraints/*.lpf", CONSTRAINT_OPERATORS, "make check-constraints"),
    ("flow/synth.sh flow/pnr.sh mk/flow.mk", FLOW_OPERATORS, "make check-flow"),
]


def log(message):
    print(f"mutants: {message}", flush=True)


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t",
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidate_lines(pattern_text, operators):
    files = []
    for pattern in pattern_text.split():
        files += sorted(ROOT.glob(pattern))
    found = []
    for path in files:
        for number, text in enumerate(path.read_text().splitlines(), 1):
            code = text.split("//")[0].split("#")[0] if path.suffix != ".lpf" else text
            if not code.strip():
                continue
            for name, pattern, replacement in operators:
                if re.search(pattern, code):
                    found.append((path.relative_to(ROOT), number, text, name,
                                  pattern, replacement))
    return found


def apply(text, pattern, replacement):
    return re.sub(pattern, replacement, text, count=1)


def operator_table(name):
    for _, operators, _ in GROUPS:
        for entry in operators:
            if entry[0] == name:
                return entry
    raise KeyError(name)


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    rng = random.Random(args.seed)
    next_id = max([int(row["id"][1:]) for row in rows] + [0]) + 1
    for group_files, operators, check in GROUPS:
        if args.group and args.group not in group_files:
            continue
        lines = [entry for entry in candidate_lines(group_files, operators)
                 if (str(entry[0]), str(entry[1])) not in taken]
        if not lines:
            log(f"no candidate line in {group_files}")
            return 1
        for _ in range(args.count):
            path, number, text, name, pattern, replacement = rng.choice(lines)
            rows.append({
                "id": f"M{next_id:03d}", "file": str(path), "line": str(number),
                "operator": name, "original": text.strip(),
                "mutated": apply(text, pattern, replacement).strip(),
                "check": check, "status": "drawn"})
            log(f"drew M{next_id:03d} {path}:{number} {name}")
            next_id += 1
    write_table(rows)
    return 0


def locate(lines, row):
    # Find the original text at its line, or nearby after small edits
    number = int(row["line"]) - 1
    order = sorted(range(len(lines)), key=lambda index: abs(index - number))
    for index in order:
        if lines[index].strip() == row["original"]:
            return index
    return None


def judge(row, args, work, listing):
    """Plant one row's fault in a copy of the tree and run its check, True when caught"""
    copy = work / row["id"]
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    log(f"{row['id']} copying the tree")
    for name in listing:
        source = ROOT / name
        if source.is_file():
            target = copy / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    (copy / "build").mkdir()

    # Plant the fault
    path = copy / row["file"]
    if not path.exists():
        log(f"{row['id']} FAILED: {row['file']} is gone")
        return False
    lines = path.read_text().splitlines(keepends=True)
    index = locate(lines, row)
    if index is None:
        log(f"{row['id']} FAILED: line '{row['original']}' is gone from {row['file']}")
        return False
    name, pattern, replacement = operator_table(row["operator"])[:3]
    mutated = apply(lines[index], pattern, replacement)
    if mutated.strip() != row["mutated"]:
        log(f"{row['id']} FAILED: operator gives '{mutated.strip()}', table says '{row['mutated']}'")
        return False
    lines[index] = mutated
    path.write_text("".join(lines))
    log(f"{row['id']} planted {row['operator']} at {row['file']}:{index + 1}")

    # Run the check, which must fail
    start = time.time()
    try:
        result = subprocess.run(row["check"], shell=True, cwd=copy,
                                capture_output=True, text=True,
                                timeout=args.timeout)
        code = result.returncode
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
    except subprocess.TimeoutExpired:
        code = None
        tail = ["time-out"]
    seconds = time.time() - start
    caught = True
    if code is None:
        log(f"{row['id']} FAILED: check timed out after {seconds:.0f} s")
        caught = False
    elif code == 0:
        log(f"{row['id']} FAILED: '{row['check']}' passed with the fault planted")
        caught = False
    else:
        log(f"{row['id']} caught by '{row['check']}' in {seconds:.0f} s: {' | '.join(tail)}")
    if not args.keep:
        shutil.rmtree(copy)
    return caught


def run(args):
    rows = read_table()
    if not rows:
        log("table is empty")
        return 1
    work = ROOT / args.build / "mutants"
    chosen = []
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["status"] in ("equivalent", "argued"):
            log(f"{row['id']} is listed as {row['status']} and is not run")
            continue
        chosen.append(row)

    # Each row works in its own copy of the same files, so rows can run side by side
    listing = subprocess.run(["git", "-C", str(ROOT), "ls-files", "-co", "--exclude-standard", "-z"],
                             check=True, capture_output=True).stdout.decode().split("\0")
    listing = [name for name in listing if name]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        caught = list(pool.map(lambda row: judge(row, args, work, listing), chosen))
    failures = caught.count(False)
    total = len([row for row in rows if not args.only or row["id"] in args.only])
    print(f"{total - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--group")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", default="build")
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--keep", action="store_true")
    run_parser.add_argument("--jobs", type=int, default=1, help="rows run side by side")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
