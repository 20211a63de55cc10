# Output slot and input record errors

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from board import Board
from host import CheckFailure, fr
from model import case_blocks
from test_mac_cases import TX_STATUS, SLOT_ERROR, abort_state, check_one_abort, wait_register
from test_top import LIMIT_MS, basic_blocks, check_full_credit, expect_abort, held_records, spoil_record

ENGINE_STATUS = 0x1000
RECORD_ERROR = 1 << 2
SLOT_MAGIC = 0xDF20
LENGTH_LIMIT = 65_536


def check_each_once(board, numbers):
    """Every submitted block delivered and checked exactly once, under the
    number that the host tool last gave it"""
    checked = board.host.checked
    numbers = [board.host.final_number(number) for number in numbers]
    if sorted(checked) != sorted(numbers):
        missing = sorted(set(numbers) - set(checked))
        raise CheckFailure(f"{len(checked)} blocks checked for {len(numbers)} sent, missing {missing[:8]}, "
                           f"repeated {sorted(n for n in set(checked) if checked.count(n) > 1)[:8]}")


def aborts_with(board, code):
    return [entry for entry in board.host.session.aborts if entry[1] == code]


# Bad output slot descriptor
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def bad_slot_descriptor(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {13}
    numbers = host.submit_all(basic_blocks())
    target = numbers[len(numbers) // 2]

    # Spoil the magic value of one slot descriptor as the memory stores it
    board.arm_sdram_hook(0xFFFF_FFFF_0000_FFFF, target << 32 | SLOT_MAGIC, 0x1)
    before = await abort_state(board)
    since = get_sim_time("ns")
    header = await expect_abort(board, 13, since, limit_us=2000)
    if board.sdram_hook_hits() != 1:
        raise CheckFailure(f"write hook changed {board.sdram_hook_hits()} words, expected the one descriptor")
    board.log.info("test: slot of block %d spoilt, status frame names block %d as the error block",
                   target, header.offset)
    if header.offset != target:
        raise CheckFailure(f"status frame names block {header.offset} as the bad slot's, expected {target}")
    await check_one_abort(board, before, 13)

    # The host tool submits the block again, skips the slot, and the rest
    # of the blocks come out matching the model
    if len(aborts_with(board, 13)) != 1:
        raise CheckFailure(f"host tool saw the code-13 abort {len(aborts_with(board, 13))} times")
    await board.wait_done(limit_us=5000)
    credit = await host.wait_frame(fr.TYPE_CREDIT, 1300, after_ns=since, match=lambda h: h.stream == header.stream)
    if (credit.code, credit.offset) != (13, target):
        raise CheckFailure(f"credit frame of stream {credit.stream} carries code {credit.code} and "
                           f"block {credit.offset}, not 13 and {target}")
    if await board.read_ok(TX_STATUS) & SLOT_ERROR:
        raise CheckFailure("slot error flag still set after the restart")

    # Output goes on without a reload
    numbers += host.submit_all(case_blocks("ci_mix_4k.bin") + case_blocks("ci_text_100.bin"))
    await board.wait_done(limit_us=3000)
    check_each_once(board, numbers)
    await check_full_credit(board)
    await board.finish()


# Bad input records
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def bad_record_length(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {12}
    blocks = [case_blocks("ci_text_100.bin")[0], case_blocks("ci_records_1k.bin")[0],
              case_blocks("ci_repeat_2k.bin")[0], case_blocks("ci_random_300.bin")[0]]

    # Give record 2 a length one beyond the largest block
    numbers, units = await held_records(board, blocks)
    old = await spoil_record(board, numbers[2], units[2], 1, len(blocks[2]) ^ (LENGTH_LIMIT + 1))
    if old != len(blocks[2]):
        raise CheckFailure(f"descriptor beat 1 of block {numbers[2]} reads 0x{old:016X}, length {len(blocks[2])}")
    start = get_sim_time("ns")
    await board.hold_dispatch(False)

    header = await expect_abort(board, 12, start)
    if header.block != numbers[1]:
        raise CheckFailure(f"status names block {header.block} as last committed, expected {numbers[1]}")
    await board.wait_done(limit_us=3000)
    check_each_once(board, numbers)
    await check_full_credit(board)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def bad_record_after_core_reset(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {12}
    first = host.submit(case_blocks("ci_text_100.bin")[0])
    await board.wait_done(limit_us=1000)

    # Spoil the magic value and the block number of the record that the
    # engine reads first after the reset, so that only the engine's own
    # state can name the block before it
    blocks = [case_blocks("ci_records_1k.bin")[0], case_blocks("ci_repeat_2k.bin")[0],
              case_blocks("ci_random_300.bin")[0]]
    numbers, units = await held_records(board, blocks)
    await spoil_record(board, numbers[0], units[0], 0, 0x0000_0100_0000_0101)
    start = get_sim_time("ns")
    await board.reset_domain("core")
    await board.wait_domains(limit_us=100)

    header = await expect_abort(board, 12, start)
    if header.block != first:
        raise CheckFailure(f"status names block {header.block} as last committed, expected {first}")
    await board.wait_done(limit_us=3000)
    check_each_once(board, [first] + numbers)
    await check_full_credit(board)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def bad_record_rx_reset_before_rewind(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {8, 12}

    # A long block ahead of the bad record keeps the engine from finishing
    # the rewind, which waits for every dispatched block
    blocks = (case_blocks("rate_random.bin", count=1, length=16384) + case_blocks("ci_text_100.bin")[:1]
              + case_blocks("ci_records_1k.bin")[:1])
    numbers, units = await held_records(board, blocks)
    await spoil_record(board, numbers[1], units[1], 0, 0x0000_0000_0000_0101)
    start = get_sim_time("ns")
    await board.hold_dispatch(False)
    header = await expect_abort(board, 12, start)
    if header.block != numbers[0]:
        raise CheckFailure(f"status names block {header.block} as last committed, expected {numbers[0]}")

    # Reset rx while the engine still waits for the rewind
    if not await board.read_ok(ENGINE_STATUS) & RECORD_ERROR:
        raise CheckFailure("the engine finished the rewind before the rx reset, the case was not reached")
    await board.reset_domain("rx")
    await board.wait_domains(limit_us=100)
    waiting = bool(await board.read_ok(ENGINE_STATUS) & RECORD_ERROR)
    board.log.info("test: rx reset done at %.1f us, engine %s", get_sim_time("us"),
                   "still waits for the rewind" if waiting else "has restarted")
    if not waiting:
        raise CheckFailure("the engine restarted during the rx reset, the case was not reached")

    await wait_register(board, ENGINE_STATUS, RECORD_ERROR, 0, limit_us=1500, step_us=10)
    await board.wait_done(limit_us=3000)
    await Timer(50, "us")
    repeats = aborts_with(board, 12)
    board.log.info("test: aborts seen by the host %s", host.session.aborts)
    if len(repeats) != 1:
        raise CheckFailure(f"{len(repeats)} code-12 aborts for one bad record: {host.session.aborts}")
    check_each_once(board, numbers)
    await check_full_credit(board)
    await board.finish()
