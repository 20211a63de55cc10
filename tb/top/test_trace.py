# Trace tests at the top level

import os
from dataclasses import dataclass
from pathlib import Path

import cocotb
from cocotb.triggers import RisingEdge, Timer
from cocotb.utils import get_sim_time

import trace_host as th
from board import RESET_STATUS, STATUS_OK, Board
from host import CheckFailure, fr
from model import case_blocks

LIMIT_MS = 10

# Crossing latency in core cycles, from the source-domain cycle that the
# event flop shows the event to the stamp, as the trace specification derives it
LATENCY = {
    "core": (0, 0),
    "rx": (5, 7),
    "tx": (5, 8),
    "mem": (4, 6),
    "usb": (5, 8),
}

# Core cycles at each end of a capture's span where an event may lack its record
SPAN_MARGIN = 64

# Requests of the reset register, per domain bit
CORE_BIT = 0
USB_BIT = 4


def traffic_blocks():
    return (case_blocks("ci_repeat_2k.bin") + case_blocks("ci_mix_4k.bin") + case_blocks("ci_records_1k.bin")
            + case_blocks("ci_random_300.bin") + case_blocks("ci_text_100.bin")
            + case_blocks("rate_text.bin", count=4, length=4096))


@dataclass
class Seen:
    source: int
    domain: str
    count: int
    code: int
    data: int
    time_ns: float
    record: int = -1


class EventMonitor:
    """Watches every unit's event port and notes the core count at each event"""

    def __init__(self, dut):
        top = dut.u_top
        self.top = top
        self.timestamp = top.trace_timestamp
        self.events = []
        self.refreshes = []
        mac = top.u_mac.u_core
        self.ports = [
            # valid, word, clock, source, domain
            (top.engine_ev_valid, lambda: (int(top.engine_ev_code.value), int(top.engine_ev_data.value)),
             top.clk_core, th.SOURCE_ENGINE, "core"),
            (top.sdram_ev_valid, lambda: (int(top.sdram_ev_code.value), int(top.sdram_ev_data.value)),
             top.clk_core, th.SOURCE_SDRAM, "core"),
            (mac.u_rx_events.event_valid, lambda: self._split(mac.u_rx_events.event_word), mac.clk_rx,
             th.SOURCE_MAC, "rx"),
            (mac.u_tx_events.event_valid, lambda: self._split(mac.u_tx_events.event_word), mac.clk_mem125,
             th.SOURCE_MAC, "tx"),
            (top.u_trace_bridge.event_valid, lambda: self._split(top.u_trace_bridge.event_word),
             top.clk_usb, th.SOURCE_BRIDGE, "usb"),
        ]

    @staticmethod
    def _split(signal):
        word = int(signal.value)
        return word >> 16 & 0xF, word & 0xFFFF

    def start(self):
        for valid, word, clock, source, domain in self.ports:
            cocotb.start_soon(self._watch(valid, word, clock, source, domain))
        cocotb.start_soon(self._watch_lanes())
        cocotb.start_soon(self._watch_refresh())
        return self

    def _note(self, source, domain, code, data):
        self.events.append(Seen(source, domain, int(self.timestamp.value), code, data, get_sim_time("ns")))

    async def _watch(self, valid, word, clock, source, domain):
        noted_ns = None
        while True:
            await RisingEdge(valid)
            while str(valid.value) == "1":
                # The clock edge that raised valid can still wake this loop
                # in the same time step, so note one event per time step.
                now = get_sim_time("ns")
                code, data = word()
                # Code 0 of a crossing carries its loss count, not an event
                if now != noted_ns and (code or domain == "core"):
                    self._note(source, domain, code, data)
                    noted_ns = now
                await RisingEdge(clock)

    async def _watch_lanes(self):
        valid = self.top.lane_ev_valid
        last = 0
        while True:
            await valid.value_change
            text = str(valid.value)
            now = int(text, 2) if all(bit in "01" for bit in text) else 0
            codes = int(self.top.lane_ev_code.value)
            data = int(self.top.lane_ev_data.value)
            for lane in range(4):
                if now >> lane & 1 and not last >> lane & 1:
                    self._note(th.SOURCE_LANE + lane, "core", codes >> 4 * lane & 0xF, data >> 16 * lane & 0xFFFF)
            last = now

    async def _watch_refresh(self):
        # The refresh flop in mem125, for the crossing latency alone
        flop = self.top.sdram_ev_refresh
        while True:
            await RisingEdge(flop)
            self.refreshes.append((int(self.timestamp.value), get_sim_time("ns")))

    def of_source(self, source):
        return [seen for seen in self.events if seen.source == source]


def match_records(log, records, monitor, first_ns, latency_seen):
    """Match every record to one monitored event and check its stamp.

    Returns the events of the capture's time span that no record stands for.
    """
    unmatched_records = []
    by_source = {}
    for seen in monitor.events:
        if seen.time_ns >= first_ns:
            by_source.setdefault(seen.source, []).append(seen)
    previous_stamp = {}
    for record in records:
        if record.source == th.SOURCE_FILL:
            continue
        if record.timestamp < previous_stamp.get(record.source, 0):
            raise CheckFailure(f"{record} is older than the record of its source before it")
        previous_stamp[record.source] = record.timestamp
        found = None
        for seen in by_source.get(record.source, []):
            if seen.record >= 0 or (seen.code, seen.data) != (record.code, record.data):
                continue
            low, high = LATENCY[seen.domain]
            if low <= record.timestamp - seen.count <= high:
                found = seen
                break
        if found is None:
            unmatched_records.append(record)
            continue
        found.record = record.index
        latency_seen.setdefault(found.domain, set()).add(record.timestamp - found.count)
    if unmatched_records:
        for record in unmatched_records[:6]:
            log.error("trace: %s matches no event seen at the unit ports", record)
        raise CheckFailure(f"{len(unmatched_records)} records match no event seen at the unit ports")

    # Events well inside the span of the capture that no record stands for.
    # The margins cover a crossing and a wait for the source's turn, since
    # records at either end of the span are not in timestamp order.
    stamped = [record.timestamp for record in records if record.source != th.SOURCE_FILL]
    if not stamped:
        return []
    low, high = min(stamped), max(stamped)
    return [seen for seen in monitor.events
            if seen.record < 0 and seen.time_ns >= first_ns and low + SPAN_MARGIN < seen.count < high - SPAN_MARGIN]


def check_refresh_latency(log, monitor, records):
    """Each SDRAM refresh record against the refresh flop of the controller"""
    refresh_records = [record for record in records if record.source == th.SOURCE_SDRAM and record.code == 1]
    flops = [count for count, _ in monitor.refreshes]
    seen = set()
    low, high = LATENCY["mem"]
    for record in refresh_records:
        candidates = [record.timestamp - count for count in flops if low <= record.timestamp - count <= high]
        if not candidates:
            raise CheckFailure(f"{record}: no refresh at the controller {low} to {high} cycles before it")
        seen.add(candidates[0])
    log.info("trace: %d refresh records, crossing latency %s core cycles", len(refresh_records), sorted(seen))
    return seen


def report_latency(log, latency_seen, records):
    kinds = {}
    for record in records:
        kinds[(record.source, record.code)] = kinds.get((record.source, record.code), 0) + 1
    log.info("trace: records per source and code %s",
             ", ".join(f"{source}.{code} {count}" for (source, code), count in sorted(kinds.items())))
    for domain in sorted(latency_seen):
        low, high = LATENCY[domain]
        log.info("trace: %s events stamped %s core cycles after their flop (specified %d to %d)", domain,
                 sorted(latency_seen[domain]), low, high)


async def capture_fill(trace, records):
    """Arm a capture of fill records that triggers on the first one, and wait until it is written"""
    await trace.configure(value=th.SOURCE_FILL << 20, mask=0xFFFFFF, pre=0, post=records - 1, fill=True)
    await trace.arm()
    await trace.wait_done(limit_us=records / 10 + 200)
    await trace.write(th.FILL, 0)
    issued = await trace.wait_written(limit_us=500)
    if issued != records:
        raise CheckFailure(f"capture of {records} records issued {issued}")


def check_fill(records):
    """Fill records carry their own count, so a lost or repeated one shows"""
    previous = None
    for record in records:
        if record.source != th.SOURCE_FILL:
            continue
        if previous is not None and record.data != (previous.data + 1) & 0xFFFF:
            raise CheckFailure(f"{record} follows fill record {previous.index} with count {previous.data}")
        previous = record


async def inject_reset(board, bit):
    """Flip one request toggle of the reset register inside the bridge.

    The command decoder takes a write of RESET_CONTROL only after the reply
    in progress, so a reset in mid-offload cannot come over the bridge.
    """
    toggle = board.dut.u_top.u_usb.u_host.request_toggle
    value = int(toggle.value) ^ (1 << bit)
    toggle.value = value
    board.log.info("test: reset request %d injected at %.1f us", bit, get_sim_time("us"))


# Capture around a trigger in mid-traffic, offloaded while the host holds off reads
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def trace_capture_offload(dut):
    board = await Board(dut).start()
    host = board.host
    trace = th.TraceHost(board)
    monitor = EventMonitor(dut).start()
    host.submit_all(traffic_blocks())
    await board.wait_checked(2, limit_us=1500)

    # Arm, send more blocks and trigger on the output frame of one of them
    pre, post = 150, 150
    before = await trace.counters()
    armed_ns = get_sim_time("ns")
    await trace.configure(mask=0xFFFFFF, pre=pre, post=post)
    await trace.arm()
    numbers = host.submit_all(case_blocks("rate_text.bin", count=4, length=4096))
    trigger = th.SOURCE_MAC << 20 | 8 << 16 | numbers[1] & 0xFFFF
    await trace.write(th.TRIGGER_VALUE, trigger)
    await trace.wait_done(limit_us=4000)
    counters = await trace.counters()
    board.log.info("test: trigger at record %d, start %d, %d issued, %d dropped, %d overflow",
                   counters["trigger_index"], counters["start_index"], counters["issued"],
                   counters["dropped"], counters["overflow"])

    # Offload with the host side of the bridge refusing words at random
    board.bridge.host_busy = 0.3
    records = await trace.offload_capture()
    board.bridge.host_busy = 0.0

    # Indices, order, trigger, pre and post counts
    trigger_index = counters["trigger_index"]
    start = counters["start_index"]
    if start != trigger_index - min(pre, trigger_index):
        raise CheckFailure(f"START_INDEX {start} with the trigger at {trigger_index} and PRE_COUNT {pre}")
    if counters["issued"] != trigger_index + post + 1:
        raise CheckFailure(f"ISSUED {counters['issued']} with the trigger at {trigger_index} and POST_COUNT {post}")
    if [record.index for record in records] != list(range(start, counters["issued"])):
        raise CheckFailure("offloaded records are not the indices from START_INDEX to ISSUED")
    hits = [record for record in records if record.event == trigger]
    if not hits or hits[0].index != trigger_index:
        raise CheckFailure(f"first record matching the trigger is {hits[0] if hits else None}, "
                           f"TRIGGER_INDEX {trigger_index}")
    if await trace.control() != (True, True, True):
        raise CheckFailure("CONTROL does not read armed, triggered and done")

    # Every record against the events seen at the unit ports
    latency_seen = {}
    missed = match_records(board.log, records, monitor, armed_ns, latency_seen)
    check_refresh_latency(board.log, monitor, records)
    report_latency(board.log, latency_seen, records)
    dropped = counters["dropped"] - before["dropped"]
    board.log.info("test: %d records checked, %d events of their span without a record, DROPPED rose by %d",
                   len(records), len(missed), dropped)
    if len(missed) > dropped:
        for seen in missed[:6]:
            board.log.error("test: event without a record: %s", seen)
        raise CheckFailure(f"{len(missed)} events have no record, DROPPED rose by {dropped}")
    sources = sorted({record.source for record in records})
    board.log.info("test: sources in the capture %s", sources)
    for source in (th.SOURCE_ENGINE, th.SOURCE_MAC, th.SOURCE_BRIDGE):
        if source not in sources:
            raise CheckFailure(f"no record of source {source} in the capture")
    if not any(th.SOURCE_LANE <= source < th.SOURCE_LANE + 4 for source in sources):
        raise CheckFailure("no lane record in the capture")

    # Same stimulus, same records: against a listing of another build's run when one is given
    listing = [f"{record.index} {record.timestamp} {record.source} {record.code} 0x{record.data:04X}"
               for record in records]
    Path("trace_records.txt").write_text("\n".join(listing) + "\n")
    reference = os.environ.get("TRACE_REFERENCE")
    if reference:
        expected = Path(reference).read_text().splitlines()
        first = next((index for index, (a, b) in enumerate(zip(listing, expected)) if a != b), None)
        if first is not None or len(listing) != len(expected):
            raise CheckFailure(f"records differ from {reference}: {len(listing)} against {len(expected)}, "
                               f"first difference at line {first}")
        board.log.info("test: %d records equal to those of %s", len(listing), reference)

    # Output frames name blocks that the host received
    received = {header.block & 0xFFFF for _, header, _ in host.received
                if header is not None and header.type == fr.TYPE_OUTPUT}
    for record in records:
        if record.source == th.SOURCE_MAC and record.code == 8 and record.data not in received:
            raise CheckFailure(f"{record} names an output frame of a block the host never received")

    await board.wait_done(limit_us=4000)
    await board.finish()


# One record per four core cycles for a millisecond beside line-rate traffic
@cocotb.test(timeout_time=40, timeout_unit="ms")
async def trace_full_rate(dut):
    board = await Board(dut).start()
    host = board.host
    trace = th.TraceHost(board)
    monitor = EventMonitor(dut).start()

    # Incompressible blocks grow by up to an eighth, so output runs at line
    # rate too while input fills the ring. The ring holds far more than a
    # millisecond of input, so any credit refusal would come from the ring
    # writes falling behind.
    blocks = case_blocks("rate_random.bin", count=24, length=8192)
    refused = {"credit": 0}
    next_frame = host.session.next_frame

    def counted_next_frame():
        frame = next_frame()
        if frame is None and host.session.pending_input():
            refused["credit"] += 1
        return frame

    host.session.next_frame = counted_next_frame
    host.submit_all(blocks)
    while not host.sent:
        await Timer(2, "us")
    await Timer(150, "us")

    # Capture every slot for a millisecond
    await trace.configure(fill=True)
    refused["credit"] = 0
    before = await trace.counters()
    armed_ns = get_sim_time("ns")
    await trace.arm()
    sent_before = len(host.sent)
    received_before = len(host.received)
    await Timer(1000, "us")
    await trace.stop()
    window_us = (get_sim_time("ns") - armed_ns) / 1000
    await trace.write(th.FILL, 0)
    counters = await trace.counters()

    # Line rate on both sides during the window
    sent_bytes = sum(header.payload_length for when, header in host.sent[sent_before:])
    received_bytes = sum(header.payload_length for when, header, _ in host.received[received_before:]
                         if header is not None and header.type == fr.TYPE_OUTPUT)
    board.log.info("test: in the %.0f us window, input %.1f MB/s and output %.1f MB/s of payload, "
                   "%d credit refusals", window_us, sent_bytes / window_us, received_bytes / window_us,
                   refused["credit"])

    cycles = counters["time"] - before["time"]
    board.log.info("test: %d records in %d core cycles, %d dropped, %d overflow", counters["issued"],
                   cycles, counters["dropped"] - before["dropped"], counters["overflow"])
    if counters["dropped"] != before["dropped"] or counters["overflow"] != 0:
        raise CheckFailure(f"DROPPED rose by {counters['dropped'] - before['dropped']}, "
                           f"OVERFLOW {counters['overflow']}")
    if refused["credit"]:
        raise CheckFailure(f"the host waited for credit {refused['credit']} times")
    if counters["issued"] < (cycles - 400) // 4:
        raise CheckFailure(f"{counters['issued']} records in {cycles} core cycles, below one per four")

    # Offload the whole capture and check every record
    board.bridge.host_busy = 0.3
    issued = await trace.wait_written(limit_us=500)
    records = await trace.offload(0, issued)
    board.bridge.host_busy = 0.0
    check_fill(records)
    latency_seen = {}
    missed = match_records(board.log, records, monitor, armed_ns, latency_seen)
    check_refresh_latency(board.log, monitor, records)
    report_latency(board.log, latency_seen, records)
    events = sum(1 for record in records if record.source != th.SOURCE_FILL)
    board.log.info("test: %d records offloaded, %d of them events, %d events of the span without a record",
                   len(records), events, len(missed))
    if missed:
        raise CheckFailure(f"{len(missed)} events have no record, first {missed[0]}")

    await board.wait_done(limit_us=12000)
    await board.finish()


async def offload_under_reset(dut, bit, allow_reset):
    """Capture 2,048 fill records, offload them once, then again with a reset of one domain after 600 words"""
    board = await Board(dut).start()
    trace = th.TraceHost(board)
    board.host.submit_all(traffic_blocks()[:6])
    await capture_fill(trace, 2048)
    reference = await trace.offload(0, 2048)
    check_fill(reference)

    async def cut():
        start = board.bridge.words_out
        while board.bridge.words_out < start + 600:
            await RisingEdge(dut.usb_clk)
        await inject_reset(board, bit)

    cocotb.start_soon(cut())
    reply = await trace.offload_bursts(0, 256, allow_reset=allow_reset)
    return board, trace, reference, reply


def first_difference(records, reference):
    return next((index for index, (a, b) in enumerate(zip(records, reference)) if a != b), None)


# Offload of a finished capture, cut by a reset of usb
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def offload_usb_reset_midtransfer(dut):
    board, trace, reference, reply = await offload_under_reset(dut, USB_BIT, allow_reset=True)
    board.log.info("test: offload reply cut after %d words", reply.beats)
    if reply.trailer is not None:
        raise CheckFailure("the offload reply was complete although usb reset during it")
    await board.wait_domains(limit_us=200)

    # The ring is unchanged and a new offload returns it whole
    again = await trace.offload(0, 2048)
    first = first_difference(again, reference)
    if first is not None or len(again) != len(reference):
        raise CheckFailure(f"after the usb reset the records differ from index {first}")
    if await trace.read(th.ISSUED) != 2048:
        raise CheckFailure("ISSUED changed with the usb reset")
    board.log.info("test: 2048 records offloaded again after the usb reset, all equal")
    await board.wait_done(limit_us=3000)
    await board.finish()


# Offload of a finished capture while core resets
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def offload_core_reset_midtransfer(dut):
    board, trace, reference, reply = await offload_under_reset(dut, CORE_BIT, allow_reset=False)
    if reply.status != th.STATUS_OK or reply.beats != 2048:
        raise CheckFailure(f"offload under a core reset ended with status {reply.status}, {reply.beats} beats")
    records = [th.decode(index, word) for index, word in enumerate(reply.words64())]
    first = first_difference(records, reference)
    if first is not None:
        raise CheckFailure(f"under the core reset {records[first]} differs from {reference[first]}")
    board.log.info("test: offload complete and equal under the core reset")

    # The core reset stopped the capture and cleared its counters
    await board.wait_domains(limit_us=200)
    status, _ = await board.read(RESET_STATUS)
    if status != STATUS_OK:
        raise CheckFailure(f"reset status read answered {status}")
    armed, triggered, done = await trace.control()
    issued = await trace.read(th.ISSUED)
    if armed or triggered or done or issued:
        raise CheckFailure(f"after the core reset CONTROL reads {armed} {triggered} {done}, ISSUED {issued}")
    await board.wait_done(limit_us=3000)
    await board.finish()
