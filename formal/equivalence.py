#!/usr/bin/env python3
"""Equivalence proofs of planted faults"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import mutants  # noqa: E402

# Proofs, each a fault and the registers it may set apart
# A fault comes from a row of tests/mutants.tsv, or as a line and its
# replacement for faults planted outside that table. "differ" names the
# registers that may hold other values in the two copies; every other
# register is asserted equal, and the invariant file says when the named
# ones may differ. A proof with "expect" set to "fail" is a control, which
# passes only when the solver gives a counterexample from reset.
PROOFS = {
    "m006": {
        "row": "M006",
        "top": "dfl_trace",
        "sources": ["rtl/shell/dfl_trace.v", "rtl/shell/dfl_cdc_sync.v"],
        "parameters": {"SOURCES": "8", "QUEUED": "8'b0000_0111", "CROSSED": "8'b0000_1010"},
        "differ": ["written_held"],
        "invariant": "formal/equivalence/m006.sv",
        "depth": 1,
    },
    "sdram_head_bank": {
        "file": "rtl/shell/dfl_sdram_ctrl.v",
        "original": "wire [1:0] next_bank  = req_ready ? addr_bank : head_bank;",
        "mutated": "wire [1:0] next_bank  = head_bank;",
        "top": "dfl_sdram_ctrl",
        "sources": ["rtl/shell/dfl_sdram_ctrl.v"],
        "parameters": {},
        "differ": ["head_column_ok", "head_pre_ok", "head_active_ok"],
        "invariant": "formal/equivalence/sdram_head_bank.sv",
        "depth": 1,
    },
    "control_m007": {
        "row": "M007",
        "top": "dfl_trace",
        "sources": ["rtl/shell/dfl_trace.v", "rtl/shell/dfl_cdc_sync.v"],
        "parameters": {"SOURCES": "8", "QUEUED": "8'b0000_0111", "CROSSED": "8'b0000_1010"},
        "differ": ["broken"],
        "invariant": None,
        "depth": 8,
        "expect": "fail",
    },
    "control_sdram_offer_bank": {
        "file": "rtl/shell/dfl_sdram_ctrl.v",
        "original": "wire [1:0] next_bank  = req_ready ? addr_bank : head_bank;",
        "mutated": "wire [1:0] next_bank  = addr_bank;",
        "top": "dfl_sdram_ctrl",
        "sources": ["rtl/shell/dfl_sdram_ctrl.v"],
        "parameters": {"INIT_REFRESHES": "1"},
        "differ": ["head_column_ok", "head_pre_ok", "head_active_ok"],
        "invariant": None,
        "depth": 24,
        "expect": "fail",
    },
}

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
              "$sdffce", "$dffsr", "$dffsre"}


def log(name, message):
    print(f"proof {name}: {message}", flush=True)


class ProofError(Exception):
    pass


def fault_lines(proof):
    """File, original line, faulty line and operator of a proof's fault"""
    if "row" in proof:
        rows = [row for row in mutants.read_table() if row["id"] == proof["row"]]
        if not rows:
            raise ProofError(f"row {proof['row']} is not in tests/mutants.tsv")
        row = rows[0]
        pattern, replacement = mutants.operator_table(row["operator"])[1:3]
        return row["file"], row["original"], row["mutated"], (pattern, replacement)
    return proof["file"], proof["original"], proof["mutated"], None


def plant(proof, work):
    """Write the faulty copy with its top module renamed, and return its path"""
    file, original, mutated, operator = fault_lines(proof)
    lines = (ROOT / file).read_text().splitlines(keepends=True)
    index = mutants.locate(lines, {"line": "1", "original": original})
    if index is None:
        raise ProofError(f"line '{original}' is gone from {file}")
    if operator:
        changed = mutants.apply(lines[index], *operator)
    else:
        changed = lines[index].replace(original, mutated, 1)
    if changed.strip() != mutated or changed == lines[index]:
        raise ProofError(f"fault gives '{changed.strip()}', expected '{mutated}'")
    lines[index] = changed
    text = "".join(lines)
    text, count = re.subn(rf"\bmodule\s+{proof['top']}\b", f"module {proof['top']}_gate", text)
    if count != 1:
        raise ProofError(f"module {proof['top']} not found once in {file}")
    gate = work / f"{proof['top']}_gate.v"
    gate.write_text(text)
    return file, index + 1, gate


def parameter_text(proof):
    if not proof["parameters"]:
        return ""
    return "#(" + ", ".join(f".{key}({value})" for key, value in proof["parameters"].items()) + ") "


def design_facts(proof, work):
    """Ports, registers and memories of the original module, from Yosys"""
    sources = " ".join(str(ROOT / name) for name in proof["sources"])
    settings = " ".join(f"-G {key}={value}" for key, value in proof["parameters"].items())
    script = (f"read_slang -D SYNTHESIS {settings} {sources} --top {proof['top']}; "
              f"hierarchy -top {proof['top']}; proc; flatten; write_json facts.json")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError("yosys could not read the design: " + result.stderr.strip()[-400:])
    module = json.loads((work / "facts.json").read_text())["modules"][proof["top"]]
    ports = {port: (data["direction"], len(data["bits"])) for port, data in module["ports"].items()}

    flop_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    registers = {}
    for name, net in module["netnames"].items():
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        if not net["hide_name"] and bits and len(bits) == len(net["bits"]) and set(bits) <= flop_bits:
            registers[name] = tuple(bits)
    memories = {name: range(memory["start_offset"], memory["start_offset"] + memory["size"])
                for name, memory in module.get("memories", {}).items()}
    return ports, registers, memories


def write_miter(proof, work, ports, registers, memories):
    """Miter of the original and the faulty copy from the same inputs"""
    differ_bits = set()
    for name in proof["differ"]:
        if name not in registers:
            raise ProofError(f"register {name} is not in {proof['top']}")
        differ_bits.update(registers[name])
    equal = []
    seen = set()
    for name, bits in sorted(registers.items()):
        if set(bits) & differ_bits or bits in seen:
            continue
        seen.add(bits)
        equal.append(name)
    for name, addresses in sorted(memories.items()):
        if name in proof["differ"]:
            continue
        equal += [f"{name}[{address}]" for address in addresses]

    inputs = [(port, width) for port, (direction, width) in ports.items() if direction == "input"]
    outputs = [(port, width) for port, (direction, width) in ports.items() if direction == "output"]
    if not any(port == "clk" for port, _ in inputs):
        raise ProofError(f"{proof['top']} has no port clk")
    reset = "rst_n"
    if not any(port == reset for port, _ in inputs):
        raise ProofError(f"{proof['top']} has no port {reset}")

    def width_text(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    lines = ["module miter ("]
    lines.append(",\n".join(f"    input wire {width_text(width)}{port}" for port, width in inputs))
    lines.append(");")
    lines.append("")
    for port, width in outputs:
        lines.append(f"    wire {width_text(width)}gold_{port};")
        lines.append(f"    wire {width_text(width)}gate_{port};")
    lines.append("")
    for label, module in (("gold", proof["top"]), ("gate", proof["top"] + "_gate")):
        connections = [f"        .{port}({port})" for port, _ in inputs]
        connections += [f"        .{port}({label}_{port})" for port, _ in outputs]
        lines.append(f"    {module} {parameter_text(proof)}{label} (")
        lines.append(",\n".join(connections))
        lines.append("    );")
        lines.append("")
    lines += [
        "    // Start in reset, with the registers that have no reset equal",
        "    reg started = 1'b0;",
        "    always @(posedge clk)",
        "        started <= 1'b1;",
        "",
        "    always @* begin",
        "        if (!started) begin",
        f"            assume (!{reset});",
    ]
    lines += [f"            assume (gold.{name} == gate.{name});" for name in equal]
    lines += ["        end", ""]
    lines += [f"        assert (gold_{port} == gate_{port});" for port, _ in outputs]
    lines += ["        if (started) begin"]
    lines += [f"            assert (gold.{name} == gate.{name});" for name in equal]
    lines += ["        end", "    end", ""]
    if proof["invariant"]:
        lines.append(f"    `include \"{Path(proof['invariant']).name}\"")
        lines.append("")
    lines.append("endmodule")
    (work / "miter.sv").write_text("\n".join(lines) + "\n")
    return equal


def write_sby(proof, work, gate, timeout):
    sources = [ROOT / name for name in proof["sources"]]
    files = [str(path) for path in sources] + [str(gate), str(work / "miter.sv")]
    if proof["invariant"]:
        files.append(str(ROOT / proof["invariant"]))
    read = " ".join(Path(name).name for name in files if name.endswith(".v")) + " miter.sv"
    text = f"""[options]
mode prove
depth {proof['depth']}
timeout {timeout}

[engines]
smtbmc yices

[script]
read_slang -D SYNTHESIS {read} --top miter
prep -top miter
memory_map
opt -fast

[files]
""" + "\n".join(files) + "\n"
    (work / "proof.sby").write_text(text)


def run_proof(name, proof, build, timeout):
    work = build / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    file, line, gate = plant(proof, work)
    log(name, f"planted at {file}:{line}")
    ports, registers, memories = design_facts(proof, work)
    equal = write_miter(proof, work, ports, registers, memories)
    log(name, f"{len(equal)} registers and words asserted equal, {len(proof['differ'])} may differ")
    write_sby(proof, work, gate, timeout)

    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True,
                                text=True, timeout=timeout + 60)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "time-out"
    seconds = time.time() - start
    (work / "sby.log").write_text(output)
    status = re.search(r"DONE \((\w+), rc=\d+\)", output)
    status = status.group(1) if status else "ERROR"
    basecase_failed = "returned FAIL for basecase" in output
    expect = proof.get("expect", "pass")
    if expect == "pass":
        if status == "PASS":
            log(name, f"PASS, equivalent from reset, {seconds:.1f} s")
            return True
        log(name, f"FAILED, sby says {status} after {seconds:.1f} s, see {work}/proof")
        for line_text in output.splitlines():
            if "failed assertion" in line_text or "counterexample" in line_text or "ERROR" in line_text:
                log(name, line_text.split("summary: ")[-1].strip())
        return False
    if status == "FAIL" and basecase_failed:
        where = ""
        trace = re.search(r"failed assertion \S+ at miter\.sv:(\d+)", output)
        if trace:
            where = ", " + (work / "miter.sv").read_text().splitlines()[int(trace.group(1)) - 1].strip()
        log(name, f"control failed as it must, counterexample from reset{where}, {seconds:.1f} s")
        return True
    log(name, f"FAILED, the control gave {status} where a counterexample from reset was expected")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/formal/proofs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each proof")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=2, help="proofs run side by side")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    for tool in ("yosys", "sby", "yices-smt2"):
        if not shutil.which(tool):
            print(f"proofs: FAIL, {tool} is not installed")
            return 1
    names = [name for name in PROOFS if not args.only or name in args.only]
    if not names:
        print("proofs: FAIL, no proof selected")
        return 1

    def judge(name):
        try:
            return run_proof(name, PROOFS[name], build, args.timeout)
        except ProofError as error:
            log(name, f"FAILED, {error}")
            return False

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        passed = sum(pool.map(judge, names))
    print(f"proofs: {passed} passed, {len(names) - passed} failed")
    return 0 if passed == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())
