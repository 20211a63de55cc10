# Maintenance mode and knob writes that meet

import cocotb
from cocotb.triggers import ReadOnly, RisingEdge, Timer
from cocotb.utils import get_sim_time

import trace_host as th
from board import ENGINE_IN_READ, RX_LAST_BLOCK, RX_STREAM, SDRAM_STATUS, STATUS_OK, Board
from host import CheckFailure, fr
from knobs import (MAINTENANCE, RX_DELAY, RX_DELAY_RESET, SDRAM_PHASE, STATUS_ERROR, Knobs, bench_module,
                   drive_bench)
from model import case_blocks
from test_top import check_full_credit

LIMIT_MS = 20
TX_UNACKED_BLOCK = 0x402C
TX_OUT_FREE = 0x4020
TX_OUT_DONE = 0x4028
RX_ABORT = 0x5018
IN_COMMIT = 0x5030
ENGINE_IN_FREE = 0x1014
RING_MASK = (1 << 19) - 1

# Spool ports 0 to 5 go down in maintenance, port 6 (register access) stays up
SPOOL_PORTS = 0x3F << 8
ACCESS_PORT = 0x40 << 8

# A phase of the default board's window other than the reset phase
OTHER_PHASE = 2


async def short_test(board, label):
    bench = bench_module()
    result = await drive_bench(board, bench.run_groups(bench.short_groups(), 50e-6))
    board.log.info("test: short pattern test %s: %s", label, result.summary())
    if not result.passed:
        raise CheckFailure(f"short pattern test {label}: {result.summary()}")


async def wait_powered(knobs, limit_us=600):
    deadline = get_sim_time("us") + limit_us
    while True:
        fields = await knobs.maintenance()
        if not fields["powering"] and await knobs.board.read_ok(SDRAM_STATUS) & 1:
            return fields
        if get_sim_time("us") > deadline:
            raise CheckFailure(f"MAINTENANCE {fields} {limit_us} us after a knob write")
        await Timer(5, "us")


# Maintenance entered with committed blocks, unacknowledged slots and an unread capture
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def maintenance_drops_spool(dut):
    board = await Board(dut).start()
    knobs = Knobs(board)
    host = board.host
    trace = th.TraceHost(board)
    host.expected_aborts = {14}

    # A small capture that is done and never offloaded
    await trace.configure(mask=0, pre=0, post=200, fill=True)
    await trace.arm()
    await trace.wait_done(limit_us=300)
    await trace.write(th.FILL, 0)

    # Output slots that the host leaves unacknowledged
    host.ack_delay_ns = 10**9
    first = host.submit_all(case_blocks("ci_mix_4k.bin")[:3])
    await board.wait_checked(len(first), limit_us=1500)
    unacked = await board.read_ok(TX_UNACKED_BLOCK)
    out_free, out_done = await board.read_ok(TX_OUT_FREE), await board.read_ok(TX_OUT_DONE)
    if unacked != first[0] or out_free == out_done:
        raise CheckFailure(f"UNACKED_BLOCK {unacked}, out_free 0x{out_free:05X}, out_done 0x{out_done:05X} "
                           "before maintenance: no slot left unacknowledged")

    # Committed input blocks that the engine has not taken
    await board.hold_dispatch(True)
    second = host.submit_all(case_blocks("ci_text_100.bin") + case_blocks("ci_records_1k.bin") + case_blocks("ci_random_300.bin"))
    await board.wait_committed(second[-1], limit_us=1000)
    last = await board.read_ok(RX_LAST_BLOCK)
    stream = await board.read_ok(0x5010) & 0xFFFF
    board.log.info("test: %d slots unacknowledged from block %d, blocks %d to %d committed and held, stream %d",
                   len(first), unacked, second[0], second[-1], stream)

    # Enter
    host.hold(True)
    entered = get_sim_time("ns")
    state = await knobs.enter_maintenance()
    failures = []
    await Timer(20, "us")
    abort = await board.read_ok(RX_ABORT)
    if abort & 0xFF != 14:
        failures.append(f"ABORT reads 0x{abort:08X} in maintenance")
    control = await trace.status()
    if not control["broken"]:
        failures.append(f"trace CONTROL {control}: the unread capture is not marked broken")
    ports = await board.read_ok(SDRAM_STATUS)
    if ports & SPOOL_PORTS or not ports & ACCESS_PORT:
        failures.append(f"SDRAM STATUS 0x{ports:08X}: spool ports not held or the access port down")
    if not state["held"]:
        failures.append(f"MAINTENANCE {state}")
    in_commit = await board.read_ok(IN_COMMIT)
    board.log.info("test: in maintenance, CONTROL %s, SDRAM STATUS 0x%08X, IN_COMMIT 0x%05X", control, ports,
                   in_commit)

    # A scan step: move the phase, check the memory, and back
    for phase in (OTHER_PHASE, 0):
        before = board.sdram_restarts()
        await knobs.set_sdram_phase(phase, 0)
        await wait_powered(knobs)
        after = board.sdram_restarts()
        board.log.info("test: phase %d reached, power-up %.1f us", phase,
                       (after["first_command_ns"] - after["power_start_ns"]) / 1000)
        await short_test(board, f"at phase {phase} in maintenance")
        if after == before:
            failures.append(f"the SDRAM model saw no restart for phase {phase}")
    if (await board.read_ok(SDRAM_STATUS)) & SPOOL_PORTS:
        failures.append("a spool port came up during maintenance")

    # Leave, and every block comes out at last
    powered = await knobs.leave_maintenance()
    if not powered:
        failures.append("MAINTENANCE bit 1 never read 1 while leaving")
    ports = await board.read_ok(SDRAM_STATUS)
    if ports & (SPOOL_PORTS | ACCESS_PORT) != SPOOL_PORTS | ACCESS_PORT:
        failures.append(f"SDRAM STATUS 0x{ports:08X} after leaving")
    control = await trace.status()
    if not control["broken"]:
        failures.append(f"trace CONTROL {control} after leaving: the dropped capture no longer reads broken")

    # One status frame, code 14, naming the last committed block
    try:
        await host.wait_frame(fr.TYPE_STATUS, 400, after_ns=entered)
    except CheckFailure as error:
        failures.append(str(error))
    statuses = [h for when, h, _ in host.received if h is not None and h.type == fr.TYPE_STATUS and when > entered]
    board.log.info("test: status frames since the entry: %s", statuses)
    if [(h.code, h.stream, h.block) for h in statuses[:1]] != [(14, (stream + 1) & 0xFFFF, last)] \
            or any(h.code != 14 for h in statuses):
        failures.append(f"status frames since the entry {[(h.code, h.stream, h.block) for h in statuses]}, "
                        f"expected one with code 14, stream {stream + 1}, block {last}")
    for failure in failures:
        board.log.error("test: %s", failure)
    host.ack_delay_ns = 0
    await board.hold_dispatch(False)
    host.hold(False)
    host.submit_all(case_blocks("ci_records_1k.bin"))
    await board.wait_done(limit_us=4000)
    await check_full_credit(board)
    if failures:
        raise CheckFailure("; ".join(failures))
    await board.finish()


async def watch_engine_reads(board, overreads):
    """Note every input ring read that the engine issues at or beyond in_commit"""
    top = board.dut.u_top
    try:
        clock, engine = top.clk_core, top.u_engine
        valid, ready, address, commit = engine.in_req_valid, engine.in_req_ready, engine.in_req_addr, engine.in_commit
    except AttributeError:
        raise CheckFailure("the engine's input read port is not visible in this build")
    while True:
        await RisingEdge(clock)
        await ReadOnly()
        if str(valid.value) != "1" or str(ready.value) != "1":
            continue
        unit = int(address.value) & RING_MASK
        ahead = (unit - int(commit.value)) & RING_MASK
        if ahead < 1 << 17:
            overreads.append((get_sim_time("ns"), unit, int(commit.value)))


# Maintenance entered while the engine has blocks dispatched beyond in_free
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def maintenance_blocks_in_flight(dut):
    board = await Board(dut).start()
    knobs = Knobs(board)
    host = board.host
    host.expected_aborts = {14}
    overreads = []
    cocotb.start_soon(watch_engine_reads(board, overreads))

    # Twelve blocks back to back, held after 100 us
    blocks = case_blocks("edge_codes.bin", count=6, length=3000) + case_blocks("ci_mix_4k.bin") + \
        case_blocks("ci_repeat_2k.bin") + case_blocks("ci_records_1k.bin") + case_blocks("ci_text_100.bin")
    numbers = host.submit_all(blocks)
    await Timer(100, "us")
    host.hold(True)
    await Timer(5, "us")
    last = await board.read_ok(RX_LAST_BLOCK)
    stream = await board.read_ok(RX_STREAM) & 0xFFFF
    in_read, in_free = await board.read_ok(ENGINE_IN_READ), await board.read_ok(ENGINE_IN_FREE)
    board.log.info("test: %d blocks from %d sent, last committed %d, stream %d, engine IN_READ 0x%05X, "
                   "IN_FREE 0x%05X", len(numbers), numbers[0], last, stream, in_read, in_free)
    if in_read == in_free:
        raise CheckFailure("the engine had no block dispatched beyond in_free before the entry")

    # Enter and leave
    entered = get_sim_time("ns")
    await knobs.enter_maintenance()
    await Timer(30, "us")
    await knobs.leave_maintenance()
    host.hold(False)

    # Knob specification, "Requests that meet": the stream aborts with code 14
    # and the status frame names the last committed block
    failures = []
    await host.wait_frame(fr.TYPE_STATUS, 400, after_ns=entered)
    await Timer(20, "us")

    def statuses():
        return [(h.code, h.stream, h.block) for when, h, _ in host.received
                if h is not None and h.type == fr.TYPE_STATUS and when > entered]

    board.log.info("test: status frames since the entry %s", statuses())
    if statuses() != [(14, (stream + 1) & 0xFFFF, last)]:
        failures.append(f"status frames since the entry {statuses()}, expected one with code 14, "
                        f"stream {stream + 1}, block {last}")
    for when, unit, commit in overreads[:4]:
        failures.append(f"the engine read unit 0x{unit:05X} at {when / 1000:.3f} us with in_commit 0x{commit:05X}")
    for failure in failures:
        board.log.error("test: %s", failure)
    if failures:
        raise CheckFailure(f"{len(failures)} problems, first: {failures[0]}")

    # Every block whose output had not arrived comes back
    await board.wait_done(limit_us=1500)
    board.log.info("test: %d blocks sent again, status frames %s", host.session.counters["resubmitted"], statuses())
    if len(statuses()) != 1 or overreads:
        raise CheckFailure(f"status frames {statuses()}, {len(overreads)} reads at or beyond in_commit")
    await check_full_credit(board)
    await board.finish()


# SDRAM_PHASE outside maintenance is refused and changes nothing
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def phase_write_outside_maintenance(dut):
    board = await Board(dut).start()
    knobs = Knobs(board)
    host = board.host
    before = await board.read_ok(SDRAM_PHASE)
    restarts = board.sdram_restarts()
    host.submit_all(case_blocks("ci_mix_4k.bin"))
    for value in (OTHER_PHASE, 1 << 8, 0x11F, 0):
        status = await board.write(SDRAM_PHASE, value)
        after = await board.read_ok(SDRAM_PHASE)
        board.log.info("test: SDRAM_PHASE write 0x%03X outside maintenance: status %s, reads 0x%08X",
                       value, status, after)
        if status != STATUS_ERROR or after != before:
            raise CheckFailure(f"SDRAM_PHASE write 0x{value:03X} outside maintenance answered {status}, "
                               f"register 0x{before:08X} became 0x{after:08X}")
    state = await knobs.maintenance()
    if state["on"] or state["held"] or state["powering"]:
        raise CheckFailure(f"MAINTENANCE {state} after the refused writes")
    await board.wait_done(limit_us=2000)
    if board.sdram_restarts()["outages"] != restarts["outages"] or not await board.read_ok(SDRAM_STATUS) & 1:
        raise CheckFailure("the SDRAM controller restarted after a refused write")
    await board.finish()


# Knob writes that meet a step in progress
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def knob_write_while_stepping(dut):
    board = await Board(dut).start()
    knobs = Knobs(board)
    host = board.host
    host.expected_aborts = {14}
    failures = []

    # RX_DELAY turned round on its way to 100
    await knobs.set_rx_delay(100, wait=False)
    while True:
        fields = await knobs.rx_delay()
        if fields["reached"] >= 70:
            break
        await Timer(200, "ns")
    at_write = fields["reached"]
    await board.write(RX_DELAY, 60)
    fields = await knobs.rx_delay()
    board.log.info("test: RX_DELAY rewritten to 60 at %s", fields)
    if fields["target"] != 60 or not fields["stepping"]:
        failures.append(f"RX_DELAY {fields} right after the write of 60 while stepping")
    seen = [fields["reached"]]
    while True:
        fields = await knobs.rx_delay()
        seen.append(fields["reached"])
        if not fields["stepping"]:
            break
        await Timer(200, "ns")
    board.log.info("test: RX_DELAY read %d before the write of 60, then at most %d, settled at %s", at_write,
                   max(seen), fields)
    # The step in progress and one read of lag may add two taps
    if max(seen) > at_write + 2 or fields["reached"] != 60 or fields["target"] != 60:
        failures.append(f"RX_DELAY {fields}, highest setting {max(seen)} after the write of 60 at {at_write}")
    if board.rx_taps() != 60:
        failures.append(f"the delay cells hold {board.rx_taps()} taps, RX_DELAY reads 60")
    await knobs.set_rx_delay(RX_DELAY_RESET)

    # SDRAM_PHASE rewritten while stepping, in maintenance
    await knobs.enter_maintenance()
    await knobs.write_sdram_phase(20, 0)
    while (await knobs.sdram_phase())["reached"] < 3:
        await Timer(500, "ns")
    await knobs.write_sdram_phase(8, 1)
    fields = await knobs.sdram_phase()
    board.log.info("test: SDRAM_PHASE rewritten to phase 8 edge 1 at %s", fields)
    if fields["target"] != 8 or not fields["stepping"]:
        failures.append(f"SDRAM_PHASE {fields} right after the write of phase 8 while stepping")
    await Timer(200, "ns")
    if (await knobs.sdram_phase())["edge"] != 1:
        failures.append("the capture edge in use did not follow the write within 4 ref cycles")
    fields = await knobs.set_sdram_phase(8, 1, limit_us=100)
    await wait_powered(knobs)
    board.log.info("test: SDRAM_PHASE settled at %s", fields)

    # Leave while the phase still steps back to 0
    await knobs.write_sdram_phase(0, 0)
    if await board.write(MAINTENANCE, 0) != STATUS_OK:
        failures.append("MAINTENANCE write of 0 refused while the phase steps")
    state = await knobs.maintenance()
    fields = await knobs.sdram_phase()
    board.log.info("test: left while stepping: MAINTENANCE %s, SDRAM_PHASE %s", state, fields)
    if state["on"]:
        failures.append(f"MAINTENANCE {state} right after the write of 0")
    if not fields["stepping"] or not state["held"]:
        failures.append(f"SDRAM_PHASE {fields}, MAINTENANCE {state}: the leave did not meet the steps")
    status = await board.write(SDRAM_PHASE, 4)
    if status != STATUS_ERROR:
        failures.append(f"SDRAM_PHASE write after the leave answered {status}")
    deadline = get_sim_time("us") + 100
    while (fields := await knobs.sdram_phase())["stepping"] or fields["reached"] != 0:
        if get_sim_time("us") > deadline:
            failures.append(f"SDRAM_PHASE {fields} 100 us after the leave")
            break
        await Timer(2, "us")
    deadline = get_sim_time("us") + 600
    while (await knobs.maintenance())["held"] or (await knobs.maintenance())["powering"]:
        if get_sim_time("us") > deadline:
            failures.append("the ports stayed held 600 us after the leave")
            break
        await Timer(5, "us")

    for failure in failures:
        board.log.error("test: %s", failure)
    host.submit_all(case_blocks("ci_mix_4k.bin"))
    await board.wait_done(limit_us=3000)
    await short_test(board, "after the leave")
    if failures:
        raise CheckFailure("; ".join(failures))
    await board.finish()
