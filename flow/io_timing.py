#!/usr/bin/env python3
"""External interface timing budgets with routed figures"""

import argparse
import json
import os
import re
import subprocess
import sys

IO_CELLS = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL"}
PLL_PARAMETERS = ["CLKI_DIV", "CLKFB_DIV", "FEEDBK_PATH"] + [
    f"{output}_{field}" for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
    for field in ("DIV", "CPHASE", "FPHASE")]


# Walk the iterator by hand, because the iterators of nextpnr's Python binding
# have no __iter__ of their own and fail inside comprehensions
def listed(vector):
    iterator = vector.__iter__()
    items = []
    while True:
        try:
            items.append(iterator.__next__())
        except StopIteration:
            return items


def dump_routed_design(path):
    """Runs inside nextpnr, which has loaded the routed design as ctx"""
    nets = {}
    for name, net in ctx.nets:
        driver = net.driver.cell
        users = listed(net.users)
        at_io = (driver is not None and driver.type in IO_CELLS) or any(
            user.cell.type in IO_CELLS for user in users)
        if not at_io:
            continue

        # Keep every pin of an I/O cell, and the fabric pins of a small net
        kept = [user for user in users if user.cell.type in IO_CELLS or len(users) <= 16]
        nets[name] = {
            "driver": [driver.name, driver.type, net.driver.port] if driver else None,
            "users": [[user.cell.name, user.cell.type, user.port,
                       ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))] for user in kept],
        }

    cells = {}
    for name, cell in ctx.cells:
        if cell.type not in IO_CELLS:
            continue
        record = {"type": cell.type, "bel": str(cell.bel)}
        for key in ["MODE", "DELAY.DEL_VALUE", "DIR"] + PLL_PARAMETERS:
            if key in cell.params:
                record[key] = str(cell.params[key])
        if "IO_TYPE" in cell.attrs:
            record["IO_TYPE"] = str(cell.attrs["IO_TYPE"])
        cells[name] = record

    with open(path, "w") as handle:
        json.dump({"nets": nets, "cells": cells}, handle, indent=0)


# Figures that neither the routed design nor the device model gives. Each is
# (minimum, maximum) in ns, with where it comes from.
ASSUMED = {
    "spine": ((0.5, 1.5), "primary clock network from DCC to I/O register, not in the nextpnr model"),
    "net_skew": ((0.0, 0.3), "skew between two primary clock nets of one PLL"),
    "tap": ((0.020, 0.030), "DELAYG and DELAYF step, 25 ps nominal"),
    "board": ((0.5, 0.5), "board trace, each way"),
    "board_skew": ((0.0, 0.1), "trace mismatch within a length-matched group"),
    "sdram_board_skew": ((0.0, 0.4), "SDRAM clock against address, command and data traces"),
    "rgmii_phy_valid": ((1.2, 1.2), "PHY output setup and hold about RXC, RGMII 2.0 with internal delay"),
    "rgmii_phy_setup": ((1.0, 1.0), "PHY input setup at TXC, RGMII 2.0"),
    "rgmii_phy_hold": ((1.0, 1.0), "PHY input hold at TXC, RGMII 2.0"),
    "sdram_tac": ((5.4, 5.4), "SDRAM clock to data out at CL3, -7 grade"),
    "sdram_toh": ((2.7, 2.7), "SDRAM data out hold, -7 grade"),
    "sdram_tis": ((1.5, 1.5), "SDRAM input setup, -7 grade"),
    "sdram_tih": ((0.8, 0.8), "SDRAM input hold, -7 grade"),
    "sdram_thz": ((5.4, 5.4), "SDRAM clock to data out released at CL3, -7 grade"),
    "sdram_tlz": ((1.0, 1.0), "SDRAM clock to data out driven, -7 grade"),
    "bridge_out": ((1.0, 7.0), "bridge clock to DATA, BE, TXE_N and RXF_N, FT601 class"),
    "bridge_setup": ((1.0, 1.0), "bridge input setup, FT601 class"),
    "bridge_hold": ((0.0, 0.0), "bridge input hold, FT601 class"),
    "fabric_ff": ((0.2, 0.6), "slice flip-flop clock to out, setup and hold"),
    "mdio_setup": ((10.0, 10.0), "PHY MDIO input setup, IEEE 802.3 clause 22"),
    "mdio_hold": ((10.0, 10.0), "PHY MDIO input hold, IEEE 802.3 clause 22"),
    "mdio_phy_out": ((0.0, 300.0), "PHY MDIO output delay after MDC, IEEE 802.3 clause 22"),
}

# The controller's column command spacings are read from its source, and the
# mode word sets CAS latency 3
SDRAM_CONTROLLER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "shell",
                                "dfl_sdram_ctrl.v")
SDRAM_CAS_LATENCY = 3

# Read data is captured on the fourth mem125 edge after the READ, or on the
# fifth with the late capture edge of the knob
CAPTURE_DELAY = 4

# Knob ranges and reset values
RX_DELAY_TAPS = range(128)
SDRAM_PHASE_STEPS = range(32)
SDRAM_EDGES = (0, 1)

# MDC is clk_mem125 divided by 64, and MDIO in is sampled one cycle before MDC rises
MDC_DIVIDE = 64
MDIO_SAMPLE_LEAD = 1

TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"


class MissingFigure(Exception):
    pass


def read_device_model(path):
    with open(path) as handle:
        cells = json.load(handle)

    def span(entry, key):
        low, _, high = entry[key]
        return [low / 1000.0, high / 1000.0]

    device = {"pio": {}, "iologic": {}}
    for name, entries in cells.items():
        match = re.match(r"PIO:IOTYPE=(\w+)$", name)
        if match:
            paths = {(entry["from_pin"], entry["to_pin"]): entry for entry in entries
                     if entry["type"] == "IOPath"}
            names = {("PAD", "PADDI"): "in", ("PADDO", "PAD"): "out", ("PADDT", "PAD"): "release"}
            device["pio"][match.group(1)] = {
                names[key]: span(entry, "rising") for key, entry in paths.items() if key in names}
        match = re.match(r"IOLOGIC:MODE=(\w+)$", name)
        if match:
            record = {}
            for entry in entries:
                if entry["type"] == "SetupHold" and entry["pin"] == "DI":
                    record["setup"] = span(entry, "setup")[1]
                    record["hold"] = span(entry, "hold")[1]
                if entry["type"] == "IOPath" and entry["to_pin"] in ("IOLDO", "IOLTO"):
                    record["clock_to_out"] = span(entry, "rising")
            device["iologic"][match.group(1)] = record
    return device


class Design:
    def __init__(self, figures):
        self.nets = figures["nets"]
        self.cells = figures["cells"]
        self.device = figures["device"]

    def net_to(self, cell, port):
        for name, net in self.nets.items():
            for user in net["users"]:
                if user[0] == cell and user[2] == port:
                    return name, net, user[3]
        raise MissingFigure(f"no routed net into {cell}.{port}")

    def users_from(self, cell, port):
        for net in self.nets.values():
            driver = net["driver"]
            if driver and driver[0] == cell and driver[2] == port:
                return net["users"]
        return []

    def net_from(self, cell, port, user_port, user_cell=None):
        for user in self.users_from(cell, port):
            if user[2] == user_port and (user_cell is None or user[0] == user_cell):
                return user
        raise MissingFigure(f"no routed net from {cell}.{port} to a {user_port} pin")

    def pad(self, port):
        net = self.nets.get(port)
        if net:
            for user in net["users"]:
                if user[1] == "TRELLIS_IO" and user[2] == "B":
                    return user[0]
        raise MissingFigure(f"no pad for port {port}")

    def io_type(self, pad):
        io_type = self.cells.get(pad, {}).get("IO_TYPE")
        if io_type not in self.device["pio"]:
            raise MissingFigure(f"no I/O standard with a device model for {pad}")
        return self.device["pio"][io_type]

    def output_register(self, pad):
        name, net, _ = self.net_to(pad, "IOLDO")
        return net["driver"][0]

    def require_mode(self, iologic, register):
        mode = self.cells.get(iologic, {}).get("MODE", "")
        if register not in mode:
            raise MissingFigure(f"{iologic} is in mode '{mode}', not {register}")

    def taps(self, iologic):
        value = self.cells.get(iologic, {}).get("DELAY.DEL_VALUE")
        if value is None:
            raise MissingFigure(f"no DELAYG or DELAYF setting on {iologic}")
        return int(value, 2)

    def clock(self, cell, port="CLK"):
        """Routed clock path into a register: net name, source, nextpnr delay"""
        name, net, spine = self.net_to(cell, port)
        buffer = net["driver"]
        if not buffer or buffer[1] != "DCCA":
            raise MissingFigure(f"clock of {cell} is not on a primary clock net")
        feed_name, feed, into_buffer = self.net_to(buffer[0], "CLKI")
        if not feed["driver"]:
            raise MissingFigure(f"clock buffer {buffer[0]} has no driver")
        return {"net": name, "source": feed["driver"], "route": into_buffer + spine}

    def pll_shift(self, output, frequency):
        """Phase of a PLL output behind CLKOP in ns, from the routed parameters"""
        plls = [cell for cell in self.cells.values() if cell["type"] == "EHXPLLL"]
        if len(plls) != 1:
            raise MissingFigure(f"{len(plls)} PLLs in the routed design")
        pll = plls[0]

        def number(key):
            if key not in pll:
                raise MissingFigure(f"PLL parameter {key} not found")
            return int(pll[key], 2)

        # One CPHASE step is a VCO period and one FPHASE step an eighth of it
        def phase(name):
            return number(f"{name}_CPHASE") - number(f"{name}_DIV") + 1 + number(f"{name}_FPHASE") / 8.0

        vco_period = 1000.0 / (frequency * number("CLKOP_DIV"))
        return (phase(output) - phase("CLKOP")) * vco_period

    def phase_step(self, frequency):
        """Dynamic phase step, an eighth of the VCO period"""
        plls = [cell for cell in self.cells.values() if cell["type"] == "EHXPLLL"]
        if len(plls) != 1 or "CLKOP_DIV" not in plls[0]:
            raise MissingFigure("no PLL with CLKOP_DIV for the phase step")
        return 1000.0 / (frequency * int(plls[0]["CLKOP_DIV"], 2)) / 8.0


def span_add(*spans):
    return [sum(item[0] for item in spans), sum(item[1] for item in spans)]


def widest(spans):
    return [min(item[0] for item in spans), max(item[1] for item in spans)]


def fixed(value):
    return [value, value]


def assumed(key):
    return list(ASSUMED[key][0])


class Budget:
    def __init__(self, interface, pins):
        self.interface = interface
        self.pins = pins
        self.terms = []
        self.setup = None
        self.hold = None
        self.labels = ("setup", "hold")

    def note(self, name, value):
        self.terms.append((name, value))

    def note_routes(self, routes):
        self.note("routed clock nets to output registers", widest([fixed(route["clock"]) for route in routes]))
        self.note("routed output register to pad nets", widest([fixed(route["pad"]) for route in routes]))


def input_path(design, port, register, with_delay, taps=None):
    pad = design.pad(port)
    pio = design.io_type(pad)
    iologic, _, _, into_register = design.net_from(pad, "O", "PADDI")
    design.require_mode(iologic, register)
    path = span_add(pio["in"], fixed(into_register))
    routed = into_register
    if with_delay:
        reset_taps = design.taps(iologic)
        taps = reset_taps if taps is None else taps
        indd = design.net_from(iologic, "INDD", "DI", iologic)
        routed += indd[3]
        path = span_add(path, fixed(indd[3]),
                        [taps * assumed("tap")[0], taps * assumed("tap")[1]])
    else:
        taps = 0
    return iologic, path, taps, routed


def output_path(design, port, model, clock_net=None):
    pad = design.pad(port)
    pio = design.io_type(pad)
    iologic = design.output_register(pad)
    design.require_mode(iologic, {"ODDRX1F": "ODDRX1", "OREG": "OREG"}[model])
    _, _, into_pad = design.net_to(pad, "IOLDO")
    clock = design.clock(iologic)
    if clock_net and clock["net"] != clock_net:
        raise MissingFigure(f"{port} is clocked by {clock['net']}, not {clock_net}")
    tco = design.device["iologic"][model]["clock_to_out"]
    routed = {"clock": clock["route"], "pad": into_pad}
    return iologic, clock, span_add(fixed(clock["route"]), tco, fixed(into_pad), pio["out"]), routed


def clock_insertion(design, clock_port, iologic):
    """Clock pad to I/O register: pad buffer, routed nets, assumed spine"""
    pad = design.pad(clock_port)
    pio = design.io_type(pad)
    clock = design.clock(iologic)
    if clock["source"][0] != pad:
        raise MissingFigure(f"{iologic} is not clocked from {clock_port}")
    return span_add(pio["in"], fixed(clock["route"]), assumed("spine"))


def spine_window(budget):
    """An early clock costs setup and a late one hold, one for one"""
    low, high = assumed("spine")
    return [max(0.0, low - budget.setup), high + budget.hold]


def capture_on_pad_clock(budget, design, ports, clock_port, register, margins, taps_setting=None):
    """Input flip-flops behind DELAYG or DELAYF on a clock that enters on a pin"""
    model = design.device["iologic"]["IDDRX1F" if register == "IDDRX1" else register]
    setup, hold, paths, taps, clocks_in, routes, clock_routes = [], [], [], [], [], [], []
    for port in ports:
        iologic, data, delay, routed = input_path(design, port, register, True, taps_setting)
        clock = clock_insertion(design, clock_port, iologic)
        port_setup, port_hold = margins(clock, data, model)
        setup.append(port_setup)
        hold.append(port_hold)
        paths.append(data)
        taps.append(fixed(delay))
        clocks_in.append(clock)
        routes.append(fixed(routed))
        clock_routes.append(fixed(design.clock(iologic)["route"]))
    budget.setup, budget.hold = min(setup), min(hold)
    budget.note("delay taps", widest(taps))
    budget.note("routed data nets", widest(routes))
    budget.note("data pad to register, delay included", widest(paths))
    budget.note("routed clock nets", widest(clock_routes))
    budget.note("clock pad to register", widest(clocks_in))
    budget.note("spine delay that still passes", spine_window(budget))
    return budget


RGMII_RECEIVE_PORTS = [f"rgmii_rxd[{bit}]" for bit in range(4)] + ["rgmii_rx_ctl"]


def rgmii_receive(design, clocks, taps=None):
    budget = Budget("RGMII receive", "rgmii_rxd[3:0], rgmii_rx_ctl")
    valid = assumed("rgmii_phy_valid")[0]
    skew = assumed("board_skew")[1]

    # Data is centred on each RXC edge at the pins
    def margins(clock, data, model):
        return (clock[0] - model["setup"] - (-valid + skew + data[1]),
                (valid - skew + data[0]) - (clock[1] + model["hold"]))

    return capture_on_pad_clock(budget, design, RGMII_RECEIVE_PORTS, "rgmii_rxc", "IDDRX1", margins, taps)


def rgmii_transmit(design, clocks):
    budget = Budget("RGMII transmit", "rgmii_txd[3:0], rgmii_tx_ctl against rgmii_txc")
    unit_interval = 1000.0 / clocks["clk_mem125"] / 2
    shift = design.pll_shift("CLKOS2", clocks["clk_mem125"])
    _, _, txc_path, txc_routes = output_path(design, "rgmii_txc", "ODDRX1F", "$glbnet$clk_txc")
    txc = span_add(fixed(shift), txc_path)
    skew = assumed("net_skew")[1] + assumed("board_skew")[1]
    setup, hold, paths, routes = [], [], [], [txc_routes]
    for port in [f"rgmii_txd[{bit}]" for bit in range(4)] + ["rgmii_tx_ctl"]:
        _, _, data, routed = output_path(design, port, "ODDRX1F", "$glbnet$clk_mem125")
        routes.append(routed)
        setup.append(txc[0] - data[1] - skew - assumed("rgmii_phy_setup")[0])
        hold.append(data[0] + unit_interval - txc[1] - skew - assumed("rgmii_phy_hold")[0])
        paths.append(data)
    budget.note("TXC shift from the PLL", fixed(shift))
    budget.note("PLL to TXD and TX_CTL pads", widest(paths))
    budget.note("PLL to TXC pad", txc_path)
    budget.note_routes(routes)
    budget.setup, budget.hold = min(setup), min(hold)
    return budget


def sdram_ports():
    outputs = ["sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_cke"]
    outputs += [f"sdram_a[{bit}]" for bit in range(13)] + [f"sdram_ba[{bit}]" for bit in range(2)]
    outputs += [f"sdram_dqm[{bit}]" for bit in range(8)] + [f"sdram_dq[{bit}]" for bit in range(64)]
    return outputs


def sdram_forwarded_clock(design, clocks, steps=0):
    """Shift of the SDRAM clock, moved by dynamic phase steps of an eighth of
    the VCO period and taken modulo one period"""
    period = 1000.0 / clocks["clk_mem125"]
    shift = (design.pll_shift("CLKOS", clocks["clk_mem125"]) + steps * design.phase_step(clocks["clk_mem125"])) % period
    paths = []
    for port in ("sdram_clk[0]", "sdram_clk[1]"):
        paths.append(output_path(design, port, "ODDRX1F", "$glbnet$clk_sdram")[2])
    return shift, span_add(fixed(shift), widest(paths))


def sdram_command(design, clocks, steps=0, edge=0, board=None):
    budget = Budget("SDRAM command and write data", "command, address, DQM and DQ against sdram_clk")
    period = 1000.0 / clocks["clk_mem125"]
    shift, forwarded = sdram_forwarded_clock(design, clocks, steps)
    skew = assumed("net_skew")[1] + assumed("sdram_board_skew")[1]
    setup, hold, paths, routes = [], [], [], []
    for port in sdram_ports():
        _, _, data, routed = output_path(design, port, "OREG", "$glbnet$clk_mem125")
        routes.append(routed)
        setup.append(forwarded[0] - data[1] - skew - assumed("sdram_tis")[0])
        hold.append(data[0] + period - forwarded[1] - skew - assumed("sdram_tih")[0])
        paths.append(data)
    budget.note("clock shift from the PLL", fixed(shift))
    budget.note("PLL to sdram_clk pads, shift included", forwarded)
    budget.note("PLL to output pads", widest(paths))
    budget.note_routes(routes)
    budget.setup, budget.hold = min(setup), min(hold)
    return budget


def sdram_read(design, clocks, steps=0, edge=0, board=None):
    budget = Budget("SDRAM read capture", "sdram_dq[63:0] at CL3")
    period = 1000.0 / clocks["clk_mem125"]
    shift, forwarded = sdram_forwarded_clock(design, clocks, steps)
    board = assumed("board")[0] if board is None else board
    skew = assumed("net_skew")[1]
    model = design.device["iologic"]["IREG"]
    setup, hold, paths = [], [], []
    for bit in range(64):
        iologic, data, _, _ = input_path(design, f"sdram_dq[{bit}]", "IREG", with_delay=False)
        paths.append(data)
        clock = design.clock(iologic)
        if clock["net"] != "$glbnet$clk_mem125":
            raise MissingFigure(f"sdram_dq[{bit}] is captured on {clock['net']}")
        capture = (CAPTURE_DELAY + edge) * period + clock["route"]
        start = 2 * period + forwarded[1] + skew + 2 * board + assumed("sdram_tac")[0] + data[1]
        end = 3 * period + forwarded[0] - skew + 2 * board + assumed("sdram_toh")[0] + data[0]
        setup.append(capture - model["setup"] - start)
        hold.append(end - capture - model["hold"])
    budget.note("clock shift from the PLL", fixed(shift))
    budget.note("capture edge after the READ", fixed(CAPTURE_DELAY + edge))
    budget.note("DQ pad to IREG", widest(paths))
    budget.setup, budget.hold = min(setup), min(hold)
    return budget


def controller_spacing(path=None):
    """Burst length and READ to WRITE spacing in cycles, from the controller source"""
    path = path or SDRAM_CONTROLLER
    try:
        with open(path) as handle:
            source = handle.read()
    except OSError:
        raise MissingFigure(f"no controller source at {path}")
    spacing = {}
    for name in ("BURST", "READ_TO_WRITE", "READ_TO_WRITE_LATE"):
        match = re.search(rf"localparam\s*\[3:0\]\s*{name}\s*=\s*4'd(\d+)\s*;", source)
        if not match:
            raise MissingFigure(f"no {name} spacing in {path}")
        spacing[name] = int(match.group(1))
    return spacing


def sdram_turnaround(design, clocks, steps=0, edge=0, board=None):
    budget = Budget("SDRAM DQ turnaround", "sdram_dq[63:0], READ to WRITE and WRITE to READ")
    budget.labels = ("read-write", "write-read")
    period = 1000.0 / clocks["clk_mem125"]
    spacing = controller_spacing()
    burst = spacing["BURST"]
    read_to_write = spacing["READ_TO_WRITE_LATE" if edge else "READ_TO_WRITE"]
    shift, forwarded = sdram_forwarded_clock(design, clocks, steps)
    board = assumed("board")[0] if board is None else board
    skew = assumed("net_skew")[1] + assumed("sdram_board_skew")[1]
    release_cell = design.device["iologic"]["TSREG"]

    # The memory drives the last beat of a READ from edge CL + BL - 1 and
    # releases DQ tHZ after it. The FPGA releases one cycle after the last
    # beat of a WRITE, and the memory drives tLZ after edge CL - 1 of the READ
    # that follows BL cycles later. Both are counted at the FPGA pads.
    memory_off = (SDRAM_CAS_LATENCY + burst - 1) * period + forwarded[1] + skew + 2 * board + assumed("sdram_thz")[1]
    memory_on = (burst + SDRAM_CAS_LATENCY - 1) * period + forwarded[0] - skew + 2 * board + assumed("sdram_tlz")[0]
    read_write, write_read, drive, release = [], [], [], []
    for bit in range(64):
        pad = design.pad(f"sdram_dq[{bit}]")
        pio = design.io_type(pad)
        _, net, into_pad = design.net_to(pad, "IOLTO")
        register = net["driver"][0]
        clock = design.clock(register)
        if clock["net"] != "$glbnet$clk_mem125":
            raise MissingFigure(f"sdram_dq[{bit}] is released on {clock['net']}")
        enable = span_add(fixed(clock["route"]), release_cell["clock_to_out"], fixed(into_pad), pio["release"])
        fpga_on = read_to_write * period + enable[0]
        fpga_off = burst * period + enable[1]
        read_write.append(fpga_on - memory_off)
        write_read.append(memory_on - fpga_off)
        drive.append(fixed(fpga_on))
        release.append(fixed(fpga_off))
    budget.note("READ and WRITE spacing, cycles", fixed(read_to_write))
    budget.note("memory releases DQ after the READ", fixed(memory_off))
    budget.note("FPGA drives DQ after the READ", widest(drive))
    budget.note("FPGA releases DQ after the WRITE", widest(release))
    budget.note("memory drives DQ after the WRITE", fixed(memory_on))
    budget.setup, budget.hold = min(read_write), min(write_read)
    return budget


def bridge_ports():
    inputs = [f"usb_data[{bit}]" for bit in range(32)] + [f"usb_be[{bit}]" for bit in range(4)]
    return inputs + ["usb_txe_n", "usb_rxf_n"], inputs[:36] + ["usb_wr_n", "usb_rd_n", "usb_oe_n"]


def bridge_input(design, clocks):
    budget = Budget("FIFO bridge input", "usb_data, usb_be, usb_txe_n, usb_rxf_n")
    period = 1000.0 / clocks["usb_clk"]
    bridge = assumed("bridge_out")
    skew = assumed("board_skew")[1]

    # The bridge launches on the edge before the one that captures
    def margins(clock, data, model):
        return (period + clock[0] - model["setup"] - (bridge[1] + data[1]) - skew,
                bridge[0] + data[0] - (clock[1] + model["hold"]) - skew)

    return capture_on_pad_clock(budget, design, bridge_ports()[0], "usb_clk", "IREG", margins)


def bridge_output(design, clocks):
    budget = Budget("FIFO bridge output", "usb_data, usb_be, usb_wr_n, usb_rd_n, usb_oe_n")
    period = 1000.0 / clocks["usb_clk"]
    board = assumed("board")[0]
    insertion = span_add(design.io_type(design.pad("usb_clk"))["in"], assumed("spine"))
    setup, hold, arrivals, routes = [], [], [], []
    for port in bridge_ports()[1]:
        _, clock, path, routed = output_path(design, port, "OREG")
        routes.append(routed)
        if clock["source"][0] != design.pad("usb_clk"):
            raise MissingFigure(f"{port} is not clocked from usb_clk")
        arrival = span_add(fixed(2 * board), insertion, path)
        setup.append(period - assumed("bridge_setup")[0] - arrival[1])
        hold.append(arrival[0] - assumed("bridge_hold")[0])
        arrivals.append(arrival)
    budget.setup, budget.hold = min(setup), min(hold)
    budget.note("bridge CLK pin to bridge input pin", widest(arrivals))
    budget.note_routes(routes)
    budget.note("spine delay that still passes", [0.0, assumed("spine")[1] + budget.setup])
    return budget


def fabric_output(design, port):
    pad = design.pad(port)
    pio = design.io_type(pad)
    _, net, route = design.net_to(pad, "I")
    if not net["driver"] or net["driver"][1] != "TRELLIS_FF":
        raise MissingFigure(f"{port} is not driven by a flip-flop")
    return span_add(assumed("fabric_ff"), fixed(route), pio["out"])


def mdio(design, clocks):
    budget = Budget("MDIO", "phy_mdc, phy_mdio")
    period = 1000.0 / clocks["clk_mem125"]
    half = MDC_DIVIDE // 2 * period
    mdc = fabric_output(design, "phy_mdc")
    data = fabric_output(design, "phy_mdio")
    skew = max(mdc[1] - data[0], data[1] - mdc[0]) + assumed("board_skew")[1]
    write_setup = half - skew - assumed("mdio_setup")[0]
    write_hold = half - skew - assumed("mdio_hold")[0]

    # Read back: the PHY drives after an MDC rise, the FPGA samples one cycle before the next
    pad = design.pad("phy_mdio")
    pio = design.io_type(pad)
    samplers = [user for user in design.users_from(pad, "O") if user[1] == "TRELLIS_FF"]
    if not samplers:
        raise MissingFigure("no flip-flop samples phy_mdio")
    route = [min(user[3] for user in samplers), max(user[3] for user in samplers)]
    board = 2 * assumed("board")[0]
    flop = assumed("fabric_ff")
    into = span_add(pio["in"], route)
    read_setup = ((MDC_DIVIDE - MDIO_SAMPLE_LEAD) * period
                  - (mdc[1] + board + assumed("mdio_phy_out")[1] + into[1]) - flop[1])
    read_hold = (MDIO_SAMPLE_LEAD * period + mdc[0] + board + assumed("mdio_phy_out")[0]
                 + into[0] - flop[1])
    budget.note("MDC clock to pad", mdc)
    budget.note("MDIO clock to pad", data)
    budget.note("write setup and hold", [write_setup, write_hold])
    budget.note("read setup and hold", [read_setup, read_hold])
    budget.setup = min(write_setup, read_setup)
    budget.hold = min(write_hold, read_hold)
    return budget


INTERFACES = [("RGMII receive", rgmii_receive), ("RGMII transmit", rgmii_transmit),
              ("SDRAM command and write data", sdram_command), ("SDRAM read capture", sdram_read),
              ("SDRAM DQ turnaround", sdram_turnaround),
              ("FIFO bridge input", bridge_input), ("FIFO bridge output", bridge_output),
              ("MDIO", mdio)]


def runs(values):
    """Runs of consecutive values, wrapping at the end of the range when the
    first and last runs touch"""
    groups = []
    for value in values:
        if groups and value == groups[-1][-1] + 1:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def sweep_receive(design, clocks):
    """RGMII receive margins at every tap of the DELAYF"""
    reset_taps = {design.taps(input_path(design, port, "IDDRX1", False)[0]) for port in RGMII_RECEIVE_PORTS}
    if len(reset_taps) != 1:
        raise MissingFigure(f"the receive inputs reset to different taps {sorted(reset_taps)}")
    rows = []
    for taps in RX_DELAY_TAPS:
        budget = rgmii_receive(design, clocks, taps)
        rows.append((taps, budget.setup, budget.hold))
    passing = [taps for taps, setup, hold in rows if setup >= 0 and hold >= 0]
    return {"reset": reset_taps.pop(), "rows": rows, "passing": passing}


def sweep_sdram(design, clocks):
    """SDRAM command, read and turnaround margins at every phase step on both
    capture edges, and the board round trips that each setting passes"""
    board = assumed("board")[0]
    round_trip = 2 * board
    rows = []
    for edge in SDRAM_EDGES:
        for steps in SDRAM_PHASE_STEPS:
            command = sdram_command(design, clocks, steps, edge)
            read = sdram_read(design, clocks, steps, edge)
            turn = sdram_turnaround(design, clocks, steps, edge)
            shift = sdram_forwarded_clock(design, clocks, steps)[0]
            ok = min(command.setup, command.hold, read.setup, read.hold, turn.setup, turn.hold) >= 0
            trips = None
            if command.setup >= 0 and command.hold >= 0:
                low = max(0.0, round_trip - min(read.hold, turn.hold))
                high = round_trip + min(read.setup, turn.setup)
                if low <= high:
                    trips = (low, high)
            rows.append({"edge": edge, "steps": steps, "shift": shift, "command": (command.setup, command.hold),
                         "read": (read.setup, read.hold), "turnaround": (turn.setup, turn.hold),
                         "passes": ok, "trips": trips})
    covered = {}
    for edge in SDRAM_EDGES:
        spans = sorted(row["trips"] for row in rows if row["edge"] == edge and row["trips"])
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        covered[edge] = merged
    return {"rows": rows, "covered": covered, "round_trip": round_trip}


def report_sweeps(design, clocks):
    """Print the windows of settings and judge the reset values, return the failures"""
    failures = 0
    try:
        receive = sweep_receive(design, clocks)
        sdram = sweep_sdram(design, clocks)
    except (MissingFigure, KeyError) as error:
        print(f"io-timing: FAIL sweep: figure not found: {error}")
        return 1

    passing = receive["passing"]
    window = ", ".join(f"{group[0]} to {group[-1]}" for group in runs(passing)) or "none"
    inside = receive["reset"] in passing
    failures += not inside or not passing
    print(f"io-timing: {'ok' if inside else 'FAIL':4} window RGMII receive taps {window} of 0 to 127,"
          f" reset value {receive['reset']} {'inside' if inside else 'OUTSIDE'}")
    for taps, setup, hold in receive["rows"]:
        if taps in passing or taps + 1 in passing or taps - 1 in passing:
            print(f"             taps {taps:3}  setup {setup:7.3f}  hold {hold:7.3f}")

    for edge in SDRAM_EDGES:
        rows = [row for row in sdram["rows"] if row["edge"] == edge]
        good = [row["steps"] for row in rows if row["passes"]]
        groups = runs(good)
        if len(groups) > 1 and groups[0][0] == 0 and groups[-1][-1] == SDRAM_PHASE_STEPS[-1]:
            groups = [groups[-1] + groups[0]] + groups[1:-1]
        shifts = {row["steps"]: row["shift"] for row in rows}
        window = ", ".join(f"{group[0]} to {group[-1]} (S {shifts[group[0]]:.3f} to {shifts[group[-1]]:.3f})"
                           for group in groups) or "none"
        print(f"io-timing: ok   window SDRAM phase, capture edge {edge} (CAPTURE_DELAY {CAPTURE_DELAY + edge}):"
              f" {window}")
        for row in rows:
            print(f"             phase {row['steps']:2} edge {edge} S {row['shift']:6.3f}"
                  f"  command {row['command'][0]:7.3f} {row['command'][1]:7.3f}"
                  f"  read {row['read'][0]:7.3f} {row['read'][1]:7.3f}"
                  f"  turnaround {row['turnaround'][0]:7.3f} {row['turnaround'][1]:7.3f}"
                  f"  {'passes' if row['passes'] else ''}")
    reset_row = next(row for row in sdram["rows"] if row["edge"] == 0 and row["steps"] == 0)
    failures += not reset_row["passes"]
    print(f"io-timing: {'ok' if reset_row['passes'] else 'FAIL':4} SDRAM reset setting phase 0 edge 0"
          f" {'inside' if reset_row['passes'] else 'OUTSIDE'} its window")
    for edge in SDRAM_EDGES:
        spans = ", ".join(f"{low:.3f} to {high:.3f}" for low, high in sdram["covered"][edge]) or "none"
        print(f"io-timing: ok   round trip covered on capture edge {edge}: {spans} ns"
              f" (assumed {sdram['round_trip']:.3f})")
    return failures


def evaluate(figures, clocks):
    design = Design(figures)
    results = []
    for label, interface in INTERFACES:
        try:
            budget = interface(design, clocks)
        except (MissingFigure, KeyError) as error:
            budget = Budget(label, "")
            budget.error = f"figure not found: {error}"
        budget.interface = label
        results.append(budget)
    return results


def missing_sections(figures):
    """Sections of a figures file that are absent or empty"""
    missing = [name for name in ("nets", "cells", "device") if not figures.get(name)]
    device = figures.get("device") or {}
    missing += [f"device {name}" for name in ("pio", "iologic") if "device" not in missing and not device.get(name)]
    return missing


def extract(routed, figures):
    script = os.path.abspath(__file__)
    environment = dict(os.environ, IO_TIMING_FIGURES=figures)
    print(f"io-timing: loading {routed} into nextpnr", flush=True)
    status = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                             "--json", routed, "--run", script, "-q"], env=environment)
    if status.returncode != 0 or not os.path.exists(figures):
        raise SystemExit(f"io-timing: nextpnr could not read {routed}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", help="routed nextpnr JSON of the full design")
    parser.add_argument("--figures", required=True, help="figures file, written when --routed is given")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--device-model", default=TRELLIS_TIMING)
    arguments = parser.parse_args()

    # Extract the routed figures and the device model
    if arguments.routed:
        if not os.path.exists(arguments.routed):
            raise SystemExit(f"io-timing: FAIL, no routed design at {arguments.routed}")
        raw = arguments.figures + ".nextpnr"
        if os.path.exists(raw):
            os.remove(raw)
        extract(arguments.routed, raw)
        with open(raw) as handle:
            figures = json.load(handle)
        figures["device"] = read_device_model(arguments.device_model)
        figures["routed"] = arguments.routed
        with open(arguments.figures, "w") as handle:
            json.dump(figures, handle, indent=0)
        os.remove(raw)
    with open(arguments.figures) as handle:
        figures = json.load(handle)
    missing = missing_sections(figures)
    if missing:
        raise SystemExit(f"io-timing: FAIL, {arguments.figures} has no {', '.join(missing)} section")
    from cdc_report import read_clocks
    clocks = read_clocks(arguments.lpf)
    print(f"io-timing: {len(figures['nets'])} nets at I/O cells from {figures.get('routed', arguments.figures)}")

    # List the assumed figures
    for name, (value, source) in ASSUMED.items():
        print(f"io-timing: assumed {name:17} {value[0]:7.3f} .. {value[1]:7.3f} ns  {source}")

    # Judge every budget
    failures = 0
    for budget in evaluate(figures, clocks):
        if hasattr(budget, "error"):
            print(f"io-timing: FAIL {budget.interface}: {budget.error}")
            failures += 1
            continue
        verdict = "ok" if budget.setup >= 0 and budget.hold >= 0 else "FAIL"
        failures += verdict != "ok"
        first, second = budget.labels
        print(f"io-timing: {verdict:4} {budget.interface:30} {first} {budget.setup:7.3f} ns"
              f"  {second} {budget.hold:7.3f} ns   {budget.pins}")
        for name, value in budget.terms:
            print(f"             {name:40} {value[0]:8.3f} .. {value[1]:8.3f}")
    print(f"io-timing: {'ok' if not failures else 'FAIL':4} {len(INTERFACES)} budgets, {failures} failed")

    # Sweep the knobs over their ranges
    sweep_failures = report_sweeps(Design(figures), clocks)
    print(f"io-timing: {'ok' if not sweep_failures else 'FAIL':4} knob sweeps, {sweep_failures} failed")
    return 1 if failures or sweep_failures else 0


if "ctx" in globals():
    dump_routed_design(os.environ["IO_TIMING_FIGURES"])
elif __name__ == "__main__":
    sys.exit(main())
