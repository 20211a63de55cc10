"""Fake prototype for the host tool tests"""

import os
import socket
import threading
from collections import deque

from dflhost import bench
from dflhost import bridge as br
from dflhost import frames as fr
from dflhost import registers as reg

MASK64 = (1 << 64) - 1


class FakeBoard:
    """Registers, capture knobs, SDRAM access and the MAC's answers to probes"""

    def __init__(self, version=0x0001_0104, source_hash=0x1F2E3D4C, identity=reg.IDENTITY_VALUE):
        self.values = {reg.IDENTITY: identity, reg.VERSION: version, reg.SCRATCH: 0, reg.RESET_STATUS: 0}
        if source_hash is not None:
            self.values[reg.SOURCE_HASH] = source_hash
        self.time = 0.0
        self.accesses = 0

        # Receive side
        self.rx_delay = reg.RX_DELAY_RESET
        self.rx_window = set(range(60, 91))
        self.rx_link_down = set()
        self.stream = 5
        self.fcs_errors = 0
        self.frames_out = deque()
        self.probes = 0

        # SDRAM side
        self.phase = 0
        self.edge = 0
        self.maintenance = 0
        self.maintenance_writes = []
        self.phase_writes = 0
        self.powering = 0
        self.restart_in_test = set()
        self.sdram_window = {0: set(range(4, 12)), 1: set()}
        self.memory = {}
        self.access = {"addr": 0, "low": 0, "high": 0}
        self.stuck_line = None
        self.alias_bit = None

        # Trace side
        self.ring = {}

    # Registers
    def read(self, address):
        """(status, data)"""
        self.accesses += 1
        self.time += 1e-5
        if address == reg.RX_DELAY:
            return 0, self.rx_delay | self.rx_delay << 16
        if address == reg.RX_LINK:
            return 0, 0x10 if self.rx_delay in self.rx_link_down else 0x1
        if address == reg.RX_STREAM:
            return 0, self.stream
        if address == reg.RX_FCS_ERRORS:
            return 0, self.fcs_errors
        if address == reg.TX_UNACKED_BLOCK:
            return 0, 7
        if address == reg.SDRAM_PHASE:
            return 0, self.phase | self.edge << 8 | self.phase << 16
        if address == reg.MAINTENANCE:
            held = self.maintenance or self.powering
            value = self.maintenance | (2 if self.powering else 0) | (4 if held else 0)
            self.powering = max(0, self.powering - 1)
            return 0, value
        if address == reg.SDRAM_STATUS:
            return 0, 1
        if address == reg.SDRAM_ACCESS_COMMAND:
            return 0, 0
        if address == reg.SDRAM_ACCESS_LOW:
            return 0, self.access["low"]
        if address == reg.SDRAM_ACCESS_HIGH:
            return 0, self.access["high"]
        if address in self.values:
            return 0, self.values[address]
        return 1, 0xDEAD_0000 | address >> 12

    def write(self, address, value):
        """status"""
        self.accesses += 1
        self.time += 1e-5
        if address == reg.RX_DELAY:
            self.rx_delay = value & 0x7F
        elif address == reg.SDRAM_PHASE:
            if not self.maintenance:
                return 1
            self.phase, self.edge = value & 0x1F, value >> 8 & 1
            self.phase_writes += 1
            self.powering = 3
            self.memory.clear()
        elif address == reg.MAINTENANCE:
            if self.maintenance and not value & 1:
                self.powering = 3
            self.maintenance = value & 1
            self.maintenance_writes.append(value & 1)
        elif address == reg.SDRAM_ACCESS_ADDR:
            self.access["addr"] = value & 0xFF_FFFF
        elif address == reg.SDRAM_ACCESS_LOW:
            self.access["low"] = value
        elif address == reg.SDRAM_ACCESS_HIGH:
            self.access["high"] = value
        elif address == reg.SDRAM_ACCESS_COMMAND:
            self._memory_access(value)
        elif address in (reg.SCRATCH, reg.TRACE_TRIGGER_VALUE, reg.TRACE_TRIGGER_MASK, reg.TRACE_PRE_COUNT,
                         reg.TRACE_POST_COUNT, reg.TRACE_FILL):
            self.values[address] = value
        elif address == reg.TRACE_CONTROL:
            self.values[address] = value & 1
        else:
            return 1
        return 0

    def _memory_access(self, command):
        address = self.access["addr"]
        if self.alias_bit is not None:
            address &= ~(1 << self.alias_bit)
        if (self.phase, self.edge) in self.restart_in_test:
            # A mem reset under the test: the controller starts again and the contents go
            self.restart_in_test.discard((self.phase, self.edge))
            self.powering = 3
            self.memory.clear()
        if command == 2:
            self.memory[address] = self.access["high"] << 32 | self.access["low"]
        elif command == 1:
            word = self.memory.get(address, 0)
            if self.phase not in self.sdram_window.get(self.edge, ()) or self.powering:
                word ^= 0x0000_0100_0000_0001
            if self.stuck_line is not None:
                word |= 1 << self.stuck_line
            self.access["low"], self.access["high"] = word & 0xFFFF_FFFF, word >> 32

    # Frames
    def send(self, frame):
        header = frame.header
        if header.type != fr.TYPE_ACK or not header.code & fr.ACK_ABORT:
            return
        self.probes += 1
        if self.rx_delay in self.rx_window:
            self.stream = (self.stream + 1) & 0xFFFF
            answer = fr.Header(fr.TYPE_STATUS, 11, self.stream, 0, 3)
            self.frames_out.append(fr.Frame(frame.source, fr.DEVICE_MAC, answer))
        elif self.rx_delay + 1 in self.rx_window or self.rx_delay - 1 in self.rx_window:
            # Next to the window the frame arrives with a bad FCS
            self.fcs_errors += 1
            self.stream = (self.stream + 1) & 0xFFFF
            answer = fr.Header(fr.TYPE_STATUS, 1, self.stream, 0, 3)
            self.frames_out.append(fr.Frame(frame.source, fr.DEVICE_MAC, answer))

    # Offload of ring positions, with WRITTEN as the bridge clips it
    def offload(self, count, burst_address):
        first = burst_address - br.RING_FIRST_BURST
        if not 0 <= first < br.RING_BURSTS or count == 0:
            return 0x06, 0, []
        words = []
        for burst in range(first, first + count):
            for beat in range(8):
                position = (burst % br.RING_BURSTS) * 8 + beat
                record = self.ring.get(position, 0)
                words += [record & 0xFFFF_FFFF, record >> 32]
        return 0, count, words


class FakeExecutor:
    """Carries out scan operations on a FakeBoard, with the board's own time"""

    def __init__(self, board):
        self.board = board

    def __call__(self, operation):
        board = self.board
        if isinstance(operation, bench.Read):
            status, value = board.read(operation.address)
            if status:
                raise reg.RegisterError(operation.address, status)
            return value
        if isinstance(operation, bench.Write):
            status = board.write(operation.address, operation.value)
            if status:
                raise reg.RegisterError(operation.address, status, write=True)
            return None
        if isinstance(operation, bench.Now):
            return board.time
        if isinstance(operation, bench.Pause):
            board.time += operation.seconds
            return None
        if isinstance(operation, bench.Send):
            board.send(operation.frame)
            return None
        if isinstance(operation, bench.Receive):
            if board.frames_out:
                board.time += 2e-6
                return board.frames_out.popleft()
            board.time += operation.timeout
            return None
        raise TypeError(operation)


class FakeDevice:
    """The bridge's side of the word stream, in front of a FakeBoard"""

    def __init__(self, board):
        self.board = board
        self.incoming = []
        self.outgoing = bytearray()
        self.stray_words = []
        self.silent = False

    def feed(self, data):
        self.incoming += br.decode(data)
        while self.incoming:
            word = self.incoming[0]
            opcode, tag, field = word >> 24, word >> 16 & 0xFF, word & 0xFFFF
            needs = 2 if opcode in (br.OP_WRITE, br.OP_OFFLOAD) else 1
            if len(self.incoming) < needs:
                return
            data_word = self.incoming[1] if needs == 2 else None
            del self.incoming[:needs]
            if self.silent:
                continue
            reply = self.stray_words + self.answer(opcode, tag, field, data_word)
            self.stray_words = []
            self.outgoing += br.encode(reply)

    def answer(self, opcode, tag, field, data_word):
        if opcode == br.OP_ECHO:
            return [br.header(0x80, tag, 0), field]
        if opcode == br.OP_READ:
            status, value = self.board.read(field)
            return [br.header(0x81, tag, status << 8), value]
        if opcode == br.OP_WRITE:
            status = self.board.write(field, data_word)
            return [br.header(0x82, tag, status << 8), 0]
        if opcode == br.OP_OFFLOAD:
            status, granted, words = self.board.offload(field, data_word)
            return ([br.header(0x83, tag, 0), granted] + words
                    + [br.header(0x84, tag, status << 8), 8 * granted])
        return [br.header(0xFF, tag, 0x05 << 8), opcode]


class FakeChannel:
    """In-process byte channel to a FakeDevice"""

    def __init__(self, device):
        self.device = device

    def send(self, data):
        self.device.feed(bytes(data))

    def receive(self, wait):
        data = bytes(self.device.outgoing)
        self.device.outgoing.clear()
        return data

    def close(self):
        pass


def serve_socket(device, path):
    """Serve one connection on a Unix-domain socket in a thread"""
    server = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
    server.bind(path)
    server.listen(1)

    def loop():
        connection, _ = server.accept()
        with connection:
            while True:
                data = connection.recv(4096)
                if not data:
                    break
                device.feed(data)
                if device.outgoing:
                    connection.sendall(bytes(device.outgoing))
                    device.outgoing.clear()
        server.close()

    thread = threading.Thread(target=loop, daemon=True)
    thread.start()
    return thread


def serve_pty(device):
    """Serve the device behind a pseudo-terminal in raw mode, return the character device path"""
    import tty
    master, slave = os.openpty()
    tty.setraw(slave)
    path = os.ttyname(slave)

    def loop():
        while True:
            try:
                data = os.read(master, 4096)
            except OSError:
                break
            if not data:
                break
            device.feed(data)
            if device.outgoing:
                os.write(master, bytes(device.outgoing))
                device.outgoing.clear()

    thread = threading.Thread(target=loop, daemon=True)
    thread.start()
    return path, master, slave
