# Planted fault and resets for the held-data crossing checks

import cocotb
from cocotb.triggers import RisingEdge, Timer
from cocotb.utils import get_sim_time

from board import Board
from host import CheckFailure
from test_top import basic_blocks

LIMIT_MS = 2
TX_RESETS = 24
LATE_WORDS = 3
TRACE_TIME_LOW = 0x202C


# A request word that changes in flight must be flagged by its crossing check
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def held_data_planted(dut):
    board = await Board(dut).start(link=False)
    crossing = dut.u_top.u_usb.u_host.g_target[1].u_crossing
    before = int(dut.held_data_errors.value)
    taken = int(dut.held_data_taken.value)
    transfer_before = int(dut.held_transfer_errors.value)

    # Start a read of the trace target and flip a word bit while it is held
    read = cocotb.start_soon(board.read(TRACE_TIME_LOW))
    for _ in range(2000):
        await RisingEdge(dut.usb_clk)
        if int(crossing.src_tag.value) != int(crossing.dst_tag.value):
            break
    else:
        raise CheckFailure("no trace register request was seen in flight")
    word = int(crossing.src_request.value)
    crossing.src_request.value = word ^ 1
    board.log.info("test: flipped bit 0 of the request word 0x%X while it was held", word)
    await read

    errors = int(dut.held_data_errors.value) - before
    if errors < 1:
        raise CheckFailure("the planted change of a held request word was not flagged")
    board.log.info("test: the planted change was flagged %d time(s), %d words taken before it",
                   errors, taken)

    # The destination copied the changed word, so the transfer check flags it too
    changed = int(dut.held_transfer_errors.value) - transfer_before
    if changed < 1:
        raise CheckFailure("the changed request word was taken without a transfer error")
    board.log.info("test: the transfer check flagged the changed word %d time(s)", changed)

    # Clear the planted counts so that the rest of the board checks apply
    dut.held_data_errors.value = before
    dut.held_transfer_errors.value = transfer_before
    await RisingEdge(dut.usb_clk)
    await board.finish()


# Reset tx again and again while transmit reports cross to rx. A reset that
# lands just before rx takes a report lets rx take it in the cycles before rx
# follows into reset, and the word that rx copies must be the one tx issued.
@cocotb.test(timeout_time=6, timeout_unit="ms")
async def held_transfer_tx_resets(dut):
    board = await Board(dut).start()
    host = board.host
    host.submit_all(basic_blocks() + basic_blocks())
    await board.wait_checked(4, limit_us=1500)

    # Reset tx at uneven gaps and count the reports taken after tx went down
    late = 0
    for reset in range(TX_RESETS):
        before = int(dut.held_transfer_late.value)
        await board.reset_domain("tx")
        await board.wait_domains(limit_us=100)
        late += int(dut.held_transfer_late.value) - before
        board.log.info("test: tx reset %d of %d done at %.1f us, %d words taken after their side went down so far",
                       reset + 1, TX_RESETS, get_sim_time("us"), late)
        await Timer(10 + 7 * reset % 13, "us")
    if late < LATE_WORDS:
        raise CheckFailure(f"not reached: {late} words taken after their side went down, "
                           f"{LATE_WORDS} needed")

    await board.wait_done(limit_us=6000)
    await board.finish()
