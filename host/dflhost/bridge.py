"""USB FIFO bridge transport"""

import os
import select
import socket
import stat
import struct
from dataclasses import dataclass

from . import registers as reg
from .clock import POLL_SECONDS, Clock
from .registers import RegisterError

OP_ECHO = 0x00
OP_READ = 0x01
OP_WRITE = 0x02
OP_OFFLOAD = 0x03
REPLY = 0x80
REPLY_TRAILER = 0x84
REPLY_UNKNOWN = 0xFF

RING_FIRST_BURST = 0x10_0000
RING_BURSTS = 1 << 20
OFFLOAD_MAX = 0xFFFF
WORDS_PER_BURST = 16

RESYNC_ATTEMPTS = 8


class TransportError(Exception):
    pass


class ImageRefused(Exception):
    pass


# Word encoding, shared with the testbench
def header(opcode, tag, field):
    return (opcode & 0xFF) << 24 | (tag & 0xFF) << 16 | field & 0xFFFF


def read_command(tag, address):
    return [header(OP_READ, tag, address)]


def write_command(tag, address, value):
    return [header(OP_WRITE, tag, address), value & 0xFFFF_FFFF]


def echo_command(tag, field):
    return [header(OP_ECHO, tag, field)]


def offload_command(tag, count, first_burst):
    """Offload of count bursts from ring burst first_burst (taken modulo the ring)"""
    return [header(OP_OFFLOAD, tag, count), RING_FIRST_BURST + first_burst % RING_BURSTS]


def reply_fields(word):
    """(opcode, tag, status) of a reply header"""
    return word >> 24, word >> 16 & 0xFF, word >> 8 & 0xFF


def encode(words):
    return struct.pack(f"<{len(words)}I", *(word & 0xFFFF_FFFF for word in words))


def decode(data):
    return list(struct.unpack(f"<{len(data) // 4}I", data[:len(data) // 4 * 4]))


# Byte channels
class SocketChannel:
    def __init__(self, path):
        self.sock = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.sock.connect(path)
        self.sock.setblocking(False)

    def fileno(self):
        return self.sock.fileno()

    def send(self, data):
        view = memoryview(data)
        while view:
            select.select([], [self.sock], [])
            sent = self.sock.send(view)
            view = view[sent:]

    def receive(self, wait):
        ready, _, _ = select.select([self.sock], [], [], wait)
        if not ready:
            return b""
        data = self.sock.recv(1 << 16)
        if not data:
            raise TransportError("the bridge socket was closed by the far end")
        return data

    def close(self):
        self.sock.close()


class DeviceChannel:
    def __init__(self, path):
        self.fd = os.open(path, os.O_RDWR | os.O_NONBLOCK | os.O_NOCTTY)

    def fileno(self):
        return self.fd

    def send(self, data):
        view = memoryview(data)
        while view:
            select.select([], [self.fd], [])
            try:
                sent = os.write(self.fd, view)
            except BlockingIOError:
                continue
            view = view[sent:]

    def receive(self, wait):
        ready, _, _ = select.select([self.fd], [], [], wait)
        if not ready:
            return b""
        try:
            return os.read(self.fd, 1 << 16)
        except BlockingIOError:
            return b""

    def close(self):
        os.close(self.fd)


def open_channel(path):
    try:
        mode = os.stat(path).st_mode
        if stat.S_ISSOCK(mode):
            return SocketChannel(path)
        if stat.S_ISCHR(mode):
            return DeviceChannel(path)
    except OSError as error:
        raise TransportError(f"bridge {path}: {error.strerror}") from error
    raise TransportError(f"bridge {path} is neither a Unix-domain socket nor a character device")


@dataclass
class OffloadReply:
    status: int
    granted: int
    words: list
    beats: int

    def records(self):
        return [self.words[2 * i] | self.words[2 * i + 1] << 32 for i in range(len(self.words) // 2)]


@dataclass
class Identity:
    identity: int
    version: int
    source_hash: object

    @property
    def framing(self):
        return self.version >> 16

    @property
    def release(self):
        return f"{self.version >> 8 & 0xFF}.{self.version & 0xFF}"

    def describe(self):
        digest = "not available" if self.source_hash is None else f"0x{self.source_hash:08x}"
        return f"image release {self.release}, framing version {self.framing}, source hash {digest}"


class Bridge:
    """Commands and replies over a byte channel, one command at a time"""

    def __init__(self, channel, clock=None, reply_timeout=1.0):
        self.channel = channel
        self.clock = clock or Clock()
        self.reply_timeout = reply_timeout
        self.tag = 0
        self.pending = bytearray()
        self.resyncs = 0

    def close(self):
        self.channel.close()

    def _next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def _words(self, count):
        """count reply words; the wait restarts with every word that arrives"""
        deadline = self.clock.now() + self.reply_timeout
        while len(self.pending) < 4 * count:
            remaining = deadline - self.clock.now()
            if remaining <= 0:
                return None
            data = self.channel.receive(min(remaining, POLL_SECONDS))
            if data:
                before = len(self.pending) // 4
                self.pending += data
                if len(self.pending) // 4 > before:
                    deadline = self.clock.now() + self.reply_timeout
        words = decode(bytes(self.pending[:4 * count]))
        del self.pending[:4 * count]
        return words

    def _lost(self, problem):
        self.resync()
        raise TransportError(f"{problem}; found the bridge's place again, the command is not repeated")

    def resync(self):
        """Echo with fresh tags until one comes back with its own tag and field"""
        self.resyncs += 1
        for attempt in range(RESYNC_ATTEMPTS):
            self.pending.clear()
            while self.channel.receive(0):
                pass
            tag = self._next_tag()
            field = 0x5A00 | attempt
            self.channel.send(encode(echo_command(tag, field)))
            words = self._words(2)
            while words is not None:
                if words == [header(OP_ECHO | REPLY, tag, 0), field]:
                    return
                # Slide one word at a time past replies to earlier commands
                self.pending[0:0] = encode(words[1:])
                words = self._words(2)
        raise TransportError(f"no echo came back after {RESYNC_ATTEMPTS} attempts")

    def _command(self, build, reply_words):
        tag = self._next_tag()
        words = build(tag)
        self.channel.send(encode(words))
        reply = self._words(reply_words)
        if reply is None:
            self._lost(f"no reply to command 0x{words[0]:08X} within {self.reply_timeout:g} s")
        opcode, reply_tag, status = reply_fields(reply[0])
        if opcode != (words[0] >> 24 | REPLY) or reply_tag != tag:
            self._lost(f"reply 0x{reply[0]:08X} to command 0x{words[0]:08X}")
        return status, reply[1:]

    def echo(self, field):
        status, (value,) = self._command(lambda tag: echo_command(tag, field), 2)
        if value != field & 0xFFFF:
            raise TransportError(f"echo of 0x{field:04X} came back as 0x{value:08X}")
        return value

    def try_read(self, address):
        """(status, data) of a register read"""
        status, (value,) = self._command(lambda tag: read_command(tag, address), 2)
        return status, value

    def try_write(self, address, value):
        status, _ = self._command(lambda tag: write_command(tag, address, value), 2)
        return status

    def read(self, address):
        status, value = self.try_read(address)
        if status != reg.STATUS_OK:
            raise RegisterError(address, status)
        return value

    def write(self, address, value):
        status = self.try_write(address, value)
        if status != reg.STATUS_OK:
            raise RegisterError(address, status, write=True)

    def offload(self, first_burst, count):
        """One offload command of count bursts (1 to 65,535) from ring burst first_burst"""
        tag = self._next_tag()
        words = offload_command(tag, count, first_burst)
        self.channel.send(encode(words))
        start = self._words(2)
        if start is None:
            self._lost(f"no reply to offload command 0x{words[0]:08X}")
        opcode, reply_tag, _ = reply_fields(start[0])
        if opcode != OP_OFFLOAD | REPLY or reply_tag != tag or start[1] > count:
            self._lost(f"offload reply 0x{start[0]:08X} 0x{start[1]:08X} to command 0x{words[0]:08X}")
        granted = start[1]
        data = self._words(WORDS_PER_BURST * granted + 2)
        if data is None:
            self._lost(f"offload reply of {granted} bursts stopped")
        trailer, beats = data[-2], data[-1]
        opcode, reply_tag, status = reply_fields(trailer)
        if opcode != REPLY_TRAILER or reply_tag != tag:
            self._lost(f"offload trailer 0x{trailer:08X} to command 0x{words[0]:08X}")
        return OffloadReply(status, granted, data[:-2], beats)


def open_bridge(path, clock=None, reply_timeout=1.0):
    return Bridge(open_channel(path), clock, reply_timeout)


def identify(bridge):
    """Read and check the image identification, raise ImageRefused on a mismatch"""
    identity = bridge.read(reg.IDENTITY)
    version = bridge.read(reg.VERSION)
    status, source_hash = bridge.try_read(reg.SOURCE_HASH)
    image = Identity(identity, version, source_hash if status == reg.STATUS_OK else None)
    if identity != reg.IDENTITY_VALUE:
        raise ImageRefused(f"IDENTITY reads 0x{identity:08X}, not 0x{reg.IDENTITY_VALUE:08X}: "
                           "not an image of this prototype")
    if image.framing != reg.FRAMING_VERSION:
        raise ImageRefused(f"the image uses framing version {image.framing} and this tool "
                           f"framing version {reg.FRAMING_VERSION} ({image.describe()})")
    return image
