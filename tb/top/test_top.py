# Top-level tests

import os
from pathlib import Path

import cocotb
from cocotb.triggers import RisingEdge, Timer
from cocotb.utils import get_sim_time

from board import DOMAINS, ENGINE_IN_READ, RESET_STATUS, STATUS_IN_RESET, STATUS_OK, TRACE_TRIGGER_VALUE, Board
from host import CheckFailure, fr
from model import case_blocks, compress
from replay import Replay

LIMIT_MS = 10

# Last output frame start after the in-band link-down status at 1,000 Mb/s,
# 8 rx and 17.25 mem125 cycles (specification, "Output delivery")
LINK_DOWN_LAST_START_NS = 8 * 8.0 + 17.25 * 8.0


def basic_blocks():
    """Short blocks of every kind, twelve in all"""
    return (case_blocks("ci_repeat_2k.bin")
            + case_blocks("ci_mix_4k.bin")
            + case_blocks("ci_records_1k.bin")
            + case_blocks("ci_random_300.bin")
            + case_blocks("ci_text_100.bin")
            + case_blocks("edge_block_end.bin")[-2:]
            + case_blocks("edge_block_1.bin", count=2)
            + case_blocks("edge_block_2.bin", count=1))


def frame_count(length):
    return len(fr.block_frames(length))


def last_frame_offset(length):
    return fr.block_frames(length)[-1][0]


def mangle_once(select, change):
    """Send mangle hook that changes the first frame that select() accepts"""
    state = {"done": False}

    def hook(frame, wire):
        if state["done"] or not select(frame.header):
            return wire
        state["done"] = True
        return change(frame, wire)

    return hook


def with_bad_fcs(frame, wire):
    body = bytearray(wire[:-4])
    body[-1] ^= 0x5A
    return bytes(body) + wire[-4:]


def truncated(frame, wire):
    body = wire[:14 + fr.HEADER.size + len(frame.payload) // 2]
    return body + fr.fcs(body)


def rebuilt(fields):
    """Change hook that sends the frame with header fields from fields(header)"""
    def change(frame, wire):
        header = frame.header.with_fields(**fields(frame.header))
        return fr.build(fr.Frame(frame.destination, frame.source, header, frame.payload))
    return change


async def expect_abort(board, code, since_ns, limit_us=400):
    header = await board.host.wait_frame(fr.TYPE_STATUS, limit_us, after_ns=since_ns,
                                         match=lambda h: h.code == code)
    board.log.info("test: abort code %d (%s), stream %d, last committed block %d", header.code,
                   fr.ABORT_NAMES.get(header.code, "?"), header.stream, header.block)
    return header


async def check_full_credit(board, limit_us=1300):
    """After the prototype drains, a credit frame must give back the whole ring"""
    host = board.host
    start = get_sim_time("ns")
    await host.wait_frame(fr.TYPE_CREDIT, limit_us, after_ns=start)
    await Timer(5, "us")
    available = host.session.credit_available
    if available != fr.RING_UNITS:
        raise CheckFailure(f"credit available {available} units, whole ring is {fr.RING_UNITS}")
    board.log.info("test: whole ring of %d units back in credit", available)


# Normal operation
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def basic(dut):
    board = await Board(dut).start(memory=False)
    host = board.host

    # Hold dispatch until every block is in the ring, so that all four lanes start at once
    await board.hold_dispatch(True)
    numbers = host.submit_all(basic_blocks())
    await board.wait_committed(numbers[-1], limit_us=1500)
    await board.hold_dispatch(False)
    await board.wait_done(limit_us=3000)
    lane_bytes = await board.lane_bytes()
    board.log.info("test: bytes per lane %s", lane_bytes)
    if 0 in lane_bytes:
        raise CheckFailure(f"a lane got no block: bytes per lane {lane_bytes}")
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def stalls(dut):
    board = await Board(dut).start()
    host = board.host
    host.ack_delay_ns = 30_000
    host.frame_gap_ns = 3_000
    host.submit_all(basic_blocks() + case_blocks("ci_mix_4k.bin"))

    # Pause credit use in bursts while output waits for late acknowledges
    running = {"pauses": True}

    async def pauses():
        while running["pauses"]:
            await Timer(25, "us")
            host.hold(running["pauses"])
            await Timer(40, "us")
            host.hold(False)

    cocotb.start_soon(pauses())
    await board.wait_done(limit_us=6000)
    running["pauses"] = False
    await board.finish()


# Input errors
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def bad_fcs_last_frame(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {1}
    blocks = [case_blocks("ci_repeat_2k.bin")[0], case_blocks("ci_records_1k.bin")[0],
              case_blocks("edge_codes.bin", count=1, length=4000)[0]]
    numbers = host.submit_all(blocks)
    last = numbers[-1]
    host.send_mangle = mangle_once(
        lambda h: h.block == last and h.offset == last_frame_offset(h.length), with_bad_fcs)
    start = get_sim_time("ns")
    header = await expect_abort(board, 1, start)
    if header.block != numbers[-2]:
        raise CheckFailure(f"status names block {header.block} as last committed, expected {numbers[-2]}")
    await board.wait_done(limit_us=3000)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def stalled_partial_block(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {6}
    timeout_us = board.partial_timeout_us()
    numbers = host.submit_all([case_blocks("edge_codes.bin", count=1, length=4000)[0],
                               case_blocks("ci_text_100.bin")[0]])

    # Stop the host after the first frame of a three-frame block
    stopped = {}

    def stop_after_first(frame, wire):
        host.hold(True)
        stopped["at"] = get_sim_time("ns")
        return wire

    host.send_mangle = mangle_once(lambda h: h.block == numbers[0] and h.offset == 0, stop_after_first)
    await expect_abort(board, 6, get_sim_time("ns"), limit_us=timeout_us + 2200)
    elapsed = (get_sim_time("ns") - stopped["at"]) / 1000
    board.log.info("test: partial block aborted %.0f us after its first frame", elapsed)
    if elapsed < timeout_us:
        raise CheckFailure(f"partial block aborted after {elapsed:.0f} us, timer is at least {timeout_us} us")
    host.hold(False)
    await board.wait_done(limit_us=3000)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def truncated_frame(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {2}
    numbers = host.submit_all([case_blocks("edge_codes.bin", count=1, length=3000)[0],
                               case_blocks("ci_random_300.bin")[0]])
    host.send_mangle = mangle_once(lambda h: h.block == numbers[0] and h.offset == fr.PAYLOAD_MAX, truncated)
    await expect_abort(board, 2, get_sim_time("ns"))
    await board.wait_done(limit_us=3000)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def out_of_sequence_frame(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {3, 5}
    length = 4000
    numbers = host.submit_all([case_blocks("edge_codes.bin", count=1, length=length)[0],
                               case_blocks("ci_text_100.bin")[0]])

    # Skip one sequence number in the first stream
    host.send_mangle = mangle_once(lambda h: h.block == numbers[0] and h.offset == fr.PAYLOAD_MAX,
                                   rebuilt(lambda h: {"sequence": h.sequence + 1}))
    await expect_abort(board, 3, get_sim_time("ns"))

    # Then send a frame of the next stream at the wrong offset
    host.send_mangle = mangle_once(lambda h: h.stream == 1 and h.block == numbers[0] and h.offset == fr.PAYLOAD_MAX,
                                   rebuilt(lambda h: {"offset": 2 * fr.PAYLOAD_MAX}))
    await expect_abort(board, 5, get_sim_time("ns"))
    await board.wait_done(limit_us=3000)
    await board.finish()


# SDRAM word address of a beat in the input ring, with the bank fold of the controller
def input_ring_key(unit, beat):
    address = unit & 0x7FFFF
    bank = (address >> 6 & 3) ^ (address >> 19 & 3)
    return bank << 22 | (address >> 8) << 9 | (address & 0x3F) << 3 | beat


async def corrupt_sdram_word(dut, key, flip):
    """Flip bits of one stored word in the SDRAM model's hash table"""
    model = dut.u_sdram.model
    size = len(model.used)
    index = (key ^ key >> 9 ^ key >> 17) & (size - 1)
    for _ in range(size):
        if not int(model.used[index].value):
            raise CheckFailure(f"SDRAM word 0x{key:06X} was never written")
        if int(model.keys[index].value) == key:
            break
        index = (index + 1) & (size - 1)
    value = int(model.words[index].value)
    model.words[index].value = value ^ flip
    await Timer(1, "ns")
    return value


async def held_records(board, blocks):
    """Block numbers and record units of blocks committed with dispatch held"""
    await board.hold_dispatch(True)
    numbers = board.host.submit_all(blocks)
    await board.wait_committed(numbers[-1], limit_us=1500)
    units = [await board.read_ok(ENGINE_IN_READ)]
    for block in blocks[:-1]:
        units.append(units[-1] + fr.record_units(len(block)))
    return numbers, units


async def spoil_record(board, number, unit, beat, flip):
    """Flip bits of one beat of a held record's descriptor, return the old beat"""
    old = await corrupt_sdram_word(board.dut, input_ring_key(unit, beat), flip)
    board.log.info("test: record of block %d at unit 0x%05X, descriptor beat %d was 0x%016X", number, unit, beat, old)
    if beat == 0 and old & 0xFFFF_FFFF_0000_FFFF != number << 32 | 0xDF10:
        raise CheckFailure(f"record of block {number} at unit 0x{unit:05X} starts with 0x{old:016X}")
    return old


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def bad_input_record(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {12}
    blocks = [case_blocks("ci_text_100.bin")[0], case_blocks("ci_records_1k.bin")[0],
              case_blocks("ci_repeat_2k.bin")[0], case_blocks("ci_random_300.bin")[0],
              case_blocks("edge_block_end.bin")[-1]]

    # Hold dispatch until every record is committed, then spoil the magic value of record 2
    numbers, units = await held_records(board, blocks)
    await spoil_record(board, numbers[2], units[2], 0, 0x0000_0000_0000_0101)
    start = get_sim_time("ns")
    await board.hold_dispatch(False)

    # The stream aborts naming the block before the bad record, and the host sends the rest again
    header = await expect_abort(board, 12, start)
    if header.block != numbers[1]:
        raise CheckFailure(f"status names block {header.block} as last committed, expected {numbers[1]}")
    await board.wait_done(limit_us=3000)
    await check_full_credit(board)
    await board.finish()


# Link loss in the middle of a long block
@cocotb.test(timeout_time=40, timeout_unit="ms")
async def link_loss_frame20(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {7}
    long_block = case_blocks("rate_text.bin", count=1)[0]
    if frame_count(len(long_block)) != 45:
        raise CheckFailure(f"long block takes {frame_count(len(long_block))} frames")
    numbers = host.submit_all([case_blocks("ci_text_100.bin")[0], long_block])

    # Drop the link a few microseconds into frame 20
    async def drop():
        await Timer(4, "us")
        await board.phy.link_down()
        await Timer(60, "us")
        await board.phy.link_up()

    def frame_20(frame, wire):
        cocotb.start_soon(drop())
        return wire

    host.send_mangle = mangle_once(lambda h: h.block == numbers[1] and h.offset == 19 * fr.PAYLOAD_MAX, frame_20)
    header = await expect_abort(board, 7, get_sim_time("ns"), limit_us=2000)
    if header.block != numbers[0]:
        raise CheckFailure(f"status names block {header.block} as last committed, expected {numbers[0]}")

    # New stream, then the credit must come back whole
    host.submit_all(case_blocks("ci_mix_4k.bin"))
    await board.wait_done(limit_us=8000)
    await check_full_credit(board)
    await board.finish()


# Domain resets in mid-traffic
async def domain_reset_midtraffic(dut, domain):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {"mem": {9}, "rx": {8}}.get(domain, set())
    host.submit_all(basic_blocks() + case_blocks("ci_mix_4k.bin"))
    await board.wait_checked(3, limit_us=1500)

    # Reset while blocks are in every stage, then access the domain at once
    await board.reset_domain(domain)
    await board.access_after_reset(domain, 0x00A5_C35A ^ DOMAINS[domain])
    await board.wait_done(limit_us=6000)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def reset_core_midtraffic(dut):
    await domain_reset_midtraffic(dut, "core")


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def reset_mem_midtraffic(dut):
    await domain_reset_midtraffic(dut, "mem")


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def reset_tx_midtraffic(dut):
    await domain_reset_midtraffic(dut, "tx")


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def reset_rx_midtraffic(dut):
    await domain_reset_midtraffic(dut, "rx")


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def reset_usb_midtraffic(dut):
    await domain_reset_midtraffic(dut, "usb")


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def core_reset_between_blocks(dut):
    board = await Board(dut).start()
    host = board.host
    blocks = basic_blocks()[:6]
    host.submit_all(blocks)
    await board.wait_done(limit_us=3000)

    # The same blocks again meet the buckets that the first pass left
    await board.reset_domain("core")
    await board.wait_domains(limit_us=100)
    host.submit_all(blocks)
    await board.wait_done(limit_us=3000)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def core_reset_register_access(dut):
    board = await Board(dut).start()
    host = board.host
    host.submit_all(basic_blocks())
    await board.wait_checked(2, limit_us=1500)

    # The reset register answers while core is down, and a core access gets the error word
    await board.reset_domain("core")
    seen_status = seen_error = False
    deadline = get_sim_time("us") + 20
    while not (seen_status and seen_error) and get_sim_time("us") < deadline:
        status, data = await board.read(RESET_STATUS)
        seen_status |= status == STATUS_OK and bool(data & 1 << DOMAINS["core"])
        status, data = await board.read(TRACE_TRIGGER_VALUE)
        if status == STATUS_IN_RESET:
            if data != 0xDEAD_0002:
                raise CheckFailure(f"core read in reset gave data 0x{data:08X}, not 0xDEAD0002")
            seen_error = True
        elif status != STATUS_OK:
            raise CheckFailure(f"core read gave status {status}")
    if not (seen_status and seen_error):
        raise CheckFailure(f"core reset seen in the status register {seen_status}, in an access {seen_error}")
    await board.access_after_reset("core", 0x0012_3456, refused=True)
    await board.wait_domains(limit_us=50)
    await board.wait_done(limit_us=4000)
    await board.finish()


# Credit and output recovery
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def credit_frame_lost(dut):
    board = await Board(dut).start(link=False)
    host = board.host
    host.expected_aborts = {1}
    drops = []

    # Lose every status frame and the first credit frame of each stream
    def lose_first(frame):
        header = frame.header
        if header.type == fr.TYPE_CREDIT and header.stream in [stream for stream, _ in drops]:
            return False
        if header.type == fr.TYPE_CREDIT:
            drops.append((header.stream, get_sim_time("ns")))
            return True
        return header.type == fr.TYPE_STATUS

    host.receive_drop = lose_first
    host.start()
    host.submit_all(case_blocks("ci_mix_4k.bin"))
    await board.wait_done(limit_us=3000)
    lost_at = drops[0][1]
    first_grant = next(when for when, header, _ in host.received if header is not None
                       and header.type == fr.TYPE_CREDIT and when > lost_at)
    gap = (first_grant - lost_at) / 1000
    board.log.info("test: credit repeated %.0f us after the lost one", gap)
    if gap > 1100:
        raise CheckFailure(f"credit repeated only after {gap:.0f} us")

    # Again after an abort, with both the status and the first credit frame lost
    numbers = host.submit_all([case_blocks("edge_codes.bin", count=1, length=3000)[0]])
    host.send_mangle = mangle_once(lambda h: h.block == numbers[0] and h.offset == fr.PAYLOAD_MAX, with_bad_fcs)
    await board.wait_done(limit_us=4000)
    if len(drops) < 2:
        raise CheckFailure(f"only {len(drops)} credit frames were lost on purpose")
    await board.finish()


@cocotb.test(timeout_time=40, timeout_unit="ms")
async def abort_credit_restart(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {1}
    rounds = 4
    for round_index in range(rounds):
        numbers = host.submit_all([case_blocks("edge_codes.bin", count=8, length=4000)[round_index],
                                   case_blocks("ci_text_100.bin")[0]])
        host.send_mangle = mangle_once(lambda h, n=numbers[0]: h.block == n and h.offset == fr.PAYLOAD_MAX,
                                       with_bad_fcs)
        header = await expect_abort(board, 1, get_sim_time("ns"))

        # A frame of the old stream is dropped without another abort
        stale = fr.Header(fr.TYPE_INPUT, 0, header.stream - 1, 1, numbers[0], fr.PAYLOAD_MAX, 4000, 0,
                          fr.PAYLOAD_MAX)
        await host.send_raw(fr.build(fr.Frame(fr.DEVICE_MAC, host.session.host_mac, stale,
                                              bytes(fr.PAYLOAD_MAX))))
        await board.wait_done(limit_us=3000)
        await check_full_credit(board)
        if host.session.stream != round_index + 1:
            raise CheckFailure(f"stream {host.session.stream} after {round_index + 1} aborts")
    await board.finish()


async def watch_starts(dut, starts):
    """Note every frame start at the transmit pins, as TXC samples TX_CTL"""
    last = 0
    while True:
        await RisingEdge(dut.rgmii_txc)
        now = int(dut.rgmii_tx_ctl.value)
        if now and not last:
            starts.append(get_sim_time("ns"))
        last = now


async def status_down(dut):
    """Time of the first receive clock edge that shows the link down in band"""
    while True:
        await RisingEdge(dut.rgmii_rxc)
        if not int(dut.rgmii_rx_ctl.value) and not int(dut.rgmii_rxd.value) & 1:
            return get_sim_time("ns")


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def output_resend_after_link(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {7}
    host.submit_all(case_blocks("ci_mix_4k.bin") + case_blocks("ci_repeat_2k.bin") + case_blocks("ci_records_1k.bin"))
    while host.session.pending_input():
        await Timer(1, "us")
    starts = []
    cocotb.start_soon(watch_starts(dut, starts))

    # Keep the link down while the lanes finish the blocks
    await Timer(5, "us")
    called = get_sim_time("ns")
    watch = cocotb.start_soon(status_down(dut))
    await board.phy.link_down()
    down = await watch
    await Timer(150, "us")
    up = get_sim_time("ns")
    await board.phy.link_up()
    board.log.info("test: link down in band %.1f us after the call, starts from then %s", (down - called) / 1000,
                   [round((start - down) / 1000, 3) for start in starts if start > down - 1000])
    late = [start for start in starts if down + LINK_DOWN_LAST_START_NS < start < up]
    await board.wait_done(limit_us=4000)
    await board.finish()

    # Judge the link-down window last, so that the resend is checked as well
    if late:
        raise CheckFailure(f"{len(late)} frames started while the link was down, the first "
                           f"{(late[0] - down) / 1000:.3f} us after the in-band status showed it, "
                           f"limit {LINK_DOWN_LAST_START_NS / 1000:.3f} us")


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def slot_write_before_read(dut):
    board = await Board(dut).start()
    host = board.host

    # Load the SDRAM with a trace capture and incompressible input around one-burst blocks
    await board.start_trace_capture()
    large = case_blocks("rate_random.bin", count=4, length=8192)
    tiny = [block[:size] for block, size in zip(case_blocks("ci_text_100.bin") * 4, (5, 20, 1, 48))]
    for block in tiny:
        if len(compress(block)) > 64:
            raise CheckFailure(f"a {len(block)}-byte block does not fit one burst")
    for big, small in zip(large, tiny):
        host.submit_all([big, small])
    await board.wait_done(limit_us=6000)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def drifting_clocks(dut):
    board = await Board(dut, ref_ppm=30.0, usb_ppm=-80.0, rx_ppm=-100.0).start()
    host = board.host
    host.submit_all(basic_blocks() + basic_blocks())

    # Sweep the receive clock across its range while blocks arrive
    async def sweep():
        ppm = -100.0
        while True:
            await Timer(20, "us")
            ppm = ppm + 10.0 if ppm < 100.0 else -100.0
            board.phy.set_ppm(ppm)

    cocotb.start_soon(sweep())
    await board.wait_done(limit_us=8000)
    await board.finish()


# Counterexamples of the spool model, one file per simulation
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def formal_replay(dut):
    name = os.environ.get("TOP_TB_REPLAY")
    if not name:
        raise CheckFailure("no counterexample file given in TOP_TB_REPLAY")
    board = await Board(dut).start()
    board.host.expected_aborts = set(range(256))
    await Replay(board, Path(name)).run()
    await board.finish()
