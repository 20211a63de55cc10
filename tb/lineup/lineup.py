#!/usr/bin/env python3
# Engine replay and trace line-up check

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tb" / "lineup"
ENGINE = ROOT / "rtl" / "engine" / "dfl_engine.v"
SHOWN_MAX = 8


class LineupError(Exception):
    pass


def log(message):
    print(message, flush=True)


def build_dir():
    return Path(os.environ.get("LINEUP_BUILD", ROOT / "build" / "lineup")).resolve()


# Ports of the engine and columns of a record
def engine_ports():
    """(inputs, outputs) of dfl_engine in declaration order, without the clock"""
    text = ENGINE.read_text()
    header = re.search(r"module\s+dfl_engine\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if header is None:
        raise LineupError(f"no port list of dfl_engine found in {ENGINE}")
    inputs, outputs = [], []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = re.match(r"(input|output)\s+(?:wire|reg)?\s*(?:\[[^\]]+\])?\s*(\w+)\s*,?$", line)
        if match is None:
            raise LineupError(f"port line of dfl_engine not understood: {line}")
        direction, name = match.groups()
        if name != "clk":
            (inputs if direction == "input" else outputs).append(name)
    return inputs, outputs


def record_columns(record):
    try:
        with open(record) as text:
            header = text.readline().split()
    except OSError as error:
        raise LineupError(f"cannot read the record: {error}")
    if header[:2] != ["#", "inputs"] or "outputs" not in header or "trace" not in header:
        raise LineupError(f"{record} does not start with a column header")
    outputs_at, trace_at = header.index("outputs"), header.index("trace")
    return header[2:outputs_at], header[outputs_at + 1:trace_at]


def written_order():
    """Engine ports in the order that the recorder writes them"""
    text = (ROOT / "tb" / "top" / "engine_recorder.v").read_text()
    return re.findall(r"harness\.u_top\.u_engine\.(\w+)", text)


def read_order():
    """Engine ports in the order that the replay testbench reads them"""
    text = (HERE / "tb_lineup.v").read_text()
    call = re.search(r"\$sscanf\(text,\s*\"[^\"]*\",(.*?)\);", text, re.S)
    if call is None:
        raise LineupError("no $sscanf of a record line found in tb_lineup.v")
    names = [name.strip() for name in call.group(1).split(",")]
    return [name[2:] for name in names if name.startswith("r_")]


def check_columns(record):
    """The record, the recorder and the replay must all hold every engine port, in port order"""
    inputs, outputs = engine_ports()
    ports = inputs + outputs
    record_inputs, record_outputs = record_columns(record)
    missing = [name for name in ports if name not in record_inputs + record_outputs]
    if missing:
        raise LineupError(f"engine ports not in the record: {' '.join(missing)}")
    if (record_inputs, record_outputs) != (inputs, outputs):
        raise LineupError("the record columns are not in the port order of dfl_engine")
    if written_order() != ports:
        raise LineupError("the recorder does not write the engine ports in the order of its header")
    if read_order()[:len(ports)] != ports:
        raise LineupError("tb_lineup.v does not read the engine ports in the order of the record")
    return len(inputs), len(outputs)


# Replay testbench build, redone when a source changes
def sources():
    return ([HERE / "tb_lineup.v"] + sorted((ROOT / "rtl" / "engine").glob("*.v"))
            + sorted((ROOT / "rtl" / "wrappers" / "asic").glob("*.v")))


def build(out=None):
    out = Path(out or build_dir()).resolve()
    binary = out / "obj" / "Vtb_lineup"
    command = ["verilator", "--binary", "--timing", "-O3", "--top-module", "tb_lineup", "-o", "Vtb_lineup",
               "--Mdir", str(out / "obj"), "-j", "2", "--build-jobs", "2", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "+libext+.v", "-y", str(ROOT / "rtl" / "engine"), "-y", str(ROOT / "rtl" / "wrappers" / "asic"),
               str(HERE / "tb_lineup.v")]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources():
        digest.update(path.read_bytes())
    stamp = out / "sources.sha"
    if binary.exists() and stamp.exists() and stamp.read_text().strip() == digest.hexdigest():
        return binary

    out.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    log(f"lineup: building the ASIC-view engine replay in {out}")
    with open(out / "build.log", "w") as build_log:
        result = subprocess.run(command, stdout=build_log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not binary.exists():
        tail = (out / "build.log").read_text(errors="replace").splitlines()[-15:]
        raise LineupError("replay build failed:\n" + "\n".join(tail))
    stamp.write_text(digest.hexdigest() + "\n")
    return binary


# Trace sources of the engine ports
def lane_sources():
    """Trace source of each lane event port, as dfl_top assigns them, lane 0 first"""
    text = (ROOT / "rtl" / "top" / "dfl_top.v").read_text()
    match = re.search(r"LANE_SOURCES\s*=\s*\{([^}]*)\}", text)
    if match is None:
        raise LineupError("no LANE_SOURCES in dfl_top.v")
    values = [int(item.split("'d")[1]) for item in match.group(1).split(",")]
    return values[::-1]


def engine_source(record):
    """ev_source of the engine, read from the last line of the record"""
    inputs, outputs = record_columns(record)
    with open(record, "rb") as text:
        text.seek(max(0, Path(record).stat().st_size - 4096))
        last = text.read().decode().strip().splitlines()[-1].split()
    return int(last[len(inputs) + outputs.index("ev_source")], 16)


# One replay of a record
def replay(record, events, input_delay=0, seed=1):
    binary = build()
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2", f"+record={record}",
               f"+events={events}", f"+input_delay={input_delay}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=Path(events).parent)
    lines = [line for line in result.stdout.splitlines() if line.startswith("replay:")]
    summary = next((line for line in lines if " lines, " in line), None)
    verdict = lines[-1] if lines else ""
    if summary is None or verdict not in ("replay: passed", "replay: FAILED"):
        raise LineupError("replay ended without a verdict:\n" + (result.stdout + result.stderr)[-2000:])
    numbers = dict((name, int(value)) for value, name in
                   re.findall(r"(\d+) (lines|releases|cycles after release|compared cycles|events|output mismatches|"
                              r"counter mismatches)", summary))
    sources = lane_sources()
    produced = []
    for text in Path(events).read_text().splitlines():
        release, cycle, port, source, code, data = (int(field) for field in text.split())
        produced.append((release, cycle, source if port == 0 else sources[port - 1], code, data))
    if len(produced) != numbers["events"]:
        raise LineupError(f"replay reported {numbers['events']} events and logged {len(produced)}")
    return {"passed": verdict == "replay: passed", "lines": lines, "numbers": numbers, "events": produced}


def compare(events, records, sources, last_cycle):
    """Problems found when every replayed event is matched with a captured record.

    events are (release, cycle, source, code, data) from the replay, records
    are (timestamp, source, code, data) in index order, and sources are the
    trace sources of the engine ports. Each source keeps its events in order,
    so its events and records must pair one to one, with the same code and
    data and a timestamp equal to the cycle.
    """
    problems = []
    offsets = Counter()
    if not events:
        return ["the replay produced no engine event, so nothing lines up"], offsets
    releases = {event[0] for event in events}
    if releases != {1}:
        problems.append(f"events of core reset releases {sorted(releases)}, the capture covers only the first")
    late = [record for record in records if record[1] in sources and record[0] > last_cycle]
    if late:
        problems.append(f"{len(late)} engine records stamped after the last recorded cycle {last_cycle}, "
                        f"the first {late[0]}")

    shown = 0
    for source in sorted(sources):
        produced = [event for event in events if event[2] == source]
        captured = [record for record in records if record[1] == source and record[0] <= last_cycle]
        if len(produced) != len(captured):
            problems.append(f"source {source}: {len(produced)} events in the replay, "
                            f"{len(captured)} records in the capture")
        for number, (event, record) in enumerate(zip(produced, captured)):
            _, cycle, _, code, data = event
            timestamp = record[0]
            if record[2:] != (code, data):
                problems.append(f"source {source} event {number} (cycle {cycle}, code {code} data 0x{data:04X}) "
                                f"meets record code {record[2]} data 0x{record[3]:04X} stamped {timestamp}")
                break
            offsets[timestamp - cycle] += 1
            if timestamp != cycle and shown < SHOWN_MAX:
                problems.append(f"source {source} event {number} (code {code} data 0x{data:04X}) was produced in "
                                f"cycle {cycle} and stamped {timestamp}")
                shown += 1
    wrong = sum(count for offset, count in offsets.items() if offset != 0)
    if wrong > shown:
        problems.append(f"{wrong} of {sum(offsets.values())} timestamps differ from their cycle in all")
    return problems, offsets


def main():
    parser = argparse.ArgumentParser(description="Replay a recorded engine boundary in the ASIC view.")
    sub = parser.add_subparsers(dest="command", required=True)
    command = sub.add_parser("build")
    command.add_argument("--out")
    command = sub.add_parser("replay")
    command.add_argument("--record", required=True)
    command.add_argument("--events", required=True)
    command.add_argument("--input-delay", type=int, default=0)
    args = parser.parse_args()

    try:
        if args.command == "build":
            log(f"lineup: replay built as {build(args.out)}")
            return 0
        check_columns(args.record)
        result = replay(Path(args.record).resolve(), Path(args.events).resolve(), args.input_delay)
    except LineupError as error:
        log(f"lineup: {error}")
        return 1
    for line in result["lines"]:
        log(line)
    return 0 if result["passed"] else 1


if __name__ == "__main__":
    sys.exit(main())
