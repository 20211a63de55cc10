# Run-time knobs, maintenance and identification

from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from board import STATUS_NOT_DECODED, STATUS_OK
from host import CheckFailure

# Host port, usb domain
VERSION = 0x0004
SOURCE_HASH = 0x002C
VERSION_EXPECTED = 0x0001_0104

# Knob target, ref domain
RX_DELAY = 0x6000
SDRAM_PHASE = 0x6004
MAINTENANCE = 0x6008

RX_DELAY_RESET = 42
RX_TAPS = 128
PHASE_STEPS = 32
EDGES = 2

# Error response of the host port
STATUS_ERROR = STATUS_NOT_DECODED


def rx_fields(value):
    return {"reached": value & 0x7F, "stepping": value >> 8 & 1, "saturated": value >> 9 & 1,
            "target": value >> 16 & 0x7F}


def phase_fields(value):
    return {"reached": value & 0x1F, "stepping": value >> 7 & 1, "edge": value >> 8 & 1,
            "target": value >> 16 & 0x1F}


def maintenance_fields(value):
    return {"on": value & 1, "powering": value >> 1 & 1, "held": value >> 2 & 1}


class Knobs:
    """Receive delay, SDRAM phase and maintenance registers of a started Board"""

    def __init__(self, board):
        self.board = board
        self.log = board.log

    # Receive delay
    async def rx_delay(self):
        return rx_fields(await self.board.read_ok(RX_DELAY))

    async def set_rx_delay(self, taps, wait=True, limit_us=400):
        status = await self.board.write(RX_DELAY, taps)
        if status != STATUS_OK:
            raise CheckFailure(f"RX_DELAY write of {taps} answered status {status}")
        if wait:
            return await self.wait_rx_delay(taps, limit_us)
        return None

    async def wait_rx_delay(self, taps, limit_us=400):
        deadline = get_sim_time("us") + limit_us
        while True:
            fields = await self.rx_delay()
            if fields["reached"] == taps and not fields["stepping"]:
                return fields
            if get_sim_time("us") > deadline:
                raise CheckFailure(f"RX_DELAY {fields} {limit_us} us after a write of {taps}")
            await Timer(2, "us")

    # SDRAM phase and capture edge
    async def sdram_phase(self):
        return phase_fields(await self.board.read_ok(SDRAM_PHASE))

    async def write_sdram_phase(self, phase, edge):
        return await self.board.write(SDRAM_PHASE, edge << 8 | phase & 0x1F)

    async def set_sdram_phase(self, phase, edge, limit_us=400):
        status = await self.write_sdram_phase(phase, edge)
        if status != STATUS_OK:
            raise CheckFailure(f"SDRAM_PHASE write of phase {phase}, edge {edge} answered status {status}")
        deadline = get_sim_time("us") + limit_us
        while True:
            fields = await self.sdram_phase()
            if fields["reached"] == phase and fields["edge"] == edge and not fields["stepping"]:
                return fields
            if get_sim_time("us") > deadline:
                raise CheckFailure(f"SDRAM_PHASE {fields} {limit_us} us after a write of phase {phase}, "
                                   f"edge {edge}")
            await Timer(2, "us")

    # Maintenance
    async def maintenance(self):
        return maintenance_fields(await self.board.read_ok(MAINTENANCE))

    async def enter_maintenance(self, limit_us=200):
        if await self.board.write(MAINTENANCE, 1) != STATUS_OK:
            raise CheckFailure("MAINTENANCE write of 1 refused")
        deadline = get_sim_time("us") + limit_us
        while True:
            fields = await self.maintenance()
            if fields["on"] and fields["held"]:
                self.log.info("knobs: maintenance on at %.1f us, %s", get_sim_time("us"), fields)
                return fields
            if get_sim_time("us") > deadline:
                raise CheckFailure(f"MAINTENANCE {fields} {limit_us} us after the write of 1")
            await Timer(2, "us")

    async def leave_maintenance(self, limit_us=600):
        """Leave, and wait until the power-up sequence has ended and the ports are up"""
        if await self.board.write(MAINTENANCE, 0) != STATUS_OK:
            raise CheckFailure("MAINTENANCE write of 0 refused")
        start = get_sim_time("us")
        seen_powering = False
        while True:
            fields = await self.maintenance()
            seen_powering = seen_powering or bool(fields["powering"])
            if not fields["on"] and not fields["powering"] and not fields["held"]:
                self.log.info("knobs: maintenance left, ports up %.1f us after the write", get_sim_time("us") - start)
                return seen_powering
            if get_sim_time("us") - start > limit_us:
                raise CheckFailure(f"MAINTENANCE {fields} {limit_us} us after the write of 0")
            await Timer(5, "us")


# Host-tool bench generators against the board
def bench_module():
    try:
        from dflhost import bench
    except ImportError as error:
        raise CheckFailure(f"the host tool has no bench scans to drive: {error}")
    return bench


async def drive_bench(board, generator):
    """Run one of the host tool's scan generators against the board's own models"""
    bench = bench_module()
    from dflhost import frames as fr

    async def execute(operation):
        if isinstance(operation, bench.Read):
            status, data = await board.read(operation.address)
            if status != STATUS_OK:
                raise bench.RegisterError(operation.address, status)
            return data
        if isinstance(operation, bench.Write):
            status = await board.write(operation.address, operation.value)
            if status != STATUS_OK:
                raise bench.RegisterError(operation.address, status)
            return None
        if isinstance(operation, bench.Now):
            return get_sim_time("ns") / 1e9
        if hasattr(bench, "Pause") and isinstance(operation, bench.Pause):
            await Timer(max(1, round(operation.seconds * 1e9)), "ns")
            return None
        if isinstance(operation, bench.Send):
            await board.phy.send(fr.build(operation.frame))
            return None
        if isinstance(operation, bench.Receive):
            deadline = get_sim_time("ns") + operation.timeout * 1e9
            while True:
                while board.phy.received:
                    try:
                        frame = fr.parse(board.phy.received.popleft())
                    except fr.FrameError:
                        continue
                    board.bench_frames.append(frame)
                    return frame
                if get_sim_time("ns") >= deadline:
                    return None
                await Timer(200, "ns")
        raise CheckFailure(f"unknown bench operation {operation!r}")

    return await bench.drive_async(generator, execute)
