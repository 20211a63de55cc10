"""Raw socket link for board bring-up"""

import socket
import time
import zlib

from . import frames as fr
from .stream import HostSession

def open_socket(interface):
    sock = socket.socket(socket.AF_PACKET, socket.SOCK_RAW, socket.htons(fr.ETHERTYPE))
    sock.bind((interface, 0))
    sock.settimeout(0.001)
    return sock

def interface_mac(sock):
    return sock.getsockname()[4][:6]

def run(interface, blocks, device_mac=fr.DEVICE_MAC, timeout=10.0, log=print):
    """Compress blocks on the board and return their inflated outputs"""
    sock = open_socket(interface)
    session = HostSession(interface_mac(sock), device_mac)
    for data in blocks:
        session.submit(data)
    deadline = time.monotonic() + timeout
    last_progress = time.monotonic()
    while not session.idle():
        if time.monotonic() > deadline:
            raise TimeoutError(f"{len(session.blocks)} blocks outstanding")

        # Send input while credit lasts, or end a stalled stream
        frame = session.next_frame()
        while frame is not None:
            sock.send(fr.build(frame, with_fcs=False))
            frame = session.next_frame()
        request = session.poll()
        if request is not None:
            log("link: asking for an abort, sent blocks are not committed")
            sock.send(fr.build(request, with_fcs=False))

        # Take replies; the kernel strips the FCS
        try:
            data = sock.recv(2048)
        except socket.timeout:
            if time.monotonic() - last_progress > 0.1:
                sock.send(fr.build(session.ack(resend=True), with_fcs=False))
                last_progress = time.monotonic()
            continue
        try:
            received = fr.parse(data, with_fcs=False)
        except fr.FrameError as error:
            log(f"link: dropped frame: {error}")
            continue
        if received.source != device_mac:
            continue
        for reply in session.handle(received):
            sock.send(fr.build(reply, with_fcs=False))
        last_progress = time.monotonic()
    results = []
    for block in session.delivered:
        results.append(zlib.decompress(bytes(block.data), -15))
    return results
