#!/usr/bin/env python3
"""Device and option check of every synthesis and place-and-route command"""

import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

DEVICE_OPTIONS = [["--85k"], ["--package", "CABGA756"], ["--speed", "8"]]
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-rel-clk"]

# Out-of-context runs are judged by timing_report.py, not by nextpnr itself
ALLOW_FAIL_SCRIPTS = {"flow/ooc.sh"}


def commands_in_text(text):
    # Join continued lines, then split at command separators
    joined = re.sub(r"\\\n\s*", " ", text)
    for line in joined.splitlines():
        line = line.split("#", 1)[0] if not line.lstrip().startswith(("yosys", "\"")) else line
        for part in re.split(r";|&&|\|\|", line):
            yield part.strip()


def has_option(words, option):
    for index in range(len(words) - len(option) + 1):
        if words[index:index + len(option)] == option:
            return True
    return False


def check_nextpnr(where, command, errors, allow_fail=False):
    try:
        words = shlex.split(command)
    except ValueError:
        words = command.split()
    for option in DEVICE_OPTIONS:
        if not has_option(words, option):
            errors.append(f"{where}: nextpnr-ecp5 without {' '.join(option)}: {command[:100]}")
    for option in FORBIDDEN:
        if option in words and not (allow_fail and option == "--timing-allow-fail"):
            errors.append(f"{where}: nextpnr-ecp5 with {option}")


def check_synth(where, command, errors):
    for match in re.finditer(r"synth_ecp5([^;\"]*)", command):
        if "-nowidelut" not in match.group(1).split():
            errors.append(f"{where}: synth_ecp5 without -nowidelut")


def main():
    errors = []
    found = {"nextpnr": 0, "synth": 0}

    # Check what make would run for the full flow
    print("flow: expanding the make recipes of synth, pack, pnr and bitstream")
    result = subprocess.run(["make", "-n", "-B", "--no-print-directory", "synth", "pack", "pnr", "bitstream"],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        errors.append(f"make -n failed: {result.stderr.strip()[-200:]}")
    for command in commands_in_text(result.stdout):
        if command.startswith("nextpnr-ecp5"):
            found["nextpnr"] += 1
            check_nextpnr("make", command, errors)
        if "synth_ecp5" in command:
            found["synth"] += 1
            check_synth("make", command, errors)

    # Check the scripts that the recipes call
    scripts = sorted(ROOT.glob("flow/*.sh")) + sorted(ROOT.glob("flow/*.ys"))
    for path in scripts:
        name = str(path.relative_to(ROOT))
        print(f"flow: reading {name}")
        for command in commands_in_text(path.read_text()):
            if command.startswith("nextpnr-ecp5"):
                found["nextpnr"] += 1
                check_nextpnr(name, command, errors, allow_fail=name in ALLOW_FAIL_SCRIPTS)
            if "synth_ecp5" in command:
                found["synth"] += 1
                check_synth(name, command, errors)

    print(f"flow: {found['nextpnr']} nextpnr-ecp5 and {found['synth']} synth_ecp5 commands checked")
    if found["nextpnr"] < 3 or found["synth"] < 2:
        errors.append("fewer tool commands than the flow has (pack, pnr, ooc and two syntheses)")
    for error in errors:
        print(f"flow: ERROR {error}")
    print(f"flow: {len(errors)} error(s)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
