#!/usr/bin/env python3
# dflc unit tests

import os
import pathlib
import subprocess
import sys
import tempfile
import unittest
import zlib

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
DFLC = os.environ.get("DFLC", str(ROOT / "build" / "model" / "dflc"))

sys.path.insert(0, str(CASES))
generate = None
EDGE_CASES = []

DIST_MAX = 7920
LEN_MAX = 258


def run_dflc(*args, expect_error=False):
    result = subprocess.run([DFLC, *map(str, args)], capture_output=True, text=True)
    if expect_error:
        return result
    if result.returncode != 0:
        raise AssertionError(f"dflc {' '.join(map(str, args))} exited {result.returncode}: "
                             f"{result.stderr.strip()}")
    return result.stdout


def parse_tokens(text):
    """Split dflc tokens output into blocks of (kind, first, second) tuples."""
    blocks = []
    current = []
    for number, line in enumerate(text.splitlines(), start=1):
        fields = line.split()
        if fields == ["E"]:
            blocks.append(current)
            current = []
        elif len(fields) == 2 and fields[0] == "L" and len(fields[1]) == 2:
            current.append(("L", int(fields[1], 16), None))
        elif len(fields) == 3 and fields[0] == "M":
            current.append(("M", int(fields[1]), int(fields[2])))
        else:
            raise AssertionError(f"token line {number} not understood: {line!r}")
    if current:
        raise AssertionError("token stream does not end with E")
    return blocks


def by_position(tokens):
    table = {}
    position = 0
    for token in tokens:
        table[position] = token
        position += 1 if token[0] == "L" else token[1]
    return table


def replay(tokens):
    """Rebuild a block from its tokens, checking every field on the way."""
    out = bytearray()
    for kind, first, second in tokens:
        if kind == "L":
            out.append(first)
            continue
        length, distance = first, second
        if not 3 <= length <= LEN_MAX:
            raise AssertionError(f"length {length} at {len(out)}")
        if not 1 <= distance <= min(DIST_MAX, len(out)):
            raise AssertionError(f"distance {distance} at {len(out)}")
        for _ in range(length):
            out.append(out[-distance])
    return bytes(out)


def inflate(stream):
    inflater = zlib.decompressobj(wbits=-15)
    data = inflater.decompress(stream)
    if not inflater.eof or inflater.unused_data:
        raise AssertionError("stream does not end exactly at its final block")
    return data


def split(data, block):
    return [data[start:start + block] for start in range(0, len(data), block)]


class Scratch:
    """Temporary folder for inputs and compressed blocks."""

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = pathlib.Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, data, name="input.bin"):
        path = self.path / name
        path.write_bytes(data)
        return path

    def tokens(self, data, block=65536):
        return parse_tokens(run_dflc("tokens", self.write(data), "--block", block))

    def assert_token_at(self, tokens, position, expected):
        table = by_position(tokens)
        if position not in table:
            self.fail(f"no token starts at {position}")
        kind, first, second = table[position]
        want_kind, want_first, want_second = expected
        self.assertEqual(kind, want_kind, f"token at {position} is {table[position]}")
        if want_first is not None:
            self.assertEqual(first, want_first, f"token at {position} is {table[position]}")
        if want_second is not None:
            self.assertEqual(second, want_second, f"token at {position} is {table[position]}")


class CaseFiles(Scratch, unittest.TestCase):
    """Every file of tests/cases, as one pair of tests each."""

    def check_roundtrip(self, row):
        path = CASES / row["file"]
        block = int(row["block"])
        data = path.read_bytes()
        self.assertEqual(len(data), int(row["bytes"]))
        blocks = split(data, block)

        # Compress, then inflate every block
        lines = run_dflc("compress", path, "--block", block, "--out", self.path / "out")
        lines = lines.splitlines()
        self.assertEqual(len(lines), len(blocks))
        streams = []
        for index, (line, original) in enumerate(zip(lines, blocks)):
            number, size, compressed, name = line.split()
            self.assertEqual((int(number), int(size)), (index, len(original)))
            stream = pathlib.Path(name).read_bytes()
            self.assertEqual(len(stream), int(compressed))
            self.assertLessEqual(len(stream), (9 * len(original) + 10 + 7) // 8)
            self.assertEqual(inflate(stream), original, f"block {index} differs")
            streams.append(stream)

        # Compare the packed words with the streams
        words = run_dflc("words", path, "--block", block).splitlines()
        packed = []
        current = bytearray()
        for line in words:
            fields = line.split()
            if fields[0] == "W":
                count = int(fields[2])
                value = int(fields[1], 16)
                self.assertLess(value, 1 << (8 * count), "padding bytes are not zero")
                current += value.to_bytes(8, "little")[:count]
            elif fields[0] == "T":
                self.assertEqual(int(fields[1]), len(current))
                packed.append(bytes(current))
                current = bytearray()
            else:
                self.fail(f"word line not understood: {line!r}")
        self.assertEqual(packed, streams)

    def check_tokens(self, row):
        path = CASES / row["file"]
        block = int(row["block"])
        blocks = split(path.read_bytes(), block)
        tokens = parse_tokens(run_dflc("tokens", path, "--block", block))
        self.assertEqual(len(tokens), len(blocks))
        for index, (stream, original) in enumerate(zip(tokens, blocks)):
            self.assertEqual(replay(stream), original, f"block {index} differs")

        # Check the tokens that the generator promises
        for case in EDGE_CASES:
            if case.name == row["file"]:
                for index, position, expected in case.expected:
                    with self.subTest(block=index, position=position):
                        self.assert_token_at(tokens[index], position, expected)


    def test_code_coverage(self):
        literals = set()
        lengths = set()
        distances = set()
        for row in generate.read_manifest():
            output = run_dflc("tokens", CASES / row["file"], "--block", row["block"])
            for stream in parse_tokens(output):
                for kind, first, second in stream:
                    if kind == "L":
                        literals.add(first)
                    else:
                        lengths.add(first)
                        distances.add(second)

        # Expect every literal, every length and both ends of every distance code
        bases = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385,
                 513, 769, 1025, 1537, 2049, 3073, 4097, 6145]
        ends = [base - 1 for base in bases[1:]] + [DIST_MAX]
        self.assertEqual(sorted(set(range(256)) - literals), [])
        self.assertEqual(sorted(set(range(3, LEN_MAX + 1)) - lengths), [])
        self.assertEqual(sorted(set(bases + ends) - distances), [])


def load_cases():
    global generate, EDGE_CASES
    import generate
    EDGE_CASES = generate.edge_cases()
    rows = generate.read_manifest()
    if not rows:
        raise ValueError("the manifest lists no files")
    for row in rows:
        stem = row["file"].rsplit(".", 1)[0]
        setattr(CaseFiles, f"test_roundtrip_{stem}",
                lambda self, row=row: self.check_roundtrip(row))
        setattr(CaseFiles, f"test_tokens_{stem}",
                lambda self, row=row: self.check_tokens(row))


class Directed(Scratch, unittest.TestCase):

    def test_one_byte_block(self):
        self.assertEqual(self.tokens(b"\x90"), [[("L", 0x90, None)]])

    def test_two_byte_block(self):
        self.assertEqual(self.tokens(b"aa"), [[("L", 0x61, None)] * 2])

    def test_three_byte_block(self):
        self.assertEqual(self.tokens(b"aaa"), [[("L", 0x61, None)] * 3])

    def test_zero_block_64k(self):
        expected = [("L", 0, None)] + [("M", 258, 1)] * 254 + [("M", 3, 1)]
        self.assertEqual(self.tokens(bytes(65536)), [expected])

    def test_block_split(self):
        data = generate.Random(11).bytes(65536) + b"\x00\x00\x00"
        tokens = self.tokens(data)
        self.assertEqual(len(tokens), 2)
        self.assertEqual(tokens[1], [("L", 0, None)] * 3)

    def test_distance_7920(self):
        data, expected = generate.far_match_block(generate.Random(12), 8192, 0, 7920)
        tokens = self.tokens(data)[0]
        self.assert_token_at(tokens, 7920, ("M", None, 7920))
        self.assertGreaterEqual(by_position(tokens)[7920][1], 12)
        self.assertEqual(expected, [(7920, ("M", None, 7920))])

    def test_distance_7921(self):
        data, _ = generate.far_match_block(generate.Random(13), 8192, 0, 7921)
        tokens = self.tokens(data)[0]
        self.assert_token_at(tokens, 7921, ("L", data[7921], None))
        self.assertEqual(data[:12], data[7921:7933])

    def test_length_258(self):
        source = generate.Random(14).bytes(300)
        tokens = self.tokens(source + source)[0]
        self.assertEqual(tokens[300:], [("M", 258, 300), ("M", 42, 300)])

    def test_overlap_distance_1(self):
        self.assertEqual(self.tokens(b"a" * 10), [[("L", 0x61, None), ("M", 9, 1)]])

    def test_match_ends_at_block_end(self):
        source = generate.Random(15).bytes(100)
        tokens = self.tokens(source + source[:60])[0]
        self.assertEqual(tokens[100:], [("M", 60, 100)])

    def test_blocks_independent(self):
        source = generate.Random(16).bytes(100)
        tokens = self.tokens(source + source, block=150)
        self.assertEqual(tokens[0][100:], [("M", 50, 100)])
        self.assertEqual(tokens[1], [("L", value, None) for value in source[50:]])

    def test_bucket_keeps_eight(self):
        data, _ = generate.collision_block(generate.Random(17), 27, [7])
        self.assertEqual(len({generate.bucket(*data[i:i + 3]) for i in range(0, 27, 3)}), 1)
        tokens = self.tokens(data)[0]
        self.assert_token_at(tokens, 24, ("M", 3, 24))

    def test_bucket_drops_ninth(self):
        data, _ = generate.collision_block(generate.Random(18), 30, [8])
        self.assertEqual(len({generate.bucket(*data[i:i + 3]) for i in range(0, 30, 3)}), 1)
        self.assertEqual(data[:3], data[27:30])
        tokens = self.tokens(data)[0]
        self.assertEqual(tokens, [("L", value, None) for value in data])

    def test_tie_nearest(self):
        tokens = self.tokens(b"abcXabcYabcZ")[0]
        self.assert_token_at(tokens, 4, ("M", 3, 4))
        self.assert_token_at(tokens, 8, ("M", 3, 4))

    def test_tie_behind_shorter(self):
        tokens = self.tokens(b"abcdXabcdYabcZabcdW")[0]
        self.assert_token_at(tokens, 14, ("M", 4, 9))

    def test_longest_beats_nearest(self):
        tokens = self.tokens(b"abcdXabcYabcdZ")[0]
        self.assert_token_at(tokens, 9, ("M", 4, 9))

    def test_hash_formula(self):
        data = (CASES / "rate_text.bin").read_bytes()[:4096]
        lines = run_dflc("hash", self.write(data)).splitlines()
        self.assertEqual(lines[-1], "E")
        self.assertEqual(len(lines), len(data) - 2 + 1)
        for line in lines[:-1]:
            _, position, value, index = line.split()
            p = int(position)
            self.assertEqual(int(value, 16), int.from_bytes(data[p:p + 3], "little"))
            self.assertEqual(int(index), generate.bucket(*data[p:p + 3]))

    def test_ratio_totals(self):
        first = self.write(bytes(1000), "first.bin")
        second = self.write(generate.Random(19).bytes(1000), "second.bin")
        lines = [line.split() for line in run_dflc("ratio", first, second).splitlines()]
        self.assertEqual([line[0] for line in lines], [str(first), str(second), "total"])
        self.assertEqual(int(lines[2][1]), 2000)
        self.assertEqual(int(lines[2][2]), int(lines[0][2]) + int(lines[1][2]))

    def test_inflate_check(self):
        tool = ROOT / "model" / "tools" / "inflate_check.py"
        data = generate.text(generate.Random(20), 3000)
        original = self.write(data)
        run_dflc("compress", original, "--block", 1000, "--out", self.path / "out")
        for index, stream, status in ((1, "out.1.bin", 0), (2, "out.1.bin", 1)):
            with self.subTest(index=index):
                result = subprocess.run([sys.executable, str(tool), str(self.path / stream),
                                         str(original), "--block", "1000",
                                         "--index", str(index)],
                                        capture_output=True, text=True)
                self.assertEqual(result.returncode, status, result.stdout)

    def test_bad_arguments(self):
        data = self.write(b"abc")
        empty = self.write(b"", "empty.bin")
        for args in (["tokens", data, "--block", 0],
                     ["tokens", data, "--block", 65537],
                     ["tokens", data, "--block", "x"],
                     ["tokens", self.path / "absent.bin"],
                     ["tokens", empty],
                     ["compress", data],
                     ["shrink", data],
                     ["tokens"]):
            with self.subTest(args=args):
                result = run_dflc(*args, expect_error=True)
                self.assertNotEqual(result.returncode, 0)
                self.assertTrue(result.stderr.startswith("dflc: "))
                self.assertEqual(result.stdout, "")


def main():
    if not os.access(DFLC, os.X_OK):
        print(f"dflc not found at {DFLC}")
        print("0 passed, 1 failed")
        return 1
    try:
        load_cases()
    except (OSError, ImportError, ValueError) as error:
        print(f"cannot load the test cases: {error}")
        print("0 passed, 1 failed")
        return 1

    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    # Count a test once however many of its subtests failed
    failing = {getattr(test, "test_case", test).id()
               for test, _ in result.failures + result.errors + result.skipped}
    failing |= {test.id() for test in result.unexpectedSuccesses}
    failed = len(failing)
    passed = result.testsRun - failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or result.testsRun == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
