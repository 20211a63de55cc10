# Trace event codes and lost events at the top level

import cocotb
from cocotb.triggers import RisingEdge, Timer
from cocotb.utils import get_sim_time

import trace_host as th
from board import Board
from host import CheckFailure, fr
from model import case_blocks
from test_top import basic_blocks, last_frame_offset, with_bad_fcs
from test_trace import EventMonitor, check_refresh_latency, match_records, report_latency

LIMIT_MS = 20

ENGINE_DISPATCHED = 0x1008

# Every code of every source in the event table, fill records aside
EVENT_CODES = {
    th.SOURCE_ENGINE: range(1, 4),
    th.SOURCE_MAC: range(1, 11),
    th.SOURCE_SDRAM: range(1, 3),
    th.SOURCE_BRIDGE: range(1, 3),
}
LANE_CODES = range(1, 6)
SPOOL_PORTS = 7

# SDRAM requests are held long enough for a lane wait of 255 cycles and a
# port wait of 1,024 core cycles, with room for the crossing
SDRAM_HOLD_US = 30


async def capture_everything(trace):
    """Arm a capture that triggers on its first record and keeps every record after it"""
    await trace.configure(mask=0, pre=0, post=th.POST_ALL)
    await trace.arm()


async def stop_and_offload(trace):
    await trace.stop()
    issued = await trace.wait_written(limit_us=500)
    return await trace.offload(0, issued)


async def wait_dispatched(board, count, limit_us=400):
    deadline = get_sim_time("us") + limit_us
    while await board.read_ok(ENGINE_DISPATCHED) < count:
        if get_sim_time("us") > deadline:
            raise CheckFailure(f"engine has not dispatched {count} blocks after {limit_us} us")
        await Timer(1, "us")


async def starve_lane(board):
    """Send one long block and hold every SDRAM request once a lane has it.

    Returns the block number after the block has been checked.
    """
    dispatched = await board.read_ok(ENGINE_DISPATCHED)
    await board.hold_dispatch(True)
    block = board.host.submit(case_blocks("rate_text.bin", count=1, length=16384)[0])
    await board.wait_committed(block, limit_us=1500)
    await board.hold_dispatch(False)
    await wait_dispatched(board, dispatched + 1)
    await Timer(2, "us")
    board.hold_sdram_requests(True)
    await Timer(SDRAM_HOLD_US, "us")
    board.hold_sdram_requests(False)
    await board.wait_done(limit_us=3000)
    return block


def records_of(records, source, code):
    return [record for record in records if record.source == source and record.code == code]


def missing_codes(records):
    seen = {(record.source, record.code) for record in records}
    wanted = [(source, code) for source, codes in EVENT_CODES.items() for code in codes]
    wanted += [(th.SOURCE_LANE + lane, code) for lane in range(4) for code in LANE_CODES]
    return [pair for pair in wanted if pair not in seen]


# Every event code of every source in one capture, each record checked
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def trace_event_codes(dut):
    board = await Board(dut).start()
    host = board.host
    trace = th.TraceHost(board)
    monitor = EventMonitor(dut).start()
    dropped_before = await trace.read(th.DROPPED)
    armed_ns = get_sim_time("ns")
    await capture_everything(trace)
    capture_ns = get_sim_time("ns")

    # All four lanes at once
    await board.hold_dispatch(True)
    numbers = host.submit_all(basic_blocks())
    await board.wait_committed(numbers[-1], limit_us=1500)
    await board.hold_dispatch(False)
    await board.wait_done(limit_us=3000)
    board.log.info("test: %d blocks through all four lanes", len(numbers))

    # Starve a busy lane of input
    starved = await starve_lane(board)

    # Bad FCS on a stream's last frame, then a frame of that old stream again
    host.expected_aborts = {1, 7}
    blocks = [case_blocks("ci_records_1k.bin")[0], case_blocks("edge_codes.bin", count=1, length=4000)[0]]
    saved = {}

    def mangle(frame, wire):
        header = frame.header
        if "first" not in saved and header.block == bad_numbers[0]:
            saved["first"] = wire
        if "bad" not in saved and header.block == bad_numbers[-1] and header.offset == last_frame_offset(header.length):
            saved["bad"] = header
            return with_bad_fcs(frame, wire)
        return wire

    host.send_mangle = mangle
    since = get_sim_time("ns")
    bad_numbers = host.submit_all(blocks)
    await host.wait_frame(fr.TYPE_STATUS, 600, after_ns=since, match=lambda h: h.code == 1)
    host.send_mangle = None
    await host.send_raw(saved["first"])
    board.log.info("test: frame of the aborted stream sent again at %.1f us", get_sim_time("us"))
    await board.wait_done(limit_us=3000)

    # Link down and up again between blocks
    since = get_sim_time("ns")
    await board.phy.link_down()
    await Timer(40, "us")
    await board.phy.link_up()
    await host.wait_frame(fr.TYPE_STATUS, 600, after_ns=since)
    host.submit_all(case_blocks("ci_text_100.bin")[:2])
    await board.wait_done(limit_us=3000)

    # Offload a few bursts while the capture is armed
    await trace.offload(0, 16)
    offload_tag = board.registers.tag
    await Timer(20, "us")
    records = await stop_and_offload(trace)
    dropped = await trace.read(th.DROPPED) - dropped_before
    await board.finish()

    # Every record stands for an event seen at a unit port
    latency_seen = {}
    match_records(board.log, records, monitor, armed_ns, latency_seen)
    check_refresh_latency(board.log, monitor, records)
    report_latency(board.log, latency_seen, records)
    missing = missing_codes(records)
    if missing:
        raise CheckFailure("no record of source and code " + ", ".join(f"{s}.{c}" for s, c in missing))
    board.log.info("test: %d records, every code of every source present", len(records))

    # Data fields of the rarer events
    problems = []
    lane_of_block = {record.data & 0x3FFF: record.data >> 14 for record in records_of(records, th.SOURCE_ENGINE, 1)}
    starved_lane = lane_of_block.get(starved & 0x3FFF)
    waits = records_of(records, th.SOURCE_ENGINE, 3)
    if starved_lane is None or not any(record.data == starved_lane << 14 for record in waits):
        problems.append(f"no input wait of lane {starved_lane} among {[str(r) for r in waits]}")
    lane_waits = records_of(records, th.SOURCE_LANE + (starved_lane or 0), 3)
    if not any(record.data > 255 for record in lane_waits):
        problems.append(f"lane {starved_lane} reports no input wait over 255 cycles")
    ports = [record.data for record in records_of(records, th.SOURCE_SDRAM, 2)]
    board.log.info("test: SDRAM port waits on ports %s", ports)
    if any(port >= SPOOL_PORTS for port in ports):
        problems.append(f"SDRAM port wait data {ports}")

    statuses = [header for when, header, _ in host.received
                if header is not None and header.type == fr.TYPE_STATUS and when >= capture_ns + 2000]
    status_data = {header.code << 8 | header.stream & 0xFF for header in statuses}
    for record in records_of(records, th.SOURCE_MAC, 10):
        if record.data not in status_data:
            problems.append(f"{record} names no status frame that the host received")
    unrecorded = len(statuses) - len(records_of(records, th.SOURCE_MAC, 10))
    board.log.info("test: %d status frames received, %d without a record, DROPPED rose by %d",
                   len(statuses), unrecorded, dropped)
    if unrecorded > dropped:
        problems.append(f"{unrecorded} status frames have no record, and DROPPED rose by {dropped}")
    abort_codes = {record.data >> 8 for record in records_of(records, th.SOURCE_MAC, 1)}
    if 1 not in abort_codes or not abort_codes <= {header.code for header in statuses}:
        problems.append(f"abort records carry codes {sorted(abort_codes)}, status frames "
                        f"{sorted({header.code for header in statuses})}")
    rejected = {record.data for record in records_of(records, th.SOURCE_MAC, 7)}
    if not {1, 2} <= rejected or not rejected <= {1, 2, 3}:
        problems.append(f"rejected frame records carry {sorted(rejected)}, expected bad FCS (1) and old stream (2)")
    links = [record.data for record in records_of(records, th.SOURCE_MAC, 4)]
    if links != [0, 1]:
        problems.append(f"link change records carry {links}, expected down then up")
    ends = [record.data for record in records_of(records, th.SOURCE_BRIDGE, 2)]
    if ends != [th.STATUS_OK << 8 | offload_tag]:
        problems.append(f"offload end records carry {[hex(data) for data in ends]}, expected tag {offload_tag}")
    for problem in problems:
        board.log.error("test: %s", problem)
    if problems:
        raise CheckFailure(f"{len(problems)} record fields wrong, the first: {problems[0]}")


class MacEvents:
    """Counts every event that the MAC makes, before its one-per-cycle choice.

    Each side keeps one event per cycle, and a rejected frame that is both bad
    and outside the stream is one event with both bits. Each extra event of a
    cycle is a loss that the trace unit must count.
    """

    def __init__(self, dut):
        core = dut.u_top.u_mac.u_core
        self.timestamp = dut.u_top.trace_timestamp
        self.sides = {
            "rx": (core.clk_rx, [core.abort_pulse, core.commit_pulse, core.count_frame, core.count_ack],
                   [core.count_fcs_error, core.count_drop]),
            "tx": (core.clk_mem125, [core.restart_done, core.sent_output, core.sent_credit, core.sent_status], []),
        }
        self.link = (core.link_up, core.link_last)
        self.events = []
        self.crowded = []

    def start(self):
        for side, (clock, pulses, rejected) in self.sides.items():
            cocotb.start_soon(self._watch(side, clock, pulses, rejected))
        return self

    async def _watch(self, side, clock, pulses, rejected):
        while True:
            await RisingEdge(clock)
            count = sum(str(pulse.value) == "1" for pulse in pulses)
            count += any(str(flag.value) == "1" for flag in rejected)
            if side == "tx":
                count += str(self.link[0].value) != str(self.link[1].value)
            if count:
                stamp = int(self.timestamp.value)
                self.events.append((stamp, side, count))
                if count > 1:
                    self.crowded.append((stamp, side, count))

    def between(self, first, last):
        return sum(count for stamp, _, count in self.events if first <= stamp <= last)

    def lost_between(self, first, last):
        return sum(count - 1 for stamp, _, count in self.crowded if first <= stamp <= last)


def hold_trace_events(board, held):
    board.dut.trace_hold_events.value = int(held)
    board.log.info("board: MAC receive event crossing %s at %.1f us", "held" if held else "released",
                   get_sim_time("us"))


def sweep_blocks(first, last):
    """One-frame blocks whose frames grow a byte at a time, so that a frame's end
    steps through the commit of the block before it one receive cycle at a time"""
    data = case_blocks("ci_random_300.bin")[0]
    return [data[:length] for length in range(first, last + 1)]


# Two MAC events in one cycle, and events that meet a full crossing FIFO
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def trace_losses(dut):
    board = await Board(dut).start()
    host = board.host
    trace = th.TraceHost(board)
    mac = MacEvents(dut).start()
    monitor = EventMonitor(dut).start()
    before = await trace.counters()
    start_ns = get_sim_time("ns")
    await capture_everything(trace)
    armed_ns = get_sim_time("ns")
    await Timer(5, "us")
    first_stamp = int(dut.u_top.trace_timestamp.value)

    # Frames of every length from 22 to 300 bytes of payload, back to back
    host.submit_all(sweep_blocks(22, 300))
    await board.wait_done(limit_us=6000)
    crowded = len(mac.crowded)
    board.log.info("test: %d MAC events, %d cycles with more than one event of a side", len(mac.events), crowded)

    # Stop the receive crossing's core side while short blocks flow both ways
    host.submit_all(case_blocks("ci_text_100.bin")[:4] + sweep_blocks(40, 60))
    await Timer(20, "us")
    hold_trace_events(board, True)
    await Timer(60, "us")
    hold_trace_events(board, False)
    await board.wait_done(limit_us=3000)
    await Timer(20, "us")
    last_stamp = int(dut.u_top.trace_timestamp.value)
    await Timer(20, "us")
    records = await stop_and_offload(trace)
    after = await trace.counters()
    await board.finish()
    with open("trace_records.txt", "w") as listing:
        listing.writelines(f"{record}\n" for record in records)

    # Every MAC event is a record or a count in DROPPED
    made = mac.between(first_stamp, last_stamp)
    same_cycle = mac.lost_between(first_stamp, last_stamp)
    recorded = sum(1 for record in records if record.source == th.SOURCE_MAC
                   and first_stamp <= record.timestamp <= last_stamp + 8)
    dropped = after["dropped"] - before["dropped"]
    board.log.info("test: %d MAC events, %d records, %d lost to a crowded cycle, DROPPED rose by %d",
                   made, recorded, same_cycle, dropped)

    # Events of the other sources that have no record, which DROPPED counts too.
    # MAC records are left out here, because the entries held in the crossing
    # are stamped when the hold ends.
    others = [record for record in records if record.source != th.SOURCE_MAC]
    missed = [seen for seen in match_records(board.log, others, monitor, start_ns, {})
              if seen.source != th.SOURCE_MAC and seen.time_ns >= armed_ns]
    for seen in missed[:6]:
        near = [str(record) for record in others if record.source == seen.source
                and abs(record.timestamp - seen.count) < 200]
        board.log.info("test: event without a record: %s, records of its source near it: %s", seen, near)
    if not same_cycle:
        raise CheckFailure("no cycle had two events of one MAC side, so that loss was not provoked")
    if made - recorded - same_cycle <= 0:
        raise CheckFailure("no event met a full crossing FIFO while the receive crossing was held")
    if dropped != made - recorded + len(missed):
        raise CheckFailure(f"DROPPED rose by {dropped}, but {made - recorded} of {made} MAC events "
                           f"and {len(missed)} other events have no record")
