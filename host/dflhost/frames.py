"""Block framing"""

import struct
import zlib
from dataclasses import dataclass, replace

ETHERTYPE = 0x88B5
BROADCAST = b"\xff" * 6
DEVICE_MAC = bytes.fromhex("020000000001")

TYPE_INPUT = 0x01
TYPE_CREDIT = 0x02
TYPE_OUTPUT = 0x03
TYPE_STATUS = 0x04
TYPE_ACK = 0x05
TYPE_NAMES = {
    TYPE_INPUT: "input",
    TYPE_CREDIT: "credit",
    TYPE_OUTPUT: "output",
    TYPE_STATUS: "status",
    TYPE_ACK: "ack",
}

ACK_RESEND = 0x01
ACK_ABORT = 0x02
ACK_SKIP = 0x04

ABORT_SLOT = 13
ABORT_COLD = 14

PAYLOAD_MAX = 1472
UNIT = 64
BLOCK_MAX = 65536
RING_UNITS = 1 << 19

HEADER = struct.Struct(">BBHIIIIHH")
MAC_HEADER_BYTES = 14
FRAME_MIN = 60

ABORT_NAMES = {
    0: "none",
    1: "bad FCS",
    2: "truncated frame",
    3: "sequence gap",
    4: "no credit",
    5: "block, offset or length out of order",
    6: "partial block timeout",
    7: "link down",
    8: "receive reset",
    9: "spool port down",
    10: "frame buffer overrun",
    11: "abort requested by the host",
    12: "bad input record",
    13: "bad output slot",
    14: "SDRAM contents lost",
}


class FrameError(ValueError):
    pass


@dataclass(frozen=True)
class Header:
    type: int
    code: int = 0
    stream: int = 0
    sequence: int = 0
    block: int = 0
    offset: int = 0
    length: int = 0
    extra: int = 0
    payload_length: int = 0

    def pack(self):
        return HEADER.pack(self.type, self.code, self.stream, self.sequence,
                           self.block, self.offset, self.length, self.extra,
                           self.payload_length)

    @classmethod
    def unpack(cls, data):
        return cls(*HEADER.unpack(data[:HEADER.size]))

    def with_fields(self, **fields):
        return replace(self, **fields)


@dataclass(frozen=True)
class Frame:
    destination: bytes
    source: bytes
    header: Header
    payload: bytes = b""
    padding: bytes = b""


def fcs(data):
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def credit_units(payload_length, first_of_block):
    """Credit cost of one input frame in 64-byte units"""
    return (payload_length + UNIT - 1) // UNIT + (1 if first_of_block else 0)


def slot_units(length):
    """Output ring units reserved for a block of the given length"""
    worst = (9 * length + 10 + 7) // 8
    return 1 + (worst + UNIT - 1) // UNIT


def record_units(length):
    """Input ring units of a block record"""
    return 1 + (length + UNIT - 1) // UNIT


def build(frame, with_fcs=True):
    """Ethernet frame bytes, padded to the minimum, optionally with FCS"""
    header = frame.header
    if header.payload_length != len(frame.payload):
        header = header.with_fields(payload_length=len(frame.payload))
    body = (frame.destination + frame.source + struct.pack(">H", ETHERTYPE)
            + header.pack() + frame.payload)
    if len(body) < FRAME_MIN:
        fill = frame.padding or b"\x00"
        body += (fill * FRAME_MIN)[:FRAME_MIN - len(body)]
    return body + fcs(body) if with_fcs else body


def parse(data, with_fcs=True):
    """Frame of bytes as received, checking FCS, EtherType and lengths"""
    if with_fcs:
        if len(data) < FRAME_MIN + 4:
            raise FrameError(f"runt frame of {len(data)} bytes")
        if fcs(data[:-4]) != data[-4:]:
            raise FrameError("bad FCS")
        data = data[:-4]
    if len(data) < MAC_HEADER_BYTES + HEADER.size:
        raise FrameError(f"frame of {len(data)} bytes has no block header")
    ethertype = struct.unpack(">H", data[12:14])[0]
    if ethertype != ETHERTYPE:
        raise FrameError(f"EtherType 0x{ethertype:04X}")
    header = Header.unpack(data[MAC_HEADER_BYTES:])
    start = MAC_HEADER_BYTES + HEADER.size
    if header.payload_length > PAYLOAD_MAX:
        raise FrameError(f"payload length {header.payload_length}")
    if start + header.payload_length > len(data):
        raise FrameError("truncated payload")
    payload = bytes(data[start:start + header.payload_length])
    return Frame(bytes(data[0:6]), bytes(data[6:12]), header, payload)


def block_frames(length):
    """(offset, payload length) of each input frame of a block"""
    return [(offset, min(PAYLOAD_MAX, length - offset))
            for offset in range(0, length, PAYLOAD_MAX)]


def describe(frame):
    header = frame.header
    name = TYPE_NAMES.get(header.type, f"type 0x{header.type:02X}")
    text = (f"{name} stream {header.stream} seq {header.sequence} "
            f"block {header.block} offset {header.offset} length {header.length}")
    if header.type in (TYPE_CREDIT, TYPE_STATUS):
        text += f" code {header.code} ({ABORT_NAMES.get(header.code, 'unknown')})"
    elif header.type == TYPE_OUTPUT:
        text += f" original {header.extra + 1} status {header.code}"
    elif header.type == TYPE_ACK:
        if header.code & ACK_RESEND:
            text += " resend"
        if header.code & ACK_ABORT:
            text += " abort"
        if header.code & ACK_SKIP:
            text += " skip"
    return text + f" payload {len(frame.payload)}"
