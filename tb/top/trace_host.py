# Trace capture and offload through the FIFO bridge

from dataclasses import dataclass

from cocotb.triggers import RisingEdge, Timer
from cocotb.utils import get_sim_time

from host import CheckFailure

# Trace registers, core domain
TRACE_BASE = 0x2000
CONTROL = TRACE_BASE + 0x000
TRIGGER_VALUE = TRACE_BASE + 0x004
TRIGGER_MASK = TRACE_BASE + 0x008
PRE_COUNT = TRACE_BASE + 0x00C
POST_COUNT = TRACE_BASE + 0x010
ISSUED = TRACE_BASE + 0x014
TRIGGER_INDEX = TRACE_BASE + 0x018
START_INDEX = TRACE_BASE + 0x01C
WRITTEN = TRACE_BASE + 0x020
DROPPED = TRACE_BASE + 0x024
OVERFLOW = TRACE_BASE + 0x028
TIME_LOW = TRACE_BASE + 0x02C
TIME_HIGH = TRACE_BASE + 0x030
FILL = TRACE_BASE + 0x034
SEQUENCE = TRACE_BASE + 0x038
SEQ_VALUE = TRACE_BASE + 0x03C
SEQ_MASK = TRACE_BASE + 0x040
SEQ_COUNT = TRACE_BASE + 0x044
SEQ_WINDOW = TRACE_BASE + 0x048

COUNTERS = {"issued": ISSUED, "trigger_index": TRIGGER_INDEX, "start_index": START_INDEX,
            "written": WRITTEN, "dropped": DROPPED, "overflow": OVERFLOW}

# Trace ring in the SDRAM, 8 records per 64-byte burst
RING_RECORDS = 1 << 23
RING_FIRST_BURST = 0x10_0000
RING_BURSTS = RING_RECORDS // 8
POST_ALL = RING_RECORDS - 1

# Offload command and replies
OP_OFFLOAD = 0x03
REPLY_OFFLOAD = 0x83
REPLY_TRAILER = 0x84
STATUS_OK = 0x00
STATUS_MEMORY_RESET = 0x07

# Event sources
SOURCE_ENGINE = 1
SOURCE_MAC = 2
SOURCE_SDRAM = 3
SOURCE_BRIDGE = 4
SOURCE_LANE = 8
SOURCE_FILL = 15


@dataclass(frozen=True)
class Record:
    index: int
    timestamp: int
    source: int
    code: int
    data: int

    @property
    def event(self):
        """Bits 23 to 0, the part that the trigger compares"""
        return self.source << 20 | self.code << 16 | self.data

    def __str__(self):
        return (f"record {self.index}: t {self.timestamp} source {self.source} code {self.code} "
                f"data 0x{self.data:04X}")


def decode(index, word):
    return Record(index, word >> 24, word >> 20 & 0xF, word >> 16 & 0xF, word & 0xFFFF)


class OffloadReply:
    """Words of one offload reply: header, granted count, data, trailer"""

    def __init__(self, header, granted, data, trailer, beats):
        self.header = header
        self.granted = granted
        self.data = data
        self.trailer = trailer
        self.beats = beats

    @property
    def status(self):
        return self.trailer >> 8 & 0xFF

    def words64(self):
        return [self.data[2 * i] | self.data[2 * i + 1] << 32 for i in range(len(self.data) // 2)]


class TraceHost:
    """Trace registers and ring offload for a started Board"""

    def __init__(self, board, chunk_bursts=128, words_per_us=60):
        self.board = board
        self.log = board.log
        self.chunk_bursts = chunk_bursts
        self.words_per_us = words_per_us

    # Registers
    async def write(self, address, value):
        status = await self.board.write(address, value)
        if status != STATUS_OK:
            raise CheckFailure(f"trace register 0x{address:04X} refused a write with status {status}")

    async def read(self, address):
        return await self.board.read_ok(address)

    async def configure(self, value=0, mask=0, pre=0, post=POST_ALL, fill=False):
        for address, word in ((TRIGGER_VALUE, value), (TRIGGER_MASK, mask), (PRE_COUNT, pre),
                              (POST_COUNT, post), (FILL, int(fill))):
            await self.write(address, word)

    async def arm(self):
        await self.write(CONTROL, 1)
        self.log.info("trace: armed at %.1f us", get_sim_time("us"))

    async def stop(self):
        await self.write(CONTROL, 0)
        self.log.info("trace: stopped at %.1f us", get_sim_time("us"))

    async def control(self):
        """(armed, triggered, done)"""
        value = await self.read(CONTROL)
        return bool(value & 1), bool(value & 2), bool(value & 4)

    async def status(self):
        """CONTROL read as a dictionary of its fields"""
        value = await self.read(CONTROL)
        return {"armed": value & 1, "triggered": value >> 1 & 1, "done": value >> 2 & 1,
                "broken": value >> 3 & 1, "stage": value >> 4 & 1, "count": value >> 16 & 0xFF}

    async def configure_sequence(self, on, value=0, mask=0, count=1, window=0):
        for address, word in ((SEQUENCE, int(on)), (SEQ_VALUE, value), (SEQ_MASK, mask), (SEQ_COUNT, count),
                              (SEQ_WINDOW, window)):
            await self.write(address, word)

    async def counters(self):
        values = {name: await self.read(address) for name, address in COUNTERS.items()}
        values["time"] = await self.read(TIME_HIGH) << 32 | await self.read(TIME_LOW)
        return values

    async def wait_done(self, limit_us, poll_us=5):
        """Wait until the capture has its post-trigger records"""
        deadline = get_sim_time("us") + limit_us
        while True:
            armed, triggered, done = await self.control()
            if done:
                return
            if get_sim_time("us") > deadline:
                raise CheckFailure(f"trace capture not done after {limit_us} us "
                                   f"(armed {armed}, triggered {triggered})")
            await Timer(poll_us, "us")

    async def wait_written(self, limit_us, poll_us=2):
        """Wait until every issued record is acknowledged by the SDRAM, return the count"""
        deadline = get_sim_time("us") + limit_us
        while True:
            issued = await self.read(ISSUED)
            written = await self.read(WRITTEN)
            if written > issued:
                raise CheckFailure(f"WRITTEN {written} above ISSUED {issued}")
            if written == issued and await self.read(ISSUED) == issued:
                return issued
            if get_sim_time("us") > deadline:
                raise CheckFailure(f"WRITTEN {written} of {issued} records after {limit_us} us")
            await Timer(poll_us, "us")

    # Offload
    async def offload_bursts(self, first_burst, count, allow_reset=False):
        """One offload command of count bursts from ring burst first_burst, as an OffloadReply.

        Returns None when the reply never completes (a usb reset lost it).
        """
        port = self.board.registers
        bridge = self.board.bridge
        async with port.lock:
            port.tag = (port.tag + 1) & 0xFF
            tag = port.tag
            command = OP_OFFLOAD << 24 | tag << 16 | count & 0xFFFF
            bridge.send([command, RING_FIRST_BURST + first_burst % RING_BURSTS])
            total = 2 + 16 * count + 2
            limit_us = 50 + total / self.words_per_us * 4
            deadline = get_sim_time("us") + limit_us
            words = []
            while len(words) < total:
                if bridge.from_fpga:
                    words.extend(bridge.take(min(len(bridge.from_fpga), total - len(words))))
                    continue
                if get_sim_time("us") > deadline:
                    if allow_reset:
                        self.log.info("trace: offload reply stopped after %d of %d words", len(words), total)
                        port.lost += 1
                        await port._resync()
                        return OffloadReply(words[0] if words else None, None, words[2:], None, len(words))
                    raise CheckFailure(f"offload of {count} bursts: {len(words)} of {total} words "
                                       f"after {limit_us:.0f} us")
                await RisingEdge(port.clk)
        header, granted = words[0], words[1]
        if header >> 24 != REPLY_OFFLOAD or header >> 16 & 0xFF != tag:
            raise CheckFailure(f"offload reply header 0x{header:08X} to command 0x{command:08X}")
        trailer, beats = words[-2], words[-1]
        if trailer >> 24 != REPLY_TRAILER or trailer >> 16 & 0xFF != tag:
            raise CheckFailure(f"offload trailer 0x{trailer:08X} to command 0x{command:08X}")
        return OffloadReply(header, granted, words[2:-2], trailer, beats)

    async def offload(self, first_index, count):
        """Records first_index to first_index + count - 1 of the ring, decoded"""
        if count <= 0:
            return []
        first_burst = first_index // 8
        last_burst = (first_index + count - 1) // 8
        records = []
        burst = first_burst
        start_us = get_sim_time("us")
        while burst <= last_burst:
            bursts = min(self.chunk_bursts, last_burst - burst + 1)
            reply = await self.offload_bursts(burst, bursts)
            if reply.status != STATUS_OK or reply.granted != bursts or reply.beats != 8 * bursts:
                raise CheckFailure(f"offload of bursts {burst} to {burst + bursts - 1}: status {reply.status}, "
                                   f"{reply.granted} granted, {reply.beats} beats read")
            for offset, word in enumerate(reply.words64()):
                index = 8 * burst + offset
                if first_index <= index < first_index + count:
                    records.append(decode(index, word))
            burst += bursts
        self.log.info("trace: offloaded records %d to %d in %.1f us", first_index, first_index + count - 1,
                      get_sim_time("us") - start_us)
        return records

    async def offload_capture(self):
        """Every record from START_INDEX to ISSUED of the finished capture"""
        issued = await self.wait_written(limit_us=500)
        start = await self.read(START_INDEX)
        return await self.offload(start, issued - start)
