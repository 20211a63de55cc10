#!/usr/bin/env python3
# Counterexample cases from the protocol models

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
LANE_DIR = ROOT / "tests" / "cases" / "formal"
SPOOL_DIR = LANE_DIR / "spool"
DIST_MAX = 7920
LEN_MAX = 258


def stream(seed, count):
    """Xorshift bytes, so that the files never depend on the Python version."""
    state = seed & 0xFFFFFFFF or 1
    out = bytearray()
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        out.append(state & 0xFF)
    return bytes(out)


def lane_cases():
    cases = {}

    # Buckets equal two positions apart but not one apart, then equal on
    # every position, then never equal in three
    cases["lane_bypass_alternate.bin"] = b"ab" * 200 + b"\0" * 200 + b"abc" * 200

    # Longest matches whose last compared byte is the newest in the lookahead
    cases["lane_lead_zeros.bin"] = stream(7, 16) + bytes(LEN_MAX * 4 + 3) + b"\x01" + stream(11, 40)

    # A match at exactly the largest distance, and one just beyond it, after
    # the history ring has wrapped
    prefix = stream(3, DIST_MAX + 1)
    cases["lane_distance_edge.bin"] = prefix[:DIST_MAX] + prefix[:300] + prefix[DIST_MAX - 1:] + prefix[1:301]
    return cases


LOST_BLOCK = """\
# Spool counterexample: a whole block lost with the host's credit used up
# Written by formal/cases.py from the spool model's liveness trace.
# One event a line: actor, action, then fields. Units are 64-byte ring units.
ring_units 3
prototype credit stream=0 credit=3 block=last
host input stream=0 seq=0 block=0 offset_frame=0 frames=1
prototype commit block=0
link down
link up
prototype status stream=1 block=0
host input stream=1 seq=0 block=1 offset_frame=0 frames=2
wire lose to=prototype
host input stream=1 seq=1 block=1 offset_frame=1 frames=2
wire lose to=prototype
prototype output block=0
host acknowledge block=1 resend=1
expect host_credit_left 0
expect prototype no_abort
host acknowledge block=1 abort=1
expect prototype abort stream=0
expect prototype status stream=0 block=0
host input stream=0 seq=0 block=1 offset_frame=0 frames=2
host input stream=0 seq=1 block=1 offset_frame=1 frames=2
expect host output block=1
"""

STALE_COMMIT = """\
# Spool counterexample: the acknowledge of a dropped block's last write
# Written by formal/cases.py from the spool model's trace of a planted fault.
ring_units 3
prototype credit stream=0 credit=3 block=last
host input stream=0 seq=0 block=0 offset_frame=0 frames=1 fcs=bad
expect prototype abort stream=1
delay input_write_ack until_after=abort
expect prototype in_commit unchanged
prototype status stream=1 block=last
host input stream=1 seq=0 block=0 offset_frame=0 frames=1
expect prototype commit block=0 once
expect host output block=0 once
"""


def spool_cases():
    return {"lost_block_credit.txt": LOST_BLOCK, "stale_commit.txt": STALE_COMMIT}


def main():
    check = "--check" in sys.argv[1:]
    wanted = [(LANE_DIR / name, data) for name, data in lane_cases().items()]
    wanted += [(SPOOL_DIR / name, text.encode()) for name, text in spool_cases().items()]
    stale = 0
    for path, data in wanted:
        current = path.read_bytes() if path.exists() else None
        if current == data:
            print(f"cases: {path.relative_to(ROOT)} up to date")
        elif check:
            print(f"cases: {path.relative_to(ROOT)} differs from its generator")
            stale += 1
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_bytes(data)
            print(f"cases: wrote {path.relative_to(ROOT)} ({len(data)} bytes)")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
