"""Clause 22 management interface of a PHY"""

import cocotb
from cocotb.triggers import FallingEdge, RisingEdge, Timer
from cocotb.utils import get_sim_time

BASIC_CONTROL = 0x00
BASIC_STATUS = 0x01
IDENTIFIER_HIGH = 0x02
IDENTIFIER_LOW = 0x03
ADVERTISEMENT = 0x04
GIGABIT_CONTROL = 0x09

LINK_STATUS = 1 << 2
CONTROL_RESET = 1 << 15

# Reset values: a 10/100/1000 PHY with auto-negotiation done. The identifier
# belongs to this model only.
DEFAULTS = {
    BASIC_CONTROL: 0x1140,
    BASIC_STATUS: 0x7929,
    IDENTIFIER_HIGH: 0x0DF1,
    IDENTIFIER_LOW: 0x0C01,
    ADVERTISEMENT: 0x01E1,
    0x05: 0xC1E1,
    GIGABIT_CONTROL: 0x0300,
    0x0A: 0x3C00,
    0x0F: 0x3000,
}
WRITABLE = {BASIC_CONTROL, ADVERTISEMENT, GIGABIT_CONTROL} | set(range(0x10, 0x20))

# Management clock limits of IEEE 802.3 clause 22
MDC_PERIOD_MIN_NS = 400.0
MDC_PULSE_MIN_NS = 160.0
PREAMBLE_BITS = 32


class MdioPhy:
    """Answers MDIO reads and writes at one address, with a latching link bit

    The link bit of the basic status register reads 0 once after the link
    has dropped, even if it is back, as the standard requires.
    """

    def __init__(self, dut, address=1, output_delay_ns=300, log=None):
        self.mdc = dut.phy_mdc
        self.mdio = dut.phy_mdio_in
        self.drive = dut.phy_mdio_drive
        self.out = dut.phy_mdio_out
        self.address = address
        self.output_delay_ns = output_delay_ns
        self.log = log or cocotb.log
        self.registers = dict(DEFAULTS)
        self.accesses = []
        self.errors = []
        self._link = True
        self._latched_down = False
        self._tasks = []

    # Link state of the management view
    @property
    def link(self):
        return self._link

    @link.setter
    def link(self, up):
        if not up:
            self._latched_down = True
        self._link = bool(up)

    def start(self):
        self.drive.value = 0
        self.out.value = 0
        self._tasks = [cocotb.start_soon(self._frames()), cocotb.start_soon(self._clock_check())]

    def stop(self):
        for task in self._tasks:
            task.cancel()
        self._tasks = []
        self.drive.value = 0

    def polls(self):
        """Times of the reads of the basic status register"""
        return [when for when, write, _, register, _ in self.accesses if not write and register == BASIC_STATUS]

    # Register file
    def _read(self, register):
        if register == BASIC_STATUS:
            value = self.registers[BASIC_STATUS] & ~LINK_STATUS
            if self._link and not self._latched_down:
                value |= LINK_STATUS
            self._latched_down = not self._link
            return value
        return self.registers.get(register, 0)

    def _write(self, register, value):
        if register == BASIC_CONTROL and value & CONTROL_RESET:
            self.registers = dict(DEFAULTS)
            return
        if register in WRITABLE:
            self.registers[register] = value & 0xFFFF

    def _error(self, message):
        self.errors.append((get_sim_time("ns"), message))
        self.log.error("mdio phy: %s", message)

    # Drive one bit a fixed delay after the rising edge, as a PHY does
    async def _drive_later(self, value):
        await Timer(self.output_delay_ns, "ns")
        if value is None:
            self.drive.value = 0
        else:
            self.out.value = value
            self.drive.value = 1

    def _sample(self):
        text = str(self.mdio.value)
        if text not in ("0", "1"):
            self._error(f"MDIO is {text} at the rising edge of MDC")
            return 1
        return int(text)

    async def _bits(self, count):
        value = 0
        for _ in range(count):
            await RisingEdge(self.mdc)
            value = value << 1 | self._sample()
        return value

    # Frame decoder, one bit per rising edge of MDC
    async def _frames(self):
        while True:
            ones = 0
            while True:
                await RisingEdge(self.mdc)
                if self._sample():
                    ones += 1
                    continue
                if ones >= PREAMBLE_BITS:
                    break
                if ones:
                    self._error(f"start after a preamble of {ones} bits")
                ones = 0
            if await self._bits(1) != 1:
                self._error("start field is not 01")
                continue
            opcode = await self._bits(2)
            phy = await self._bits(5)
            register = await self._bits(5)
            if opcode not in (0b01, 0b10):
                self._error(f"opcode {opcode:02b}")
                continue
            mine = phy == self.address

            # Write: the station drives 10 and the data
            if opcode == 0b01:
                turnaround = await self._bits(2)
                data = await self._bits(16)
                if turnaround != 0b10:
                    self._error(f"write turnaround {turnaround:02b}")
                    continue
                if mine:
                    self._write(register, data)
                    self.accesses.append((get_sim_time("ns"), True, phy, register, data))
                continue

            # Read: the station releases the line, the PHY drives 0 and the data
            await RisingEdge(self.mdc)
            if not self._sample():
                self._error("line low in the first turnaround bit of a read")
            if not mine:
                await self._bits(17)
                continue
            data = self._read(register)
            self.accesses.append((get_sim_time("ns"), False, phy, register, data))
            cocotb.start_soon(self._drive_later(0))
            for bit in range(15, -1, -1):
                await RisingEdge(self.mdc)
                cocotb.start_soon(self._drive_later(data >> bit & 1))
            await RisingEdge(self.mdc)
            cocotb.start_soon(self._drive_later(None))

    # Check the MDC pulse widths and period while frames run
    async def _clock_check(self):
        last_rise = None
        last_fall = None
        while True:
            await RisingEdge(self.mdc)
            rise = get_sim_time("ns")
            if last_rise is not None and rise - last_rise < MDC_PERIOD_MIN_NS:
                self._error(f"MDC period {rise - last_rise:.0f} ns")
            if last_fall is not None and rise - last_fall < MDC_PULSE_MIN_NS:
                self._error(f"MDC low for {rise - last_fall:.0f} ns")
            await FallingEdge(self.mdc)
            last_fall = get_sim_time("ns")
            if last_fall - rise < MDC_PULSE_MIN_NS:
                self._error(f"MDC high for {last_fall - rise:.0f} ns")
            last_rise = rise
