#!/usr/bin/env python3
# Host tool over a TAP device against the Verilator top level

import argparse
import importlib.util
import os
import re
import shutil
import stat
import struct
import subprocess
import sys
import threading
import time
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
HOST = ROOT / "host"

TAP_NAME = "dfltap0"
BLOCK = 65536


def image_release():
    """Release number of the VERSION register, as the host tool prints it"""
    text = (ROOT / "rtl" / "shell" / "dfl_regbus_host.v").read_text()
    match = re.search(r"localparam \[31:0\] VERSION = 32'h([0-9A-Fa-f_]+);", text)
    if not match:
        raise SystemExit("tap: VERSION not found in dfl_regbus_host.v")
    version = int(match.group(1).replace("_", ""), 16)
    return f"{version >> 8 & 0xFF}.{version & 0xFF}"


RELEASE = image_release()
DEVICE_MAC = bytes.fromhex("020000000001")
ETHERTYPE = 0x88B5
TYPE_OUTPUT = 0x03
TYPE_STATUS = 0x04
HEADER = struct.Struct(">BBHIIIIHH")


def log(message):
    print(message, flush=True)


def rate_corpus():
    """Corpus files of the line-rate runs, taken from their runner"""
    spec = importlib.util.spec_from_file_location("rate_run", ROOT / "tb" / "rate" / "run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return [CASES / f"rate_{kind}.bin" for kind in module.CORPUS]


class Step:
    def __init__(self, name):
        self.name = name
        self.failure = None
        self.detail = ""
        self.wall = 0.0
        self.simulated_us = None

    @property
    def passed(self):
        return self.failure is None and self.detail != "not run"


class Harness:
    """The simulator process, its progress lines and its summary"""

    def __init__(self, build, simulator, limit_ms):
        self.folder = build / "run"
        self.bridge = self.folder / "bridge.sock"
        self.clock = self.folder / "sim_clock"
        self.pcap = self.folder / "frames.pcap"
        self.out = self.folder / "harness.out"
        self.log_path = self.folder / "harness.log"
        self.simulator = simulator
        self.limit_ms = limit_ms
        self.ready = threading.Event()
        self.attach_error = None
        self.process = None

    def start(self):
        self.folder.mkdir(parents=True, exist_ok=True)
        for path in (self.bridge, self.clock, self.pcap):
            path.unlink(missing_ok=True)
        command = [str(self.simulator), "--tap", TAP_NAME, "--bridge", str(self.bridge), "--sim-clock", str(self.clock),
                   "--pcap", str(self.pcap), "--limit-ms", str(self.limit_ms)]
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=open(self.out, "w"),
                                        stderr=subprocess.PIPE, text=True)
        threading.Thread(target=self._follow, daemon=True).start()
        while not self.ready.wait(0.2):
            if self.process.poll() is not None:
                self.ready.wait(1.0)
                break
        return self.process.poll() is None and self.attach_error is None

    def _follow(self):
        with open(self.log_path, "w") as saved:
            for line in self.process.stderr:
                saved.write(line)
                saved.flush()
                line = line.rstrip()
                if line.startswith("tap: attached"):
                    self.ready.set()
                elif line.startswith("tap: cannot"):
                    self.attach_error = line[5:]
                    self.ready.set()
                log(f"  {line}")

    def simulated_us(self):
        try:
            return struct.unpack("<Q", self.clock.read_bytes()[:8])[0] / 1e6
        except (OSError, struct.error):
            return None

    def stop(self):
        if self.process is None:
            return {}, ["harness never started"]
        if self.process.poll() is None:
            self.process.stdin.close()
            try:
                self.process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                self.process.kill()
                self.process.wait()
        results, failures = {}, []
        for line in self.out.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "result":
                results[words[1]] = float(words[2])
            elif line.startswith("failure "):
                failures.append(line[8:])
        model_error = next((line for line in self.out.read_text(errors="replace").splitlines()
                            if line.startswith("sdram_model: ERROR")), None)
        if model_error:
            failures.append(f"first model message: {model_error}")
        if "failures" not in results:
            failures.append(f"no summary from the harness (exit status {self.process.returncode}), see {self.log_path}")
        elif self.process.returncode != 0 and not failures:
            failures.append(f"harness exit status {self.process.returncode}")
        return results, failures


def host_tool(arguments, step, harness, timeout):
    """Run python3 -m dflhost with its output shown as it comes"""
    environment = dict(os.environ, PYTHONPATH=str(HOST) + os.pathsep + os.environ.get("PYTHONPATH", ""))
    command = [sys.executable, "-m", "dflhost"] + arguments
    log(f"tap: {step.name}: dflhost {' '.join(arguments)}")
    if harness.process.poll() is not None:
        step.failure = f"the harness stopped before this step (exit status {harness.process.returncode})"
        return []
    start = time.time()
    begin_us = harness.simulated_us()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                               env=environment)
    lines = []

    def follow():
        for line in process.stdout:
            lines.append(line.rstrip())
            log(f"  host: {line.rstrip()}")

    reader = threading.Thread(target=follow, daemon=True)
    reader.start()
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        step.failure = f"no result within {timeout:.0f} s of wall time"
    reader.join(5)
    step.wall = time.time() - start
    end_us = harness.simulated_us()
    if begin_us is not None and end_us is not None:
        step.simulated_us = end_us - begin_us
    if step.failure is None and process.returncode != 0:
        tail = next((line for line in reversed(lines) if line.strip()), "no output")
        step.failure = f"exit status {process.returncode}: {tail}"
    return lines


# Board bring-up and trace capture through the tool's register commands
RESET_STATUS = 0x0014
SDRAM_STATUS = 0x3000
CORE_MHZ = 50


def wait_bring_up(harness, step, bridge, timeout):
    """Read RESET_STATUS and the SDRAM STATUS until every domain is out of
    reset and the SDRAM runs, as a bench user does before arming a capture"""
    start = time.time()
    begin_us = harness.simulated_us()
    limit_us = (begin_us or 0) + 2000
    while step.failure is None:
        probe = Step(step.name)
        lines = host_tool(["read", f"0x{RESET_STATUS:04X}", f"0x{SDRAM_STATUS:04X}"] + bridge, probe, harness,
                          timeout)
        values = {}
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0].startswith("0x") and words[1].startswith("0x"):
                values[int(words[0], 16)] = int(words[1], 16)
        if RESET_STATUS not in values:
            step.failure = probe.failure or "no RESET_STATUS value printed"
        elif not values[RESET_STATUS] & 0x1F and values.get(SDRAM_STATUS, 0) & 1:
            step.detail = f"every domain out of reset and the SDRAM running at {harness.simulated_us():.1f} us"
        elif (harness.simulated_us() or 0) > limit_us:
            step.failure = "the resets and the SDRAM were not up within 2 ms"
        else:
            continue
        break
    step.wall = time.time() - start
    end_us = harness.simulated_us()
    if begin_us is not None and end_us is not None:
        step.simulated_us = end_us - begin_us


def check_offload(lines, path, records, step, until_us):
    """Labels of the offloaded records: a whole capture, no record missing"""
    until_cycles = (until_us or 0) * CORE_MHZ
    state = next((line for line in lines if "CONTROL 0x" in line), "no capture state printed")
    if not path.exists():
        step.failure = step.failure or f"no record file {path.name}"
        step.detail = state
        return
    labels, positions, late = {}, [], 0
    for line in path.read_text().splitlines():
        words = line.split()
        label = words[0] if words else ""
        labels[label] = labels.get(label, 0) + 1
        if len(words) >= 5 and words[3] == "t":
            positions.append(int(words[2]))
            late += int(words[4]) > until_cycles
    counts = ", ".join(f"{count} {label}" for label, count in sorted(labels.items()))
    step.detail = f"{sum(labels.values())} records ({counts or 'none'}); {state.split(': ', 1)[-1]}"
    expected = {"trigger": 1, "post-trigger": records - 1}
    if step.failure is None and labels != expected:
        step.failure = f"expected 1 trigger and {records - 1} post-trigger records, got {counts or 'none'}"
    elif step.failure is None and positions != list(range(positions[0] if positions else 0, len(positions))):
        step.failure = "the records are not at consecutive ring positions"
    elif step.failure is None and late:
        step.failure = f"{late} records stamped after the simulated time of the offload"


# Namespace and TAP device
def enter_namespace(args):
    """Run this script again in a new user and network namespace"""
    if shutil.which("unshare") is None:
        log("tap: FAIL: unshare is not installed, so no network namespace can be made")
        return 1
    namespace = ["unshare", "--user", "--map-root-user", "--net"]
    probe = subprocess.run(namespace + ["true"], capture_output=True, text=True)
    if probe.returncode != 0:
        log(f"tap: FAIL: the machine refuses a user and network namespace: "
            f"{probe.stderr.strip() or 'exit status ' + str(probe.returncode)}")
        return 1
    log(f"tap: entering a new user and network namespace ({' '.join(namespace)})")
    return subprocess.call(namespace + ["--", sys.executable, str(Path(__file__).resolve()), "--inside"] + sys.argv[1:])


def make_tap():
    """Create and bring up the TAP device, or give the reason it failed"""
    commands = [["ip", "tuntap", "add", "dev", TAP_NAME, "mode", "tap"],
                ["ip", "link", "set", "dev", TAP_NAME, "txqueuelen", "10000"],
                ["ip", "link", "set", "dev", TAP_NAME, "up"]]
    if not Path("/dev/net/tun").exists():
        return "/dev/net/tun does not exist"
    for command in commands:
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            reason = f"{' '.join(command)}: {result.stderr.strip() or 'exit status ' + str(result.returncode)}"
            if "Permission denied" in result.stderr and not os.access("/dev/net/tun", os.R_OK | os.W_OK):
                mode = stat.filemode(os.stat("/dev/net/tun").st_mode)
                reason += f" (/dev/net/tun is {mode}, and this user must be able to read and write it)"
            return reason
    return None


# Device output from the frame capture, checked against the model and zlib
def read_pcap(path):
    data = path.read_bytes()
    magic = struct.unpack("<I", data[:4])[0]
    if magic != 0xA1B23C4D:
        raise ValueError(f"{path} is not a nanosecond pcap file")
    frames = []
    at = 24
    while at + 16 <= len(data):
        seconds, nanoseconds, length, _ = struct.unpack("<IIII", data[at:at + 16])
        frames.append((seconds * 1e9 + nanoseconds, data[at + 16:at + 16 + length]))
        at += 16 + length
    if at != len(data):
        raise ValueError(f"{path} ends inside a frame record")
    return frames


def device_output(frames):
    """Compressed blocks of the output frames, keyed by block number"""
    blocks, problems = {}, []
    for _, frame in frames:
        if frame[6:12] != DEVICE_MAC or struct.unpack(">H", frame[12:14])[0] != ETHERTYPE:
            continue
        kind, code, _stream, _sequence, number, offset, length, extra, payload_length = HEADER.unpack(frame[14:38])
        if kind != TYPE_OUTPUT:
            continue
        payload = frame[38:38 + payload_length]
        block = blocks.setdefault(number, {"data": bytearray(length), "filled": set(), "original": extra + 1,
                                           "code": code})
        if len(block["data"]) != length or offset + len(payload) > length:
            problems.append(f"block {number}: frame at {offset} of {len(payload)} bytes against length {length}")
            continue
        if offset in block["filled"]:
            if block["data"][offset:offset + len(payload)] != payload:
                problems.append(f"block {number}: frame at {offset} sent again with other bytes")
            continue
        block["data"][offset:offset + len(payload)] = payload
        block["filled"].add(offset)
    return blocks, problems


def status_codes(pcap, since_us=None, until_us=None):
    """Status frames with an abort code between two simulated times"""
    aborts = []
    for stamp, frame in read_pcap(pcap):
        if since_us is not None and stamp < since_us * 1000:
            continue
        if until_us is not None and stamp > until_us * 1000:
            break
        if frame[6:12] != DEVICE_MAC or struct.unpack(">H", frame[12:14])[0] != ETHERTYPE:
            continue
        kind, code, stream, _sequence, number, *_ = HEADER.unpack(frame[14:38])
        if kind == TYPE_STATUS and code != 0:
            aborts.append(f"code {code} at {stamp / 1000:.1f} us (stream {stream}, last committed block {number:d})")
    return aborts


def check_aborts(pcap, step, until_us=None):
    aborts = status_codes(pcap, None, until_us)
    step.detail = f"{len(aborts)} status frames with an abort code up to the end of the stream"
    if aborts:
        step.failure = "status frame with " + "; ".join(aborts[:4])


def model_streams(dflc, files, folder):
    """(input, model stream) of each block in the order that the host tool numbers them"""
    folder.mkdir(parents=True, exist_ok=True)
    pairs = []
    for path in files:
        data = path.read_bytes()
        prefix = folder / path.stem
        result = subprocess.run([str(dflc), "compress", str(path), "--block", str(BLOCK), "--out", str(prefix)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"dflc failed on {path.name}: {result.stderr.strip()}")
        for number, start in enumerate(range(0, len(data), BLOCK)):
            stream = Path(f"{prefix}.{number}.bin")
            if not stream.exists():
                raise RuntimeError(f"dflc wrote no stream for block {number} of {path.name}")
            pairs.append((f"{path.name} block {number}", data[start:start + BLOCK], stream.read_bytes()))
    return pairs


def check_output(pcap, pairs, step, until_us=None):
    frames = read_pcap(pcap)
    if until_us is not None:
        frames = [(stamp, frame) for stamp, frame in frames if stamp <= until_us * 1000]
    blocks, problems = device_output(frames)
    checked = 0
    for number, (name, original, expected) in enumerate(pairs):
        block = blocks.get(number)
        if block is None:
            problems.append(f"block {number} ({name}): no output on the wire")
            continue
        data = bytes(block["data"])
        covered = sum(min(1472, len(data) - offset) for offset in block["filled"])
        if covered != len(data):
            problems.append(f"block {number} ({name}): {covered} of {len(data)} bytes on the wire")
            continue
        if block["code"] != 0 or block["original"] != len(original):
            problems.append(f"block {number} ({name}): status {block['code']}, original length {block['original']}")
        if data != expected:
            at = next((i for i, (a, b) in enumerate(zip(data, expected)) if a != b), min(len(data), len(expected)))
            problems.append(f"block {number} ({name}): differs from the model at byte {at}")
            continue
        try:
            inflated = zlib.decompress(data, -15)
        except zlib.error as error:
            problems.append(f"block {number} ({name}): zlib refuses it: {error}")
            continue
        if inflated != original:
            problems.append(f"block {number} ({name}): zlib restores other bytes")
            continue
        checked += 1
    extra = sorted(set(blocks) - set(range(len(pairs))))
    if extra:
        problems.append(f"output for blocks that were never sent: {extra[:5]}")
    step.detail = f"{checked} of {len(pairs)} blocks equal to the model and restored by zlib"
    if problems:
        step.failure = "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")
    return checked


def inside(args):
    start = time.time()
    build = Path(args.build).resolve()
    simulator = build / "obj" / "tap_sim"
    dflc = Path(args.dflc).resolve()
    files = rate_corpus()[:args.files]
    names = ("namespace", "harness", "identify", "bring-up", "arm", "stream", "model", "aborts", "offload", "again")
    steps = [Step(name) for name in names]
    step = {s.name: s for s in steps}
    for each in steps:
        each.detail = "not run"
    harness = None
    results = {}
    stream_end_us = [None]
    again_window = []

    def run_steps():
        nonlocal harness
        reason = make_tap()
        step["namespace"].detail = f"TAP device {TAP_NAME} up in a new user and network namespace"
        if reason:
            step["namespace"].failure = reason
            return None
        for path in [simulator, dflc] + files:
            if not path.exists():
                step["harness"].failure = f"{path} is missing"
                return None
        log(f"tap: preparing the model streams of {len(files)} files")
        pairs = model_streams(dflc, files, build / "model")

        harness = Harness(build, simulator, args.limit_ms)
        log(f"tap: starting {simulator.name} on {TAP_NAME}")
        step["harness"].detail = ""
        if not harness.start():
            step["harness"].failure = harness.attach_error or "harness exited before it attached"
            return None
        bridge = ["--bridge", str(harness.bridge), "--sim-clock", str(harness.clock)]

        # Identify the image through the bridge
        current = step["identify"]
        current.detail = ""
        lines = host_tool(["identify"] + bridge, current, harness, args.step_timeout)
        current.detail = next((line for line in lines if "release" in line), "no identification line")
        expected = f"image release {RELEASE}, framing version 1, source hash 0x{args.source_hash}"
        if current.failure is None and expected not in current.detail:
            current.failure = f"expected the line to read: {expected}"

        # Wait for the board, then arm a trace capture
        current = step["bring-up"]
        wait_bring_up(harness, current, bridge, args.step_timeout)
        current = step["arm"]
        lines = host_tool(["trace-arm", "--mask", "0", "--value", "0", "--pre", "0",
                           "--post", str(args.trace_records - 1)] + bridge, current, harness, args.step_timeout)
        current.detail = next((line for line in lines if "armed with" in line), "no arm line")

        # Stream the corpus over the raw socket
        current = step["stream"]
        clock = [] if args.wall_clock else ["--sim-clock", str(harness.clock)]
        limit = [] if args.wall_clock else ["--timeout", str(args.stream_limit)]
        lines = host_tool(["run", TAP_NAME] + [str(path) for path in files]
                          + ["--block", str(BLOCK), "--bridge", str(harness.bridge)] + limit + clock,
                          current, harness, args.stream_timeout)
        current.detail = next((line for line in reversed(lines) if line.startswith("run:")), "no summary line")
        if current.failure is None and f"run: {len(pairs)} blocks returned, 0 differ" not in lines:
            current.failure = f"expected {len(pairs)} blocks returned and none differing"
        stream_end_us[0] = harness.simulated_us()

        # Offload the capture
        current = step["offload"]
        current.detail = ""
        records = harness.folder / "trace.txt"
        records.unlink(missing_ok=True)
        lines = host_tool(["trace-offload", "--output", str(records)] + bridge, current, harness, args.step_timeout)
        check_offload(lines, records, args.trace_records, current, harness.simulated_us())

        # Start a second host session on the same device, as a bench user
        # does with a second command
        current = step["again"]
        again_start = harness.simulated_us()
        again = files[2 % len(files)]
        blocks = (again.stat().st_size + BLOCK - 1) // BLOCK
        limit = [] if args.wall_clock else ["--timeout", str(args.again_limit)]
        lines = host_tool(["run", TAP_NAME, str(again), "--block", str(BLOCK)] + limit + clock,
                          current, harness, args.stream_timeout)
        current.detail = next((line for line in reversed(lines) if line.startswith("run:")), "no summary line")
        if current.failure is None and f"run: {blocks} blocks returned, 0 differ" not in lines:
            current.failure = f"expected {blocks} blocks returned and none differing"
        again_window[:] = [again_start, harness.simulated_us()]
        return pairs

    try:
        pairs = run_steps()
    finally:
        if harness is not None:
            results, failures = harness.stop()
            step["harness"].detail = (f"{results.get('frames_in', 0):.0f} frames in, "
                                      f"{results.get('frames_out', 0):.0f} out, "
                                      f"{results.get('bridge_words_in', 0):.0f} bridge words in, "
                                      f"{results.get('bridge_words_out', 0):.0f} out")
            if failures:
                step["harness"].failure = "; ".join(failures[:4])

    # Every block on the wire against the model and zlib, then once with a
    # byte of one model stream flipped, which the check must catch
    checked = 0
    if pairs is not None:
        try:
            checked = check_output(harness.pcap, pairs, step["model"], stream_end_us[0])
            planted = Step("planted")
            name, original, stream = pairs[-1]
            spoiled = pairs[:-1] + [(name, original, stream[:100] + bytes([stream[100] ^ 1]) + stream[101:])]
            check_output(harness.pcap, spoiled, planted, stream_end_us[0])
            caught = planted.failure is not None and "differs from the model at byte 100" in planted.failure
            log(f"tap: planted fault in the model stream of {name} {'caught' if caught else 'NOT CAUGHT'}")
            if not caught and step["model"].failure is None:
                step["model"].failure = "a model stream with byte 100 flipped was not caught"
            elif caught:
                step["model"].detail += ", planted fault caught"
        except (OSError, ValueError) as error:
            step["model"].failure = str(error)
        try:
            check_aborts(harness.pcap, step["aborts"], stream_end_us[0])
            if again_window:
                aborts = status_codes(harness.pcap, *again_window)
                listed = f": {'; '.join(aborts[:3])}" if aborts else ""
                step["again"].detail += f", after {len(aborts)} aborts{listed}"
        except (OSError, ValueError) as error:
            step["aborts"].failure = str(error)
    wall = time.time() - start

    log("")
    log("tap: summary")
    for each in steps:
        state = "passed" if each.passed else "FAILED"
        figures = f" ({each.simulated_us / 1000:.3f} ms simulated, {each.wall:.0f} s)" if each.simulated_us else ""
        log(f"  {each.name:10s} {state}{figures}: {each.failure or each.detail}")
    simulated_ms = results.get("simulated_us", 0) / 1000
    log(f"tap: {simulated_ms:.3f} ms simulated, {checked} blocks checked against the model and zlib, "
        f"{wall:.0f} s of wall time ({wall / simulated_ms if simulated_ms else 0:.1f} s per simulated ms)")
    if args.record:
        write_record(Path(args.record), steps, results, checked, wall, files)
        log(f"tap: record in {args.record}")
    failed = [each.name for each in steps if not each.passed]
    log(f"{len(steps) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=10", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "rtl", "tb", "host"],
                           cwd=ROOT, capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + (" with uncommitted changes" if dirty else "")


def write_record(path, steps, results, checked, wall, files):
    lines = [f"Made by ``make host-tap`` on commit ``{commit()}``: {len(files)} files of the rate corpus in "
             f"{BLOCK}-byte blocks, {results.get('simulated_us', 0) / 1000:.3f} ms simulated, {checked} blocks "
             f"checked, {wall:.0f} s of wall time.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Step", "     - Simulated ms", "     - Wall s", "     - Result"]
    for each in steps:
        state = "FAILED: " + each.failure if each.failure else ("not run" if each.detail == "not run" else each.detail)
        lines += [f"   * - {each.name}",
                  f"     - {each.simulated_us / 1000:.3f}" if each.simulated_us else "     - ",
                  f"     - {each.wall:.0f}" if each.wall else "     - ",
                  f"     - {state}"]
    lines += ["", "Harness figures::", ""]
    lines += [f"    {name} {value:.0f}" for name, value in results.items()]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Host tool over a TAP device against dfl_top in Verilator")
    parser.add_argument("--build", default=str(ROOT / "build" / "tap"))
    parser.add_argument("--dflc", default=str(ROOT / "build" / "model" / "dflc"))
    parser.add_argument("--source-hash", default=None, help="hash that the image must report, by default "
                        "that of flow/source_hash.py")
    parser.add_argument("--files", type=int, default=7, help="how many files of the rate corpus to send")
    parser.add_argument("--trace-records", type=int, default=1024, help="records of the capture, trigger included")
    parser.add_argument("--limit-ms", type=float, default=50.0, help="simulated time after which the harness fails")
    parser.add_argument("--step-timeout", type=float, default=120.0, help="wall seconds for each bridge step")
    parser.add_argument("--stream-timeout", type=float, default=720.0, help="wall seconds for the stream")
    parser.add_argument("--stream-limit", type=float, default=0.035,
                        help="run limit of the stream, in simulated seconds")
    parser.add_argument("--again-limit", type=float, default=0.008,
                        help="run limit of the second session, in simulated seconds")
    parser.add_argument("--wall-clock", action="store_true",
                        help="run both streams on the wall-clock defaults of the tool")
    parser.add_argument("--record", help="write the record tables here")
    parser.add_argument("--inside", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.source_hash is None:
        args.source_hash = subprocess.run([sys.executable, str(ROOT / "flow" / "source_hash.py")], capture_output=True,
                                          text=True, check=True).stdout.strip()
    if not args.inside:
        return enter_namespace(args)
    return inside(args)


if __name__ == "__main__":
    sys.exit(main())
