#!/usr/bin/env python3
"""Encoder smoke test against dflc and zlib"""

import argparse
import pathlib
import subprocess
import sys
import zlib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

CASES = [
    ("edge_block_1.bin", 1),
    ("edge_block_2.bin", 2),
    ("ci_text_100.bin", 100),
    ("ci_random_300.bin", 300),
    ("ci_records_1k.bin", 1024),
    ("ci_repeat_2k.bin", 2000),
    ("ci_mix_4k.bin", 1500),
    ("edge_length.bin", 4096),
    ("edge_overlap.bin", 4096),
    ("edge_block_end.bin", 1000),
    ("edge_distance.bin", 8192),
    ("edge_block_64k.bin", 65536),
]

LONG_CASES = [
    ("rate_text.bin", 65536),
    ("rate_random.bin", 65536),
    ("rate_zero.bin", 65536),
]

# Token stall and output stall in percent
STALLS = [(0, 0), (30, 0), (0, 60), (40, 40)]

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43,
               51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257,
                 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145]
DISTANCE_EXTRA = [0, 0, 0, 0] + [n // 2 for n in range(2, 24)]


class Bits:
    """LSB-first bit writer, kept apart from the C++ model on purpose"""

    def __init__(self):
        self.value = 0
        self.count = 0

    def put(self, value, count):
        self.value |= value << self.count
        self.count += count

    def code(self, value, count):
        self.put(int(format(value, f"0{count}b")[::-1], 2), count)

    def symbol(self, value):
        if value < 144:
            self.code(0x30 + value, 8)
        elif value < 256:
            self.code(0x190 + value - 144, 9)
        elif value < 280:
            self.code(value - 256, 7)
        else:
            self.code(0xC0 + value - 280, 8)

    def data(self):
        size = (self.count + 7) // 8
        return self.value.to_bytes(size, "little")


def encode(tokens):
    bits = Bits()
    bits.put(0b011, 3)
    for token in tokens:
        if token[0] == "L":
            bits.symbol(token[1])
        elif token[0] == "M":
            length, distance = token[1], token[2]
            code = max(i for i, base in enumerate(LENGTH_BASE) if base <= length)
            bits.symbol(257 + code)
            bits.put(length - LENGTH_BASE[code], LENGTH_EXTRA[code])
            code = max(i for i, base in enumerate(DISTANCE_BASE) if base <= distance)
            bits.code(code, 5)
            bits.put(distance - DISTANCE_BASE[code], DISTANCE_EXTRA[code])
        else:
            bits.symbol(256)
    return bits.data()


def expand(tokens):
    out = bytearray()
    for token in tokens:
        if token[0] == "L":
            out.append(token[1])
        elif token[0] == "M":
            for _ in range(token[1]):
                out.append(out[-token[2]])
    return bytes(out)


def words_text(streams):
    lines = []
    for stream in streams:
        for start in range(0, len(stream), 8):
            chunk = stream[start:start + 8]
            lines.append(f"W {int.from_bytes(chunk, 'little'):016x} {len(chunk)}")
        lines.append(f"T {len(stream)}")
    return "\n".join(lines) + "\n"


def synthetic_blocks():
    """Blocks that reach every length code, every distance code and 8,191"""
    blocks = []
    head = [("L", value) for value in range(256)] * 32
    body = []
    for length in range(3, 259):
        body.append(("M", length, 1 + (length * 37) % 8191))
    for code, base in enumerate(DISTANCE_BASE):
        top = base + (1 << DISTANCE_EXTRA[code]) - 1
        for distance in sorted({base, top, (base + top) // 2}):
            body.append(("M", 258 - code, min(distance, 8191)))
    body.append(("M", 3, 8191))
    blocks.append(head + body + [("E",)])
    blocks.append([("E",)])
    blocks.append([("L", 143), ("L", 144), ("L", 255), ("L", 0), ("E",)])
    blocks.append([("L", 7), ("M", 258, 1), ("M", 258, 1), ("E",)])
    return blocks


def parse_tokens(text):
    blocks, block = [], []
    for line in text.splitlines():
        fields = line.split()
        if fields[0] == "L":
            block.append(("L", int(fields[1], 16)))
        elif fields[0] == "M":
            block.append(("M", int(fields[1]), int(fields[2])))
        elif fields[0] == "E":
            block.append(("E",))
            blocks.append(block)
            block = []
        else:
            raise SystemExit(f"encoder smoke: unparsed token line '{line}'")
    return blocks


def token_text(blocks):
    lines = []
    for block in blocks:
        for token in block:
            if token[0] == "L":
                lines.append(f"L {token[1]:02x}")
            elif token[0] == "M":
                lines.append(f"M {token[1]} {token[2]}")
            else:
                lines.append("E")
    return "\n".join(lines) + "\n"


def streams_from_words(text):
    streams, current = [], bytearray()
    for line in text.splitlines():
        fields = line.split()
        if fields[0] == "W":
            count = int(fields[2])
            current += int(fields[1], 16).to_bytes(8, "little")[:count]
        elif fields[0] == "T":
            if int(fields[1]) != len(current):
                raise ValueError(f"total {fields[1]} but {len(current)} bytes")
            streams.append(bytes(current))
            current = bytearray()
    return streams


def inflate(stream):
    engine = zlib.decompressobj(wbits=-15)
    data = engine.decompress(stream) + engine.flush()
    if not engine.eof or engine.unused_data:
        raise ValueError("stream does not end where its last byte ends")
    return data


# Divider and RAM wrapper of each view. fpga-clock runs the FPGA divider with
# the behavioral RAM, so that the phase enable is checked even where the
# DP16KD model lacks a RAM shape.
VIEWS = {
    "asic": ("asic", "asic"),
    "fpga-clock": ("fpga", "asic"),
    "fpga": ("fpga", "fpga"),
}


def build(view, out):
    divider, ram = VIEWS[view]
    sources = [HERE / "tb_encoder.v", ROOT / "rtl/engine/dfl_encoder.v",
               ROOT / "rtl/engine/dfl_packer.v",
               ROOT / f"rtl/wrappers/{divider}/dfl_clock_div2.v",
               ROOT / f"rtl/wrappers/{ram}/dfl_sram_dp.v"]
    if ram == "fpga":
        sources.append(ROOT / "tb/unit/dp16kd_model.v")
    binary = out / f"tb_encoder_{view}.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary)] + [str(s) for s in sources],
                   check=True)
    return binary


def simulate(binary, tokens_path, words_path, seed, stall):
    result = subprocess.run(
        ["vvp", "-n", str(binary), f"+tokens={tokens_path}", f"+words={words_path}",
         f"+seed={seed}", f"+token_stall={stall[0]}", f"+out_stall={stall[1]}"],
        capture_output=True, text=True)
    log = result.stdout + result.stderr
    return "tb_encoder: PASS" in log, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dflc", default=str(ROOT / "build/model/dflc"))
    parser.add_argument("--out", default=str(ROOT / "build/encoder/smoke"))
    parser.add_argument("--views", default="asic,fpga-clock,fpga")
    parser.add_argument("--long", action="store_true", help="add three 256 KiB rate files")
    parser.add_argument("--break-expected", action="store_true",
                        help="flip one expected bit to show that the check fails")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    dflc = pathlib.Path(args.dflc)
    if not dflc.exists():
        print(f"encoder smoke: FAIL, {dflc} missing (make model-bin)")
        return 1

    # Prepare token files and expected words
    jobs = []
    cases = CASES + (LONG_CASES if args.long else [])
    for name, block in cases:
        data_path = ROOT / "tests/cases" / name
        if not data_path.exists():
            print(f"encoder smoke: FAIL, {data_path.relative_to(ROOT)} missing")
            return 1
        tokens = subprocess.run([str(dflc), "tokens", str(data_path), "--block", str(block)],
                                check=True, capture_output=True, text=True).stdout
        words = subprocess.run([str(dflc), "words", str(data_path), "--block", str(block)],
                               check=True, capture_output=True, text=True).stdout
        data = data_path.read_bytes()
        originals = [data[i:i + block] for i in range(0, len(data), block)]
        jobs.append((name, tokens, words, originals))

    synthetic = synthetic_blocks()
    jobs.append(("synthetic", token_text(synthetic), words_text([encode(b) for b in synthetic]),
                 [expand(b) for b in synthetic]))

    # Cross-check the Python encoder with dflc on the model's own tokens
    for name, tokens, words, _ in jobs[:-1]:
        if words_text([encode(b) for b in parse_tokens(tokens)]) != words:
            print(f"encoder smoke: FAIL, Python encoder and dflc differ on {name}")
            return 1
    print(f"encoder smoke: Python encoder agrees with dflc on {len(jobs) - 1} files")

    if args.break_expected:
        name, tokens, words, originals = jobs[0]
        first = words.split("\n", 1)
        flipped = first[0][:-4] + format(int(first[0][-4], 16) ^ 1, "x") + first[0][-3:]
        jobs[0] = (name, tokens, flipped + "\n" + first[1], originals)

    failures = 0
    runs = 0
    for view in args.views.split(","):
        binary = build(view, out)
        fatal = None
        for index, (name, tokens, words, originals) in enumerate(jobs):
            if fatal:
                runs += len(STALLS)
                failures += len(STALLS)
                continue
            tokens_path = out / f"{name}.tokens"
            tokens_path.write_text(tokens)
            for number, stall in enumerate(STALLS):
                runs += 1
                words_path = out / f"{name}.{view}.{number}.words"
                passed, log = simulate(binary, tokens_path, words_path, 1 + index * 7 + number, stall)
                got = words_path.read_text() if words_path.exists() else ""
                problems = []
                if not passed:
                    problems.append("testbench: " + " / ".join(
                        line for line in log.splitlines() if "FAIL" in line or "tb_encoder" in line))
                if got != words:
                    problems.append("words differ from the expected stream")
                try:
                    inflated = [inflate(s) for s in streams_from_words(got)]
                    if inflated != originals:
                        problems.append("zlib output differs from the input")
                except (ValueError, zlib.error) as error:
                    problems.append(f"zlib: {error}")
                if "FATAL" in log:
                    fatal = next(line for line in log.splitlines() if "FATAL" in line)
                    print(f"encoder smoke: {view} cannot run, {fatal.strip()}")
                    print(f"encoder smoke: {view} counts every remaining run as failed")
                    failures += len(STALLS) - number
                    runs += len(STALLS) - number - 1
                    break
                verdict = "FAIL" if problems else "ok"
                print(f"encoder smoke: {view} {name} stall {stall[0]}/{stall[1]} %: {verdict}",
                      flush=True)
                for problem in problems:
                    print(f"    {problem}")
                failures += bool(problems)

    print(f"encoder smoke: {runs - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
