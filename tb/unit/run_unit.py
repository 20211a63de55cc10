#!/usr/bin/env python3
"""Lane and encoder unit test runner."""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
import time
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TB_DIR = ROOT / "tb" / "unit"
RATE_TARGET = 0.625
BLOCK_MAX = 65536
DIST_MAX = 7920
BURST_BYTES = 81920
BURST_STALL = 12000

# Cases built for a conflict count: one must count CANDIDATE_CONFLICT, and
# blocks too short to hash must count nothing
COUNTER_CASES = {
    "ci_cluster_4k.bin": "conflict_wanted",
    "edge_block_1.bin": "counts_zero",
    "edge_block_2.bin": "counts_zero",
}


# A case built for the race on the block's last history word must meet it in
# every run with the plans' input gaps, which it needs (at 10 % it rarely does)
RACE_CASES = {"edge_run_end.bin"}
RACE_GAP = 30


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


# Builds

def build(view, kind, epoch_bits, rtl, out, simulator):
    out = Path(out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl = Path(rtl).resolve()
    sources = [str(TB_DIR / "tb_unit.sv")]
    if view == "fpga":
        sources.insert(0, str(TB_DIR / "dp16kd_model.v"))
    libraries = [rtl / "engine", rtl / "wrappers" / view]
    defines = ["WITH_ENCODER"] if kind == "encoder" else []

    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-O3", "--top-module", "tb_unit",
                   "-o", "Vtb_unit", "--Mdir", str(out / "obj"), "-j", "2", "--build-jobs", "2",
                   "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--timescale", "1ns/1ps", "+libext+.v+.sv", f"-GEPOCH_BITS={epoch_bits}"]
        for library in libraries:
            command += ["-y", str(library), f"-I{library}"]
        command += [f"-D{define}" for define in defines]
        command += sources
        binary = out / "obj" / "Vtb_unit"
    else:
        binary = out / "tb_unit.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "tb_unit", "-Y", ".v", "-Y", ".sv",
                   "-P", f"tb_unit.EPOCH_BITS={epoch_bits}"]
        for library in libraries:
            command += ["-y", str(library), "-I", str(library)]
        command += [f"-D{define}" for define in defines]
        command += sources

    log(f"build: {view} {kind} epoch bits {epoch_bits} with {simulator} in {out}")
    (out / "simulator").unlink(missing_ok=True)
    with open(out / "build.log", "w") as build_log:
        result = subprocess.run(command, stdout=build_log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not binary.exists():
        tail = (out / "build.log").read_text(errors="replace").splitlines()[-20:]
        log("\n".join(tail))
        raise CheckError(f"build of {view} {kind} failed, see {out / 'build.log'}")
    (out / "simulator").write_text(f"{simulator}\n{binary}\n")
    return binary


# Model output

def run_dflc(dflc, arguments):
    result = subprocess.run([str(dflc)] + arguments, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"dflc {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def block_slices(size, block):
    return [(start, min(block, size - start)) for start in range(0, size, block)]


def expected_tokens(dflc, data, path, block, work):
    """Convert the model's tokens to the testbench's packed form and check their shape."""
    target = work / "tokens.bin"
    text = run_dflc(dflc, ["tokens", str(path), "--block", str(block)])
    packed = bytearray()
    slices = block_slices(len(data), block)
    block_index = 0
    position = 0
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if block_index >= len(slices):
            raise CheckError(f"dflc tokens line {number}: token after the last block: {line!r}")
        start, length = slices[block_index]
        if len(fields) == 2 and fields[0] == "L" and re.fullmatch(r"[0-9a-f]{2}", fields[1]):
            literal = int(fields[1], 16)
            if data[start + position] != literal:
                raise CheckError(f"dflc tokens line {number}: literal {literal:02x} is not the block byte")
            word = literal
            position += 1
        elif len(fields) == 3 and fields[0] == "M" and fields[1].isdigit() and fields[2].isdigit():
            match_length, distance = int(fields[1]), int(fields[2])
            if not (3 <= match_length <= 258 and 1 <= distance <= min(DIST_MAX, position)):
                raise CheckError(f"dflc tokens line {number}: match {match_length} {distance} is out of range")
            word = 1 << 30 | match_length << 21 | distance << 8
            position += match_length
        elif fields == ["E"]:
            if position != length:
                raise CheckError(f"dflc tokens: block {block_index} covers {position} of {length} bytes")
            word = 2 << 30
            block_index += 1
            position = 0
        else:
            raise CheckError(f"dflc tokens line {number}: cannot parse {line!r}")
        if position > length:
            raise CheckError(f"dflc tokens line {number}: block {block_index} runs past {length} bytes")
        packed += word.to_bytes(4, "little")
    if block_index != len(slices):
        raise CheckError(f"dflc tokens gave {block_index} blocks, the case has {len(slices)}")
    target.write_bytes(packed)
    return target, len(packed) // 4


def expected_stream(dflc, data, path, block, work):
    """Concatenate the model's compressed blocks and check that each inflates to its block."""
    prefix = work / "model"
    for old in work.glob("model.*.bin"):
        old.unlink()
    text = run_dflc(dflc, ["compress", str(path), "--block", str(block), "--out", str(prefix)])
    slices = block_slices(len(data), block)
    stream = bytearray()
    lengths = []
    for index, (start, length) in enumerate(slices):
        part = Path(f"{prefix}.{index}.bin")
        if not part.exists():
            raise CheckError(f"dflc compress wrote no {part.name}")
        compressed = part.read_bytes()
        if inflate(compressed) != data[start:start + length]:
            raise CheckError(f"the model's block {index} does not inflate to its input")
        if len(compressed) > (9 * length + 10 + 7) // 8:
            raise CheckError(f"the model's block {index} exceeds the worst-case size")
        stream += compressed
        lengths.append(len(compressed))
    if len(text.splitlines()) != len(slices):
        raise CheckError(f"dflc compress listed {len(text.splitlines())} blocks, the case has {len(slices)}")
    (work / "stream.bin").write_bytes(stream)
    (work / "lengths.txt").write_text("".join(f"{length}\n" for length in lengths))
    return work / "stream.bin", work / "lengths.txt"


def inflate(compressed):
    engine = zlib.decompressobj(wbits=-15)
    result = engine.decompress(compressed) + engine.flush()
    if not engine.eof or engine.unused_data:
        raise CheckError("the stream does not end exactly at its final block")
    return result


def check_dump(dump, data, block, lengths_path):
    lengths = [int(line) for line in lengths_path.read_text().split()]
    seen = {}
    for line in dump.read_text().splitlines():
        index_text, _, hex_text = line.partition(" ")
        seen[int(index_text)] = bytes.fromhex(hex_text)
    slices = block_slices(len(data), block)
    for index, (start, length) in enumerate(slices):
        if index not in seen:
            raise CheckError(f"the encoder output of block {index} is missing")
        try:
            restored = inflate(seen[index])
        except (zlib.error, CheckError) as error:
            raise CheckError(f"block {index} does not inflate: {error}")
        if restored != data[start:start + length]:
            raise CheckError(f"block {index} inflates to other bytes than its input")
        if len(seen[index]) != lengths[index]:
            raise CheckError(f"block {index} has {len(seen[index])} bytes, the model {lengths[index]}")
    return len(slices)


# Cases

class Case:
    def __init__(self, label, path, block, data=None):
        self.label = label
        self.path = Path(path)
        self.block = block
        self.data = data

    def load(self):
        if self.data is None:
            self.data = self.path.read_bytes()
        if not self.data:
            raise CheckError(f"{self.path} is empty")
        return self.data


def repeated_case(manifest, work, count):
    """Repeat 4 KiB of text, so that buckets left from an earlier block of the same epoch find matches."""
    texts = [case for case, _group in manifest if "text" in case.label and len(case.load()) >= 4096]
    if not texts:
        raise CheckError("the manifest has no text case of 4 KiB or more for the epoch test")
    data = texts[0].load()[:4096]
    path = work / "epoch_repeat.bin"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(data * count)
    return Case(f"{texts[0].label} 4 KiB x{count}", path, len(data))


def burst_case(work):
    """Mix fresh random bytes with copies, a full block and a quarter block, for the long output stalls."""
    generator = random.Random(20481)
    data = bytearray(generator.randbytes(64))
    while len(data) < BURST_BYTES:
        if generator.random() < 0.5:
            data += generator.randbytes(generator.randint(16, 512))
        else:
            distance = generator.randint(1, min(DIST_MAX, len(data)))
            for _ in range(generator.randint(3, 258)):
                data.append(data[-distance])
    path = work / "burst_80k.bin"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(bytes(data[:BURST_BYTES]))
    return Case("burst_80k.bin", path, BLOCK_MAX)


def formal_cases():
    folder = ROOT / "tests" / "cases" / "formal"
    files = sorted(path for path in folder.glob("*") if path.is_file() and path.suffix != ".md") \
        if folder.is_dir() else []
    log(f"cases: {len(files)} counterexample files in tests/cases/formal")
    return [Case(f"formal/{path.name}", path, min(max(path.stat().st_size, 1), BLOCK_MAX)) for path in files]


# Simulation

def simulator_of(build_dir):
    kind, binary = (build_dir / "simulator").read_text().split()
    return kind, binary


def run_case(build_dir, kind, case, seed, settings, dflc, work, rate=False, timeout=3600, echo=False):
    data = case.load()
    work.mkdir(parents=True, exist_ok=True)
    tokens, token_count = expected_tokens(dflc, data, case.path, case.block, work)
    plusargs = [f"+name={case.label}", f"+data={case.path}", f"+size={len(data)}", f"+block={case.block}",
                f"+tokens={tokens}", f"+seed={seed}"]
    if kind == "encoder":
        stream, lengths = expected_stream(dflc, data, case.path, case.block, work)
        dump = work / "dump.txt"
        if dump.exists():
            dump.unlink()
        plusargs += [f"+stream={stream}", f"+lengths={lengths}", f"+dump={dump}"]
    plusargs += [f"+{key}={value}" for key, value in settings.items()]
    if case.label in COUNTER_CASES:
        plusargs.append(f"+{COUNTER_CASES[case.label]}")
    if case.label in RACE_CASES and settings.get("in_gap", 0) >= RACE_GAP:
        plusargs.append("+race_wanted")
    if rate:
        plusargs.append("+rate")

    simulator, binary = simulator_of(build_dir)
    if simulator == "verilator":
        command = [binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + plusargs
    else:
        command = ["vvp", "-n", binary] + plusargs

    started = time.time()
    lines = []
    with open(work / "sim.log", "w") as sim_log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT)
        try:
            for line in process.stdout:
                sim_log.write(line)
                lines.append(line.rstrip("\n"))
                if echo and line.startswith("tb: block"):
                    log("    " + line.rstrip())
                if time.time() - started > timeout:
                    process.kill()
                    raise CheckError(f"timed out after {timeout} s")
        finally:
            process.wait()

    failures = [line for line in lines if line.startswith("tb: FAIL")]
    if failures:
        raise CheckError(failures[0][len("tb: FAIL "):])
    passes = [line for line in lines if line.startswith("tb: PASS")]
    if process.returncode != 0 or not passes:
        tail = " / ".join(lines[-3:])
        raise CheckError(f"simulator exited with {process.returncode} and no pass line ({tail})")
    match = re.search(r", (\d+) tokens,", passes[0])
    if not match or int(match.group(1)) != token_count:
        raise CheckError(f"the testbench checked a different token count than the model's {token_count}")

    result = {"tokens": token_count, "seconds": time.time() - started}
    race_lines = [re.match(r"tb: last-word races (\d+), the first at cycle (-?\d+)$", line) for line in lines
                  if line.startswith("tb: last-word races ")]
    if len(race_lines) != 1 or not race_lines[0]:
        raise CheckError("the testbench printed no race count")
    result["races"] = int(race_lines[0].group(1))
    if kind == "encoder":
        result["blocks"] = check_dump(work / "dump.txt", data, case.block, work / "lengths.txt")
    if rate:
        rate_lines = [line for line in lines if line.startswith("tb: RATE ")]
        match = re.search(r" (\d+) bytes in (\d+) cycles", rate_lines[0]) if rate_lines else None
        if not match:
            raise CheckError("the testbench printed no rate line")
        result["bytes"], result["cycles"] = int(match.group(1)), int(match.group(2))
        result["rate"] = result["bytes"] / result["cycles"]
    return result


# Plans

STRESS = {"in_gap": 30, "tok_stall": 30, "out_stall": 30}
BURSTS = dict(STRESS, burst_stall=BURST_STALL)


def load_manifest():
    """Read the case table and tag each case by its name: ci, edge or rate."""
    manifest = ROOT / "tests" / "cases" / "MANIFEST.tsv"
    if not manifest.exists():
        raise CheckError(f"no case manifest at {manifest.relative_to(ROOT)}")
    lines = manifest.read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["file", "block", "bytes"]:
        raise CheckError("the case manifest does not start with the columns file, block, bytes")
    cases = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 3 or not fields[1].isdigit() or not fields[2].isdigit():
            raise CheckError(f"manifest line {number}: cannot parse {line!r}")
        path = ROOT / "tests" / "cases" / fields[0]
        if not path.exists() or path.stat().st_size != int(fields[2]):
            raise CheckError(f"manifest line {number}: {fields[0]} is missing or not {fields[2]} bytes")
        block = int(fields[1])
        if not 1 <= block <= BLOCK_MAX:
            raise CheckError(f"manifest line {number}: block size {block} out of range")
        cases.append((Case(fields[0], path, block), fields[0].split("_", 1)[0]))
    return cases


def plan_runs(plan, views, work_root, kind="lane", seed=1):
    """List (build, kind, case, seed, settings, rate) for a plan."""
    manifest = load_manifest()
    if plan == "rate":
        rate_cases = [case for case, group in manifest if group == "rate"]
        if not rate_cases:
            raise CheckError("the manifest lists no rate cases")
        return [(f"{view}_lane", "lane", case, seed, {"timeout": 200000}, True)
                for view in views for case in rate_cases]

    if plan == "faults":
        cases = [case for case, _group in manifest] + formal_cases()
        runs = [(f"asic_{kind}", kind, case, seed, STRESS, False) for seed in (1, 2, 3) for case in cases]
        runs += [(f"asic_{kind}", kind, case, 1, {}, False) for case in cases]
        multi_block = [case for case in cases if len(case.load()) >= 3 * case.block and case.block >= 64]
        runs += [(f"asic_{kind}", kind, case, 2, dict(STRESS, reset_every=2, mid_every=3), False)
                 for case in multi_block]
        runs.append((f"asic_{kind}", kind, burst_case(work_root / "derived"), 1, BURSTS, False))
        if kind == "lane":
            runs.append(("asic_lane_epoch2", "lane", repeated_case(manifest, work_root / "derived", 8), 1, STRESS,
                         False))
        return runs

    if plan == "icarus":
        cases = [case for case, group in manifest if group == "ci"]
        resets = dict(STRESS, reset_every=2, mid_every=3, core_reset_percent=50)
        multi_block = [case for case in cases if len(case.load()) >= 2 * case.block]
        runs = []
        for view in views:
            for kind in ("lane", "encoder"):
                runs += [(f"{view}_{kind}_icarus", kind, case, 1, STRESS, False) for case in cases]
                runs += [(f"{view}_{kind}_icarus", kind, case, 2, resets, False) for case in multi_block]
        return runs

    if plan == "short":
        cases = [case for case, group in manifest if group in ("ci", "edge")]
        seeds = [1, 2, 3]
        encoder_seeds = [1]
    else:
        cases = [case for case, _group in manifest]
        seeds = [1, 2, 3, 4, 5]
        encoder_seeds = [1, 2]
    if not cases:
        raise CheckError(f"the manifest lists no cases for the {plan} plan")
    counterexamples = formal_cases()
    multi_block = [case for case in cases if len(case.load()) >= 3 * case.block and case.block >= 64]
    repeated = repeated_case(manifest, work_root / "derived", 8)
    burst = burst_case(work_root / "derived")

    runs = []
    for view in views:
        lane, encoder, epoch = f"{view}_lane", f"{view}_encoder", f"{view}_lane_epoch2"
        for case in cases + counterexamples:
            runs += [(lane, "lane", case, seed, STRESS, False) for seed in seeds]
            runs += [(encoder, "encoder", case, seed, STRESS, False) for seed in encoder_seeds]

        # Core resets between blocks and in mid-block, half of them with the counters' own reset
        resets = dict(STRESS, reset_every=2, mid_every=3, core_reset_percent=50)
        for seed in seeds:
            case = multi_block[seed % len(multi_block)]
            runs.append((lane, "lane", case, seed, resets, False))
            runs.append((encoder, "encoder", case, seed, resets, False))

        # Output stalls long enough to fill the encoder output buffer
        runs.append((lane, "lane", burst, 1, BURSTS, False))
        runs.append((encoder, "encoder", burst, 1, BURSTS, False))

        # Epoch wrap every three blocks, once with a reset that restarts the counter
        runs.append((epoch, "lane", repeated, 1, STRESS, False))
        runs.append((epoch, "lane", repeated, 2, dict(STRESS, reset_every=5), False))
    return runs


def run_key(build_name, case, seed, settings):
    return f"{build_name.split('_', 1)[1]} {case.label} {case.block} {seed} {sorted(settings.items())}"


def execute(runs, build_root, dflc, work_root, stop_first=False, outcomes=None):
    """Run every entry, print one result line each and return the results and the failure count."""
    results = []
    failures = []
    for number, (build_name, kind, case, seed, settings, rate) in enumerate(runs, 1):
        key = run_key(build_name, case, seed, settings)
        if outcomes is not None:
            outcomes[key] = False
        options = " ".join(f"{key} {value}" for key, value in settings.items() if key != "timeout")
        title = f"[{number}/{len(runs)}] {build_name} {case.label} block {case.block} seed {seed}"
        log(f"{title} {options}".rstrip())
        tag = hashlib.sha1(f"{build_name} {case.label} {case.block} {seed} {settings}".encode()).hexdigest()[:10]
        try:
            result = run_case(build_root / build_name, kind, case, seed, settings, dflc,
                              work_root / "runs" / tag, rate=rate, echo=rate)
            results.append((build_name, case, result))
            note = f"{result['tokens']} tokens"
            if case.label in RACE_CASES:
                note += f", {result['races']} last-word races"
            if "blocks" in result:
                note += f", {result['blocks']} blocks inflate"
            if rate:
                note += f", {result['rate']:.4f} bytes per cycle"
                if result["rate"] < RATE_TARGET:
                    raise CheckError(f"{result['rate']:.4f} bytes per cycle is below {RATE_TARGET}")
            log(f"    pass ({note}, {result['seconds']:.1f} s)")
            if outcomes is not None:
                outcomes[key] = True
        except (CheckError, OSError) as error:
            log(f"    FAIL {error}")
            failures.append(f"{title}: {error}")
            if stop_first:
                break
    log("")
    for failure in failures:
        log(f"failed: {failure}")
    passed = len(results) - sum(1 for _b, _c, result in results if result.get("rate", 1) < RATE_TARGET)
    log(f"{passed} passed, {len(failures)} failed")
    return results, len(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)

    build_parser = sub.add_parser("build")
    build_parser.add_argument("--view", choices=["asic", "fpga"], required=True)
    build_parser.add_argument("--kind", choices=["lane", "encoder"], required=True)
    build_parser.add_argument("--epoch-bits", type=int, default=16)
    build_parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    build_parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    build_parser.add_argument("--out", required=True)

    for name in ("short", "full", "rate", "faults", "icarus"):
        plan_parser = sub.add_parser(name)
        plan_parser.add_argument("--build", required=True)
        plan_parser.add_argument("--dflc", required=True)
        plan_parser.add_argument("--views", default="asic,fpga")
        plan_parser.add_argument("--kind", choices=["lane", "encoder"], default="lane")
        plan_parser.add_argument("--record", help="write the rate table here")
        plan_parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL that the builds were made from")
        plan_parser.add_argument("--seed", type=int, default=1, help="seed of the rate runs")
        plan_parser.add_argument("--outcomes", help="write the outcome of each run to this JSON file")
        plan_parser.add_argument("--passing", help="run only what passed in this outcome file")
        plan_parser.add_argument("--keep-going", action="store_true", help="do not stop a fault plan at a failure")

    arguments = parser.parse_args()
    try:
        if arguments.command == "build":
            build(arguments.view, arguments.kind, arguments.epoch_bits, arguments.rtl, arguments.out,
                  arguments.simulator)
            return
        build_root = Path(arguments.build)
        runs = plan_runs(arguments.command, arguments.views.split(","), build_root, arguments.kind, arguments.seed)
        if arguments.passing:
            passing = json.loads(Path(arguments.passing).read_text())
            runs = [run for run in runs if passing.get(run_key(run[0], run[2], run[3], run[4]))]
            log(f"plan: {len(runs)} runs that pass on the unchanged RTL")
        outcomes = {}
        results, failed = execute(runs, build_root, Path(arguments.dflc), build_root / arguments.command,
                                  stop_first=arguments.command == "faults" and not arguments.keep_going,
                                  outcomes=outcomes)
        if arguments.outcomes:
            Path(arguments.outcomes).write_text(json.dumps(outcomes, indent=1))
    except CheckError as error:
        log(f"error: {error}")
        log("0 passed, 1 failed")
        raise SystemExit(1)
    if arguments.command == "rate" and arguments.record:
        write_rate_table(results, Path(arguments.record), Path(arguments.rtl))
    if failed or not results:
        raise SystemExit(1)


def write_rate_table(results, path, rtl):
    if (rtl / "COMMIT").exists():
        commit, dirty = (rtl / "COMMIT").read_text().strip(), ""
    else:
        commit = subprocess.run(["git", "log", "-1", "--format=%H", "--", "rtl/engine", "rtl/wrappers"],
                                capture_output=True, text=True, cwd=ROOT).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl/engine", "rtl/wrappers"],
                               capture_output=True, text=True, cwd=ROOT).stdout.strip()
    rows = [(case.label, build_name.split("_")[0], result["bytes"], result["cycles"], result["rate"])
            for build_name, case, result in results]
    lines = [f"RTL commit {commit or 'none'}{' with uncommitted changes' if dirty else ''}", ""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - File", "     - View", "     - Bytes", "     - Cycles", "     - Bytes per cycle", "     - Result"]
    for label, view, size, cycles, rate in rows:
        lines += [f"   * - ``{label}``", f"     - {view}", f"     - {size:,}", f"     - {cycles:,}",
                  f"     - {rate:.4f}", f"     - {'met' if rate >= RATE_TARGET else 'missed'}"]
    path.write_text("\n".join(lines) + "\n")
    log(f"rate table written to {path}")


if __name__ == "__main__":
    main()
