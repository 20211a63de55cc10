#!/usr/bin/env python3
"""Same-clock signals between the units at the die edges"""

import argparse
import json
import re
import sys
from collections import defaultdict

REGISTERS = {"TRELLIS_FF", "DP16KD"}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_"}

# Crossings whose data ports may carry a signal between sides: the FIFO, and
# the register-bus handshake, which holds request and response in registers
CROSSINGS = {
    "dfl_cdc_fifo": ("wr_valid", "wr_ready", "wr_data", "rd_valid", "rd_ready", "rd_data"),
    "dfl_cdc_handshake": ("src_req_valid", "src_req_ready", "src_req_data", "src_rsp_valid",
                          "src_rsp_data", "src_cancel", "src_busy", "dst_req_valid", "dst_req_ready",
                          "dst_req_data", "dst_rsp_valid", "dst_rsp_data"),
}


def parse_side(text):
    name, _, instance = text.partition("=")
    if not name or not instance:
        raise argparse.ArgumentTypeError(f"side must be NAME=INSTANCE, not {text}")
    return name, instance


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


class Module:
    """Drivers, loads and names of one flattened module"""

    def __init__(self, definition):
        self.cells = definition["cells"]
        self.names = defaultdict(list)
        for name, net in definition["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.ports = definition["ports"]
        self.port_bit = {}
        for port, entry in self.ports.items():
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    self.port_bit.setdefault(bit, []).append((port, index, entry["direction"]))
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

        # Crossing data ports, found by the net names that flattening kept
        scopes = {}
        for name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo":
                module = cell["attributes"].get("module_hdlname") or cell["attributes"].get("module", "")
                if module.lstrip("\\") in CROSSINGS:
                    scopes[name] = CROSSINGS[module.lstrip("\\")]
        self.fifo_bits = set()
        for bit, aliases in self.names.items():
            for alias in aliases:
                scope, _, port = base(alias).rpartition(".")
                if port in scopes.get(scope, ()):
                    self.fifo_bits.add(bit)
        self.back_memo = {}
        self.forward_memo = {}

    def register_name(self, cell_name):
        cell = self.cells[cell_name]
        outputs = [bit for pin, bits in cell["connections"].items()
                   if cell["port_directions"].get(pin) == "output" for bit in bits if isinstance(bit, int)]
        aliases = [alias for bit in outputs for alias in self.names.get(bit, [])]
        return base(min(aliases, key=len)) if aliases else cell_name

    def clock_of(self, cell_name):
        cell = self.cells[cell_name]
        bits = cell["connections"].get("CLK") or cell["connections"].get("CLKA") or []
        return bits[0] if bits else None

    def starts(self, bit):
        """Registers and input ports that drive a bit, with logic and FIFO flags"""
        if bit in self.back_memo:
            return self.back_memo[bit]
        self.back_memo[bit] = frozenset()
        fifo = bit in self.fifo_bits
        result = set()
        if bit in self.driver:
            name, pin = self.driver[bit]
            kind = self.cells[name]["type"]
            if kind in COMBINATIONAL or kind == "TRELLIS_DPR16X4":
                for in_pin, bits in self.cells[name]["connections"].items():
                    if self.cells[name]["port_directions"].get(in_pin) != "input":
                        continue
                    if kind == "TRELLIS_DPR16X4" and in_pin != "RAD":
                        continue
                    for in_bit in bits:
                        if isinstance(in_bit, int):
                            for start in self.starts(in_bit):
                                result.add((start[0], start[1], True, start[3] or fifo))
                if kind == "TRELLIS_DPR16X4":
                    result.add(("cell", name, True, fifo))
            else:
                result.add(("cell", name, False, fifo))
        elif bit in self.port_bit:
            for port, index, direction in self.port_bit[bit]:
                if direction == "input":
                    result.add(("port", (port, index), False, fifo))
        self.back_memo[bit] = frozenset(result)
        return self.back_memo[bit]

    def ends(self, bit):
        """Register pins and output ports that a bit reaches, with logic and FIFO flags"""
        if bit in self.forward_memo:
            return self.forward_memo[bit]
        self.forward_memo[bit] = frozenset()
        fifo = bit in self.fifo_bits
        result = set()
        for name, pin in self.loads.get(bit, []):
            kind = self.cells[name]["type"]
            if kind in COMBINATIONAL or (kind == "TRELLIS_DPR16X4" and pin == "RAD"):
                for out_pin, bits in self.cells[name]["connections"].items():
                    if self.cells[name]["port_directions"].get(out_pin) != "output":
                        continue
                    for out_bit in bits:
                        if isinstance(out_bit, int):
                            for end in self.ends(out_bit):
                                result.add((end[0], end[1], end[2], True, end[4] or fifo))
            elif kind != "$scopeinfo":
                result.add(("cell", name, pin, False, fifo))
        for port, index, direction in self.port_bit.get(bit, []):
            if direction == "output":
                result.add(("port", (port, index), None, False, fifo))
        self.forward_memo[bit] = frozenset(result)
        return self.forward_memo[bit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist with each side kept as its own module")
    parser.add_argument("--side", type=parse_side, action="append", required=True,
                        help="NAME=INSTANCE, for example mac=u_mac")
    parser.add_argument("--list", help="write every signal between sides to this file")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"sides: expected one top module, found {len(tops)}", file=sys.stderr)
        return 1
    top = Module(tops[0])

    # Load each side's module
    sides = {}
    for side, instance in args.side:
        if instance not in top.cells:
            print(f"sides: no instance {instance} in the top module", file=sys.stderr)
            return 1
        kind = top.cells[instance]["type"]
        if kind not in netlist["modules"]:
            print(f"sides: {instance} ({kind}) was flattened, keep its hierarchy", file=sys.stderr)
            return 1
        sides[instance] = (side, Module(netlist["modules"][kind]))

    def top_bit(instance, port, index):
        bits = top.cells[instance]["connections"].get(port, [])
        return bits[index] if index < len(bits) else None

    # Express a register's clock as a top-level net, through the clock port
    def clock(instance, module, cell_name):
        bit = module.clock_of(cell_name)
        for port, index, direction in module.port_bit.get(bit, []):
            if direction == "input":
                return top_bit(instance, port, index)
        return (instance, bit)

    # Follow every output port bit of a side through the top to the input
    # ports of another side
    signals = {}
    for instance, (side, module) in sides.items():
        for port, entry in module.ports.items():
            if entry["direction"] != "output":
                continue
            for index, bit in enumerate(entry["bits"]):
                if not isinstance(bit, int):
                    continue
                net = top_bit(instance, port, index)
                if not isinstance(net, int):
                    continue
                sources = [start for start in module.starts(bit) if start[0] == "cell"]
                for end in top.ends(net):
                    if end[0] != "cell" or end[1] not in sides or end[1] == instance:
                        continue
                    far = end[1]
                    far_side, far_module = sides[far]
                    far_port = end[2]
                    for far_index, far_bit in enumerate(top.cells[far]["connections"][far_port]):
                        if far_bit != net:
                            continue
                        inner = far_module.port_bit.get(far_module.ports[far_port]["bits"][far_index])
                        if inner is None:
                            continue
                        inner_bit = far_module.ports[far_port]["bits"][far_index]
                        for sink in far_module.ends(inner_bit):
                            if sink[0] != "cell":
                                continue
                            sink_clock = clock(far, far_module, sink[1])
                            for source in sources:
                                if clock(instance, module, source[1]) != sink_clock:
                                    continue
                                key = (instance, base(port), far, base(far_port))
                                entry_out = signals.setdefault(key, {
                                    "sides": (side, far_side), "logic": False, "fifo": False,
                                    "pins": set(), "from": set(), "to": set()})
                                entry_out["logic"] |= source[2] or end[3] or sink[3]
                                entry_out["fifo"] |= source[3] or sink[4]
                                entry_out["pins"].add(sink[2])
                                entry_out["from"].add(module.register_name(source[1]))
                                entry_out["to"].add(far_module.register_name(sink[1]))

    # Judge each signal: register to register into data pins, or through a
    # crossing FIFO's data ports
    bad = 0
    lines = []
    for (instance, port, far, far_port), entry in sorted(signals.items()):
        plain = not entry["logic"] and entry["pins"] <= {"DI", "M"}
        verdict = "crossing" if entry["fifo"] else "register" if plain else "LOGIC"
        bad += verdict == "LOGIC"
        sources = " ".join(sorted(entry["from"])[:3]) + (" ..." if len(entry["from"]) > 3 else "")
        sinks = " ".join(sorted(entry["to"])[:3]) + (" ..." if len(entry["to"]) > 3 else "")
        lines.append(f"{entry['sides'][0]:>6s} -> {entry['sides'][1]:<6s} {verdict:8s} "
                     f"{instance}.{port} -> {far}.{far_port}  [{','.join(sorted(entry['pins']))}]  "
                     f"from {sources}  to {sinks}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"sides: {line}")
    print(f"sides: {len(signals)} same-clock signals between sides, {bad} not register to register")
    if not signals:
        print("sides: no signal found between sides, which cannot be right", file=sys.stderr)
        return 1
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
