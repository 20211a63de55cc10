#!/usr/bin/env python3
# Full-length line-rate runs of the top level

import argparse
import math
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

LINE_RATE = 125.0
RX_PPM = 45.0
FRAME_OVERHEAD = 14 + 24 + 4 + 8 + 12
PAYLOAD_MAX = 1472
CORE_MHZ = 50.0
SDRAM_USABLE = 700.0
R6_FIGURE = 106.5
HOLD_US = 4000.0

CORPUS = ["zero", "repeat", "text", "records", "random", "mix_coarse", "mix_fine"]
BLOCK_SIZES = [512, 4096, 65536]
WORST = "worst_literals.bin"
CREDIT_RUN = "credit_drain"
HOST_LINK = ROOT / "tb" / "rate" / "host_link.py"

# Disturbed runs: name, simulator arguments, expected abort code (0 for none),
# SDRAM model errors allowed, and what the record says was done
DISTURB_AT_US = 5000.0
DISTURBANCES = [
    ("lock_loss_long", ["--disturb", "lock_loss_long", "--for-us", "100"], 14, 1, "PLL lock lost for 100 us"),
    ("lock_loss_short", ["--disturb", "lock_loss_short", "--for-us", "20"], 9, 1, "PLL lock lost for 20 us"),
    ("link_loss", ["--disturb", "link_loss", "--for-us", "100"], 7, 0, "link down for 100 us, input frame cut"),
    ("rx_clock_loss", ["--disturb", "rx_clock_loss", "--for-us", "50"], 8, 0, "receive clock stopped for 50 us"),
    ("reset_rx", ["--disturb", "reset_rx"], 8, 0, "``rx`` reset"),
    ("reset_tx", ["--disturb", "reset_tx"], 0, 0, "``tx`` reset"),
    ("reset_mem", ["--disturb", "reset_mem"], 9, 0, "``mem`` reset"),
    ("reset_core", ["--disturb", "reset_core"], 0, 0, "``core`` reset"),
    ("reset_usb", ["--disturb", "reset_usb"], 0, 0, "``usb`` reset"),
    ("clock_drift", ["--disturb", "clock_drift"], 0, 0, "receive and bridge clocks swept over +/-100 ppm"),
]


def log(message):
    print(message, flush=True)


def runs(kind="corpus"):
    """(name, case file, block size, dispatch hold in us, extra simulator arguments)"""
    # Dispatch held until the input ring is full and the host has waited 1 ms
    # for credit, then 5 ms more of input, and then every block in the spool
    # drained and checked
    if kind == "drain":
        return [(CREDIT_RUN, "rate_text.bin", 65536, 1e6,
                 ["--release-on-starve", "--window-us", "400000", "--drain-us", "400000", "--sample-us", "200"])]
    if kind == "disturb":
        return [(name, "rate_text.bin", 65536, 0.0,
                 ["--host-tool", str(HOST_LINK), "--at-us", str(DISTURB_AT_US), "--drain-us", "40000",
                  "--expect-code", str(code), "--sdram-errors-allowed", str(errors)] + arguments)
                for name, arguments, code, errors, _text in DISTURBANCES]
    table = [(f"rate_{kind}", f"rate_{kind}.bin", 65536, 0.0, []) for kind in CORPUS]
    table += [("worst_literals", WORST, 65536, 0.0, [])]
    table += [(f"held_text_{size}", "rate_text.bin", size, HOLD_US, []) for size in BLOCK_SIZES]
    return table


def worst_literals(path, length=262144):
    """Bytes 144 to 255 in an order in which no three-byte string repeats.

    Every byte then takes a 9-bit literal code and no match exists, so each
    block compresses to the worst-case size of the specification.
    """
    if path.exists() and path.stat().st_size == length:
        return path
    symbols, order = 112, 3
    word = [0] * (symbols * order)
    sequence = []

    # Extend a de Bruijn sequence of order 3 over 112 symbols
    def extend(t, p):
        if len(sequence) >= length:
            return
        if t > order:
            if order % p == 0:
                sequence.extend(word[1:p + 1])
            return
        word[t] = word[t - p]
        extend(t + 1, p)
        for symbol in range(word[t - p] + 1, symbols):
            word[t] = symbol
            extend(t + 1, t)

    extend(1, 1)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(bytes(144 + symbol for symbol in sequence[:length]))
    return path


def wire_limit(size):
    """Payload MB/s of blocks of one size, back to back at the wire's limit"""
    frames = math.ceil(size / PAYLOAD_MAX)
    return LINE_RATE * (1 + RX_PPM * 1e-6) * size / (size + frames * FRAME_OVERHEAD)


def record_units(size):
    return 1 + math.ceil(size / 64)


# Blocks and model streams of one run
def prepare(name, case, size, dflc, folder):
    folder.mkdir(parents=True, exist_ok=True)
    source = worst_literals(folder.parent.parent / "cases" / case) if case == WORST else CASES / case
    data = source.read_bytes()
    index = folder / "index.tsv"
    if index.exists() and (folder / "source").exists() and (folder / "source").read_text() == f"{case} {size} {len(data)}\n":
        return
    result = subprocess.run([str(dflc), "compress", str(source), "--block", str(size), "--out", str(folder / "stream")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"rate: dflc failed on {case}: {result.stderr.strip()}")
    lines = []
    for number, start in enumerate(range(0, len(data), size)):
        block = data[start:start + size]
        if len(block) != size:
            break
        (folder / f"block.{number}.bin").write_bytes(block)
        if not (folder / f"stream.{number}.bin").exists():
            raise SystemExit(f"rate: dflc wrote no stream for block {number} of {case}")
        lines.append(f"block.{number}.bin stream.{number}.bin\n")
    index.write_text("".join(lines))
    (folder / "source").write_text(f"{case} {size} {len(data)}\n")
    log(f"rate: {name}: {len(lines)} distinct blocks of {size} bytes from {case}")


def parse(out_file):
    results, failures = {}, []
    stopped = set()
    for line in out_file.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "result":
            results[words[1]] = words[2:] if len(words) > 3 else words[2]
        elif line.startswith("failure "):
            failures.append(line[8:])

        # The SDRAM model judges the last read beat before a stop of its
        # clock at the first edge after it, which no FPGA edge can meet, so
        # only that one error is allowed
        elif line.startswith("sdram_model: clock stopped"):
            stopped.add(words[-1])
        elif line.startswith("sdram_model: ERROR"):
            at = words[3].rstrip(":")
            if not (at in stopped and "read beat misses the capture window" in line):
                failures.append(f"SDRAM model: {line[len('sdram_model: '):]}")
    return results, failures


def read_samples(path):
    rows = []
    lines = path.read_text().splitlines()
    names = lines[0].split(",")
    for line in lines[1:]:
        rows.append(dict(zip(names, (float(value) for value in line.split(",")))))
    return rows


def engine_rate(rows, size, released_us, lanes=4):
    """Input MB/s that the engine drains while more blocks wait than it has lanes.

    Taken between the first and the last step of in_free in that time, so that
    blocks that lanes finish together are not counted at a partial step.
    """
    busy = record_units(size) * (lanes + 1)
    steps = []
    previous = None
    for row in rows:
        if row["time_us"] < released_us:
            continue
        if previous is not None and row["in_free"] != previous["in_free"]:
            if previous["input_units"] < busy:
                break
            steps.append(row)
        previous = row
    if len(steps) < 2 or steps[-1]["time_us"] - steps[0]["time_us"] < 500:
        return None
    units = (int(steps[-1]["in_free"]) - int(steps[0]["in_free"])) % (1 << 20)
    blocks = units / record_units(size)
    return blocks * size / (steps[-1]["time_us"] - steps[0]["time_us"]), steps[-1]["time_us"] - steps[0]["time_us"]


def figures(name, size, hold, results, rows, window_us):
    window_s = window_us * 1e-6
    number = lambda key: float(results.get(key, 0))
    row = {"name": name, "size": size, "hold": hold}
    row["simulated_ms"] = number("run_us") / 1000.0
    row["input"] = number("window_input_bytes") / window_s / 1e6
    row["limit"] = wire_limit(size)
    flowing_s = (number("host_start_us") + window_us - number("first_output_us")) * 1e-6
    row["output"] = number("window_output_bytes") / flowing_s / 1e6 if flowing_s > 0 else 0.0
    row["output_wire"] = number("window_output_wire") / flowing_s / 1e6 / LINE_RATE if flowing_s > 0 else 0.0
    row["carried"] = row["output"] * number("checked_bytes") / number("output_bytes") if number("output_bytes") else 0.0
    row["first_output_ms"] = (number("first_output_us") - number("host_start_us")) / 1000.0
    row["sent"] = int(number("host_submitted" if "host_submitted" in results else "blocks_sent"))
    row["checked"] = int(number("blocks_checked"))
    beats = 8 * (number("window_sdram_reads") + number("window_sdram_writes"))
    row["sdram"] = beats * 8 / window_s / 1e6
    row["peak_kb"] = number("peak_spool_units") * 64 / 1024
    row["peak_input_kb"] = number("peak_input_units") * 64 / 1024
    row["min_credit_kb"] = number("min_credit_units") * 64 / 1024
    span = number("last_window_check_us") - number("first_check_us")
    drained = number("window_checked_bytes") - number("first_check_bytes")
    row["delivered"] = drained / span if span > 0 else 0.0
    run_cycles = number("run_us") * CORE_MHZ
    row["trace_written"] = int(number("trace_written"))
    row["trace_per_cycle"] = number("trace_written") / run_cycles if run_cycles else 0.0
    row["trace_dropped"] = int(number("trace_dropped"))
    row["trace_overflow"] = int(number("trace_overflow"))
    row["engine"] = engine_rate(rows, size, number("hold_released_us")) if hold else None
    return row


# Each set prepares its blocks in its own folder, so that sets can run side
# by side in a release
def simulate(args, table):
    build = Path(args.build).resolve()
    simulator = build / "obj" / "rate_sim"
    if not simulator.exists():
        log(f"rate: no simulator at {simulator}")
        return None
    dflc = Path(args.dflc).resolve()
    if not dflc.exists():
        log(f"rate: {dflc} is missing, run make model-bin")
        return None
    running, finished = {}, {}
    queue = list(table)
    while queue or running:
        while queue and len(running) < args.jobs:
            name, case, size, hold, extra = queue.pop(0)
            folder = build / "runs" / name
            prepare(name, case, size, dflc, build / f"jobs_{args.set}" / f"{Path(case).stem}_{size}")
            folder.mkdir(parents=True, exist_ok=True)
            command = [str(simulator), "--job", str(build / f"jobs_{args.set}" / f"{Path(case).stem}_{size}"),
                       "--samples", str(folder / "samples.csv"), "--window-us", str(args.window_us),
                       "--drain-us", str(args.drain_us), "--hold-us", str(hold)] + extra
            log(f"rate: {name} starts ({size}-byte blocks of {case}"
                f"{f', dispatch held for {hold:.0f} us' if hold else ''})")
            process = subprocess.Popen(command, stdout=open(folder / "out.txt", "w"), stderr=open(folder / "log.txt", "w"))
            running[name] = (process, time.time(), size, hold, folder)
        time.sleep(2)
        for name in list(running):
            process, start, size, hold, folder = running[name]
            if process.poll() is None:
                continue
            del running[name]
            wall = time.time() - start
            (folder / "wall.txt").write_text(f"{wall:.0f}\n")
            if process.returncode != 0 and "\nfailure " not in "\n" + (folder / "out.txt").read_text():
                with open(folder / "out.txt", "a") as out:
                    out.write(f"failure simulator exit status {process.returncode}, see {folder / 'log.txt'}\n")
            row = collect(name, size, hold, folder, args.window_us)
            finished[name] = row
            failures = row["failures"]
            state = "FAILED" if failures else "passed"
            if name == CREDIT_RUN:
                log(f"rate: {name} {state} in {wall:.0f} s: {row['sent']} blocks sent, "
                    f"{int(float(row['results'].get('blocks_committed', 0)))} committed, {row['checked']} checked, "
                    f"peak input ring {row['peak_input_kb'] / 1024:.2f} MiB, least credit "
                    f"{row['results'].get('min_credit_units', '?')} units")
            else:
                log(f"rate: {name} {state} in {wall:.0f} s: input {row['input']:.2f} of {row['limit']:.2f} MB/s, "
                    f"output {row['output']:.2f} MB/s, {row['checked']} of {row['sent']} blocks checked, "
                    f"SDRAM {row['sdram']:.1f} MB/s, peak spool {row['peak_kb']:.0f} KiB")
            for failure in failures[:5]:
                log(f"rate: {name}: {failure}")
    return [finished[name] for name, *_ in table if name in finished]


def collect(name, size, hold, folder, window_us):
    """Figures of one finished run from its folder"""
    results, failures = parse(folder / "out.txt") if (folder / "out.txt").exists() else ({}, ["no output file"])
    if "blocks_checked" not in results:
        failures.append("no summary from the simulator")
    samples = read_samples(folder / "samples.csv") if (folder / "samples.csv").exists() else []
    row = figures(name, size, hold, results, samples, window_us)
    row["wall_s"] = float((folder / "wall.txt").read_text()) if (folder / "wall.txt").exists() else 0.0
    row["failures"] = failures
    row["results"] = results
    row["folder"] = folder
    return row


# Record tables
def commit():
    head = subprocess.run(["git", "rev-parse", "--short=10", "HEAD"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "rtl", "tb", "model"],
                           cwd=ROOT, capture_output=True, text=True).stdout.strip()
    return head + (" with uncommitted changes" if dirty else "")


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def record(rows, args, wall):
    target = {"corpus": "top-rate", "disturb": "top-rate-disturb", "drain": "top-rate-drain"}[args.set]
    text = [f"Made by ``make {target}`` on commit ``{args.commit}``, {len(rows)} runs of "
            f"{args.window_us / 1000:.0f} ms of host input each, {args.jobs} at a time, "
            f"{wall / 60:.1f} minutes of wall time.", ""]
    named = {name: text for name, _arguments, _code, _errors, text in DISTURBANCES}
    disturbed = [row for row in rows if row["name"] in named]
    corpus = [row for row in rows if not row["hold"] and row["name"] not in named]
    held = [row for row in rows if row["hold"] and row["name"] != CREDIT_RUN]
    credit = [row for row in rows if row["name"] == CREDIT_RUN]
    if disturbed:
        text.append(list_table(
            ["Run", "Disturbance", "From ms", "To ms", "Aborts: code, stream, last committed block, status frame ms",
             "Blocks submitted (again), checked", "Bad frames, output frames seen twice", "Simulated ms",
             "Input MB/s", "Result"],
            [disturbed_cells(row, named[row["name"]]) for row in disturbed]))
    if corpus:
        text.append(list_table(
            ["Run", "Simulated ms", "Input MB/s (wire limit)", "Output MB/s from its first frame (wire busy)", "Blocks checked",
             "SDRAM MB/s", "Peak spool KiB", "Result"],
            [[f"``{row['name']}``", f"{row['simulated_ms']:.2f}", f"{row['input']:.2f} ({row['limit']:.2f})",
              f"{row['output']:.2f} ({100 * row['output_wire']:.1f} %)", f"{row['checked']} of {row['sent']}",
              f"{row['sdram']:.1f}", f"{row['peak_kb']:,.0f}", "FAILED" if row["failures"] else "passed"]
             for row in corpus]))
    if held:
        text.append(list_table(
            ["Run", "Simulated ms", "Input MB/s (wire limit)", "Output MB/s from its first frame", "Blocks checked", "SDRAM MB/s",
             "Peak spool KiB", "Engine MB/s (bytes per lane cycle)", "Result"],
            [[f"``{row['name']}``", f"{row['simulated_ms']:.2f}", f"{row['input']:.2f} ({row['limit']:.2f})",
              f"{row['output']:.2f}", f"{row['checked']} of {row['sent']}", f"{row['sdram']:.1f}",
              f"{row['peak_kb']:,.0f}",
              "not saturated long enough" if not row["engine"] else
              f"{row['engine'][0]:.1f} ({row['engine'][0] / (4 * CORE_MHZ):.3f}) over {row['engine'][1] / 1000:.1f} ms",
              "FAILED" if row["failures"] else "passed"] for row in held]))
    for row in credit:
        number = lambda key: float(row["results"].get(key, 0))
        start = number("host_start_us")
        text.append(list_table(
            ["Run", "Simulated ms", "Credit ran out at ms", "Host waited ms", "Dispatch released at ms",
             "Peak input ring MiB", "Least credit units", "Input ended at ms", "Last block checked at ms",
             "Blocks sent, committed, checked", "Result"],
            [[f"``{row['name']}``", f"{row['simulated_ms']:.2f}", f"{(number('first_starved_us') - start) / 1000:.2f}",
              f"{number('starved_us') / 1000:.2f}", f"{(number('hold_released_us') - start) / 1000:.2f}",
              f"{number('peak_input_units') * 64 / 2**20:.2f}", f"{number('min_credit_units'):.0f}",
              f"{(number('input_closed_us') - start) / 1000:.2f}", f"{(number('last_check_us') - start) / 1000:.2f}",
              f"{int(number('blocks_sent'))}, {int(number('blocks_committed'))}, {row['checked']}",
              "FAILED" if row["failures"] else "passed"]]))
    text.append(list_table(
        ["Run", "First output ms", "Delivered input MB/s", "Input carried by the output MB/s", "Trace records", "Records per core cycle", "Trace dropped, overflow",
         "Least credit KiB", "Wall s"],
        [[f"``{row['name']}``", f"{row['first_output_ms']:.2f}", f"{row['delivered']:.2f}",
          f"{row['carried']:.2f}" if row["output_wire"] > 0.95 else "output not saturated", f"{row['trace_written']:,}", f"{row['trace_per_cycle']:.5f}",
          f"{row['trace_dropped']}, {row['trace_overflow']}", f"{row['min_credit_kb']:,.0f}", f"{row['wall_s']:.0f}"]
         for row in rows if row["name"] != CREDIT_RUN]))
    for row in rows:
        for failure in row["failures"][:5]:
            text.append(f"- ``{row['name']}``: {failure}")
    return "\n".join(text) + "\n"


def disturbed_cells(row, text):
    results = row["results"]
    number = lambda key: float(results.get(key, -1))
    moment = lambda key: "" if number(key) < 0 else f"{number(key) / 1000:.3f}"
    start, end = moment("disturb_us"), moment("disturb_end_us")
    if row["name"] == "clock_drift":
        start, end = "0", "end"
    if number("reset_cleared_us") >= 0:
        end = f"{moment('reset_cleared_us')} (``RESET_STATUS`` clear)"
    aborts = []
    for index in range(int(number("early_aborts"))):
        code, stream, block, seen = results.get(f"early_abort_{index}", ["?"] * 4)
        aborts.append(f"before the host started: {code}, {stream}, {int(block):#x} at {float(seen) / 1000:.3f}")
    for index in range(int(number("aborts"))):
        code, stream, block, _seen, status, _kind = results.get(f"abort_{index}", ["?"] * 6)
        aborts.append(f"{code}, {stream}, {block}, "
                      + (f"{float(status) / 1000:.3f}" if float(status) >= 0 else "no status frame"))
    again = int(number("host_resubmitted")) if number("host_resubmitted") > 0 else 0
    return [f"``{row['name']}``", text, start or "none", end or "",
            "; ".join(aborts) or "none", f"{row['sent']} ({again}), {row['checked']}",
            f"{int(number('bad_frames'))}, {max(int(number('host_duplicate')), 0)}", f"{row['simulated_ms']:.2f}",
            f"{row['input']:.2f}",
            "FAILED" if row["failures"] else "passed"]


def occupancy(rows, name, step_us):
    """Spool occupancy and credit of one run, every step_us"""
    row = next((row for row in rows if row["name"] == name), None)
    if row is None:
        return ""
    samples = read_samples(row["folder"] / "samples.csv")
    lines = ["time_us,input_ring_KiB,output_ring_KiB,credit_left_KiB,input_MB,output_MB,blocks_checked"]
    next_time = 0.0
    for sample in samples:
        if sample["time_us"] + 1e-6 < next_time:
            continue
        next_time = sample["time_us"] + step_us
        lines.append(f"{sample['time_us']:.0f},{sample['input_units'] * 64 / 1024:.0f},"
                     f"{sample['output_units'] * 64 / 1024:.0f},{sample['credit_available'] * 64 / 1024:.0f},"
                     f"{sample['input_bytes'] / 1e6:.3f},{sample['output_bytes'] / 1e6:.3f},{sample['blocks_checked']:.0f}")
    return "\n".join(lines) + "\n"


# Copy the text job with byte 100 of block 0's model stream flipped
def spoiled_copy(args, name):
    build = Path(args.build).resolve()
    source = build / f"jobs_{args.set}" / "rate_text_65536"
    prepare(name, "rate_text.bin", 65536, Path(args.dflc).resolve(), source)
    folder = build / f"jobs_{args.set}" / name
    folder.mkdir(parents=True, exist_ok=True)
    for path in source.iterdir():
        (folder / path.name).write_bytes(path.read_bytes())
    stream = bytearray((folder / "stream.0.bin").read_bytes())
    stream[100] ^= 0x01
    (folder / "stream.0.bin").write_bytes(bytes(stream))
    return source, folder


# Planted fault: one byte of one model stream flipped, which must fail the run
def spoiled_check(args):
    if args.set == "disturb":
        return tool_checks(args)
    build = Path(args.build).resolve()
    folder = spoiled_copy(args, "spoiled_text")[1]
    name = "spoiled_text" if args.set == "corpus" else f"spoiled_{args.set}"
    out = build / "runs" / name
    out.mkdir(parents=True, exist_ok=True)
    command = [str(build / "obj" / "rate_sim"), "--job", str(folder), "--samples", str(out / "samples.csv"),
               "--window-us", "200", "--drain-us", "4000"]
    log(f"rate: {name} starts (byte 100 of the model stream of block 0 flipped, must fail)")
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "out.txt").write_text(result.stdout)
    (out / "log.txt").write_text(result.stderr)
    _, failures = parse(out / "out.txt")
    caught = result.returncode == 1 and any("differs from the model at byte 100" in line for line in failures)
    log(f"rate: {name} {'caught' if caught else 'NOT CAUGHT'}: {failures[0] if failures else 'no failure reported'}")
    return caught


# Planted faults of the disturbed runs, run side by side: a flipped model
# byte behind the host tool, and a reset_rx that expects code 9
def tool_checks(args):
    build = Path(args.build).resolve()
    source, folder = spoiled_copy(args, "spoiled_tool")
    simulator = str(build / "obj" / "rate_sim")
    checks = [
        ("spoiled_tool", folder, ["--window-us", "200", "--drain-us", "4000"],
         "differs from the model at byte 100", "byte 100 of the model stream of block 0 flipped"),
        ("wrong_code", source, ["--window-us", "300", "--drain-us", "4000", "--disturb", "reset_rx", "--at-us", "100",
                                "--expect-code", "9"],
         "abort with code 8 where code 9 is expected", "reset_rx expecting code 9"),
    ]
    running = []
    for name, job, extra, _expected, text in checks:
        out = build / "runs" / name
        out.mkdir(parents=True, exist_ok=True)
        command = [simulator, "--job", str(job), "--samples", str(out / "samples.csv"),
                   "--host-tool", str(HOST_LINK)] + extra
        log(f"rate: {name} starts ({text}, must fail)")
        running.append(subprocess.Popen(command, stdout=open(out / "out.txt", "w"), stderr=open(out / "log.txt", "w")))
    caught_all = True
    for (name, _job, _extra, expected, _text), process in zip(checks, running):
        process.wait()
        _, failures = parse(build / "runs" / name / "out.txt")
        matching = [line for line in failures if expected in line]
        caught = process.returncode == 1 and bool(matching)
        caught_all &= caught
        log(f"rate: {name} {'caught' if caught else 'NOT CAUGHT'}: "
            f"{(matching or failures or ['no failure reported'])[0]}")
    return caught_all


def main():
    parser = argparse.ArgumentParser(description="Full-length line-rate runs of dfl_top in Verilator")
    parser.add_argument("--build", default=str(ROOT / "build" / "rate"))
    parser.add_argument("--dflc", default=str(ROOT / "build" / "model" / "dflc"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--window-us", type=float, default=10000.0)
    parser.add_argument("--drain-us", type=float, default=25000.0)
    parser.add_argument("--set", choices=["corpus", "disturb", "drain"], default="corpus",
                        help="undisturbed runs, runs with a disturbance, or the credit run with its drain")
    parser.add_argument("--runs", help="comma-separated run names of the set, all by default")
    parser.add_argument("--record", help="write the record tables here")
    parser.add_argument("--record-only", action="store_true", help="make the record from the runs already in --build")
    args = parser.parse_args()

    # Name the commit that the runs start from, not the one at their end
    args.commit = commit()

    table = runs(args.set)
    if args.runs:
        wanted = args.runs.split(",")
        unknown = [name for name in wanted if name not in {row[0] for row in table}]
        if unknown:
            log(f"rate: no run named {', '.join(unknown)}")
            return 1
        table = [row for row in table if row[0] in wanted]
    start = time.time()
    if args.record_only:
        folders = Path(args.build).resolve() / "runs"
        rows = [collect(name, size, hold, folders / name, args.window_us)
                for name, _case, size, hold, _extra in table if (folders / name).exists()]
        wall = sum(row["wall_s"] for row in rows) / max(args.jobs, 1)
    elif not args.runs and not spoiled_check(args):
        log(f"0 passed, {len(table) + 1} failed")
        return 1
    else:
        rows = simulate(args, table)
        if rows is None:
            log(f"0 passed, {len(table)} failed")
            return 1
        wall = time.time() - start
    failed = [row["name"] for row in rows if row["failures"]]
    missing = len(table) - len(rows)
    if args.record:
        path = Path(args.record)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(record(rows, args, wall))
        for name in ("worst_literals", "held_text_512"):
            table_text = occupancy(rows, name, 500.0)
            if table_text:
                (path.parent / f"occupancy_{name}.csv").write_text(table_text)
        log(f"rate: record in {path}")
    log(f"{len(rows) - len(failed)} passed, {len(failed) + missing} failed")
    return 1 if failed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
