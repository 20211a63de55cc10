#!/usr/bin/env python3
"""Clock-domain crossings of the synthesized netlist with their routed delays"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

# Delay added per LUT on a path through logic, an upper figure for speed grade 8
LUT_DELAY_NS = 0.4

COMBINATIONAL = {
    "LUT4": (["A", "B", "C", "D"], ["Z"]),
    "CCU2C": (["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"], ["S0", "S1", "COUT"]),
    "PFUMX": (["ALUT", "BLUT", "C0"], ["Z"]),
    "L6MUX21": (["D0", "D1", "SD"], ["Z"]),
    "DELAYG": (["A"], ["Z"]),
    "DELAYF": (["A"], ["Z"]),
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
            elif kind == "EHXPLLL" or (kind == "DELAYF" and port == "CFLAG"):
                found.add(("async", f"{cell}.{port}", "port", 0, ()))
            elif kind == "TRELLIS_IO":
                found.add(("async", f"pad {cell}", "port", 0, ()))
            elif kind in COMBINATIONAL:
                inputs, _ = COMBINATIONAL[kind]
                for name in inputs:
                    for input_bit in self.cells[cell]["connections"].get(name, []):
                        for source in self.sources(input_bit, depth + 1):
                            luts = source[3] + (1 if kind not in ("DELAYG", "DELAYF") else 0)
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


def check_memory_inputs(netlist, name, cell, clocks, delays, crossings, carries):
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
                        "kind": kind, "luts": luts, "delay": path_delay(delays, source, chain, name, carries=carries),
                        "bound": 1000.0 / clocks.get(domain, 1000.0), "ok": memory,
                        "why": "" if memory else "a RAM or DDR input taken straight from another domain"})


def local_enable(netlist, cell, domain):
    """A capture flop whose enable comes only from its own domain holds a settled word"""
    bits = netlist.cells[cell]["connections"].get("CE", [])
    if not bits or isinstance(bits[0], str):
        return False
    sources = netlist.sources(bits[0])
    return bool(sources) and all(source[0] == domain for source in sources)


def dump_route_delays(path):
    """Runs inside nextpnr, which has loaded the routed design as ctx"""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from io_timing import listed
    rows = []
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.type == "DCCA":
            continue
        for user in listed(net.users):
            rows.append([driver.name, user.cell.name, ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))])
    with open(path, "w") as handle:
        json.dump(rows, handle)


def route_delays(routed):
    """Routed delay of every connection, read by loading the routed design into nextpnr"""
    if not os.path.exists(routed):
        raise SystemExit(f"cdc: FAIL, no routed design at {routed}")
    with tempfile.TemporaryDirectory() as scratch:
        dump = os.path.join(scratch, "delays.json")
        print(f"cdc: loading {routed} into nextpnr", flush=True)
        run = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", routed,
                              "--run", os.path.abspath(__file__), "-q"],
                             env=dict(os.environ, CDC_ROUTE_DELAYS=dump), capture_output=True, text=True)
        if run.returncode or not os.path.exists(dump):
            raise SystemExit(f"cdc: FAIL, nextpnr could not read {routed}: {run.stderr.strip()[-300:]}")
        with open(dump) as handle:
            rows = json.load(handle)
    delays = {}
    for driver, user, delay in rows:
        delays[(driver, user)] = max(delays.get((driver, user), 0.0), delay)
    return delays


def load_delays(path):
    with open(path) as handle:
        report = json.load(handle)
    for section in ("detailed_net_timings", "critical_paths"):
        if section not in report:
            raise SystemExit(f"cdc: FAIL, {path} has no {section}, run nextpnr with --detailed-timing-report")
    delays = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            key = (net["driver"], endpoint["cell"])
            delays[key] = max(delays.get(key, 0.0), max(endpoint["delay"]))
    return delays, report.get("critical_paths", [])


# Names that nextpnr gives the parts of a packed cell
PACKED_SUFFIXES = ["", "$CCU2_COMB0", "$CCU2_COMB1"] + [f"$DPRAM_COMB{index}" for index in range(4)]


def hop_delay(delays, start, end):
    found = [delays[(start + first, end + second)] for first in PACKED_SUFFIXES for second in PACKED_SUFFIXES
             if (start + first, end + second) in delays]
    return max(found) if found else None


def carry_users(delays):
    """Carry cells that nextpnr made when it split a chain, by the cell that drives them"""
    users = collections.defaultdict(list)
    for (driver, user), delay in delays.items():
        if user.startswith("$nextpnr_CCU2C"):
            users[driver].append((user.split("$CCU2_COMB")[0], delay))
    return users


def path_delay(delays, source, chain, sink, in_io=False, carries=None):
    hops = [source] + list(chain) + [sink]
    total = 0.0
    renamed = None
    for start, end in zip(hops, hops[1:]):
        start = renamed or start
        renamed = None
        delay = hop_delay(delays, start, end)

        # nextpnr splits long carry chains into cells of its own, so a carry
        # cell of the netlist can be reached under a new name
        if delay is None and carries:
            found = [entry for suffix in PACKED_SUFFIXES for entry in carries.get(start + suffix, [])]
            if found:
                renamed, delay = max(found, key=lambda entry: entry[1])

        # A flop packed into its I/O cell is named after the pad in the routed design
        if delay is None and in_io and end == sink:
            found = [value for (driver, user), value in delays.items()
                     if driver.startswith(start) and user.endswith("$IOL")]
            delay = max(found) if found else None
        if delay is None:
            return None
        total += delay
    return total


# Crossing classes: what holds the crossing safe and what bounds its routed delay
CLASSES = {
    "synchronizer": "routed delay below one period of the receiving clock",
    "Gray pointer": "skew between the bits of one pointer below one period of the receiving clock",
    "handshake data": "routed delay below one period of the receiving clock, the data held until taken",
    "held data": "routed delay below one period of the receiving clock, the data held until taken",
    "FIFO memory": "routed delay from the RAM below two periods of the receiving clock",
    "block RAM FIFO": "inside the block RAM, bounded by the write pointer of the same FIFO",
    "pin synchronizer": "none, the source has no clock",
    "asynchronous reset": "none for the assertion, the release is synchronized in the receiving domain",
}


def register(name):
    """Register of a flop cell, without the bit and the names that synthesis adds"""
    return re.sub(r"(_TRELLIS_FF_Q(_\d+)?|\[\d+\])+$", "", name)


def classify(crossing, q_names, netlist, clocks):
    """Class of one crossing bit, or a reason why it has none"""
    source, port, kind, luts = crossing["source"], crossing["port"], crossing["kind"], crossing["luts"]
    if port == "LSR" and crossing["asynchronous"]:
        return "asynchronous reset", ""
    if any(alias.endswith("_cdc_meta") for alias in q_names):
        if luts or port not in ("DI", "M"):
            return None, "logic or enable ahead of the first synchronizer flop"
        if kind == "port":
            return "pin synchronizer", ""
        if re.search(r"(^|\.)src_gray", source):
            return "Gray pointer", ""
        return "synchronizer", ""
    if any(alias.endswith("_cdc_data") for alias in q_names):
        return "handshake data", ""
    if kind == "memory":
        return "FIFO memory", ""
    if port == "DI" and luts == 0 and local_enable(netlist, crossing["sink"], crossing["to"]):
        return "held data", ""
    return None, "no synchronizer at the capture flop"


def flop_crossings(netlist, clocks, name, cell):
    """Each crossing bit into one flop, with its class, the reason for none and the LUT chain"""
    interface = "syn_useioff" in cell.get("attributes", {})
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
                crossing = {"from": source_domain, "to": domain, "source": source, "sink": name,
                            "port": port, "kind": kind, "luts": luts, "asynchronous": asynchronous,
                            "delay": None, "bound": 1000.0 / clocks.get(domain, 1000.0)}
                rule, why = classify(crossing, q_names, netlist, clocks)
                yield crossing, rule, why, chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized JSON")
    parser.add_argument("--report", required=True, help="routed nextpnr report with detailed net timings")
    parser.add_argument("--routed", required=True, help="routed nextpnr JSON of the same design")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--list", help="write every crossing to this file")
    args = parser.parse_args()

    clocks = read_clocks(args.lpf)
    print(f"cdc: {len(clocks)} clocks in {args.lpf}")
    netlist = Netlist(args.netlist, clocks)
    delays, critical = load_delays(args.report)
    reported = len(delays)

    # The report leaves out nets that no timed path uses, such as LUT RAM
    # outputs, so every routed connection is read from the routed design too
    for key, delay in route_delays(args.routed).items():
        delays[key] = max(delays.get(key, 0.0), delay)
    print(f"cdc: {len(netlist.cells)} cells, {reported} connections in the report, "
          f"{len(delays)} in the routed design")

    carries = carry_users(delays)
    crossings = []
    errors = []
    for name, cell in sorted(netlist.cells.items()):
        # A block RAM written on one clock and read on the other is a FIFO store
        if cell["type"] == "DP16KD":
            write_domain, read_domain = netlist.domain(name, "CLKA"), netlist.domain(name, "CLKB")
            if write_domain and read_domain and write_domain != read_domain:
                crossings.append({
                    "from": write_domain, "to": read_domain, "source": name, "sink": name,
                    "port": "DO", "rule": "block RAM FIFO", "kind": "memory", "luts": 0, "delay": None,
                    "bound": 1000.0 / clocks.get(read_domain, 1000.0), "ok": True, "why": ""})
        if cell["type"] in MEMORY_INPUTS:
            check_memory_inputs(netlist, name, cell, clocks, delays, crossings, carries)
            continue
        if cell["type"] != "TRELLIS_FF":
            continue
        interface = "syn_useioff" in cell.get("attributes", {})
        for crossing, rule, why, chain in flop_crossings(netlist, clocks, name, cell):
            source_domain = crossing["from"]

            # A FIFO word is written two receiving cycles or more before
            # the synchronized write pointer lets the reader see it
            if rule == "FIFO memory":
                crossing["bound"] *= 2
            crossing.update({"rule": rule or "UNSYNCHRONIZED", "ok": rule is not None, "why": why})
            if source_domain == "unknown" or str(source_domain).startswith("unnamed"):
                crossing["ok"], crossing["why"] = False, f"source clock not known ({source_domain})"
            if crossing["kind"] != "port":
                delay = path_delay(delays, crossing["source"], chain, name, interface, carries)
                if delay is not None:
                    crossing["delay"] = delay + LUT_DELAY_NS * crossing["luts"]
            crossings.append(crossing)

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

    # Bound each crossing by its routed delay, and each Gray pointer by the
    # skew between its bits
    timed = ("synchronizer", "Gray pointer", "handshake data", "held data", "FIFO memory")
    for crossing in crossings:
        if crossing["ok"] and crossing["rule"] in timed and crossing["from"] != "async" \
                and crossing["delay"] is None:
            crossing["ok"], crossing["why"] = False, "no routed delay found"
        if crossing["ok"] and crossing["rule"] in timed and crossing["rule"] != "Gray pointer" \
                and crossing["delay"] is not None and crossing["delay"] > crossing["bound"]:
            crossing["ok"], crossing["why"] = False, f"routed delay above {crossing['bound']:.2f} ns"

    groups = collections.defaultdict(list)
    for crossing in crossings:
        groups[(crossing["from"], crossing["to"], crossing["rule"], register(crossing["sink"]))].append(crossing)
    pointers = collections.defaultdict(list)
    for (source, sink, rule, place), members in groups.items():
        if rule != "Gray pointer" or any(member["delay"] is None for member in members):
            continue
        skew = max(member["delay"] for member in members) - min(member["delay"] for member in members)
        for member in members:
            member["skew"] = skew
            if member["ok"] and skew > member["bound"]:
                member["ok"], member["why"] = False, f"pointer skew {skew:.2f} ns above {member['bound']:.2f} ns"
        pointers[(source, sink)].append(place)

    # A block RAM FIFO needs a write pointer of the same FIFO that crosses the same way
    for crossing in crossings:
        if crossing["rule"] != "block RAM FIFO":
            continue
        prefix = crossing["sink"]
        while "." in prefix and not any(place.startswith(prefix + ".")
                                        for place in pointers[(crossing["from"], crossing["to"])]):
            prefix = prefix.rsplit(".", 1)[0]
        if "." not in prefix:
            crossing["ok"], crossing["why"] = False, "no Gray pointer of the same FIFO found"
        else:
            crossing["pointer"] = prefix

    for crossing in crossings:
        if not crossing["ok"]:
            errors.append(f"{crossing['source']} -> {crossing['sink']}.{crossing['port']} "
                          f"({crossing['from']} to {crossing['to']}): {crossing['why']}")

    # One line for each crossing: clocks, class, receiving instance, bits, figure and bound
    print(f"cdc: {'from':10s} {'to':10s} {'class':18s} {'bits':>4s} {'figure ns':>10s} {'bound ns':>9s}  "
          f"{'verdict':7s} register")
    for (source, sink, rule, place), members in sorted(groups.items(), key=lambda item: str(item[0])):
        delays_found = [member["delay"] for member in members if member["delay"] is not None]
        if rule == "Gray pointer" and "skew" in members[0]:
            figure = f"{members[0]['skew']:6.2f} skew"
        elif rule in timed and delays_found:
            figure = f"{max(delays_found):10.2f}"
        else:
            figure = f"{'untimed':>10s}"
        bound = f"{members[0]['bound']:9.2f}" if rule in timed else f"{'none':>9s}"
        verdict = "ok" if all(member["ok"] for member in members) else "ERROR"
        print(f"cdc: {str(source):10s} {str(sink):10s} {rule:18s} {len(members):4d} {figure} {bound}  "
              f"{verdict:7s} {place}")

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


if "ctx" in globals():
    dump_route_delays(os.environ["CDC_ROUTE_DELAYS"])
elif __name__ == "__main__":
    sys.exit(main())
