"""Host side of the block framing"""

from .frames import (Frame, FrameError, Header, build, parse, describe,
                     block_frames, credit_units, record_units, slot_units)
from .stream import HostSession

__all__ = ["Frame", "FrameError", "Header", "HostSession", "build", "parse",
           "describe", "block_frames", "credit_units", "record_units",
           "slot_units"]
