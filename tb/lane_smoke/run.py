#!/usr/bin/env python3
"""Lane smoke test: Verilator runs of dfl_lane against dflc tokens."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RTL = [
    "rtl/engine/dfl_lane.v",
    "rtl/engine/dfl_lane_bucket.v",
    "rtl/engine/dfl_lane_fetch.v",
    "rtl/engine/dfl_lane_history.v",
    "rtl/engine/dfl_lane_match.v",
    "rtl/wrappers/asic/dfl_sram_dp.v",
]
CASES = os.path.join(ROOT, "tests", "cases")
RATE_MIN = 0.625


def say(text):
    print("lane-smoke: " + text, flush=True)


def build(out, name, extra):
    obj = os.path.join(out, name)
    say("building %s" % name)
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-O2", "-Wall",
               "--top-module", "dfl_lane", "-Mdir", obj] + extra
    command += [os.path.join(ROOT, f) for f in RTL]
    command.append(os.path.join(ROOT, "tb", "lane_smoke", "lane_smoke.cpp"))
    log = os.path.join(out, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say("FAIL build of %s, see %s" % (name, log))
        sys.exit(1)
    return os.path.join(obj, "Vdfl_lane")


def expected(dflc, out, data, block):
    path = os.path.join(out, "%s.%d.tok" % (os.path.basename(data), block))
    with open(path, "w") as handle:
        result = subprocess.run([dflc, "tokens", data, "--block", str(block)], stdout=handle)
    if result.returncode != 0:
        say("FAIL dflc on %s" % data)
        sys.exit(1)
    return path


def run(binary, data, block, tokens, extra=()):
    command = [binary, data, str(block), tokens] + list(extra)
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    rate = None
    for line in result.stdout.splitlines():
        if "bytes per cycle" in line:
            rate = float(line.split(",")[-1].split()[0])
    return result.returncode, rate, result.stdout + result.stderr


def xcheck(dflc, out, name, block):
    """Four-state run in Icarus: tokens and no X or Z on the control outputs."""
    data = os.path.join(CASES, name)
    raw = open(data, "rb").read()
    data_hex = os.path.join(out, name + ".hex")
    token_hex = os.path.join(out, name + ".%d.tok.hex" % block)
    with open(data_hex, "w") as handle:
        handle.write("".join("%02x\n" % b for b in raw))
    words = []
    with open(expected(dflc, out, data, block)) as handle:
        for line in handle:
            field = line.split()
            if field[0] == "L":
                words.append(int(field[1], 16) << 22)
            elif field[0] == "M":
                words.append(1 << 30 | int(field[1]) << 13 | int(field[2]))
            else:
                words.append(2 << 30)
    with open(token_hex, "w") as handle:
        handle.write("".join("%08x\n" % w for w in words))
    image = os.path.join(out, "xcheck.vvp")
    sources = [os.path.join(ROOT, "tb", "lane_smoke", "lane_xcheck_tb.v")] + [os.path.join(ROOT, f) for f in RTL]
    if subprocess.run(["iverilog", "-g2005", "-o", image] + sources).returncode != 0:
        return False, "iverilog failed"
    result = subprocess.run(["vvp", "-n", image, "+data=" + data_hex, "+tokens=" + token_hex,
                             "+bytes=%d" % len(raw), "+block=%d" % block, "+count=%d" % len(words)],
                            capture_output=True, text=True, timeout=1800)
    passed = "lane-xcheck: PASS" in result.stdout
    return passed, result.stdout[-1500:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dflc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--long", action="store_true", help="add the rate corpus")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    manifest = []
    with open(os.path.join(CASES, "MANIFEST.tsv")) as handle:
        for line in handle.read().splitlines()[1:]:
            fields = line.split("\t")
            manifest.append((fields[0], int(fields[1])))
    if not manifest:
        say("FAIL no cases in MANIFEST.tsv")
        return 1

    lane = build(args.out, "lane", [])
    wrap = build(args.out, "lane_wrap", ["-GEPOCH_BITS=2"])
    failures = []

    # Show that a wrong expected token is caught
    data = os.path.join(CASES, "ci_text_100.bin")
    tokens = expected(args.dflc, args.out, data, 100)
    planted = tokens + ".planted"
    with open(tokens) as source, open(planted, "w") as target:
        lines = source.read().splitlines()
        lines[3] = "L 00" if lines[3] != "L 00" else "L 01"
        target.write("\n".join(lines) + "\n")
    code, _, _ = run(lane, data, 100, planted)
    if code == 0:
        failures.append("planted token mismatch was not caught")
    say("planted token mismatch %s" % ("caught" if code else "NOT caught"))

    # Every edge and short-frame case, then with stalls and another SRAM fill
    runs = []
    for name, block in manifest:
        if name.startswith("rate_") and not args.long:
            continue
        runs.append((lane, name, block, [], name.startswith("rate_")))
    for name, block in manifest:
        if name.startswith("ci_") or name in ("edge_block_end.bin", "edge_overlap.bin", "edge_collide.bin"):
            runs.append((lane, name, block, ["stall", "30", "seed", "3", "+dfl_sram_seed=77"], False))
    for name, block in (("ci_repeat_2k.bin", 200), ("ci_mix_4k.bin", 256)):
        runs.append((wrap, name, block, [], False))
    runs.append((lane, "ci_records_1k.bin", 256, ["reset", "2"], False))
    runs.append((lane, "ci_repeat_2k.bin", 500, ["cut", "1", "stall", "10"], False))

    for binary, name, block, extra, rated in runs:
        data = os.path.join(CASES, name)
        tokens = expected(args.dflc, args.out, data, block)
        label = "%s block %d%s%s" % (name, block, " " + " ".join(extra) if extra else "",
                                      " (epoch wrap build)" if binary == wrap else "")
        code, rate, text = run(binary, data, block, tokens, extra)
        verdict = "pass" if code == 0 else "FAIL"
        if code == 0 and rated and (rate is None or rate < RATE_MIN):
            verdict = "FAIL rate"
        say("%-60s %s%s" % (label, verdict, "" if rate is None else ", %.3f bytes per cycle" % rate))
        if verdict != "pass":
            failures.append(label)
            sys.stdout.write(text[-2000:])

    for name, block in (("ci_mix_4k.bin", 1500), ("edge_collide.bin", 4096)):
        passed, text = xcheck(args.dflc, args.out, name, block)
        say("%-60s %s" % (name + " four-state in Icarus", "pass" if passed else "FAIL"))
        if not passed:
            failures.append(name + " four-state")
            sys.stdout.write(text)
    runs += [None, None]

    if failures:
        say("FAIL %d of %d: %s" % (len(failures), len(runs) + 1, "; ".join(failures)))
        return 1
    say("PASS %d runs" % (len(runs) + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
