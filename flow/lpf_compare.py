#!/usr/bin/env python3
# Compare the pin, I/O standard and clock lines of two LPF files

import argparse
import re
import subprocess
import sys

KINDS = {"LOCATE": "pin", "IOBUF": "I/O standard", "FREQUENCY": "clock", "PERIOD": "clock"}


def statements(text, where):
    """Pin, I/O standard and clock statements, keyed by kind and object"""
    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] not in KINDS:
            continue
        match = re.match(r'^(\w+)\s+(COMP|PORT|NET)\s+"([^"]+)"\s+(.*);$', line)
        if not match:
            raise ValueError(f"{where}:{number}: cannot parse: {line}")
        kind, scope, name, rest = match.groups()
        key = (KINDS[kind], f"{scope} {name}")
        if key in found:
            raise ValueError(f"{where}:{number}: second {key[0]} line for {key[1]}")
        found[key] = " ".join(rest.split())
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the pin, I/O standard and clock lines of an LPF "
                                                 "with those of the same file at a given commit.")
    parser.add_argument("lpf", help="LPF of this checkout")
    parser.add_argument("--commit", required=True, help="commit whose LPF is the reference")
    args = parser.parse_args()

    print(f"lpf-compare: {args.lpf} against {args.commit}", flush=True)
    try:
        reference = subprocess.run(["git", "show", f"{args.commit}:{args.lpf}"], check=True,
                                   capture_output=True, text=True).stdout
    except subprocess.CalledProcessError as error:
        print(f"lpf-compare: cannot read {args.lpf} at {args.commit}: {error.stderr.strip()}")
        return 1
    with open(args.lpf) as handle:
        current = handle.read()
    try:
        old = statements(reference, f"{args.commit}:{args.lpf}")
        new = statements(current, args.lpf)
    except ValueError as error:
        print(f"lpf-compare: {error}")
        return 1

    differences = 0
    for key in sorted(set(old) | set(new)):
        if old.get(key) != new.get(key):
            differences += 1
            print(f"lpf-compare: {key[0]} of {key[1]}: {old.get(key, 'absent')} became {new.get(key, 'absent')}")
    counts = {kind: sum(1 for key in new if key[0] == kind) for kind in sorted(set(KINDS.values()))}
    print("lpf-compare: " + ", ".join(f"{count} {kind} lines" for kind, count in counts.items())
          + f", {differences} differences")
    return 1 if differences or not new else 0


if __name__ == "__main__":
    sys.exit(main())
