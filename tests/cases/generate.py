#!/usr/bin/env python3
# Test case generator

import argparse
import datetime
import pathlib
import sys
from bisect import bisect_right

HERE = pathlib.Path(__file__).resolve().parent
MANIFEST = "MANIFEST.tsv"
KIB = 1024
RATE_SIZE = 256 * KIB
RATE_BLOCK = 64 * KIB
DIST_MAX = 7920


class Random:
    """SplitMix64, so that the files never depend on the Python version."""

    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = seed & self.MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & self.MASK
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & self.MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & self.MASK
        return z ^ (z >> 31)

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def choice(self, items):
        return items[self.below(len(items))]

    def bytes(self, count):
        return bytes(self.next() & 0xFF for _ in range(count))


def bucket(b0, b1, b2):
    v = b0 | b1 << 8 | b2 << 16
    return (v ^ (v >> 10) ^ (v >> 20)) & 0x3FF


# Text-like data

ONSETS = ["", "", "", "b", "c", "d", "f", "g", "h", "l", "m", "n", "p", "r", "s",
          "t", "v", "w", "b", "c", "d", "l", "m", "n", "p", "r", "s", "t", "bl",
          "br", "ch", "cl", "cr", "dr", "fl", "gr", "pl", "pr", "sh", "sp", "st",
          "th", "tr", "wh"]
VOWELS = ["a", "a", "e", "e", "e", "i", "i", "o", "o", "u", "ai", "ea", "ee",
          "io", "oo", "ou"]
CODAS = ["", "", "", "", "", "", "n", "r", "s", "t", "l", "m", "n", "r", "s", "t",
         "nd", "ng", "nt", "rd", "st", "ck", "ss", "th", "ing", "ed", "er", "ly"]
COMMON = ["the", "of", "and", "to", "a", "in", "is", "that", "it", "was", "for",
          "on", "are", "as", "with", "they", "at", "be", "this", "from", "have",
          "or", "by", "one", "had", "not", "but", "what", "all", "were", "when",
          "we", "there", "can", "an", "which", "their", "if", "will", "each",
          "about", "how", "up", "out", "then", "many", "some", "so", "these",
          "would", "other", "into", "more", "two", "time", "could", "no", "than",
          "first", "been", "who", "now", "made", "over", "only", "new", "after"]


def make_word(rng):
    syllables = rng.choice([1, 1, 1, 2, 2, 2, 2, 3, 3])
    return "".join(rng.choice(ONSETS) + rng.choice(VOWELS) + rng.choice(CODAS)
                   for _ in range(syllables))


class Vocabulary:
    def __init__(self, rng, size):
        self.words = [make_word(rng) for _ in range(size)]

        # Weigh rank r by about 1/r, in integers to stay exact
        self.cumulative = []
        total = 0
        for rank in range(size):
            total += 1_000_000 // (rank + 1)
            self.cumulative.append(total)

    def pick(self, rng):
        return self.words[bisect_right(self.cumulative, rng.below(self.cumulative[-1]))]


def sentence(rng, vocabulary):
    words = []
    for _ in range(rng.between(5, 18)):
        roll = rng.below(20)
        if roll < 9:
            word = rng.choice(COMMON)
        elif roll < 19:
            word = vocabulary.pick(rng)
        else:
            word = str(rng.between(2, 2100))
        if words and rng.below(8) == 0:
            words[-1] += ","
        words.append(word)
    words[0] = words[0].capitalize()
    return " ".join(words) + rng.choice([".", ".", ".", ".", ".", ".", "?", "!"])


def text(rng, size):
    vocabulary = Vocabulary(rng, 2500)
    out = []
    length = 0
    while length < size:
        line = ""
        paragraph = []
        for _ in range(rng.between(2, 7)):
            for word in sentence(rng, vocabulary).split(" "):
                if line and len(line) + 1 + len(word) > 72:
                    paragraph.append(line)
                    line = word
                else:
                    line = f"{line} {word}" if line else word
        paragraph.append(line)
        chunk = "\n".join(paragraph) + "\n\n"
        out.append(chunk)
        length += len(chunk)
    return "".join(out).encode("ascii")[:size]


# Database-like records

STATUS = [b"ACTIVE", b"ACTIVE", b"ACTIVE", b"CLOSED", b"HOLD  ", b"REVIEW"]


def records(rng, size):
    names = []
    for _ in range(300):
        name = f"{make_word(rng).capitalize()} {make_word(rng).capitalize()}"
        names.append(name.encode("ascii")[:20].ljust(20))
    record_id = rng.between(1, 1 << 20)
    day = datetime.date(2019, 1, 1).toordinal() + rng.below(1500)
    out = bytearray()

    # Fill 64-byte records
    while len(out) < size:
        if rng.below(40) == 0:
            day += 1
        record = bytearray()
        record += record_id.to_bytes(4, "little")
        record += rng.choice([0x0101, 0x0101, 0x0102, 0x0207]).to_bytes(2, "little")
        record += (rng.below(4) << 4).to_bytes(2, "little")
        record += rng.choice(names)
        record += datetime.date.fromordinal(day).isoformat().encode("ascii")
        record += rng.between(1, 40).to_bytes(4, "little")
        record += (rng.below(200) * 25 + rng.below(100) * 10000).to_bytes(8, "little")
        record += rng.choice(STATUS)
        record += bytes(8)
        out += record
        record_id += 1
    return bytes(out[:size])


# Long repeats

def repeats(rng, size):
    out = bytearray()
    while len(out) < size:
        roll = rng.below(10)
        if roll < 3:
            period = rng.between(1, 16)
        elif roll < 7:
            period = rng.between(17, 1024)
        elif roll < 9:
            period = rng.between(1025, 7800)
        else:
            period = rng.between(7900, 8100)
        span = max(2 * period, rng.between(1024, 16384))
        phrase = rng.bytes(period)
        out += (phrase * (span // period + 1))[:span]
    return bytes(out[:size])


# Short-period runs, so that all eight candidates of a bucket lie within 64
# bytes of each other and every run ends in a new match

def clustered(rng, size):
    out = bytearray()
    while len(out) < size:
        period = rng.between(1, 8)
        phrase = rng.bytes(period)
        span = rng.between(16, 96)
        out += (phrase * (span // period + 1))[:span]
        out += rng.bytes(rng.between(1, 3))
    return bytes(out[:size])


def zeros(rng, size):
    return bytes(size)


def noise(rng, size):
    return rng.bytes(size)


def mix(rng, size, smallest, largest):
    kinds = [text, records, repeats, noise, zeros]
    out = bytearray()
    while len(out) < size:
        out += rng.choice(kinds)(rng, rng.between(smallest, largest))
    return bytes(out[:size])


# Edge blocks with expected tokens

def append_avoiding(rng, body, count, avoid, then=b""):
    """Append count bytes after which no window hashes to bucket avoid,
    including the windows that reach into the bytes of then."""
    start = len(body)
    while True:
        del body[start:]
        for _ in range(count):
            value = rng.below(256)
            while len(body) >= 2 and bucket(body[-2], body[-1], value) == avoid:
                value = rng.below(256)
            body.append(value)
        joint = body[-2:] + then[:2]
        if all(bucket(*joint[i:i + 3]) != avoid for i in range(len(joint) - 2)):
            body += then
            return


def far_match_block(rng, size, start, distance):
    """A 12-byte marker at start and again at start + distance. No other
    position of the block hashes to the marker's bucket."""
    while True:
        marker = rng.bytes(12)
        avoid = bucket(*marker[:3])
        if all(bucket(*marker[i:i + 3]) != avoid for i in range(1, 10)):
            break
    body = bytearray()
    append_avoiding(rng, body, start, avoid, marker)
    append_avoiding(rng, body, distance - len(marker), avoid, marker)
    append_avoiding(rng, body, size - len(body), avoid)
    if distance <= DIST_MAX:
        expected = ("M", None, distance)
    else:
        expected = ("L", marker[0], None)
    return bytes(body), [(start + distance, expected)]


def collision_block(rng, size, depths):
    """Groups of colliding triples T C1 .. Ck T, every triple hashing to one
    bucket with different bytes. The second T finds the first only while
    k is at most 7."""
    target = rng.below(1024)
    used = set()

    def collider(body):
        while True:
            # Solve for b0, after fixing the bits of b1 that reach index bits 9:8
            b2 = rng.below(256)
            b1 = (rng.below(256) & 0xFC) | (((target >> 8) ^ (b2 >> 2)) & 3)
            b0 = (target & 0xFF) ^ (b1 >> 2) ^ ((b2 & 3) << 6) ^ (b2 >> 4)
            triple = bytes([b0, b1, b2])
            if bucket(*triple) != target:
                raise AssertionError("collider solved wrongly")
            if triple in used:
                continue
            joint = body[-2:] + triple[:2]
            if all(bucket(*joint[i:i + 3]) != target for i in range(len(joint) - 2)):
                used.add(triple)
                return triple

    body = bytearray()
    expected = []
    for depth in depths:
        while True:
            group = bytearray(body)
            first = collider(group)
            group += first
            for _ in range(depth):
                group += collider(group)
            # Keep the byte before each T different, so that no match starts early
            joint = group[-2:] + first[:2]
            if (all(bucket(*joint[i:i + 3]) != target for i in range(2))
                    and (not body or group[-1] != body[-1])):
                break
        position = len(group)
        body = group + first
        if depth < 8:
            expected.append((position, ("M", None, 3 * (depth + 1))))
        else:
            expected.append((position, ("L", first[0], None)))

    # Pad with fresh colliders
    if len(body) > size:
        raise ValueError(f"collision groups take {len(body)} bytes, more than {size}")
    while len(body) < size:
        body += collider(body)
    return bytes(body[:size]), expected


def copy_block(rng, size, pieces):
    """Random bytes with copies. A piece (length, distance) copies length
    bytes from distance back, and a piece (length, None) adds random bytes.
    A copy must be followed by random bytes or the block end."""
    body = bytearray()
    expected = []
    previous = None
    for length, distance in pieces:
        if distance is None:
            # Break the previous copy with a byte that its source does not have
            stop = body[-previous] if previous else None
            value = rng.below(256)
            while value == stop:
                value = rng.below(256)
            body.append(value)
            body += rng.bytes(length - 1)
            previous = None
            continue

        start = len(body)
        for _ in range(length):
            body.append(body[-distance])
        for offset in range(0, length, 258):
            if length - offset >= 3:
                expected.append((start + offset, ("M", min(258, length - offset), distance)))
        previous = distance
    if len(body) != size:
        raise ValueError(f"copy block is {len(body)} bytes, not {size}")
    return bytes(body), expected


def run_end_block(rng, size, previous):
    """One byte, then a run of another byte to the block end, found at
    distance 1. The run byte differs from the previous block's, so that its
    bytes left in the history never extend the match."""
    run = rng.below(256)
    while run == previous:
        run = rng.below(256)
    first = rng.below(256)
    while first == run:
        first = rng.below(256)
    body = bytes([first]) + bytes([run]) * (size - 1)
    return body, [(2, ("M", size - 2, 1))], run


def run_end_blocks(rng, size, count):
    blocks = []
    previous = None
    for _ in range(count):
        body, expected, previous = run_end_block(rng, size, previous)
        blocks.append((body, expected))
    return blocks


# Case list

class Case:
    def __init__(self, name, block, purpose, blocks):
        self.name = name
        self.block = block
        self.purpose = purpose
        self.data = b"".join(data for data, _ in blocks)
        self.expected = [(index, position, token)
                         for index, (_, checks) in enumerate(blocks)
                         for position, token in checks]


def plain(data):
    return [(data, [])]


def rate_cases():
    kinds = [
        ("rate_zero.bin", "all-zero", zeros),
        ("rate_repeat.bin", "long repeats of random phrases, periods 1 to 8100",
         repeats),
        ("rate_text.bin", "English-like text", text),
        ("rate_records.bin", "64-byte database records", records),
        ("rate_random.bin", "incompressible", noise),
    ]
    cases = [Case(name, RATE_BLOCK, f"rate corpus, {purpose}",
                  plain(make(Random(seed), RATE_SIZE)))
             for seed, (name, purpose, make) in enumerate(kinds, start=1)]
    cases.append(Case("rate_mix_coarse.bin", RATE_BLOCK,
                      "rate corpus, mix of 4 to 16 KiB pieces",
                      plain(mix(Random(6), RATE_SIZE, 4 * KIB, 16 * KIB))))
    cases.append(Case("rate_mix_fine.bin", RATE_BLOCK,
                      "rate corpus, mix of 64 B to 2 KiB pieces",
                      plain(mix(Random(7), RATE_SIZE, 64, 2 * KIB))))
    return cases


def edge_cases():
    rng = Random(100)
    cases = []

    # Code boundaries on blocks too short to match
    boundaries = bytes([0x00, 0x8F, 0x90, 0xFF, 0x61, 0x61, 0x61, 0x61,
                        0x7F, 0x80, 0x8F, 0x90, 0x00, 0xFF, 0x00, 0xFF])
    cases.append(Case("edge_block_1.bin", 1, "1-byte blocks, literal code boundaries",
                      plain(boundaries)))
    cases.append(Case("edge_block_2.bin", 2, "2-byte blocks, never hashed",
                      plain(boundaries)))

    # End a full block with a copy, after bytes that text never contains
    full = bytearray(text(rng, 64 * KIB))
    full[-603:-600] = b"\xf1\xf2\xf3"
    full[-600:-300] = rng.bytes(300)
    full[-300:] = full[-600:-300]
    cases.append(Case("edge_block_64k.bin", 64 * KIB,
                      "a full 64 KiB block ending in a copy, then a 1-byte block",
                      [(bytes(full), [(64 * KIB - 300, ("M", 258, 300)),
                                      (64 * KIB - 42, ("M", 42, 300))]),
                       (b"\x41", [(0, ("L", 0x41, None))])]))

    cases.append(Case("edge_distance.bin", 8 * KIB,
                      "match at distance 7920, none at 7921, late in a block",
                      [far_match_block(rng, 8 * KIB, 0, 7920),
                       far_match_block(rng, 8 * KIB, 0, 7921),
                       far_match_block(rng, 8 * KIB, 200, 7920),
                       far_match_block(rng, 8 * KIB, 260, 7919)]))

    cases.append(Case("edge_length.bin", 4 * KIB,
                      "258-byte matches and their remainders",
                      [copy_block(rng, 4 * KIB, [(300, None), (300, 300), (258, None),
                                                 (258, 258), (259, None), (259, 259),
                                                 (1, None), (1000, 1), (700, None),
                                                 (761, 700)])]))

    cases.append(Case("edge_overlap.bin", 4 * KIB,
                      "overlapping copies at distances 1 to 4",
                      [copy_block(rng, 4 * KIB, [(1, None), (3, 1), (5, None), (258, 1),
                                                 (7, None), (259, 2), (9, None),
                                                 (600, 3), (11, None), (2929, 4),
                                                 (14, None)])]))

    # Every length once, each copied from fresh bytes
    distances = [1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 13, 16, 17, 24, 25, 32, 33, 48, 49, 64, 65]
    pieces = []
    for length in range(3, 259):
        distance = distances[(length - 3) % len(distances)]
        pieces += [(distance, None), (length, distance)]
    pieces.append((40 * KIB - sum(length for length, _ in pieces), None))
    cases.append(Case("edge_codes.bin", 40 * KIB,
                      "every match length, each copied from fresh bytes",
                      [copy_block(rng, 40 * KIB, pieces)]))

    # Copies that run into the block end
    tail = []
    for length in (100, 258, 400, 3):
        head = 1000 - length
        tail.append(copy_block(rng, 1000, [(head, None), (length, head)]))
    tail.append((rng.bytes(7), []))
    cases.append(Case("edge_block_end.bin", 1000,
                      "copies cut by the block end, 7-byte last block", tail))

    cases.append(Case("edge_collide.bin", 4 * KIB,
                      "colliding triples in one bucket, found up to depth 7",
                      [collision_block(rng, 4 * KIB, [7, 8, 0, 1, 9, 6, 7, 8, 12, 3] * 8),
                       collision_block(rng, 4 * KIB, [8, 7, 2, 8, 5, 10, 7] * 12)]))

    # A match that reaches the block end while the lane waits for its last words
    cases.append(Case("edge_run_end.bin", 88,
                      "runs to the block end at distance 1, a new run byte in each block",
                      run_end_blocks(Random(101), 88, 256)))
    return cases


def ci_cases():
    rng = Random(200)
    return [
        Case("ci_text_100.bin", 100, "short frame, text", plain(text(rng, 100))),
        Case("ci_random_300.bin", 300, "short frame, incompressible",
             plain(noise(rng, 300))),
        Case("ci_records_1k.bin", 1024, "short frame, records", plain(records(rng, 1024))),
        Case("ci_repeat_2k.bin", 2000, "short frame, repeats", plain(repeats(rng, 2000))),
        Case("ci_mix_4k.bin", 1500, "short frames, mix in blocks of 1500",
             plain(mix(rng, 4 * KIB, 64, 1024))),
        Case("ci_cluster_4k.bin", 4 * KIB, "short-period runs, eight candidates within 64 bytes",
             plain(clustered(Random(201), 4 * KIB))),
    ]


def all_cases():
    return rate_cases() + edge_cases() + ci_cases()


def manifest_text(cases):
    lines = ["file\tblock\tbytes\tpurpose\tsource"]
    lines += [f"{case.name}\t{case.block}\t{len(case.data)}\t{case.purpose}\tgenerate.py"
              for case in cases]
    return "\n".join(lines) + "\n"


def read_manifest(folder=HERE):
    rows = []
    with open(folder / MANIFEST, encoding="ascii") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare the committed files with fresh output")
    args = parser.parse_args()

    cases = all_cases()
    outputs = [(case.name, case.data) for case in cases]
    outputs.append((MANIFEST, manifest_text(cases).encode("ascii")))

    if not args.check:
        for name, data in outputs:
            (HERE / name).write_bytes(data)
            print(f"wrote {name} ({len(data)} bytes)")
        print(f"{len(outputs)} files, {sum(len(data) for _, data in outputs)} bytes")
        return 0

    # Check every file and flag strays
    matching = 0
    for name, data in outputs:
        path = HERE / name
        if not path.exists():
            print(f"missing {name}")
        elif path.read_bytes() != data:
            print(f"differs {name}")
        else:
            print(f"same {name}")
            matching += 1
    known = {name for name, _ in outputs} | {pathlib.Path(__file__).name}
    strays = [path.name for path in sorted(HERE.iterdir())
              if path.is_file() and path.name not in known]
    for name in strays:
        print(f"not generated {name}")
    print(f"{matching} of {len(outputs)} files match, {len(strays)} not generated")
    return 0 if matching == len(outputs) and not strays else 1


if __name__ == "__main__":
    sys.exit(main())
