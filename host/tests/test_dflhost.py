#!/usr/bin/env python3
"""Host tool tests"""

import os
import random
import sys
import unittest
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from dflhost import frames as fr  # noqa: E402
from dflhost.stream import HostSession  # noqa: E402

HOST = bytes.fromhex("020000000002")


class FakeDevice:
    """Accepts input against credit and returns fixed-Huffman output"""

    def __init__(self, ring_units=4096):
        self.ring_units = ring_units
        self.stream = 0
        self.granted = ring_units
        self.used = 0
        self.sequence = 0
        self.last_committed = 0xFFFFFFFF
        self.partial = bytearray()
        self.committed = []
        self.acked = 0
        self.sent = 0
        self.code = 0

    def credit(self, kind=fr.TYPE_CREDIT):
        header = fr.Header(kind, self.code, self.stream, 0, self.last_committed,
                           0, self.granted)
        return fr.Frame(HOST, fr.DEVICE_MAC, header)

    def abort(self, code):
        self.stream += 1
        self.sequence = 0
        self.used = 0
        self.granted = self.ring_units
        self.partial = bytearray()
        self.code = code
        return self.credit(fr.TYPE_STATUS)

    def take(self, frame):
        header = frame.header
        if header.type == fr.TYPE_ACK:
            self.acked = header.block
            if header.code & fr.ACK_RESEND:
                self.sent = self.acked
            if header.code & fr.ACK_ABORT:
                return [self.abort(11)]
            return []
        if header.stream != self.stream:
            return []
        if header.sequence != self.sequence:
            return [self.abort(3)]
        cost = fr.credit_units(len(frame.payload), header.offset == 0)
        if self.used + cost > self.granted:
            return [self.abort(4)]
        self.used += cost
        self.sequence += 1
        self.partial += frame.payload
        if len(self.partial) == header.length:
            self.committed.append(bytes(self.partial))
            self.last_committed = header.block
            self.partial = bytearray()
            self.granted += 8
        return []

    def output(self):
        frames = []
        while self.sent < len(self.committed):
            data = self.committed[self.sent]
            packer = zlib.compressobj(9, zlib.DEFLATED, -15, 9, zlib.Z_FIXED)
            compressed = packer.compress(data) + packer.flush()
            for offset in range(0, len(compressed), fr.PAYLOAD_MAX):
                payload = compressed[offset:offset + fr.PAYLOAD_MAX]
                header = fr.Header(fr.TYPE_OUTPUT, 0, self.stream, 0, self.sent,
                                   offset, len(compressed), len(data) - 1, len(payload))
                frames.append(fr.Frame(HOST, fr.DEVICE_MAC, header, payload))
            self.sent += 1
        return frames


class FrameTests(unittest.TestCase):
    def test_round_trip(self):
        header = fr.Header(fr.TYPE_INPUT, 0, 7, 3, 9, 1472, 3000, 0, 5)
        frame = fr.Frame(fr.DEVICE_MAC, HOST, header, b"hello")
        wire = fr.build(frame)
        self.assertEqual(len(wire), 64)
        back = fr.parse(wire)
        self.assertEqual(back.header, header)
        self.assertEqual(back.payload, b"hello")
        self.assertEqual(back.source, HOST)

    def test_header_layout(self):
        header = fr.Header(0x03, 0x12, 0x3456, 0x01020304, 0x05060708,
                           0x090A0B0C, 0x0D0E0F10, 0x1112, 0x1314)
        self.assertEqual(header.pack().hex(),
                         "03123456010203040506070809" "0a0b0c0d0e0f1011121314")
        self.assertEqual(fr.HEADER.size, 24)

    def test_bad_fcs_is_refused(self):
        wire = bytearray(fr.build(fr.Frame(fr.DEVICE_MAC, HOST, fr.Header(fr.TYPE_ACK))))
        wire[20] ^= 0x40
        with self.assertRaises(fr.FrameError):
            fr.parse(bytes(wire))

    def test_truncated_payload_is_refused(self):
        header = fr.Header(fr.TYPE_INPUT, payload_length=100)
        body = fr.DEVICE_MAC + HOST + b"\x88\xb5" + header.pack() + bytes(40)
        with self.assertRaises(fr.FrameError):
            fr.parse(body + fr.fcs(body))

    def test_fcs_matches_ethernet_check_value(self):
        # The CRC-32 of "123456789" is 0xCBF43926
        self.assertEqual(fr.fcs(b"123456789"), bytes.fromhex("2639f4cb"))

    def test_block_frames(self):
        parts = fr.block_frames(65536)
        self.assertEqual(len(parts), 45)
        self.assertEqual(parts[-1], (44 * 1472, 65536 - 44 * 1472))
        self.assertEqual(fr.block_frames(1), [(0, 1)])
        self.assertEqual(fr.block_frames(1472), [(0, 1472)])

    def test_units(self):
        self.assertEqual(fr.credit_units(1472, True), 24)
        self.assertEqual(fr.credit_units(1472, False), 23)
        self.assertEqual(fr.credit_units(1, False), 1)
        self.assertEqual(fr.record_units(65536), 1025)
        self.assertEqual(fr.slot_units(65536), 1 + (73730 + 63) // 64)
        total = sum(fr.credit_units(n, o == 0) for o, n in fr.block_frames(65536))
        self.assertEqual(total, fr.record_units(65536))


def fixed_deflate(data):
    packer = zlib.compressobj(9, zlib.DEFLATED, -15, 9, zlib.Z_FIXED)
    return packer.compress(data) + packer.flush()


class SessionTests(unittest.TestCase):
    def test_sends_only_against_credit(self):
        session = HostSession(HOST)
        session.submit(bytes(3000))
        self.assertIsNone(session.next_frame())
        session.handle(fr.Frame(HOST, fr.DEVICE_MAC,
                                fr.Header(fr.TYPE_CREDIT, 0, 0, 0, 0xFFFFFFFF, 0, 24)))
        first = session.next_frame()
        self.assertEqual(first.header.offset, 0)
        self.assertEqual(len(first.payload), 1472)
        self.assertIsNone(session.next_frame())
        session.handle(fr.Frame(HOST, fr.DEVICE_MAC,
                                fr.Header(fr.TYPE_CREDIT, 0, 0, 0, 0xFFFFFFFF, 0, 48)))
        second = session.next_frame()
        self.assertEqual((second.header.sequence, second.header.offset), (1, 1472))
        third = session.next_frame()
        self.assertEqual(len(third.payload), 3000 - 2944)
        self.assertEqual(session.credit_used, 24 + 23 + 1)

    def test_stale_credit_is_ignored(self):
        session = HostSession(HOST)
        session.handle(fr.Frame(HOST, fr.DEVICE_MAC,
                                fr.Header(fr.TYPE_CREDIT, 0, 5, 0, 0xFFFFFFFF, 0, 0)))
        session.handle(fr.Frame(HOST, fr.DEVICE_MAC,
                                fr.Header(fr.TYPE_CREDIT, 0, 4, 0, 0, 0, 900)))
        self.assertEqual((session.stream, session.credit_granted), (5, 0))

    def test_second_session_takes_the_numbering_of_the_first(self):
        # The prototype served a first session: stream 3, blocks up to 27 committed
        session = HostSession(HOST)
        numbers = [session.submit(bytes([i]) * 100) for i in range(3)]
        self.assertEqual(numbers, [0, 1, 2])
        session.handle(fr.Frame(HOST, fr.DEVICE_MAC, fr.Header(fr.TYPE_CREDIT, 0, 3, 0, 27, 0, 100)))
        sent = [session.next_frame() for _ in range(3)]
        self.assertEqual([(f.header.stream, f.header.sequence, f.header.block) for f in sent],
                         [(3, 0, 28), (3, 1, 29), (3, 2, 30)])
        self.assertEqual(session.resubmitted, [(28, 0), (29, 1), (30, 2)])
        for frame in sent:
            compressed = fixed_deflate(frame.payload)
            header = fr.Header(fr.TYPE_OUTPUT, 0, 3, 0, frame.header.block, 0, len(compressed), 99)
            session.handle(fr.Frame(HOST, fr.DEVICE_MAC, header, compressed))
        self.assertEqual([block.source for block in session.delivered], [0, 1, 2])
        self.assertTrue(session.idle())

    def test_restart_after_abort(self):
        session = HostSession(HOST)
        for _ in range(3):
            session.submit(bytes(2000))
        session.handle(fr.Frame(HOST, fr.DEVICE_MAC,
                                fr.Header(fr.TYPE_CREDIT, 0, 0, 0, 0xFFFFFFFF, 0, 1000)))
        sent = [session.next_frame() for _ in range(5)]
        self.assertEqual([f.header.block for f in sent], [0, 0, 1, 1, 2])
        status = fr.Header(fr.TYPE_STATUS, 3, 1, 0, 0, 0, 500)
        session.handle(fr.Frame(HOST, fr.DEVICE_MAC, status))
        again = session.next_frame()
        self.assertEqual((again.header.stream, again.header.sequence,
                          again.header.block, again.header.offset), (1, 0, 1, 0))
        self.assertEqual(session.aborts, [(0, 3, 0)])

    def test_gap_asks_for_resend(self):
        session = HostSession(HOST)
        session.submit(bytes(10))
        session.submit(bytes(10))
        late = fr.Header(fr.TYPE_OUTPUT, 0, 0, 1, 1, 0, 5, 9, 5)
        replies = session.handle(fr.Frame(HOST, fr.DEVICE_MAC, late, bytes(5)))
        self.assertEqual(len(replies), 1)
        self.assertEqual(replies[0].header.block, 0)
        self.assertTrue(replies[0].header.code & fr.ACK_RESEND)

    def test_end_to_end_with_losses(self):
        rng = random.Random(11)
        session = HostSession(HOST)
        device = FakeDevice()
        blocks = [bytes(rng.randrange(256) for _ in range(rng.randrange(1, 5000)))
                  for _ in range(12)]
        for data in blocks:
            session.submit(data)
        session.handle(device.credit())
        dropped = False
        for step in range(400):
            frame = session.next_frame()
            while frame is not None:
                # Drop one frame in the middle to force an abort
                if not dropped and frame.header.sequence == 2:
                    dropped = True
                    frame = session.next_frame()
                    continue
                for reply in device.take(frame):
                    session.handle(reply)
                frame = session.next_frame()
            session.handle(device.credit())
            for index, out in enumerate(device.output()):
                if step == 3 and index == 0:
                    continue
                for reply in session.handle(out):
                    device.take(reply)
            if session.idle():
                break
        self.assertTrue(session.idle())
        restored = [zlib.decompress(bytes(b.data), -15) for b in session.delivered]
        self.assertEqual(restored, blocks)
        self.assertEqual(session.aborts[0][1], 3)


class FakeClock:
    def __init__(self):
        self.now = 0.0

    def __call__(self):
        return self.now


class AbortRequestTests(unittest.TestCase):
    def setUp(self):
        self.clock = FakeClock()
        self.session = HostSession(HOST, abort_wait=0.2, clock=self.clock)
        self.device = FakeDevice()
        self.blocks = [bytes([n]) * 2000 for n in range(2)]
        for data in self.blocks:
            self.session.submit(data)
        self.session.handle(self.device.credit())

    def send_all(self, lose_block=None):
        frame = self.session.next_frame()
        while frame is not None:
            if frame.header.block != lose_block:
                for reply in self.device.take(frame):
                    self.session.handle(reply)
            frame = self.session.next_frame()
        self.session.handle(self.device.credit())

    def test_lost_block_ends_in_abort_request(self):
        print("host: block 1 lost on the wire, waiting for the abort request")
        self.send_all(lose_block=1)
        self.assertTrue(self.session.behind())
        self.clock.now = 0.199
        self.assertIsNone(self.session.poll())
        self.clock.now = 0.2
        request = self.session.poll()
        self.assertIsNotNone(request)
        self.assertEqual(request.header.type, fr.TYPE_ACK)
        self.assertEqual(request.header.code, fr.ACK_ABORT)
        self.assertIsNone(self.session.poll())

        # Restart from the block after the last committed one
        for reply in self.device.take(request):
            self.session.handle(reply)
        self.assertEqual(self.session.aborts, [(0, 11, 0)])
        self.assertEqual(self.session.send_block, 1)
        self.send_all()
        for out in self.device.output():
            for reply in self.session.handle(out):
                self.device.take(reply)
        self.assertTrue(self.session.idle())
        restored = [zlib.decompress(bytes(b.data), -15) for b in self.session.delivered]
        self.assertEqual(restored, self.blocks)

    def test_no_request_while_committed(self):
        self.send_all()
        self.assertFalse(self.session.behind())
        self.clock.now = 5.0
        self.assertIsNone(self.session.poll())

    def test_no_request_while_frames_can_be_sent(self):
        self.send_all(lose_block=1)
        self.session.submit(bytes(100))
        self.clock.now = 1.0
        self.assertIsNone(self.session.poll())
        self.assertIsNotNone(self.session.next_frame())

    def test_credit_progress_restarts_the_wait(self):
        self.send_all(lose_block=1)
        self.clock.now = 0.15
        self.session.handle(fr.Frame(HOST, fr.DEVICE_MAC,
                                     fr.Header(fr.TYPE_CREDIT, 0, 0, 0, 1, 0, 5000)))
        self.assertFalse(self.session.behind())
        self.clock.now = 0.3
        self.assertIsNone(self.session.poll())



class LostOutputTests(unittest.TestCase):
    def setUp(self):
        self.clock = FakeClock()
        self.session = HostSession(HOST, abort_wait=0.2, clock=self.clock)
        self.blocks = [bytes([index]) * (100 + index) for index in range(3)]
        for data in self.blocks:
            self.session.submit(data)
        self.session.handle(fr.Frame(HOST, fr.DEVICE_MAC,
                                     fr.Header(fr.TYPE_CREDIT, 0, 0, 0, 0xFFFFFFFF, 0, 1000)))
        while self.session.next_frame() is not None:
            pass
        self.deliver(0, self.blocks[0])

    def deliver(self, number, data):
        packer = zlib.compressobj(9, zlib.DEFLATED, -15, 9, zlib.Z_FIXED)
        compressed = packer.compress(data) + packer.flush()
        header = fr.Header(fr.TYPE_OUTPUT, 0, self.session.stream, 0, number, 0,
                           len(compressed), len(data) - 1, len(compressed))
        return self.session.handle(fr.Frame(HOST, fr.DEVICE_MAC, header, compressed))

    def status(self, code, stream, block, offset=0):
        header = fr.Header(fr.TYPE_STATUS, code, stream, 0, block, offset, 1000)
        return self.session.handle(fr.Frame(HOST, fr.DEVICE_MAC, header))

    def test_bad_slot_is_sent_again_and_skipped(self):
        replies = self.status(fr.ABORT_SLOT, 1, 2, offset=1)
        self.assertEqual(len(replies), 1)
        skip = replies[0].header
        self.assertEqual((skip.type, skip.code, skip.block, skip.length), (fr.TYPE_ACK, fr.ACK_SKIP, 1, 101))
        self.assertEqual(self.session.resubmitted, [(3, 1)])
        frame = self.session.next_frame()
        self.assertEqual((frame.header.stream, frame.header.block, frame.payload), (1, 3, self.blocks[1]))

        # Repeat the skip until output goes past the bad slot
        self.clock.now = 0.3
        again = self.session.poll()
        self.assertTrue(again.header.code & fr.ACK_SKIP)
        self.assertEqual(len(self.status(fr.ABORT_SLOT, 2, 2, offset=1)), 1)
        self.assertEqual(self.session.resubmitted, [(3, 1)])
        self.deliver(2, self.blocks[2])
        self.clock.now = 0.6
        self.assertIsNone(self.session.poll())
        self.deliver(3, self.blocks[1])
        self.assertEqual([(block.number, block.source) for block in self.session.delivered],
                         [(0, 0), (2, 2), (3, 1)])
        self.assertTrue(self.session.idle())

    def test_contents_loss_sends_every_missing_block_again(self):
        self.status(fr.ABORT_COLD, 1, 2)
        self.assertEqual(self.session.resubmitted, [(3, 1), (4, 2)])
        self.assertEqual(self.session.output_next, 3)
        sent = [self.session.next_frame() for _ in range(2)]
        self.assertEqual([(f.header.block, f.payload) for f in sent], [(3, self.blocks[1]), (4, self.blocks[2])])
        self.deliver(3, self.blocks[1])
        self.deliver(4, self.blocks[2])
        self.assertEqual([block.source for block in self.session.delivered], [0, 1, 2])
        self.assertTrue(self.session.idle())

    def test_port_loss_sends_nothing_again(self):
        self.status(9, 1, 2)
        self.assertEqual(self.session.resubmitted, [])
        self.assertIsNone(self.session.next_frame())


if __name__ == "__main__":
    suite = unittest.defaultTestLoader.discover(os.path.dirname(os.path.abspath(__file__)), pattern="test_*.py")
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
