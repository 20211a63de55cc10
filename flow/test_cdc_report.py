#!/usr/bin/env python3
"""Planted crossings for the clock-crossing report"""

import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

DESIGN = """
module cdc_cases (
    input  wire clk_a,
    input  wire clk_b,
    input  wire d,
    output wire good,
    output wire bad,
    output wire copy,
    output wire gated,
    output wire pointer,
    output wire word
);
    reg a_q;
    reg [1:0] a_pair;
    always @(posedge clk_a) begin
        a_q <= d;
        a_pair <= {a_pair[0], d};
    end

    reg good_cdc_meta, good_q;
    always @(posedge clk_b) begin
        good_cdc_meta <= a_q;
        good_q <= good_cdc_meta;
    end

    reg bad_q;
    always @(posedge clk_b)
        bad_q <= !a_q;

    // A plain copy that synthesis merges into the first synchronizer flop
    reg c_q, copy_cdc_meta, copy_sync, copy_q;
    always @(posedge clk_a)
        c_q <= !d;
    always @(posedge clk_b) begin
        copy_cdc_meta <= c_q;
        copy_sync <= copy_cdc_meta;
        copy_q <= c_q;
    end

    reg gated_cdc_meta, gated_q;
    always @(posedge clk_b) begin
        gated_cdc_meta <= a_pair[0] ^ a_pair[1];
        gated_q <= gated_cdc_meta;
    end

    // A Gray pointer and a word held for a handshake
    reg [1:0] src_gray;
    reg [3:0] src_word;
    always @(posedge clk_a) begin
        src_gray <= d ? {src_gray[0], !src_gray[1]} : src_gray;
        src_word <= src_word + {3'd0, d};
    end

    reg [1:0] pointer_cdc_meta, pointer_q;
    reg [3:0] word_cdc_data;
    always @(posedge clk_b) begin
        pointer_cdc_meta <= src_gray;
        pointer_q <= pointer_cdc_meta;
        word_cdc_data <= src_word;
    end

    assign good = good_q;
    assign pointer = ^pointer_q;
    assign word = ^word_cdc_data;
    assign bad = bad_q;
    assign copy = copy_q ^ copy_sync;
    assign gated = gated_q;
endmodule
"""

LPF = """FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 75 MHZ;
"""


def run(command, cwd):
    print(f"cdc-test: {' '.join(command[:2])} ...", flush=True)
    return subprocess.run(command, cwd=cwd, capture_output=True, text=True)


def main():
    with tempfile.TemporaryDirectory() as scratch:
        with open(os.path.join(scratch, "cdc_cases.v"), "w") as handle:
            handle.write(DESIGN)
        with open(os.path.join(scratch, "cases.lpf"), "w") as handle:
            handle.write(LPF)

        result = run(["yosys", "-q", "-p", "read_verilog cdc_cases.v; synth_ecp5 -nowidelut -top cdc_cases "
                      "-json cases.json"], scratch)
        if result.returncode:
            print(result.stdout + result.stderr)
            return 1
        result = run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
                      "--json", "cases.json", "--freq", "100", "--report", "report.json",
                      "--detailed-timing-report", "--write", "routed.json", "--seed", "1", "-q"], scratch)
        if result.returncode:
            print(result.stdout + result.stderr)
            return 1
        report = [sys.executable, os.path.join(HERE, "cdc_report.py"), "--netlist", "cases.json",
                  "--report", "report.json", "--routed", "routed.json", "--lpf", "cases.lpf"]
        result = run(report, scratch)
        output = result.stdout + result.stderr

        # The same design with a receiving clock too fast for any routed delay
        with open(os.path.join(scratch, "fast.lpf"), "w") as handle:
            handle.write(LPF.replace("75 MHZ", "5000 MHZ"))
        fast = run(report[:-1] + ["fast.lpf"], scratch)

        # A report without its critical paths, and a routed design that is not there
        with open(os.path.join(scratch, "report.json")) as handle:
            figures = json.load(handle)
        del figures["critical_paths"]
        with open(os.path.join(scratch, "short.json"), "w") as handle:
            json.dump(figures, handle)
        short = run([item if item != "report.json" else "short.json" for item in report], scratch)
        absent = run([item if item != "routed.json" else "absent.json" for item in report], scratch)

    errors = [line for line in output.splitlines() if "ERROR" in line]
    expected = {
        "unsynchronized capture": any("bad_q" in line and "no synchronizer" in line for line in errors),
        "logic ahead of a synchronizer": any("gated_cdc_meta" in line and "logic" in line for line in errors),
        "first flop shared with a copy": any("copy_" in line and "first synchronizer flop feeds" in line
                                             for line in errors),
        "clean synchronizer accepted": not any("good_q" in line for line in errors),
        "Gray pointer classed and bounded by its skew": any(
            "Gray pointer" in line and "skew" in line and " ok " in line for line in output.splitlines()),
        "handshake word classed": any("handshake data" in line and " ok " in line for line in output.splitlines()),
        "report fails": result.returncode != 0,
        "delay above a fast receiving clock fails": fast.returncode != 0 and any(
            "good_cdc_meta" in line and "routed delay above" in line for line in fast.stdout.splitlines()),
        "missing report section fails": short.returncode != 0 and "no critical_paths" in short.stdout + short.stderr,
        "missing routed design fails": absent.returncode != 0 and "no routed design" in absent.stdout + absent.stderr,
    }
    for name, seen in expected.items():
        print(f"cdc-test: {name:46s} {'yes' if seen else 'NO'}")
    if not all(expected.values()):
        print(output)
        return 1
    print("cdc-test: every planted crossing was judged as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
