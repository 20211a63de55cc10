#!/usr/bin/env python3
"""Picture of the placed design, one colour per top-level unit"""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

SCALE = 5
COLUMNS = 127
ROWS = 96
BACKGROUND = (245, 245, 245)
EBR_SITE = (215, 215, 215)
PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207),
    (0, 0, 128), (128, 0, 0), (0, 100, 0), (255, 215, 0),
]

# Five-by-seven glyphs for the legend
GLYPHS = {
    "a": "01110 00001 01111 10001 01111", "b": "10000 11110 10001 10001 11110",
    "c": "01111 10000 10000 10000 01111", "d": "00001 01111 10001 10001 01111",
    "e": "01110 10001 11111 10000 01111", "f": "00110 01000 11100 01000 01000",
    "g": "01111 10001 01111 00001 01110", "h": "10000 11110 10001 10001 10001",
    "i": "00100 00000 00100 00100 00100", "k": "10000 10010 11100 10010 10001",
    "l": "01100 00100 00100 00100 01110", "m": "11010 10101 10101 10101 10101",
    "n": "11110 10001 10001 10001 10001", "o": "01110 10001 10001 10001 01110",
    "p": "11110 10001 11110 10000 10000", "r": "10110 11000 10000 10000 10000",
    "s": "01111 10000 01110 00001 11110", "t": "01000 11100 01000 01000 00110",
    "u": "10001 10001 10001 10011 01101", "w": "10001 10101 10101 10101 01010",
    "x": "10001 01010 00100 01010 10001", "y": "10001 01111 00001 00001 01110",
    "_": "00000 00000 00000 00000 11111", "0": "01110 10011 10101 11001 01110",
    "1": "00100 01100 00100 00100 01110", "2": "11110 00001 01110 10000 11111",
    "3": "11110 00001 00110 00001 11110", "4": "10010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 11110", "6": "01110 10000 11110 10001 01110",
    "7": "11111 00001 00010 00100 00100", "8": "01110 10001 01110 10001 01110",
    "9": "01110 10001 01111 00001 01110", " ": "00000 00000 00000 00000 00000",
}


# Units by source file, for cells that synthesis named after a top-level net
FILE_UNITS = [
    (r"dfl_(lane|encoder|packer)", "u_engine"),
    (r"dfl_(engine|sched|reasm)", "u_engine"),
    (r"dfl_(mac|rgmii|ring|crc32|mdio)", "u_mac"),
    (r"dfl_(sdram|spool)", "u_sdram"),
    (r"dfl_trace", "u_trace"),
    (r"dfl_(usb|regbus)", "u_usb"),
    (r"dfl_(reset|clock|pll|top)", "clocks and resets"),
]


def unit_of(name, cell):
    lane = re.match(r"u_engine\.g_lane\[(\d+)\]\.", name)
    if lane:
        return f"lane {lane.group(1)}"
    if name.startswith("u_") and "." in name:
        unit = name.split(".", 1)[0]
        if re.fullmatch(r"u_(reset|ticks|pll|\w+_watchdog|\w+_reset)", unit):
            return "clocks and resets"
        return unit
    source = cell.get("attributes", {}).get("src", "")
    for pattern, unit in FILE_UNITS:
        if re.search(pattern, source):
            return unit
    return "other"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(pixels, x, y, text, colour):
    for character in text.lower():
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for dy, row in enumerate(rows):
            for dx, bit in enumerate(row):
                if bit == "1" and 0 <= y + dy < len(pixels) and 0 <= x + dx < len(pixels[0]):
                    pixels[y + dy][x + dx] = colour
        x += 6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    modules = list(design["modules"].values())
    if not modules:
        print("plot: no module in the routed netlist", file=sys.stderr)
        return 1

    # Collect each placed cell by tile and unit
    placed = []
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), unit_of(name, cell), cell["type"]))
    if not placed:
        print("plot: no placed cell found (NEXTPNR_BEL missing)", file=sys.stderr)
        return 1
    counts = collections.Counter(unit for _, _, unit, _ in placed)
    units = [unit for unit, _ in counts.most_common()]
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    print(f"plot: {len(placed)} placed cells in {len(units)} units")

    legend_width = 150
    width = COLUMNS * SCALE + legend_width
    height = max(ROWS * SCALE, 12 * len(units) + 20)
    pixels = [[BACKGROUND] * width for _ in range(height)]

    # Mark the block RAM sites, then every placed cell
    for x, y, _, kind in placed:
        if kind == "DP16KD":
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[y * SCALE + dy][x * SCALE + dx] = EBR_SITE
    for x, y, unit, kind in placed:
        size = SCALE if kind == "DP16KD" else SCALE - 1
        for dy in range(size):
            for dx in range(size):
                pixels[y * SCALE + dy][x * SCALE + dx] = colours[unit]

    # Add the legend
    left = COLUMNS * SCALE + 8
    for index, unit in enumerate(units):
        top = 10 + 12 * index
        for dy in range(7):
            for dx in range(7):
                pixels[top + dy][left + dx] = colours[unit]
        draw_text(pixels, left + 10, top + 1, f"{unit} {counts[unit]}", (0, 0, 0))

    write_png(args.png, width, height, pixels)
    print(f"plot: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
