#!/usr/bin/env python3
"""Line coverage of the trace RTL from an lcov file"""

import sys


def main():
    if len(sys.argv) < 3:
        print("usage: line_coverage.py FILE.info SOURCE...", file=sys.stderr)
        return 2
    wanted = set(sys.argv[2:])
    lines = {}
    current = None

    # Collect the hit count of every line of the wanted sources
    with open(sys.argv[1]) as handle:
        for row in handle:
            row = row.strip()
            if row.startswith("SF:"):
                path = row[3:]
                current = next((name for name in wanted if path.endswith(name)), None)
            elif row.startswith("DA:") and current:
                number, count = row[3:].split(",")[:2]
                key = (current, int(number))
                lines[key] = max(lines.get(key, 0), int(count))

    missing = sorted(wanted - {name for name, _ in lines})
    for name in missing:
        print(f"coverage: {name} has no lines in {sys.argv[1]}")

    total_hit = 0
    for name in sorted(wanted - set(missing)):
        counts = [count for (source, _), count in lines.items() if source == name]
        hit = sum(1 for count in counts if count > 0)
        total_hit += hit
        print(f"coverage: {name:32s} {hit:4d} of {len(counts):4d} lines, {100.0 * hit / len(counts):5.1f} %")
    print(f"coverage: all {total_hit} of {len(lines)} lines, {100.0 * total_hit / max(len(lines), 1):5.1f} %")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
