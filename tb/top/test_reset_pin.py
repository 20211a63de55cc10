# Reset pin in mid-run

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from board import RX_LAST_BLOCK, Board
from host import HOST_MAC, CheckFailure, HostSession, fr
from model import case_blocks

LIMIT_MS = 12

# Ring pointers that every reset of ref clears, with their registers
RING_POINTERS = [
    (0x1010, "engine IN_READ"), (0x1014, "engine IN_FREE"), (0x1018, "engine OUT_RESERVE"),
    (0x101C, "engine OUT_DONE"), (0x502C, "MAC IN_WRITE"), (0x5030, "MAC IN_COMMIT"),
    (0x4020, "MAC OUT_FREE"), (0x4028, "MAC OUT_DONE"),
]

# Press lengths, within 1 to 30 us
PRESSES_US = [1.0, 13.0, 30.0]


def stream_blocks():
    """Four blocks of 500 to 3,500 bytes"""
    return [case_blocks("ci_mix_4k.bin", count=1, length=3500)[0],
            case_blocks("ci_repeat_2k.bin")[0][:500],
            case_blocks("edge_codes.bin", count=1, length=2600)[0],
            case_blocks("ci_records_1k.bin")[0]]


async def check_ring_start(board, label, since_ns):
    """Problems with the rings and the credit after a reset of ref"""
    problems = []
    for address, name in RING_POINTERS:
        value = await board.read_ok(address)
        board.log.info("test: %s reads 0x%05X %s", name, value, label)
        if value != 0:
            problems.append(f"{name} reads 0x{value:05X} {label}")
    last = await board.read_ok(RX_LAST_BLOCK)
    if last != 0xFFFF_FFFF:
        problems.append(f"last committed block 0x{last:08X} {label}")

    # The first credit of the stream is the whole ring
    header = await board.host.wait_frame(fr.TYPE_CREDIT, 1300, after_ns=since_ns)
    board.log.info("test: first credit frame %s grants %d units, stream %d, last block 0x%08X", label,
                   header.length, header.stream, header.block)
    if header.length != fr.RING_UNITS:
        problems.append(f"first credit {header.length} units {label}, the ring is {fr.RING_UNITS}")
    return problems


async def press_reset(board, length_us):
    """Hold the reset pin low, start a new host session at the release, and
    wait until the domains and the SDRAM run again"""
    dut = board.dut
    dut.reset_n.value = 0
    board.sdram_model().forget.value = 1
    board.log.info("test: reset pin low at %.1f us for %.1f us", get_sim_time("us"), length_us)
    await Timer(round(length_us * 1000), "ns")
    dut.reset_n.value = 1
    released = get_sim_time("ns")

    # Start the session while the board still sends nothing. The SDRAM runs
    # without its power-up wait after a short press, so the first credit
    # frame can come before the registers answer again, and a session begun
    # later would wait for the next credit frame, up to 1 ms.
    board.host.session = HostSession(HOST_MAC)
    await board.wait_registers()
    await board.wait_domains(limit_us=1500)
    await board.wait_memory(limit_us=400)
    board.log.info("test: domains and SDRAM running %.1f us after the release",
                   (get_sim_time("ns") - released) / 1000)
    return released


# Every ring pointer and the credit start again after the reset pin
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def reset_pin_ring_pointers(dut):
    board = await Board(dut).start()
    host = board.host
    problems = await check_ring_start(board, "after power-up", 0)

    for press, length_us in enumerate(PRESSES_US):
        if problems:
            break

        # One stream compressed and acknowledged
        host.submit_all(stream_blocks())
        await board.wait_done(limit_us=1000)
        await Timer(20, "us")
        in_free, out_done = await board.read_ok(0x1014), await board.read_ok(0x101C)
        board.log.info("test: before press %d, engine IN_FREE 0x%05X, OUT_DONE 0x%05X", press + 1, in_free,
                       out_done)

        # Specification, "Clocks and resets": ref resets only by power-up or
        # the reset pin, and every other domain resets with it
        released = await press_reset(board, length_us)
        problems = await check_ring_start(board, f"after a press of {length_us:.0f} us", released)
    for problem in problems:
        board.log.error("test: %s", problem)
    if problems:
        raise CheckFailure(f"{len(problems)} problems, first: {problems[0]}")

    # A last stream against the credit
    host.submit_all(stream_blocks())
    await board.wait_done(limit_us=1000)
    await board.finish()
