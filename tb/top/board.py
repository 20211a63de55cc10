# Board around the top level

import math
import os
import re
import sys
from pathlib import Path

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import Lock, RisingEdge, Timer
from cocotb.utils import get_sim_time

from host import CheckFailure, Host
from model import ROOT

sys.path.insert(0, str(ROOT / "tb" / "models"))

REF_PERIOD_NS = 40.0
USB_PERIOD_NS = 10.0
RX_PERIOD_NS = 8.0

# Host-port registers
IDENTITY = 0x0000
SCRATCH = 0x0008
RESET_CONTROL = 0x0010
RESET_STATUS = 0x0014
CLOCK_STATUS = 0x0018
TIMEOUTS = 0x0024
IDENTITY_VALUE = 0x4446_4C00

STATUS_OK = 0x00
STATUS_NOT_DECODED = 0x01
STATUS_IN_RESET = 0x02
STATUS_CLOCK_STOPPED = 0x03
STATUS_TIMEOUT = 0x04

# Trace unit
TRACE_CONTROL = 0x2000
TRACE_TRIGGER_VALUE = 0x2004
TRACE_MASK = 0x2008
TRACE_PRE = 0x200C
TRACE_POST = 0x2010

# Harness parameters of the build, as NAME=VALUE words
PARAMETERS = dict(item.split("=", 1) for item in os.environ.get("TOP_TB_PARAMETERS", "").split())

DOMAINS = {"core": 0, "mem": 1, "tx": 2, "rx": 3, "usb": 4}

# Register-bus target port of the probe in each domain, and its clock in the top level
TARGET_PORTS = {"core": (1, "clk_core"), "mem": (2, "clk_mem125"), "tx": (3, "clk_mem125"), "rx": (4, "clk_rx")}

# A writable register in each domain, the bits that read back, a value that
# must be written instead of the test pattern, and the reset value where the
# interface documents give one. The receive probe is the device MAC, so it is
# written with its reset value to keep frames flowing.
PROBES = {
    "usb": (SCRATCH, 0xFFFF_FFFF, None, 0),
    "core": (TRACE_TRIGGER_VALUE, 0x00FF_FFFF, None, 0),
    "mem": (0x3040, 0x00FF_FFFF, None, None),
    "tx": (0x4008, 0x0000_FFFF, None, 0xFFFF),
    "rx": (0x5008, 0x0000_FFFF, 0x0000_0200, 0x0200),
}

# SDRAM power-up wait of the specification, 25,000 mem125 cycles
SDRAM_POWER_UP_US = 200.0

# Engine, SDRAM and MAC receive registers
ENGINE_CONTROL = 0x1004
ENGINE_IN_READ = 0x1010
ENGINE_LANE_BYTES = 0x1100
SDRAM_STATUS = 0x3000
SDRAM_ACCESS_ADDR = 0x3040
SDRAM_ACCESS_LOW = 0x3044
SDRAM_ACCESS_HIGH = 0x3048
SDRAM_ACCESS_COMMAND = 0x304C
RX_STREAM = 0x5010
RX_LAST_BLOCK = 0x5014
RX_CREDIT = 0x5034

DUMP = [
    (RESET_STATUS, "reset status"), (CLOCK_STATUS, "clock status"),
    (0x1000, "engine status"), (0x1004, "engine control"), (0x1008, "dispatched"), (0x100C, "done"),
    (0x1010, "in_read"), (0x1014, "in_free"), (0x1018, "out_reserve"), (0x101C, "out_done"),
    (0x5000, "rx link"), (0x5010, "rx stream"), (0x5014, "rx last block"), (0x5018, "rx abort"),
    (0x501C, "rx frames"), (0x5024, "rx drops"), (0x5028, "rx acks"), (0x502C, "in_write"),
    (0x5030, "in_commit"), (0x5034, "rx credit"),
    (0x4000, "tx status"), (0x4010, "tx output"), (0x4014, "tx credit"), (0x4018, "tx status frames"),
    (0x401C, "tx restarts"), (0x4020, "out_free"), (0x4024, "tx send"), (0x4028, "tx out_done"),
]

# RGMII receive window in delay taps on the assumed figures of the interface
# budget, at the middle of each range: data valid 1.2 ns either side of the
# RXC edge at the PHY pins, 0.025 ns a tap, RXC pin to IDDRX1F 2.101 ns, data
# pin to IDDRX1F 1.001 ns plus the taps, IDDRX1F setup 0.305 and hold 0.197
TAP_NS = 0.025
RX_VALID_NS = 1.2
RX_CLOCK_NS = 2.101
RX_DATA_NS = 1.001
RX_SETUP_NS = 0.305
RX_HOLD_NS = 0.197


def rx_window(shift_ns=0.0):
    """(first, last) tap count whose capture lies in the eye, with the
    clock shift_ns later against the data than the budget assumes"""
    clock = RX_CLOCK_NS + shift_ns
    first = (clock + RX_HOLD_NS - RX_VALID_NS - RX_DATA_NS) / TAP_NS
    last = (clock - RX_SETUP_NS + RX_VALID_NS - RX_DATA_NS) / TAP_NS
    return max(0, math.ceil(first)), min(127, math.floor(last))


# Places where the receive delay cell keeps its tap count, newest first
RX_TAP_PATHS = [
    "u_top.u_rx_delay.g_delay[0].u_delay.taps",
]


OP_ECHO = 0x00
OP_READ = 0x01
OP_WRITE = 0x02
REPLY = 0x80


def period_fs(nominal_ns, ppm):
    """Period in femtoseconds, the time step of the harness, rounded to an even count"""
    return 2 * round(nominal_ns * (1.0 + ppm * 1e-6) * 5e5)


class RegisterPort:
    """Register commands through the FIFO bridge, one at a time"""

    def __init__(self, bridge, clk, log, limit_ns=20_000):
        self.bridge = bridge
        self.clk = clk
        self.log = log
        self.limit_ns = limit_ns
        self.tag = 0
        self.lost = 0
        self.lock = Lock()

    async def command(self, opcode, address, data=None):
        """(status, data) of one command, or (None, 0) when no reply comes"""
        async with self.lock:
            self.tag = (self.tag + 1) & 0xFF
            words = [opcode << 24 | self.tag << 16 | address & 0xFFFF]
            if data is not None:
                words.append(data)
            self.bridge.send(words)
            if not await self._wait_words(2):
                self.lost += 1
                self.log.info("board: no reply to command 0x%08X, resynchronizing", words[0])
                await self._resync()
                return None, 0
            header, value = self.bridge.take(2)
            if header >> 24 != opcode | REPLY or header >> 16 & 0xFF != self.tag:
                raise CheckFailure(f"reply 0x{header:08X} 0x{value:08X} to command 0x{words[0]:08X}")
            return header >> 8 & 0xFF, value

    async def _wait_words(self, count):
        deadline = get_sim_time("ns") + self.limit_ns
        while len(self.bridge.from_fpga) < count:
            if get_sim_time("ns") > deadline:
                return False
            await RisingEdge(self.clk)
        return True

    async def _resync(self, attempts=8):
        """Send echo commands until one comes back with its own tag and field"""
        self.bridge.to_fpga.clear()
        for attempt in range(attempts):
            self.tag = (self.tag + 1) & 0xFF
            field = 0x5A00 | attempt
            self.bridge.send([OP_ECHO << 24 | self.tag << 16 | field])
            deadline = get_sim_time("ns") + self.limit_ns
            while get_sim_time("ns") < deadline:
                if await self._wait_words(2):
                    words = self.bridge.from_fpga
                    if words[0] == (OP_ECHO | REPLY) << 24 | self.tag << 16 and words[1] == field:
                        self.bridge.take(2)
                        return
                    self.bridge.take(1)
                else:
                    break
        raise CheckFailure(f"no echo reply after {attempts} attempts")


class Board:
    """Clocks, reset pin, PHY and FIFO-bridge models, and register access"""

    def __init__(self, dut, ref_ppm=20.0, usb_ppm=-60.0, rx_ppm=45.0, rx_wander_ppm=0.02, speed=1000,
                 phy_interrupt=False, rx_shift_ns=None, sdram_extra_ns=0.0):
        self.dut = dut
        self.speed = speed
        self.phy_interrupt = phy_interrupt
        self.log = dut._log
        self.netlist = os.environ.get("TOP_TB_NETLIST") == "1"
        self.ref_ppm = ref_ppm
        self.usb_ppm = usb_ppm
        self.rx_ppm = rx_ppm
        self.rx_wander_ppm = rx_wander_ppm
        self.phy = None
        self.bridge = None
        self.host = None
        self.expected_sdram_errors = 0
        self.target_watch = None
        self.first_access_cycles = {}
        self.rx_shift_ns = rx_shift_ns
        self.sdram_extra_ns = sdram_extra_ns
        self.rx_tap_handle = None
        self.bench_frames = []

    # Power-up
    async def start(self, link=True, phy=True, memory=True):
        dut = self.dut
        dut.reset_n.value = 0
        dut.usb_gpio.value = 0
        dut.phy_int_n.value = 1
        dut.phy_mdio_drive.value = 0
        dut.phy_mdio_out.value = 0
        dut.pll_unlock.value = 0
        dut.sdram_hold_requests.value = 0
        dut.sdram_hold_refresh.value = 0
        dut.trace_hold_events.value = 0
        if hasattr(dut, "ack_hold"):
            dut.ack_hold.value = 0
        if self.sdram_extra_ns:
            self.sdram_model().board_extra_ps.value = round(self.sdram_extra_ns * 1000)
            self.log.info("board: SDRAM traces %.3f ns longer each way than the budget assumes",
                          self.sdram_extra_ns)
        Clock(dut.clk_ref, period_fs(REF_PERIOD_NS, self.ref_ppm), "fs").start()

        from fifo_bridge import FifoBridge
        self.bridge = FifoBridge(dut.usb_clk, dut.usb_data_bus, dut.usb_data_drive, dut.usb_data_oe,
                                 dut.usb_be_bus, dut.usb_be_drive, dut.usb_be_oe, dut.usb_txe_n,
                                 dut.usb_rxf_n, dut.usb_wr_n, dut.usb_rd_n, dut.usb_oe_n,
                                 period_ns=period_fs(USB_PERIOD_NS, self.usb_ppm) / 1e6)
        self.bridge.start()
        self.registers = RegisterPort(self.bridge, dut.usb_clk, self.log)
        if phy:
            from phy import PhyModel
            self.phy = PhyModel(dut, period_ns=RX_PERIOD_NS, speed=self.speed, drift_ppm=self.rx_wander_ppm,
                                interrupt=self.phy_interrupt)
            self.phy.set_ppm(self.rx_ppm)
            if self.rx_shift_ns is not None:
                self.phy.eye = self.rx_eye
                self.phy.data_lead_ns = 3.5
                first, last = rx_window(self.rx_shift_ns)
                self.log.info("board: RXC %.3f ns later against the data than the budget assumes, "
                              "receive window %d to %d taps", self.rx_shift_ns, first, last)
            await self.phy.start()
        else:
            dut.rgmii_rxd.value = 0
            dut.rgmii_rx_ctl.value = 0
            Clock(dut.rgmii_rxc, period_fs(RX_PERIOD_NS, self.rx_ppm), "fs").start()

        self.log.info("board: ref %+.0f ppm, usb %+.0f ppm, rx %+.0f ppm wandering by up to %.2f ppm a cycle",
                      self.ref_ppm, self.usb_ppm, self.rx_ppm, self.rx_wander_ppm)
        await Timer(2, "us")
        dut.reset_n.value = 1
        await self.wait_registers()
        await self.wait_domains(limit_us=600)
        self.log.info("board: every domain out of reset at %.1f us", get_sim_time("us"))
        if memory:
            await self.wait_memory(limit_us=400)
            await self.check_memory()

        if not self.netlist:
            cocotb.start_soon(self._mirror_cold())
        self.host = Host(self.phy, self.log)
        if link and phy:
            self.host.start()
        return self

    # Receive window of the board
    def rx_taps(self):
        """Tap count that the receive delay cell holds now"""
        if self.rx_tap_handle is None:
            for path in RX_TAP_PATHS:
                handle = self.dut
                try:
                    for name, index in re.findall(r"(\w+)(?:\[(\d+)\])?", path):
                        handle = getattr(handle, name)
                        if index:
                            handle = handle[int(index)]
                except (AttributeError, IndexError, KeyError):
                    continue
                self.rx_tap_handle = handle
                self.log.info("board: receive delay taps read from %s", path)
                break
            else:
                raise CheckFailure("board: no tap count of the receive delay cell is visible, "
                                   f"tried {', '.join(RX_TAP_PATHS)}")
        return int(self.rx_tap_handle.value) & 0x7F

    def rx_eye(self):
        first, last = rx_window(self.rx_shift_ns)
        return first <= self.rx_taps() <= last

    # Registers
    async def read(self, address):
        """(status, data) of a register read through the FIFO bridge"""
        return await self.registers.command(OP_READ, address)

    async def write(self, address, data):
        status, _ = await self.registers.command(OP_WRITE, address, data)
        return status

    async def read_ok(self, address):
        status, data = await self.read(address)
        if status != STATUS_OK:
            raise CheckFailure(f"read of 0x{address:04X} answered status {status}, data 0x{data:08X}")
        return data

    async def wait_registers(self, limit_us=200):
        start = get_sim_time("us")
        while get_sim_time("us") - start < limit_us:
            await Timer(5, "us")
            status, data = await self.read(IDENTITY)
            if status == STATUS_OK and data == IDENTITY_VALUE:
                self.log.info("board: identity 0x%08X read at %.1f us", data, get_sim_time("us"))
                return
        raise CheckFailure(f"identity register not readable within {limit_us} us")

    async def wait_domains(self, limit_us, mask=0x1F):
        start = get_sim_time("us")
        while True:
            status, data = await self.read(RESET_STATUS)
            if status == STATUS_OK and data & mask == 0:
                return data
            if get_sim_time("us") - start > limit_us:
                raise CheckFailure(f"reset status 0x{data:02X} after {limit_us} us")
            await Timer(2, "us")

    async def watch_target(self, domain):
        """Cycles of the target clock from reset release to the first accepted request.

        The port must accept nothing while its domain is in reset. Returns
        None when the top level does not have the target port nets.
        """
        index, clock_name = TARGET_PORTS[domain]
        try:
            top = self.dut.u_top
            clock = getattr(top, clock_name)
            valid, ready, reset_n = top.target_req_valid, top.target_req_ready, top.target_rst_n
        except AttributeError:
            return None

        def bit(signal):
            text = str(signal.value)
            return text[len(text) - 1 - index]

        def accepted():
            return bit(valid) == "1" and bit(ready) == "1"

        while bit(reset_n) != "0":
            await RisingEdge(clock)
        while bit(reset_n) != "1":
            if accepted():
                raise CheckFailure(f"{domain} target port accepted a request in reset")
            await RisingEdge(clock)
        cycles = 1
        while not accepted():
            await RisingEdge(clock)
            cycles += 1
        return cycles

    async def wait_memory(self, limit_us):
        """Wait until the SDRAM controller runs"""
        deadline = get_sim_time("us") + limit_us
        while not await self.read_ok(SDRAM_STATUS) & 1:
            if get_sim_time("us") > deadline:
                raise CheckFailure(f"SDRAM controller not running after {limit_us} us")
            await Timer(5, "us")
        self.log.info("board: SDRAM controller running at %.1f us", get_sim_time("us"))

    async def reset_domain(self, domain):
        """Start the fixed-length reset pulse of one domain"""
        self.log.info("board: reset of %s requested at %.1f us", domain, get_sim_time("us"))
        self.target_watch = cocotb.start_soon(self.watch_target(domain)) if domain in TARGET_PORTS else None
        status = await self.write(RESET_CONTROL, 1 << DOMAINS[domain])
        if domain != "usb" and status != STATUS_OK:
            raise CheckFailure(f"reset control write answered status {status}")

    async def access_after_reset(self, domain, pattern, limit_us=100, refused=False, read=False):
        """Write, or with read set read, the domain's probe register back to
        back until the access is taken.

        Returns the statuses seen, oldest first. Every answer must be an
        in-reset error or OK, never a timeout. A write must read back, and a
        read must return the reset value where one is documented. With
        refused set, the caller has already seen an access refused.
        """
        address, mask, fixed, reset_value = PROBES[domain]
        pattern = pattern if fixed is None else fixed
        statuses = []
        start = get_sim_time("us")
        # A usb reset loses the command in flight instead of answering it
        refusal = None if domain == "usb" else STATUS_IN_RESET
        if refused:
            statuses.append(refusal)
        while get_sim_time("us") - start < limit_us:
            if read:
                status, value = await self.read(address)
                if status == STATUS_IN_RESET and value != 0xDEAD_0000 | address >> 12:
                    raise CheckFailure(f"{domain} probe read in reset gave 0x{value:08X}")
            else:
                status = await self.write(address, pattern)
            statuses.append(status)
            if status == STATUS_OK and refusal in statuses:
                break
            if status not in (STATUS_OK, refusal):
                raise CheckFailure(f"{domain} probe {'read' if read else 'write'} answered status {status}")
        else:
            raise CheckFailure(f"{domain} never seen in reset and then out of it: {statuses[-8:]}")
        if read:
            self.log.info("board: %s probe 0x%04X reads 0x%08X after the reset", domain, address, value)
            if reset_value is not None and value & mask != reset_value:
                raise CheckFailure(f"{domain} probe 0x{address:04X} reads 0x{value:08X} after the reset, "
                                   f"reset value 0x{reset_value:08X}")
        else:
            value = await self.read_ok(address)
            if value & mask != pattern & mask:
                raise CheckFailure(f"{domain} probe 0x{address:04X} reads 0x{value:08X}, wrote 0x{pattern:08X}")
        self.log.info("board: %s probe %s after %d refused accesses at %.1f us", domain,
                      "read" if read else "written", statuses.count(refusal), get_sim_time("us"))
        if self.target_watch is not None:
            cycles = await self.target_watch
            if cycles is None:
                self.log.info("board: %s target port not visible, first-cycle timing not measured", domain)
            else:
                self.log.info("board: first %s request reached its port in cycle %d after reset release",
                              domain, cycles)
            self.first_access_cycles[domain] = cycles
        return statuses

    # Unit settings
    def partial_timeout_us(self):
        """Shortest time after which the partial-block timer may fire"""
        milliseconds = int(PARAMETERS.get("PARTIAL_TIMEOUT_MS", 101))
        if milliseconds > 5:
            raise CheckFailure(f"partial-block timer of {milliseconds} ms is too long to simulate, "
                               "build with a short PARTIAL_TIMEOUT_MS")
        return (milliseconds - 1) * 1000

    async def hold_dispatch(self, held):
        if await self.write(ENGINE_CONTROL, int(held)) != STATUS_OK:
            raise CheckFailure("engine control write refused")

    async def lane_bytes(self):
        return [await self.read_ok(ENGINE_LANE_BYTES + 0x10 * lane) for lane in range(4)]

    async def wait_committed(self, block, limit_us):
        """Wait until the receive side has committed the given block"""
        deadline = get_sim_time("us") + limit_us
        while await self.read_ok(RX_LAST_BLOCK) != block:
            if get_sim_time("us") > deadline:
                raise CheckFailure(f"block {block} not committed within {limit_us} us")
            await Timer(5, "us")

    # SDRAM controller hooks of the harness, for stalls that the pins cannot cause
    def hold_sdram_requests(self, held):
        self.dut.sdram_hold_requests.value = int(held)
        self.log.info("board: SDRAM requests %s at %.1f us", "held" if held else "released", get_sim_time("us"))

    def hold_sdram_refresh(self, held):
        self.dut.sdram_hold_refresh.value = int(held)
        self.log.info("board: SDRAM refresh %s at %.1f us", "held" if held else "released", get_sim_time("us"))

    # Board signals that only a test changes
    async def lose_pll_lock(self, duration_us):
        """Hold the PLL in reset for a while, which stops core, mem125 and txc"""
        self.dut.pll_unlock.value = 1
        self.log.info("board: PLL lock lost at %.1f us for %.1f us", get_sim_time("us"), duration_us)
        await Timer(round(duration_us * 1000), "ns")
        self.dut.pll_unlock.value = 0
        self.log.info("board: PLL released at %.1f us", get_sim_time("us"))

    async def _mirror_cold(self):
        """Tell the SDRAM model while the design counts its contents as lost"""
        cold = self.dut.u_top.sdram_cold
        model = self.sdram_model()
        while True:
            model.contents_declared_lost.value = int(str(cold.value) == "1")
            await cold.value_change

    # SDRAM model state and its write hook
    def sdram_model(self):
        return self.dut.u_sdram.model

    def arm_sdram_hook(self, mask, value, flip, offset=0):
        """Flip bits of the word offset words after the next written word that
        matches value under mask, as the memory stores it"""
        model = self.sdram_model()
        model.hook_mask.value = mask
        model.hook_value.value = value
        model.hook_flip.value = flip
        model.hook_offset.value = offset
        model.hook_armed.value = 1
        self.log.info("board: SDRAM write hook armed for 0x%016X under 0x%016X, word %d flipped by 0x%016X",
                      value, mask, offset, flip)

    def sdram_hook_hits(self):
        return int(self.sdram_model().hook_hits.value)

    def sdram_restarts(self):
        """Clock outages and contents losses seen by the SDRAM model, the time from
        the last power start to its first command and the refreshes of the
        last initialization"""
        model = self.sdram_model()
        return {"outages": int(model.outages.value), "losses": int(model.contents_losses.value),
                "power_start_ns": float(model.power_start.value),
                "first_command_ns": float(model.first_command.value),
                "refreshes": int(model.last_init_refreshes.value),
                "mode_loads": int(model.mode_loads.value),
                "ready": int(model.ready.value)}

    async def start_trace_capture(self):
        """Arm a trace capture that triggers at once and keeps writing"""
        for address, value in ((TRACE_MASK, 0), (TRACE_PRE, 0), (TRACE_POST, 0x00FF_FFFF), (TRACE_CONTROL, 1)):
            if await self.write(address, value) != STATUS_OK:
                raise CheckFailure(f"trace register 0x{address:04X} refused a write")
        self.log.info("board: trace capture armed")

    # Diagnosis
    async def dump_registers(self):
        """Log the pointer and status registers of every unit"""
        for address, name in DUMP:
            status, value = await self.read(address)
            self.log.info("board: %-16s 0x%04X = 0x%08X (status %s)", name, address, value, status)

    async def wait_done(self, limit_us):
        """Wait for the host to finish, with a register dump if it does not"""
        try:
            await self.host.wait_done(limit_us)
        except CheckFailure:
            await self.dump_registers()
            raise

    async def wait_checked(self, count, limit_us):
        try:
            await self.host.wait_checked(count, limit_us)
        except CheckFailure:
            await self.dump_registers()
            raise

    # SDRAM through the access registers
    async def memory_access(self, byte_address, command, word=0):
        for address, value in ((SDRAM_ACCESS_ADDR, byte_address >> 3), (SDRAM_ACCESS_LOW, word & 0xFFFF_FFFF),
                               (SDRAM_ACCESS_HIGH, word >> 32), (SDRAM_ACCESS_COMMAND, command)):
            if await self.write(address, value) != STATUS_OK:
                raise CheckFailure(f"SDRAM access register 0x{address:04X} refused a write")
        for _ in range(100):
            if not await self.read_ok(SDRAM_ACCESS_COMMAND) & 1:
                return await self.read_ok(SDRAM_ACCESS_HIGH) << 32 | await self.read_ok(SDRAM_ACCESS_LOW)
        raise CheckFailure("SDRAM access still busy after 100 polls")

    async def check_memory(self):
        """Write and read back one word at the top of the trace ring"""
        address, word = 0x7FF_FFF8, 0x0123_4567_89AB_CDEF
        await self.write_memory(address, word)
        value = await self.read_memory(address)
        if value != word:
            raise CheckFailure(f"SDRAM word 0x{address:07X} reads 0x{value:016X} after writing 0x{word:016X}")

    async def read_memory(self, byte_address):
        return await self.memory_access(byte_address, 1)

    async def write_memory(self, byte_address, word):
        await self.memory_access(byte_address, 2, word)

    # SDRAM model checks
    def sdram_errors(self):
        return int(self.dut.sdram_errors.value)

    def check_sdram(self):
        errors = self.sdram_errors()
        if errors != self.expected_sdram_errors:
            raise CheckFailure(f"SDRAM model flagged {errors} illegal commands")

    def check_held_data(self):
        if self.netlist:
            self.log.info("board: held-data crossing checks not run on the netlist")
            return
        if not hasattr(self.dut, "held_data_errors"):
            raise CheckFailure("the build has no held-data crossing checks")
        errors = int(self.dut.held_data_errors.value)
        if errors:
            raise CheckFailure(f"{errors} held crossing words changed before they were taken")
        self.log.info("board: %d held crossing words taken, none changed while held",
                      int(self.dut.held_data_taken.value))
        errors = int(self.dut.held_transfer_errors.value)
        if errors:
            raise CheckFailure(f"{errors} handshake words or tags taken that were not issued with their tag")
        self.log.info("board: %d handshake transfers taken as issued, %d words after the issuing side went down",
                      int(self.dut.held_transfer_taken.value), int(self.dut.held_transfer_late.value))

    async def finish(self):
        self.host.check()
        self.check_sdram()
        self.check_held_data()
        if self.bridge.errors:
            raise CheckFailure(f"FIFO bridge model saw {len(self.bridge.errors)} protocol errors, "
                               f"first: {self.bridge.errors[0]}")
        self.log.info("board: %d blocks checked, %d SDRAM commands, no model errors at %.1f us",
                      len(self.host.checked), int(self.dut.sdram_commands.value), get_sim_time("us"))
