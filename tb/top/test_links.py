# Link speed, MDIO and clock-loss tests

import cocotb
from cocotb.triggers import FallingEdge, RisingEdge, Timer
from cocotb.utils import get_sim_time

from board import (CLOCK_STATUS, IDENTITY, IDENTITY_VALUE, PARAMETERS, REF_PERIOD_NS, RESET_STATUS, SCRATCH,
                   SDRAM_POWER_UP_US, STATUS_CLOCK_STOPPED, STATUS_NOT_DECODED, STATUS_OK, Board)
from host import CheckFailure, fr
from model import case_blocks
from test_top import check_full_credit, status_down, watch_starts

# Registers
RX_CLOCK_LOSSES = 0x001C
PLL_LOCK_LOSSES = 0x0020
ENGINE_STATUS = 0x1000
TX_STATUS = 0x4000
TX_CONTROL = 0x4004
MDIO_COMMAND = 0x4030
MDIO_STATUS = 0x4034
TRACE_CONTROL = 0x2000
RX_LINK = 0x5000
RX_CONTROL = 0x5004
RX_STREAM = 0x5010
RX_ABORT = 0x5018
RX_FRAMES = 0x501C

CORE, MEM, TX, RX, USB = range(5)
SPEED_FIELD = {10: 0, 100: 1, 1000: 2}

# Wire bytes of a full frame: preamble and SFD 8, MAC header 14, block
# header 24, payload 1,472, FCS 4 and the 12-byte gap
PREAMBLE_BYTES = 8
GAP_BYTES = 12
FULL_FRAME_BYTES = fr.MAC_HEADER_BYTES + fr.HEADER.size + fr.PAYLOAD_MAX + 4
FULL_WIRE_BYTES = PREAMBLE_BYTES + FULL_FRAME_BYTES + GAP_BYTES

LIMIT_MS = 20
PHY_ADDRESS = 5

# Last output frame start after the in-band link-down status at 100 Mb/s,
# 8 rx and 28.25 mem125 cycles (specification, "Output delivery")
LINK_DOWN_LAST_START_100_NS = 8 * 40.0 + 28.25 * 8.0

SDRAM_INIT_REFRESHES = 8

# One clause 22 frame of 64 MDC periods, and the bound from the PHY
# interrupt pin to the receive link flag (RGMII MAC and Framing, "Link state")
MDIO_FRAME_US = 64 * 64 * 8.0 / 1000
INTERRUPT_LINK_US = 131.1


def now_us():
    return get_sim_time("ns") / 1000.0


def wire_limit(speed):
    """Payload rate in MB/s of back-to-back full frames at a link speed"""
    return speed / 8.0 * fr.PAYLOAD_MAX / FULL_WIRE_BYTES


def stable_us():
    """Time a watched clock must run before its domain leaves reset"""
    return int(PARAMETERS.get("STABLE_CYCLES", 25000)) * REF_PERIOD_NS / 1000.0


def aborts_since(host, count):
    return host.session.aborts[count:]


async def expect_status(board, codes, since_ns, limit_us=600):
    """Wait for a status frame with one of the codes, return its header"""
    header = await board.host.wait_frame(fr.TYPE_STATUS, limit_us, after_ns=since_ns,
                                         match=lambda h: h.code in codes)
    board.log.info("test: status frame with code %d (%s), stream %d, last committed block %d at %.1f us",
                   header.code, fr.ABORT_NAMES.get(header.code, "?"), header.stream, header.block, now_us())
    return header


async def read_field(board, address, shift, width):
    return await board.read_ok(address) >> shift & ((1 << width) - 1)


async def check_speed_registers(board, speed):
    used = await read_field(board, RX_LINK, 5, 2)
    sent = await read_field(board, TX_STATUS, 6, 2)
    if used != SPEED_FIELD[speed] or sent != SPEED_FIELD[speed]:
        raise CheckFailure(f"speed field {used} in LINK and {sent} in the transmit STATUS, "
                           f"expected {SPEED_FIELD[speed]} for {speed} Mb/s")


async def txc_period_ns(board, cycles=8):
    await RisingEdge(board.dut.rgmii_txc)
    start = get_sim_time("ns")
    for _ in range(cycles):
        await RisingEdge(board.dut.rgmii_txc)
    return (get_sim_time("ns") - start) / cycles


def check_phy_frames(board):
    bad = board.phy.bad_frames
    if bad:
        kind, data = bad[0]
        raise CheckFailure(f"{len(bad)} transmit frames broke the RGMII rules, first: {kind} after "
                           f"{len(data)} bytes")


def output_runs(board):
    """Start-to-start times of consecutive full output frames of one block"""
    intervals = []
    frames = list(zip(board.phy.receive_log, board.host.received))
    for (first, second) in zip(frames, frames[1:]):
        (start, _, length), (_, header, _) = first
        (next_start, _, _), (_, next_header, _) = second
        if header is None or next_header is None:
            continue
        full = header.type == fr.TYPE_OUTPUT and header.payload_length == fr.PAYLOAD_MAX
        if full and next_header.type == fr.TYPE_OUTPUT and next_header.block == header.block:
            if length != PREAMBLE_BYTES + FULL_FRAME_BYTES:
                raise CheckFailure(f"full output frame of {length} bytes on the wire")
            intervals.append(next_start - start)
    return intervals


def input_runs(board):
    """Start-to-start times of consecutive full input frames"""
    log = [entry for entry in board.phy.send_log if entry[2] is not None]
    return [second[0] - first[0] for first, second in zip(log, log[1:])
            if first[2] == PREAMBLE_BYTES + FULL_FRAME_BYTES]


async def poll_during(board, duration_us, checks, name):
    """Read registers through the bridge for a while; every read must be answered"""
    end = now_us() + duration_us
    answers = 0
    while now_us() < end:
        for address, judge in checks:
            status, value = await board.read(address)
            if status is None:
                raise CheckFailure(f"no answer to a read of 0x{address:04X} {now_us():.1f} us into the {name}")
            message = judge(status, value)
            if message:
                raise CheckFailure(f"read of 0x{address:04X} during the {name}: {message} "
                                   f"(status {status}, value 0x{value:08X})")
            answers += 1
    board.log.info("test: %d register reads answered during the %s", answers, name)
    return answers


def expect_ok(mask=0, value=0):
    def judge(status, data):
        if status != STATUS_OK:
            return "not answered OK"
        if data & mask != value:
            return f"bits 0x{mask:X} read 0x{data & mask:X}, expected 0x{value:X}"
        return None
    return judge


def expect_status_code(code):
    def judge(status, data):
        return None if status == code else f"expected status {code}"
    return judge


async def frame_started(host, block, index, delay_us):
    """Wait until frame index of a block has been on the wire for delay_us"""
    seen = {}

    def note(frame, wire):
        if not seen and frame.header.block == block and frame.header.offset == index * fr.PAYLOAD_MAX:
            seen["at"] = get_sim_time("ns")
        return wire

    host.send_mangle = note
    while not seen:
        await Timer(1, "us")
    await Timer(delay_us, "us")
    host.send_mangle = None


# Speed bridge
async def run_at_speed(dut, speed, blocks, limit_us):
    board = await Board(dut, speed=speed).start()
    host = board.host
    await check_speed_registers(board, speed)
    period = await txc_period_ns(board)
    expected = 8.0 * 1000 / speed * 0.5
    board.log.info("test: TXC period %.2f ns at %d Mb/s, nominal %.1f ns", period, speed, expected)
    if abs(period - expected) > expected * 1e-3:
        raise CheckFailure(f"TXC period {period:.2f} ns at {speed} Mb/s, expected {expected:.1f} ns")
    start = get_sim_time("ns")
    host.submit_all(blocks)
    await board.wait_done(limit_us=limit_us)
    board.log.info("test: %d blocks at %d Mb/s in %.0f us", len(blocks), speed, (get_sim_time("ns") - start) / 1000)
    check_phy_frames(board)
    return board


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def speed_100(dut):
    blocks = case_blocks("rate_random.bin", count=2, length=8192) + case_blocks("ci_text_100.bin")
    board = await run_at_speed(dut, 100, blocks, limit_us=6000)

    # Input side: the PHY model sends back to back, and every frame must be taken
    sent = len(board.host.sent)
    taken = await board.read_ok(RX_FRAMES)
    if taken != sent:
        raise CheckFailure(f"{sent} input frames sent, {taken} committed")
    limit = wire_limit(100)
    byte_ns = 80.0
    board.log.info("test: wire limit at 100 Mb/s: %d payload bytes per %d wire bytes "
                   "(preamble and SFD %d, MAC header %d, block header %d, FCS 4, gap %d) "
                   "at %.0f ns a byte, %.3f MB/s", fr.PAYLOAD_MAX, FULL_WIRE_BYTES, PREAMBLE_BYTES,
                   fr.MAC_HEADER_BYTES, fr.HEADER.size, GAP_BYTES, byte_ns, limit)
    inputs = input_runs(board)
    if inputs:
        rate = fr.PAYLOAD_MAX * len(inputs) / (sum(inputs) / 1000.0)
        board.log.info("test: input %d full frames, %.3f MB/s (%.2f %% of the limit), all %d frames committed",
                       len(inputs), rate, 100.0 * rate / limit, taken)

    # Output side: full frames of one block must follow each other at the 12-byte gap
    intervals = output_runs(board)
    if len(intervals) < 8:
        raise CheckFailure(f"only {len(intervals)} pairs of back-to-back full output frames")
    txc = 40.0 * (1.0 + board.ref_ppm * 1e-6)
    nibbles = [round(interval / txc) for interval in intervals]
    rate = fr.PAYLOAD_MAX * len(intervals) / (sum(intervals) / 1000.0)
    board.log.info("test: output %d full-frame intervals of %d to %d TXC cycles (%d expected), "
                   "%.3f MB/s, %.2f %% of the limit", len(intervals), min(nibbles), max(nibbles),
                   2 * FULL_WIRE_BYTES, rate, 100.0 * rate / limit)
    late = [count for count in nibbles if count != 2 * FULL_WIRE_BYTES]
    if late:
        raise CheckFailure(f"{len(late)} of {len(nibbles)} output frame intervals differ from "
                           f"{2 * FULL_WIRE_BYTES} nibbles, first {late[0]}")
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def speed_10(dut):
    blocks = case_blocks("ci_text_100.bin", count=1) + case_blocks("ci_random_300.bin", count=1)
    board = await run_at_speed(dut, 10, blocks, limit_us=8000)
    board.log.info("test: %d input and %d output frames at 10 Mb/s", board.phy.sent_count,
                   len(board.phy.receive_log))
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def speed_change_midstream(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {7}
    numbers = host.submit_all(case_blocks("ci_text_100.bin", count=1) + case_blocks("rate_text.bin", count=1,
                                                                                        length=6000))
    aborts = len(host.session.aborts)

    # Renegotiate to 100 Mb/s a few microseconds into the second frame of a block
    await frame_started(host, numbers[1], 1, delay_us=3)
    down = get_sim_time("ns")
    board.log.info("test: link down in mid-frame at %.1f us", now_us())
    await board.phy.link_down(cut=True)
    await Timer(30, "us")
    up = get_sim_time("ns")
    await board.phy.link_up(speed=100)
    board.log.info("test: link up at 100 Mb/s at %.1f us", now_us())
    header = await expect_status(board, {7}, down, limit_us=1500)
    if header.block != numbers[0]:
        raise CheckFailure(f"status names block {header.block} as last committed, expected {numbers[0]}")
    if board.phy.cut_count != 1:
        raise CheckFailure(f"{board.phy.cut_count} frames cut by the link loss")
    status_at = next(when for when, h, _ in host.received if h is not None and h.type == fr.TYPE_STATUS
                     and when > down)
    if status_at < up:
        raise CheckFailure(f"status frame sent {(status_at - down) / 1000:.1f} us after the link "
                           "went down, before it returned")
    await board.wait_done(limit_us=6000)
    await check_speed_registers(board, 100)
    if await board.read_ok(RX_CLOCK_LOSSES) != 0:
        raise CheckFailure("the speed change counted as a receive clock loss")
    new = aborts_since(host, aborts)
    if len(new) != 1:
        raise CheckFailure(f"{len(new)} aborts for one speed change: {new}")
    bad = board.phy.bad_frames
    if bad:
        board.log.info("test: %d transmit frames broken around the change (%s)", len(bad), bad[0][0])
    await board.finish()


# MDIO
async def mdio_access(board, register, write=False, data=0, limit_us=300):
    """One clause 22 access through MDIO_COMMAND; returns the data read"""
    status = await board.write(MDIO_COMMAND, register << 16 | int(write) << 26 | data & 0xFFFF)
    if status != STATUS_OK:
        raise CheckFailure(f"MDIO_COMMAND write for register {register} answered status {status}")
    deadline = now_us() + limit_us
    while True:
        value = await board.read_ok(MDIO_COMMAND)
        if not value >> 31:
            return value & 0xFFFF
        if now_us() > deadline:
            raise CheckFailure(f"MDIO access to register {register} still busy after {limit_us} us")
        await Timer(2, "us")


async def set_mdio_control(board, address, polling):
    if await board.write(TX_CONTROL, address << 8 | int(polling) << 1) != STATUS_OK:
        raise CheckFailure("transmit CONTROL write refused")


async def wait_poll(board, mdio, since_ns, limit_us):
    """Time of the first status register read after since_ns, once the poll has ended"""
    deadline = now_us() + limit_us
    while True:
        polls = [when for when in mdio.polls() if when > since_ns]
        if polls:
            break
        if now_us() > deadline:
            raise CheckFailure(f"no link poll within {limit_us} us")
        await Timer(5, "us")

    # A poll that reads the link down reads again before it counts
    while not (await board.read_ok(MDIO_STATUS)) & 0x2:
        if now_us() > deadline:
            raise CheckFailure(f"link poll not complete within {limit_us} us")
        await Timer(5, "us")
    await Timer(2, "us")
    board.log.info("test: link poll %.1f us after %.1f us, %d status reads", (polls[0] - since_ns) / 1000,
                   since_ns / 1000, len([when for when in mdio.polls() if when > since_ns]))
    return polls[0]


async def mdio_idle(board, limit_us=300):
    deadline = now_us() + limit_us
    while (await board.read_ok(MDIO_COMMAND)) >> 31:
        if now_us() > deadline:
            raise CheckFailure(f"MDIO still busy after {limit_us} us")
        await Timer(2, "us")


def check_mdio(mdio):
    if mdio.errors:
        when, message = mdio.errors[0]
        raise CheckFailure(f"MDIO PHY model saw {len(mdio.errors)} errors, first at {when / 1000:.1f} us: {message}")


async def start_mdio(board, address=PHY_ADDRESS):
    from mdio_phy import MdioPhy
    mdio = MdioPhy(board.dut, address=address, log=board.log)
    mdio.start()
    return mdio


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def mdio_registers_and_link(dut):
    from mdio_phy import ADVERTISEMENT, BASIC_CONTROL, BASIC_STATUS, CONTROL_RESET, DEFAULTS
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {7}
    mdio = await start_mdio(board)
    await set_mdio_control(board, PHY_ADDRESS, polling=False)

    # Identifier, a write and read back, a read-only register, a PHY reset
    identifier = [await mdio_access(board, register) for register in (2, 3)]
    if identifier != [DEFAULTS[2], DEFAULTS[3]]:
        raise CheckFailure(f"PHY identifier read as {identifier}")
    await mdio_access(board, ADVERTISEMENT, write=True, data=0x0DE1)
    value = await mdio_access(board, ADVERTISEMENT)
    if value != 0x0DE1:
        raise CheckFailure(f"advertisement reads 0x{value:04X} after writing 0x0DE1")
    await mdio_access(board, BASIC_STATUS, write=True, data=0)
    value = await mdio_access(board, BASIC_STATUS)
    if value != DEFAULTS[BASIC_STATUS] | 1 << 2:
        raise CheckFailure(f"basic status reads 0x{value:04X}")
    await mdio_access(board, BASIC_CONTROL, write=True, data=CONTROL_RESET)
    value = await mdio_access(board, ADVERTISEMENT)
    if value != DEFAULTS[ADVERTISEMENT]:
        raise CheckFailure(f"advertisement reads 0x{value:04X} after a PHY reset")
    board.log.info("test: PHY identifier 0x%04X%04X, register writes and reset through MDIO", *identifier)

    # A command while one runs is refused and the running one completes
    await board.write(MDIO_COMMAND, 2 << 16)
    status = await board.write(MDIO_COMMAND, 3 << 16)
    if status != STATUS_NOT_DECODED:
        raise CheckFailure(f"MDIO command during an access answered status {status}")
    await mdio_idle(board)
    await mdio_access(board, 3)
    registers = [register for _, _, _, register, _ in mdio.accesses[-2:]]
    if registers != [2, 3]:
        raise CheckFailure(f"last PHY accesses were to registers {registers}")

    # No PHY at another address: the pull-up reads as ones
    await set_mdio_control(board, PHY_ADDRESS + 1, polling=False)
    value = await mdio_access(board, 2)
    if value != 0xFFFF:
        raise CheckFailure(f"read from an absent PHY gave 0x{value:04X}")
    accesses = len(mdio.accesses)
    board.log.info("test: %d MDIO accesses, absent PHY reads 0xFFFF", accesses)

    # Traffic, then MDIO reports the link down while in-band status says up
    host.submit_all(case_blocks("ci_text_100.bin", count=1) + case_blocks("ci_records_1k.bin"))
    await board.wait_done(limit_us=1500)
    mdio.link = False
    enabled = get_sim_time("ns")
    await set_mdio_control(board, PHY_ADDRESS, polling=True)
    aborts = len(host.session.aborts)
    await wait_poll(board, mdio, enabled, limit_us=1500)
    link = await board.read_ok(RX_LINK)
    status = await board.read_ok(TX_STATUS)
    if link & 0x91 != 0x91 or status & 1:
        raise CheckFailure(f"MDIO down and in-band up: LINK 0x{link:02X}, transmit STATUS 0x{status:02X}")

    # The link stays down while MDIO says so, and no frame leaves
    host.submit_all(case_blocks("ci_text_100.bin", count=1))
    frames_before = len(board.phy.receive_log)
    await Timer(100, "us")
    if len(board.phy.receive_log) != frames_before:
        raise CheckFailure("frames sent while MDIO reported the link down")

    # Polling off takes MDIO out of the decision
    mdio.link = True
    released = get_sim_time("ns")
    await set_mdio_control(board, PHY_ADDRESS, polling=False)
    await expect_status(board, {7}, enabled, limit_us=300)
    board.log.info("test: status frame %.1f us after polling was switched off", (get_sim_time("ns") - released) / 1000)
    new = aborts_since(host, aborts)
    if len(new) != 1 or new[0][1] != 7:
        raise CheckFailure(f"aborts after the MDIO link loss: {new}")
    await board.wait_done(limit_us=1500)
    check_mdio(mdio)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def inband_down_wins(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {7}
    mdio = await start_mdio(board)
    failures = []

    # The PHY's link dropped and came back before polling starts, so the
    # first poll meets the latched link bit
    mdio.link = False
    mdio.link = True
    host.submit_all(case_blocks("ci_text_100.bin", count=1))
    await board.wait_done(limit_us=1000)
    aborts = len(host.session.aborts)
    enabled = get_sim_time("ns")
    await set_mdio_control(board, PHY_ADDRESS, polling=True)
    await wait_poll(board, mdio, enabled, limit_us=1500)
    state = await board.read_ok(MDIO_STATUS)
    link = await board.read_ok(RX_LINK)
    board.log.info("test: MDIO_STATUS 0x%X and LINK 0x%02X after the first poll", state, link)
    if state != 0x3 or link & 0x10:
        raise CheckFailure(f"first poll after a link drop that has ended: MDIO_STATUS 0x{state:X}, "
                           f"LINK 0x{link:02X}, so the link is down although the PHY reports it up")
    host.submit_all(case_blocks("ci_records_1k.bin"))
    await board.wait_done(limit_us=1500)
    new = aborts_since(host, aborts)
    if new:
        failures.append(f"a link that is up aborted the stream at the first poll: {new}")

    # In-band status says down while the last poll said up
    aborts = len(host.session.aborts)
    down = get_sim_time("ns")
    await board.phy.link_down()
    await Timer(10, "us")
    link = await board.read_ok(RX_LINK)
    status = await board.read_ok(TX_STATUS)
    if link & 0x91 != 0x10 or status & 1:
        failures.append(f"in-band down and MDIO up: LINK 0x{link:02X}, transmit STATUS 0x{status:02X}")
    await Timer(40, "us")
    await board.phy.link_up()
    await expect_status(board, {7}, down, limit_us=300)
    host.submit_all(case_blocks("ci_text_100.bin", count=1))
    await board.wait_done(limit_us=1500)
    new = aborts_since(host, aborts)
    if len(new) != 1:
        failures.append(f"{len(new)} aborts for one in-band link loss")
    check_mdio(mdio)
    if failures:
        raise CheckFailure("; ".join(failures))
    await board.finish()


# Clock loss
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def rx_clock_stop(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {8}
    numbers = host.submit_all(case_blocks("ci_text_100.bin", count=1) + case_blocks("rate_text.bin", count=1,
                                                                                        length=6000))
    losses = await board.read_ok(RX_CLOCK_LOSSES)
    await frame_started(host, numbers[1], 2, delay_us=4)
    stopped = get_sim_time("ns")
    board.phy.stop_clock(cut=True)
    board.log.info("test: receive clock stopped in mid-frame at %.1f us", now_us())

    # Time the watchdog through the clock status register
    rx_bit = 1 << RX
    while not (await board.read_ok(CLOCK_STATUS)) & rx_bit << 8:
        if now_us() - stopped / 1000 > 50:
            raise CheckFailure("receive clock not seen lost within 50 us")
    lost = (get_sim_time("ns") - stopped) / 1000
    board.log.info("test: receive clock lost in CLOCK_STATUS %.1f us after it stopped", lost)
    # The last toggle of the watchdog's divider bit may come 8 RXC cycles
    # before the stop, and its synchronizer takes two ref cycles
    earliest = (int(PARAMETERS.get("LOSS_CYCLES", 250)) - 2) * REF_PERIOD_NS / 1000 - 8 * 8.0 / 1000
    if lost < earliest:
        raise CheckFailure(f"receive clock declared lost after {lost:.2f} us, before {earliest:.2f} us")

    # Every target but rx answers while the clock is away
    await poll_during(board, 40, [
        (IDENTITY, expect_ok(0xFFFF_FFFF, IDENTITY_VALUE)),
        (RESET_STATUS, expect_ok(rx_bit, rx_bit)),
        (CLOCK_STATUS, expect_ok(0x2 | rx_bit << 8, rx_bit << 8)),
        (RX_LINK, expect_status_code(STATUS_CLOCK_STOPPED)),
        (TX_STATUS, expect_ok(0x3, 0x2)),
        (ENGINE_STATUS, expect_ok()),
    ], "receive clock stop")

    # Start the clock again; rx must stay in reset until it has run stable
    restart = get_sim_time("ns")
    board.phy.start_clock()
    board.log.info("test: receive clock running again at %.1f us", now_us())
    while (await board.read_ok(RESET_STATUS)) & rx_bit:
        await Timer(1, "us")
    released = (get_sim_time("ns") - restart) / 1000
    board.log.info("test: rx out of reset %.1f us after the clock returned (stable time %.1f us)",
                   released, stable_us())
    if released < stable_us():
        raise CheckFailure(f"rx left reset {released:.1f} us after the clock returned, "
                           f"before the {stable_us():.1f} us stable time")
    header = await expect_status(board, {8}, restart, limit_us=300)
    if header.block != numbers[0]:
        raise CheckFailure(f"status names block {header.block} as last committed, expected {numbers[0]}")
    count = await board.read_ok(RX_CLOCK_LOSSES) - losses
    if count != 1:
        raise CheckFailure(f"RX_CLOCK_LOSSES rose by {count}")
    await board.wait_done(limit_us=2000)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def usb_clock_stop(dut):
    board = await Board(dut).start()
    host = board.host
    if await board.write(SCRATCH, 0x1234_5678) != STATUS_OK:
        raise CheckFailure("scratch write refused")
    host.submit_all(case_blocks("rate_random.bin", count=2, length=4096) + case_blocks("ci_mix_4k.bin"))
    await board.wait_checked(1, limit_us=1000)

    # Stop the bridge clock for 40 us while the lanes and the MAC keep working
    checked = len(host.checked)
    frames = len(board.phy.receive_log)
    stop = get_sim_time("ns")
    await board.bridge.stop_clock_for(40_000)
    restart = get_sim_time("ns")
    during = len(board.phy.receive_log) - frames
    board.log.info("test: %d frames sent and %d blocks checked during the bridge clock stop", during,
                   len(host.checked) - checked)
    if during == 0:
        raise CheckFailure("no frame left the prototype while the bridge clock was stopped")

    # The first command after the stop is answered only once usb has left reset
    status, value = await board.read(IDENTITY)
    answered = (get_sim_time("ns") - restart) / 1000
    board.log.info("test: identity read status %s, %.1f us after the clock returned, %d commands lost",
                   status, answered, board.registers.lost)
    if status is None:
        status, value = await board.read(IDENTITY)
        answered = (get_sim_time("ns") - restart) / 1000
    if status != STATUS_OK or value != IDENTITY_VALUE:
        raise CheckFailure(f"identity read after the stop gave status {status}, 0x{value:08X}")
    if answered < stable_us():
        raise CheckFailure(f"answered {answered:.1f} us after the clock returned, before the stable time")
    scratch = await board.read_ok(SCRATCH)
    if scratch != 0:
        raise CheckFailure(f"scratch reads 0x{scratch:08X}, a usb reset clears it")
    board.log.info("test: bridge clock stopped for %.0f us, registers answered %.1f us after its return",
                   (restart - stop) / 1000, answered)
    await board.wait_done(limit_us=3000)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def pll_lock_loss(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {9}
    numbers = host.submit_all(case_blocks("ci_mix_4k.bin") + case_blocks("rate_text.bin", count=1, length=6000)
                              + case_blocks("ci_text_100.bin"))
    await frame_started(host, numbers[-2], 2, delay_us=4)

    # Drop the lock for 20 us in mid-frame; ref, rx and usb keep running
    pll_domains = 1 << CORE | 1 << MEM | 1 << TX
    unlock = get_sim_time("ns")
    dut.pll_unlock.value = 1
    board.log.info("test: PLL held in reset at %.1f us, %d blocks checked", now_us(), len(host.checked))
    await Timer(2, "us")
    await poll_during(board, 18, [
        (IDENTITY, expect_ok(0xFFFF_FFFF, IDENTITY_VALUE)),
        (CLOCK_STATUS, expect_ok(0x1 | pll_domains << 8, pll_domains << 8)),
        (RESET_STATUS, expect_ok(pll_domains, pll_domains)),
        (ENGINE_STATUS, expect_status_code(STATUS_CLOCK_STOPPED)),
        (RX_STREAM, expect_ok()),
    ], "PLL lock loss")
    dut.pll_unlock.value = 0
    relock = get_sim_time("ns")
    board.log.info("test: PLL released at %.1f us after %.1f us", now_us(), (relock - unlock) / 1000)

    # Domains come back after the lock wait
    while (await board.read_ok(RESET_STATUS)) & pll_domains:
        await Timer(1, "us")
    back = (get_sim_time("ns") - relock) / 1000
    losses = await board.read_ok(PLL_LOCK_LOSSES)
    board.log.info("test: core, mem and tx out of reset %.1f us after the PLL was released, %d lock losses",
                   back, losses)
    if losses != 1:
        raise CheckFailure(f"PLL_LOCK_LOSSES reads {losses}")
    if back < 10.0:
        raise CheckFailure(f"domains left reset {back:.1f} us after the PLL restarted, before the 10 us lock wait")
    await board.wait_done(limit_us=3000)
    await board.finish()


# PLL lock loss against the SDRAM contents limit
async def lock_loss_midtraffic(dut, duration_us, code, contents_lost):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {code}
    await board.start_trace_capture()
    numbers = host.submit_all(case_blocks("ci_mix_4k.bin") + case_blocks("rate_text.bin", count=1, length=6000)
                              + case_blocks("ci_text_100.bin"))
    await frame_started(host, numbers[-2], 2, delay_us=4)
    aborts = len(host.session.aborts)
    memory = board.sdram_restarts()

    # Lose the lock in mid-frame, then wait for the domains
    pll_domains = 1 << CORE | 1 << MEM | 1 << TX
    unlock = get_sim_time("ns")
    await board.lose_pll_lock(duration_us)
    while (await board.read_ok(RESET_STATUS)) & pll_domains:
        await Timer(1, "us")
    board.log.info("test: core, mem and tx out of reset %.1f us after the PLL was released",
                   (get_sim_time("ns") - unlock) / 1000 - duration_us)
    control = await board.read_ok(TRACE_CONTROL)
    failures = []

    # One status frame, with the new code, and no stale one ahead of it
    try:
        header = await expect_status(board, {code}, unlock, limit_us=1500)
        board.log.info("test: status frame code %d names block %d", header.code, header.block)
    except CheckFailure as error:
        failures.append(str(error))
    statuses = [h for when, h, _ in host.received if h is not None and h.type == fr.TYPE_STATUS and when > unlock]
    if [h.code for h in statuses] != [code]:
        failures.append(f"status frames after the lock loss carry codes {[h.code for h in statuses]}, "
                        f"expected one with {code}")
    new = aborts_since(host, aborts)
    if [entry[1] for entry in new] != [code]:
        failures.append(f"aborts after the lock loss {new}")
    abort = await board.read_ok(RX_ABORT)
    if abort & 0xFF != code:
        failures.append(f"receive ABORT register holds code {abort & 0xFF}")
    board.log.info("test: trace CONTROL 0x%08X once core is back", control)

    # What the SDRAM model saw: an outage, and a whole power-up after a contents loss
    after = board.sdram_restarts()
    outages = after["outages"] - memory["outages"]
    losses = after["losses"] - memory["losses"]
    board.log.info("test: SDRAM model saw %d clock outages and %d contents losses", outages, losses)
    if outages != 1:
        failures.append(f"SDRAM model saw {outages} clock outages")
    if contents_lost:
        if losses != 1:
            failures.append(f"SDRAM model saw {losses} contents losses")
        await board.wait_memory(limit_us=400)
        after = board.sdram_restarts()
        wait_ns = after["first_command_ns"] - after["power_start_ns"]
        board.log.info("test: first SDRAM command %.1f us after the clock returned, %d refreshes before "
                       "the mode register", wait_ns / 1000, after["refreshes"])
        if after["first_command_ns"] < 0 or wait_ns < SDRAM_POWER_UP_US * 1000:
            failures.append(f"SDRAM restarted {wait_ns / 1000:.1f} us after the clock returned, "
                            f"power-up wait {SDRAM_POWER_UP_US:.0f} us")
        if after["refreshes"] < SDRAM_INIT_REFRESHES:
            failures.append(f"{after['refreshes']} refreshes in the power-up sequence")
        if not control & 1 << 3:
            failures.append(f"trace CONTROL 0x{control:08X} does not show the capture BROKEN")
    elif losses:
        failures.append(f"SDRAM model saw {losses} contents losses in a {duration_us} us outage")

    # Traffic goes on with the rings and credits restarted
    for failure in failures:
        board.log.error("test: %s", failure)
    await board.wait_done(limit_us=3000)
    await check_full_credit(board)
    host.submit_all(case_blocks("ci_records_1k.bin") + case_blocks("ci_repeat_2k.bin"))
    await board.wait_done(limit_us=1500)
    if failures:
        raise CheckFailure("; ".join(failures))
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def pll_lock_loss_10us(dut):
    await lock_loss_midtraffic(dut, 10, 9, contents_lost=False)


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def pll_lock_loss_100us(dut):
    await lock_loss_midtraffic(dut, 100, 14, contents_lost=True)


# Link cases
@cocotb.test(timeout_time=40, timeout_unit="ms")
async def link_down_limit_100(dut):
    board = await Board(dut, speed=100).start()
    host = board.host
    host.expected_aborts = {7}
    host.submit_all(case_blocks("rate_random.bin", count=1, length=12000))
    starts = []
    cocotb.start_soon(watch_starts(dut, starts))
    limit = LINK_DOWN_LAST_START_100_NS
    gap_ns = 2 * GAP_BYTES * 40.0
    nearest = []
    late = []

    # Place the in-band link-down status so that the next back-to-back
    # output frame would start near the limit after it. Only an output frame
    # that is not its block's last is followed by another at the gap.
    def followed(index):
        header = host.received[index][1]
        return (header is not None and header.type == fr.TYPE_OUTPUT
                and header.offset + header.payload_length < header.length)

    for offset in (-54, 66, 186, 306, 426):
        while True:
            await FallingEdge(dut.rgmii_tx_ctl)
            ended = get_sim_time("ns")
            await Timer(100, "ns")
            if host.received and host.received[-1][0] >= ended and followed(len(host.received) - 1):
                break
        await Timer(round(ended + gap_ns - limit + offset - get_sim_time("ns")), "ns")
        watch = cocotb.start_soon(status_down(dut))
        await board.phy.link_down()
        down = await watch
        await Timer(30, "us")
        up = get_sim_time("ns")
        await board.phy.link_up()
        after = [start - down for start in starts if down < start < up]
        board.log.info("test: offset %+d ns, link down in band at %.3f us, starts after it at %s ns", offset,
                       down / 1000, [round(value) for value in after])
        nearest += [value for value in after if value <= limit]
        late += [value for value in after if value > limit]
        await expect_status(board, {7}, down, limit_us=600)

    await board.wait_done(limit_us=8000)
    await board.finish()
    board.log.info("test: limit %.0f ns, starts after the status down %s", limit,
                   [round(value) for value in sorted(nearest)])
    if late:
        raise CheckFailure(f"{len(late)} frames started later than {limit:.0f} ns after the in-band link-down "
                           f"status, first {late[0]:.0f} ns")
    if not nearest:
        raise CheckFailure("no frame started after the in-band status showed the link down, "
                           "so the limit was not approached")


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def speed_change_link_up(dut):
    board = await Board(dut).start()
    host = board.host
    host.submit_all(case_blocks("rate_text.bin", count=1, length=6000) + case_blocks("ci_text_100.bin", count=1))
    while host.session.pending_input():
        await Timer(1, "us")
    await board.phy.idle()

    # Change the in-band speed with the link up, 2 us into the output frame
    # that follows the first one
    while not any(header is not None and header.type == fr.TYPE_OUTPUT for _, header, _ in host.received):
        await Timer(1, "us")
    await RisingEdge(dut.rgmii_tx_ctl)
    await Timer(2, "us")
    if not int(dut.rgmii_tx_ctl.value):
        raise CheckFailure("no output frame on the wire at the speed change")
    statuses = len([1 for _, header, _ in host.received if header is not None and header.type == fr.TYPE_STATUS])
    changed = get_sim_time("ns")
    board.phy.set_speed(100)
    board.log.info("test: in-band speed 100 Mb/s with the link up at %.1f us, in an output frame", now_us())
    await board.wait_done(limit_us=8000)
    await check_speed_registers(board, 100)
    period = await txc_period_ns(board)
    if abs(period - 40.0) > 0.1:
        raise CheckFailure(f"TXC period {period:.2f} ns after the change to 100 Mb/s")
    after = len([1 for _, header, _ in host.received if header is not None and header.type == fr.TYPE_STATUS])
    if host.session.aborts or after != statuses:
        raise CheckFailure(f"a speed change with the link up gave aborts {host.session.aborts} and "
                           f"{after - statuses} status frames")
    if await board.read_ok(RX_CLOCK_LOSSES) != 0:
        raise CheckFailure("the speed change counted as a receive clock loss")
    broken = [error for when, header, error in host.received if header is None and when > changed]
    if broken:
        raise CheckFailure(f"{len(broken)} frames from the prototype dropped after the speed change, first: "
                           f"{broken[0]}")
    check_phy_frames(board)

    # Traffic in both directions at the new speed
    host.submit_all(case_blocks("ci_mix_4k.bin"))
    await board.wait_done(limit_us=6000)
    check_phy_frames(board)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def rx_clock_stop_autoneg(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {7, 8}
    numbers = host.submit_all(case_blocks("ci_text_100.bin", count=1) + case_blocks("rate_text.bin", count=1,
                                                                                        length=6000))
    await frame_started(host, numbers[1], 1, delay_us=3)
    losses = await board.read_ok(RX_CLOCK_LOSSES)
    abort_count = (await board.read_ok(RX_ABORT)) >> 8 & 0xFF
    stream = await board.read_ok(RX_STREAM) & 0xFFFF

    # Negotiate again with RXC stopped for longer than the watchdog allows
    down = get_sim_time("ns")
    await board.phy.link_down(cut=True)
    await Timer(5, "us")
    board.phy.stop_clock()
    board.log.info("test: receive clock stopped during negotiation at %.1f us", now_us())
    await Timer(30, "us")
    board.phy.set_speed(100)
    board.phy.start_clock()
    await Timer(5, "us")
    await board.phy.link_up()
    board.log.info("test: link up at 100 Mb/s at %.1f us", now_us())

    # The code-7 abort, then the rx reset's code-8 abort, and one status frame
    header = await expect_status(board, {8}, down, limit_us=1500)
    await board.wait_done(limit_us=8000)
    count = await board.read_ok(RX_CLOCK_LOSSES) - losses
    abort = await board.read_ok(RX_ABORT)
    statuses = [h for when, h, _ in host.received if h is not None and h.type == fr.TYPE_STATUS and when > down]
    board.log.info("test: %d receive clock losses, ABORT 0x%04X, status frames %s", count, abort,
                   [(h.stream, h.code) for h in statuses])
    if count != 1:
        raise CheckFailure(f"RX_CLOCK_LOSSES rose by {count}")
    if abort & 0xFF != 8 or ((abort >> 8) - abort_count) & 0xFF != 2:
        raise CheckFailure(f"ABORT reads 0x{abort:04X}, expected two aborts ending with code 8")
    if len(statuses) != 1 or header.stream != (stream + 2) & 0xFFFF:
        raise CheckFailure(f"status frames {[(h.stream, h.code) for h in statuses]}, expected one with code 8 "
                           f"and stream {stream + 2}")
    await check_speed_registers(board, 100)
    host.submit_all(case_blocks("ci_records_1k.bin"))
    await board.wait_done(limit_us=4000)
    await board.finish()


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def phy_interrupt(dut):
    board = await Board(dut, phy_interrupt=True).start()
    host = board.host
    host.expected_aborts = {7}
    phy = board.phy
    mdio = await start_mdio(board)

    # Release the pin at every status read, as a PHY that clears it there
    async def clear_on_read():
        seen = len(mdio.polls())
        while True:
            await Timer(1, "us")
            if len(mdio.polls()) != seen:
                seen = len(mdio.polls())
                phy.clear_interrupt()

    cocotb.start_soon(clear_on_read())

    # In-band status off, 1,000 Mb/s forced, MDIO polling on
    if await board.write(RX_CONTROL, 1 | SPEED_FIELD[1000] << 1) != STATUS_OK:
        raise CheckFailure("receive CONTROL write refused")
    enabled = get_sim_time("ns")
    await set_mdio_control(board, PHY_ADDRESS, polling=True)
    await wait_poll(board, mdio, enabled, limit_us=1500)
    phy.interrupt_enabled = True
    numbers = host.submit_all(case_blocks("ci_text_100.bin", count=1) + case_blocks("rate_text.bin", count=1,
                                                                                        length=6000))
    await frame_started(host, numbers[1], 1, delay_us=3)

    # A link loss pulls the pin, which starts a status read at once
    polls = len(mdio.polls())
    mdio.link = False
    await phy.link_down()
    if str(dut.phy_int_n.value) != "0":
        await FallingEdge(dut.phy_int_n)
    pulled = get_sim_time("ns")
    while not await board.read_ok(RX_LINK) & 0x10:
        if now_us() - pulled / 1000 > INTERRUPT_LINK_US + 5:
            raise CheckFailure(f"link not taken as down {INTERRUPT_LINK_US + 5:.1f} us after the PHY interrupt")
    seen_us = now_us() - pulled / 1000
    read_us = (mdio.polls()[polls] - pulled) / 1000 if len(mdio.polls()) > polls else None
    board.log.info("test: status read decoded %s us after the pin, link down in LINK %.1f us after it "
                   "(bound %.1f us)", "no" if read_us is None else f"{read_us:.1f}", seen_us, INTERRUPT_LINK_US)
    if read_us is None or read_us > MDIO_FRAME_US:
        raise CheckFailure(f"the status read did not start at once after the pin: {read_us} us")

    # The link returns with another interrupt, and the stream goes on
    await Timer(20, "us")
    mdio.link = True
    returned = get_sim_time("ns")
    await phy.link_up()
    await expect_status(board, {7}, returned, limit_us=INTERRUPT_LINK_US + 300)
    await board.wait_done(limit_us=3000)
    check_mdio(mdio)
    await board.finish()
