"""MAC unit tests"""

import random

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from env import Bench, fr

RX_BASE = 0x5000
TX_BASE = 0x4000


def blocks(sizes, seed=7):
    rng = random.Random(seed)
    out = []
    for size in sizes:
        text = bytes(rng.choice(b"abcdefgh ") for _ in range(size // 2))
        out.append(text + bytes(rng.randrange(256) for _ in range(size - len(text))))
    return out


async def run_blocks(bench, sizes, limit_us=2000):
    data = blocks(sizes)
    for block in data:
        bench.host.submit(block)
    await bench.host.wait_done(limit_us)
    return data


def check_records(bench, data, first_block=0):
    records = [(block, payload) for _, block, payload in bench.engine.records]
    expected = [(first_block + index, payload) for index, payload in enumerate(data)]
    assert records[-len(expected):] == expected, "input ring records differ from the blocks sent"


def status_frames(bench, code=None):
    return [h for h in bench.host.frames_of(fr.TYPE_STATUS) if code is None or h.code == code]


def start_at_frame(bench, number, coroutine):
    """Start a coroutine when the host sends its given frame"""
    state = {"count": 0}

    def trigger(frame, wire):
        state["count"] += 1
        if state["count"] == number:
            cocotb.start_soon(coroutine())
        return wire

    bench.host.send_filter = trigger


@cocotb.test()
async def round_trip(dut):
    """Blocks of every frame shape go through the rings and come back"""
    bench = Bench(dut)
    await bench.start()
    sizes = [1, 63, 64, 65, 100, 1472, 1473, 2944, 3000, 5000]
    data = await run_blocks(bench, sizes)
    check_records(bench, data)
    frames = await bench.read("rx", RX_BASE + 0x1C)
    expected = sum(len(fr.block_frames(size)) for size in sizes)
    assert frames == expected, f"frame counter {frames}, expected {expected}"
    stream = await bench.read("rx", RX_BASE + 0x10)
    assert stream & 0xFFFF == 0 and stream >> 16 & 1, f"stream register 0x{stream:08X}"
    credit = bench.host.frames_of(fr.TYPE_CREDIT)
    assert credit, "no credit frame"
    assert not bench.phy.bad_frames, f"bad frames on TXD: {bench.phy.bad_frames[:2]}"
    dut._log.info("round_trip: %d blocks, %d credit frames, %.1f us", len(data), len(credit),
                  get_sim_time("us"))


@cocotb.test()
async def bad_fcs_aborts(dut):
    """A bad FCS on the last frame of the last block aborts with status and the blocks still arrive"""
    bench = Bench(dut)
    await bench.start()
    state = {"done": False}

    def corrupt(frame, wire):
        if not state["done"] and frame.header.block == 2 and frame.header.offset + len(frame.payload) == frame.header.length:
            state["done"] = True
            wire = bytearray(wire)
            wire[60] ^= 0x01
            return bytes(wire)
        return wire

    bench.host.send_filter = corrupt
    data = await run_blocks(bench, [2000, 3000, 3000])
    check_records(bench, data)
    aborts = status_frames(bench, code=1)
    assert aborts and aborts[0].stream == 1 and aborts[0].block == 1, f"status frames {status_frames(bench)}"
    errors = await bench.read("rx", RX_BASE + 0x20)
    assert errors == 1, f"FCS error counter {errors}"


@cocotb.test()
async def sequence_gap_aborts(dut):
    """A missing frame shows as a sequence gap on the next one"""
    bench = Bench(dut)
    await bench.start()
    state = {"done": False}

    def skip(frame, wire):
        if not state["done"] and frame.header.sequence == 1:
            state["done"] = True
            return None
        return wire

    bench.host.send_filter = skip
    data = await run_blocks(bench, [4000, 500])
    check_records(bench, data)
    assert status_frames(bench, code=3), f"status frames {status_frames(bench)}"


@cocotb.test()
async def truncated_frame_aborts(dut):
    """A frame cut short by RX_ER aborts with the truncation code"""
    bench = Bench(dut)
    await bench.start()
    state = {"done": False}

    def cut(frame):
        if not state["done"] and frame.header.sequence == 1:
            state["done"] = True
            return 70
        return None

    bench.host.send_error = cut
    data = await run_blocks(bench, [4000])
    check_records(bench, data)
    assert status_frames(bench, code=2), f"status frames {status_frames(bench)}"


@cocotb.test()
async def frame_without_credit_aborts(dut):
    """A frame beyond the granted credit aborts, and the next stream starts with fresh credit"""
    bench = Bench(dut, in_free=0x80000 + 200)
    await bench.start()
    credit = await bench.wait_frame(fr.TYPE_CREDIT, 100)
    assert credit.length == 200, f"first credit {credit.length}, ring has 200 units free"

    # Hold the ring full and overrun the credit once
    bench.engine.running = False
    bench.host.session.credit_granted += 100
    data = blocks([3000] * 5)
    for block in data:
        bench.host.submit(block)
    await bench.wait_frame(fr.TYPE_STATUS, 300, match=lambda h: h.code == 4)
    bench.engine.running = True
    await bench.host.wait_done(3000)
    check_records(bench, data)


@cocotb.test()
async def partial_block_timeout(dut):
    """A partial block that gets no frame for the timeout aborts"""
    bench = Bench(dut)
    await bench.start()
    state = {"sent": 0}

    def hold_after_first(frame, wire):
        state["sent"] += 1
        if state["sent"] == 1:
            bench.host.hold = True
        return wire

    bench.host.send_filter = hold_after_first
    bench.host.submit(blocks([5000])[0])
    status = await bench.wait_frame(fr.TYPE_STATUS, 400, match=lambda h: h.code == 6)
    dut._log.info("partial_block_timeout: status at %.1f us, stream %d", get_sim_time("us"), status.stream)
    bench.host.send_filter = None
    bench.host.hold = False
    bench.host._wake.set()
    await bench.host.wait_done(2000)


@cocotb.test()
async def link_loss_and_return(dut):
    """Link loss in mid-block aborts, the return sends status and output is resent"""
    bench = Bench(dut)
    await bench.start()

    async def bounce():
        await Timer(2, "us")
        await bench.phy.link_down()
        await Timer(20, "us")
        await bench.phy.link_up()

    start_at_frame(bench, 4, bounce)
    data = await run_blocks(bench, [3000, 3000, 3000, 2000], limit_us=3000)
    check_records(bench, data)
    assert status_frames(bench, code=7), f"status frames {status_frames(bench)}"
    restarts = await bench.read("tx", TX_BASE + 0x1C)
    assert restarts >= 1, "no restart after the link returned"


@cocotb.test()
async def receive_clock_loss(dut):
    """A stopped receive clock and the rx reset abort the stream, which recovers without reload"""
    bench = Bench(dut)
    await bench.start()

    async def lose_clock():
        await Timer(3, "us")
        bench.phy.stop_clock()
        dut.rx_clock_lost.value = 1
        await Timer(1, "us")
        await bench.assert_rx_reset()
        await Timer(30, "us")
        bench.phy.start_clock()
        await Timer(5, "us")
        dut.rx_clock_lost.value = 0
        await bench.release_rx()

    start_at_frame(bench, 3, lose_clock)
    data = await run_blocks(bench, [3000, 3000, 2000], limit_us=3000)
    check_records(bench, data)
    assert status_frames(bench, code=8), f"status frames {status_frames(bench)}"


@cocotb.test()
async def speed_100(dut):
    """In-band status at 100 Mb/s switches both directions to nibble mode"""
    bench = Bench(dut, speed=100)
    await bench.start()
    data = await run_blocks(bench, [100, 1600], limit_us=4000)
    check_records(bench, data)
    link = await bench.read("rx", RX_BASE + 0x00)
    assert link & 0x7 == 0b011, f"link register 0x{link:02X}"
    assert not bench.phy.bad_frames, f"transmit timing: {bench.phy.bad_frames[0][0]}"


@cocotb.test()
async def speed_10(dut):
    """10 Mb/s in both directions, with a tick slow enough for 10 Mb/s frames"""
    bench = Bench(dut, speed=10, tick_ns=400_000)
    await bench.start()
    data = await run_blocks(bench, [100, 300], limit_us=6000)
    check_records(bench, data)
    link = await bench.read("rx", RX_BASE + 0x00)
    assert link & 0x7 == 0b001, f"link register 0x{link:02X}"
    assert not bench.phy.bad_frames, f"transmit timing: {bench.phy.bad_frames[0][0]}"


@cocotb.test()
async def output_resend(dut):
    """A lost output frame makes the host ask for a resend, and the block arrives"""
    bench = Bench(dut)
    await bench.start()
    state = {"dropped": False}

    def lose_one(frame):
        if not state["dropped"] and frame.header.type == fr.TYPE_OUTPUT and frame.header.block == 1:
            state["dropped"] = True
            return False
        return True

    bench.host.receive_filter = lose_one
    await run_blocks(bench, [4000, 9000, 2000], limit_us=3000)
    restarts = await bench.read("tx", TX_BASE + 0x1C)
    assert restarts >= 2, f"restart counter {restarts}"


@cocotb.test()
async def old_stream_dropped(dut):
    """A frame of the old stream after an abort is dropped and counted, not aborted"""
    bench = Bench(dut)
    await bench.start()
    state = {"done": False}

    def corrupt(frame, wire):
        if not state["done"] and frame.header.sequence == 1:
            state["done"] = True
            wire = bytearray(wire)
            wire[100] ^= 0x80
            return bytes(wire)
        return wire

    bench.host.send_filter = corrupt
    await run_blocks(bench, [3000])
    old = fr.Header(fr.TYPE_INPUT, 0, 0, 5, 0, 0, 100, 0, 100)
    await bench.phy.send(fr.build(fr.Frame(fr.DEVICE_MAC, bytes(6), old, bytes(100))))
    await Timer(5, "us")
    drops = await bench.read("rx", RX_BASE + 0x24)
    abort = await bench.read("rx", RX_BASE + 0x18)
    assert drops >= 1, "old-stream frame not counted"
    assert abort >> 8 & 0xFF == 1, f"abort register 0x{abort:04X}"


@cocotb.test()
async def spool_port_loss(dut):
    """Loss of the write port in mid-stream aborts with its own code"""
    bench = Bench(dut)
    await bench.start()

    async def drop_port():
        await Timer(1, "us")
        bench.write_port.set_up(False)
        await Timer(5, "us")
        bench.write_port.set_up(True)

    start_at_frame(bench, 3, drop_port)
    data = await run_blocks(bench, [3000, 3000, 3000], limit_us=3000)
    check_records(bench, data)
    assert status_frames(bench, code=9), f"status frames {status_frames(bench)}"


@cocotb.test()
async def tx_reset_resends(dut):
    """A tx reset in mid-traffic cuts the frame and transmission resumes from the oldest slot"""
    bench = Bench(dut)
    await bench.start()
    start_at_frame(bench, 4, bench.reset_tx)
    bench.host.allow_cut = True
    data = await run_blocks(bench, [3000, 6000, 3000], limit_us=3000)
    check_records(bench, data)


def lose_block(bench, block):
    """Drop every frame of one block on its first pass, as a wire fault would"""
    state = {"stream": None}

    def lose(frame, wire):
        if frame.header.block != block:
            return wire
        if state["stream"] is None:
            state["stream"] = frame.header.stream
        return None if frame.header.stream == state["stream"] else wire

    bench.host.send_filter = lose


async def run_lost_block(dut, lost, sizes):
    bench = Bench(dut)
    await bench.start()
    bench.host.session.abort_wait = 150e-6
    lose_block(bench, lost)
    data = await run_blocks(bench, sizes)
    check_records(bench, data)
    aborts = status_frames(bench, code=11)
    assert aborts and aborts[0].stream == 1 and aborts[0].block == (lost - 1) & 0xFFFFFFFF, \
        f"status frames {status_frames(bench)}"
    assert bench.host.session.counters["abort_request"] == 1, "abort requests sent"
    abort = await bench.read("rx", RX_BASE + 0x18)
    assert abort & 0xFF == 11, f"abort register 0x{abort:04X}"


@cocotb.test()
async def abort_request_open(dut):
    """A block lost on the wire after a committed one ends in the host's abort request"""
    await run_lost_block(dut, 1, [2000, 3000])


@cocotb.test()
async def abort_request_not_open(dut):
    """The abort request works before the stream has opened"""
    await run_lost_block(dut, 0, [2500])


@cocotb.test()
async def bad_fcs_ack_aborts(dut):
    """An acknowledge with a bad FCS aborts the stream, whatever its type"""
    bench = Bench(dut)
    await bench.start()
    await run_blocks(bench, [1500])

    # Corrupt a padding byte of an acknowledge
    wire = bytearray(fr.build(bench.host.session.ack()))
    wire[50] ^= 0x04
    await bench.phy.send(bytes(wire))
    status = await bench.wait_frame(fr.TYPE_STATUS, 200, match=lambda h: h.code == 1)
    assert status.stream == 1 and status.block == 0, f"status {status}"

    # Run the next stream
    data = await run_blocks(bench, [1000])
    check_records(bench, data, first_block=1)


@cocotb.test()
async def ack_beyond_sent_ignored(dut):
    """An acknowledge that names a block beyond the sent slots frees nothing"""
    bench = Bench(dut)
    await bench.start()
    await run_blocks(bench, [800])
    await Timer(20, "us")
    unacked = await bench.read("tx", TX_BASE + 0x2C)
    assert unacked == 1, f"first unacknowledged block {unacked}"

    # Name a block far ahead while one slot is sent
    ahead = fr.Header(fr.TYPE_ACK, 0, 0, 0, 10)
    await bench.phy.send(fr.build(fr.Frame(fr.DEVICE_MAC, bench.host.session.host_mac, ahead)))
    await Timer(20, "us")
    unacked = await bench.read("tx", TX_BASE + 0x2C)
    assert unacked == 1, f"acknowledge beyond the sent slots moved the first unacknowledged block to {unacked}"

    # Send two more blocks without acknowledging them
    bench.host.send_acks = False
    await run_blocks(bench, [700, 900])
    await Timer(20, "us")
    unacked = await bench.read("tx", TX_BASE + 0x2C)
    assert unacked == 1, f"slots sent after the early acknowledge were freed, first unacknowledged {unacked}"

    # Acknowledge them properly
    await bench.phy.send(fr.build(bench.host.session.ack()))
    await Timer(20, "us")
    unacked = await bench.read("tx", TX_BASE + 0x2C)
    assert unacked == 3, f"first unacknowledged block {unacked} after the acknowledge"


@cocotb.test()
async def registers(dut):
    """Register reads and writes, an undecoded address and the device MAC filter"""
    bench = Bench(dut)
    await bench.start()
    high = await bench.read("rx", RX_BASE + 0x08)
    low = await bench.read("rx", RX_BASE + 0x0C)
    assert (high, low) == (0x0200, 0x00000001), f"device MAC {high:04X}{low:08X}"
    error, _ = await bench.access("rx", RX_BASE + 0x40)
    assert error, "undecoded receive address answered without error"
    error, _ = await bench.access("tx", TX_BASE + 0x40)
    assert error, "undecoded transmit address answered without error"
    errors = await bench.read("tx", TX_BASE + 0x38)
    assert errors == 0, f"slot errors {errors} after reset"

    # Frames to another MAC are not taken
    bench.host.sources.add(bytes.fromhex("020000000009"))
    error, _ = await bench.access("rx", RX_BASE + 0x0C, write=True, data=0x00000009)
    assert not error
    bench.host.submit(blocks([100])[0])
    await Timer(30, "us")
    frames = await bench.read("rx", RX_BASE + 0x1C)
    assert frames == 0, f"{frames} frames taken for another MAC"
    error, _ = await bench.access("rx", RX_BASE + 0x0C, write=True, data=0x00000001)

    # Send the block again, as a host does after its own timeout
    session = bench.host.session
    session.send_block, session.send_offset, session.sequence, session.credit_used = 0, 0, 0, 0
    bench.host._wake.set()
    await bench.host.wait_done(2000)

    # MDIO read of a PHY that never answers returns ones
    error, _ = await bench.access("tx", TX_BASE + 0x30, write=True, data=0x00010000)
    assert not error
    for _ in range(40):
        await Timer(2, "us")
        value = await bench.read("tx", TX_BASE + 0x30)
        if not value >> 31:
            break
    assert value & 0xFFFF == 0xFFFF, f"MDIO read 0x{value:08X}"


@cocotb.test()
async def slot_error_skipped(dut):
    """A bad output slot aborts with code 13, the host skips it and sends its block again"""
    bench = Bench(dut)
    await bench.start()
    bench.engine.bad_slots.add(1)
    data = await run_blocks(bench, [3000, 3000, 3000], limit_us=3000)
    slots = status_frames(bench, code=13)
    assert slots and slots[0].offset == 1, f"status frames {status_frames(bench)}"
    session = bench.host.session
    assert session.resubmitted == [(3, 1)], f"resubmitted {session.resubmitted}"
    assert [block.source for block in session.delivered] == [0, 2, 1], "delivery order"
    assert [payload for _, _, payload in bench.engine.records] == data + [data[1]], "input records"
    errors = await bench.read("tx", TX_BASE + 0x38)
    error_block = await bench.read("tx", TX_BASE + 0x3C)
    status = await bench.read("tx", TX_BASE + 0x00)
    assert (errors, error_block, status >> 4 & 1) == (1, 1, 0), \
        f"slot errors {errors}, block {error_block}, status 0x{status:02X}"
    abort = await bench.read("rx", RX_BASE + 0x18)
    assert abort & 0xFF == 13, f"abort register 0x{abort:04X}"


@cocotb.test()
async def contents_loss(dut):
    """sdram_cold after an outage aborts with code 14, empties both rings and sends one status frame"""
    bench = Bench(dut)
    await bench.start()
    session = bench.host.session
    state = {}

    async def outage():
        # Hold a block committed but not compressed beside two unacknowledged
        # slots, then lose the clocks
        bench.engine.running = False
        await Timer(20, "us")
        bench.write_port.set_up(False)
        bench.read_port.set_up(False)
        dut.tx_park.value = 1
        await Timer(10, "ns")
        dut.tx_rst_n.value = 0
        dut.sdram_cold.value = 1
        bench.memory.units.clear()
        state["start"] = get_sim_time("ns")
        bench.log.info("bench: outage at %.2f us", get_sim_time("us"))
        await Timer(10, "us")
        await bench.release_tx()
        await Timer(40, "us")
        bench.write_port.set_up(True)
        bench.read_port.set_up(True)
        dut.sdram_cold.value = 0
        bench.engine.running = True
        bench.host.send_acks = True

    bench.host.send_acks = False
    start_at_frame(bench, 7, outage)
    data = blocks([3000, 3000, 3000, 3000, 3000])
    for block in data:
        bench.host.submit(block)
    await Timer(40, "us")
    await bench.host.wait_done(4000)
    after = [h for time, h in bench.host.frames if h.type == fr.TYPE_STATUS and time > state["start"]]
    assert [(h.stream, h.code) for h in after] == [(1, 14)], f"status frames after the outage {after}"
    assert sorted(block.source for block in session.delivered) == list(range(5)), "blocks delivered"
    lost = [old for _, old in session.resubmitted]
    assert lost and all(old <= after[0].block for old in lost), \
        f"resubmitted {session.resubmitted}, last committed {after[0].block}"
    in_commit = int(dut.in_commit_core.value)
    assert in_commit == bench.engine.read_unit, f"in_commit {in_commit}, engine at {bench.engine.read_unit}"


@cocotb.test()
async def record_abort_once(dut):
    """A bad record with an unknown block aborts once, also across an rx reset before the engine lets go"""
    bench = Bench(dut)
    await bench.start()
    bench.engine.running = False
    data = blocks([3000, 3000, 3000])
    for block in data:
        bench.host.submit(block)
    record = fr.record_units(3000)
    while int(dut.in_commit_core.value) != 3 * record:
        await Timer(2, "us")
    bench.engine._take_record()
    while bench.host.session.output_next != 1:
        await Timer(2, "us")

    # Bad record at block 1, first after a restart, so its block is unknown
    dut.record_unit_core.value = record
    dut.record_block_core.value = 0xFFFFFFFF
    await Timer(40, "ns")
    dut.record_abort_core.value = 1
    await bench.wait_frame(fr.TYPE_STATUS, 100, match=lambda h: h.code == 12)
    assert int(dut.in_commit_core.value) == record, "in_commit not at the record"
    await bench.assert_rx_reset()
    await Timer(5, "us")
    await bench.release_rx()
    await Timer(30, "us")
    dut.record_abort_core.value = 0
    bench.engine.running = True
    await bench.host.wait_done(3000)
    codes = [h.code for h in status_frames(bench) if h.stream >= 1]
    assert codes.count(12) == 1 and 8 in codes, f"status frames {status_frames(bench)}"
    first = status_frames(bench, code=12)[0]
    assert first.block == 0, f"code-12 status names block {first.block}"
    assert [payload for _, _, payload in bench.engine.records] == data, "input records"


@cocotb.test()
async def slot_error_restart(dut):
    """A tx reset while the reader is stopped at a bad slot neither counts it again nor aborts again"""
    bench = Bench(dut)
    await bench.start()
    bench.engine.bad_slots.add(1)
    state = {"reset": False}

    async def reset_while_stopped():
        # Hold the skip back, so the reader is still stopped at the reset
        await Timer(2, "us")
        bench.log.info("bench: tx reset while the reader is stopped")
        await bench.reset_tx()
        bench.host.send_acks = True

    def first_code_13(frame):
        if frame.header.type == fr.TYPE_STATUS and frame.header.code == 13 and not state["reset"]:
            state["reset"] = True
            bench.host.send_acks = False
            cocotb.start_soon(reset_while_stopped())
        return True

    bench.host.receive_filter = first_code_13
    bench.host.allow_cut = True
    data = await run_blocks(bench, [3000, 3000, 3000], limit_us=3000)
    assert state["reset"], "no code-13 status frame"
    streams = {h.stream for h in status_frames(bench, code=13)}
    assert streams == {1}, f"code-13 status frames {status_frames(bench, code=13)}"
    errors = await bench.read("tx", TX_BASE + 0x38)
    error_block = await bench.read("tx", TX_BASE + 0x3C)
    assert (errors, error_block) == (1, 1), f"slot errors {errors}, block {error_block}"
    abort = await bench.read("rx", RX_BASE + 0x18)
    assert abort == 0x010D, f"abort register 0x{abort:04X}"
    assert [payload for _, _, payload in bench.engine.records] == data + [data[1]], "input records"


@cocotb.test()
async def contents_loss_rx_stopped(dut):
    """A contents loss that ends while the receive clock is stopped aborts with code 14 when it returns"""
    bench = Bench(dut)
    await bench.start()
    session = bench.host.session
    state = {}

    async def outage():
        bench.engine.running = False
        await Timer(20, "us")

        # Stop the receive clock first, then lose the clocks and the contents
        bench.phy.stop_clock()
        dut.rx_clock_lost.value = 1
        await Timer(1, "us")
        await bench.assert_rx_reset()
        bench.write_port.set_up(False)
        bench.read_port.set_up(False)
        dut.tx_park.value = 1
        await Timer(10, "ns")
        dut.tx_rst_n.value = 0
        dut.sdram_cold.value = 1
        bench.memory.units.clear()
        state["start"] = get_sim_time("ns")
        bench.log.info("bench: outage at %.2f us", get_sim_time("us"))
        await Timer(10, "us")
        await bench.release_tx()
        await Timer(40, "us")
        bench.write_port.set_up(True)
        bench.read_port.set_up(True)
        dut.sdram_cold.value = 0
        bench.engine.running = True

        # The power-up has ended and the receive clock is still stopped
        await Timer(40, "us")
        state["held_commit"] = int(dut.in_commit_core.value)
        state["held_read"] = bench.engine.read_unit
        bench.phy.start_clock()
        await Timer(5, "us")
        dut.rx_clock_lost.value = 0
        await bench.release_rx()
        bench.host.send_acks = True

    bench.host.send_acks = False
    start_at_frame(bench, 7, outage)
    data = blocks([3000, 3000, 3000, 3000, 3000])
    for block in data:
        bench.host.submit(block)
    await Timer(40, "us")
    await bench.host.wait_done(4000)
    after = [h for time, h in bench.host.frames if h.type == fr.TYPE_STATUS and time > state["start"]]
    assert [(h.stream, h.code) for h in after] == [(1, 14)], f"status frames after the outage {after}"
    assert state["held_commit"] == state["held_read"], \
        f"in_commit_core {state['held_commit']} shown beside engine unit {state['held_read']} before rx returned"
    assert sorted(block.source for block in session.delivered) == list(range(5)), "blocks delivered"
    errors = await bench.read("tx", TX_BASE + 0x38)
    assert errors == 0, f"slot errors {errors}"
