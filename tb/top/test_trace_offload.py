# Trace offload against the ring writer

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

import trace_host as th
from board import Board
from host import CheckFailure
from model import case_blocks
from test_trace import capture_fill, check_fill, traffic_blocks

LIMIT_MS = 20

# Records of the earlier capture that fill the ring under the new one
STALE_RECORDS = 4096
OFFLOAD_RECORDS = 512


def zero_word(record):
    return (record.timestamp, record.source, record.code, record.data) == (0, 0, 0, 0)


def written_prefix(records):
    """Number of leading records that are not zero words"""
    return next((position for position, record in enumerate(records) if zero_word(record)), len(records))


def check_clipped(records, reference, low, high, label):
    """Records below the clip equal the reference, and every word from the clip on is zero.

    The clip is the WRITTEN value that the bridge read for the command, which
    lies between the values read before and after it.
    """
    clip = written_prefix(records)
    if not low <= clip <= high:
        raise CheckFailure(f"{label}: {clip} records before the first zero word, WRITTEN read {low} before "
                           f"and {high} after the offload")
    later = [record for record in records[clip:] if not zero_word(record)]
    if later:
        raise CheckFailure(f"{label}: {later[0]} returned above the first zero word at {clip}")
    for record, expected in zip(records[:clip], reference):
        if record != expected:
            raise CheckFailure(f"{label}: {record} differs from the capture's {expected}")
    return clip


# Offloads beside an armed capture that follows an earlier one in the same ring
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def trace_offload_beside_capture(dut):
    board = await Board(dut).start()
    host = board.host
    trace = th.TraceHost(board)

    # An earlier capture leaves records in every position that the new one takes
    await capture_fill(trace, STALE_RECORDS)
    stale = await trace.offload(0, STALE_RECORDS)
    check_fill(stale)

    # New capture of events only, so bursts are often sent partly filled
    await trace.configure(mask=0, pre=0, post=th.POST_ALL)
    await trace.arm()
    host.submit_all(traffic_blocks()[:16])
    offloads = []
    while not host.session.idle() or len(offloads) < 4:
        low = await trace.read(th.WRITTEN)
        records = await trace.offload(0, OFFLOAD_RECORDS)
        high = await trace.read(th.WRITTEN)
        offloads.append((low, high, records))
        await Timer(15, "us")
        if get_sim_time("us") > LIMIT_MS * 1000 - 4000:
            raise CheckFailure(f"traffic not done after {len(offloads)} offloads")
    await trace.stop()
    issued = await trace.wait_written(limit_us=500)
    reference = await trace.offload(0, min(issued, OFFLOAD_RECORDS))
    if written_prefix(reference) != min(issued, OFFLOAD_RECORDS):
        raise CheckFailure(f"the stopped capture of {issued} records has a zero word at {written_prefix(reference)}")

    # Every offload returns a prefix of this capture and nothing of the earlier one
    clips = []
    for number, (low, high, records) in enumerate(offloads):
        clips.append(check_clipped(records, reference, low, min(high, OFFLOAD_RECORDS), f"offload {number}"))
    board.log.info("test: %d offloads beside the capture returned %s records, %d records at the end",
                   len(offloads), clips, issued)
    if not any(0 < clip < OFFLOAD_RECORDS and clip % 8 for clip in clips):
        board.log.info("test: no offload ended inside a burst")
    if len(set(clips)) < 2:
        raise CheckFailure(f"the offloads all returned {clips[0]} records, so none ran beside new records")
    await board.wait_done(limit_us=3000)
    await board.finish()


# A mem reset in mid-capture, then an offload
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def trace_offload_mem_reset(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {9}
    trace = th.TraceHost(board)
    state = await trace.status()
    board.log.info("test: CONTROL after power-up %s", state)
    if not state["broken"]:
        raise CheckFailure("BROKEN is clear after power-up, before any arm")

    # Capture every slot beside traffic, and reset mem in the middle of it
    await trace.configure(mask=0, pre=0, post=th.POST_ALL, fill=True)
    await trace.arm()
    state = await trace.status()
    if state["broken"]:
        raise CheckFailure("BROKEN still set after an arm with the SDRAM running")
    host.submit_all(traffic_blocks()[:8])
    await board.wait_checked(2, limit_us=1500)
    before = await trace.counters()
    await board.reset_domain("mem")
    await board.wait_domains(limit_us=200)
    await Timer(50, "us")
    await trace.stop()
    await trace.write(th.FILL, 0)
    await board.wait_done(limit_us=6000)

    # WRITTEN stays where the reset left it, and BROKEN shows the loss
    state = await trace.status()
    issued = await trace.read(th.ISSUED)
    written = await trace.read(th.WRITTEN)
    await Timer(20, "us")
    again = await trace.read(th.WRITTEN)
    board.log.info("test: after the mem reset CONTROL %s, ISSUED %d, WRITTEN %d (before the reset %d of %d)",
                   state, issued, written, before["written"], before["issued"])
    if not state["broken"]:
        raise CheckFailure("BROKEN is clear after a mem reset in mid-capture")
    if again != written or written >= issued or written < before["written"]:
        raise CheckFailure(f"WRITTEN {written} then {again} with ISSUED {issued}, "
                           f"{before['written']} before the reset")

    # Every record below WRITTEN is readable and in order, nothing above it is returned
    records = await trace.offload(0, issued)
    clip = written_prefix(records)
    if clip != written:
        raise CheckFailure(f"the offload returned {clip} records before a zero word, WRITTEN reads {written}")
    above = [record for record in records[written:] if not zero_word(record)]
    if above:
        raise CheckFailure(f"{len(above)} records above WRITTEN returned, the first {above[0]}")
    check_fill(records[:written])
    board.log.info("test: %d records offloaded, %d below WRITTEN with no fill gap, %d zero words above it",
                   len(records), written, len(records) - written)

    # A new arm clears BROKEN and captures again
    await capture_fill(trace, 256)
    state = await trace.status()
    if state["broken"]:
        raise CheckFailure(f"BROKEN still set after a new capture: {state}")
    check_fill(await trace.offload(0, 256))
    await board.finish()
