#!/usr/bin/env python3
"""Planted faults for the pin check"""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
LPF = os.path.join(HERE, "..", "constraints", "dfl_top.lpf")

# Each fault edits one line of the good LPF and names the error it must raise
FAULTS = [
    ("site not in package", 'COMP "led[0]" SITE "D7"', 'COMP "led[0]" SITE "Z99"', "is not a pin of"),
    ("port in wrong bank", 'COMP "usb_data[0]" SITE "D16"', 'COMP "usb_data[0]" SITE "AM28"', "planned [0, 1]"),
    ("site taken twice", 'COMP "led[1]" SITE "C7"', 'COMP "led[1]" SITE "D7"', "already taken"),
    ("2.5 V standard on 3.3 V bank", 'PORT "sdram_a[0]" IO_TYPE=LVCMOS33', 'PORT "sdram_a[0]" IO_TYPE=LVCMOS25', "at 3.3 V"),
    ("3.3 V standard on 2.5 V bank", 'PORT "rgmii_txc" IO_TYPE=LVCMOS25', 'PORT "rgmii_txc" IO_TYPE=LVCMOS33', "at 2.5 V"),
    ("receive clock off PCLK", 'COMP "rgmii_rxc" SITE "R26"', 'COMP "rgmii_rxc" SITE "T30"', "needs PCLKT3_0"),
    ("oscillator off GPLL input", 'COMP "clk_ref" SITE "AD1"', 'COMP "clk_ref" SITE "AB1"', "needs LLC_GPLL0T_IN"),
    ("missing IO_TYPE", 'IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;', '', "LOCATE without IO_TYPE"),
    ("wrong frequency", 'FREQUENCY PORT "usb_clk" 100 MHZ;', 'FREQUENCY PORT "usb_clk" 50 MHZ;', "needs 100.0 MHz"),
    ("missing frequency", 'FREQUENCY NET "clk_core" 50 MHZ;', '', "clk_core: no FREQUENCY"),
    ("pin moved within its bank", 'COMP "usb_data[3]" SITE "E16"', 'COMP "usb_data[3]" SITE "B10"', "plan E16"),
    ("unparsed line", 'FREQUENCY NET "clk_txc" 125 MHZ;', 'FREQUENCY NET "clk_txc" 125 MHZ; LOCATE', "not understood"),
]


PLAN = os.path.join(HERE, "..", "doc", "pins.rst")


def run(path):
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_pins.py"), path, "--plan", PLAN],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    with open(LPF) as handle:
        good = handle.read()

    code, output = run(LPF)
    if code != 0:
        print(output)
        print("pins-test: the committed LPF fails the check")
        return 1
    print("pins-test: committed LPF passes")

    missed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, old, new, expected in FAULTS:
            if good.count(old) != 1:
                print(f"pins-test: {name}: line '{old}' not found exactly once")
                missed += 1
                continue
            path = os.path.join(scratch, "bad.lpf")
            with open(path, "w") as handle:
                handle.write(good.replace(old, new))
            code, output = run(path)
            caught = code != 0 and expected in output
            missed += not caught
            print(f"pins-test: {name:32s} {'caught' if caught else 'MISSED'}")

    print(f"pins-test: {len(FAULTS) - missed} of {len(FAULTS)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
