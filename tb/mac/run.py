#!/usr/bin/env python3
"""Build and run the MAC unit testbench"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL = sorted(
    [p for pattern in ("dfl_mac*.v", "dfl_rgmii*.v", "dfl_mdio*.v", "dfl_crc32*.v", "dfl_ring_*.v")
     for p in (ROOT / "rtl" / "shell").glob(pattern)]
) + [ROOT / "rtl" / "shell" / name for name in
     ("dfl_cdc_sync.v", "dfl_cdc_pair.v", "dfl_cdc_gray.v", "dfl_cdc_handshake.v", "dfl_cdc_fifo.v",
      "dfl_trace_cross.v")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "mac" / "tb"))
    parser.add_argument("--simulator", default="verilator", choices=("verilator", "icarus"))
    parser.add_argument("--tests", default=None, help="comma-separated test names")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="build with COPY in place of the RTL file FILE, for planted faults")
    args = parser.parse_args()

    sources = [str(p) for p in RTL]
    for item in args.replace:
        name, copy = item.split("=", 1)
        matches = [i for i, source in enumerate(sources) if Path(source).name == name]
        if len(matches) != 1 or not Path(copy).is_file():
            print(f"mac-tb: cannot replace {name} with {copy}")
            return 1
        sources[matches[0]] = str(Path(copy).resolve())
        print(f"mac-tb: {name} replaced by {copy}", flush=True)

    from cocotb_tools.runner import get_runner

    out = Path(args.out)
    runner = get_runner(args.simulator)
    build_args = []
    if args.simulator == "verilator":
        build_args = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2"]
    print(f"mac-tb: building with {args.simulator} in {out}", flush=True)
    runner.build(
        sources=sources + [str(ROOT / "tb" / "mac" / "mac_harness.v")],
        hdl_toplevel="mac_harness",
        build_dir=str(out),
        build_args=build_args,
        timescale=("1ns", "1fs"),
        always=bool(args.replace),
    )
    print("mac-tb: running", flush=True)
    results = runner.test(
        hdl_toplevel="mac_harness",
        test_module="test_mac",
        test_dir=str(ROOT / "tb" / "mac"),
        build_dir=str(out),
        testcase=args.tests.split(",") if args.tests else None,
        extra_env={"PYTHONPATH": str(ROOT / "tb" / "mac")},
        results_xml=str(out / "results.xml"),
    )

    # Count the outcome from the results file
    tree = ElementTree.parse(results)
    passed = failed = 0
    for case in tree.iter("testcase"):
        if case.find("failure") is not None or case.find("error") is not None:
            failed += 1
            print(f"mac-tb: FAIL {case.get('name')}")
        else:
            passed += 1
            print(f"mac-tb: pass {case.get('name')}")
    if passed + failed == 0:
        print("mac-tb: no test ran")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
