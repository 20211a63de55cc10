# Sequenced trigger at the top level

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

import trace_host as th
from board import STATUS_OK, Board
from host import CheckFailure, fr
from model import case_blocks
from test_trace import traffic_blocks

LIMIT_MS = 20
FULL_MASK = 0xFFFFFF
EVENT_MASK = 0xFF0000

# Longest wait of an event in the front-end queues, in core cycles
QUEUE_WAIT = 64

# A block of three input frames, whose frames make the stage-A events
MARKED_LENGTH = 4000


def event(source, code, data=0):
    return source << 20 | code << 16 | data


def matches(record, value, mask):
    return record.source != th.SOURCE_FILL and (record.event ^ value) & mask == 0


# Cycles after the completing A event in which a B is judged by its stamp
COMPARE_CYCLES = 63


def issue_cycles(records):
    """Issue cycle of every record of a capture with FILL set.

    Such a capture issues one record every four core cycles, and a fill
    record is stamped with its issue cycle, so each fill record fixes the
    issue cycle of every other. A held slot breaks the spacing and raises.
    """
    fills = [record for record in records if record.source == th.SOURCE_FILL]
    if not fills:
        raise CheckFailure("no fill record to take the issue cycles from")
    base = fills[0].timestamp - 4 * fills[0].index
    for record in fills:
        if record.timestamp != base + 4 * record.index:
            raise CheckFailure(f"{record} is not 4 cycles a record after fill record {fills[0]}, so a slot was "
                               "held and the issue cycles are not known")
    return {record.index: base + 4 * record.index for record in records}


def sequence_model(records, a_value, a_mask, count_a, b_value, b_mask, window, issue=None):
    """(trigger index, index of the last event that completed stage A) that the sequence rules give.

    Records are taken in index order, which is their issue order. The window
    counts issue cycles. With issue, the issue cycle of each record, the
    window runs out in the cycle WINDOW after the completing A event, and a
    B issued in that cycle or later is judged as a stage-A event. In the 63
    cycles after A a B fires only if bit 7 of the low eight bits of its stamp
    less A's is clear. Without issue cycles a trigger whose timestamp lies
    within QUEUE_WAIT cycles of the window's end cannot be judged and raises.
    """
    count = 0
    completed = None
    last_completed = None
    for record in records:
        if completed is not None and issue is not None:
            elapsed = issue[record.index] - issue[completed.index]
            if window and elapsed >= window:
                count, completed = 0, None
            elif matches(record, b_value, b_mask):
                stamped_after = (record.timestamp - completed.timestamp) & 0x80 == 0
                if elapsed > COMPARE_CYCLES or stamped_after:
                    return record.index, completed.index
        elif completed is not None:
            elapsed = record.timestamp - completed.timestamp
            if window and elapsed >= window + QUEUE_WAIT:
                count, completed = 0, None
            elif matches(record, b_value, b_mask) and record.timestamp >= completed.timestamp:
                if window and elapsed > window - QUEUE_WAIT:
                    raise CheckFailure(f"{record} lies {elapsed} cycles after the A event, too near the "
                                       f"window of {window} to judge")
                return record.index, completed.index
        if completed is None and matches(record, a_value, a_mask):
            count += 1
            if count == (count_a or 256):
                completed = last_completed = record
    return None, last_completed.index if last_completed is not None else None


async def check_refused_while_armed(trace, board):
    """Every sequence register refuses a write while armed and keeps its value"""
    for address in (th.SEQUENCE, th.SEQ_VALUE, th.SEQ_MASK, th.SEQ_COUNT, th.SEQ_WINDOW):
        before = await trace.read(address)
        status = await board.write(address, before ^ 1)
        after = await trace.read(address)
        if status == STATUS_OK or after != before:
            raise CheckFailure(f"write of 0x{address:04X} while armed answered {status}, "
                               f"value 0x{before:X} became 0x{after:X}")


async def send_marked(board, trace, setting):
    """Arm a capture in mid-traffic around one marked block and wait until its output is back.

    setting(number) configures and arms the capture for the marked block's
    number before any of its frames is sent.
    """
    host = board.host
    traffic = traffic_blocks()
    marked = case_blocks("edge_codes.bin", count=1, length=MARKED_LENGTH)[0]
    if len(fr.block_frames(len(marked))) != 3:
        raise CheckFailure("the marked block does not take three frames")
    checked = len(host.checked)
    host.submit_all(traffic[:6])
    await board.wait_checked(checked + 2, limit_us=1500)
    host.hold(True)
    number = host.submit(marked)
    host.submit_all(traffic[6:12])
    await setting(number)
    host.hold(False)
    await host.wait_frame(fr.TYPE_OUTPUT, 3000, match=lambda header: header.block == number)
    await board.wait_done(limit_us=4000)
    return number


async def offload_all(trace):
    issued = await trace.wait_written(limit_us=500)
    return await trace.offload(0, issued)


def check_counts(counters, trigger, pre, post):
    start = trigger - min(pre, trigger)
    if counters["trigger_index"] != trigger or counters["start_index"] != start:
        raise CheckFailure(f"TRIGGER_INDEX {counters['trigger_index']} and START_INDEX {counters['start_index']}, "
                           f"the rules give {trigger} and {start}")
    if counters["issued"] != trigger + post + 1:
        raise CheckFailure(f"ISSUED {counters['issued']} with the trigger at {trigger} and POST_COUNT {post}")


# Stage A on the marked block's input frames, stage B on its output, with and without enough window
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def trace_sequence(dut):
    board = await Board(dut).start()
    trace = th.TraceHost(board)
    pre, post = 40, 60
    count_a = 2

    async def run(sequence, count, window):
        values = {}

        async def setting(number):
            values["a"] = event(th.SOURCE_MAC, 5, number & 0xFFFF)
            values["b"] = event(th.SOURCE_MAC, 8, number & 0xFFFF)
            await trace.stop()
            await trace.configure(value=values["b"], mask=FULL_MASK, pre=pre, post=post)
            await trace.configure_sequence(sequence, value=values["a"], mask=FULL_MASK, count=count, window=window)
            await trace.arm()
            if sequence:
                await check_refused_while_armed(trace, board)

        await send_marked(board, trace, setting)
        await Timer(20, "us")
        state = await trace.status()
        if state["triggered"]:
            await trace.wait_done(limit_us=500)
            state = await trace.status()
        else:
            await trace.stop()
        counters = await trace.counters()
        records = await offload_all(trace)
        if sequence:
            trigger, completed = sequence_model(records, values["a"], FULL_MASK, count, values["b"], FULL_MASK,
                                                window)
        else:
            hits = [record.index for record in records if matches(record, values["b"], FULL_MASK)]
            trigger, completed = (hits[0] if hits else None), None
        board.log.info("test: SEQUENCE %d, COUNT_A %d, WINDOW %d: stage A completed by record %s, the rules give "
                       "trigger %s, CONTROL %s, %d records", sequence, count, window, completed, trigger, state,
                       len(records))
        return trigger, completed, state, counters, records

    # Enough window, so the trigger is the marked block's first output frame
    trigger, completed, state, counters, records = await run(True, count_a, 65535)
    if trigger is None or completed is None:
        raise CheckFailure("the rules give no trigger with a window of 65,535 cycles")
    if not state["triggered"] or state["stage"] != 1 or state["count"] != 0:
        raise CheckFailure(f"CONTROL {state} after the trigger, expected stage B with a count of 0")
    check_counts(counters, trigger, pre, post)
    board.log.info("test: trigger %s, stage A completed by %s", records[trigger], records[completed])

    # Too short a window, which runs out between the marked block's frames
    trigger, completed, state, counters, records = await run(True, count_a, 200)
    if trigger is not None:
        raise CheckFailure(f"the rules give trigger {records[trigger]} with a window of 200 cycles")
    if completed is None:
        raise CheckFailure("stage A never completed with a window of 200 cycles")
    if state["triggered"] or state["stage"] != 0 or state["count"] != 1:
        raise CheckFailure(f"CONTROL {state}, expected stage A with a count of 1 from the third frame")

    # The release 1.0 setting, with sequence registers that would never fire left loaded
    trigger, completed, state, counters, records = await run(False, 200, 4)
    if trigger is None or not state["triggered"]:
        raise CheckFailure(f"with SEQUENCE off no trigger: CONTROL {state}")
    check_counts(counters, trigger, pre, post)
    board.log.info("test: with SEQUENCE off the trigger is record %d, the first match", trigger)

    await board.wait_done(limit_us=3000)
    await board.finish()


# Stage A on the first frame of a block, stage B on its next frame, with windows around their distance
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def trace_sequence_window_end(dut):
    board = await Board(dut).start()
    host = board.host
    trace = th.TraceHost(board)
    pre, post = 16, 16
    marked = case_blocks("edge_codes.bin", count=1, length=MARKED_LENGTH)[0]

    async def run(window):
        host.hold(True)
        number = host.submit(marked)
        value = event(th.SOURCE_MAC, 5, number & 0xFFFF)
        await trace.stop()
        await trace.configure(value=value, mask=FULL_MASK, pre=pre, post=post, fill=True)
        await trace.configure_sequence(True, value=value, mask=FULL_MASK, count=1, window=window)
        overflow = await trace.read(th.OVERFLOW)
        await trace.arm()
        host.hold(False)
        await board.wait_done(limit_us=3000)
        await Timer(5, "us")
        state = await trace.status()
        if not state["triggered"]:
            await trace.stop()
        else:
            await trace.wait_done(limit_us=200)
        await trace.write(th.FILL, 0)
        records = await offload_all(trace)
        if await trace.read(th.OVERFLOW) != overflow:
            raise CheckFailure("a record slot was held in the capture, so its issue cycles are not known")
        issue = issue_cycles(records)
        trigger, completed = sequence_model(records, value, FULL_MASK, 1, value, FULL_MASK, window, issue)
        frames = [record for record in records if matches(record, value, FULL_MASK)]
        distances = [issue[b.index] - issue[a.index] for a, b in zip(frames, frames[1:])]
        board.log.info("test: WINDOW %d: frame records at issue distances %s, the rules give trigger %s, "
                       "CONTROL %s", window, distances, trigger, state)
        counters = await trace.counters()
        if trigger is None:
            if state["triggered"]:
                raise CheckFailure(f"WINDOW {window}: the capture triggered at record {counters['trigger_index']}, "
                                   f"the rules give none (frames {distances} cycles apart)")
        else:
            if not state["triggered"] or counters["trigger_index"] != trigger:
                raise CheckFailure(f"WINDOW {window}: CONTROL {state}, TRIGGER_INDEX {counters['trigger_index']}, "
                                   f"the rules give record {trigger} (frames {distances} cycles apart)")
            check_counts(counters, trigger, pre, post)
        return distances

    # Learn the distance of the frames with no window, then judge windows around it
    distances = await run(0)
    if not distances:
        raise CheckFailure(f"the marked block gave frame records {distances} cycles apart")
    gap = distances[0]
    near = 0
    for window in (gap, gap + 1, gap - 4, gap + 4):
        seen = await run(window)
        near += any(abs(distance - window) <= QUEUE_WAIT for distance in seen)
    if not near:
        raise CheckFailure("no capture had a stage-B event within 64 cycles of the window's end")
    await board.finish()
