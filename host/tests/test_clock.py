#!/usr/bin/env python3
"""Clock source tests"""

import contextlib
import io
import os
import struct
import sys
import tempfile
import time
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dflhost import bridge as br  # noqa: E402
from dflhost import frames as fr  # noqa: E402
from dflhost import registers as reg  # noqa: E402
from dflhost.__main__ import main  # noqa: E402
from dflhost.clock import Clock, ClockError, SimClock, make_clock  # noqa: E402
from dflhost.stream import HostSession  # noqa: E402
from fake_board import FakeBoard, FakeChannel, FakeDevice  # noqa: E402


class ClockFile:
    def __init__(self):
        handle, self.path = tempfile.mkstemp()
        os.close(handle)
        self.set(0)

    def set(self, picoseconds):
        # Rewrite in place, as the harness does
        with open(self.path, "r+b" if os.path.getsize(self.path) else "wb") as handle:
            handle.write(struct.pack("<Q", picoseconds))

    def remove(self):
        os.unlink(self.path)


class Source(unittest.TestCase):
    def test_default_is_monotonic(self):
        clock = make_clock()
        self.assertIs(clock.source, time.monotonic)
        self.assertNotIsInstance(clock, SimClock)

    def test_sim_clock_reads_picoseconds(self):
        file = ClockFile()
        clock = make_clock(file.path)
        self.assertEqual(clock.now(), 0.0)
        file.set(1_500_000_000_000)
        self.assertEqual(clock.now(), 1.5)
        file.set(1_500_000_250_000)
        self.assertAlmostEqual(clock(), 1.50000025)
        clock.close()
        file.remove()

    def test_short_file_fails(self):
        handle, path = tempfile.mkstemp()
        os.write(handle, b"\x01\x02\x03")
        os.close(handle)
        clock = SimClock(path)
        with self.assertRaises(ClockError):
            clock.now()
        os.unlink(path)

    def test_missing_file_fails(self):
        with self.assertRaises(ClockError):
            SimClock("/nonexistent/clock")

    def test_stopped_simulation_is_reported(self):
        file = ClockFile()
        wall = [0.0]
        clock = SimClock(file.path, stall=60.0, wall=lambda: wall[0])
        clock.now()
        wall[0] = 59.0
        clock.now()
        wall[0] = 61.0
        with self.assertRaises(ClockError):
            clock.now()
        file.set(10)
        self.assertEqual(clock.now(), 1e-11)
        file.remove()

    def test_sleep_follows_the_source(self):
        ticks = iter(range(1000))
        clock = Clock(lambda: next(ticks) * 0.5)
        start = time.monotonic()
        clock.sleep(10.0)
        self.assertLess(time.monotonic() - start, 0.2)


class OneClock(unittest.TestCase):
    def test_abort_wait_runs_on_simulated_time(self):
        file = ClockFile()
        clock = SimClock(file.path)
        session = HostSession(bytes(6), abort_wait=0.2, clock=clock)
        session.submit(b"x" * 100)
        session.credit_granted = 10
        self.assertIsNotNone(session.next_frame())
        time.sleep(0.25)
        self.assertIsNone(session.poll())
        file.set(190_000_000_000)
        self.assertIsNone(session.poll())
        file.set(200_000_000_000)
        request = session.poll()
        self.assertEqual(request.header.code, fr.ACK_ABORT)
        file.remove()

    def test_bridge_reply_waits_on_simulated_time(self):
        file = ClockFile()
        clock = SimClock(file.path, stall=0.3)
        device = FakeDevice(FakeBoard())
        device.silent = True
        bridge = br.Bridge(FakeChannel(device), clock, reply_timeout=1.0)
        start = time.monotonic()
        # The simulated time never moves, so only the stall check can end the wait
        with self.assertRaises(ClockError):
            bridge.read(reg.IDENTITY)
        self.assertGreater(time.monotonic() - start, 0.25)
        file.remove()

    def test_command_line_takes_the_sim_clock(self):
        file = ClockFile()
        out, err = io.StringIO(), io.StringIO()
        with contextlib.redirect_stdout(out), contextlib.redirect_stderr(err):
            code = main(["identify", "--bridge", "/nonexistent/bridge", "--sim-clock", file.path])
        self.assertEqual(code, 4)
        with contextlib.redirect_stdout(out), contextlib.redirect_stderr(err):
            code = main(["identify", "--bridge", "/nonexistent/bridge", "--sim-clock", "/nonexistent/clock"])
        self.assertEqual(code, 4)
        self.assertIn("simulated clock", err.getvalue())
        file.remove()


class FakeLink:
    """Stands in for the raw socket: never answers, records what is sent"""

    def __init__(self, interface, clock, device_mac, log):
        self.host_mac = bytes(6)
        self.sent = []

    def send(self, frame):
        self.sent.append(frame)

    def poll(self):
        return None

    def close(self):
        pass


class RunTimers(unittest.TestCase):
    def setUp(self):
        from dflhost import link
        self.link = link
        self.saved = link.RawLink
        link.RawLink = FakeLink

    def tearDown(self):
        self.link.RawLink = self.saved

    def test_run_limit_and_resend_follow_the_clock(self):
        now = [0.0]

        def source():
            now[0] += 0.01
            return now[0]
        start = time.monotonic()
        with self.assertRaises(TimeoutError) as caught:
            self.link.run("fake0", [b"abc"], timeout=10.0, clock=Clock(source), log=lambda text: None)
        self.assertLess(time.monotonic() - start, 2.0)
        self.assertIn("run limit of 10 s", str(caught.exception))
        self.assertGreater(now[0], 10.0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
