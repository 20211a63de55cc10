#!/usr/bin/env python3
# Top-level testbench runner

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TB = ROOT / "tb" / "top"
YOSYS_ECP5 = Path("/usr/local/share/yosys/ecp5")
COVERAGE_TARGET = 90.0

SHORT = [
    "basic",
    "stalls",
    "bad_fcs_last_frame",
    "reset_core_midtraffic",
    "held_data_planted",
]

# Every test of every test module, in file order, with test_top first
def test_modules():
    paths = sorted(TB.glob("test_*.py"), key=lambda path: (path.stem != "test_top", path.stem))
    return [path.stem for path in paths]


def tests_of(module):
    text = (TB / (module + ".py")).read_text()
    return re.findall(r"^@cocotb\.test\(.*\)\s*\nasync def (\w+)", text, re.M)


def full_set():
    return [name for module in test_modules() for name in tests_of(module)]


# Tests that simulate milliseconds, started first so that the set ends sooner
LONG_TESTS = ["phy_interrupt", "link_down_limit_100", "link_loss_frame20", "stalled_partial_block",
              "credit_frame_lost", "abort_credit_restart", "trace_full_rate", "speed_10", "bad_input_record",
              "slot_write_before_read", "trace_sequence", "trace_event_codes", "trace_losses",
              "sdram_scan_moved_window", "sdram_round_trip_band", "rx_delay_survives_resets", "rx_scan_moved_window",
              "maintenance_drops_spool", "trace_sequence_window_end", "contents_loss_rx_stopped",
              "knob_write_while_stepping", "trace_wrap_late_trigger", "reset_pin_ring_pointers",
              "maintenance_blocks_in_flight", "rx_reset_status_order", "lock_loss_rx_stopped_status",
              "maintenance_rx_stopped_status", "maintenance_rx_stopped_held", "record_abort_contents_loss",
              "record_abort_contents_loss_rx_reset", "tx_reset_report_zeros_loss", "tx_reset_report_zeros_slot",
              "record_request_rx_clock_loss"]


def module_of(test):
    for module in test_modules():
        if test in tests_of(module):
            return module
    return None

RTL_LIBRARIES = ["rtl/top", "rtl/shell", "rtl/engine", "rtl/wrappers/fpga"]
MODEL_FILES = ["tb/models/sdram_model.v"]
PRIMITIVES = "tb/models/ecp5_sim.v"
BLOCK_RAM = "tb/unit/dp16kd_model.v"
VERILATOR_FLAGS = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "--x-assign", "fast", "--x-initial", "unique", "+libext+.v", "-j", "2"]


def log(message):
    print(message, flush=True)


def runner(simulator):
    import cocotb_tools.runner as cocotb_runner
    cocotb_runner.MAX_PARALLEL_BUILD_JOBS = 2
    return cocotb_runner.get_runner(simulator)


def simulator_of(build_dir):
    marker = Path(build_dir) / "simulator"
    return marker.read_text().strip() if marker.exists() else None


# Cells of the synthesized netlist
NETLIST_CELLS = ["tb/top/netlist_cells.v", "tb/top/netlist_io.v"]
NETLIST_PUBLIC = "tb/top/netlist_public.vlt"
CHECKED_CELLS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4"]
CELL_PORTS = {
    "LUT4": ("A B C D", "Z"),
    "CCU2C": ("CIN A0 B0 C0 D0 A1 B1 C1 D1", "S0 S1 COUT"),
    "TRELLIS_FF": ("CLK LSR CE DI M", "Q"),
}


class NetlistVerilator:
    """Verilator runner without --public-flat-rw, which keeps every net of
    the netlist and its cells and stopped the build at 5 GB"""

    def __new__(cls):
        import cocotb_tools.runner as cocotb_runner

        class Runner(cocotb_runner.Verilator):
            def _build_command(self):
                commands = super()._build_command()
                commands[0] = [arg for arg in commands[0] if arg != "--public-flat-rw"]
                return commands

        cocotb_runner.MAX_PARALLEL_BUILD_JOBS = 2
        return Runner()


def cell_parameter_sets(netlist):
    """Distinct parameter texts of each checked cell type in the netlist"""
    sets = defaultdict(set)
    pattern = re.compile(r"^  (" + "|".join(CHECKED_CELLS) + r") (?:#\((.*?)\n  \) )?\S+\s+\(", re.M | re.S)
    for match in pattern.finditer(Path(netlist).read_text()):
        parameters = " ".join(line.strip() for line in (match.group(2) or "").splitlines())
        sets[match.group(1)].add(parameters)
    return sets


# Prove the cell models of NETLIST_CELLS equal to the library's
def check_cells(netlist, out):
    sets = cell_parameter_sets(netlist)
    lines = ["module cell_check ("]
    ports = sorted({name for inputs, _ in CELL_PORTS.values() for name in inputs.split()})
    lines.append("    " + ", ".join(f"input wire {name}" for name in ports) + ",")
    lines.append("    input wire [3:0] WAD, input wire [3:0] DI4, input wire WRE,")
    lines.append("    output wire [DIFFS-1:0] diff\n);")
    count = 0
    body = []
    for cell in CHECKED_CELLS:
        for parameters in sorted(sets.get(cell, ())):
            # Prove an unknown initial value as zero, which both models take alike
            prefix = f"#({re.sub('x', '0', parameters)}) " if parameters else ""
            for side in ("library", "model"):
                name = cell if side == "library" else "model_" + cell
                if cell == "TRELLIS_DPR16X4":
                    # One copy per read address, so that every word is compared
                    for address in range(16):
                        body.append(f"    wire [3:0] {side}_{count}_{address};")
                        body.append(f"    {name} {prefix}{side}_cell_{count}_{address} (.DI(DI4), .WAD(WAD), .WRE(WRE), "
                                    f".WCK(CLK), .RAD(4'd{address}), .DO({side}_{count}_{address}));")
                else:
                    inputs, outputs = CELL_PORTS[cell]
                    width = len(outputs.split())
                    body.append(f"    wire [{width - 1}:0] {side}_{count};")
                    connections = [f".{pin}({pin})" for pin in inputs.split()]
                    connections += [f".{pin}({side}_{count}[{index}])" for index, pin in enumerate(outputs.split())]
                    body.append(f"    {name} {prefix}{side}_cell_{count} ({', '.join(connections)});")
            if cell == "TRELLIS_DPR16X4":
                body.append(f"    assign diff[{count}] = " + " | ".join(
                    f"|(library_{count}_{address} ^ model_{count}_{address})" for address in range(16)) + ";")
            else:
                body.append(f"    assign diff[{count}] = |(library_{count} ^ model_{count});")
            count += 1
    if count == 0:
        log("build: no logic cells found in the netlist")
        return False
    text = "\n".join(lines).replace("DIFFS", str(count)) + "\n" + "\n".join(body) + "\nendmodule\n"
    out.mkdir(parents=True, exist_ok=True)
    (out / "cell_check.v").write_text("// Generated by tb/top/run.py from the netlist\n" + text)
    script = [f"read_verilog {ROOT / name}" for name in NETLIST_CELLS[:1]]
    script += [f"rename {cell} model_{cell}" for cell in CHECKED_CELLS]
    script += [f"read_verilog -I {YOSYS_ECP5} {YOSYS_ECP5 / 'common_sim.vh'} {YOSYS_ECP5 / 'ccu2c_sim.vh'}",
               f"read_verilog {out / 'cell_check.v'}",
               "hierarchy -top cell_check", "proc", "flatten -wb", "memory_map", "opt_clean", "async2sync",
               "sat -tempinduct -prove diff 0 -set-init-undef -set-def-inputs -verify"]
    (out / "cell_check.ys").write_text("\n".join(script) + "\n")
    summary = ", ".join(f"{len(sets.get(cell, ()))} {cell}" for cell in CHECKED_CELLS)
    log(f"build: proving the cell models equal to the library for {summary} parameter sets")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "cell_check.log"), str(out / "cell_check.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    text = (out / "cell_check.log").read_text(errors="replace") if (out / "cell_check.log").exists() else ""
    if result.returncode != 0 or "Induction step proven: SUCCESS!" not in text:
        log(f"build: cell models differ from the library or the proof did not finish, see {out / 'cell_check.log'}")
        return False
    log("build: cell models proven equal")
    return True


# Give the block RAM model the reset mode it covers where the reset pins are tied off
def block_ram_reset_mode(netlist, out):
    """Copy of the netlist in which DP16KD cells with RSTA and RSTB tied low
    have RESETMODE SYNC, which the model requires. With both reset pins low
    the mode has no effect. A cell with a live reset pin stops the build."""
    text = Path(netlist).read_text()
    changed = 0
    live = []

    def rewrite(match):
        nonlocal changed
        parameters, name, ports = match.groups()
        if 'RESETMODE("ASYNC")' not in parameters:
            return match.group(0)
        pins = dict(re.findall(r"\.(RST[AB])\(([^)]*)\)", ports))
        if pins.get("RSTA") != "1'h0" or pins.get("RSTB") != "1'h0":
            live.append(name)
            return match.group(0)
        changed += 1
        return match.group(0).replace('RESETMODE("ASYNC")', 'RESETMODE("SYNC")', 1)

    text = re.sub(r"^  DP16KD #\((.*?)\n  \) (\S+)\s+\((.*?)\n  \);", rewrite, text, flags=re.M | re.S)
    if live:
        log(f"build: DP16KD with an asynchronous reset in use, not modelled: {' '.join(live)}")
        return None
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    log(f"build: {changed} DP16KD cells with tied-off resets set to RESETMODE SYNC for the model")
    return out


def build(args):
    out = Path(args.out).resolve()
    sources = [str(TB / "harness.v")] + [str(ROOT / name) for name in MODEL_FILES]
    flags = list(VERILATOR_FLAGS)
    flags.append("-DDFL_SOURCE_HASH=32'h" + subprocess.run([sys.executable, str(ROOT / "flow" / "source_hash.py")], check=True, capture_output=True, text=True).stdout.strip())
    simulator = "verilator"
    marker = out / "simulator"
    if marker.exists():
        marker.unlink()

    if args.netlist:
        if not check_cells(args.netlist, out):
            return 1
        netlist = block_ram_reset_mode(args.netlist, out / "netlist.v")
        if netlist is None:
            return 1
        sources.append(str(netlist))
        sources += [str(ROOT / name) for name in NETLIST_CELLS]
        sources.append(str(ROOT / NETLIST_PUBLIC))
        flags += ["-DNETLIST", "-v", str(ROOT / PRIMITIVES), "-v", str(ROOT / BLOCK_RAM),
                  "-v", str(YOSYS_ECP5.parent / "simcells.v")]
    else:
        sources += [str(TB / "engine_recorder.v"), str(TB / "held_data_check.v")]
        flags += ["-DENGINE_RECORDER", "-DHELD_DATA_CHECK"]
        for library in RTL_LIBRARIES:
            flags += ["-y", str(ROOT / library)]
        flags += ["-v", str(ROOT / PRIMITIVES), "-v", str(ROOT / BLOCK_RAM)]
    if args.coverage:
        flags += ["--coverage-line"]
    parameters = dict(item.split("=", 1) for item in args.parameter)
    log(f"build: {simulator} harness into {out}{' with line coverage' if args.coverage else ''}"
        f"{''.join(f', {name} {value}' for name, value in parameters.items())}")
    start = time.time()
    builder = NetlistVerilator() if args.netlist else runner(simulator)
    builder.build(sources=sources, hdl_toplevel="harness", build_dir=str(out), build_args=flags,
                  parameters=parameters, timescale=("1ns", "1ps"), log_file=str(out / "build.log"))
    marker.write_text(simulator + "\n")
    (out / "parameters").write_text("".join(f"{name}={value}\n" for name, value in parameters.items()))
    log(f"build: done in {time.time() - start:.0f} s")
    return 0


# One test in its own simulator process
def one(args):
    from cocotb_tools.runner import get_results
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    results = out / "results.xml"
    parameters_file = Path(args.build) / "parameters"
    if results.exists():
        results.unlink()
    sys.path.insert(0, str(TB))
    environment = {
        "DFLC": os.environ.get("DFLC", str(ROOT / "build" / "model" / "dflc")),
        "TOP_TB_CACHE": os.environ.get("TOP_TB_CACHE", str(Path(args.build).resolve().parent / "model")),
        "TOP_TB_NETLIST": "1" if args.netlist else "0",
        "TOP_TB_REPLAY": args.replay or "",
        "TOP_TB_PARAMETERS": parameters_file.read_text().replace("\n", " ") if parameters_file.exists() else "",
    }
    module = module_of(args.test)
    if module is None:
        log(f"{args.test}: no such test in {TB}")
        return 1
    try:
        runner(simulator_of(args.build)).test(test_module=module, hdl_toplevel="harness", hdl_toplevel_lang="verilog", build_dir=str(Path(args.build).resolve()),
                      test_dir=str(out), testcase=args.test, results_xml=str(results),
                      extra_env=environment, log_file=str(out / "sim.log"), seed=args.seed)
    except Exception as error:  # the simulator crashed or exited early
        log(f"{args.test}: simulator error: {error}")
        return 1
    if not results.exists():
        log(f"{args.test}: no results file")
        return 1
    count, failed = get_results(results)
    if count == 0:
        log(f"{args.test}: no such test")
        return 1
    return 1 if failed else 0


def first_errors(log_file, limit=6):
    if not log_file.exists():
        return ["no log"]
    lines = []
    for line in log_file.read_text(errors="replace").splitlines():
        if re.search(r"ERROR|Error|FAIL|failed|Assertion|CheckFailure|Timeout", line):
            lines.append(line.strip()[:220])
        if len(lines) >= limit:
            break
    return lines


def replay_files():
    return sorted((ROOT / "tests" / "cases" / "formal").rglob("*.txt"))


def run(args):
    build_dir = Path(args.build).resolve()
    if simulator_of(build_dir) is None:
        log(f"run: no simulator built in {build_dir}")
        log("0 passed, 1 failed")
        return 1
    names = SHORT if args.set == "short" else full_set()
    if args.tests:
        names = args.tests.split(",")
    results_dir = build_dir.parent / (args.results or f"results_{args.set}")

    passed, failed, not_run = [], [], []
    queue = sorted(names, key=lambda name: LONG_TESTS.index(name) if name in LONG_TESTS else len(LONG_TESTS))

    # One simulation per counterexample file
    if "formal_replay" in queue:
        index = queue.index("formal_replay")
        files = [f"formal_replay:{path.relative_to(ROOT)}" for path in replay_files()]
        queue[index:index + 1] = files
        if not files:
            not_run.append("formal_replay")
            log("run: formal_replay not run, tests/cases/formal has no event files")

    running = {}
    total = len(queue)
    done = 0
    log(f"run: {total} tests, {args.jobs} at a time, results in {results_dir}")
    while queue or running:
        while queue and len(running) < args.jobs:
            name = queue.pop(0)
            test, _, replay = name.partition(":")
            out = results_dir / (test + ("_" + Path(replay).stem if replay else ""))
            command = [sys.executable, str(Path(__file__).resolve()), "one", "--build", str(build_dir),
                       "--test", test, "--out", str(out), "--seed", str(args.seed)]
            if replay:
                command += ["--replay", str(ROOT / replay)]
            if args.netlist:
                command.append("--netlist")
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            running[name] = (process, time.time(), out)
            log(f"run: {name} started")
        time.sleep(1)
        for name, (process, started, out) in list(running.items()):
            elapsed = time.time() - started
            if process.poll() is None and elapsed < args.timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                status = f"killed after {args.timeout} s"
            else:
                status = None
            output = process.stdout.read()
            (out / "runner.log").parent.mkdir(parents=True, exist_ok=True)
            (out / "runner.log").write_text(output)
            del running[name]
            done += 1
            sim_time = ""
            match = re.search(r"test_\w+\.\w+\s+(PASS|FAIL)\s+([\d.]+)", (out / "sim.log").read_text(errors="replace")
                              if (out / "sim.log").exists() else "")
            if match:
                sim_time = f", {float(match.group(2)) / 1000:.0f} us simulated"
            if status is None and process.returncode == 0:
                passed.append(name)
                log(f"[{done}/{total}] {name}: passed in {elapsed:.0f} s{sim_time}")
            else:
                failed.append(name)
                log(f"[{done}/{total}] {name}: FAILED ({status or 'exit ' + str(process.returncode)}) "
                    f"in {elapsed:.0f} s{sim_time}")
                for line in first_errors(out / "sim.log") + output.strip().splitlines()[-2:]:
                    log(f"    {line}")

    if failed:
        log("failed: " + " ".join(failed))
    if not_run:
        log("not run: " + " ".join(not_run))
    log(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


# Line coverage per RTL module
def coverage(args):
    files = sorted(Path(args.results).resolve().rglob("coverage.dat"))
    if not files:
        log(f"coverage: no coverage.dat under {args.results}")
        return 1
    lines = defaultdict(dict)
    spans = {}
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    unparsed = 0
    for path in files:
        for text in path.read_text(errors="replace").splitlines():
            if not text.startswith("C "):
                continue
            match = pattern.match(text)
            if not match:
                unparsed += 1
                continue
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            source = fields.get("f", "")
            if "/rtl/" not in source and not source.startswith("rtl/"):
                continue
            module = fields.get("page", "").split("/")[-1].split("__")[0] or Path(source).stem
            key = (source, fields.get("l", "0"), fields.get("n", ""), fields.get("o", ""))
            lines[module][key] = lines[module].get(key, 0) + int(match.group(2))
            spans[key] = fields.get("S") or fields.get("l", "0")
    if unparsed:
        log(f"coverage: {unparsed} lines of coverage.dat not understood")
        return 1
    if not lines:
        log("coverage: no RTL lines in the coverage data")
        return 1

    log(f"coverage: {len(files)} coverage files")
    log(f"{'module':32} {'points':>7} {'hit':>7} {'percent':>8}")
    total = hit = 0
    rows = []
    for module in sorted(lines):
        points = lines[module]
        module_hit = sum(1 for count in points.values() if count > 0)
        rows.append((module, len(points), module_hit))
        total += len(points)
        hit += module_hit
        log(f"{module:32} {len(points):7} {module_hit:7} {100.0 * module_hit / len(points):7.1f}%")
    percent = 100.0 * hit / total
    log(f"{'total':32} {total:7} {hit:7} {percent:7.1f}%")
    if args.record:
        record = Path(args.record)
        record.parent.mkdir(parents=True, exist_ok=True)
        with record.open("w") as table:
            table.write("module\tpoints\thit\tpercent\n")
            for module, count, module_hit in rows:
                table.write(f"{module}\t{count}\t{module_hit}\t{100.0 * module_hit / count:.1f}\n")
            table.write(f"total\t{total}\t{hit}\t{percent:.1f}\n")
    if args.gaps and not write_gaps(lines, spans, Path(args.gaps)):
        log("0 passed, 1 failed")
        return 1
    if percent < COVERAGE_TARGET:
        log(f"coverage: {percent:.1f}% is below the {COVERAGE_TARGET:.0f}% target")
        log("0 passed, 1 failed")
        return 1
    log("1 passed, 0 failed")
    return 0


# Points not hit, merged into line ranges and sorted into reason classes
REASONS = TB / "coverage_reasons.tsv"


def read_reasons():
    rules = []
    for number, text in enumerate(REASONS.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{REASONS.name} line {number}: expected module, pattern and reason")
        rules.append((re.compile(fields[0] + "$"), re.compile(fields[1]), fields[2]))
    return rules


def write_gaps(lines, spans, out):
    try:
        rules = read_reasons()
    except (OSError, ValueError, re.error) as error:
        log(f"coverage: reason rules not usable: {error}")
        return False
    sources = {}
    rows = []
    for module in sorted(lines):
        missed = defaultdict(list)
        for key, count in lines[module].items():
            if count:
                continue
            for span in spans[key].split(","):
                match = re.match(r"(\d+)(?:-(\d+))?$", span)
                if not match:
                    log(f"coverage: line range {spans[key]!r} of {module} not understood")
                    return False
                first = int(match.group(1))
                missed[key[0]].append((first, int(match.group(2) or first), key[3]))
        for source, ranges in sorted(missed.items()):
            name = source[source.rindex("rtl/"):]
            if source not in sources:
                sources[source] = (ROOT / name).read_text(errors="replace").splitlines()
            text = sources[source]
            merged = []
            for first, last, kind in sorted(ranges):
                if merged and first <= merged[-1][1] + 1:
                    merged[-1][1] = max(merged[-1][1], last)
                    merged[-1][2].add(kind)
                else:
                    merged.append([first, last, {kind}])
            for first, last, kinds in merged:
                body = "\n".join(text[first - 1:last])
                reason = next((reason for module_rule, pattern, reason in rules
                               if module_rule.match(module) and pattern.search(body)), "not classified")
                span = f"{first}" if first == last else f"{first}-{last}"
                rows.append((module, f"{name}:{span}", ", ".join(sorted(kinds)), reason, last - first + 1))

    out.parent.mkdir(parents=True, exist_ok=True)
    table = [".. Generated by tb/top/run.py coverage from the merged coverage data", "",
             ".. list-table:: Lines not covered", "   :header-rows: 1", "   :widths: 22 30 16 32", "",
             "   * - Module", "     - Lines", "     - Point kinds", "     - Reason"]
    for module, span, kinds, reason, _ in rows:
        table += [f"   * - ``{module}``", f"     - ``{span}``", f"     - {kinds}", f"     - {reason}"]
    out.write_text("\n".join(table) + "\n")
    by_reason = defaultdict(int)
    for row in rows:
        by_reason[row[3]] += row[4]
    log(f"coverage: {len(rows)} uncovered ranges written to {out}")
    for reason, count in sorted(by_reason.items(), key=lambda item: -item[1]):
        log(f"    {count:5} lines  {reason}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Build and run the top-level testbench.")
    sub = parser.add_subparsers(dest="command", required=True)

    command = sub.add_parser("build")
    command.add_argument("--out", required=True)
    command.add_argument("--coverage", action="store_true")
    command.add_argument("--netlist")
    command.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of a harness parameter")
    command.set_defaults(handler=build)

    command = sub.add_parser("run")
    command.add_argument("--build", required=True)
    command.add_argument("--set", choices=["short", "full"], default="short")
    command.add_argument("--tests", help="comma-separated test names instead of the set")
    command.add_argument("--results", help="results folder beside the build")
    command.add_argument("--jobs", type=int, default=2)
    command.add_argument("--timeout", type=int, default=1800, help="wall-clock seconds per test")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--netlist", action="store_true")
    command.set_defaults(handler=run)

    command = sub.add_parser("one")
    command.add_argument("--build", required=True)
    command.add_argument("--test", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--netlist", action="store_true")
    command.add_argument("--replay", help="counterexample file for formal_replay")
    command.set_defaults(handler=one)

    command = sub.add_parser("coverage")
    command.add_argument("--results", required=True)
    command.add_argument("--record")
    command.add_argument("--gaps", help="reStructuredText table of the points not hit, by module")
    command.set_defaults(handler=coverage)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
