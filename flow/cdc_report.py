#!/usr/bin/env python3
"""Clock-domain crossings of the synthesized netlist with their routed delays"""

import argparse
import collections
import json
import re
import sys

# Delay added per LUT on a path through logic, an upper figure for speed grade 8
LUT_DELAY_NS = 0.4

COMBINATIONAL = {
    "LUT4": (["A", "B", "C", "D"], ["Z"]),
    "CCU2C": (["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"], ["S0", "S1", "COUT"]),
    "PFUMX": (["ALUT", "BLUT", "C0"], ["Z"]),
    "L6MUX21": (["D0", "D1", "SD"], ["Z"]),
    "DELAYG": (["A"], ["Z"]),
}


def read_clocks(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ', line)
            if match:
                clocks[match.group(1)] = float(match.group(2))
    return clocks


def width(cell, name):
    value = str(cell.get("parameters", {}).get(name, "18"))
    return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 8 else int(value)


def ebr_clock(cell, port):
    """Clock of a DP16KD data port; in 36-bit mode A writes and B reads both halves"""
    if port.startswith("DI") and width(cell, "DATA_WIDTH_A") == 36:
        return "CLKA"
    if port.startswith("DO") and width(cell, "DATA_WIDTH_B") == 36:
        return "CLKB"
    return "CLKA" if port[2] == "A" else "CLKB"


class Netlist:
    def __init__(self, path, clocks):
        with open(path) as handle:
            design = json.load(handle)
        tops = [module for module in design["modules"].values()
                if int(str(module.get("attributes", {}).get("top", "0")), 2)]
        if len(tops) != 1:
            raise SystemExit(f"cdc: {path} has {len(tops)} top modules")
        top = tops[0]
        self.cells = top["cells"]
        self.names = collections.defaultdict(list)
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                self.names[bit].append(name)
        self.ports = {}
        self.outputs = collections.defaultdict(list)
        for name, port in top["ports"].items():
            for bit in port["bits"]:
                if port["direction"] != "output":
                    self.ports[bit] = name
                else:
                    self.outputs[bit].append(name)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                for bit in cell["connections"][port]:
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.clock_of_bit = {}
        for bit, names in self.names.items():
            for name in names:
                short = name.split(".")[-1]
                if name in clocks or short in clocks and name == short:
                    self.clock_of_bit[bit] = name
        self.memo = {}

    def bit(self, cell, port, index=0):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[index] if index < len(bits) else None

    def domain(self, cell, port):
        bit = self.bit(cell, port)
        if bit is None or isinstance(bit, str):
            return None
        return self.clock_of_bit.get(bit, f"unnamed clock {self.names.get(bit, ['?'])[0]}")

    def sources(self, bit, depth=0):
        """Sequential sources of a bit: (domain, cell, kind, luts, nets)"""
        if isinstance(bit, str):
            return set()
        if bit in self.memo:
            return self.memo[bit]
        if depth > 64:
            return {("unknown", "deep logic", "logic", depth, ())}
        self.memo[bit] = set()
        found = set()
        if bit in self.ports:
            found.add(("async", f"port {self.ports[bit]}", "port", 0, ()))
        elif bit in self.driver:
            cell, port = self.driver[bit]
            kind = self.cells[cell]["type"]
            if kind == "TRELLIS_FF":
                found.add((self.domain(cell, "CLK"), cell, "register", 0, ()))
            elif kind == "DP16KD":
                found.add((self.domain(cell, ebr_clock(self.cells[cell], port)), cell, "register", 0, ()))
            elif kind == "TRELLIS_DPR16X4":
                found.add((self.domain(cell, "WCK"), cell, "memory", 0, ()))
                for index, address in enumerate(self.cells[cell]["connections"]["RAD"]):
                    for source in self.sources(address, depth + 1):
                        found.add(source[:3] + (source[3] + 1, source[4] + (cell,)))
            elif kind in ("IDDRX1F",):
                found.add((self.domain(cell, "SCLK"), cell, "register", 0, ()))
            elif kind == "EHXPLLL":
                found.add(("async", f"{cell}.{port}", "port", 0, ()))
            elif kind == "TRELLIS_IO":
                found.add(("async", f"pad {cell}", "port", 0, ()))
            elif kind in COMBINATIONAL:
                inputs, _ = COMBINATIONAL[kind]
                for name in inputs:
                    for input_bit in self.cells[cell]["connections"].get(name, []):
                        for source in self.sources(input_bit, depth + 1):
                            luts = source[3] + (1 if kind != "DELAYG" else 0)
                            found.add(source[:3] + (luts, source[4] + (cell,)))
            else:
                found.add(("unknown", f"{cell} ({kind})", "logic", 0, ()))
        self.memo[bit] = found
        return found


# Clock and clocked inputs of the other sequential cells
MEMORY_INPUTS = {
    "TRELLIS_DPR16X4": [("WCK", r"DI|WAD|WRE")],
    "DP16KD": [("CLKA", r"(DIA|ADA|CSA)\d+|CEA|OCEA|WEA"), ("CLKB", r"(DIB|ADB|CSB)\d+|CEB|OCEB|WEB")],
    "ODDRX1F": [("SCLK", r"D0|D1")],
}


def check_memory_inputs(netlist, name, cell, clocks, crossings):
    """Clocked inputs of RAMs and DDR cells must come from their own domain"""
    for clock, pattern in MEMORY_INPUTS[cell["type"]]:
        for port, bits in cell["connections"].items():
            if not re.fullmatch(pattern, port):
                continue
            port_clock = ebr_clock(cell, port) if cell["type"] == "DP16KD" and port.startswith("DI") else clock
            domain = netlist.domain(name, port_clock)
            for bit in bits:
                for source_domain, source, kind, luts, chain in netlist.sources(bit):
                    if source_domain in (domain, None):
                        continue
                    memory = kind == "memory"
                    crossings.append({
                        "from": source_domain, "to": domain, "source": source, "sink": name,
                        "port": port, "rule": "FIFO memory" if memory else "UNSYNCHRONIZED",
                        "luts": luts, "delay": None,
                        "bound": 1000.0 / clocks.get(domain, 1000.0), "ok": memory,
                        "why": "" if memory else "a RAM or DDR input taken straight from another domain"})


def local_enable(netlist, cell, domain):
    """A capture flop whose enable comes only from its own domain holds a settled word"""
    bits = netlist.cells[cell]["connections"].get("CE", [])
    if not bits or isinstance(bits[0], str):
        return False
    sources = netlist.sources(bits[0])
    return bool(sources) and all(source[0] == domain for source in sources)


def load_delays(path):
    with open(path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        raise SystemExit(f"cdc: {path} has no detailed_net_timings, run nextpnr with --detailed-timing-report")
    delays = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            key = (net["driver"], endpoint["cell"])
            delays[key] = max(delays.get(key, 0.0), max(endpoint["delay"]))
    return delays, report.get("critical_paths", [])


def path_delay(delays, source, chain, sink):
    hops = [source] + list(chain) + [sink]
    total = 0.0
    for start, end in zip(hops, hops[1:]):
        if (start, end) not in delays:
            return None
        total += delays[(start, end)]
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized JSON")
    parser.add_argument("--report", required=True, help="routed nextpnr report with detailed net timings")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--list", help="write every crossing to this file")
    args = parser.parse_args()

    clocks = read_clocks(args.lpf)
    print(f"cdc: {len(clocks)} clocks in {args.lpf}")
    netlist = Netlist(args.netlist, clocks)
    delays, critical = load_delays(args.report)
    print(f"cdc: {len(netlist.cells)} cells, {len(delays)} routed connections")

    crossings = []
    errors = []
    for name, cell in sorted(netlist.cells.items()):
        # A block RAM written on one clock and read on the other is a FIFO store
        if cell["type"] == "DP16KD":
            write_domain, read_domain = netlist.domain(name, "CLKA"), netlist.domain(name, "CLKB")
            if write_domain and read_domain and write_domain != read_domain:
                crossings.append({
                    "from": write_domain, "to": read_domain, "source": name, "sink": name,
                    "port": "DO", "rule": "FIFO memory", "luts": 0, "delay": None,
                    "bound": 1000.0 / max(clocks.get(write_domain, 1.0), clocks.get(read_domain, 1.0)),
                    "ok": True, "why": ""})
        if cell["type"] in MEMORY_INPUTS:
            check_memory_inputs(netlist, name, cell, clocks, crossings)
            continue
        if cell["type"] != "TRELLIS_FF":
            continue
        attributes = cell.get("attributes", {})
        interface = "syn_useioff" in attributes
        domain = netlist.domain(name, "CLK")
        q_names = [alias for bit in cell["connections"]["Q"] for alias in netlist.names.get(bit, [])]
        asynchronous = cell.get("parameters", {}).get("SRMODE") == "ASYNC"
        for port in ("DI", "M", "CE", "LSR"):
            for bit in cell["connections"].get(port, []):
                for source_domain, source, kind, luts, chain in netlist.sources(bit):
                    if source_domain == domain or source_domain is None:
                        continue
                    if kind == "port" and interface:
                        continue
                    if port == "LSR" and asynchronous:
                        rule, ok, why = "asynchronous reset", True, ""
                    elif any(alias.endswith("_cdc_meta") for alias in q_names):
                        rule = "synchronizer"
                        ok = luts == 0 and port in ("DI", "M")
                        why = "" if ok else "logic or enable ahead of the first synchronizer flop"
                    elif any(alias.endswith("_cdc_data") for alias in q_names):
                        rule, ok, why = "held data", True, ""
                    elif kind == "memory":
                        rule, ok, why = "FIFO memory", True, ""
                    elif port == "DI" and luts == 0 and local_enable(netlist, name, domain):
                        rule, ok, why = "held data", True, ""
                    else:
                        rule, ok, why = "UNSYNCHRONIZED", False, "no synchronizer at the capture flop"
                    if source_domain in ("async", "unknown") or str(source_domain).startswith("unnamed"):
                        bound = 1000.0 / clocks.get(domain, 1000.0)
                        if source_domain != "async":
                            ok, why = False, f"source clock not known ({source_domain})"
                    else:
                        bound = 1000.0 / max(clocks.get(source_domain, 1.0), clocks.get(domain, 1.0))
                    delay = None
                    if kind not in ("port", "memory"):
                        delay = path_delay(delays, source, chain, name)
                        if delay is not None:
                            delay += LUT_DELAY_NS * luts
                    crossings.append({
                        "from": source_domain, "to": domain, "source": source, "sink": name,
                        "port": port, "rule": rule, "luts": luts, "delay": delay, "bound": bound,
                        "ok": ok, "why": why})

    # A first synchronizer flop that takes a crossing may feed only its second flop
    crossed = {crossing["sink"] for crossing in crossings}
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "TRELLIS_FF" or name not in crossed:
            continue
        q_bits = cell["connections"]["Q"]
        if not any(alias.endswith("_cdc_meta") for bit in q_bits for alias in netlist.names.get(bit, [])):
            continue
        domain = netlist.domain(name, "CLK")
        sinks = [sink for bit in q_bits for sink in netlist.sinks.get(bit, [])]
        sinks += [("port", port) for bit in q_bits for port in netlist.outputs.get(bit, [])]
        good = len(sinks) == 1 and sinks[0][0] in netlist.cells \
            and netlist.cells[sinks[0][0]]["type"] == "TRELLIS_FF" \
            and sinks[0][1] in ("DI", "M") and netlist.domain(sinks[0][0], "CLK") == domain
        if not good:
            errors.append(f"{name}: a first synchronizer flop feeds {len(sinks)} input(s) "
                          f"({', '.join(f'{cell_name}.{port}' for cell_name, port in sinks[:3])}), "
                          f"not just its second flop")

    # Judge each crossing
    for crossing in crossings:
        # A reset net promoted to the global network has no routed figure in the
        # report. Its assertion is asynchronous and its release is synchronized.
        if crossing["ok"] and crossing["delay"] is None \
                and crossing["rule"] not in ("FIFO memory", "asynchronous reset") \
                and crossing["from"] != "async":
            crossing["ok"], crossing["why"] = False, "no routed delay found"
        if crossing["ok"] and crossing["delay"] is not None and crossing["delay"] > crossing["bound"]:
            crossing["ok"], crossing["why"] = False, f"routed delay above {crossing['bound']:.2f} ns"
        if not crossing["ok"]:
            errors.append(f"{crossing['source']} -> {crossing['sink']}.{crossing['port']} "
                          f"({crossing['from']} to {crossing['to']}): {crossing['why']}")

    # Summarize by clock pair and rule
    groups = collections.defaultdict(list)
    for crossing in crossings:
        groups[(crossing["from"], crossing["to"], crossing["rule"])].append(crossing)
    print(f"cdc: {'from':12s} {'to':12s} {'rule':20s} {'count':>5s} {'worst ns':>9s} {'bound ns':>9s}")
    for (source, sink, rule), members in sorted(groups.items(), key=lambda item: str(item[0])):
        timed = [member["delay"] for member in members if member["delay"] is not None]
        worst = f"{max(timed):9.2f}" if timed else f"{'untimed':>9s}"
        print(f"cdc: {str(source):12s} {str(sink):12s} {rule:20s} {len(members):5d} {worst} "
              f"{members[0]['bound']:9.2f}")

    # Show nextpnr's own worst path of each clock pair
    for path in critical:
        if path.get("from") != path.get("to"):
            total = sum(step.get("delay", 0.0) for step in path.get("path", []))
            print(f"cdc: nextpnr worst {path.get('from')} -> {path.get('to')}: {total:.2f} ns")

    if args.list:
        with open(args.list, "w") as handle:
            for crossing in crossings:
                delay = "untimed" if crossing["delay"] is None else f"{crossing['delay']:.2f}"
                handle.write(f"{crossing['from']}\t{crossing['to']}\t{crossing['rule']}\t{crossing['source']}\t"
                             f"{crossing['sink']}.{crossing['port']}\t{delay}\t{crossing['bound']:.2f}\t"
                             f"{'ok' if crossing['ok'] else crossing['why']}\n")

    for error in errors:
        print(f"cdc: ERROR {error}")
    print(f"cdc: {len(crossings)} crossing bits, {len(errors)} error(s)")
    if not crossings:
        print("cdc: ERROR no crossing found, which cannot be right for this design")
        return 1
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
