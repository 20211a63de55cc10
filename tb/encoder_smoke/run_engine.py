#!/usr/bin/env python3
"""Engine smoke test with a behavioral spool memory"""

import argparse
import pathlib
import subprocess
import sys
import time
import zlib
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

RING_UNITS = 1 << 19
POINTER_MASK = (1 << 20) - 1
RECORD_MAGIC = 0xDF10
SLOT_MAGIC = 0xDF20

CASES = [
    ("ci_text_100.bin", 100),
    ("edge_block_1.bin", 1),
    ("ci_records_1k.bin", 1024),
    ("ci_mix_4k.bin", 1500),
    ("edge_block_end.bin", 1000),
    ("edge_length.bin", 4096),
    ("ci_repeat_2k.bin", 2000),
    ("edge_distance.bin", 8192),
]

LONG_CASES = [("edge_block_64k.bin", 65536)]

# Blocks of 1,000 bytes or more, each far longer than the five lane event gaps
LANE_CASES = [
    ("ci_mix_4k.bin", 1500),
    ("ci_records_1k.bin", 1024),
    ("ci_repeat_2k.bin", 1000),
    ("edge_length.bin", 1024),
    ("edge_distance.bin", 4096),
]

# name, memory image, extra plusargs
RUNS = [
    ("plain", "good", ["+lane_check=1"]),
    ("stalls", "good", ["+stall=40", "+commit_gap=400", "+hold_cycles=3000", "+lane_check=1"]),
    ("tight", "good", ["+out_space=300", "+stall=20", "+lane_check=1"]),
    ("reset", "good", ["+reset_at=6000", "+stall=20"]),
    ("ports", "good", ["+drop_at=9000", "+stall=20"]),
    ("badrecord", "bad", ["+stall=20", "+expect_error=1"]),
    ("lanes", "lanes", ["+stall=20", "+lane_check=2"]),
]

# Record whose magic value the badrecord run spoils
BAD_RECORD = 20


def units(size):
    return (size + 63) // 64


def slot_units(length):
    return 1 + units((9 * length + 17) // 8)


def build_records(blocks, in_start, out_start, bad=None):
    """Lay the records out in the input ring from in_start"""
    memory = {}
    ends = []
    pointer = in_start
    slot = out_start
    slot_ends = []
    for number, (stream, data) in enumerate(blocks):
        magic = RECORD_MAGIC ^ 0x0100 if number == bad else RECORD_MAGIC
        beat0 = magic | stream << 16 | number << 32
        words = [beat0, len(data)] + [0] * 6
        padded = data + bytes(-len(data) % 64)
        for offset in range(0, len(padded), 8):
            words.append(int.from_bytes(padded[offset:offset + 8], "little"))
        for index, word in enumerate(words):
            unit = (pointer + index // 8) & POINTER_MASK
            memory[(unit & 0xFFF) * 8 + index % 8] = word
        pointer = (pointer + 1 + units(len(data))) & POINTER_MASK
        slot = (slot + slot_units(len(data))) & POINTER_MASK
        ends.append(pointer)
        slot_ends.append(slot)
    return memory, ends, slot_ends


def check_slots(dump, blocks, expected, out_start):
    words = [int(line, 16) for line in dump.read_text().split()]
    if len(words) != 32768:
        return [f"dump has {len(words)} words"]
    return check_slot_words(words, blocks, expected, out_start)


def check_slot_words(words, blocks, expected, out_start):
    """Problems with the slots of blocks from out_start in the output ring image words"""
    problems = []
    slot = out_start
    for number, (stream, data) in enumerate(blocks):
        base = (slot & 0xFFF) * 8
        head = words[base]
        if head & 0xFFFF != SLOT_MAGIC or head >> 16 & 0xFFFF != stream or head >> 32 != number:
            problems.append(f"block {number}: descriptor beat 0 is {head:016x}")
        original = words[base + 1] & 0xFFFFFFFF
        compressed = words[base + 1] >> 32
        status = words[base + 2]
        if original != len(data) or status != 0:
            problems.append(f"block {number}: length {original}, status {status}")
        stream_bytes = bytearray()
        for unit in range(1, 1 + units(compressed)):
            index = ((slot + unit) & 0xFFF) * 8
            for beat in range(8):
                stream_bytes += words[index + beat].to_bytes(8, "little")
        stream_bytes = bytes(stream_bytes[:compressed])
        if stream_bytes != expected[number]:
            problems.append(f"block {number}: {compressed} compressed bytes differ from dflc "
                            f"({len(expected[number])} bytes)")
        else:
            engine = zlib.decompressobj(wbits=-15)
            if engine.decompress(stream_bytes) + engine.flush() != data:
                problems.append(f"block {number}: zlib output differs from the input")
        slot = (slot + slot_units(len(data))) & POINTER_MASK
        if len(problems) > 8:
            problems.append("further blocks not listed")
            break
    return problems


def check_lane_events(log, blocks, expected, strict):
    """Problems with the lane event data that the testbench printed"""
    events = []
    for line in log.splitlines():
        if line.startswith("lane_event:"):
            lane, code, index, data = (int(field) for field in line.split()[1:])
            events.append((lane, code, index, data))
    if not events:
        return ["no lane event printed"]
    wanted = sorted((len(data) & 0xFFFF, len(stream) & 0xFFFF) for (_, data), stream in zip(blocks, expected))
    problems = []
    if strict:
        # Pair the block start and the packed length of each block of a lane
        starts = {(lane, index): data for lane, code, index, data in events if code == 1}
        ends = {(lane, index): data for lane, code, index, data in events if code == 5}
        pairs = sorted((starts.get(key), ends.get(key)) for key in set(starts) | set(ends))
        if pairs != wanted:
            missing = [pair for pair in wanted if pair not in pairs]
            extra = [pair for pair in pairs if pair not in wanted]
            problems.append(f"{len(pairs)} lane blocks of (length, packed length), {len(wanted)} expected, "
                            f"missing {missing[:4]}, unexpected {extra[:4]}")
    else:
        lengths = {length for length, _ in wanted}
        packed = {length for _, length in wanted}
        for lane, code, index, data in events:
            if code == 1 and data not in lengths:
                problems.append(f"lane {lane} block start of {data} bytes, no block has that length")
            if code == 5 and data not in packed:
                problems.append(f"lane {lane} packed length {data}, no block has that length")
    return problems


def sweep_trials(dump, blocks, expected, counts):
    """Check every trial of a rewind sweep dump, return the problems"""
    problems = []
    trials = {kind: 0 for kind in counts}
    labels = {"trial": ("offset", "down"), "lost": ("delay", "lost")}
    lines = dump.read_text().split("\n") if dump.exists() else []
    size = 8 * sum(slot_units(len(data)) for _, data in blocks)
    index = 0
    while index < len(lines) and lines[index].split()[:1] in (["trial"], ["lost"]):
        kind, first, second, base = lines[index].split()
        name = f"{labels[kind][0]} {first}, {labels[kind][1]} {second}"
        body = lines[index + 1:index + 1 + size]
        index += 1 + size
        if len(body) != size:
            problems.append(f"{name}: {len(body)} of {size} slot words dumped")
            break
        base = int(base, 16)
        words = [0] * 32768
        for number, line in enumerate(body):
            words[((base + number // 8) & 0xFFF) * 8 + number % 8] = int(line, 16)
        problems += [f"{name}: {problem}" for problem in check_slot_words(words, blocks, expected, base)]
        trials[kind] += 1
    if index < len(lines) and lines[index].strip():
        problems.append(f"unparsed dump line {index + 1}: {lines[index][:60]}")
    for kind, count in counts.items():
        if trials[kind] != count:
            problems.append(f"{trials[kind]} of {count} {kind} trials finished")
    return problems


def rewind_sweep(args, out, dflc):
    """Sweep a bad-record rewind against the return of the spool ports"""
    offsets = [1, 0] if args.lost_only else [int(text) for text in args.offsets.split(":")]
    downs = [int(text) for text in args.downs.split(":")]
    count = (offsets[1] - offsets[0] + 1) * (downs[1] - downs[0] + 1)
    delays = [int(text) for text in args.delays.split(",")]
    losses = [int(text) for text in args.losses.split(":")]
    lost_count = len(delays) * (losses[1] - losses[0] + 1)
    if min(delays) < 1 or len(delays) > 64:
        print("engine rewind: FAIL, delays must be 1 cycle or more, at most 64 of them")
        return 1

    # Three blocks in flight, the bad record, one block after it
    pieces = [("ci_mix_4k.bin", 0, 700), ("ci_repeat_2k.bin", 0, 600), ("edge_length.bin", 0, 800),
              ("ci_records_1k.bin", 0, 300), ("ci_text_100.bin", 0, 100)]
    blocks, expected = [], []
    for name, start, length in pieces:
        path = ROOT / "tests/cases" / name
        if not path.exists():
            print(f"engine rewind: FAIL, {path.relative_to(ROOT)} missing")
            return 1
        data = path.read_bytes()[start:start + length]
        piece = out / f"{name}.{length}"
        piece.write_bytes(data)
        subprocess.run([str(dflc), "compress", str(piece), "--block", str(length), "--out", str(piece) + ".z"],
                       check=True, capture_output=True)
        blocks.append((0, data))
        expected.append(pathlib.Path(f"{piece}.z.0.bin").read_bytes())
    if args.break_expected:
        expected[1] = bytes([expected[1][0] ^ 1]) + expected[1][1:]
    bad = 3

    in_start = RING_UNITS - 37
    out_start = (RING_UNITS - 53) | RING_UNITS
    memory, ends, slot_ends = build_records(blocks, in_start, out_start, bad)
    memory_path = out / "memory.rewind.hex"
    with memory_path.open("w") as handle:
        for index in range(65536):
            handle.write(f"{memory.get(index, 0):016x}\n")
    records_path = out / "records.rewind.txt"
    with records_path.open("w") as handle:
        handle.write(f"{in_start:05x} {out_start:05x} {slot_ends[-1]:05x} {len(ends)}\n")
        for end in ends:
            handle.write(f"{end:05x}\n")

    # Verilator, because the sweep runs about a thousand times longer than a smoke run
    sources = [HERE / "tb_engine.v"] + sorted((ROOT / "rtl/engine").glob("*.v")) + \
        sorted((ROOT / "rtl/wrappers/asic").glob("*.v"))
    delays_path = out / "delays.rewind.txt"
    delays_path.write_text("".join(f"{delay}\n" for delay in delays))
    print(f"engine rewind: building the engine testbench with Verilator, {count} rewind and "
          f"{lost_count} ring-loss trials of {len(blocks)} blocks", flush=True)
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "--top-module", "tb_engine", "-Mdir", str(out / "obj"), "-o", "tb_engine"]
                           + [str(source) for source in sources], capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-2000:] + build.stderr[-2000:])
        print("engine rewind: FAIL, the testbench did not build")
        return 1

    dump = out / "slots.rewind.txt"
    dump.unlink(missing_ok=True)
    command = [str(out / "obj" / "tb_engine"), f"+memory={memory_path}", f"+records={records_path}",
               f"+dump={dump}", "+seed=5", "+stall=10", "+sweep=1", f"+bad={bad}",
               f"+offset_first={offsets[0]}", f"+offset_last={offsets[1]}",
               f"+down_first={downs[0]}", f"+down_last={downs[1]}",
               f"+lost={delays_path}", f"+lost_first={losses[0]}", f"+lost_last={losses[1]}"]
    if args.ring_lost_off:
        command.append("+ring_lost_off=1")
    start = time.monotonic()
    log = []
    with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            log.append(line)
            if line.startswith("tb_engine:"):
                print("    " + line.rstrip(), flush=True)
    (out / "run.rewind.log").write_text("".join(log))
    problems = [] if any(line.startswith("tb_engine: PASS") for line in log) else ["testbench did not pass"]
    seconds = time.monotonic() - start
    problems += sweep_trials(dump, blocks, expected, {"trial": count, "lost": lost_count})
    lost_lines = [line.split() for line in log if line.startswith("tb_engine:") and " lost trials, " in line]
    if lost_count and not lost_lines:
        problems.append("the testbench printed no summary of the ring-loss trials")
    elif lost_count:
        early, late = int(lost_lines[-1][4]), int(lost_lines[-1][7])
        if early == 0 or late == 0:
            problems.append(f"ring losses met the blocks ahead unfinished in {early} trials "
                            f"and finished in {late}, both must occur")
    for problem in problems[:12]:
        print(f"    {problem}")
    print(f"engine rewind: {'FAIL' if problems else 'ok'}, {count} rewind and {lost_count} ring-loss trials asked, "
          f"simulation {seconds:.1f} s", flush=True)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dflc", default=str(ROOT / "build/model/dflc"))
    parser.add_argument("--out", default=str(ROOT / "build/engine/smoke"))
    parser.add_argument("--long", action="store_true", help="add a 64 KiB block")
    parser.add_argument("--runs", default=",".join(name for name, _, _ in RUNS))
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--engine-rtl", default=str(ROOT / "rtl/engine"),
                        help="folder of the engine sources, for planted faults")
    parser.add_argument("--view", choices=["asic", "fpga"], default="asic",
                        help="wrapper view; fpga uses the DP16KD model of the unit testbench")
    parser.add_argument("--break-expected", action="store_true",
                        help="change one expected byte to show that the check fails")
    parser.add_argument("--rewind-sweep", action="store_true",
                        help="sweep a bad-record rewind against the return of the spool ports instead")
    parser.add_argument("--offsets", default="-8:12", help="first:last cycle of the rewind against the return")
    parser.add_argument("--downs", default="6:35", help="first:last port-down time in cycles")
    parser.add_argument("--delays", default="1,2,3,5,10,30,100,300,700,800,900,950,1000,1050,1100,1200,1400,1600",
                        help="cycles from record_abort to a ring loss, comma separated")
    parser.add_argument("--losses", default="6:35", help="first:last ring loss time in cycles")
    parser.add_argument("--lost-only", action="store_true", help="run the ring-loss trials alone")
    parser.add_argument("--ring-lost-off", action="store_true",
                        help="hold ring_lost low in the ring-loss trials to show that their checks fail")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    dflc = pathlib.Path(args.dflc)
    if not dflc.exists():
        print(f"engine smoke: FAIL, {dflc} missing (make model-bin)")
        return 1
    if args.rewind_sweep:
        return rewind_sweep(args, out, dflc)

    # Split the case files into blocks of two streams
    sets = {}
    for set_name, cases in (("smoke", CASES + (LONG_CASES if args.long else [])), ("lanes", LANE_CASES)):
        blocks, expected = [], []
        for case_index, (name, block) in enumerate(cases):
            path = ROOT / "tests/cases" / name
            if not path.exists():
                print(f"engine smoke: FAIL, {path.relative_to(ROOT)} missing")
                return 1
            data = path.read_bytes()
            prefix = out / f"{name}.{block}.z"
            subprocess.run([str(dflc), "compress", str(path), "--block", str(block), "--out", str(prefix)],
                           check=True, capture_output=True)
            for index, start in enumerate(range(0, len(data), block)):
                blocks.append((case_index // 4, data[start:start + block]))
                expected.append(pathlib.Path(f"{prefix}.{index}.bin").read_bytes())
        if args.break_expected:
            expected[3] = bytes([expected[3][0] ^ 1]) + expected[3][1:]
        print(f"engine smoke: {set_name} set of {len(blocks)} blocks, {sum(len(d) for _, d in blocks)} bytes",
              flush=True)
        sets[set_name] = (blocks, expected)

    # Start both rings close to their ends so that they wrap
    in_start = RING_UNITS - 37
    out_start = (RING_UNITS - 53) | RING_UNITS
    images = {}
    for image, set_name, bad in (("good", "smoke", None), ("bad", "smoke", BAD_RECORD), ("lanes", "lanes", None)):
        blocks = sets[set_name][0]
        memory, ends, slot_ends = build_records(blocks, in_start, out_start, bad)
        out_final = slot_ends[-1] if bad is None else slot_ends[bad - 1]
        memory_path = out / f"memory.{image}.hex"
        with memory_path.open("w") as handle:
            for index in range(65536):
                handle.write(f"{memory.get(index, 0):016x}\n")
        records_path = out / f"records.{image}.txt"
        with records_path.open("w") as handle:
            handle.write(f"{in_start:05x} {out_start:05x} {out_final:05x} {len(ends)}\n")
            for end in ends:
                handle.write(f"{end:05x}\n")
        images[image] = (memory_path, records_path, set_name)

    sources = [HERE / "tb_engine.v"] + sorted(pathlib.Path(args.engine_rtl).glob("*.v")) + \
        sorted((ROOT / "rtl/wrappers" / args.view).glob("*.v"))
    if args.view == "fpga":
        sources.append(ROOT / "tb/unit/dp16kd_model.v")
    binary = out / f"tb_engine_{args.view}.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "tb_engine"] +
                   [str(s) for s in sources], check=True)

    # Run the simulations side by side and judge them in order
    chosen = [run for run in RUNS if run[0] in args.runs.split(",")]
    if not chosen:
        print(f"engine smoke: FAIL, no run named in {args.runs}")
        return 1
    numbers = {name: number for number, (name, _, _) in enumerate(RUNS)}

    def simulate(run):
        name, image, plusargs = run
        dump = out / f"slots.{name}.hex"
        dump.unlink(missing_ok=True)
        memory_path, records_path, _ = images[image]
        result = subprocess.run(["vvp", "-n", str(binary), f"+memory={memory_path}",
                                 f"+records={records_path}", f"+dump={dump}",
                                 f"+seed={11 + numbers[name]}"] + plusargs,
                                capture_output=True, text=True)
        return result.stdout + result.stderr

    print(f"engine smoke: {len(chosen)} runs, {args.jobs} side by side", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        logs = list(pool.map(simulate, chosen))

    failures = 0
    for (name, image, plusargs), log in zip(chosen, logs):
        dump = out / f"slots.{name}.hex"
        print(f"engine smoke: run {name}", flush=True)
        blocks, expected = sets[images[image][2]]
        checked = blocks[:BAD_RECORD] if image == "bad" else blocks
        (out / f"run.{name}.log").write_text(log)
        for line in log.splitlines():
            if line.startswith("tb_engine:"):
                print("    " + line)
        problems = []
        if "+lane_check=1" in plusargs or "+lane_check=2" in plusargs:
            problems += check_lane_events(log, checked, expected, "+lane_check=2" in plusargs)
        lane_bytes = [int(line.split()[-1]) for line in log.splitlines()
                      if line.startswith("tb_engine: lane") and " bytes " in line]
        restarted = any(arg.startswith(("+reset_at", "+drop_at")) for arg in plusargs)
        if not restarted and sum(lane_bytes) != sum(len(d) for _, d in checked):
            problems.append(f"lane byte counters add up to {sum(lane_bytes)}")
        if "tb_engine: PASS" not in log:
            problems.append("testbench did not pass")
        if dump.exists():
            problems += check_slots(dump, checked, expected, out_start)
        else:
            problems.append("no slot dump")
        for problem in problems:
            print(f"    {problem}")
        print(f"engine smoke: run {name}: {'FAIL' if problems else 'ok'}", flush=True)
        failures += bool(problems)

    print(f"engine smoke: {len(chosen) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
