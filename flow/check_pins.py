#!/usr/bin/env python3
"""Pin and bank check of the LPF against the Trellis database"""

import argparse
import json
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# Planned banks of each port group, first match wins
BANK_PLAN = [
    (r"rgmii_.*|phy_.*", {3}),
    (r"sdram_dqm?\[\d+\]", {6, 7}),
    (r"sdram_.*", {4}),
    (r"usb_.*", {0, 1}),
    (r"clk_ref|reset_n", {6}),
    (r"led\[\d+\]", {0}),
]

BANK_VCCIO = {0: 3.3, 1: 3.3, 3: 2.5, 4: 3.3, 6: 3.3, 7: 3.3}

IO_TYPE_VOLTS = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}

# Clock pins and the site function each must sit on
CLOCK_SITES = {
    "clk_ref": r"LLC_GPLL0T_IN",
    "rgmii_rxc": r"PCLKT3_0",
    "usb_clk": r"PCLKT0_0",
}

# Clock frequencies in MHz, by port or net
CLOCK_FREQUENCIES = {
    "clk_ref": 25.0,
    "rgmii_rxc": 125.0,
    "usb_clk": 100.0,
    "clk_core": 50.0,
    "clk_mem125": 125.0,
    "clk_sdram": 125.0,
    "clk_txc": 125.0,
}

LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQUENCY = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;$')


def parse_lpf(path, errors):
    locates, io_types, frequencies = {}, {}, {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{number}"
            match = LOCATE.match(line)
            if match:
                port, site = match.groups()
                if port in locates:
                    errors.append(f"{where}: second LOCATE for {port}")
                locates[port] = site
                continue
            match = IOBUF.match(line)
            if match:
                port = match.group(1)
                settings = dict(item.split("=") for item in match.group(2).split())
                if "IO_TYPE" not in settings:
                    errors.append(f"{where}: IOBUF of {port} without IO_TYPE")
                elif port in io_types:
                    errors.append(f"{where}: second IO_TYPE for {port}")
                else:
                    io_types[port] = settings["IO_TYPE"]
                continue
            match = FREQUENCY.match(line)
            if match:
                frequencies[match.group(2)] = float(match.group(3))
                continue
            errors.append(f"{where}: line not understood: {line}")
    return locates, io_types, frequencies


def load_sites():
    with open(DATABASE) as handle:
        database = json.load(handle)
    metadata = {(item["row"], item["col"], item["pio"]): item for item in database["pio_metadata"]}
    sites = {}
    for pin, location in database["packages"][PACKAGE].items():
        item = metadata[(location["row"], location["col"], location["pio"])]
        sites[pin] = (item["bank"], item.get("function", ""))
    return sites


def top_ports(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        raise SystemExit(f"pins: {path} has {len(tops)} top modules")
    ports = []
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        if width == 1 and not port.get("upto") and "offset" not in port:
            ports.append(name)
        else:
            offset = port.get("offset", 0)
            ports.extend(f"{name}[{offset + index}]" for index in range(width))
    return ports


def read_plan(path):
    rows = {}
    row = re.compile(r"^(\S+)\s+([A-Z]+[0-9]+)\s+([0-9])\s+(LVCMOS[0-9]+)\b")
    with open(path) as handle:
        for line in handle:
            match = row.match(line)
            if match:
                port, ball, bank, io_type = match.groups()
                if port in rows and rows[port] != (ball, int(bank), io_type):
                    raise SystemExit(f"pins: {path} gives {port} twice, differently")
                rows[port] = (ball, int(bank), io_type)
    return rows


def planned_banks(port):
    for pattern, banks in BANK_PLAN:
        if re.fullmatch(pattern, port):
            return banks
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("--plan", help="pin plan document whose tables the LPF must match")
    parser.add_argument("--netlist", help="synthesized JSON whose top ports must all be constrained")
    args = parser.parse_args()

    errors = []
    print(f"pins: reading {args.lpf}")
    locates, io_types, frequencies = parse_lpf(args.lpf, errors)
    sites = load_sites()
    print(f"pins: {len(locates)} LOCATE, {len(io_types)} IO_TYPE, {len(frequencies)} FREQUENCY, "
          f"{len(sites)} sites in {PACKAGE}")

    # Check each site and bank
    used = {}
    bank_types = {}
    for port, site in sorted(locates.items()):
        if site not in sites:
            errors.append(f"{port}: site {site} is not a pin of {PACKAGE}")
            continue
        if site in used:
            errors.append(f"{port}: site {site} already taken by {used[site]}")
        used[site] = port
        bank, function = sites[site]
        banks = planned_banks(port)
        if banks is None:
            errors.append(f"{port}: no bank is planned for this port")
        elif bank not in banks:
            errors.append(f"{port}: site {site} is in bank {bank}, planned {sorted(banks)}")
        if bank not in BANK_VCCIO:
            errors.append(f"{port}: bank {bank} is not a user bank of this board")
        if port in CLOCK_SITES and not re.fullmatch(CLOCK_SITES[port], function):
            errors.append(f"{port}: site {site} is '{function or 'plain I/O'}', needs {CLOCK_SITES[port]}")

        # Check the I/O standard against the bank supply
        io_type = io_types.get(port)
        if io_type is None:
            errors.append(f"{port}: LOCATE without IO_TYPE")
        elif io_type not in IO_TYPE_VOLTS:
            errors.append(f"{port}: unknown IO_TYPE {io_type}")
        elif bank in BANK_VCCIO and IO_TYPE_VOLTS[io_type] != BANK_VCCIO[bank]:
            errors.append(f"{port}: {io_type} on bank {bank} at {BANK_VCCIO[bank]} V")
        bank_types.setdefault(bank, set()).add(io_type)

    for port in sorted(set(io_types) - set(locates)):
        errors.append(f"{port}: IO_TYPE without LOCATE")
    for bank, types in sorted(bank_types.items()):
        print(f"pins: bank {bank}: {sum(1 for s in used if sites[s][0] == bank)} pins, {', '.join(sorted(t or '?' for t in types))}")

    # Check clock constraints
    for clock, mhz in sorted(CLOCK_FREQUENCIES.items()):
        if clock not in frequencies:
            errors.append(f"{clock}: no FREQUENCY")
        elif frequencies[clock] != mhz:
            errors.append(f"{clock}: FREQUENCY {frequencies[clock]} MHz, needs {mhz} MHz")

    # Compare with the board plan
    if args.plan:
        plan = read_plan(args.plan)
        print(f"pins: {len(plan)} ports in the plan {args.plan}")
        if not plan:
            errors.append(f"{args.plan}: no pin table found")
        for port, (ball, bank, io_type) in sorted(plan.items()):
            if locates.get(port) != ball:
                errors.append(f"{port}: LPF site {locates.get(port)}, plan {ball}")
            if io_types.get(port) != io_type:
                errors.append(f"{port}: LPF IO_TYPE {io_types.get(port)}, plan {io_type}")
            if ball in sites and sites[ball][0] != bank:
                errors.append(f"{port}: plan puts ball {ball} in bank {bank}, the package in bank {sites[ball][0]}")
        for port in sorted(set(locates) - set(plan)):
            errors.append(f"{port}: in the LPF, not in the plan")

    # Compare with the ports of the synthesized top
    if args.netlist:
        ports = top_ports(args.netlist)
        print(f"pins: {len(ports)} top-level port bits in {args.netlist}")
        for port in ports:
            if port not in locates:
                errors.append(f"{port}: top-level port without LOCATE")
            if port not in io_types:
                errors.append(f"{port}: top-level port without IO_TYPE")
        for port in sorted(set(locates) - set(ports)):
            errors.append(f"{port}: constrained, but not a port of the top level")

    for error in errors:
        print(f"pins: ERROR {error}")
    print(f"pins: {len(errors)} error(s)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
