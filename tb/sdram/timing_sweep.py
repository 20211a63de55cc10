#!/usr/bin/env python3
"""SDRAM read and command timing against the interface budget"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SOURCES = ["tb/sdram/tb_spool.v", "tb/sdram/spool_user.v", "tb/models/sdram_model.v", "tb/models/ecp5_sim.v",
           "rtl/shell/dfl_sdram.v", "rtl/shell/dfl_sdram_pins.v", "rtl/shell/dfl_spool.v",
           "rtl/shell/dfl_spool_port.v", "rtl/shell/dfl_spool_arbiter.v", "rtl/shell/dfl_sdram_ctrl.v",
           "rtl/shell/dfl_sdram_regs.v"]

# Clock shift and board trace of each run, in ns
POINTS = [(3.75, 0.5), (4.0, 0.5), (5.0, 0.5), (2.5, 0.5), (6.5, 0.5),
          (4.0, 0.0), (4.0, 0.9), (4.0, 1.0), (4.0, 2.0)]

PERIOD = 8.0
MEMORY = {"tAC": 5.4, "tOH": 2.7, "tIS": 1.5, "tIH": 0.8}

# Model messages of each budget
CHECKS = {
    "command setup": ("setup violation on command", "setup violation on write data"),
    "command hold": ("hold violation on command", "hold violation on write data"),
    "read setup": ("read beat misses the capture window",),
    "read hold": ("read beat misses the capture window",),
}


def board_figures(path):
    """Defaults of sdram_board, the figures that the testbench delays by"""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index("module sdram_board"):]
    figures = {name: float(value) for name, value in
               re.findall(r"parameter real (\w+)\s*=\s*([0-9.]+)", body[:body.index(") (")])}
    needed = ["ODDR_OUT_MIN", "ODDR_OUT_MAX", "OREG_OUT", "OUT_ROUTE", "PAD_OUT_MIN", "PAD_OUT_MAX",
              "PAD_IN_MIN", "PAD_IN_MAX", "IN_ROUTE", "IREG_SETUP", "IREG_HOLD", "NET_SKEW", "BOARD_SKEW"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise SystemExit(f"sweep: FAIL, sdram_board has no {', '.join(missing)}")
    return figures


def budget(figures, shift, board):
    """Margins of the External Interface Timing document for one point"""
    f = figures
    clock = [f["ODDR_OUT_MIN"] + f["OUT_ROUTE"] + f["PAD_OUT_MIN"] + board,
             f["ODDR_OUT_MAX"] + f["OUT_ROUTE"] + f["PAD_OUT_MAX"] + board]
    command = [f["OREG_OUT"] + f["OUT_ROUTE"] + f["PAD_OUT_MIN"] + board,
               f["OREG_OUT"] + f["OUT_ROUTE"] + f["PAD_OUT_MAX"] + board]
    skew = f["NET_SKEW"] + f["BOARD_SKEW"]
    returned = [board + f["PAD_IN_MIN"] + f["IN_ROUTE"], board + f["PAD_IN_MAX"] + f["IN_ROUTE"]]
    start = 2 * PERIOD + shift + clock[1] + f["NET_SKEW"] + MEMORY["tAC"] + returned[1]
    end = 3 * PERIOD + shift + clock[0] - f["NET_SKEW"] + MEMORY["tOH"] + returned[0]
    return {
        "command setup": shift + clock[0] - command[1] - skew - MEMORY["tIS"],
        "command hold": command[0] + PERIOD - (shift + clock[1]) - skew - MEMORY["tIH"],
        "read setup": 4 * PERIOD - f["IREG_SETUP"] - start,
        "read hold": end - 4 * PERIOD - f["IREG_HOLD"],
    }


def simulate(out, shift, board):
    directory = os.path.join(out, f"shift{shift:.2f}_board{board:.2f}")
    os.makedirs(directory, exist_ok=True)
    binary = os.path.join(directory, "tb_spool")
    log = os.path.join(directory, "tb_spool.log")
    sources = SOURCES + sorted(os.path.join("rtl/shell", name) for name in os.listdir("rtl/shell")
                               if name.startswith("dfl_cdc_") and name.endswith(".v"))
    build = subprocess.run(["iverilog", "-g2005-sv", "-s", "tb_spool", "-P", f"tb_spool.SDRAM_SHIFT={shift}",
                            "-P", f"tb_spool.BOARD={board}", "-o", binary] + sources,
                           capture_output=True, text=True)
    if build.returncode:
        return None, [f"build failed: {build.stderr.strip()[:200]}"], log
    with open(log, "w") as handle:
        subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as handle:
        text = handle.read()
    verdict = "PASS" if re.search(r"^tb_spool: PASS$", text, re.M) else \
        "FAIL" if re.search(r"^tb_spool: FAIL", text, re.M) else None
    messages = sorted(set(re.findall(r"sdram_model: ERROR at [^:]*: (.*)", text)))
    if re.search(r"^\w+: ERROR burst", text, re.M):
        messages.append("read data mismatches")
    return verdict, messages, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/sdram/sweep")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--table", help="write the result table in reStructuredText to this file")
    args = parser.parse_args()

    figures = board_figures("tb/models/sdram_model.v")
    print("sweep: figures " + ", ".join(f"{name} {value}" for name, value in figures.items()), flush=True)

    # Run every point
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        runs = {point: pool.submit(simulate, args.out, *point) for point in POINTS}
        for point, run in runs.items():
            run.add_done_callback(lambda _, point=point: print(
                f"sweep: shift {point[0]:.2f} ns, board {point[1]:.2f} ns done", flush=True))
        results = {point: run.result() for point, run in runs.items()}

    # Compare each run with its budget
    rows = []
    disagreements = 0
    for point in POINTS:
        shift, board = point
        margins = budget(figures, shift, board)
        verdict, messages, log = results[point]
        failing = [name for name, margin in margins.items() if margin < 0]
        expected = "FAIL" if failing else "PASS"
        seen = [name for name in failing if any(any(m.startswith(key) for key in CHECKS[name]) for m in messages)]
        agrees = verdict == expected and len(seen) == len(failing) and (verdict == "FAIL" or not messages)
        disagreements += not agrees
        rows.append((shift, board, margins, expected, verdict or "no verdict", messages, agrees))
        print(f"sweep: shift {shift:.2f} board {board:.2f}: budget "
              + " ".join(f"{name} {margin:7.3f}" for name, margin in margins.items())
              + f", expect {expected}, simulation {verdict or 'no verdict'}"
              + f" {'agrees' if agrees else 'DISAGREES'} ({log})")
        for message in messages:
            print(f"sweep:     {message}")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            header = ["Shift", "Board", "Command setup", "Command hold", "Read setup", "Read hold",
                      "Budget", "Simulation", "Model and data errors"]
            handle.write("".join(f"   {'*' if index == 0 else ' '} - {name}\n" for index, name in enumerate(header)))
            for shift, board, margins, expected, verdict, messages, agrees in rows:
                cells = [f"{shift:.2f}", f"{board:.2f}"] + [f"{value:.3f}" for value in margins.values()]
                cells += [expected, verdict if agrees else f"{verdict} (disagrees)",
                          ", ".join(messages) if messages else "none"]
                handle.write("".join(f"   {'*' if index == 0 else ' '} - {cell}\n"
                                     for index, cell in enumerate(cells)))
        print(f"sweep: table in {args.table}")

    print(f"sweep: {len(POINTS) - disagreements} passed, {disagreements} failed")
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
