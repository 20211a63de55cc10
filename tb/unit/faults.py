#!/usr/bin/env python3
"""Planted faults in copies of the lane and encoder RTL."""

import argparse
import hashlib
import json
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tb" / "unit" / "faults.tsv"
COLUMNS = ["id", "file", "line", "operator", "occurrence", "line_sha", "status"]
TARGET_FILES = ["engine/dfl_lane*.v", "engine/dfl_encoder*.v", "engine/dfl_packer*.v"]

# Each operator rewrites one occurrence of its pattern in the right-hand side of a line
OPERATORS = {
    "ge_to_gt": (r">=", ">"),
    "gt_to_ge": (r"(?<![-=>])>(?![>=])", ">="),
    "le_to_lt": (r"<=", "<"),
    "lt_to_le": (r"(?<![<])<(?![<=])", "<="),
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "const_plus_one": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "invert_if": (r"\bif\s*\(", None),
}


def log(message):
    print(message, flush=True)


def sha(text):
    return hashlib.sha1(text.strip().encode()).hexdigest()[:12]


def code_part(line):
    """Return (start, end) of the part of a line that a fault may change."""
    end = line.find("//")
    end = len(line) if end < 0 else end
    start = 0
    statement = re.match(r"\s*(assign\s+)?[\w\[\]:.{}, ]+?\s*(<=|=)(?!=)", line[:end])
    if statement:
        start = statement.end()
    return start, end


def sites(line, operator):
    pattern, _ = OPERATORS[operator]
    stripped = line.strip()
    if not stripped or stripped.startswith(("//", "/*", "*", "`", "module", "input", "output", "parameter")):
        return []
    if re.match(r"(wire|reg|logic|integer|genvar)\b", stripped) and "=" not in stripped:
        return []
    start, end = code_part(line)
    if operator == "invert_if":
        start = 0
    found = [match for match in re.finditer(pattern, line[:end]) if match.start() >= start]
    if operator == "le_to_lt":
        found = [match for match in found if not nonblocking(line, match.start())]
    return found


def nonblocking(line, position):
    """Tell a nonblocking assignment from a less-or-equal by what stands before it."""
    before = re.split(r"\)|;|\bbegin\b|\belse\b", line[:position])[-1]
    return re.fullmatch(r"\s*[\w\[\]:.{}, +-]+\s*", before) is not None


def mutate(line, operator, occurrence):
    matches = sites(line, operator)
    if occurrence >= len(matches):
        return None
    match = matches[occurrence]
    if operator == "const_plus_one":
        replacement = str(int(match.group(1)) + 1)
    elif operator == "invert_if":
        close = matching_paren(line, match.end() - 1)
        if close is None:
            return None
        return line[:match.end()] + "!(" + line[match.end():close] + ")" + line[close:]
    else:
        replacement = OPERATORS[operator][1]
    return line[:match.start()] + replacement + line[match.end():]


def matching_paren(line, opening):
    depth = 0
    for index in range(opening, len(line)):
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        if depth == 0:
            return index
    return None


def target_files(rtl):
    files = sorted({path for pattern in TARGET_FILES for path in rtl.glob(pattern)})
    if not files:
        raise SystemExit("faults: no lane or encoder RTL to plant faults in")
    return files


def read_table(table):
    if not table.exists():
        return []
    lines = table.read_text().splitlines()
    return [dict(zip(COLUMNS, line.split("\t"))) for line in lines[1:] if line.strip()]


def draw(rtl, table, count, seed):
    """Add count rows drawn at random from every site of every operator."""
    rows = read_table(table)
    taken = {(row["file"], row["line"], row["operator"], row["occurrence"]) for row in rows}
    candidates = []
    for path in target_files(rtl):
        relative = str(path.relative_to(rtl.parent))
        for number, line in enumerate(path.read_text().splitlines(), 1):
            for operator in OPERATORS:
                for occurrence in range(len(sites(line, operator))):
                    key = (relative, str(number), operator, str(occurrence))
                    if key not in taken:
                        candidates.append((key, sha(line)))
    # Pick the operator first, so that constants, which are the most common site, do not crowd out the rest
    generator = random.Random(seed)
    chosen = []
    while len(chosen) < count and candidates:
        operator = generator.choice(sorted({key[2] for key, _line_sha in candidates}))
        pick = generator.choice([candidate for candidate in candidates if candidate[0][2] == operator])
        candidates.remove(pick)
        chosen.append(pick)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    for (relative, number, operator, occurrence), line_sha in chosen:
        rows.append(dict(zip(COLUMNS, [str(next_id), relative, number, operator, occurrence, line_sha])))
        log(f"faults: drew {next_id}: {relative}:{number} {operator} #{occurrence}")
        next_id += 1
    write_table(table, rows)
    log(f"faults: {len(rows)} rows in {table}, {len(candidates)} sites left undrawn")


def add(rtl, table, contains, operator):
    """Add a row for the first line that holds a given text, such as a limit from the specification."""
    rows = read_table(table)
    for path in target_files(rtl):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            found = sites(line, operator)
            if contains not in line or not found:
                continue
            occurrence = next((index for index, match in enumerate(found) if contains in match.group(0)), 0)
            row_id = str(max([int(row["id"]) for row in rows] + [0]) + 1)
            relative = str(path.relative_to(rtl.parent))
            rows.append(dict(zip(COLUMNS, [row_id, relative, str(number), operator, str(occurrence), sha(line)])))
            write_table(table, rows)
            log(f"faults: added {row_id}: {relative}:{number} {operator} #{occurrence}")
            return
    raise SystemExit(f"faults: no line holds {contains!r} with a site for {operator}")


def write_table(table, rows):
    table.write_text("\t".join(COLUMNS) + "\n"
                     + "".join("\t".join(row.get(c, "") for c in COLUMNS) + "\n" for row in rows))


def plant(rtl, row, destination):
    """Copy the RTL and apply one row; return None or the reason that it cannot be planted."""
    if destination.exists():
        shutil.rmtree(destination)
    shutil.copytree(rtl, destination)
    path = destination.joinpath(*Path(row["file"]).parts[1:])
    if not path.exists():
        return "file is gone"
    lines = path.read_text().splitlines(keepends=True)

    # Follow a line that edits above it have moved, to the nearest copy
    moved = [index + 1 for index, line in enumerate(lines) if sha(line) == row["line_sha"]]
    if not moved:
        return "line is gone"
    number = min(moved, key=lambda candidate: abs(candidate - int(row["line"])))
    if number != int(row["line"]):
        log(f"    line moved to {number}")
    changed = mutate(lines[number - 1], row["operator"], int(row["occurrence"]))
    if changed is None or changed == lines[number - 1]:
        return "operator no longer applies"
    lines[number - 1] = changed
    path.write_text("".join(lines))
    return None


def enclosing_module(path, number):
    lines = path.read_text().splitlines()[:number]
    for line in reversed(lines):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            return match.group(1)
    return None


def prove_equivalent(rtl, row, work):
    """Plant the fault and prove with Yosys that its module still equals the original."""
    reason = plant(rtl, row, work / "rtl")
    if reason:
        return False, f"not planted: {reason}"
    relative = Path(*Path(row["file"]).parts[1:])
    original, faulty = rtl / relative, work / "rtl" / relative
    changed = [index + 1 for index, (old, new) in
               enumerate(zip(original.read_text().splitlines(), faulty.read_text().splitlines())) if old != new]
    module = enclosing_module(original, changed[0]) if changed else None
    if module is None:
        return False, "no module encloses the changed line"

    # Keep every other module, the RAM wrappers among them, as a black box
    others = [path for path in sorted((rtl / "engine").glob("*.v")) + sorted((rtl / "wrappers" / "asic").glob("*.v"))
              if path != original]
    script = [f"read_verilog -lib {path}" for path in others]
    script += [f"read_verilog -sv {original}", f"rename {module} gold",
               f"read_verilog -sv {faulty}", f"rename {module} gate",
               "proc", "memory", "opt_clean -purge", "async2sync",
               "equiv_make gold gate equiv", "hierarchy -top equiv",
               "equiv_simple -seq 2", "equiv_status -assert"]
    (work / "equiv.ys").write_text("\n".join(script) + "\n")
    log_path = work / "equiv.log"
    log_path.unlink(missing_ok=True)
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log_path), "-s", str(work / "equiv.ys")],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, f"yosys did not finish: {error}"
    text = log_path.read_text(errors="replace") if log_path.exists() else ""
    proven = re.search(r"Of those cells (\d+) are proven and 0 are unproven", text)
    if result.returncode != 0 or not proven:
        errors = [line for line in (text + result.stderr).splitlines() if "ERROR" in line]
        return False, (errors or [f"yosys exited with {result.returncode}"])[-1].strip()
    return True, f"yosys proves all {proven.group(1)} matched signals of {module} equal"


def run(rtl, table, build_root, dflc, only):
    rows = [row for row in read_table(table) if not only or row["id"] in only]
    if not rows:
        raise SystemExit("faults: the fault table is empty, draw rows first")

    # Judge each fault only by runs that pass on the unchanged RTL
    baseline = build_root / "faults" / "baseline"
    if baseline.exists():
        shutil.rmtree(baseline)
    shutil.copytree(rtl, baseline / "rtl")
    for kind in sorted({kind_of(row) for row in rows if row.get("status") != "equivalent"}):
        log(f"faults: {kind} plan on the unchanged RTL")
        outcome_file = baseline / f"{kind}.json"
        detect(baseline, kind, dflc, outcomes=outcome_file)
        outcomes = json.loads(outcome_file.read_text()) if outcome_file.exists() else {}
        passing = sum(outcomes.values())
        log(f"    {passing} of {len(outcomes)} runs pass; a fault is judged by these")
        if not passing:
            raise SystemExit(f"faults: no run of the {kind} plan passes on the unchanged RTL, so no fault can be judged")

    caught = missed = equivalent = unproved = 0
    results = []
    for row in rows:
        label = f"fault {row['id']}: {row['file']}:{row['line']} {row['operator']} #{row['occurrence']}"
        log(label)
        work = build_root / "faults" / row["id"]

        # Listed as equivalent: prove it instead of simulating
        if row.get("status") == "equivalent":
            proved, detail = prove_equivalent(rtl, row, work)
            outcome = "equivalent" if proved else "equivalence not proved"
            log(f"    {outcome}: {detail}")
            results.append((row, outcome, detail))
            if proved:
                equivalent += 1
            else:
                unproved += 1
            continue

        reason = plant(rtl, row, work / "rtl")
        if reason:
            log(f"    not planted: {reason}")
            results.append((row, "not planted", reason))
            continue
        outcome, detail = detect(work, kind_of(row), dflc, passing=baseline / f"{kind_of(row)}.json")
        log(f"    {outcome}: {detail}")
        results.append((row, outcome, detail))
        if outcome == "missed":
            missed += 1
        elif outcome == "caught":
            caught += 1
    summary = build_root / "faults" / "results.tsv"
    summary.write_text("".join(f"{row['id']}\t{row['file']}:{row['line']}\t{row['operator']}\t{outcome}\t{detail}\n"
                               for row, outcome, detail in results))
    log(f"faults: results in {summary}")
    log(f"faults: {caught} caught, {missed} missed, {equivalent} proved equivalent, {unproved} not proved "
        f"equivalent, {len(results) - caught - missed - equivalent - unproved} not built or no longer present")
    log(f"{caught + equivalent} passed, {missed + unproved} failed")
    if missed or unproved or not caught + equivalent:
        raise SystemExit(1)


def kind_of(row):
    return "lane" if "lane" in Path(row["file"]).name else "encoder"


def detect(work, kind, dflc, passing=None, outcomes=None):
    """Build a copy and run the fault plan, until the first failure unless outcomes are wanted."""
    runner = [sys.executable, str(ROOT / "tb" / "unit" / "run_unit.py")]
    names = {"lane": ["lane", "lane_epoch2"], "encoder": ["encoder"]}[kind]
    for name in names:
        build = subprocess.run(runner + ["build", "--view", "asic", "--kind", "encoder" if name == "encoder" else "lane",
                                         "--epoch-bits", "2" if name.endswith("epoch2") else "16",
                                         "--rtl", str(work / "rtl"), "--out", str(work / f"asic_{name}")],
                               capture_output=True, text=True)
        if build.returncode != 0:
            return "no build", "the faulty copy does not build"
    options = ["--passing", str(passing)] if passing else []
    options += ["--outcomes", str(outcomes), "--keep-going"] if outcomes else []
    plan = subprocess.run(runner + ["faults", "--build", str(work), "--dflc", str(dflc), "--views", "asic",
                                    "--kind", kind] + options, capture_output=True, text=True)
    failures = [line.strip() for line in plan.stdout.splitlines() if line.strip().startswith("FAIL")]
    if plan.returncode != 0 and failures:
        return "caught", failures[0][len("FAIL "):]
    if plan.returncode != 0:
        return "caught", (plan.stdout.strip().splitlines() or ["runner error"])[-1]
    return "missed", plan.stdout.strip().splitlines()[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", required=True)
    run_parser.add_argument("--dflc", required=True)
    run_parser.add_argument("--only", nargs="*")
    add_parser = sub.add_parser("add")
    add_parser.add_argument("--contains", required=True)
    add_parser.add_argument("--operator", choices=sorted(OPERATORS), required=True)
    for each in (draw_parser, run_parser, add_parser):
        each.add_argument("--rtl", default=str(ROOT / "rtl"))
        each.add_argument("--table", default=str(TABLE))
    arguments = parser.parse_args()
    rtl, table = Path(arguments.rtl).resolve(), Path(arguments.table)
    if arguments.command == "draw":
        draw(rtl, table, arguments.count, arguments.seed)
    elif arguments.command == "add":
        add(rtl, table, arguments.contains, arguments.operator)
    else:
        run(rtl, table, Path(arguments.build), Path(arguments.dflc), arguments.only)


if __name__ == "__main__":
    main()
