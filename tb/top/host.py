# Host driver and output scoreboard

import sys
from pathlib import Path

import cocotb
from cocotb.triggers import Event, First, Timer
from cocotb.utils import get_sim_time

from model import ROOT, compress, first_difference, inflate

sys.path.insert(0, str(ROOT / "host"))
from dflhost import frames as fr  # noqa: E402
from dflhost.stream import HostSession  # noqa: E402

HOST_MAC = bytes.fromhex("020000000002")


class CheckFailure(AssertionError):
    pass


class Host:
    """Sends blocks against credit, acknowledges output and checks every block"""

    def __init__(self, link, log):
        self.link = link
        self.log = log
        self.session = HostSession(HOST_MAC)
        self.inputs = {}
        self.expected = {}
        self.checked = []
        self.failures = []
        self.received = []
        self.received_starts = []
        self.sent = []
        self.replaced = {}
        self._resubmitted_seen = 0

        # Stimulus knobs
        self.ack_delay_ns = 0
        self.frame_gap_ns = 0
        self.input_hold = False
        self.send_mangle = None
        self.receive_drop = None
        self.expected_aborts = set()

        self._wake = Event()

    # Work
    def submit(self, data):
        number = self.session.submit(data)
        self.inputs[number] = bytes(data)
        self.expected[number] = compress(bytes(data))
        self._wake.set()
        return number

    def submit_all(self, blocks):
        return [self.submit(block) for block in blocks]

    # The sender and receiver run until the test ends, when cocotb ends them
    def start(self):
        cocotb.start_soon(self._sender())
        cocotb.start_soon(self._receiver())

    def hold(self, held):
        self.input_hold = held
        self._wake.set()

    # Input frames against credit
    async def _sender(self):
        while True:
            frame = None if self.input_hold else self.session.next_frame()
            if frame is None:
                self._wake.clear()
                await self._wait_wake(20_000)
                continue
            wire = fr.build(frame)
            if self.send_mangle is not None:
                wire = self.send_mangle(frame, wire)
            if wire is not None:
                self.sent.append((get_sim_time("ns"), frame.header))
                await self.link.send(wire)
            if self.frame_gap_ns:
                await Timer(self.frame_gap_ns, "ns")

    async def _wait_wake(self, limit_ns):
        await First(self._wake.wait(), Timer(limit_ns, "ns"))

    async def send_raw(self, wire):
        """Send a frame outside the session, for error cases"""
        await self.link.send(wire)

    # Frames from the prototype
    async def _receiver(self):
        while True:
            wire = await self.link.receive()
            now = get_sim_time("ns")

            # Take the start from the length, with the preamble, at 8 ns a byte
            self.received_starts.append(now - 8 * (len(wire) + 8))
            try:
                frame = fr.parse(wire)
            except fr.FrameError as error:
                self.received.append((now, None, str(error)))
                self.log.info("host: dropped frame of %d bytes: %s", len(wire), error)
                continue
            self.received.append((now, frame.header, ""))
            if frame.source != fr.DEVICE_MAC or frame.destination not in (HOST_MAC, fr.BROADCAST):
                self._fail(f"frame from {frame.source.hex()} to {frame.destination.hex()}")
                continue
            if self.receive_drop is not None and self.receive_drop(frame):
                self.log.info("host: dropping on purpose: %s", fr.describe(frame))
                continue
            if frame.header.type != fr.TYPE_OUTPUT:
                self.log.info("host: %s", fr.describe(frame))
            self._check_output_frame(frame)
            before = len(self.session.delivered)
            try:
                replies = self.session.handle(frame)
            except fr.FrameError as error:
                self._fail(f"output frame rejected by the host: {error}")
                continue
            self._take_resubmitted()
            for block in self.session.delivered[before:]:
                self._check_block(block)
            for reply in replies:
                cocotb.start_soon(self._reply(reply))
            self._wake.set()

    def _take_resubmitted(self):
        """Expect the data of every block that the session submitted again under a new number"""
        pairs = getattr(self.session, "resubmitted", [])
        for new, old in pairs[self._resubmitted_seen:]:
            self._resubmitted_seen += 1
            self.inputs[new] = self.inputs[old]
            self.expected[new] = self.expected[old]
            self.replaced[old] = new
            self.log.info("host: block %d submitted again as block %d", old, new)

    def final_number(self, number):
        """Number under which a block was last submitted"""
        while number in self.replaced:
            number = self.replaced[number]
        return number

    async def _reply(self, frame):
        if self.ack_delay_ns:
            await Timer(self.ack_delay_ns, "ns")
        await self.link.send(fr.build(frame))

    def _check_output_frame(self, frame):
        header = frame.header
        if header.type != fr.TYPE_OUTPUT:
            return
        data = self.inputs.get(header.block)
        if data is None:
            self._fail(f"output frame of unknown block {header.block}")
            return
        expected = self.expected[header.block]
        if header.length != len(expected):
            self._fail(f"block {header.block}: compressed length {header.length}, model {len(expected)}")
        if header.extra + 1 != len(data):
            self._fail(f"block {header.block}: original length {header.extra + 1}, sent {len(data)}")
        if header.offset % fr.PAYLOAD_MAX or len(frame.payload) > fr.PAYLOAD_MAX:
            self._fail(f"block {header.block}: frame at offset {header.offset} "
                       f"with {len(frame.payload)} bytes")

    def _check_block(self, block):
        number = block.number
        data = self.inputs.get(number)
        expected = self.expected.get(number)
        stream = bytes(block.data)
        if data is None:
            self._fail(f"block {number} delivered but never sent")
            return
        if block.status != 0:
            self._fail(f"block {number}: status {block.status}")
        if stream != expected:
            at = first_difference(stream, expected)
            self._fail(f"block {number}: {len(stream)} bytes differ from the model's "
                       f"{len(expected)} at byte {at}")
            return
        try:
            restored = inflate(stream)
        except ValueError as error:
            self._fail(f"block {number}: {error}")
            return
        if restored != data:
            self._fail(f"block {number}: inflated bytes differ at {first_difference(restored, data)}")
            return
        self.checked.append(number)
        self.log.info("host: block %d matches the model (%d to %d bytes)", number, len(data), len(stream))

    def _fail(self, message):
        self.failures.append(message)
        self.log.error("host: %s", message)

    # Progress
    def pending(self):
        return len(self.session.blocks)

    async def wait_done(self, limit_us, poll_us=5):
        """Wait until every submitted block is delivered and checked"""
        start = get_sim_time("us")
        last = -1
        while not self.session.idle():
            if get_sim_time("us") - start > limit_us:
                raise CheckFailure(f"{self.pending()} blocks still outstanding after {limit_us} us "
                                   f"({len(self.checked)} checked)")
            if len(self.checked) != last:
                last = len(self.checked)
                self.log.info("host: %d checked, %d outstanding", last, self.pending())
            await Timer(poll_us, "us")

    async def wait_checked(self, count, limit_us):
        """Wait until count blocks have been checked"""
        deadline = get_sim_time("us") + limit_us
        while len(self.checked) < count:
            if get_sim_time("us") > deadline:
                raise CheckFailure(f"{len(self.checked)} of {count} blocks checked after {limit_us} us")
            await Timer(2, "us")

    async def wait_frame(self, kind, limit_us, after_ns=None, match=None):
        """Wait for a received frame of the given type, return its header"""
        start = get_sim_time("ns") if after_ns is None else after_ns
        deadline = get_sim_time("us") + limit_us
        while get_sim_time("us") < deadline:
            for when, header, _ in self.received:
                if when >= start and header is not None and header.type == kind:
                    if match is None or match(header):
                        return header
            await Timer(2, "us")
        raise CheckFailure(f"no {fr.TYPE_NAMES[kind]} frame within {limit_us} us")

    def check(self):
        if self.failures:
            raise CheckFailure(f"{len(self.failures)} scoreboard errors, first: {self.failures[0]}")
        unexpected = [(stream, code) for stream, code, _ in self.session.aborts if code not in self.expected_aborts]
        if unexpected:
            stream, code = unexpected[0]
            raise CheckFailure(f"{len(unexpected)} unexpected aborts, first of stream {stream} with code {code} "
                               f"({fr.ABORT_NAMES.get(code, 'not known to the host tool')})")
