"""Clock source of the host tool"""

import os
import struct
import time

# Longest wall-time pause between two looks at a transport or the clock
POLL_SECONDS = 0.001


class ClockError(Exception):
    pass


class Clock:
    """Seconds from one source, with the waits that every time-out uses"""

    def __init__(self, source=time.monotonic):
        self.source = source

    def now(self):
        return self.source()

    def __call__(self):
        return self.now()

    def pause(self, remaining=POLL_SECONDS):
        time.sleep(max(0.0, min(remaining, POLL_SECONDS)))

    def sleep(self, seconds):
        deadline = self.now() + seconds
        while True:
            remaining = deadline - self.now()
            if remaining <= 0:
                return
            self.pause(remaining)


class SimClock(Clock):
    """Simulated picoseconds from a file that the harness rewrites in place"""

    def __init__(self, path, stall=300.0, wall=time.monotonic):
        try:
            self.fd = os.open(path, os.O_RDONLY)
        except OSError as error:
            raise ClockError(f"simulated clock {path}: {error.strerror}") from error
        self.path = path
        self.stall = stall
        self.wall = wall
        self.last = None
        self.last_change = wall()
        super().__init__(self.read)

    def picoseconds(self):
        # Take a value only when two reads agree, so a read that meets a rewrite is dropped
        previous = None
        while True:
            data = os.pread(self.fd, 8, 0)
            if len(data) < 8:
                raise ClockError(f"simulated clock {self.path} holds {len(data)} bytes, not 8")
            if data == previous:
                return struct.unpack("<Q", data)[0]
            previous = data

    def read(self):
        count = self.picoseconds()
        if count != self.last:
            self.last = count
            self.last_change = self.wall()
        elif self.stall and self.wall() - self.last_change > self.stall:
            raise ClockError(f"simulated clock {self.path} has not moved for {self.stall:g} s "
                             f"of wall time, at {count / 1e12:.6f} s")
        return count / 1e12

    def close(self):
        os.close(self.fd)


def make_clock(sim_path=None, stall=300.0):
    if sim_path is None:
        return Clock()
    return SimClock(sim_path, stall)
