"""Register map of the prototype"""

# Host port, usb domain
IDENTITY = 0x000
VERSION = 0x004
SCRATCH = 0x008
RESET_CONTROL = 0x010
RESET_STATUS = 0x014
CLOCK_STATUS = 0x018
SOURCE_HASH = 0x02C

IDENTITY_VALUE = 0x4446_4C00
FRAMING_VERSION = 1

# Trace unit, core domain
TRACE_CONTROL = 0x2000
TRACE_TRIGGER_VALUE = 0x2004
TRACE_TRIGGER_MASK = 0x2008
TRACE_PRE_COUNT = 0x200C
TRACE_POST_COUNT = 0x2010
TRACE_ISSUED = 0x2014
TRACE_TRIGGER_INDEX = 0x2018
TRACE_START_INDEX = 0x201C
TRACE_WRITTEN = 0x2020
TRACE_FILL = 0x2034

# SDRAM controller, mem domain
SDRAM_STATUS = 0x3000
SDRAM_ACCESS_ADDR = 0x3040
SDRAM_ACCESS_LOW = 0x3044
SDRAM_ACCESS_HIGH = 0x3048
SDRAM_ACCESS_COMMAND = 0x304C

# MAC transmit and receive
TX_UNACKED_BLOCK = 0x402C
RX_LINK = 0x5000
RX_STREAM = 0x5010
RX_ABORT = 0x5018
RX_FCS_ERRORS = 0x5020

# Capture knobs, ref domain
RX_DELAY = 0x6000
SDRAM_PHASE = 0x6004
MAINTENANCE = 0x6008

RX_DELAY_RESET = 42
RX_DELAY_TAPS = 128
SDRAM_PHASES = 32

STATUS_OK = 0x00
STATUS_NAMES = {
    0x00: "done",
    0x01: "address not decoded or refused",
    0x02: "target domain in reset",
    0x03: "target clock stopped",
    0x04: "no response from the target",
    0x05: "unknown opcode",
    0x06: "offload range outside the trace ring",
    0x07: "memory reset during the offload",
}


class RegisterError(Exception):
    """A register access answered with an error status"""

    def __init__(self, address, status, write=False):
        self.address = address
        self.status = status
        self.write = write
        kind = "write" if write else "read"
        meaning = STATUS_NAMES.get(status, "unknown status")
        super().__init__(f"register {kind} of 0x{address:04X} answered status 0x{status:02X} ({meaning})")
