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


def sequence_model(records, a_value, a_mask, count_a, b_value, b_mask, window):
    """(trigger index, index of the last event that completed stage A) that the sequence rules give.

    Records are taken in index order, which is their issue order. The window
    counts issue cycles, which the records do not carry, so a trigger whose
    timestamp lies within QUEUE_WAIT cycles of the window's end cannot be
    judged and raises. The trigger must not be stamped before the event that
    completed stage A.
    """
    count = 0
    completed = None
    last_completed = None
    for record in records:
        if completed is not None:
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
