#!/usr/bin/env python3
"""Build and run the top-level smoke test in Verilator"""

import argparse
import subprocess
import sys
from pathlib import Path

from cocotb_tools.runner import get_runner

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    sources = sorted(ROOT.glob("rtl/top/*.v")) + sorted(ROOT.glob("rtl/shell/*.v"))
    sources += sorted(ROOT.glob("rtl/wrappers/fpga/*.v")) + sorted(ROOT.glob("rtl/engine/*.v"))
    sources += [ROOT / "tb" / "models" / "ecp5_sim.v", ROOT / "tb" / "unit" / "dp16kd_model.v", HERE / "smoke_harness.v"]
    print(f"smoke: {len(sources)} sources, build in {args.build}", flush=True)

    runner = get_runner("verilator")
    runner.build(sources=sources, hdl_toplevel="smoke_harness", build_dir=args.build,
                 timescale=("1ns", "1ps"), always=True,
                 build_args=["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2", "-j", "2",
                             "-DDFL_SOURCE_HASH=32'h" + subprocess.run([sys.executable, str(ROOT / "flow" / "source_hash.py")], check=True, capture_output=True, text=True).stdout.strip(),
                             str(ROOT / "flow" / "lint.vlt")])
    results = runner.test(hdl_toplevel="smoke_harness", test_module="test_top_smoke",
                          test_dir=str(HERE), build_dir=args.build,
                          results_xml=str(Path(args.build).resolve() / "results.xml"))
    text = Path(results).read_text()
    failures = text.count("<failure")
    tests = text.count("<testcase")
    print(f"smoke: {tests} test(s), {failures} failure(s)", flush=True)
    return 1 if failures or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
