"""Smoke test of the top level through the USB bridge"""

import os
import sys

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import Timer

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "models"))
from fifo_bridge import FifoBridge  # noqa: E402

OK = 0x00
NOT_DECODED = 0x01
IN_RESET = 0x02
CLOCK_STOPPED = 0x03
BAD_OPCODE = 0x05
BAD_RANGE = 0x06


class Host:
    def __init__(self, bridge):
        self.bridge = bridge
        self.tag = 0

    async def command(self, words, reply_words, timeout_us=200):
        self.bridge.send(words)
        waited = 0
        while len(self.bridge.from_fpga) < reply_words:
            await Timer(100, unit="ns")
            waited += 0.1
            if waited > timeout_us:
                raise AssertionError(f"no reply to {[hex(word) for word in words]} after {timeout_us} us")
        return self.bridge.take(reply_words)

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    async def read(self, address):
        tag = self.next_tag()
        header, data = await self.command([0x01 << 24 | tag << 16 | address], 2)
        assert header >> 24 == 0x81 and (header >> 16) & 0xFF == tag, f"bad read reply {header:08x}"
        return (header >> 8) & 0xFF, data

    async def write(self, address, value):
        tag = self.next_tag()
        header, data = await self.command([0x02 << 24 | tag << 16 | address, value], 2)
        assert header >> 24 == 0x82 and (header >> 16) & 0xFF == tag, f"bad write reply {header:08x}"
        return (header >> 8) & 0xFF


def check(condition, message):
    cocotb.log.info(f"check: {message}: {'ok' if condition else 'FAILED'}")
    assert condition, message


@cocotb.test()
async def top_smoke(dut):
    # Start the board clocks, the receive clock a little off nominal
    cocotb.start_soon(Clock(dut.clk_ref, 40, unit="ns").start())
    rx_clock = cocotb.start_soon(Clock(dut.rgmii_rxc, 8.004, unit="ns").start())
    bridge = FifoBridge(dut.usb_clk, dut.usb_data, dut.chip_data_drive, dut.chip_data_oe,
                        dut.usb_be, dut.chip_be_drive, dut.chip_be_oe,
                        dut.usb_txe_n, dut.usb_rxf_n, dut.usb_wr_n, dut.usb_rd_n, dut.usb_oe_n,
                        period_ns=9.998, seed=7, host_busy=0.3, host_space=4)
    bridge.start()
    host = Host(bridge)

    # Hold the reset pin, then wait for the PLL and the clock watchdogs
    dut.reset_n.value = 0
    await Timer(500, unit="ns")
    dut.reset_n.value = 1
    cocotb.log.info("smoke: reset pin released, waiting 45 us for every domain")
    await Timer(45, unit="us")

    # Identify the design
    tag = host.next_tag()
    header, data = await host.command([0x00 << 24 | tag << 16 | 0xBEEF], 2)
    check(header == (0x80 << 24 | tag << 16) and data == 0xBEEF, "echo returns its field")
    status, identity = await host.read(0x0000)
    check(status == OK and identity == 0x44464C00, f"identity reads 0x{identity:08x}")
    status, version = await host.read(0x0004)
    check(status == OK and version == 0x00010104, "version reads framing 1, release 1.4")

    # Write and read the scratch register
    check(await host.write(0x0008, 0x12345678) == OK, "scratch write answers")
    status, value = await host.read(0x0008)
    check(status == OK and value == 0x12345678, "scratch reads back")

    # Every domain is out of reset and the clocks run
    status, domains = await host.read(0x0014)
    check(status == OK and domains == 0, f"reset status 0x{domains:02x}")
    status, clocks = await host.read(0x0018)
    check(status == OK and clocks & 0x7 == 0x7, f"clock status 0x{clocks:08x}")

    # Reach the targets that exist and the ones that do not
    status, value = await host.read(0x2000)
    check(status == OK, f"trace target answers with status {status}")
    status, value = await host.read(0x3000)
    check(status == OK, f"SDRAM target answers with status {status}")
    status, value = await host.read(0x1000)
    check(status == OK, f"engine target answers with status {status}")
    status, value = await host.read(0x1FFC)
    check(status == NOT_DECODED and value == 0xDEAD0001, "engine target refuses an address it does not decode")
    status, value = await host.read(0x4000)
    check(status == OK, f"MAC transmit target answers with status {status}")
    status, value = await host.read(0x7000)
    check(status == NOT_DECODED and value == 0xDEAD0007, "unmapped target answers with an error")

    # Reset core alone and access it while and after
    check(await host.write(0x0010, 0x01) == OK, "core reset request answers")
    status, domains = await host.read(0x0014)
    check(status == OK and domains == 0x01, f"core alone in reset, status 0x{domains:02x}")
    status, value = await host.read(0x2000)
    check(status == IN_RESET and value == 0xDEAD0002, "trace target in reset answers with an error")
    polls = 0
    while True:
        status, domains = await host.read(0x0014)
        polls += 1
        if domains & 0x01 == 0 or polls > 100:
            break
    status, value = await host.read(0x2000)
    check(status == OK, f"trace target answers in the first access after its reset ({polls} status reads)")

    # Stop the receive clock and keep using the bus
    rx_clock.cancel()
    dut.rgmii_rxc.value = 0
    await Timer(15, unit="us")
    status, clocks = await host.read(0x0018)
    check(status == OK and clocks & 0x2 == 0, f"receive clock reported lost, status 0x{clocks:08x}")
    status, value = await host.read(0x5000)
    check(status == CLOCK_STOPPED and value == 0xDEAD0005, "MAC receive target answers with clock stopped")
    status, value = await host.read(0x3000)
    check(status == OK, "SDRAM target still answers")
    rx_clock = cocotb.start_soon(Clock(dut.rgmii_rxc, 8.004, unit="ns").start())
    await Timer(30, unit="us")
    status, domains = await host.read(0x0014)
    check(status == OK and domains == 0, f"receive domain back out of reset, status 0x{domains:02x}")
    status, losses = await host.read(0x001C)
    check(status == OK and losses == 1, f"one receive clock loss counted ({losses})")

    # Reject a bad opcode and a bad offload range
    tag = host.next_tag()
    header, data = await host.command([0x7F << 24 | tag << 16], 2)
    check(header == (0xFF << 24 | tag << 16 | BAD_OPCODE << 8) and data == 0x7F, "bad opcode reported")
    tag = host.next_tag()
    words = await host.command([0x03 << 24 | tag << 16 | 1, 0x000000], 4)
    check(words[0] == (0x83 << 24 | tag << 16 | BAD_RANGE << 8) and words[1] == 0, "offload outside the trace ring refused")
    check(words[2] == (0x84 << 24 | tag << 16 | BAD_RANGE << 8) and words[3] == 0, "offload trailer follows")

    check(not bridge.errors, f"bridge protocol errors: {bridge.errors[:3]}")
    cocotb.log.info(f"smoke: {bridge.words_in} words in, {bridge.words_out} words out")
