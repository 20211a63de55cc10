#!/usr/bin/env python3
# Host tool session for the disturbed line-rate runs

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "host"))

from dflhost import frames as fr  # noqa: E402
from dflhost.stream import HostSession  # noqa: E402

HOST_MAC = bytes.fromhex("020000000002")

# The quiet time after which the bench loop of the host tool asks for a resend
RESEND_WAIT = 0.1

# Blocks kept submitted beyond the one being sent, so that the wire never waits
AHEAD = 2


class Link:
    def __init__(self, job):
        self.data, self.expected = [], []
        for line in (job / "index.tsv").read_text().splitlines():
            block, stream = line.split()
            self.data.append((job / block).read_bytes())
            self.expected.append((job / stream).read_bytes())
        self.now = 0.0
        self.session = HostSession(HOST_MAC, fr.DEVICE_MAC, clock=lambda: self.now)
        self.index = {}
        self.fresh = 0
        self.closed = False
        self.last_received = 0.0
        self.replies = []

    def say(self, line):
        self.replies.append(line)

    # Keep the session supplied with blocks of the job, in order
    def supply(self):
        session = self.session
        while not self.closed and (session.next_block - session.send_block) & 0xFFFFFFFF < AHEAD:
            number = session.submit(self.data[self.fresh % len(self.data)])
            self.index[number] = self.fresh % len(self.data)
            self.fresh += 1

    def send(self, frame):
        self.say("f " + fr.build(frame, with_fcs=True).hex())

    # Check delivered blocks against the model stream of the data they carry
    def check(self):
        session = self.session
        for block in session.delivered:
            index = self.index.get(block.source)
            if index is None:
                self.say(f"x block {block.number} carries block {block.source}, which was never submitted")
                continue
            data, expected = self.data[index], self.expected[index]
            output = bytes(block.data)
            if block.original_length != len(data):
                self.say(f"x block {block.number}: original length {block.original_length}, submitted {len(data)}")
            elif output != expected:
                at = next((i for i, (a, b) in enumerate(zip(output, expected)) if a != b), min(len(output), len(expected)))
                self.say(f"x block {block.number} (data of block {block.source}) differs from the model at byte {at}")
            else:
                self.say(f"k {block.number} {block.source} {len(data)} {len(output)}")
        session.delivered = []

    def receive(self, wire):
        try:
            frame = fr.parse(wire, with_fcs=True)
        except fr.FrameError as error:
            self.say(f"b {error}")
            return
        if frame.source != fr.DEVICE_MAC:
            self.say("b frame from another source")
            return
        self.last_received = self.now
        header = frame.header
        aborts = len(self.session.aborts)
        kind = fr.TYPE_NAMES.get(header.type, "unknown")
        try:
            replies = self.session.handle(frame)
        except fr.FrameError as error:
            self.say(f"x host tool refused a frame: {error}")
            return
        for stream, code, block in self.session.aborts[aborts:]:
            self.say(f"a {stream} {header.stream} {header.code} {header.block} {kind}")
        if header.type == fr.TYPE_STATUS:
            self.say(f"s {header.stream} {header.code} {header.block}")
        for reply in replies:
            self.send(reply)
        self.check()

    def pull(self, count):
        session = self.session
        request = session.poll()
        if request is not None:
            self.say("r abort request")
            self.send(request)
        if self.now - self.last_received > RESEND_WAIT:
            self.say("r resend request")
            self.send(session.ack(resend=True))
            self.last_received = self.now
        self.supply()
        sent = 0
        while sent < count:
            frame = session.next_frame()
            if frame is None:
                break
            self.send(frame)
            sent += 1
        if sent < count and session.pending_input():
            self.say("w")
        if self.closed and session.idle():
            self.say("i")

    def summary(self):
        counters = self.session.counters
        for name in sorted(counters):
            self.say(f"z host_{name} {counters[name]}")
        self.say(f"z host_submitted {self.fresh + len(self.session.resubmitted)}")
        self.say(f"z host_outstanding {len(self.session.blocks)}")


def main():
    parser = argparse.ArgumentParser(description="Host tool session behind the line-rate simulator")
    parser.add_argument("--job", required=True)
    args = parser.parse_args()
    link = Link(Path(args.job))

    # One command a line, answered by lines that end with a period
    for line in sys.stdin:
        words = line.split()
        if not words:
            continue
        if len(words) > 1:
            link.now = int(words[1]) * 1e-12
        if words[0] == "r":
            link.receive(bytes.fromhex(words[2]))
        elif words[0] == "n":
            link.pull(int(words[2]))
        elif words[0] == "c":
            link.closed = True
        elif words[0] == "q":
            link.summary()
        else:
            link.say(f"x unknown command {words[0]}")
        link.replies.append(".")
        sys.stdout.write("\n".join(link.replies) + "\n")
        sys.stdout.flush()
        link.replies = []
        if words[0] == "q":
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
