#!/usr/bin/env python3
"""Interface budgets on a small synthetic routed design"""

import copy
import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import io_timing  # noqa: E402

LPF = """FREQUENCY PORT "clk_ref" 25 MHZ;
FREQUENCY NET "clk_mem125" 125 MHZ;
FREQUENCY NET "clk_sdram" 125 MHZ;
FREQUENCY NET "clk_txc" 125 MHZ;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
FREQUENCY PORT "usb_clk" 100 MHZ;
"""

# A few speed-8 figures of the device model, in ns
DEVICE = {
    "pio": {
        "LVCMOS25": {"in": [0.826, 0.876], "out": [1.736, 1.766], "release": [1.747, 1.940]},
        "LVCMOS33": {"in": [0.921, 0.970], "out": [1.819, 2.193], "release": [2.113, 2.542]},
    },
    "iologic": {
        "IDDRX1F": {"setup": 0.305, "hold": 0.197},
        "IREG": {"setup": 0.317, "hold": 0.258},
        "ODDRX1F": {"clock_to_out": [0.739, 0.743]},
        "OREG": {"clock_to_out": [1.018, 1.018]},
        "TSREG": {"clock_to_out": [0.763, 0.763]},
    },
}


def binary(value):
    return format(value, "032b")


class Builder:
    def __init__(self):
        self.nets = {}
        self.cells = {}

    def net(self, name, driver, users):
        self.nets[name] = {"driver": driver, "users": users}

    def pad(self, port, io_type):
        pad = f"{port}$tr_io"
        self.cells[pad] = {"type": "TRELLIS_IO", "bel": "X0/Y0/PIOA", "IO_TYPE": io_type}
        self.net(port, None, [[pad, "TRELLIS_IO", "B", 0.0]])
        return pad

    def clock_buffer(self, name, source, route):
        buffer = f"$gbuf${name}"
        self.cells[buffer] = {"type": "DCCA", "bel": "X0/Y0/DCC"}
        self.net(f"{name}$feed", source, [[buffer, "DCCA", "CLKI", route]])
        self.net(f"$glbnet${name}", [buffer, "DCCA", "CLKO"], [])

    def clock_user(self, clock, cell):
        self.nets[f"$glbnet${clock}"]["users"].append([cell, self.cells[cell]["type"], "CLK", 0.0])

    def input(self, port, io_type, clock, mode, taps=None):
        pad = self.pad(port, io_type)
        register = f"{pad}$IOL"
        self.cells[register] = {"type": "IOLOGIC", "bel": "X0/Y0/IOLOGICA", "MODE": mode}
        self.net(f"{port}$in", [pad, "TRELLIS_IO", "O"], [[register, "IOLOGIC", "PADDI", 0.05]])
        if taps is not None:
            self.cells[register]["DELAY.DEL_VALUE"] = binary(taps)
            self.net(f"{port}$delayed", [register, "IOLOGIC", "INDD"], [[register, "IOLOGIC", "DI", 0.1]])
        self.clock_user(clock, register)
        return register

    def output(self, port, io_type, clock, mode):
        pad = self.pad(port, io_type)
        register = f"{pad}$IOL"
        if register not in self.cells:
            self.cells[register] = {"type": "IOLOGIC", "bel": "X0/Y0/IOLOGICA", "MODE": mode}
            self.clock_user(clock, register)
        self.net(f"{port}$out", [register, "IOLOGIC", "IOLDO"], [[pad, "TRELLIS_IO", "IOLDO", 0.1]])

    def fabric_output(self, port, io_type, route):
        pad = self.pad(port, io_type)
        self.net(f"{port}$q", [f"{port}_flop", "TRELLIS_FF", "Q"], [[pad, "TRELLIS_IO", "I", route]])
        return pad


def design(sdram_cphase=5, sdram_fphase=0, usb_taps=80, rgmii_taps=39):
    build = Builder()

    # Clocks
    build.cells["u_pll"] = {"type": "EHXPLLL", "bel": "X0/Y0/PLL", "CLKI_DIV": binary(1),
                            "CLKFB_DIV": binary(5), "FEEDBK_PATH": "CLKOP"}
    for output, divide, cphase, fphase in (("CLKOP", 4, 3, 0), ("CLKOS", 4, sdram_cphase, sdram_fphase),
                                           ("CLKOS2", 4, 4, 0), ("CLKOS3", 10, 9, 0)):
        build.cells["u_pll"].update({f"{output}_DIV": binary(divide), f"{output}_CPHASE": binary(cphase),
                                     f"{output}_FPHASE": binary(fphase)})
    build.clock_buffer("clk_mem125", ["u_pll", "EHXPLLL", "CLKOP"], 0.15)
    build.clock_buffer("clk_sdram", ["u_pll", "EHXPLLL", "CLKOS"], 0.15)
    build.clock_buffer("clk_txc", ["u_pll", "EHXPLLL", "CLKOS2"], 0.15)
    rxc = build.pad("rgmii_rxc", "LVCMOS25")
    build.clock_buffer("rgmii_rxc$TRELLIS_IO_IN", [rxc, "TRELLIS_IO", "O"], 0.25)
    usb = build.pad("usb_clk", "LVCMOS33")
    build.clock_buffer("usb_clk$TRELLIS_IO_IN", [usb, "TRELLIS_IO", "O"], 0.25)

    # RGMII
    for port in [f"rgmii_rxd[{bit}]" for bit in range(4)] + ["rgmii_rx_ctl"]:
        build.input(port, "LVCMOS25", "rgmii_rxc$TRELLIS_IO_IN", "IDDRX1_ODDRX1", rgmii_taps)
    for port in [f"rgmii_txd[{bit}]" for bit in range(4)] + ["rgmii_tx_ctl"]:
        build.output(port, "LVCMOS25", "clk_mem125", "IDDRX1_ODDRX1")
    build.output("rgmii_txc", "LVCMOS25", "clk_txc", "IDDRX1_ODDRX1")

    # SDRAM
    for port in io_timing.sdram_ports():
        if port.startswith("sdram_dq["):
            register = build.input(port, "LVCMOS33", "clk_mem125", "IREG_OREG")
            build.net(f"{port}$release", [register, "IOLOGIC", "IOLTO"],
                      [[f"{port}$tr_io", "TRELLIS_IO", "IOLTO", 0.05]])
        build.output(port, "LVCMOS33", "clk_mem125", "IREG_OREG")
    for port in ("sdram_clk[0]", "sdram_clk[1]"):
        build.output(port, "LVCMOS33", "clk_sdram", "IDDRX1_ODDRX1")

    # FIFO bridge
    inputs, outputs = io_timing.bridge_ports()
    for port in inputs:
        build.input(port, "LVCMOS33", "usb_clk$TRELLIS_IO_IN", "IREG_OREG", usb_taps)
    for port in outputs:
        build.output(port, "LVCMOS33", "usb_clk$TRELLIS_IO_IN", "IREG_OREG")

    # MDIO
    build.fabric_output("phy_mdc", "LVCMOS25", 2.4)
    mdio = build.fabric_output("phy_mdio", "LVCMOS25", 2.0)
    build.net("phy_mdio$in", [mdio, "TRELLIS_IO", "O"], [["mdio_sample", "TRELLIS_FF", "M", 2.5]])

    return {"nets": build.nets, "cells": build.cells, "device": copy.deepcopy(DEVICE),
            "routed": "synthetic"}


def budgets(figures, lpf=LPF):
    clocks = {}
    for line in lpf.splitlines():
        fields = line.replace('"', " ").split()
        if len(fields) >= 4 and fields[0] == "FREQUENCY":
            clocks[fields[2]] = float(fields[3])
    return {budget.interface: budget for budget in io_timing.evaluate(figures, clocks)}


def passed(budget):
    return not hasattr(budget, "error") and budget.setup >= 0 and budget.hold >= 0


def drop_net(figures, name):
    del figures["nets"][name]
    return figures


RESULTS = []


def check(name, condition, detail=""):
    RESULTS.append(bool(condition))
    print(f"test_io_timing: {'PASS' if condition else 'FAIL'} {name}{': ' + detail if detail else ''}",
          flush=True)


def main():
    nominal = budgets(design())
    check("nominal design passes every budget",
          len(nominal) == len(io_timing.INTERFACES) and all(passed(budget) for budget in nominal.values()),
          ", ".join(f"{name} {getattr(budget, 'setup', 0):.3f}/{getattr(budget, 'hold', 0):.3f}"
                    for name, budget in nominal.items()))

    # Hand-worked RGMII receive: clock 0.826+0.25+0.5, data 0.876+0.05+0.1+39*0.030
    receive = nominal["RGMII receive"]
    check("RGMII receive setup by hand", abs(receive.setup - (1.576 - 0.305 - (-1.2 + 0.1 + 2.196))) < 1e-6,
          f"{receive.setup:.3f}")
    check("RGMII receive hold by hand", abs(receive.hold - ((1.2 - 0.1 + 1.756) - (2.626 + 0.197))) < 1e-6,
          f"{receive.hold:.3f}")
    check("SDRAM read setup by hand at a 4.0 ns shift",
          abs(nominal["SDRAM read capture"].setup
              - (32 + 0.15 - 0.317 - (16 + 4.0 + 0.15 + 0.743 + 0.1 + 2.193 + 0.3 + 1.0 + 5.4 + 1.02))) < 1e-6,
          f"{nominal['SDRAM read capture'].setup:.3f}")

    turnaround = nominal["SDRAM DQ turnaround"]
    check("SDRAM READ to WRITE turnaround by hand",
          abs(turnaround.setup - ((96 + 0.15 + 0.763 + 0.05 + 2.113)
                                  - (80 + 4.0 + 0.15 + 0.743 + 0.1 + 2.193 + 0.7 + 1.0 + 5.4))) < 1e-6,
          f"{turnaround.setup:.3f}")

    # Planted faults
    late = budgets(design(sdram_cphase=5, sdram_fphase=4))["SDRAM read capture"]
    check("SDRAM clock shifted 5.0 ns misses read setup", not passed(late), f"setup {late.setup:.3f}")
    bare = budgets(design(usb_taps=0))["FIFO bridge input"]
    check("bridge input without DELAYG misses hold", not passed(bare), f"hold {bare.hold:.3f}")
    centred = budgets(design(rgmii_taps=42))["RGMII receive"]
    check("RGMII receive with 42 taps by hand", abs(centred.setup - (1.345 - 42 * 0.030)) < 1e-6
          and abs(centred.hold - (42 * 0.020 - 0.747)) < 1e-6, f"{centred.setup:.3f}/{centred.hold:.3f}")
    long_delay = budgets(design(rgmii_taps=80))["RGMII receive"]
    check("RGMII receive with 80 taps misses setup", not passed(long_delay), f"setup {long_delay.setup:.3f}")

    # Knob sweeps on the assumed figures, by hand: taps from 1.345 - 0.030 N
    # >= 0 and 0.020 N - 0.747 >= 0, phases from S - 2.853 >= 0 and 4.927 - S
    # >= 0 with S = 4.0 + 0.25 p modulo 8
    clocks = {"clk_mem125": 125.0, "rgmii_rxc": 125.0, "usb_clk": 100.0}
    centred_design = io_timing.Design(design(rgmii_taps=42))
    receive = io_timing.sweep_receive(centred_design, clocks)
    check("receive delay window is 38 to 44 taps", receive["passing"] == list(range(38, 45)),
          str(receive["passing"]))
    sdram = io_timing.sweep_sdram(centred_design, clocks)
    edge0 = [row["steps"] for row in sdram["rows"] if row["edge"] == 0 and row["passes"]]
    edge1 = [row["steps"] for row in sdram["rows"] if row["edge"] == 1 and row["passes"]]
    check("SDRAM phase window on edge 0 is 28 to 3", edge0 == [0, 1, 2, 3, 28, 29, 30, 31], str(edge0))
    check("SDRAM phase window on edge 1 is empty on the assumed figures", edge1 == [], str(edge1))
    covered = sdram["covered"]
    check("round trips covered are 0 to 2.927 and 3.979 to 10.927 ns",
          len(covered[0]) == 1 and len(covered[1]) == 1
          and abs(covered[0][0][0]) < 1e-6 and abs(covered[0][0][1] - 2.927) < 1e-6
          and abs(covered[1][0][0] - 3.979) < 1e-6 and abs(covered[1][0][1] - 10.927) < 1e-6, str(covered))
    late_board = io_timing.sdram_read(centred_design, clocks, 6, 1, board=2.5)
    check("edge 1 at phase 6 reads a 5.0 ns round trip",
          late_board.setup >= 0 and late_board.hold >= 0, f"{late_board.setup:.3f}/{late_board.hold:.3f}")

    # Planted faults of the sweeps: reset values outside their windows
    with tempfile.TemporaryDirectory() as folder:
        lpf = os.path.join(folder, "top.lpf")
        with open(lpf, "w") as handle:
            handle.write(LPF)
        for name, figures in (("receive delay reset at 60 taps", design(rgmii_taps=60)),
                              ("SDRAM reset phase at 5.0 ns", design(sdram_cphase=5, sdram_fphase=4))):
            path = os.path.join(folder, "figures.json")
            with open(path, "w") as handle:
                json.dump(figures, handle)
            run = subprocess.run([sys.executable, os.path.join(HERE, "io_timing.py"), "--figures", path,
                                  "--lpf", lpf], capture_output=True, text=True)
            check(f"{name} fails the sweep", run.returncode == 1 and "OUTSIDE" in run.stdout,
                  run.stdout.strip().splitlines()[-1])

    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "dfl_sdram_ctrl.v")
        with open(io_timing.SDRAM_CONTROLLER) as handle:
            text = handle.read()
        with open(source, "w") as handle:
            handle.write(text.replace("READ_TO_WRITE = 4'd12", "READ_TO_WRITE = 4'd10"))
        kept = io_timing.SDRAM_CONTROLLER
        io_timing.SDRAM_CONTROLLER = source
        short = budgets(design())["SDRAM DQ turnaround"]
        io_timing.SDRAM_CONTROLLER = os.path.join(folder, "absent.v")
        absent = budgets(design())["SDRAM DQ turnaround"]
        io_timing.SDRAM_CONTROLLER = kept
    check("READ to WRITE spacing of 10 cycles misses the turnaround", not passed(short),
          f"{getattr(short, 'setup', 0):.3f}")
    check("missing controller source fails", hasattr(absent, "error"), getattr(absent, "error", ""))
    missing = budgets(drop_net(design(), "sdram_dq[7]$release"))["SDRAM DQ turnaround"]
    check("missing DQ release net fails", hasattr(missing, "error"), getattr(missing, "error", ""))
    missing = budgets(drop_net(design(), "rgmii_rxd[2]$delayed"))["RGMII receive"]
    check("missing DELAYG net fails", hasattr(missing, "error"), getattr(missing, "error", ""))
    missing = budgets(drop_net(design(), "usb_clk$TRELLIS_IO_IN$feed"))["FIFO bridge input"]
    check("missing clock feed fails", hasattr(missing, "error"), getattr(missing, "error", ""))
    figures = design()
    del figures["cells"]["u_pll"]["CLKOS_FPHASE"]
    missing = budgets(figures)["SDRAM read capture"]
    check("missing PLL phase fails", hasattr(missing, "error"), getattr(missing, "error", ""))
    missing = budgets(drop_net(design(), "phy_mdio$in"))["MDIO"]
    check("MDIO without a sampling flop fails", hasattr(missing, "error"), getattr(missing, "error", ""))
    figures = design()
    figures["cells"]["rgmii_rxc$tr_io"]["IO_TYPE"] = "LVCMOS99"
    missing = budgets(figures)["RGMII receive"]
    check("unknown I/O standard fails", hasattr(missing, "error"), getattr(missing, "error", ""))
    figures = design()
    figures["cells"]["rgmii_rxd[1]$tr_io$IOL"]["MODE"] = "IREG_OREG"
    missing = budgets(figures)["RGMII receive"]
    check("RGMII receive in a single-rate register fails", hasattr(missing, "error"),
          getattr(missing, "error", ""))
    missing = budgets(design(), lpf=LPF.replace('FREQUENCY PORT "usb_clk" 100 MHZ;', ""))
    check("clock missing from the LPF fails", hasattr(missing["FIFO bridge input"], "error"))

    # Whole script: exit status on a good and a bad figures file
    with tempfile.TemporaryDirectory() as folder:
        lpf = os.path.join(folder, "top.lpf")
        with open(lpf, "w") as handle:
            handle.write(LPF)
        no_cells = design()
        del no_cells["cells"]
        no_model = design()
        no_model["device"]["iologic"] = {}
        for name, figures, expected in (("good", design(), 0),
                                        ("bad", drop_net(design(), "sdram_dq[5]$in"), 1),
                                        ("cell-less", no_cells, 1), ("model-less", no_model, 1)):
            path = os.path.join(folder, f"{name}.json")
            with open(path, "w") as handle:
                json.dump(figures, handle)
            run = subprocess.run([sys.executable, os.path.join(HERE, "io_timing.py"), "--figures", path,
                                  "--lpf", lpf], capture_output=True, text=True)
            check(f"script exits {expected} on the {name} figures", run.returncode == expected,
                  run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr.strip())

    # Device model read in place
    if os.path.exists(io_timing.TRELLIS_TIMING):
        model = io_timing.read_device_model(io_timing.TRELLIS_TIMING)
        check("device model gives IREG hold 0.258 ns", model["iologic"]["IREG"]["hold"] == 0.258)
    else:
        check("device model present", False, io_timing.TRELLIS_TIMING)

    failed = RESULTS.count(False)
    print(f"test_io_timing: {len(RESULTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
