# Trace capture against the ASIC-view engine

import sys
from pathlib import Path

import cocotb
from cocotb.triggers import ClockCycles, RisingEdge, Timer
from cocotb.utils import get_sim_time

from board import REPLY, STATUS_OK, Board
from host import CheckFailure
from model import ROOT, case_blocks
from test_top import basic_blocks

sys.path.insert(0, str(ROOT / "tb" / "lineup"))
import lineup  # noqa: E402

TRACE_ISSUED = 0x2014
TRACE_WRITTEN = 0x2020
OP_OFFLOAD = 0x03
OFFLOAD_TRAILER = 0x84
RING_FIRST_BURST = 0x10_0000


async def offload(board, count, limit_us=2000):
    """The first count records of the trace ring, read through the FIFO bridge"""
    port = board.registers
    bursts = (count + 7) // 8
    async with port.lock:
        port.tag = (port.tag + 1) & 0xFF
        command = OP_OFFLOAD << 24 | port.tag << 16 | bursts
        port.bridge.send([command, RING_FIRST_BURST])
        deadline = get_sim_time("us") + limit_us

        async def words(number):
            while len(port.bridge.from_fpga) < number:
                if get_sim_time("us") > deadline:
                    raise CheckFailure(f"offload of {bursts} bursts not answered within {limit_us} us")
                await RisingEdge(port.clk)
            return port.bridge.take(number)

        header, granted = await words(2)
        status = header >> 8 & 0xFF
        if header >> 24 != OP_OFFLOAD | REPLY or header >> 16 & 0xFF != port.tag or status != STATUS_OK:
            raise CheckFailure(f"offload reply 0x{header:08X} to command 0x{command:08X}")
        if granted != bursts:
            raise CheckFailure(f"offload granted {granted} of {bursts} bursts")
        data = await words(16 * granted)
        trailer, beats = await words(2)
        if trailer >> 24 != OFFLOAD_TRAILER or trailer >> 8 & 0xFF != STATUS_OK or beats != 8 * granted:
            raise CheckFailure(f"offload trailer 0x{trailer:08X} with {beats} beats of {8 * granted}")
    return [data[2 * index] | data[2 * index + 1] << 32 for index in range(count)]


async def capture(board, limit_us=200):
    """Every record issued so far, once its SDRAM write is acknowledged"""
    issued = await board.read_ok(TRACE_ISSUED)
    deadline = get_sim_time("us") + limit_us
    while (written := await board.read_ok(TRACE_WRITTEN)) < issued:
        if get_sim_time("us") > deadline:
            raise CheckFailure(f"trace WRITTEN {written} of {issued} records after {limit_us} us")
        await Timer(2, "us")
    board.log.info("test: %d trace records written, offloading them", issued)
    records = lineup.decode(await offload(board, issued))
    with open("trace_capture.txt", "w") as listing:
        for index, (timestamp, source, code, data) in enumerate(records):
            listing.write(f"{index} {timestamp} {source} {code} 0x{data:04X}\n")
    return records


def compare_logged(log, name, problems, offsets):
    log.info("test: %s: timestamp minus cycle %s", name,
             ", ".join(f"{offset:+d} in {count}" for offset, count in sorted(offsets.items())) or "none")
    for problem in problems:
        log.info("test: %s: %s", name, problem)
    return problems


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def trace_lines_up(dut):
    await Timer(1, "ns")
    dut.u_recorder.enable.value = 1
    board = await Board(dut).start()
    host = board.host
    await board.start_trace_capture()

    # All four lanes at once, then paced input, then tiny blocks whose events crowd
    await board.hold_dispatch(True)
    numbers = host.submit_all(basic_blocks())
    await board.wait_committed(numbers[-1], limit_us=1500)
    await board.hold_dispatch(False)
    await board.wait_done(limit_us=3000)
    host.frame_gap_ns = 3_000
    host.submit_all(case_blocks("ci_mix_4k.bin") + case_blocks("ci_text_100.bin"))
    await board.wait_done(limit_us=3000)
    host.frame_gap_ns = 0
    host.submit_all(case_blocks("edge_block_1.bin", count=8) + case_blocks("edge_block_2.bin", count=8))
    await board.wait_done(limit_us=3000)

    # Stop the record once the engine has gone quiet
    await Timer(20, "us")
    dut.u_recorder.enable.value = 0
    await ClockCycles(dut.u_top.clk_core, 4)
    record_path = Path.cwd() / "engine_record.txt"
    records = await capture(board)
    await board.finish()

    # Replay the engine inputs in the ASIC view
    try:
        inputs, outputs = lineup.check_columns(record_path)
        result = lineup.replay(record_path, Path.cwd() / "replay_events.txt")
        delayed = lineup.replay(record_path, Path.cwd() / "replay_events_delayed.txt", input_delay=1)
    except lineup.LineupError as error:
        raise CheckFailure(str(error))
    numbers = result["numbers"]
    dut._log.info("test: record of %d inputs and %d outputs of dfl_engine", inputs, outputs)
    for line in result["lines"]:
        dut._log.info("test: %s", line)
    last_cycle = numbers["cycles after release"] - 1
    problems = []
    if not result["passed"]:
        problems.append("the ASIC-view replay differs from the top-level engine")

    # Every engine event against its record
    events = result["events"]
    engine_sources = {event[2] for event in events}
    engine_records = [record for record in records if record[1] in engine_sources]
    dut._log.info("test: %d trace records, %d of them from engine sources %s, %d replayed events",
                  len(records), len(engine_records), sorted(engine_sources), len(events))
    problems += compare_logged(dut._log, "capture", *lineup.compare(events, records, last_cycle))

    # Each planted fault must fail the test
    dut._log.info("test: planted faults")
    caught = {}
    for line in delayed["lines"][-2:]:
        dut._log.info("test: inputs one cycle late: %s", line)
    late_problems = compare_logged(dut._log, "inputs one cycle late",
                                   *lineup.compare(delayed["events"], records, last_cycle))
    caught["inputs one cycle late"] = not delayed["passed"] or bool(late_problems)
    middle = engine_records[len(engine_records) // 2] if engine_records else None
    dropped = [record for record in records if record != middle]
    caught["one engine record dropped"] = bool(compare_logged(dut._log, "one engine record dropped",
                                                              *lineup.compare(events, dropped, last_cycle)))
    shifted = [(record[0] + 1,) + record[1:] for record in records]
    caught["every timestamp one later"] = bool(compare_logged(dut._log, "every timestamp one later",
                                                              *lineup.compare(events, shifted, last_cycle + 1)))
    for name, seen in caught.items():
        dut._log.info("test: planted fault %s: %s", name, "caught" if seen else "MISSED")
    if not all(caught.values()):
        problems.append("planted faults missed: " + ", ".join(name for name, seen in caught.items() if not seen))

    dut._log.info("test: %d cycles replayed after the core reset release, %d engine events compared",
                  numbers["cycles after release"], len(events))
    if problems:
        raise CheckFailure(f"{len(problems)} problems, the first: {problems[0]}")
