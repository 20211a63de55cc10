# Slot-error recovery and SDRAM contents loss

from dataclasses import replace

import cocotb
from cocotb.triggers import RisingEdge, Timer
from cocotb.utils import get_sim_time

from board import DOMAINS, ENGINE_IN_READ, RESET_CONTROL, RESET_STATUS, Board
from host import CheckFailure, fr
from knobs import Knobs
from model import case_blocks
from test_mac_cases import (ABORT_RUNNING, OUTPUT_RING, RX_ABORT, RX_IN_COMMIT, RX_IN_WRITE, RX_LAST_BLOCK,
                            RX_STREAM, SLOT_ERROR, TX_OUTPUT_FRAMES, TX_RESTARTS, TX_STATUS, TX_UNACKED_BLOCK,
                            abort_state, check_no_duplicates, wait_register)
from test_records import ENGINE_STATUS, RECORD_ERROR, SLOT_MAGIC, check_each_once
from test_top import check_full_credit

LIMIT_MS = 20
TX_SLOT_ERRORS = 0x4038
TX_SLOT_ERROR_BLOCK = 0x403C
ENGINE_DISPATCHED = 0x1008
ENGINE_IN_FREE = 0x1014

# Rounds of the rx reset test, each a stream of six 4 KB blocks reset this long after its start
RESET_DELAYS_US = (40, 90, 140)

# Bad-record abort met before a contents loss
RECORD_MAGIC = 0xDF10
ENTRY_DELAY_US = 10
MAINTENANCE_US = 20
RELEASE_CYCLES = 4


def hold_replies(host, kinds):
    """Keep the host's acknowledges of the given code bits from going out until released.

    Returns the list that collects the held frames.
    """
    held = []
    send = host._reply

    async def reply(frame):
        if frame.header.type == fr.TYPE_ACK and (frame.header.code & kinds or kinds == 0):
            held.append(frame)
            host.log.info("host: holding %s", fr.describe(frame))
            return
        await send(frame)

    host._reply = reply
    return held


def release_replies(host):
    host._reply = type(host)._reply.__get__(host)


def status_frames(host, since_ns):
    return [header for when, header, _ in host.received
            if header is not None and header.type == fr.TYPE_STATUS and when > since_ns]


def credit_failures(host):
    """Credit frames whose credit lies below an earlier credit or status frame of the same stream"""
    highest = {}
    falls = []
    for when, header, _ in host.received:
        if header is None or header.type not in (fr.TYPE_CREDIT, fr.TYPE_STATUS):
            continue
        top = highest.get(header.stream, 0)
        if header.type == fr.TYPE_CREDIT and header.length < top:
            falls.append((round(when / 1000, 1), header.stream, header.length, top))
        highest[header.stream] = max(top, header.length)
    host.log.info("test: credit frames below an earlier credit of their stream (us, stream, credit, earlier) %s",
                  falls)
    if falls:
        return [f"credit frames below an earlier credit of their stream (us, stream, credit, earlier): {falls}"]
    return []


def raise_failures(board, failures):
    for failure in failures:
        board.log.error("test: %s", failure)
    if failures:
        raise CheckFailure("; ".join(failures))


def output_arrivals(host):
    """Count of every (block, offset) output frame received"""
    counts = {}
    for _, header, _ in host.received:
        if header is not None and header.type == fr.TYPE_OUTPUT:
            key = (header.block, header.offset)
            counts[key] = counts.get(key, 0) + 1
    return counts


def arrival_failures(host, again=()):
    """No output frame may arrive twice, and those of the blocks in again at most twice"""
    extra = sorted(key for key, count in output_arrivals(host).items() if count > (2 if key[0] in again else 1))
    host.log.info("test: output frames (block, offset) over their allowed arrivals %s, blocks allowed twice %s",
                  extra, sorted(again))
    if extra:
        return [f"output frames (block, offset) arrived more often than allowed: {extra[:8]}"]
    return []


def frames_of(host, block, since_ns):
    return [header for when, header, _ in host.received
            if header is not None and header.type == fr.TYPE_OUTPUT and header.block == block and when > since_ns]


async def open_slot_error(board):
    """Leave one block's slot unacknowledged, spoil its descriptor and let a resend stop the reader there.

    Returns the error block, with the host's skips held back.
    """
    host = board.host
    host.expected_aborts = {13}
    host.submit(case_blocks("ci_records_1k.bin")[0])
    await board.wait_done(limit_us=1500)

    frames_before = await board.read_ok(TX_OUTPUT_FRAMES)
    block = host.submit(case_blocks("ci_mix_4k.bin")[0])
    host.receive_drop = lambda frame: frame.header.type == fr.TYPE_OUTPUT and frame.header.block == block
    slot_frames = len(fr.block_frames(len(host.expected[block])))
    await wait_register(board, TX_OUTPUT_FRAMES, 0xFFFF_FFFF, frames_before + slot_frames, limit_us=1500, step_us=5)
    if await board.read_ok(TX_UNACKED_BLOCK) != block:
        raise CheckFailure(f"block {block} is not the first unacknowledged one")
    out_free = await board.read_ok(0x4020)
    address = OUTPUT_RING + (out_free & 0x7_FFFF) * fr.UNIT
    word = await board.read_memory(address)
    if word & 0xFFFF != 0xDF20 or word >> 32 != block:
        raise CheckFailure(f"descriptor at 0x{address:07X} reads 0x{word:016X}, expected block {block}")
    await board.write_memory(address, word ^ 0x1)

    held = hold_replies(host, fr.ACK_SKIP)
    errors = await board.read_ok(TX_SLOT_ERRORS)
    since = get_sim_time("ns")
    await host.send_raw(fr.build(host.session.ack(resend=True)))
    await wait_register(board, TX_STATUS, SLOT_ERROR, SLOT_ERROR, limit_us=100)
    await host.wait_frame(fr.TYPE_STATUS, 300, after_ns=since, match=lambda header: header.code == 13)
    count = await board.read_ok(TX_SLOT_ERRORS)
    error_block = await board.read_ok(TX_SLOT_ERROR_BLOCK)
    if count != errors + 1 or error_block != block:
        raise CheckFailure(f"SLOT_ERROR {errors} -> {count}, SLOT_ERROR_BLOCK {error_block}, bad slot of block {block}")
    board.log.info("test: slot error open at block %d, count %d, skips held", block, count)
    return block, held


# A restart while the reader is stopped at an open slot error
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def slot_restart_while_stopped(dut):
    board = await Board(dut).start()
    host = board.host
    block, held = await open_slot_error(board)
    failures = []

    # Resend and tx reset, each a restart at the open error
    for cause in ("resend", "tx reset"):
        before = await abort_state(board)
        count = await board.read_ok(TX_SLOT_ERRORS)
        restarts = await board.read_ok(TX_RESTARTS)
        since = get_sim_time("ns")
        if cause == "resend":
            await host.send_raw(fr.build(host.session.ack(resend=True)))
        else:
            await board.reset_domain("tx")
            await board.wait_domains(limit_us=100)
        await Timer(60, "us")
        after = await abort_state(board)
        status = await board.read_ok(TX_STATUS)
        codes = [(header.code, header.offset) for header in status_frames(host, since)]
        board.log.info("test: after the %s: SLOT_ERROR %d, RESTARTS %d -> %d, abort count %d -> %d, STATUS "
                       "0x%08X, status frames %s", cause, await board.read_ok(TX_SLOT_ERRORS), restarts,
                       await board.read_ok(TX_RESTARTS), before[3], after[3], status, codes)
        if await board.read_ok(TX_SLOT_ERRORS) != count:
            failures.append(f"the {cause} counted the open slot error again")
        if after[3] != before[3] or after[0] != before[0]:
            failures.append(f"the {cause} at the open error aborted the stream: {before} -> {after}")
        if not status & SLOT_ERROR:
            failures.append(f"the reader did not stop at block {block} again after the {cause}")
        if frames_of(host, block, since):
            failures.append(f"output of block {block} sent after the {cause}")
        if any(code != 13 or offset != block for code, offset in codes):
            failures.append(f"status frames after the {cause}: {codes}")

    # The held skips go out, and output goes on after the error block
    release_replies(host)
    for frame in held[-1:]:
        await host.send_raw(fr.build(frame))
    host.receive_drop = None
    await wait_register(board, TX_STATUS, SLOT_ERROR, 0, limit_us=1500, step_us=5)
    await board.wait_done(limit_us=2000)
    for failure in failures:
        board.log.error("test: %s", failure)
    if failures:
        raise CheckFailure("; ".join(failures))
    check_no_duplicates(board)
    await board.finish()


# A skip waiting in the acknowledge crossing, followed by an ordinary acknowledge
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def skip_then_ack_in_crossing(dut):
    board = await Board(dut).start()
    host = board.host
    if not hasattr(dut, "ack_hold"):
        raise CheckFailure("the harness has no ack_hold input to hold the acknowledge crossing")

    # Two blocks sent and left unacknowledged ahead of the bad slot
    held_acks = hold_replies(host, 0)
    first = host.submit_all(case_blocks("ci_text_100.bin") + case_blocks("ci_random_300.bin"))
    await board.wait_checked(len(first), limit_us=1500)
    release_replies(host)
    block, held = await open_slot_error_after(board, first)
    unacked = await board.read_ok(TX_UNACKED_BLOCK)
    if unacked != first[0]:
        raise CheckFailure(f"UNACKED_BLOCK {unacked}, expected {first[0]}")

    # Skip, then acknowledge up to the error block, both while the crossing is held
    skip = held[-1] if held else None
    if skip is None:
        raise CheckFailure("the host sent no skip to hold")
    ack = host.session.ack()
    ack = replace(ack, header=ack.header.with_fields(block=block))
    dut.ack_hold.value = 1
    await host.send_raw(fr.build(skip))
    await host.send_raw(fr.build(ack))
    await Timer(2, "us")
    before = await abort_state(board)
    count = await board.read_ok(TX_SLOT_ERRORS)
    released = get_sim_time("ns")
    dut.ack_hold.value = 0
    board.log.info("test: skip of block %d and acknowledge of block %d released together, %d acknowledges held "
                   "before", block, block, len(held_acks))
    release_replies(host)
    host.receive_drop = None

    # The skip is taken first, then the acknowledge frees the slots before the error block
    await wait_register(board, TX_STATUS, SLOT_ERROR, 0, limit_us=200)
    unacked = await board.read_ok(TX_UNACKED_BLOCK)
    failures = []
    if unacked != block:
        failures.append(f"UNACKED_BLOCK {unacked} after the acknowledge of block {block}, expected {block}")
    if frames_of(host, block, released):
        failures.append(f"output of the skipped block {block} arrived")
    after = await abort_state(board)
    if after[3] != before[3] or await board.read_ok(TX_SLOT_ERRORS) != count:
        failures.append(f"abort or slot error counted: {before} -> {after}")
    await board.wait_done(limit_us=2000)

    # Nothing more from the release to the end
    frames = [(header.code, header.stream, header.offset) for header in status_frames(host, released)]
    final = await abort_state(board)
    errors = await board.read_ok(TX_SLOT_ERRORS)
    board.log.info("test: from the release to the end: status frames %s, abort state %s -> %s, SLOT_ERROR %d -> %d",
                   frames, before, final, count, errors)
    if frames:
        failures.append(f"status frames (code, stream, offset) after the release: {frames}")
    if final[3] != before[3] or final[0] != before[0] or errors != count:
        failures.append(f"by the end, abort state {before} -> {final} and SLOT_ERROR {count} -> {errors}")

    # The resend that opened the error sends the two held blocks again
    raise_failures(board, failures + arrival_failures(host, set(first)))
    await board.finish()


async def open_slot_error_after(board, first):
    """As open_slot_error, with the given blocks left unacknowledged before the bad slot"""
    host = board.host
    host.expected_aborts = {13}
    held = hold_replies(host, 0)
    frames_before = await board.read_ok(TX_OUTPUT_FRAMES)
    block = host.submit(case_blocks("ci_mix_4k.bin")[0])
    host.receive_drop = lambda frame: frame.header.type == fr.TYPE_OUTPUT and frame.header.block == block
    slot_frames = len(fr.block_frames(len(host.expected[block])))
    await wait_register(board, TX_OUTPUT_FRAMES, 0xFFFF_FFFF, frames_before + slot_frames, limit_us=1500, step_us=5)

    # The descriptor of the block's slot lies after the slots of the blocks before it
    out_free = await board.read_ok(0x4020)
    unit = out_free + sum(fr.slot_units(len(host.inputs[number])) for number in first)
    address = OUTPUT_RING + (unit & 0x7_FFFF) * fr.UNIT
    word = await board.read_memory(address)
    if word & 0xFFFF != 0xDF20 or word >> 32 != block:
        raise CheckFailure(f"descriptor at 0x{address:07X} reads 0x{word:016X}, expected block {block}")
    word = await board.read_memory(address)
    await board.write_memory(address, word ^ 0x1)
    # The resend names the first held block, so that it frees no slot
    since = get_sim_time("ns")
    resend = host.session.ack(resend=True)
    resend = replace(resend, header=resend.header.with_fields(block=first[0]))
    await host.send_raw(fr.build(resend))
    await wait_register(board, TX_STATUS, SLOT_ERROR, SLOT_ERROR, limit_us=300)
    await host.wait_frame(fr.TYPE_STATUS, 300, after_ns=since, match=lambda header: header.code == 13)
    await Timer(5, "us")
    skips = [frame for frame in held if frame.header.code & fr.ACK_SKIP]
    board.log.info("test: slot error open at block %d, %d acknowledges held, %d of them skips", block, len(held),
                   len(skips))
    return block, skips


async def watch_in_commit(board, stop, seen):
    """Record every core cycle in which the engine sees input that the ring no longer holds"""
    top = board.dut.u_top
    while not stop["done"]:
        await RisingEdge(top.clk_core)
        try:
            commit, free = int(top.in_commit_core.value), int(top.in_free_core.value)
        except ValueError:
            continue
        if stop["armed"] and commit != free:
            seen.append((get_sim_time("ns"), commit, free))


# Contents lost while the receive clock is stopped until after the SDRAM power-up
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def contents_loss_rx_stopped(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {14}
    failures = []

    # Committed blocks held from the engine, and an open stream
    host.submit_all(case_blocks("ci_mix_4k.bin"))
    await board.wait_done(limit_us=2000)
    await board.hold_dispatch(True)
    numbers = host.submit_all(case_blocks("ci_text_100.bin") + case_blocks("ci_records_1k.bin") + case_blocks("ci_random_300.bin"))
    await board.wait_committed(numbers[-1], limit_us=1000)
    last = await board.read_ok(RX_LAST_BLOCK)
    stream = await board.read_ok(RX_STREAM) & 0xFFFF
    before = await abort_state(board)
    read_before = await board.read_ok(ENGINE_IN_READ)
    host.hold(True)

    # Stop the receive clock, then lose the lock long enough to lose the contents
    board.phy.stop_clock()
    stopped = get_sim_time("ns")
    await Timer(15, "us")
    await board.lose_pll_lock(100)
    await board.wait_domains(limit_us=600, mask=0x17)
    await board.hold_dispatch(False)
    await board.wait_memory(limit_us=600)
    powered = get_sim_time("ns")

    # The engine must see an empty ring and the reader read nothing until rx runs again
    stop = {"done": False, "armed": True}
    seen = []
    cocotb.start_soon(watch_in_commit(board, stop, seen))
    frames = await board.read_ok(TX_OUTPUT_FRAMES)
    await Timer(60, "us")
    dispatched = await board.read_ok(ENGINE_DISPATCHED)
    sent = await board.read_ok(TX_OUTPUT_FRAMES) - frames
    board.log.info("test: %.1f us after the power-up with rx stopped: %d output frames, %d dispatched, "
                   "in_read 0x%05X (0x%05X before), in_free 0x%05X, TX STATUS 0x%08X",
                   (get_sim_time("ns") - powered) / 1000, sent, dispatched, await board.read_ok(ENGINE_IN_READ),
                   read_before, await board.read_ok(ENGINE_IN_FREE), await board.read_ok(TX_STATUS))
    if sent:
        failures.append(f"{sent} output frames read from the lost ring while rx was stopped")
    if dispatched:
        failures.append(f"the engine dispatched {dispatched} blocks from the lost input ring")

    # Receive clock back: one abort, code 14, naming the last committed block
    board.phy.start_clock()
    back = get_sim_time("ns")
    board.log.info("test: receive clock back %.1f us after it stopped", (back - stopped) / 1000)
    await board.wait_domains(limit_us=600)
    try:
        header = await host.wait_frame(fr.TYPE_STATUS, 600, after_ns=back)
        board.log.info("test: status frame %s", header)
    except CheckFailure as error:
        failures.append(str(error))
    await Timer(40, "us")
    stop["done"] = True
    codes = [(header.code, header.stream, header.block) for header in status_frames(host, stopped)]
    if codes != [(14, (stream + 1) & 0xFFFF, last)]:
        failures.append(f"status frames {codes}, expected one with code 14, stream {stream + 1}, block {last}")
    after = await abort_state(board)
    if (after[3] - before[3]) & 0xFF != 1 or after[2] != 14:
        failures.append(f"abort state {before} -> {after}, expected one abort with code 14")
    in_commit, in_write = await board.read_ok(RX_IN_COMMIT), await board.read_ok(RX_IN_WRITE)
    in_free = await board.read_ok(ENGINE_IN_FREE)
    if in_commit != in_free or in_write != in_free:
        failures.append(f"in_write 0x{in_write:05X} and in_commit 0x{in_commit:05X} not rewound to in_free "
                        f"0x{in_free:05X}")
    if seen:
        failures.append(f"the engine saw in_commit_core 0x{seen[0][1]:05X} above in_free_core 0x{seen[0][2]:05X} "
                        f"at {seen[0][0] / 1000:.1f} us, before the rewind")
    for failure in failures:
        board.log.error("test: %s", failure)
    host.hold(False)
    await board.wait_done(limit_us=3000)
    await check_full_credit(board)
    if failures:
        raise CheckFailure("; ".join(failures))
    await board.finish()


# A contents loss taken while another abort drains merges into it
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def contents_loss_during_drain(dut):
    board = await Board(dut).start()
    knobs = Knobs(board)
    host = board.host
    host.expected_aborts = {14}
    first = host.submit(case_blocks("ci_text_100.bin")[0])
    await board.wait_committed(first, limit_us=600)

    # Overrun the receive buffer with every burst stalled, so the code-10 abort keeps draining
    board.hold_sdram_requests(True)
    since = get_sim_time("ns")
    before = await abort_state(board)
    host.submit_all(case_blocks("rate_text.bin", count=4, length=8192))
    await wait_register(board, RX_STREAM, ABORT_RUNNING, ABORT_RUNNING, limit_us=400)
    host.hold(True)
    draining = await abort_state(board)
    board.log.info("test: abort code %d draining at %.1f us", draining[2], get_sim_time("us"))

    # Maintenance declares the contents lost while the drain waits
    await board.write(0x6008, 1)
    await Timer(20, "us")
    failures = []
    in_commit, in_write = await board.read_ok(RX_IN_COMMIT), await board.read_ok(RX_IN_WRITE)
    in_free = await board.read_ok(ENGINE_IN_FREE)
    state = await abort_state(board)
    board.log.info("test: in maintenance with the drain held: abort state %s, in_write 0x%05X, in_commit 0x%05X, "
                   "in_free 0x%05X", state, in_write, in_commit, in_free)
    if in_commit != in_free or in_write != in_free:
        failures.append(f"in_write 0x{in_write:05X} and in_commit 0x{in_commit:05X} not set to in_free "
                        f"0x{in_free:05X} while the drain runs")
    board.hold_sdram_requests(False)
    await knobs.leave_maintenance()
    host.hold(False)
    await Timer(40, "us")
    after = await abort_state(board)
    codes = [(header.code, header.stream) for header in status_frames(host, since)]
    board.log.info("test: abort state %s -> %s, status frames %s", before, after, codes)
    if codes[:1] != [(14, (before[0] + 1) & 0xFFFF)] or len(codes) != 1:
        failures.append(f"status frames {codes}, expected one with code 14 and stream {before[0] + 1}")
    if (after[3] - before[3]) & 0xFF != 1 or after[2] != 14:
        failures.append(f"abort state {before} -> {after}, expected one abort, merged into code 14")
    for failure in failures:
        board.log.error("test: %s", failure)
    await board.wait_done(limit_us=4000)
    await check_full_credit(board)
    if failures:
        raise CheckFailure("; ".join(failures))
    check_no_duplicates(board)
    await board.finish()


# in_commit rewound to in_free at a contents loss, the last committed block kept
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def in_commit_rewind(dut):
    board = await Board(dut).start()
    knobs = Knobs(board)
    host = board.host
    host.expected_aborts = {14}
    host.submit_all(case_blocks("ci_mix_4k.bin"))
    await board.wait_done(limit_us=2000)
    await board.hold_dispatch(True)
    numbers = host.submit_all(case_blocks("ci_text_100.bin") + case_blocks("ci_records_1k.bin") + case_blocks("ci_random_300.bin"))
    await board.wait_committed(numbers[-1], limit_us=1000)
    host.hold(True)
    in_commit, in_free = await board.read_ok(RX_IN_COMMIT), await board.read_ok(ENGINE_IN_FREE)
    last = await board.read_ok(RX_LAST_BLOCK)
    if in_commit == in_free:
        raise CheckFailure("no committed input before the loss")

    stop = {"done": False, "armed": False}
    seen = []
    cocotb.start_soon(watch_in_commit(board, stop, seen))
    await knobs.enter_maintenance()
    stop["armed"] = True
    await Timer(10, "us")
    failures = []
    values = [await board.read_ok(address) for address in (RX_IN_WRITE, RX_IN_COMMIT, ENGINE_IN_FREE, RX_LAST_BLOCK)]
    board.log.info("test: in_commit 0x%05X and in_free 0x%05X before, after the loss in_write 0x%05X, in_commit "
                   "0x%05X, in_free 0x%05X, last block %d", in_commit, in_free, *values)
    if values[0] != values[2] or values[1] != values[2]:
        failures.append(f"in_write 0x{values[0]:05X}, in_commit 0x{values[1]:05X}, in_free 0x{values[2]:05X}")
    if values[3] != last:
        failures.append(f"last committed block {values[3]}, was {last}")
    await board.hold_dispatch(False)
    await knobs.leave_maintenance()
    await Timer(20, "us")
    stop["done"] = True
    if seen:
        failures.append(f"the engine saw in_commit_core 0x{seen[0][1]:05X} against in_free_core "
                        f"0x{seen[0][2]:05X} at {seen[0][0] / 1000:.1f} us")
    if await board.read_ok(ENGINE_DISPATCHED) != len(host.checked):
        failures.append(f"the engine dispatched {await board.read_ok(ENGINE_DISPATCHED)} blocks for "
                        f"{len(host.checked)} completed")
    for failure in failures:
        board.log.error("test: %s", failure)
    host.hold(False)
    await board.wait_done(limit_us=3000)
    await check_full_credit(board)
    if failures:
        raise CheckFailure("; ".join(failures))
    await board.finish()


async def rx_reset_round(board, delay_us):
    """Reset rx delay_us into a stream of six blocks, let the host finish it, and return the failures"""
    host = board.host
    before = await abort_state(board)
    host.submit_all(case_blocks("rate_text.bin", count=6, length=4096))
    await Timer(delay_us, "us")
    since = get_sim_time("ns")
    await board.reset_domain("rx")
    await board.wait_domains(limit_us=100)
    await host.wait_frame(fr.TYPE_STATUS, 300, after_ns=since, match=lambda header: header.code == 8)
    await board.wait_done(limit_us=3000)
    frames = [(round((when - since) / 1000, 1), header.code, header.stream, header.block, header.length)
              for when, header, _ in host.received
              if header is not None and header.type == fr.TYPE_STATUS and when > since]
    board.log.info("test: rx reset %d us into the stream of stream %d, status frames (us after the reset, code, "
                   "stream, block, credit) %s", delay_us, before[0], frames)
    expected = (8, (before[0] + 1) & 0xFFFF)
    if [frame[1:3] for frame in frames] != [expected]:
        return [f"rx reset {delay_us} us into stream {before[0]}: status frames {frames}, expected one with code "
                f"8 and stream {expected[1]}"]
    return []


# Only the abort's status frame after an rx reset, and no credit frame of the old stream falls
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def rx_reset_status_order(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {8}

    # A reset with no stream open
    since = get_sim_time("ns")
    await board.reset_domain("rx")
    await host.wait_frame(fr.TYPE_STATUS, 100, after_ns=since, match=lambda header: header.code == 8)
    await Timer(20, "us")
    first = [(round((when - since) / 1000, 1), header.code, header.stream) for when, header, _ in host.received
             if header is not None and header.type == fr.TYPE_STATUS and when > since]
    board.log.info("test: rx reset with no stream open, status frames (us after the reset, code, stream) %s", first)
    failures = [] if [frame[1:] for frame in first] == [(8, 1)] else [
        f"rx reset with no stream open: status frames {first}, expected one with code 8 and stream 1"]

    # Resets 40 to 140 us into a stream
    for delay_us in RESET_DELAYS_US:
        failures += await rx_reset_round(board, delay_us)
    raise_failures(board, failures + credit_failures(host))
    check_no_duplicates(board)
    await board.finish()


async def rx_stopped_contents_loss(dut, maintenance, held=False):
    """Stop the receive clock in mid-stream, lose the SDRAM contents, start the clock again, and expect one
    code-14 status frame. With held set, the engine takes no block until the status frame is in."""
    board = await Board(dut).start()
    knobs = Knobs(board)
    host = board.host
    host.expected_aborts = {14}
    failures = []

    # Stop the receive clock 90 us into a stream
    before = await abort_state(board)
    if held:
        await board.hold_dispatch(True)
    host.submit_all(case_blocks("rate_text.bin", count=6, length=4096))
    await Timer(90, "us")
    board.phy.stop_clock()
    stopped = get_sim_time("ns")
    await Timer(15, "us")

    # Lose the contents through maintenance or a lock loss
    if maintenance:
        await knobs.enter_maintenance()
        await knobs.leave_maintenance()
    else:
        await board.lose_pll_lock(100)
        await board.wait_domains(limit_us=600, mask=0x17)
        await board.wait_memory(limit_us=600)
    board.phy.start_clock()
    back = get_sim_time("ns")
    board.log.info("test: receive clock stopped for %.1f us around the %s", (back - stopped) / 1000,
                   "maintenance" if maintenance else "lock loss")

    # Exactly the code-14 frame of the new stream
    try:
        await host.wait_frame(fr.TYPE_STATUS, 600, after_ns=back, match=lambda header: header.code == 14)
    except CheckFailure as error:
        failures.append(str(error))
    await Timer(40, "us")
    frames = [(round((when - back) / 1000, 1), header.code, header.stream, header.block, header.length)
              for when, header, _ in host.received
              if header is not None and header.type == fr.TYPE_STATUS and when > stopped]
    board.log.info("test: status frames (us after the clock's return, code, stream, block, credit) %s", frames)
    if [frame[1:3] for frame in frames] != [(14, (before[0] + 1) & 0xFFFF)]:
        failures.append(f"status frames {frames}, expected one with code 14 and stream {before[0] + 1}")
    after = await abort_state(board)
    if (after[3] - before[3]) & 0xFF != 1 or after[2] != 14:
        failures.append(f"abort state {before} -> {after}, expected one abort with code 14")
    raise_failures(board, failures + credit_failures(host))
    if held:
        await board.hold_dispatch(False)
    await board.wait_done(limit_us=3000)
    await board.finish()


# One code-14 status frame when the receive clock returns after a contents loss
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def lock_loss_rx_stopped_status(dut):
    await rx_stopped_contents_loss(dut, maintenance=False)


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def maintenance_rx_stopped_status(dut):
    await rx_stopped_contents_loss(dut, maintenance=True)


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def maintenance_rx_stopped_held(dut):
    await rx_stopped_contents_loss(dut, maintenance=True, held=True)


async def skipped_slot_open(board):
    """Eight blocks of 939 bytes with the slot descriptor of the fourth spoilt, up to the code-13 status frame.

    Every acknowledge of the host is held from the start. Returns the error
    block and the host's skip of it, held back.
    """
    host = board.host
    host.expected_aborts = {13}
    held = hold_replies(host, 0)
    before = await abort_state(board)
    numbers = host.submit_all(case_blocks("rate_text.bin", count=8, length=939))
    error_block = numbers[3]
    board.arm_sdram_hook(0xFFFF_FFFF_0000_FFFF, error_block << 32 | SLOT_MAGIC, 0x1)
    header = await host.wait_frame(fr.TYPE_STATUS, 1500, match=lambda header: header.code == 13)
    count = await board.read_ok(TX_SLOT_ERRORS)
    board.log.info("test: status frame code 13, stream %d, offset %d at %.1f us, SLOT_ERROR %d, RESTARTS %d",
                   header.stream, header.offset, get_sim_time("us"), count, await board.read_ok(TX_RESTARTS))
    if (header.stream, header.offset, count) != ((before[0] + 1) & 0xFFFF, error_block, 1):
        raise CheckFailure(f"status frame of stream {header.stream} names block {header.offset} with SLOT_ERROR "
                           f"{count}, expected stream {before[0] + 1}, block {error_block} and 1")
    skips = [frame for frame in held if frame.header.code & fr.ACK_SKIP and frame.header.block == error_block]
    if not skips or skips[-1].header.length != 939:
        raise CheckFailure(f"the host held no skip of block {error_block} with length 939: "
                           f"{[fr.describe(frame) for frame in held]}")
    return error_block, skips[-1]


async def check_step_over(board, error_block, since, state, limit_us=100):
    """After a restart, output of the block after a skipped slot must come again with no new error or abort"""
    host = board.host
    failures = []
    try:
        await host.wait_frame(fr.TYPE_OUTPUT, limit_us, after_ns=since,
                              match=lambda header: header.block == error_block + 1)
    except CheckFailure:
        failures.append(f"no output of block {error_block + 1} within {limit_us} us of the restart")
    await Timer(20, "us")
    count = await board.read_ok(TX_SLOT_ERRORS)
    after = await abort_state(board)
    frames = [(header.code, header.stream, header.offset) for header in status_frames(host, since)]
    board.log.info("test: after the restart SLOT_ERROR %d, TX STATUS 0x%08X, RESTARTS %d, abort state %s -> %s, "
                   "status frames (code, stream, offset) %s", count, await board.read_ok(TX_STATUS),
                   await board.read_ok(TX_RESTARTS), state, after, frames)
    if count != 1:
        failures.append(f"SLOT_ERROR {count} after the restart, expected 1")
    if after[3] != state[3] or after[0] != state[0]:
        failures.append(f"the restart after the skip aborted the stream: {state} -> {after}")
    if frames:
        failures.append(f"status frames after the restart: {frames}")
    if frames_of(host, error_block, since):
        failures.append(f"output of the skipped block {error_block} sent after the restart")
    return failures


def sent_before(host, until_ns):
    """Blocks with output that arrived before a restart, which it may send again"""
    return {header.block for when, header, _ in host.received
            if header is not None and header.type == fr.TYPE_OUTPUT and when < until_ns}


def restart_seen(host, block, since_ns):
    """Arrival of the first output of block after since_ns, where a restart's output begins"""
    times = [when for when, header, _ in host.received
             if header is not None and header.type == fr.TYPE_OUTPUT and header.block == block and when > since_ns]
    return min(times) if times else since_ns


async def finish_after_skip(board, failures, again):
    """Let the host acknowledge again and complete every block, unless a check has failed"""
    host = board.host
    raise_failures(board, failures)
    release_replies(host)
    await host.send_raw(fr.build(host.session.ack()))
    await board.wait_done(limit_us=2000)
    failures = arrival_failures(host, again)
    if failures:
        raise CheckFailure(failures[0])
    await board.finish()


# A resend after the host has skipped a bad slot steps over it again
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def skip_then_resend(dut):
    board = await Board(dut).start()
    host = board.host
    error_block, skip = await skipped_slot_open(board)

    # Skip, then wait for the output of the block after it
    skipped = get_sim_time("ns")
    await host.send_raw(fr.build(skip))
    await host.wait_frame(fr.TYPE_OUTPUT, 200, after_ns=skipped, match=lambda h: h.block == error_block + 1)
    board.log.info("test: skip of block %d taken, output of block %d in at %.1f us", error_block, error_block + 1,
                   get_sim_time("us"))

    # Resend from the skipped block before any acknowledge frees its slot
    state = await abort_state(board)
    if await board.read_ok(TX_UNACKED_BLOCK) > error_block:
        raise CheckFailure("the slot of the skipped block was freed before the resend")
    since = get_sim_time("ns")
    resend = host.session.ack(resend=True)
    await host.send_raw(fr.build(replace(resend, header=resend.header.with_fields(block=error_block))))
    failures = await check_step_over(board, error_block, since, state)

    # A block whose output was on the wire when the resend took effect comes again
    await finish_after_skip(board, failures, sent_before(host, restart_seen(host, error_block + 1, since)))


# A resend, the skip and an acknowledge sent back to back
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def resend_skip_ack_back_to_back(dut):
    if not hasattr(dut, "ack_hold"):
        raise CheckFailure("the harness has no ack_hold input to hold the acknowledge crossing")
    board = await Board(dut).start()
    host = board.host
    error_block, skip = await skipped_slot_open(board)

    # Resend naming the bad slot's block, the skip and an acknowledge of the
    # same block, held at the crossing so that the skip crosses first
    state = await abort_state(board)
    since = get_sim_time("ns")
    resend = host.session.ack(resend=True)
    ack = host.session.ack()
    dut.ack_hold.value = 1
    for frame in (replace(resend, header=resend.header.with_fields(block=error_block)), skip,
                  replace(ack, header=ack.header.with_fields(block=error_block))):
        await host.send_raw(fr.build(frame))
    await Timer(2, "us")
    dut.ack_hold.value = 0
    board.log.info("test: resend, skip and acknowledge of block %d sent back to back, released at %.1f us",
                   error_block, get_sim_time("us"))
    failures = await check_step_over(board, error_block, since, state)
    await finish_after_skip(board, failures, sent_before(host, since + 2000))


async def watch_record_abort(board, state):
    """Follow the engine's record abort and in_commit_core in every core cycle.

    With stop_unit set, the receive clock stops as the engine's read request
    for that unit is taken. Once unit is set, the longest run of cycles in
    which in_commit_core rests at it is kept.
    """
    top = board.dut.u_top
    run = 0
    while not state["done"]:
        await RisingEdge(top.clk_core)
        try:
            abort = int(top.record_abort.value)
            commit = int(top.in_commit_core.value)
            request = int(top.in_rd_req_valid.value) and int(top.in_rd_req_ready.value)
            address = int(top.in_rd_req_addr.value) if request else None
        except ValueError:
            continue
        now = get_sim_time("ns")
        if request and state["stop_unit"] is not None and address & 0x7FFFF == state["stop_unit"]:
            board.phy.stop_clock()
            state["stopped_ns"] = now
            state["stop_unit"] = None
            board.log.info("test: receive clock stopped at %.3f us, read of unit 0x%05X taken", now / 1000, address)
        if abort and state["raised_ns"] is None:
            state["raised_ns"] = now
            state["raised_unit"] = int(top.record_unit.value)
        if state["unit"] is not None:
            run = run + 1 if commit == state["unit"] else 0
            state["longest"] = max(state["longest"], run)
            if run == RELEASE_CYCLES and state["rest_ns"] is None:
                state["rest_ns"] = now
            if not abort and state["fell_ns"] is None:
                state["fell_ns"] = now


async def hold_rx_in_reset(board, state):
    """Restart the rx reset pulse every microsecond while state["hold"] is set,
    and note every change of the MAC's rx reset meanwhile"""
    top = board.dut.u_top

    async def changes():
        while state["hold"]:
            await top.mac_rx_rst_n.value_change
            state["changes"].append((get_sim_time("ns"), str(top.mac_rx_rst_n.value)))

    cocotb.start_soon(changes())
    while state["hold"]:
        await board.write(RESET_CONTROL, 1 << DOMAINS["rx"])
        await Timer(1, "us")


def engine_values(board):
    top = board.dut.u_top
    return {name: int(getattr(top, name).value) for name in
            ("record_abort", "record_unit", "record_block", "in_commit_core", "in_free_core")}


async def record_abort_after_loss(dut, rx_reset):
    """A bad record met while the receive side cannot take its abort, then an
    SDRAM contents loss, then a second bad record in the next stream"""
    board = await Board(dut).start()
    knobs = Knobs(board)
    host = board.host
    host.expected_aborts = {12, 14}
    failures = []

    # Send four blocks, with one bit of the last one's magic value flipped as it is written
    blocks = (case_blocks("ci_text_100.bin") + case_blocks("rate_text.bin", count=2, length=3000)
              + case_blocks("ci_random_300.bin"))
    start = await board.read_ok(ENGINE_IN_READ)
    record_unit = (start + sum(fr.record_units(len(block)) for block in blocks[:3])) & 0xFFFFF
    first = list(range(host.session.next_block, host.session.next_block + len(blocks)))
    board.arm_sdram_hook(0xFFFF_FFFF_0000_FFFF, first[3] << 32 | RECORD_MAGIC, 0x1)

    # Drop their output at the host, so that all four are sent again after
    # the loss although the first one is done. The resent records then start
    # at in_free beyond the first record and none ends at the bad one.
    host.receive_drop = lambda frame: frame.header.type == fr.TYPE_OUTPUT and frame.header.block in first
    before = await abort_state(board)
    watch = {"done": False, "stop_unit": None, "stopped_ns": None, "raised_ns": None, "raised_unit": None,
             "unit": None, "longest": 0, "rest_ns": None, "fell_ns": None}
    reset = {"hold": False, "changes": []}
    cocotb.start_soon(watch_record_abort(board, watch))

    # Meet the bad record while the receive side cannot take its abort
    if rx_reset:
        await board.hold_dispatch(True)
        numbers = host.submit_all(blocks)
        await board.wait_committed(numbers[-1], limit_us=1000)
        reset["hold"] = True
        cocotb.start_soon(hold_rx_in_reset(board, reset))
        rx_bit = 1 << DOMAINS["rx"]
        await wait_register(board, RESET_STATUS, rx_bit, rx_bit, limit_us=20)
        held = get_sim_time("ns")
        board.log.info("test: rx held in reset from %.1f us, receive clock running", held / 1000)
        await board.hold_dispatch(False)
    else:
        watch["stop_unit"] = record_unit
        numbers = host.submit_all(blocks)
    await wait_register(board, ENGINE_STATUS, RECORD_ERROR, RECORD_ERROR, limit_us=1000, step_us=2)
    met = get_sim_time("ns")
    board.log.info("test: engine STATUS bit 2 set at %.1f us, record_abort rose at %s us for unit %s", met / 1000,
                   watch["raised_ns"] and watch["raised_ns"] / 1000,
                   watch["raised_unit"] is not None and hex(watch["raised_unit"]))
    if board.sdram_hook_hits() != 1:
        raise CheckFailure(f"write hook changed {board.sdram_hook_hits()} words, expected descriptor of block "
                           f"{first[3]}")
    if watch["raised_unit"] != record_unit:
        raise CheckFailure(f"record_unit 0x{watch['raised_unit'] or 0:05X}, bad record at 0x{record_unit:05X}")
    if not rx_reset and (watch["stopped_ns"] is None or watch["stopped_ns"] > watch["raised_ns"]):
        raise CheckFailure("the receive clock was not stopped before record_abort rose")

    # Enter and leave maintenance while the abort waits
    await Timer(ENTRY_DELAY_US, "us")
    host.hold(True)
    entry = engine_values(board)
    status = await board.read_ok(ENGINE_STATUS)
    board.log.info("test: at the entry, %.1f us after the record error: engine STATUS 0x%08X, record_unit 0x%05X, "
                   "record_block 0x%08X, in_commit_core 0x%05X, in_free_core 0x%05X", (get_sim_time("ns") - met) / 1000,
                   status, entry["record_unit"], entry["record_block"], entry["in_commit_core"], entry["in_free_core"])
    watch["unit"] = record_unit
    entered = get_sim_time("ns")
    await knobs.enter_maintenance()
    await Timer(max(1, round(entered + MAINTENANCE_US * 1000 - get_sim_time("ns"))), "ns")
    await knobs.leave_maintenance()
    host.hold(False)

    # Bring the receive side back, expect one code-14 status frame and no waiting abort
    if rx_reset:
        reset["hold"] = False
    else:
        board.phy.start_clock()
    back = get_sim_time("ns")
    await board.wait_domains(limit_us=600)
    try:
        await host.wait_frame(fr.TYPE_STATUS, 600, after_ns=back)
    except CheckFailure as error:
        failures.append(f"after the loss: {error}")
    status = await board.read_ok(ENGINE_STATUS)
    pointers = [await board.read_ok(address) for address in (ENGINE_IN_READ, ENGINE_IN_FREE, RX_IN_COMMIT)]
    await Timer(20, "us")
    frames = [(round((when - back) / 1000, 1), header.code, header.stream, header.block)
              for when, header, _ in host.received
              if header is not None and header.type == fr.TYPE_STATUS and when > met]
    board.log.info("test: receive side back at %.1f us, status frames (us after, code, stream, block) %s; engine "
                   "STATUS 0x%08X at the first, then IN_READ 0x%05X, IN_FREE 0x%05X, IN_COMMIT 0x%05X, "
                   "record_abort %d, abort state %s", back / 1000, frames, status, *pointers,
                   int(dut.u_top.record_abort.value), await abort_state(board))
    if [frame[1:] for frame in frames] != [(14, (before[0] + 1) & 0xFFFF, first[3])]:
        failures.append(f"status frames (us after, code, stream, block) {frames}, expected one with code 14, stream "
                        f"{before[0] + 1} and block {first[3]}")
    if status & RECORD_ERROR:
        failures.append(f"engine STATUS 0x{status:08X} after the code-14 status frame, the abort for unit "
                        f"0x{record_unit:05X} still waits")
    if rx_reset:
        releases = [when for when, value in reset["changes"] if held < when < back and value == "1"]
        board.log.info("test: MAC rx reset changes (ns, level) %s, released %d times while held",
                       reset["changes"], len(releases))
        if releases:
            failures.append(f"rx left reset at {releases[0] / 1000:.1f} us while it was held, the case was not "
                            "reached")
    if not [frame for frame in frames if frame[1] == 14]:
        watch["done"] = True
        await board.dump_registers()
        raise_failures(board, failures)

    # Send the lost blocks again, then four more with the second one spoilt
    resent = sorted(new for old, new in host.replaced.items() if old in first)
    more = (case_blocks("ci_records_1k.bin")[:1] + case_blocks("ci_repeat_2k.bin")[:1]
            + case_blocks("ci_mix_4k.bin")[:1] + case_blocks("ci_text_100.bin"))
    submitted = get_sim_time("ns")
    later = host.submit_all(more)
    board.arm_sdram_hook(0xFFFF_FFFF_0000_FFFF, later[1] << 32 | RECORD_MAGIC, 0x1)
    ends = []
    for number in resent + later:
        ends.append(((ends[-1] if ends else pointers[2]) + fr.record_units(len(host.inputs[number]))) & 0xFFFFF)
    board.log.info("test: blocks %s sent again as %s from unit 0x%05X, then %s, records ending at %s, bad record "
                   "at 0x%05X", first, resent, pointers[2], later, [hex(end) for end in ends], record_unit)
    if record_unit in ends or pointers[2] == record_unit:
        failures.append(f"a resent record ends at the bad record's unit 0x{record_unit:05X}, the case was not reached")

    # Expect one code-12 status frame on the next stream
    try:
        header = await host.wait_frame(fr.TYPE_STATUS, 1000, after_ns=submitted, match=lambda h: h.code == 12)
    except CheckFailure as error:
        failures.append(f"second bad record: {error}")
        header = None
    watch["done"] = True
    board.log.info("test: in_commit_core rested at 0x%05X for at most %d core cycles after the entry, "
                   "record_abort fell at %s us", record_unit, watch["longest"],
                   watch["fell_ns"] and watch["fell_ns"] / 1000)
    if watch["longest"] >= RELEASE_CYCLES:
        failures.append(f"in_commit_core rested at 0x{record_unit:05X} for {watch['longest']} cycles from "
                        f"{watch['rest_ns'] / 1000:.1f} us, the case was not reached")
    if header is None:
        status = await board.read_ok(ENGINE_STATUS)
        board.log.info("test: engine STATUS 0x%08X, %d of %d blocks checked", status, len(host.checked),
                       len(numbers) + len(later))
        await board.dump_registers()
        raise_failures(board, failures)
    board.log.info("test: code-12 status frame of stream %d names block %d", header.stream, header.block)
    if (header.stream, header.block) != ((before[0] + 2) & 0xFFFF, later[0]):
        failures.append(f"code-12 status frame of stream {header.stream} names block {header.block}, expected "
                        f"stream {before[0] + 2} and block {later[0]}")

    # Check every block and every abort
    await board.wait_done(limit_us=3000)
    after = await abort_state(board)
    codes = [code for _, code, _ in host.session.aborts]
    board.log.info("test: aborts seen by the host %s, abort state %s -> %s", host.session.aborts, before, after)
    if codes != [14, 12] or (after[3] - before[3]) & 0xFF != 2:
        failures.append(f"aborts {host.session.aborts}, abort count {before[3]} -> {after[3]}, expected code 14 "
                        f"and then code 12")
    raise_failures(board, failures)
    check_each_once(board, numbers + later)
    await check_full_credit(board)
    await board.finish()


# A record abort that a contents loss has dropped must not outlive it
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def record_abort_contents_loss(dut):
    await record_abort_after_loss(dut, rx_reset=False)


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def record_abort_contents_loss_rx_reset(dut):
    await record_abort_after_loss(dut, rx_reset=True)
