"""RGMII PHY model"""

import random
from collections import deque

import cocotb
from cocotb.triggers import Event, FallingEdge, RisingEdge, Timer
from cocotb.utils import get_sim_time

PREAMBLE = b"\x55" * 7 + b"\xd5"
SPEED_CODES = {10: 0, 100: 1, 1000: 2}
GAP_BYTES = 12


class PhyModel:
    """Drives RXC, RXD and RX_CTL and collects frames from TXC, TXD and TX_CTL"""

    def __init__(self, dut, period_ns=8.0, speed=1000, drift_ppm=0.0, seed=1, prefix="rgmii_",
                 interrupt=False):
        self.dut = dut
        self.int_pin = getattr(dut, "phy_int_n") if interrupt else None
        self.int_n = 1
        self.interrupt_enabled = False
        self.interrupt_delay_ns = 1000
        self.interrupt_count = 0
        self.rxc = getattr(dut, prefix + "rxc")
        self.rxd = getattr(dut, prefix + "rxd")
        self.rx_ctl = getattr(dut, prefix + "rx_ctl")
        self.txc = getattr(dut, prefix + "txc")
        self.txd = getattr(dut, prefix + "txd")
        self.tx_ctl = getattr(dut, prefix + "tx_ctl")
        self.base_period_fs = period_ns * 1e6
        self.ppm = 0.0
        self.drift_ppm = drift_ppm
        self.random = random.Random(seed)
        self.speed = speed
        self.link = True
        self.full_duplex = True
        self.clock_running = True
        self.inband = True
        self.transmit = deque()
        self.received = deque()
        self.bad_frames = []
        self.sent_count = 0
        self.cut_count = 0
        self.send_log = []
        self.receive_log = []
        self._cut = False
        self._received_event = Event()
        self._resume = Event()
        self._idle_event = Event()
        self._phase_fs = 0.0
        self._tasks = []

        # Receive window of the board. When set, eye() is asked at the start
        # of every frame whether the design's capture point lies inside the
        # data eye, and a frame outside it goes out mis-sampled.
        self.eye = None
        self.missampled = 0

        # Time from each data change to the next RXC edge, a quarter period
        # unless set. A lead of 3.5 ns at 1000 Mb/s lets every delay tap
        # take the right nibble, so that eye() alone decides the window.
        self.data_lead_ns = None

    # Control
    async def start(self):
        self.rxc.value = 0
        self.rxd.value = 0
        self.rx_ctl.value = 0
        if self.int_pin is not None:
            self.int_pin.value = 1
        self._tasks = [cocotb.start_soon(self._drive()), cocotb.start_soon(self._monitor())]

    def stop(self):
        for task in self._tasks:
            task.cancel()
        self._tasks = []

    def set_ppm(self, ppm):
        """Receive clock offset; drift then wanders around it within +/-100 ppm"""
        self.ppm = max(-100.0, min(100.0, ppm))

    def set_speed(self, speed):
        if speed not in SPEED_CODES:
            raise ValueError(f"speed {speed}")
        if speed != self.speed:
            self._interrupt()
        self.speed = speed

    async def link_down(self, cut=False):
        """Report the link down; with cut set, end the frame in flight at once"""
        if self.link:
            self._interrupt()
        self.link = False
        self._cut = self._cut or cut
        await self._cycles(16)

    async def link_up(self, speed=None):
        if speed is not None:
            self.set_speed(speed)
        if not self.link:
            self._interrupt()
        self.link = True
        await self._cycles(16)

    # Interrupt pin
    def _interrupt(self):
        if self.interrupt_enabled:
            self.interrupt_count += 1
            cocotb.start_soon(self._assert_interrupt())

    async def _assert_interrupt(self):
        await Timer(self.interrupt_delay_ns, "ns")
        self.int_n = 0
        if self.int_pin is not None:
            self.int_pin.value = 0

    def clear_interrupt(self):
        """Release the pin, as a read of the PHY's status does"""
        self.int_n = 1
        if self.int_pin is not None:
            self.int_pin.value = 1

    def stop_clock(self, cut=False):
        """Hold RXC low from the next cycle on, as a PHY that lost its clock;
        with cut set, the frame in flight is dropped instead of resumed"""
        self.clock_running = False
        self._cut = self._cut or cut

    def start_clock(self):
        self.clock_running = True
        self._resume.set()

    # Frames
    async def send(self, wire, error_at=None, corrupt_at=None):
        """Send a frame (with FCS) after the preamble; error_at raises RX_ER
        on that byte, corrupt_at flips a bit of that byte"""
        data = bytearray(wire)
        if corrupt_at is not None:
            data[corrupt_at] ^= 0x10
        done = Event()
        self.transmit.append((PREAMBLE + bytes(data), error_at, done))
        await done.wait()
        self.sent_count += 1

    send_frame = send

    async def receive(self):
        """Next frame from the device, FCS included, preamble removed"""
        while not self.received:
            self._received_event.clear()
            await self._received_event.wait()
        return self.received.popleft()

    receive_frame = receive

    async def idle(self):
        """Wait until every queued frame has been sent"""
        while self.transmit:
            self._idle_event.clear()
            await self._idle_event.wait()

    def _missample(self, data):
        """Frame as a capture outside the eye takes it: the preamble and SFD
        survive, every later nibble has its low bit wrong, so the FCS fails"""
        self.missampled += 1
        return data[:len(PREAMBLE)] + bytes(byte ^ 0x11 for byte in data[len(PREAMBLE):])

    # Receive clock and data toward the device
    def _period_fs(self):
        if self.drift_ppm:
            self.ppm = max(-100.0, min(100.0, self.ppm + self.random.uniform(-self.drift_ppm, self.drift_ppm)))
        scale = {1000: 1, 100: 5, 10: 50}[self.speed]
        return self.base_period_fs * scale * (1.0 + self.ppm * 1e-6)

    async def _quarter(self, period_fs, fraction=0.25):
        # Keep the fraction of a femtosecond so that the mean period is exact
        self._phase_fs += period_fs * fraction
        step = int(self._phase_fs)
        self._phase_fs -= step
        await Timer(step, "fs")

    async def _cycles(self, count):
        for _ in range(count):
            await Timer(int(self._period_fs()), "fs")

    async def _drive(self):
        pending = None
        gap = GAP_BYTES
        link_shown = self.link
        while True:
            if not self.clock_running:
                self.rxc.value = 0
                self._resume.clear()
                await self._resume.wait()
                continue
            period = self._period_fs()

            # Drop a frame that a link or clock loss cut short
            if self._cut:
                self._cut = False
                if pending is not None:
                    self.transmit.popleft()
                    pending[2].set()
                    self._idle_event.set()
                    self.send_log[-1] = (self.send_log[-1][0], get_sim_time("ns"), None)
                    self.cut_count += 1
                    pending = None
                    gap = 0

            # Show a returned link in the status of one gap before the next frame
            if self.link and not link_shown:
                gap = 0
            link_shown = self.link

            # Pick the nibbles of this cycle
            if pending is None and gap >= GAP_BYTES and self.transmit and self.link:
                data, error_at, done = self.transmit[0]
                if self.eye is not None and not self.eye():
                    data = self._missample(data)
                pending = (data, error_at, done, 0, 0)
                self.send_log.append((get_sim_time("ns"), None, len(data)))
            if pending is not None:
                data, error_at, done, index, half = pending
                byte = data[index]
                error = error_at is not None and index - len(PREAMBLE) == error_at
                if self.speed == 1000:
                    rise, fall = byte & 0xF, byte >> 4
                    index += 1
                else:
                    rise = fall = (byte >> 4) if half else (byte & 0xF)
                    index += half
                    half ^= 1
                control_rise, control_fall = 1, 1 ^ int(error)
                if index >= len(data):
                    self.transmit.popleft()
                    done.set()
                    self._idle_event.set()
                    self.send_log[-1] = (self.send_log[-1][0], get_sim_time("ns") + period / 1e6, len(data))
                    pending = None
                    gap = 0
                else:
                    pending = (data, error_at, done, index, half)
            else:
                status = (int(self.full_duplex) << 3) | (SPEED_CODES[self.speed] << 1) | int(self.link)
                rise = fall = status if self.inband else 0
                control_rise = control_fall = 0
                if self.speed == 1000 or self._odd_idle:
                    gap += 1
                self._odd_idle = not self._odd_idle

            # Centre the data on each edge, as the PHY does with its receive delay
            lead = 0.25
            if self.data_lead_ns is not None and self.speed == 1000:
                lead = self.data_lead_ns * 1e6 / period
            self.rxd.value = rise
            self.rx_ctl.value = control_rise
            await self._quarter(period, lead)
            self.rxc.value = 1
            await self._quarter(period, 0.5 - lead)
            self.rxd.value = fall
            self.rx_ctl.value = control_fall
            await self._quarter(period, lead)
            self.rxc.value = 0
            await self._quarter(period, 0.5 - lead)

    _odd_idle = False

    # Transmit data from the device
    async def _monitor(self):
        frame = bytearray()
        in_frame = False
        low = None
        start_ns = 0

        # Start between frames
        quiet = 0
        while quiet < 16:
            await RisingEdge(self.txc)
            quiet = 0 if int(self.tx_ctl.value) else quiet + 1

        # A speed change applies from the next frame, as the MAC sends it
        speed = self.speed
        while True:
            await RisingEdge(self.txc)
            enable = int(self.tx_ctl.value)
            rise = int(self.txd.value)
            if not in_frame:
                speed = self.speed
            if speed == 1000:
                await FallingEdge(self.txc)
                fall = int(self.txd.value)
                valid_fall = int(self.tx_ctl.value)
                if enable:
                    if not in_frame:
                        start_ns = get_sim_time("ns")
                    in_frame = True
                    frame.append(rise | (fall << 4))
                    if not valid_fall:
                        self.bad_frames.append(("TX_ER", bytes(frame)))
                    continue
            elif enable:
                # Below 1000 Mb/s a nibble must hold through the falling edge
                await FallingEdge(self.txc)
                if int(self.txd.value) != rise or not int(self.tx_ctl.value):
                    self.bad_frames.append(("nibble changed before the falling edge", bytes(frame)))
                if not in_frame:
                    start_ns = get_sim_time("ns")
                in_frame = True
                if low is None:
                    low = rise
                else:
                    frame.append(low | (rise << 4))
                    low = None
                continue
            if in_frame:
                self._finish(bytes(frame), low is not None, start_ns)
                frame = bytearray()
                in_frame = False
                low = None

    def _finish(self, data, odd_nibble, start_ns):
        start = 0
        while start < len(data) and data[start] == 0x55:
            start += 1
        if start == len(data) or data[start] != 0xD5 or odd_nibble:
            self.bad_frames.append(("preamble", data))
            return
        self.received.append(data[start + 1:])
        self.receive_log.append((start_ns, get_sim_time("ns"), len(data)))
        self._received_event.set()
