# Trace capture against the ASIC-view engine

import sys
from pathlib import Path

import cocotb
from cocotb.triggers import ClockCycles, Timer

from board import Board
from host import CheckFailure
from model import ROOT, case_blocks
from test_top import basic_blocks
from test_trace_events import LANE_CODES, starve_lane
from trace_host import TraceHost

sys.path.insert(0, str(ROOT / "tb" / "lineup"))
import lineup  # noqa: E402


async def capture(trace):
    """Every record of the stopped capture, once its SDRAM write is acknowledged, as tuples"""
    issued = await trace.wait_written(limit_us=200)
    trace.log.info("test: %d trace records written, offloading them", issued)
    records = [(record.timestamp, record.source, record.code, record.data)
               for record in await trace.offload(0, issued)]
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
    trace = TraceHost(board)
    await trace.configure()
    await trace.arm()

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

    # A lane starved of input long enough for the engine's wait event
    await starve_lane(board)

    # Stop the record once the engine has gone quiet
    await Timer(20, "us")
    dut.u_recorder.enable.value = 0
    await ClockCycles(dut.u_top.clk_core, 4)
    record_path = Path.cwd() / "engine_record.txt"
    await trace.stop()
    records = await capture(trace)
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
    engine_sources = {lineup.engine_source(record_path)} | set(lineup.lane_sources())
    engine_records = [record for record in records if record[1] in engine_sources]
    dut._log.info("test: %d trace records, %d of them from engine sources %s, %d replayed events",
                  len(records), len(engine_records), sorted(engine_sources), len(events))
    for source in sorted(engine_sources):
        dut._log.info("test: source %d: %d events", source, sum(1 for event in events if event[2] == source))
    problems += compare_logged(dut._log, "capture", *lineup.compare(events, records, engine_sources, last_cycle))

    # Every lane code and the engine's input wait must be among the events
    lane_codes = {event[3] for event in events if event[2] in lineup.lane_sources()}
    engine_codes = {event[3] for event in events if event[2] == lineup.engine_source(record_path)}
    dut._log.info("test: lane codes %s, engine codes %s", sorted(lane_codes), sorted(engine_codes))
    absent = [f"lane code {code}" for code in LANE_CODES if code not in lane_codes]
    if 3 not in engine_codes:
        absent.append("engine code 3 (input wait)")
    if absent:
        problems.append("no replayed event of " + ", ".join(absent))

    # Each planted fault must fail the test
    dut._log.info("test: planted faults")
    caught = {}
    for line in delayed["lines"][-2:]:
        dut._log.info("test: inputs one cycle late: %s", line)
    late_problems = compare_logged(dut._log, "inputs one cycle late",
                                   *lineup.compare(delayed["events"], records, engine_sources, last_cycle))
    caught["inputs one cycle late"] = not delayed["passed"] or bool(late_problems)
    middle = engine_records[len(engine_records) // 2] if engine_records else None
    dropped = [record for record in records if record != middle]
    caught["one engine record dropped"] = bool(compare_logged(dut._log, "one engine record dropped",
                                                              *lineup.compare(events, dropped, engine_sources,
                                                                              last_cycle)))
    shifted = [(record[0] + 1,) + record[1:] for record in records]
    caught["every timestamp one later"] = bool(compare_logged(dut._log, "every timestamp one later",
                                                              *lineup.compare(events, shifted, engine_sources,
                                                                              last_cycle + 1)))
    for name, seen in caught.items():
        dut._log.info("test: planted fault %s: %s", name, "caught" if seen else "MISSED")
    if not all(caught.values()):
        problems.append("planted faults missed: " + ", ".join(name for name, seen in caught.items() if not seen))

    dut._log.info("test: %d cycles replayed after the core reset release, %d engine events compared",
                  numbers["cycles after release"], len(events))
    if problems:
        raise CheckFailure(f"{len(problems)} problems, the first: {problems[0]}")
