# Slot-error recovery and SDRAM contents loss

from dataclasses import replace

import cocotb
from cocotb.triggers import RisingEdge, Timer
from cocotb.utils import get_sim_time

from board import ENGINE_IN_READ, Board
from host import CheckFailure, fr
from knobs import Knobs
from model import case_blocks
from test_mac_cases import (ABORT_RUNNING, OUTPUT_RING, RX_ABORT, RX_IN_COMMIT, RX_IN_WRITE, RX_LAST_BLOCK,
                            RX_STREAM, SLOT_ERROR, TX_OUTPUT_FRAMES, TX_RESTARTS, TX_STATUS, TX_UNACKED_BLOCK,
                            abort_state, check_no_duplicates, wait_register)
from test_top import check_full_credit

LIMIT_MS = 20
TX_SLOT_ERRORS = 0x4038
TX_SLOT_ERROR_BLOCK = 0x403C
ENGINE_DISPATCHED = 0x1008
ENGINE_IN_FREE = 0x1014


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
