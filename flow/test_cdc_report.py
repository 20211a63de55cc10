#!/usr/bin/env python3
"""Planted crossings for the clock-crossing report"""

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
    output wire gated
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

    assign good = good_q;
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
                      "--detailed-timing-report", "--seed", "1", "-q"], scratch)
        if result.returncode:
            print(result.stdout + result.stderr)
            return 1
        result = run([sys.executable, os.path.join(HERE, "cdc_report.py"), "--netlist", "cases.json",
                      "--report", "report.json", "--lpf", "cases.lpf"], scratch)
        output = result.stdout + result.stderr

    errors = [line for line in output.splitlines() if "ERROR" in line]
    expected = {
        "unsynchronized capture": any("bad_q" in line and "no synchronizer" in line for line in errors),
        "logic ahead of a synchronizer": any("gated_cdc_meta" in line and "logic" in line for line in errors),
        "first flop shared with a copy": any("copy_" in line and "first synchronizer flop feeds" in line
                                             for line in errors),
        "clean synchronizer accepted": not any("good_q" in line for line in errors),
        "report fails": result.returncode != 0,
    }
    for name, seen in expected.items():
        print(f"cdc-test: {name:32s} {'yes' if seen else 'NO'}")
    if not all(expected.values()):
        print(output)
        return 1
    print("cdc-test: every planted crossing was judged as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
