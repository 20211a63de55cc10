"""Raw socket link for board bring-up"""

import socket
import zlib

from . import frames as fr
from .clock import POLL_SECONDS, Clock
from .stream import HostSession


def open_socket(interface):
    sock = socket.socket(socket.AF_PACKET, socket.SOCK_RAW, socket.htons(fr.ETHERTYPE))
    sock.bind((interface, 0))
    sock.settimeout(POLL_SECONDS)
    return sock


def interface_mac(sock):
    return sock.getsockname()[4][:6]


class RawLink:
    """Frames of the prototype over a raw socket; the kernel adds and strips the FCS"""

    def __init__(self, interface, clock=None, device_mac=fr.DEVICE_MAC, log=print):
        self.sock = open_socket(interface)
        self.clock = clock or Clock()
        self.device_mac = bytes(device_mac)
        self.host_mac = interface_mac(self.sock)
        self.log = log

    def send(self, frame):
        self.sock.send(fr.build(frame, with_fcs=False))

    def poll(self):
        """One frame from the prototype, or None after one poll interval"""
        try:
            data = self.sock.recv(2048)
        except socket.timeout:
            return None
        try:
            received = fr.parse(data, with_fcs=False)
        except fr.FrameError as error:
            self.log(f"link: dropped frame: {error}")
            return None
        # Packet sockets also see the frames that this host sends
        if received.source != self.device_mac:
            return None
        return received

    def receive(self, timeout):
        deadline = self.clock.now() + timeout
        while True:
            frame = self.poll()
            if frame is not None:
                return frame
            if self.clock.now() >= deadline:
                return None

    def close(self):
        self.sock.close()


def run(interface, blocks, device_mac=fr.DEVICE_MAC, timeout=10.0, resend=0.1, abort_wait=0.2,
        clock=None, log=print):
    """Compress blocks on the board and return their inflated outputs"""
    clock = clock or Clock()
    link = RawLink(interface, clock, device_mac, log)
    session = HostSession(link.host_mac, device_mac, abort_wait=abort_wait, clock=clock)
    for data in blocks:
        session.submit(data)
    deadline = clock.now() + timeout
    last_progress = clock.now()
    while not session.idle():
        if clock.now() > deadline:
            raise TimeoutError(f"run limit of {timeout:g} s passed with {len(session.blocks)} blocks outstanding")

        # Send input while credit lasts, or end a stalled stream
        frame = session.next_frame()
        while frame is not None:
            link.send(frame)
            frame = session.next_frame()
        request = session.poll()
        if request is not None:
            log("link: asking for an abort, sent blocks are not committed")
            link.send(request)

        # Take replies
        received = link.poll()
        if received is None:
            if clock.now() - last_progress > resend:
                link.send(session.ack(resend=True))
                last_progress = clock.now()
            continue
        for reply in session.handle(received):
            link.send(reply)
        last_progress = clock.now()
    link.close()
    results = []
    for block in session.delivered:
        results.append(zlib.decompress(bytes(block.data), -15))
    return results
