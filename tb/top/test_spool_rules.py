# SDRAM timing and counters at the top level

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from board import IDENTITY, IDENTITY_VALUE, STATUS_OK, Board
from host import CheckFailure
from knobs import MAINTENANCE, Knobs
from model import case_blocks
from test_maintenance import wait_powered

LIMIT_MS = 20

# tRAS of the SDRAM timing table
T_RAS_MAX_NS = 100_000.0

SDRAM_BEATS = 0x3014

# Burst of eight beats, and BEATS counts in units of 256
BURST_BEATS = 8
BEATS_UNIT = 256


def now_us():
    return get_sim_time("ns") / 1000


def row_record(board):
    """Rows that the SDRAM model has closed, and the longest time a row has
    been open, closed or not, in ns"""
    model = board.sdram_model()
    try:
        return int(model.rows_closed.value), float(model.longest_row.value)
    except AttributeError as error:
        raise CheckFailure(f"the SDRAM model keeps no record of row lifetimes ({error}), so tRAS is unchecked")


async def watch_rows(board, seen):
    """Note the first time a row has been open longer than tRAS max"""
    while True:
        _, longest = row_record(board)
        if longest > T_RAS_MAX_NS:
            seen.append(get_sim_time("ns"))
            board.log.error("test: a row open for %.1f us at %.1f us, beyond tRAS max", longest / 1000, now_us())
            return
        await Timer(1, "us")


def check_rows(board, label, seen):
    closed, longest = row_record(board)
    board.log.info("test: %s, %d rows closed, longest open %.3f us", label, closed, longest / 1000)
    if closed == 0:
        raise CheckFailure(f"{label}: the SDRAM model closed no row, so tRAS was never checked")
    if longest > T_RAS_MAX_NS:
        raise CheckFailure(f"{label}: a row stayed open for {longest / 1000:.1f} us, first seen beyond "
                           f"tRAS max at {seen[0] / 1000 if seen else now_us():.1f} us; every row must be "
                           f"closed within {T_RAS_MAX_NS / 1000:.0f} us of its ACTIVE")


def open_banks(board):
    return int(board.sdram_model().bank_open.value)


# Reset pin pressed while the spool moves data, with rows open
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def reset_pin_closes_rows(dut):
    # Rule: tRAS, ACTIVE to PRECHARGE, 42 ns to 100 us
    board = await Board(dut).start()
    seen = []
    cocotb.start_soon(watch_rows(board, seen))
    model = board.sdram_model()
    board.host.submit_all(case_blocks("ci_mix_4k.bin") + case_blocks("ci_cluster_4k.bin"))

    # Wait for traffic with a row open
    await board.wait_checked(1, limit_us=1500)
    deadline = get_sim_time("ns") + 50_000
    while not open_banks(board):
        if get_sim_time("ns") > deadline:
            raise CheckFailure("no SDRAM row open within 50 us of traffic")
        await Timer(100, "ns")
    check_rows(board, "before the reset pin", seen)

    # Press the pin. The SDRAM keeps its power but misses its refreshes, so
    # its contents are dropped once the controller has stopped.
    dut.reset_n.value = 0
    pressed = now_us()
    await Timer(1, "us")
    model.forget.value = 1
    banks = open_banks(board)
    board.log.info("test: reset pin pressed at %.1f us with banks %s open, %d bursts so far", pressed,
                   format(banks, "04b"), int(model.columns.value))
    if not banks:
        raise CheckFailure("no row open 1 us into the reset, the press met no open row")
    await Timer(1, "us")
    dut.reset_n.value = 1

    # Register bus and SDRAM back
    deadline = get_sim_time("ns") + 100_000
    while True:
        status, value = await board.read(IDENTITY)
        if status == STATUS_OK and value == IDENTITY_VALUE:
            break
        if get_sim_time("ns") > deadline:
            raise CheckFailure("no identity read answered within 100 us of the reset pin")
    await board.wait_domains(limit_us=600)
    await board.wait_memory(limit_us=400)
    await board.check_memory()
    board.log.info("test: SDRAM running %.1f us after the reset pin", now_us() - pressed)
    check_rows(board, "after the reset pin", seen)
    board.check_sdram()


# Maintenance left after traffic, with a row of the access registers open
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def maintenance_leave_closes_rows(dut):
    # Rule: tRAS, ACTIVE to PRECHARGE, 42 ns to 100 us
    board = await Board(dut).start()
    knobs = Knobs(board)
    host = board.host
    seen = []
    cocotb.start_soon(watch_rows(board, seen))
    model = board.sdram_model()
    host.expected_aborts = {14}
    host.submit_all(case_blocks("ci_mix_4k.bin") + case_blocks("ci_records_1k.bin"))
    await board.wait_done(limit_us=2000)
    check_rows(board, "after the traffic", seen)
    await knobs.enter_maintenance()

    # Open a row right after a refresh, so that the leave meets it open
    refreshes = int(model.refreshes.value)
    while int(model.refreshes.value) == refreshes:
        await Timer(50, "ns")
    refreshed = now_us()
    await board.write_memory(0x7FF_FF00, 0x5A5A_0F0F_3C3C_9696)
    refreshes = int(model.refreshes.value)
    if await board.write(MAINTENANCE, 0) != STATUS_OK:
        raise CheckFailure("MAINTENANCE write of 0 refused")
    banks = open_banks(board)
    board.log.info("test: maintenance left at %.1f us, %.1f us after a refresh, banks %s open", now_us(),
                   now_us() - refreshed, format(banks, "04b"))
    if not banks or int(model.refreshes.value) != refreshes:
        raise CheckFailure("no row of the access registers open at the leave")

    # Ports up again, and traffic through them
    await wait_powered(knobs)
    board.log.info("test: SDRAM running %.1f us after the leave", now_us() - refreshed)
    host.submit_all(case_blocks("ci_text_100.bin"))
    await board.wait_done(limit_us=2000)
    check_rows(board, "after the leave and a block", seen)
    await board.finish()


async def settled_counts(board):
    """Bursts at the pins and BEATS, once no burst has started for 10 us"""
    model = board.sdram_model()
    bursts = -1
    while bursts != int(model.columns.value):
        bursts = int(model.columns.value)
        await Timer(10, "us")
    return bursts, await board.read_ok(SDRAM_BEATS)


def compare_beats(board, label, before, after):
    bursts = after[0] - before[0]
    beats = (after[1] - before[1]) & 0xFFFF_FFFF
    expected = bursts * BURST_BEATS / BEATS_UNIT
    board.log.info("test: %s, BEATS moved %d units, the SDRAM saw %d bursts (%.1f units)", label, beats, bursts,
                   expected)
    if bursts == 0:
        raise CheckFailure(f"{label}: the SDRAM model saw no burst")
    if abs(beats - expected) > 1:
        raise CheckFailure(f"{label}: BEATS moved {beats} units for {bursts} bursts at the pins, "
                           f"{expected:.1f} units")


# BEATS against the bursts at the pins, with every kind of traffic interleaved
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def beats_under_mixed_traffic(dut):
    # Rule: BEATS counts the data beats on the SDRAM bus in units of 256, and no count is lost
    board = await Board(dut).start()
    host = board.host

    # Fourteen blocks of 3 to 6 KB
    sizes = [3072 + (index * 1321) % 3073 for index in range(14)]
    source = b"".join(case_blocks("rate_mix_fine.bin"))
    blocks, offset = [], 0
    for size in sizes:
        blocks.append(source[offset:offset + size])
        offset += size
    board.log.info("test: %d blocks of %d to %d bytes", len(blocks), min(sizes), max(sizes))

    # Input writes alone, with dispatch held
    await board.hold_dispatch(True)
    start = await settled_counts(board)
    numbers = host.submit_all(blocks[:3])
    await board.wait_committed(numbers[-1], limit_us=1000)
    held = await settled_counts(board)
    compare_beats(board, "input writes alone", start, held)

    # Every kind of traffic at once
    await board.hold_dispatch(False)
    host.submit_all(blocks[3:])
    await board.wait_done(limit_us=4000)
    compare_beats(board, "mixed traffic", held, await settled_counts(board))
    await board.finish()
