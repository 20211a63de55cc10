#!/usr/bin/env python3
"""Bridge transport and identification tests"""

import contextlib
import io
import os
import sys
import tempfile
import time
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dflhost import bridge as br  # noqa: E402
from dflhost import registers as reg  # noqa: E402
from dflhost import bench  # noqa: E402
from dflhost.__main__ import drive_in_maintenance, main  # noqa: E402
from dflhost.clock import Clock  # noqa: E402
from fake_board import FakeBoard, FakeChannel, FakeDevice, serve_pty, serve_socket  # noqa: E402


def fake_bridge(board=None, clock=None):
    device = FakeDevice(board or FakeBoard())
    return br.Bridge(FakeChannel(device), clock), device


def run_main(argv):
    out, err = io.StringIO(), io.StringIO()
    with contextlib.redirect_stdout(out), contextlib.redirect_stderr(err):
        code = main(argv)
    return code, out.getvalue(), err.getvalue()


class Encoding(unittest.TestCase):
    def test_words_are_little_endian(self):
        self.assertEqual(br.encode([0x0102_0304]), b"\x04\x03\x02\x01")
        self.assertEqual(br.decode(b"\x04\x03\x02\x01\xff"), [0x0102_0304])

    def test_command_headers(self):
        self.assertEqual(br.read_command(0x12, 0x2020), [0x0112_2020])
        self.assertEqual(br.write_command(0x13, 0x0008, 0xCAFE_F00D), [0x0213_0008, 0xCAFE_F00D])
        self.assertEqual(br.echo_command(0x14, 0x5A01), [0x0014_5A01])
        self.assertEqual(br.offload_command(0x15, 128, (1 << 20) + 3), [0x0315_0080, 0x10_0003])


class Commands(unittest.TestCase):
    def test_read_write_echo(self):
        bridge, _ = fake_bridge()
        bridge.write(reg.SCRATCH, 0x1234_5678)
        self.assertEqual(bridge.read(reg.SCRATCH), 0x1234_5678)
        self.assertEqual(bridge.echo(0x5A5A), 0x5A5A)

    def test_error_status_names_the_address(self):
        bridge, _ = fake_bridge()
        with self.assertRaises(reg.RegisterError) as caught:
            bridge.read(0x0FF0)
        self.assertEqual(caught.exception.status, 1)
        self.assertIn("0x0FF0", str(caught.exception))
        self.assertEqual(bridge.try_write(reg.IDENTITY, 0), 1)

    def test_lost_place_finds_it_again(self):
        bridge, device = fake_bridge()
        device.stray_words = [0x8199_0000, 0]
        with self.assertRaises(br.TransportError):
            bridge.read(reg.IDENTITY)
        self.assertEqual(bridge.resyncs, 1)
        self.assertEqual(bridge.read(reg.IDENTITY), reg.IDENTITY_VALUE)

    def test_silent_bridge_times_out_on_the_clock(self):
        ticks = iter(range(10 ** 6))
        clock = Clock(lambda: next(ticks) * 0.25)
        bridge, device = fake_bridge(clock=clock)
        device.silent = True
        start = time.monotonic()
        with self.assertRaises(br.TransportError) as caught:
            bridge.read(reg.IDENTITY)
        self.assertLess(time.monotonic() - start, 0.5)
        self.assertIn("no echo", str(caught.exception))

    def test_offload_reply(self):
        board = FakeBoard()
        board.ring = {8 * 5 + beat: 0x1000_0000_0000 | beat for beat in range(8)}
        bridge, _ = fake_bridge(board)
        reply = bridge.offload(5, 2)
        self.assertEqual((reply.status, reply.granted, reply.beats), (0, 2, 16))
        self.assertEqual(reply.records()[:8], [0x1000_0000_0000 | beat for beat in range(8)])
        self.assertEqual(reply.records()[8:], [0] * 8)


class Identification(unittest.TestCase):
    def test_release_and_hash(self):
        bridge, _ = fake_bridge()
        image = br.identify(bridge)
        self.assertEqual(image.describe(), "image release 1.4, framing version 1, source hash 0x1f2e3d4c")

    def test_earlier_image_without_hash(self):
        bridge, _ = fake_bridge(FakeBoard(version=0x0001_0000, source_hash=None))
        self.assertIn("source hash not available", br.identify(bridge).describe())

    def test_other_framing_refused(self):
        bridge, _ = fake_bridge(FakeBoard(version=0x0002_0102))
        with self.assertRaises(br.ImageRefused) as caught:
            br.identify(bridge)
        self.assertIn("framing version 2", str(caught.exception))

    def test_other_design_refused(self):
        bridge, _ = fake_bridge(FakeBoard(identity=0x1234_5678))
        with self.assertRaises(br.ImageRefused):
            br.identify(bridge)


class CommandLine(unittest.TestCase):
    def socket_path(self, board):
        folder = tempfile.mkdtemp()
        path = os.path.join(folder, "bridge")
        serve_socket(FakeDevice(board), path)
        return path

    def test_identify_over_a_socket(self):
        code, _, err = run_main(["identify", "--bridge", self.socket_path(FakeBoard())])
        self.assertEqual(code, 0, err)
        self.assertIn("image release 1.4, framing version 1, source hash 0x1f2e3d4c", err)

    def test_refusal_exits_3(self):
        code, _, err = run_main(["identify", "--bridge", self.socket_path(FakeBoard(version=0x0002_0102))])
        self.assertEqual(code, 3)
        self.assertIn("refused", err)

    def test_refused_image_runs_no_scan(self):
        board = FakeBoard(version=0x0000_0101)
        code, _, _ = run_main(["sdram-scan", "--bridge", self.socket_path(board)])
        self.assertEqual(code, 3)
        self.assertEqual(board.maintenance_writes, [])

    def test_sdram_scan_sets_the_window(self):
        board = FakeBoard()
        code, out, err = run_main(["sdram-scan", "--bridge", self.socket_path(board), "--edges", "0"])
        self.assertEqual(code, 0, err)
        self.assertIn("sdram-scan: window phases 4 to 11 on edge 0 (8 settings), set phase 7 edge 0", out)
        self.assertEqual((board.phase, board.maintenance), (7, 0))

    def test_sdram_scan_without_window_exits_1(self):
        board = FakeBoard()
        board.sdram_window = {0: set(), 1: set()}
        code, out, _ = run_main(["sdram-scan", "--bridge", self.socket_path(board), "--phases", "0-7"])
        self.assertEqual(code, 1)
        self.assertIn("no passing setting", out)

    def test_memtest_reports_a_stuck_line(self):
        board = FakeBoard()
        board.phase = 5
        board.stuck_line = 63
        code, out, _ = run_main(["memtest", "--bridge", self.socket_path(board), "--words", "16"])
        self.assertEqual(code, 1)
        self.assertIn("data lines 63, chips 3", out)

    def test_trace_offload_writes_labeled_records(self):
        board = FakeBoard()
        board.values.update({reg.TRACE_CONTROL: 0x27, reg.TRACE_PRE_COUNT: 3, reg.TRACE_POST_COUNT: 2,
                             reg.TRACE_ISSUED: 1, reg.TRACE_TRIGGER_INDEX: (1 << 23) - 2,
                             reg.TRACE_START_INDEX: (1 << 23) - 5, reg.TRACE_WRITTEN: 1})
        board.ring = {position % (1 << 23): 0x100_0025_0000 | position % 0x10000 for position in range(-10, 1)}
        code, out, err = run_main(["trace-offload", "--bridge", self.socket_path(board)])
        self.assertEqual(code, 0, err)
        labels = [line.split()[0] for line in out.splitlines()]
        self.assertEqual(labels, ["pre-trigger"] * 3 + ["trigger"] + ["post-trigger"] * 2)
        self.assertIn("3 pre-trigger, 1 trigger, 2 post-trigger", err)

    def test_trace_arm_sets_the_capture(self):
        board = FakeBoard()
        code, _, err = run_main(["trace-arm", "--bridge", self.socket_path(board), "--value", "0x210000",
                                 "--mask", "0xFF0000", "--pre", "100", "--post", "2000"])
        self.assertEqual(code, 0, err)
        self.assertEqual([board.values[address] for address in (reg.TRACE_TRIGGER_VALUE, reg.TRACE_TRIGGER_MASK,
                                                                 reg.TRACE_PRE_COUNT, reg.TRACE_POST_COUNT,
                                                                 reg.TRACE_CONTROL)],
                         [0x210000, 0xFF0000, 100, 2000, 1])

    def test_interrupted_scan_leaves_maintenance(self):
        board = FakeBoard()
        original = board.read

        def read(address):
            if address == reg.SDRAM_ACCESS_HIGH and board.phase == 9:
                raise KeyboardInterrupt
            return original(address)
        board.read = read
        bridge, _ = fake_bridge(board)
        with self.assertRaises(KeyboardInterrupt):
            drive_in_maintenance(bridge, Clock(), bench.sdram_scan(log=lambda text: None))
        self.assertEqual(board.maintenance_writes[-1], 0)
        self.assertEqual(board.maintenance, 0)

    def test_read_and_write_commands(self):
        board = FakeBoard()
        path = self.socket_path(board)
        code, out, err = run_main(["write", "--bridge", path, "0x008", "0xABCD"])
        self.assertEqual(code, 0, err)
        self.assertEqual(board.values[reg.SCRATCH], 0xABCD)

    def test_read_reports_each_status(self):
        code, out, _ = run_main(["read", "--bridge", self.socket_path(FakeBoard()), "0x0", "0x0FF0"])
        self.assertEqual(code, 1)
        self.assertEqual(out.splitlines(), ["0x0000 0x44464C00",
                                            "0x0FF0 status 0x01 (address not decoded or refused)"])

    def test_identify_over_a_character_device(self):
        path, master, slave = serve_pty(FakeDevice(FakeBoard()))
        try:
            code, _, err = run_main(["identify", "--bridge", path])
        finally:
            os.close(slave)
            os.close(master)
        self.assertEqual(code, 0, err)
        self.assertIn("release 1.4", err)

    def test_missing_bridge_exits_4(self):
        code, _, err = run_main(["identify", "--bridge", "/nonexistent/bridge"])
        self.assertEqual(code, 4)
        self.assertIn("error", err)

    def test_regular_file_is_not_a_bridge(self):
        with tempfile.NamedTemporaryFile() as handle:
            code, _, err = run_main(["identify", "--bridge", handle.name])
        self.assertEqual(code, 4)
        self.assertIn("neither", err)


if __name__ == "__main__":
    unittest.main(verbosity=2)
