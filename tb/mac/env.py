"""MAC unit test environment: clocks, spool ports, engine stand-in and host"""

import random
import sys
import zlib
from collections import deque
from pathlib import Path

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import Event, ReadOnly, RisingEdge, Timer, with_timeout
from cocotb.utils import get_sim_time

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "host"))
sys.path.insert(0, str(ROOT / "tb" / "models"))

from dflhost import frames as fr  # noqa: E402
from dflhost.stream import HostSession  # noqa: E402
from phy import PhyModel  # noqa: E402

HOST_MAC = bytes.fromhex("020000000002")
RING_UNITS = 1 << 19
POINTER_MASK = (1 << 20) - 1
OUTPUT_BASE = 0x80000
TICK_NS = 20_000
ABORT_WAIT_US = 200 * TICK_NS // 1000
MEM_PERIOD_FS = 8_000_000
CORE_PERIOD_FS = 20_000_000


def compress(data):
    packer = zlib.compressobj(9, zlib.DEFLATED, -15, 9, zlib.Z_FIXED)
    return packer.compress(data) + packer.flush()


class Memory:
    """Spool contents in 64-byte units"""

    def __init__(self):
        self.units = {}

    def unit(self, address):
        if address not in self.units:
            self.units[address] = bytearray(64)
        return self.units[address]

    def write_beat(self, address, beat, data, mask):
        unit = self.unit(address)
        for lane in range(8):
            if mask >> lane & 1:
                unit[beat * 8 + lane] = (data >> (8 * lane)) & 0xFF

    def read_beat(self, address, beat):
        return int.from_bytes(self.unit(address)[beat * 8:beat * 8 + 8], "little")

    def read(self, base, first_unit, length):
        out = bytearray()
        unit = first_unit
        while len(out) < length:
            out += self.unit(base + (unit % RING_UNITS))
            unit += 1
        return bytes(out[:length])

    def write(self, base, first_unit, data):
        for index in range(0, len(data), 64):
            chunk = data[index:index + 64]
            self.unit(base + ((first_unit + index // 64) % RING_UNITS))[:len(chunk)] = chunk


class WritePort:
    """Input ring write port: random stalls, acknowledge after the last beat"""

    def __init__(self, dut, clock, memory, stall=0.2, ack_delay=(4, 40), seed=3):
        self.dut = dut
        self.clock = clock
        self.memory = memory
        self.stall = stall
        self.ack_delay = ack_delay
        self.random = random.Random(seed)
        self.requests = deque()
        self.beats = deque()
        self.acks = []
        self.bursts = 0
        self.up = True

    def start(self):
        self.dut.in_wr_port_up.value = 1
        self.dut.in_wr_req_ready.value = 0
        self.dut.in_wr_wd_ready.value = 0
        self.dut.in_wr_wr_ack.value = 0
        return cocotb.start_soon(self._run())

    def set_up(self, up):
        self.up = up
        self.dut.in_wr_port_up.value = int(up)
        if not up:
            self.requests.clear()
            self.beats.clear()
            self.acks = []

    async def _run(self):
        dut = self.dut
        req = wd = None
        cycle = 0
        while True:
            await RisingEdge(self.clock)
            cycle += 1

            # Transfers at this edge; a port that went down took none
            if not self.up:
                req = wd = None
            if req is not None:
                self.requests.append(req)
            if wd is not None:
                self.beats.append(wd)
            while self.requests and len(self.beats) >= 8:
                address = self.requests.popleft()
                for beat in range(8):
                    data, mask = self.beats.popleft()
                    self.memory.write_beat(address, beat, data, mask)
                self.bursts += 1
                self.acks.append(cycle + self.random.randint(*self.ack_delay))

            # Drive the next cycle
            due = bool(self.acks) and self.acks[0] <= cycle
            if due:
                self.acks.pop(0)
            dut.in_wr_wr_ack.value = int(due and self.up)
            dut.in_wr_req_ready.value = int(self.up and self.random.random() >= self.stall)
            dut.in_wr_wd_ready.value = int(self.up and self.random.random() >= self.stall)

            await ReadOnly()
            req = wd = None
            if dut.in_wr_req_valid.value and dut.in_wr_req_ready.value:
                req = int(dut.in_wr_req_addr.value)
            if dut.in_wr_wd_valid.value and dut.in_wr_wd_ready.value:
                wd = (int(dut.in_wr_wd_data.value), int(dut.in_wr_wd_mask.value))


class ReadPort:
    """Output ring read port: in-order bursts after a latency, with gaps"""

    def __init__(self, dut, clock, memory, stall=0.2, latency=(6, 30), seed=5):
        self.dut = dut
        self.clock = clock
        self.memory = memory
        self.stall = stall
        self.latency = latency
        self.random = random.Random(seed)
        self.pending = deque()
        self.up = True

    def start(self):
        self.dut.out_rd_port_up.value = 1
        self.dut.out_rd_req_ready.value = 0
        self.dut.out_rd_rd_valid.value = 0
        self.dut.out_rd_rd_data.value = 0
        return cocotb.start_soon(self._run())

    def set_up(self, up):
        self.up = up
        self.dut.out_rd_port_up.value = int(up)
        if not up:
            self.pending.clear()

    async def _run(self):
        dut = self.dut
        cycle = 0
        req = None
        beat = 0
        sent = False
        while True:
            await RisingEdge(self.clock)
            cycle += 1
            if req is not None and self.up:
                self.pending.append([cycle + self.random.randint(*self.latency), req])
            if sent:
                beat += 1
                if beat == 8:
                    beat = 0
                    self.pending.popleft()

            # Offer the next beat
            sent = False
            if self.up and self.pending and self.pending[0][0] <= cycle and self.random.random() >= self.stall:
                dut.out_rd_rd_valid.value = 1
                dut.out_rd_rd_data.value = self.memory.read_beat(self.pending[0][1], beat)
                sent = True
            else:
                dut.out_rd_rd_valid.value = 0
            dut.out_rd_req_ready.value = int(self.up and self.random.random() >= self.stall)

            await ReadOnly()
            req = None
            if dut.out_rd_req_valid.value and dut.out_rd_req_ready.value:
                req = int(dut.out_rd_req_addr.value)
            if sent and not dut.out_rd_rd_ready.value:
                raise AssertionError("rd_ready low while a beat was offered")


class Engine:
    """Stand-in for the scheduler and reassembly: input records to output slots"""

    def __init__(self, dut, memory, log, in_free=0):
        self.dut = dut
        self.memory = memory
        self.log = log
        self.read_unit = 0
        self.free_offset = in_free
        self.in_free = in_free
        self.reserve = 0
        self.records = []
        self.errors = []
        self.running = True
        self.slot_status = 0
        self.bad_slots = set()

    def start(self):
        self.dut.in_free_core.value = self.in_free & POINTER_MASK
        self.dut.out_done_core.value = 0
        return cocotb.start_soon(self._run())

    async def _run(self):
        while True:
            await Timer(500, "ns")
            if not self.running:
                continue
            commit = int(self.dut.in_commit_core.value)
            while (commit - self.read_unit) & POINTER_MASK:
                self._take_record()

    def _take_record(self):
        head = self.memory.read(0, self.read_unit, 64)
        beat0 = int.from_bytes(head[0:8], "little")
        beat1 = int.from_bytes(head[8:16], "little")
        magic, stream, block = beat0 & 0xFFFF, beat0 >> 16 & 0xFFFF, beat0 >> 32
        length = beat1 & 0xFFFFFFFF
        if magic != 0xDF10 or not 1 <= length <= 65536 or any(head[16:]):
            self.errors.append(f"bad descriptor at unit {self.read_unit}: {head[:16].hex()}")
            raise AssertionError(self.errors[-1])
        data = self.memory.read(0, self.read_unit + 1, length)
        self.records.append((stream, block, data))
        packed = compress(data)

        # Write the output slot and release it
        slot = bytearray(64)
        magic = 0xBAD0 if block in self.bad_slots else 0xDF20
        slot[0:8] = (magic | stream << 16 | block << 32).to_bytes(8, "little")
        slot[8:16] = (length | len(packed) << 32).to_bytes(8, "little")
        slot[16:24] = self.slot_status.to_bytes(8, "little")
        self.memory.write(OUTPUT_BASE, self.reserve, bytes(slot) + packed)
        self.reserve = (self.reserve + fr.slot_units(length)) & POINTER_MASK
        self.dut.out_done_core.value = self.reserve
        self.read_unit = (self.read_unit + fr.record_units(length)) & POINTER_MASK
        self.in_free = (self.read_unit + self.free_offset) & POINTER_MASK
        self.dut.in_free_core.value = self.in_free
        self.log.info("engine: block %d of stream %d, %d bytes, %d compressed", block, stream,
                      length, len(packed))


class Host:
    """Sends blocks against credit and checks what comes back"""

    def __init__(self, phy, log):
        self.phy = phy
        self.log = log
        self.session = HostSession(HOST_MAC, abort_wait=ABORT_WAIT_US * 1e-6,
                                   clock=lambda: get_sim_time("ns") * 1e-9)
        self.inputs = {}
        self.frames = []
        self.failures = []
        self.send_filter = None
        self.send_error = None
        self.receive_filter = None
        self.allow_cut = False
        self.sources = {fr.DEVICE_MAC}
        self.hold = False
        self.send_acks = True
        self._wake = Event()
        self._tasks = []

    def start(self):
        self._tasks = [cocotb.start_soon(self._sender()), cocotb.start_soon(self._receiver())]

    def submit(self, data):
        number = self.session.submit(data)
        self.inputs[number] = bytes(data)
        self._wake.set()
        return number

    async def _sender(self):
        while True:
            frame = None if self.hold else self.session.next_frame()
            if frame is None:
                request = None if self.hold else self.session.poll()
                if request is not None:
                    self.log.info("host: asking for an abort")
                    await self.phy.send(fr.build(request))
                    continue
                self._wake.clear()
                try:
                    await with_timeout(self._wake.wait(), 5, "us")
                except cocotb.triggers.SimTimeoutError:
                    pass
                continue
            wire = fr.build(frame)
            if self.send_filter is not None:
                wire = self.send_filter(frame, wire)
                if wire is None:
                    continue
            error_at = self.send_error(frame) if self.send_error is not None else None
            await self.phy.send(wire, error_at=error_at)

    async def _receiver(self):
        while True:
            wire = await self.phy.receive()
            try:
                frame = fr.parse(wire)
            except fr.FrameError as error:
                if not self.allow_cut:
                    self.failures.append(f"unparsable frame: {error}")
                continue
            self.frames.append((get_sim_time("ns"), frame.header))
            if frame.source not in self.sources or frame.destination not in (HOST_MAC, fr.BROADCAST):
                self.failures.append(f"frame from {frame.source.hex()} to {frame.destination.hex()}")
            if frame.header.type != fr.TYPE_OUTPUT:
                self.log.info("host: %s", fr.describe(frame))
            if self.receive_filter is not None and not self.receive_filter(frame):
                continue
            before = len(self.session.delivered)
            replies = self.session.handle(frame)
            for block in self.session.delivered[before:]:
                self._check(block)
            for reply in replies if self.send_acks else []:
                cocotb.start_soon(self.phy.send(fr.build(reply)))
            self._wake.set()

    def _check(self, block):
        data = self.inputs.get(block.source)
        try:
            restored = zlib.decompress(bytes(block.data), -15)
        except zlib.error as error:
            self.failures.append(f"block {block.number}: {error}")
            return
        if restored != data:
            at = next((i for i, (a, b) in enumerate(zip(restored, data)) if a != b), min(len(restored), len(data)))
            self.failures.append(f"block {block.number}: inflated bytes differ at {at} of {len(data)} "
                                 f"({restored[at:at + 8].hex()} for {data[at:at + 8].hex()})")
        else:
            self.log.info("host: block %d restored (%d bytes)", block.number, len(data))

    def frames_of(self, kind):
        return [header for _, header in self.frames if header.type == kind]

    async def wait_done(self, limit_us):
        start = get_sim_time("us")
        while not self.session.idle():
            if get_sim_time("us") - start > limit_us:
                raise AssertionError(f"{len(self.session.blocks)} blocks outstanding after {limit_us} us")
            await Timer(2, "us")
        if self.failures:
            raise AssertionError("; ".join(self.failures))


class Bench:
    """Clocks, resets, ports and register access around the MAC"""

    def __init__(self, dut, speed=1000, rx_ppm=60.0, in_free=0, stall=0.2, tick_ns=TICK_NS):
        self.dut = dut
        self.log = dut._log
        self.memory = Memory()
        self.phy = PhyModel(dut, period_ns=8.0, speed=speed, drift_ppm=2.0)
        self.phy.set_ppm(rx_ppm)
        self.write_port = WritePort(dut, dut.rgmii_rxc, self.memory, stall=stall)
        self.read_port = ReadPort(dut, dut.clk_mem125, self.memory, stall=stall)
        self.engine = Engine(dut, self.memory, self.log, in_free=in_free)
        self.host = Host(self.phy, self.log)
        self.tick = 0
        self.tick_ns = tick_ns

    async def start(self):
        dut = self.dut
        for name in ("rx_rst_n", "tx_rst_n", "core_rst_n", "ring_rst_n"):
            getattr(dut, name).value = 0
        dut.tx_park.value = 1
        dut.rx_clock_lost.value = 0
        dut.millisecond_toggle.value = 0
        dut.sdram_cold.value = 0
        dut.phy_int_n.value = 1
        dut.record_abort_core.value = 0
        dut.record_unit_core.value = 0
        dut.record_block_core.value = 0
        dut.phy_mdio_in.value = 1
        for prefix in ("rb_rx_", "rb_tx_"):
            getattr(dut, prefix + "req_valid").value = 0
            getattr(dut, prefix + "req_write").value = 0
            getattr(dut, prefix + "req_addr").value = 0
            getattr(dut, prefix + "req_wdata").value = 0
        Clock(dut.clk_mem125, MEM_PERIOD_FS, "fs").start()
        cocotb.start_soon(self._shifted_clock())
        Clock(dut.clk_core, CORE_PERIOD_FS, "fs").start()
        await self.phy.start()
        self.write_port.start()
        self.read_port.start()
        self.engine.start()
        cocotb.start_soon(self._ticks())

        # Leave reset: rings first, then the domains
        await Timer(200, "ns")
        dut.ring_rst_n.value = 1
        await Timer(100, "ns")
        dut.core_rst_n.value = 1
        await self.release_tx()
        await self.release_rx()
        self.host.start()
        self.log.info("bench: out of reset at %.2f us", get_sim_time("us"))

    async def _shifted_clock(self):
        self.dut.clk_txc.value = 0
        await Timer(MEM_PERIOD_FS // 4, "fs")
        Clock(self.dut.clk_txc, MEM_PERIOD_FS, "fs").start()

    async def _ticks(self):
        while True:
            await Timer(self.tick_ns // 2, "ns")
            self.tick ^= 1
            self.dut.millisecond_toggle.value = self.tick

    async def release_tx(self):
        await RisingEdge(self.dut.clk_mem125)
        self.dut.tx_park.value = 0
        await RisingEdge(self.dut.clk_mem125)
        self.dut.tx_rst_n.value = 1

    async def reset_tx(self, cycles=20):
        await RisingEdge(self.dut.clk_mem125)
        self.dut.tx_park.value = 1
        await RisingEdge(self.dut.clk_mem125)
        self.dut.tx_rst_n.value = 0
        for _ in range(cycles):
            await RisingEdge(self.dut.clk_mem125)
        await self.release_tx()

    async def release_rx(self):
        await RisingEdge(self.dut.rgmii_rxc)
        self.dut.rx_rst_n.value = 1

    async def assert_rx_reset(self):
        self.dut.rx_rst_n.value = 0

    # Register access
    async def access(self, domain, address, write=False, data=0, limit=64):
        dut = self.dut
        prefix = "rb_rx_" if domain == "rx" else "rb_tx_"
        clock = dut.rgmii_rxc if domain == "rx" else dut.clk_mem125
        await RisingEdge(clock)
        getattr(dut, prefix + "req_valid").value = 1
        getattr(dut, prefix + "req_write").value = int(write)
        getattr(dut, prefix + "req_addr").value = address
        getattr(dut, prefix + "req_wdata").value = data
        while True:
            await RisingEdge(clock)
            if getattr(dut, prefix + "req_ready").value:
                break
        getattr(dut, prefix + "req_valid").value = 0
        for _ in range(limit):
            await ReadOnly()
            if getattr(dut, prefix + "rsp_valid").value:
                return int(getattr(dut, prefix + "rsp_error").value), int(getattr(dut, prefix + "rsp_rdata").value)
            await RisingEdge(clock)
        raise AssertionError(f"no response to 0x{address:04X} in {limit} cycles")

    async def read(self, domain, address):
        error, value = await self.access(domain, address)
        if error:
            raise AssertionError(f"read of 0x{address:04X} answered an error")
        return value

    async def wait_frame(self, kind, limit_us, count=1, match=None):
        start = get_sim_time("us")
        while True:
            found = [h for h in self.host.frames_of(kind) if match is None or match(h)]
            if len(found) >= count:
                return found[count - 1]
            if get_sim_time("us") - start > limit_us:
                raise AssertionError(f"no frame of type {kind} within {limit_us} us")
            await Timer(1, "us")
