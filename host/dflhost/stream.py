"""Host side of a stream"""

import time
from collections import OrderedDict

from . import frames as fr

MASK32 = 0xFFFFFFFF


class OutputBlock:
    def __init__(self, number, compressed_length, original_length, status):
        self.number = number
        self.data = bytearray(compressed_length)
        self.received = 0
        self.original_length = original_length
        self.status = status
        self.source = number

    @property
    def complete(self):
        return self.received == len(self.data)


class HostSession:
    """Sends blocks against credit, restarts after aborts and collects output"""

    def __init__(self, host_mac, device_mac=fr.DEVICE_MAC, abort_wait=0.2, clock=time.monotonic):
        self.host_mac = bytes(host_mac)
        self.abort_wait = abort_wait
        self.clock = clock
        self.sent_through = MASK32
        self.progress_time = clock()
        self.device_mac = bytes(device_mac)
        self.stream = 0
        self.sequence = 0
        self.credit_granted = 0
        self.credit_used = 0
        self.last_committed = MASK32
        self.last_abort = 0
        self.next_block = 0
        self.blocks = OrderedDict()
        self.send_block = 0
        self.send_offset = 0
        self.output_next = 0
        self.output = {}
        self.delivered = []
        self.aborts = []
        self.resend_pending = False
        self.resubmitted = []
        self.origin = {}
        self.skipped = set()
        self.skip_length = {}
        self.skip_pending = None
        self.skip_time = self.progress_time
        self.adopted = False
        self.counters = {"input": 0, "output": 0, "duplicate": 0,
                         "credit": 0, "status": 0, "stale": 0,
                         "abort_request": 0, "skip": 0, "resubmitted": 0}

    # Submit work
    def submit(self, data):
        if not 1 <= len(data) <= fr.BLOCK_MAX:
            raise ValueError(f"block length {len(data)}")
        number = self.next_block
        self.blocks[number] = bytes(data)
        self.next_block = (number + 1) & MASK32
        return number

    @property
    def credit_available(self):
        return (self.credit_granted - self.credit_used) & MASK32

    def pending_input(self):
        return self.send_block in self.blocks and self.send_block != self.next_block

    def next_frame(self):
        """Next input frame if there is one and credit covers it"""
        if not self.pending_input():
            return None
        data = self.blocks[self.send_block]
        offset = self.send_offset
        payload = data[offset:offset + fr.PAYLOAD_MAX]
        cost = fr.credit_units(len(payload), offset == 0)
        if cost > self.credit_available:
            return None
        header = fr.Header(fr.TYPE_INPUT, 0, self.stream, self.sequence,
                           self.send_block, offset, len(data), 0, len(payload))
        self.credit_used = (self.credit_used + cost) & MASK32
        self.sequence = (self.sequence + 1) & MASK32
        self.counters["input"] += 1
        self.progress_time = self.clock()
        if offset + len(payload) >= len(data):
            self.sent_through = self.send_block
            self.send_block = (self.send_block + 1) & MASK32
            self.send_offset = 0
        else:
            self.send_offset = offset + len(payload)
        return fr.Frame(self.device_mac, self.host_mac, header, payload)

    # Handle a frame from the prototype
    def handle(self, frame):
        """Update state from one received frame, return frames to send back"""
        header = frame.header
        if header.type in (fr.TYPE_CREDIT, fr.TYPE_STATUS):
            return self._credit(header)
        if header.type == fr.TYPE_OUTPUT:
            return self._output(header, frame.payload)
        self.counters["stale"] += 1
        return []

    def _adopt(self, header):
        """Take the prototype's stream and block numbering before the first input frame

        A prototype that served an earlier session has moved its stream number and
        expects the block after its last committed one, so queued blocks are
        numbered again from there.
        """
        self.adopted = True
        if header.stream != self.stream:
            self.aborts.append((self.stream, header.code, header.block))
        self.stream = header.stream
        self.last_committed = header.block
        self.sent_through = header.block
        first = (header.block + 1) & MASK32
        if first == self.send_block:
            return
        queued = list(self.blocks.items())
        self.blocks.clear()
        self.next_block = self.send_block = self.output_next = first
        self.send_offset = 0
        for old, data in queued:
            new = self.submit(data)
            self.origin[new] = self.origin.pop(old, old)
            self.resubmitted.append((new, old))
            self.counters["resubmitted"] += 1

    def _credit(self, header):
        kind = "status" if header.type == fr.TYPE_STATUS else "credit"
        self.counters[kind] += 1
        if not self.adopted and self.counters["input"] == 0:
            self._adopt(header)
        if header.stream != self.stream:
            if ((header.stream - self.stream) & 0xFFFF) >= 0x8000:
                self.counters["stale"] += 1
                return []
            self._restart(header.stream, header.block, header.code)
            if header.code == fr.ABORT_COLD:
                self._output_lost(header.block)
            elif header.code == fr.ABORT_SLOT:
                self._slot_lost(header.offset)
        elif header.block != self.last_committed:
            self.last_committed = header.block
            self.progress_time = self.clock()
        self.last_abort = header.code
        # Keep the larger of two cumulative counts, modulo 2^32
        if ((header.length - self.credit_granted) & MASK32) < 0x80000000:
            self.credit_granted = header.length
        # Answer every code-13 status frame, because a restart of the
        # prototype's output stops at the same slot again
        if header.type == fr.TYPE_STATUS and header.code == fr.ABORT_SLOT:
            skip = self._skip_ack(header.offset)
            return [skip] if skip else []
        return []

    def _resubmit(self, number):
        data = self.blocks.pop(number)
        new = self.submit(data)
        self.origin[new] = self.origin.pop(number, number)
        self.resubmitted.append((new, number))
        self.counters["resubmitted"] += 1

    def _slot_lost(self, number):
        """Send the block of a bad output slot again under a new number"""
        if number in self.skipped or number not in self.blocks:
            return
        self.skipped.add(number)
        self.skip_length[number] = len(self.blocks[number])
        self._resubmit(number)
        self.output.pop(number, None)
        self._deliver()

    def _output_lost(self, last_committed):
        """After an SDRAM contents loss, send again every block up to the
        last committed one whose output has not arrived in full"""
        number = self.output_next
        while ((last_committed - number) & MASK32) < 0x80000000:
            block = self.output.pop(number, None)
            if block is not None and block.complete:
                self._finish(block)
            elif number in self.blocks:
                self._resubmit(number)
            number = (number + 1) & MASK32
        self.output_next = number
        self.resend_pending = False

    def _skip_ack(self, number):
        length = self.skip_length.get(number)
        if length is None:
            return None
        self.skip_pending = number
        self.skip_time = self.clock()
        self.counters["skip"] += 1
        header = fr.Header(fr.TYPE_ACK, fr.ACK_SKIP, self.stream, 0, number, 0, length)
        return fr.Frame(self.device_mac, self.host_mac, header, b"")

    def _restart(self, stream, last_committed, code):
        self.aborts.append((self.stream, code, last_committed))
        self.stream = stream
        self.sequence = 0
        self.credit_granted = 0
        self.credit_used = 0
        self.last_committed = last_committed
        self.sent_through = last_committed
        self.send_block = (last_committed + 1) & MASK32
        self.send_offset = 0
        self.progress_time = self.clock()

    def _output(self, header, payload):
        self.counters["output"] += 1
        number = header.block
        if self.skip_pending is not None and 0 < ((number - self.skip_pending) & MASK32) < 0x80000000:
            self.skip_pending = None
        if number in self.skipped:
            self.counters["duplicate"] += 1
            return []
        behind = (number - self.output_next) & MASK32
        if behind >= 0x80000000:
            self.counters["duplicate"] += 1
            return [self.ack()]
        block = self.output.get(number)
        if block is None:
            block = OutputBlock(number, header.length, header.extra + 1, header.code)
            self.output[number] = block
        expected_offset = block.received if number == self.output_next else None
        if header.offset + len(payload) > len(block.data):
            raise fr.FrameError(f"output frame beyond block {number}")
        if header.offset < block.received and number == self.output_next:
            self.counters["duplicate"] += 1
            return []
        if expected_offset is not None and header.offset == expected_offset:
            block.data[header.offset:header.offset + len(payload)] = payload
            block.received += len(payload)
        else:
            # Ask once for a resend from the first missing block
            if not self.resend_pending:
                self.resend_pending = True
                return [self.ack(resend=True)]
            return []
        return [self.ack()] if self._deliver() else []

    def _finish(self, block):
        block.source = self.origin.pop(block.number, block.number)
        self.delivered.append(block)
        self.blocks.pop(block.number, None)

    def _deliver(self):
        """Deliver complete blocks in order, stepping over skipped ones"""
        moved = False
        while True:
            if self.output_next in self.skipped:
                self.skipped.discard(self.output_next)
            elif self.output_next in self.output and self.output[self.output_next].complete:
                self._finish(self.output.pop(self.output_next))
            else:
                return moved
            self.output_next = (self.output_next + 1) & MASK32
            self.resend_pending = False
            moved = True

    def ack(self, resend=False, abort=False):
        code = (fr.ACK_RESEND if resend else 0) | (fr.ACK_ABORT if abort else 0)
        header = fr.Header(fr.TYPE_ACK, code, self.stream, 0, self.output_next)
        return fr.Frame(self.device_mac, self.host_mac, header, b"")

    def behind(self):
        """True while a sent block is not yet committed"""
        distance = (self.sent_through - self.last_committed) & MASK32
        return 0 < distance < 0x80000000

    def poll(self):
        """Abort request when sent blocks stay uncommitted and nothing can be sent

        Lost frames that used up the credit leave no partial block to time
        out and no later frame to show a gap, so only the host can end the
        stream.
        """
        if self.skip_pending is not None and self.clock() - self.skip_time >= self.abort_wait:
            return self._skip_ack(self.skip_pending)
        if not self.behind() or self.clock() - self.progress_time < self.abort_wait:
            return None
        if self.pending_input() and self._next_cost() <= self.credit_available:
            return None
        self.progress_time = self.clock()
        self.counters["abort_request"] += 1
        return self.ack(abort=True)

    def _next_cost(self):
        length = len(self.blocks[self.send_block])
        payload = min(fr.PAYLOAD_MAX, length - self.send_offset)
        return fr.credit_units(payload, self.send_offset == 0)

    def idle(self):
        return not self.blocks and not self.output
