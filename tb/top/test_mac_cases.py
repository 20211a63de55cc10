# MAC and spool cases at the top level

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from board import Board
from host import CheckFailure, fr
from model import case_blocks
from test_top import LIMIT_MS, basic_blocks, check_full_credit, expect_abort, mangle_once, with_bad_fcs

# Registers
ENGINE_BLOCKS_DONE = 0x100C
SDRAM_REFRESHES = 0x3004
SDRAM_ERRORS = 0x3008
TX_STATUS = 0x4000
TX_OUTPUT_FRAMES = 0x4010
TX_RESTARTS = 0x401C
TX_OUT_FREE = 0x4020
TX_UNACKED_BLOCK = 0x402C
RX_STREAM = 0x5010
RX_LAST_BLOCK = 0x5014
RX_ABORT = 0x5018
RX_IN_WRITE = 0x502C
RX_IN_COMMIT = 0x5030
RX_CREDIT = 0x5034

STREAM_OPEN = 1 << 16
ABORT_RUNNING = 1 << 17
SLOT_ERROR = 1 << 4
REFRESH_LATE = 1 << 0

OUTPUT_RING = 0x200_0000
NO_BLOCK = 0xFFFF_FFFF

# SDRAM refresh interval of the controller, 960 cycles of 8 ns
REFRESH_INTERVAL_US = 7.68

# Receive frame buffer of 512 beats, 64 units, and the largest frame cost of
# 23 data units and a descriptor
BUFFER_UNITS = 64
FRAME_UNITS_MAX = 24


async def wait_register(board, address, mask, value, limit_us, step_us=1):
    """Poll a register until its masked bits equal value, return the word"""
    deadline = get_sim_time("us") + limit_us
    while True:
        word = await board.read_ok(address)
        if word & mask == value:
            return word
        if get_sim_time("us") > deadline:
            raise CheckFailure(f"register 0x{address:04X} reads 0x{word:08X}, "
                               f"waited {limit_us} us for 0x{value:X} under mask 0x{mask:X}")
        await Timer(step_us, "us")


async def abort_state(board):
    """Stream number, open flag, abort code and abort count from the receive registers"""
    stream = await board.read_ok(RX_STREAM)
    abort = await board.read_ok(RX_ABORT)
    return stream & 0xFFFF, bool(stream & STREAM_OPEN), abort & 0xFF, abort >> 8 & 0xFF


async def check_one_abort(board, before, code, settle_us=60):
    """The abort count must have risen by exactly one, with the given code"""
    await Timer(settle_us, "us")
    stream, _, last_code, count = await abort_state(board)
    if (count - before[3]) & 0xFF != 1 or last_code != code:
        raise CheckFailure(f"abort count {before[3]} -> {count}, last code {last_code}, expected one abort "
                           f"with code {code}")
    if (stream - before[0]) & 0xFFFF != 1:
        raise CheckFailure(f"stream {before[0]} -> {stream} after one abort")
    board.log.info("test: exactly one abort (code %d), stream %d -> %d", code, before[0], stream)


def check_no_duplicates(board):
    duplicates = board.host.session.counters["duplicate"]
    checked = board.host.checked
    if duplicates or len(set(checked)) != len(checked):
        raise CheckFailure(f"{duplicates} duplicate output frames, blocks checked {checked}")


async def check_blocks_done(board, expected):
    done = await board.read_ok(ENGINE_BLOCKS_DONE)
    if done != expected:
        raise CheckFailure(f"engine released {done} slots for {expected} distinct blocks")
    board.log.info("test: engine released %d slots for %d blocks", done, expected)


async def first_block_committed(dut, codes):
    """Board with one short block committed, and the abort codes that the test expects"""
    board = await Board(dut).start()
    board.host.expected_aborts = codes
    first = board.host.submit(case_blocks("ci_text_100.bin")[0])
    await board.wait_committed(first, limit_us=600)
    return board, first


# Receive frame buffer overrun
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def frame_buffer_overrun(dut):
    board, first = await first_block_committed(dut, {10})
    host = board.host

    # Stall every SDRAM burst while the host keeps sending against credit
    board.hold_sdram_requests(True)
    held_at = get_sim_time("ns")
    numbers = host.submit_all(case_blocks("rate_text.bin", count=4, length=8192))
    await wait_register(board, RX_STREAM, ABORT_RUNNING, ABORT_RUNNING, limit_us=400)
    stalled_us = (get_sim_time("ns") - held_at) / 1000
    in_write = await board.read_ok(RX_IN_WRITE)
    in_commit = await board.read_ok(RX_IN_COMMIT)
    taken = (in_write - in_commit) & 0xF_FFFF
    frames = sum(1 for when, header in host.sent if when >= held_at and header.type == fr.TYPE_INPUT)
    board.log.info("test: abort running %.1f us into the stall, %d input frames sent, %d units taken",
                   stalled_us, frames, taken)
    if taken < BUFFER_UNITS - FRAME_UNITS_MAX:
        raise CheckFailure(f"overrun with {taken} units taken, the buffer holds {BUFFER_UNITS}")

    # The drain ends once the acknowledges come back
    since = get_sim_time("ns")
    board.hold_sdram_requests(False)
    header = await expect_abort(board, 10, since)
    if header.block != first:
        raise CheckFailure(f"status names block {header.block} as last committed, expected {first}")
    if (await abort_state(board))[2] != 10:
        raise CheckFailure("abort register does not hold code 10")

    await board.wait_done(limit_us=4000)
    await check_full_credit(board)
    check_no_duplicates(board)
    await check_blocks_done(board, 1 + len(numbers))
    await board.finish()


# Slot descriptor check of the output ring reader
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def slot_error_flag(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {13}
    first = host.submit(case_blocks("ci_records_1k.bin")[0])
    await board.wait_done(limit_us=1500)

    # Lose every output frame of the next block, so that its slot stays unacknowledged
    frames_before = await board.read_ok(TX_OUTPUT_FRAMES)
    block = host.submit(case_blocks("ci_mix_4k.bin")[0])
    host.receive_drop = lambda frame: frame.header.type == fr.TYPE_OUTPUT and frame.header.block == block
    slot_frames = len(fr.block_frames(len(host.expected[block])))
    await wait_register(board, TX_OUTPUT_FRAMES, 0xFFFF_FFFF, frames_before + slot_frames, limit_us=1500, step_us=5)
    if await board.read_ok(TX_UNACKED_BLOCK) != block:
        raise CheckFailure(f"block {block} is not the first unacknowledged one")

    # Spoil the magic value of its descriptor through the SDRAM access registers
    out_free = await board.read_ok(TX_OUT_FREE)
    address = OUTPUT_RING + (out_free & 0x7_FFFF) * fr.UNIT
    word = await board.read_memory(address)
    if word & 0xFFFF != 0xDF20 or word >> 32 != block:
        raise CheckFailure(f"descriptor at 0x{address:07X} reads 0x{word:016X}, expected block {block}")
    await board.write_memory(address, word ^ 0x1)
    board.log.info("test: descriptor of block %d at 0x%07X spoilt", block, address)

    # A resend makes the reader read the spoilt descriptor and stop
    restarts = await board.read_ok(TX_RESTARTS)
    frames_before = await board.read_ok(TX_OUTPUT_FRAMES)
    await host.send_raw(fr.build(host.session.ack(resend=True)))
    await wait_register(board, TX_STATUS, SLOT_ERROR, SLOT_ERROR, limit_us=100)
    if await board.read_ok(TX_RESTARTS) != restarts + 1:
        raise CheckFailure("the resend request did not restart the reader once")
    await Timer(40, "us")
    sent = await board.read_ok(TX_OUTPUT_FRAMES) - frames_before
    if sent:
        raise CheckFailure(f"{sent} output frames sent from a slot with a bad descriptor")
    board.log.info("test: slot error flag set, no frame sent")

    # The code-13 abort makes the host tool skip the slot and submit its block
    # again under a new number, which clears the flag
    host.receive_drop = None
    await wait_register(board, TX_STATUS, SLOT_ERROR, 0, limit_us=1500, step_us=5)
    await board.wait_done(limit_us=1500)
    expected = [first, host.final_number(block)]
    if host.checked != expected:
        raise CheckFailure(f"blocks checked {host.checked}, expected {expected}")
    check_no_duplicates(board)
    await board.finish()


# A block whose last write acknowledge comes after the abort
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def last_ack_during_abort(dut):
    board, first = await first_block_committed(dut, {11})
    host = board.host

    # Hold the block's bursts in the port after its only frame is taken
    board.hold_sdram_requests(True)
    in_commit = await board.read_ok(RX_IN_COMMIT)
    block = host.submit(case_blocks("ci_records_1k.bin")[0])
    units = fr.record_units(len(host.inputs[block]))
    await wait_register(board, RX_IN_WRITE, 0xF_FFFF, (in_commit + units) & 0xF_FFFF, limit_us=200)
    if await board.read_ok(RX_LAST_BLOCK) != first:
        raise CheckFailure("block committed while its writes were held")

    # Abort on the host's request, then let the acknowledges arrive during the drain
    since = get_sim_time("ns")
    await host.send_raw(fr.build(host.session.ack(abort=True)))
    await wait_register(board, RX_STREAM, ABORT_RUNNING, ABORT_RUNNING, limit_us=50)
    await Timer(2, "us")
    board.hold_sdram_requests(False)
    header = await expect_abort(board, 11, since)
    if header.block != first:
        raise CheckFailure(f"status names block {header.block} as last committed, expected {first}")
    commit_after = await board.read_ok(RX_IN_COMMIT)
    if commit_after != in_commit:
        raise CheckFailure(f"in_commit moved from 0x{in_commit:05X} to 0x{commit_after:05X} during the abort")
    board.log.info("test: block %d dropped with its stream, in_commit stays at 0x%05X", block, in_commit)

    # The host sends the block again in the new stream, and it is compressed once
    await board.wait_done(limit_us=1500)
    if host.checked != [first, block]:
        raise CheckFailure(f"blocks checked {host.checked}, expected {[first, block]}")
    check_no_duplicates(board)
    await check_blocks_done(board, 2)
    await check_full_credit(board)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def last_ack_sweep(dut):
    board, first = await first_block_committed(dut, {11})
    host = board.host
    data = case_blocks("ci_text_100.bin")[0][:40]
    units = fr.record_units(len(data))

    # Release the held bursts at a bisected delay after the abort request
    # starts, so that the block's last acknowledge meets the abort decision
    early, late = 0, 1600
    outcomes = []
    last = first
    for step in range(12):
        delay = (early + late) // 2
        await host.wait_done(limit_us=500)
        await board.phy.idle()
        board.hold_sdram_requests(True)
        in_commit = await board.read_ok(RX_IN_COMMIT)
        block = host.submit(data)
        await wait_register(board, RX_IN_WRITE, 0xF_FFFF, (in_commit + units) & 0xF_FFFF, limit_us=100)
        await board.phy.idle()
        since = get_sim_time("ns")
        cocotb.start_soon(host.send_raw(fr.build(host.session.ack(abort=True))))
        await Timer(delay, "ns")
        board.hold_sdram_requests(False)
        header = await expect_abort(board, 11, since)
        if header.block not in (last, block):
            raise CheckFailure(f"status names block {header.block}, expected {last} or {block}")
        committed = header.block == block
        if await board.read_ok(RX_LAST_BLOCK) != header.block:
            raise CheckFailure("last committed block register differs from the status frame")
        outcomes.append((delay, committed))
        board.log.info("test: release %d ns after the abort request: block %d %s", delay, block,
                       "committed before the abort" if committed else "dropped with the stream")

        # Committed once, either in the old stream or sent again in the new one
        await board.wait_committed(block, limit_us=200)
        moved = (await board.read_ok(RX_IN_COMMIT) - in_commit) & 0xF_FFFF
        if moved != units:
            raise CheckFailure(f"in_commit moved by {moved} units for a block of {units}")
        if committed:
            early = delay
        else:
            late = delay
        last = block

    kept = [delay for delay, committed in outcomes if committed]
    dropped = [delay for delay, committed in outcomes if not committed]
    if not kept or not dropped:
        raise CheckFailure(f"the sweep saw only one outcome: {outcomes}")
    board.log.info("test: committed up to a release at %d ns, dropped from %d ns", max(kept), min(dropped))
    await board.wait_done(limit_us=2000)
    check_no_duplicates(board)
    await check_blocks_done(board, 1 + len(outcomes))
    await board.finish()


# Link loss and rx reset while no stream is open
async def loss_without_stream(board, code, cause):
    """Cause an abort while no stream is open, then check what it changed"""
    host = board.host
    before = await abort_state(board)
    if before[1]:
        raise CheckFailure(f"stream {before[0]} is open before the {code} case")
    last_block = await board.read_ok(RX_LAST_BLOCK)
    in_commit = await board.read_ok(RX_IN_COMMIT)
    since = get_sim_time("ns")
    await cause()
    header = await expect_abort(board, code, since)
    if header.block != last_block or header.stream != (before[0] + 1) & 0xFFFF:
        raise CheckFailure(f"status names stream {header.stream} and block {header.block}, expected "
                           f"{before[0] + 1} and {last_block}")
    await check_one_abort(board, before, code)
    if await board.read_ok(RX_IN_COMMIT) != in_commit or await board.read_ok(RX_IN_WRITE) != in_commit:
        raise CheckFailure("ring pointers moved in an abort without an open stream")
    # The new stream's credit is the whole ring, in the status frame and the register
    credit = await board.read_ok(RX_CREDIT)
    if header.length != fr.RING_UNITS or credit != fr.RING_UNITS:
        raise CheckFailure(f"credit {header.length} units in the status frame and {credit} in the register, "
                           f"whole ring is {fr.RING_UNITS}")


async def abort_between_streams(board):
    """Close the open stream with a bad FCS and keep the host from opening the next"""
    host = board.host
    numbers = host.submit_all([case_blocks("edge_codes.bin", count=1, length=3000)[0]])
    host.send_mangle = mangle_once(lambda h: h.block == numbers[0] and h.offset == fr.PAYLOAD_MAX,
                                   lambda frame, wire: (host.hold(True), with_bad_fcs(frame, wire))[1])
    await expect_abort(board, 1, get_sim_time("ns"))
    await Timer(20, "us")


async def twice_without_stream(board, code, cause):
    """The abort before the first frame after power-up, then between two streams"""
    host = board.host
    await loss_without_stream(board, code, cause)
    host.submit_all(basic_blocks()[:4])
    await board.wait_done(limit_us=2000)

    await abort_between_streams(board)
    await loss_without_stream(board, code, cause)
    host.hold(False)
    await board.wait_done(limit_us=2000)
    check_no_duplicates(board)
    await check_blocks_done(board, 5)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def link_loss_no_stream(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {1, 7}

    async def lose_link():
        await board.phy.link_down()
        await Timer(30, "us")
        await board.phy.link_up()

    await Timer(20, "us")
    await twice_without_stream(board, 7, lose_link)


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def rx_reset_no_stream(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {1, 8}

    # The first start after power-up aborts nothing
    await Timer(20, "us")
    state = await abort_state(board)
    if state[3] != 0 or state[0] != 0:
        raise CheckFailure(f"stream {state[0]} and {state[3]} aborts after power-up")

    async def reset_rx():
        await board.reset_domain("rx")
        await board.wait_domains(limit_us=100)

    await twice_without_stream(board, 8, reset_rx)


# Late-refresh flag of the SDRAM controller
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def sdram_late_refresh(dut):
    board = await Board(dut).start()
    host = board.host

    # Traffic alone never leaves a refresh owed for long
    host.submit_all(basic_blocks()[:6])
    await board.wait_done(limit_us=2000)
    if await board.read_ok(SDRAM_ERRORS) & REFRESH_LATE:
        raise CheckFailure("refresh late flag set by traffic")

    # Hold the refresh back until eight are owed
    refreshes = await board.read_ok(SDRAM_REFRESHES)
    board.hold_sdram_refresh(True)
    held_at = get_sim_time("ns")
    await wait_register(board, SDRAM_ERRORS, REFRESH_LATE, REFRESH_LATE, limit_us=80)
    late_us = (get_sim_time("ns") - held_at) / 1000
    board.log.info("test: refresh late flag set %.2f us into the hold (%.2f intervals)",
                   late_us, late_us / REFRESH_INTERVAL_US)

    # Eight owed takes seven to eight intervals, less the one refresh that may
    # have been owed at the hold, plus the register polls
    if not 7 * REFRESH_INTERVAL_US - 0.5 <= late_us <= 8 * REFRESH_INTERVAL_US + 2:
        raise CheckFailure(f"flag set after {late_us:.2f} us of hold")
    if await board.read_ok(SDRAM_REFRESHES) != refreshes:
        raise CheckFailure("refresh issued while held")

    # Hold past the model's own limit, so that it reports the starved refresh exactly once
    await Timer(round((75 - late_us) * 1000), "ns")
    owed = round((get_sim_time("ns") - held_at) / 1000 / REFRESH_INTERVAL_US)
    board.hold_sdram_refresh(False)
    await Timer(5, "us")
    paid = (await board.read_ok(SDRAM_REFRESHES) - refreshes) & 0xFFFF_FFFF
    board.log.info("test: %d refreshes issued after the release, about %d owed", paid, owed)
    if not owed - 1 <= paid <= owed + 1:
        raise CheckFailure(f"{paid} refreshes issued after the release, about {owed} owed")
    board.expected_sdram_errors = 1

    # The flag stays until written with 1, and once the debt is paid it stays clear
    if not await board.read_ok(SDRAM_ERRORS) & REFRESH_LATE:
        raise CheckFailure("refresh late flag cleared without a write")
    await board.write(SDRAM_ERRORS, REFRESH_LATE)
    await Timer(round(4 * REFRESH_INTERVAL_US * 1000), "ns")
    if await board.read_ok(SDRAM_ERRORS) & REFRESH_LATE:
        raise CheckFailure("refresh late flag set again after the debt was paid")

    host.submit_all(basic_blocks()[6:])
    await board.wait_done(limit_us=2000)
    await board.finish()
