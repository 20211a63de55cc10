# Trace ring across laps

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

import trace_host as th
from board import Board
from host import CheckFailure
from model import ROOT, case_blocks
from test_trace import EventMonitor, check_fill, match_records, traffic_blocks

LIMIT_MS = 20
RING = th.RING_RECORDS
WRAPPED = 1 << 5
FULL_MASK = 0xFFFFFF
NEVER = 0xFFFFFF

# Records of the first lap that the capture writes, from position RING - LAP_RECORDS
LAP_RECORDS = 3000


def set_arm_index(board, index):
    """Start the next capture index records into the ring (simulation-only hook of the front end)"""
    try:
        board.dut.u_top.u_trace.u_front.arm_index.value = index
    except AttributeError:
        raise CheckFailure("the trace front end has no arm_index register to start a capture near the wrap")
    board.log.info("test: next capture starts at ring position %d", index)


async def wait_wrapped(trace, limit_us):
    deadline = get_sim_time("us") + limit_us
    while True:
        control = await trace.read(th.CONTROL)
        if control & WRAPPED:
            return control
        if get_sim_time("us") > deadline:
            issued = await trace.read(th.ISSUED)
            raise CheckFailure(f"CONTROL 0x{control:08X}, ISSUED {issued} {limit_us} us after the arm: no wrap")
        await Timer(5, "us")


async def offload_positions(trace, first, count):
    """Records of ring positions first to first + count - 1, across the end of the ring"""
    records = []
    while count > 0:
        part = min(count, RING - first)
        records += await trace.offload(first, part)
        first, count = (first + part) % RING, count - part
    return records


def is_zero(record):
    return (record.timestamp, record.source, record.code, record.data) == (0, 0, 0, 0)


def host_plan(registers):
    import sys
    sys.path.insert(0, str(ROOT / "host"))
    from dflhost import trace as host_trace
    state = host_trace.CaptureState(**registers)
    return host_trace, host_trace.plan_offload(state)


async def capture_registers(trace):
    return {"control": await trace.read(th.CONTROL), "pre_count": await trace.read(th.PRE_COUNT),
            "post_count": await trace.read(th.POST_COUNT), "issued": await trace.read(th.ISSUED),
            "trigger_index": await trace.read(th.TRIGGER_INDEX), "start_index": await trace.read(th.START_INDEX),
            "written": await trace.read(th.WRITTEN)}


# A trigger after the wrap, offloaded once done and checked record by record
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def trace_wrap_late_trigger(dut):
    board = await Board(dut).start()
    host = board.host
    trace = th.TraceHost(board)
    monitor = EventMonitor(dut).start()
    start = RING - LAP_RECORDS
    pre, post = 600, 200

    # Fill records at the full rate beside traffic, with a trigger that cannot match yet
    set_arm_index(board, start)
    await trace.configure(value=NEVER, mask=FULL_MASK, pre=pre, post=post, fill=True)
    dropped = await trace.read(th.DROPPED)
    armed_ns = get_sim_time("ns")
    await trace.arm()
    host.submit_all(traffic_blocks()[:6])
    control = await wait_wrapped(trace, limit_us=LAP_RECORDS / 10 + 200)
    issued = await trace.read(th.ISSUED)
    board.log.info("test: WRAPPED with ISSUED %d at %.1f us, CONTROL 0x%08X", issued, get_sim_time("us"), control)
    set_arm_index(board, 0)

    # Trigger on the output frame of a block sent after the wrap
    marked = host.submit(case_blocks("ci_text_100.bin", count=1)[0])
    await trace.write(th.TRIGGER_VALUE, th.SOURCE_MAC << 20 | 8 << 16 | marked & 0xFFFF)
    await trace.wait_done(limit_us=3000)
    registers = await capture_registers(trace)
    await trace.wait_written(limit_us=500)
    registers = await capture_registers(trace)
    issued, trigger, written = registers["issued"], registers["trigger_index"], registers["written"]
    board.log.info("test: done: %s", {name: hex(value) for name, value in registers.items()})
    failures = []
    if not registers["control"] & WRAPPED:
        failures.append(f"CONTROL 0x{registers['control']:08X} of the done capture does not read WRAPPED")
    if trigger >= issued or issued != trigger + post + 1:
        failures.append(f"TRIGGER_INDEX {trigger}, ISSUED {issued} with POST_COUNT {post}: the trigger is not "
                        "a position after the wrap")
    if written != issued:
        failures.append(f"WRITTEN {written} of ISSUED {issued}")

    # Every position that the capture wrote, oldest first across the end of the ring
    records = await offload_positions(trace, start, LAP_RECORDS + issued)
    zero = [record for record in records if is_zero(record)]
    if zero:
        failures.append(f"{len(zero)} zero words among the written positions, first {zero[0]}")
    records = [record for record in records if not is_zero(record)]
    check_fill(records)
    fills = [record for record in records if record.source == th.SOURCE_FILL]
    slots = [b.timestamp - a.timestamp for a, b in zip(fills, fills[1:])]
    if slots and min(slots) < 4:
        failures.append(f"fill records {min(slots)} cycles apart")
    hits = [record for record in records if record.event == th.SOURCE_MAC << 20 | 8 << 16 | marked & 0xFFFF]
    if not hits or hits[0].index != trigger:
        failures.append(f"first trigger match {hits[0] if hits else None}, TRIGGER_INDEX {trigger}")
    latency = {}
    missed = match_records(board.log, records, monitor, armed_ns, latency)
    board.log.info("test: %d records across the wrap match the events seen at the unit ports, %d events of "
                   "their span without a record", len(records), len(missed))
    dropped = await trace.read(th.DROPPED) - dropped
    if len(missed) > dropped:
        failures.append(f"{len(missed)} events of the capture's span have no record, DROPPED rose by {dropped}, "
                        f"first {missed[0]}")

    # The host tool's labels: only the PRE_COUNT records before the trigger are pre-trigger
    host_trace, plan = host_plan(registers)
    order = {record.index: number for number, record in enumerate(records)}
    trigger_number = order.get(trigger)
    mislabelled = 0
    for distance in range(plan.count):
        position = plan.position(distance)
        number = order.get(position)
        label = plan.label(distance)
        if number is None or trigger_number is None:
            continue
        truth = (host_trace.PRE if number < trigger_number else host_trace.TRIGGER if number == trigger_number
                 else host_trace.POST)
        if label != truth:
            mislabelled += 1
    board.log.info("test: host tool plan: %d records back from WRITTEN, oldest at position %d, %s, notes %s",
                   plan.count, plan.first_position, plan.counts(), plan.notes)
    if mislabelled:
        failures.append(f"the host tool labels {mislabelled} records wrongly")
    if plan.counts().get(host_trace.PRE, 0) != pre:
        failures.append(f"the host tool finds {plan.counts()} records, PRE_COUNT {pre}")

    for failure in failures:
        board.log.error("test: %s", failure)
    await trace.write(th.FILL, 0)
    await board.wait_done(limit_us=3000)
    if failures:
        raise CheckFailure("; ".join(failures))
    await board.finish()


# A wrapped capture offloaded while armed and starved by line-rate traffic, then once stopped
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def trace_wrap_offload_armed(dut):
    board = await Board(dut).start()
    host = board.host
    trace = th.TraceHost(board)
    start = RING - LAP_RECORDS
    failures = []

    set_arm_index(board, start)
    await trace.configure(value=NEVER, mask=FULL_MASK, pre=0, post=th.POST_ALL, fill=True)
    await trace.arm()
    host.submit_all(traffic_blocks() * 3)
    await board.wait_checked(2, limit_us=1500)
    await wait_wrapped(trace, limit_us=LAP_RECORDS / 10 + 200)
    set_arm_index(board, 0)

    # Offload the whole ring span of the capture while it runs on
    low = await trace.read(th.WRITTEN)
    began = get_sim_time("us")
    current = await trace.offload(0, 1024)
    earlier = await offload_positions(trace, start, 256)
    high = await trace.read(th.WRITTEN)
    board.log.info("test: armed offload of 1,280 records took %.1f us beside the traffic, WRITTEN %d before, "
                   "%d after, %d blocks outstanding", get_sim_time("us") - began, low, high, host.pending())
    if host.session.idle():
        failures.append("the traffic ended before the armed offload did")
    stale = [record for record in earlier if not is_zero(record)]
    if stale:
        failures.append(f"the earlier lap of an armed capture returned {len(stale)} records, first {stale[0]}")
    clip = next((n for n, record in enumerate(current) if is_zero(record)), len(current))
    if not min(low, 1024) <= clip <= min(high, 1024):
        failures.append(f"the current lap returned {clip} records before the first zero word, WRITTEN read "
                        f"{low} and {high}")
    later = [record for record in current[clip:] if not is_zero(record)]
    if later:
        failures.append(f"{later[0]} returned above the first zero word at {clip}")

    # Stopped, the whole lap comes back and the armed offload was a prefix of it
    await trace.stop()
    await trace.wait_written(limit_us=500)
    control = await trace.read(th.CONTROL)
    issued = await trace.read(th.ISSUED)
    if not control & WRAPPED:
        failures.append(f"CONTROL 0x{control:08X} of the stopped capture does not read WRAPPED")
    whole = await offload_positions(trace, start, LAP_RECORDS + min(issued, 1024))
    if any(is_zero(record) for record in whole):
        failures.append("the stopped capture returned zero words among its written positions")
    check_fill(whole)
    by_position = {record.index: record for record in whole}
    differ = [record for record in current[:clip] if by_position.get(record.index) != record]
    if differ:
        failures.append(f"{len(differ)} records of the armed offload differ from the stopped one, first {differ[0]}")
    board.log.info("test: stopped capture: ISSUED %d, %d records from position %d checked, armed prefix of %d "
                   "equal", issued, len(whole), start, clip)

    for failure in failures:
        board.log.error("test: %s", failure)
    await trace.write(th.FILL, 0)
    await board.wait_done(limit_us=6000)
    if failures:
        raise CheckFailure("; ".join(failures))
    await board.finish()
