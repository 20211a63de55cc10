# Planted fault for the held-data crossing checks

import cocotb
from cocotb.triggers import RisingEdge

from board import Board
from host import CheckFailure

LIMIT_MS = 2
TRACE_TIME_LOW = 0x202C


# A request word that changes in flight must be flagged by its crossing check
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def held_data_planted(dut):
    board = await Board(dut).start(link=False)
    crossing = dut.u_top.u_usb.u_host.g_target[1].u_crossing
    before = int(dut.held_data_errors.value)
    taken = int(dut.held_data_taken.value)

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

    # Clear the planted count so that the rest of the board checks apply
    dut.held_data_errors.value = before
    await RisingEdge(dut.usb_clk)
    await board.finish()
