"""Model of a 32-bit 245-style synchronous FIFO bridge chip (FT601 class)"""

import collections
import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import RisingEdge, Timer


class ProtocolError(Exception):
    pass


class FifoBridge:
    """Drives CLK, RXF_N, TXE_N and DATA, and checks what the FPGA does.

    The harness wires the chip side of the data bus as two registers per bus
    (``*_drive`` holds the value, ``*_oe`` enables it) so that a word driven
    by both sides shows as X on the resolved net.

    A word goes from the host to the FPGA at every rising edge of CLK at which
    OE_N, RD_N and RXF_N are low. A word goes from the FPGA to the host at
    every rising edge at which WR_N and TXE_N are low.
    """

    def __init__(self, clk, data, data_drive, data_oe, be, be_drive, be_oe,
                 txe_n, rxf_n, wr_n, rd_n, oe_n, period_ns=10.0, seed=1,
                 host_busy=0.0, host_space=64, output_delay_ns=2.0, name="bridge"):
        self.clk = clk
        self.data = data
        self.data_drive = data_drive
        self.data_oe = data_oe
        self.be = be
        self.be_drive = be_drive
        self.be_oe = be_oe
        self.txe_n = txe_n
        self.rxf_n = rxf_n
        self.wr_n = wr_n
        self.rd_n = rd_n
        self.oe_n = oe_n
        self.period_ns = period_ns
        self.random = random.Random(seed)
        self.host_busy = host_busy
        self.host_space = host_space
        self.output_delay_ns = output_delay_ns
        self.name = name
        self.to_fpga = collections.deque()
        self.from_fpga = []
        self.errors = []
        self.words_in = 0
        self.words_out = 0
        self.clock_task = None

    def send(self, words):
        """Queue 32-bit words for the FPGA"""
        self.to_fpga.extend(word & 0xFFFFFFFF for word in words)

    def take(self, count):
        """Remove and return the first count words received from the FPGA"""
        words = self.from_fpga[:count]
        del self.from_fpga[:count]
        return words

    def error(self, message):
        self.errors.append(message)
        cocotb.log.error(f"{self.name}: {message}")

    def start(self):
        self.data_oe.value = 0
        self.be_oe.value = 0
        self.data_drive.value = 0
        self.be_drive.value = 0
        self.txe_n.value = 1
        self.rxf_n.value = 1
        self.clock_task = cocotb.start_soon(Clock(self.clk, self.period_ns, unit="ns").start())
        cocotb.start_soon(self._output_enable())
        cocotb.start_soon(self._edges())

    async def stop_clock_for(self, nanoseconds):
        """Hold CLK low for a while, as a chip in reset or unplugged would"""
        self.clock_task.cancel()
        self.clk.value = 0
        await Timer(nanoseconds, unit="ns")
        self.clock_task = cocotb.start_soon(Clock(self.clk, self.period_ns, unit="ns").start())

    async def _output_enable(self):
        # OE_N turns the chip's data drivers on and off without the clock
        while True:
            await self.oe_n.value_change
            await Timer(self.output_delay_ns, unit="ns")
            enable = 1 if str(self.oe_n.value) == "0" else 0
            self.data_oe.value = enable
            self.be_oe.value = enable

    @staticmethod
    def _level(signal):
        text = str(signal.value)
        return int(text, 2) if text in ("0", "1") else None

    async def _edges(self):
        space = self.host_space
        while True:
            await RisingEdge(self.clk)
            wr_n = self._level(self.wr_n)
            rd_n = self._level(self.rd_n)
            oe_n = self._level(self.oe_n)
            txe_n = self._level(self.txe_n)
            rxf_n = self._level(self.rxf_n)
            if None in (wr_n, rd_n, oe_n):
                self.error(f"strobe unknown: WR_N {self.wr_n.value} RD_N {self.rd_n.value} OE_N {self.oe_n.value}")
                continue

            # Check the strobes against each other
            if wr_n == 0 and oe_n == 0:
                self.error("WR_N low while OE_N lets the chip drive the bus")
            if rd_n == 0 and oe_n == 1:
                self.error("RD_N low without OE_N")

            # Take a word from the FPGA
            if wr_n == 0 and txe_n == 0:
                text = str(self.data.value)
                enables = str(self.be.value)
                if any(bit not in "01" for bit in text + enables):
                    self.error(f"word written with unknown bits {text} {enables}")
                else:
                    if int(enables, 2) != 0xF:
                        self.error(f"word written with byte enables {enables}")
                    self.from_fpga.append(int(text, 2))
                    self.words_out += 1
                space -= 1

            # Hand a word to the FPGA
            if oe_n == 0 and rd_n == 0 and rxf_n == 0:
                self.to_fpga.popleft()
                self.words_in += 1

            # Let the host drain one word in most cycles, and sometimes
            # refuse words although there is space
            busy = self.random.random() < self.host_busy
            if not busy:
                space = min(self.host_space, space + 1)

            await Timer(self.output_delay_ns, unit="ns")
            self.txe_n.value = 0 if space > 0 and not busy else 1
            if self.to_fpga and not busy:
                self.rxf_n.value = 0
                self.data_drive.value = self.to_fpga[0]
                self.be_drive.value = 0xF
            else:
                self.rxf_n.value = 1
