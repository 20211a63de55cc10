# Domain resets across the record and report crossings

import random

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from board import DOMAINS, ENGINE_IN_READ, RESET_CONTROL, RESET_STATUS, Board
from host import CheckFailure, fr
from knobs import Knobs
from model import CASES
from test_mac_cases import SLOT_ERROR, TX_STATUS, abort_state, wait_register
from test_records import ENGINE_STATUS, RECORD_ERROR, SLOT_MAGIC, check_each_once
from test_recovery import RECORD_MAGIC, TX_SLOT_ERRORS, hold_replies, raise_failures, release_replies, status_frames
from test_top import check_full_credit, input_ring_key

LIMIT_MS = 20
SOURCES = ("rate_text.bin", "rate_records.bin", "rate_repeat.bin", "rate_random.bin", "rate_mix_fine.bin")

# Trials of the record request: receive clock stopped for this long in all,
# or None for an rx reset pulse written while the clock is stopped
RECORD_TRIALS = ((14, 31), (45, 32), (None, 33))
LOSS_LIMIT_US = 10

# Report crossing: trials of a tx reset, stopped once enough have landed
REPORT_LANDINGS = 3
SLOT_TRIALS = 60
LOSS_TRIALS = 80


def drawn_blocks(seed, count, longest):
    """Blocks of 1 to longest bytes cut from the rate files at places drawn from seed"""
    draw = random.Random(seed)
    files = {name: (CASES / name).read_bytes() for name in SOURCES}
    blocks = []
    for _ in range(count):
        data = files[draw.choice(SOURCES)]
        length = draw.randint(1, longest)
        start = draw.randrange(len(data) - length)
        blocks.append(data[start:start + length])
    return blocks


def level(signal):
    text = str(signal.value)
    return int(text) if text in ("0", "1") else None


class CrossingWatch:
    """Requests, takes and resets of one dfl_cdc_handshake, with their times in ns"""

    SIGNALS = {"launch": "src_outstanding", "take": "dst_pending", "source": "src_rst_all_n",
               "target": "dst_rst_all_n"}

    def __init__(self, crossing, on_take=None, kinds=("launch", "take", "source", "target")):
        self.crossing = crossing
        self.on_take = on_take
        self.events = []
        self.running = True
        for kind in kinds:
            cocotb.start_soon(self._follow(getattr(crossing, self.SIGNALS[kind]), kind))

    async def _follow(self, signal, kind):
        while self.running:
            await signal.value_change
            value = level(signal)
            if value is None:
                continue
            now = get_sim_time("ns")
            if kind == "take" and value and self.on_take is not None:
                self.on_take(now)
            elif kind in ("launch", "take"):
                if value:
                    self.events.append((now, kind))
            elif not value:
                self.events.append((now, "reset"))

    def since(self, start_ns):
        return [(when, kind) for when, kind in self.events if when >= start_ns]

    def stop(self):
        self.running = False


async def stop_at_read(board, key, hits, state):
    """Stop the receive clock at the SDRAM READ of the burst holding key, once the hook has changed a word"""
    model = board.sdram_model()
    while state["stopped_ns"] is None:
        await model.read_cycle.value_change
        if board.sdram_hook_hits() == hits:
            continue
        burst = int(model.read_bank.value) << 19 | int(model.read_row.value) << 6 | int(model.read_column.value) >> 3
        if burst == key >> 3:
            board.phy.stop_clock()
            state["stopped_ns"] = get_sim_time("ns")
            board.log.info("test: receive clock stopped at %.3f us, at the READ of key 0x%06X", get_sim_time("us"),
                           key)


async def record_trial(board, watch, number, stop_us, seed):
    """One stream of four blocks with record 3 spoilt, the receive clock stopped
    from its READ to past the record error, and the check that the code-12 abort
    follows the rx reset. Returns the failures."""
    host = board.host
    failures = []
    blocks = drawn_blocks(seed, 4, 3000)
    before = await abort_state(board)
    first = list(range(host.session.next_block, host.session.next_block + len(blocks)))
    start = await board.read_ok(ENGINE_IN_READ)
    record_unit = (start + sum(fr.record_units(len(block)) for block in blocks[:3])) & 0xFFFFF
    key = input_ring_key(record_unit, 0)
    mode = f"clock stopped {stop_us} us" if stop_us else "rx reset pulse with the clock stopped"
    board.log.info("test: trial %d (%s), blocks %s of %s bytes, record of block %d at unit 0x%05X", number, mode,
                   first, [len(block) for block in blocks], first[3], record_unit)

    # Spoil the magic value of record 3 as it is written, stop RXC at its READ
    hits = board.sdram_hook_hits()
    board.arm_sdram_hook(0xFFFF_FFFF_0000_FFFF, first[3] << 32 | RECORD_MAGIC, 0x1)
    state = {"stopped_ns": None}
    cocotb.start_soon(stop_at_read(board, key, hits, state))
    host.submit_all(blocks)
    deadline = get_sim_time("us") + 1000
    while state["stopped_ns"] is None:
        if get_sim_time("us") > deadline:
            state["stopped_ns"] = 0
            raise CheckFailure(f"trial {number}: no READ of the record at unit 0x{record_unit:05X} within 1000 us")
        await Timer(200, "ns")
    stopped = state["stopped_ns"]
    host.hold(True)
    held = hold_replies(host, 0)

    # Wait for the record error with the receive clock stopped
    await wait_register(board, ENGINE_STATUS, RECORD_ERROR, RECORD_ERROR, limit_us=8)
    met = get_sim_time("ns")
    if board.sdram_hook_hits() != hits + 1:
        raise CheckFailure(f"trial {number}: write hook changed {board.sdram_hook_hits() - hits} words")
    board.log.info("test: engine STATUS bit 2 set %.2f us after the stop", (met - stopped) / 1000)

    # Reset rx by the clock loss or by a pulse that spans the clock's return
    if stop_us:
        await Timer(round(stopped + stop_us * 1000 - get_sim_time("ns")), "ns")
    else:
        rx_bit = 1 << DOMAINS["rx"]
        await board.write(RESET_CONTROL, rx_bit)
        await wait_register(board, RESET_STATUS, rx_bit, rx_bit, limit_us=4)
        if get_sim_time("ns") - stopped > (LOSS_LIMIT_US - 1) * 1000:
            raise CheckFailure(f"trial {number}: clock stopped for {(get_sim_time('ns') - stopped) / 1000:.1f} us "
                               "before the pulse, the case was not reached")
    board.phy.start_clock()
    back = get_sim_time("ns")
    board.log.info("test: receive clock back after %.1f us", (back - stopped) / 1000)

    # Check that the first request after the stop met a reset of its crossing before rx took it
    await board.wait_domains(limit_us=200)
    events = watch.since(stopped)
    launches = [when for when, kind in events if kind == "launch"]
    board.log.info("test: record crossing events from the stop (us, kind) %s",
                   [(round(when / 1000, 3), kind) for when, kind in events[:8]])
    reached = False
    if launches:
        later = [kind for when, kind in events if when > launches[0]]
        reached = later[:1] == ["reset"]
    if not reached:
        raise CheckFailure(f"trial {number}: no record request met the crossing reset untaken, the case was not "
                           "reached")

    # Status after the return, then the host answers it
    try:
        await host.wait_frame(fr.TYPE_STATUS, 300, after_ns=back)
    except CheckFailure as error:
        failures.append(f"trial {number}: {error}")
    release_replies(host)
    host.hold(False)
    board.log.info("test: %d replies held while the clock was stopped", len(held))
    try:
        await host.wait_frame(fr.TYPE_STATUS, 300, after_ns=back, match=lambda header: header.code == 12)
    except CheckFailure as error:
        failures.append(f"trial {number}: code 12 after the rx reset: {error}")

    # The record error clears once the blocks dispatched before the record are done
    deadline = get_sim_time("us") + (0 if failures else 300)
    status = await board.read_ok(ENGINE_STATUS)
    while status & RECORD_ERROR and get_sim_time("us") < deadline:
        await Timer(5, "us")
        status = await board.read_ok(ENGINE_STATUS)
    cleared = get_sim_time("ns")
    await Timer(20, "us")
    frames = [(round((when - back) / 1000, 1), header.code, header.stream, header.block)
              for when, header, _ in host.received
              if header is not None and header.type == fr.TYPE_STATUS and when > stopped]
    after = await abort_state(board)
    board.log.info("test: status frames (us after the return, code, stream, block) %s, engine STATUS 0x%08X "
                   "%.1f us after the return, abort state %s -> %s", frames, status, (cleared - back) / 1000, before,
                   after)

    # Code 8 then code 12, or one frame of the code-12 abort for both
    stream = before[0]
    two = [(8, (stream + 1) & 0xFFFF, first[3]), (12, (stream + 2) & 0xFFFF, first[2])]
    if [frame[1:] for frame in frames] not in (two, two[1:]):
        failures.append(f"trial {number}: status frames (us after the return, code, stream, block) {frames}, "
                        f"expected {two} or the last alone")
    if (after[3] - before[3]) & 0xFF != 2 or after[2] != 12:
        failures.append(f"trial {number}: abort state {before} -> {after}, expected code 8 and then code 12")
    if status & RECORD_ERROR:
        failures.append(f"trial {number}: engine STATUS 0x{status:08X}, the record abort still waits")
    if failures:
        await board.dump_registers()
        return failures

    # Block 3 goes again in the new stream, and every block comes back
    await board.wait_done(limit_us=2000)
    again = [when for when, header in host.sent if header.type == fr.TYPE_INPUT and header.block == first[3]
             and when > back]
    if not again:
        return [f"trial {number}: block {first[3]} was not sent again after the return"]
    return []


# A bad-record request launched while the receive clock is stopped
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def record_request_rx_clock_loss(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {8, 12}
    numbers = []
    watch = CrossingWatch(dut.u_top.u_mac.u_core.u_record)
    for number, (stop_us, seed) in enumerate(RECORD_TRIALS, 1):
        start = host.session.next_block
        failures = await record_trial(board, watch, number, stop_us, seed)
        numbers += list(range(start, host.session.next_block))
        raise_failures(board, failures)
    watch.stop()
    board.log.info("test: %d trials, every one reached a request dropped by the crossing reset", len(RECORD_TRIALS))
    check_each_once(board, numbers)
    await check_full_credit(board)
    await board.finish()


class ReportWatch:
    """Transmit reports that rx takes after the tx side of their crossing has gone into reset"""

    def __init__(self, board):
        self.crossing = board.dut.u_top.u_mac.u_core.u_tx_report
        self.log = board.log
        self.landed = []
        self.resets = 0
        self.watch = CrossingWatch(self.crossing, self._take, kinds=("take",))

    # Count a take in the rx cycles between the source's reset and the
    # target's, where rx copies the word that the source held at its reset
    def _take(self, now):
        if level(self.crossing.src_rst_all_n) == 0:
            word = int(self.crossing.request_cdc_data.value)
            self.landed.append((now, word))
            done = word & 0xFFFF_FFFF if word >> 32 & 1 else "not valid"
            self.log.info("test: report taken at %.3f us with its tx side in reset by tx reset %d, loss count %d, "
                          "slot errors %d, done block %s", now / 1000, self.resets, word >> 49 & 0xFF,
                          word >> 33 & 0xFFFF, done)

    def count(self):
        return len(self.landed)


async def reset_tx(board, report):
    report.resets += 1
    board.log.info("test: tx reset %d at %.3f us", report.resets, get_sim_time("us"))
    await board.write(RESET_CONTROL, 1 << DOMAINS["tx"])


# A tx reset while the reader waits at an open slot error
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def tx_reset_report_zeros_slot(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {13}
    failures = []
    draw = random.Random(41)

    # Ten blocks with the slot descriptor of block 3 spoilt as the engine writes it
    held = hold_replies(host, fr.ACK_SKIP)
    before = await abort_state(board)
    numbers = host.submit_all(drawn_blocks(40, 10, 2000))
    error_block = numbers[3]
    board.arm_sdram_hook(0xFFFF_FFFF_0000_FFFF, error_block << 32 | SLOT_MAGIC, 0x1)
    header = await host.wait_frame(fr.TYPE_STATUS, 1500, match=lambda header: header.code == 13)
    await wait_register(board, TX_STATUS, SLOT_ERROR, SLOT_ERROR, limit_us=100)
    opened = await abort_state(board)
    errors = await board.read_ok(TX_SLOT_ERRORS)
    board.log.info("test: code 13 on stream %d naming block %d, SLOT_ERROR %d, abort state %s", header.stream,
                   header.offset, errors, opened)
    if (header.stream, header.offset, errors) != ((before[0] + 1) & 0xFFFF, error_block, 1):
        raise CheckFailure(f"status frame of stream {header.stream} names block {header.offset} with SLOT_ERROR "
                           f"{errors}, expected stream {before[0] + 1}, block {error_block} and 1")

    # Reset tx at drawn times until enough resets have landed on a report in flight
    report = ReportWatch(board)
    trials = 0
    since = get_sim_time("ns")
    while report.count() < REPORT_LANDINGS and trials < SLOT_TRIALS and not failures:
        await Timer(draw.randrange(6_000_000, 12_000_000), "ps")
        trials += 1
        landed = report.count()
        await reset_tx(board, report)
        await board.wait_domains(limit_us=100)
        await Timer(draw.randrange(4_000_000, 8_000_000), "ps")
        state = await abort_state(board)
        count = await board.read_ok(TX_SLOT_ERRORS)
        stopped = await board.read_ok(TX_STATUS) & SLOT_ERROR
        wrong = [(header.code, header.stream, header.offset) for header in status_frames(host, since)
                 if (header.code, header.stream, header.offset) != (13, opened[0], error_block)]
        if state[0] != opened[0] or state[3] != opened[3] or count != 1 or not stopped or wrong:
            failures.append(f"tx reset {trials} ({'landed on' if report.count() > landed else 'clear of'} a report "
                            f"in flight): abort state {opened} -> {state}, SLOT_ERROR {count}, reader "
                            f"{'stopped' if stopped else 'running'}, other status frames {wrong}")
    report.watch.stop()
    board.log.info("test: %d tx resets, %d landed on a report in flight", trials, report.count())
    if not failures and not report.count():
        failures.append(f"none of {trials} tx resets landed on a report in flight, the case was not reached")
    if failures:
        await board.dump_registers()
        raise_failures(board, failures)

    # Skip the slot and finish
    release_replies(host)
    skips = [frame for frame in held if frame.header.code & fr.ACK_SKIP]
    if not skips:
        raise CheckFailure(f"the host held no skip of block {error_block}")
    await host.send_raw(fr.build(skips[-1]))
    await board.wait_done(limit_us=3000)
    final = await abort_state(board)
    codes = [code for _, code, _ in host.session.aborts]
    board.log.info("test: aborts seen by the host %s, abort state %s -> %s", host.session.aborts, before, final)
    if codes != [13] or (final[3] - before[3]) & 0xFF != 1:
        raise CheckFailure(f"aborts {host.session.aborts}, abort count {before[3]} -> {final[3]}, expected one "
                           "with code 13")
    check_each_once(board, numbers)
    await check_full_credit(board)
    await board.finish()


# tx resets in mid-stream after a contents loss
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def tx_reset_report_zeros_loss(dut):
    board = await Board(dut).start()
    knobs = Knobs(board)
    host = board.host
    host.expected_aborts = {14}
    draw = random.Random(51)

    # Maintenance with nothing in flight, one code-14 status frame
    before = await abort_state(board)
    entered = get_sim_time("ns")
    await knobs.enter_maintenance()
    header = await host.wait_frame(fr.TYPE_STATUS, 100, after_ns=entered, match=lambda header: header.code == 14)
    await Timer(max(1, round(entered + 20_000 - get_sim_time("ns"))), "ns")
    await knobs.leave_maintenance()
    board.log.info("test: code 14 on stream %d, maintenance left at %.1f us", header.stream, get_sim_time("us"))
    if header.stream != (before[0] + 1) & 0xFFFF:
        raise CheckFailure(f"code-14 status frame of stream {header.stream}, expected {before[0] + 1}")
    lost = await abort_state(board)

    # Streams of blocks with tx resets at drawn times until enough have landed
    report = ReportWatch(board)
    numbers = []
    trials = 0
    seed = 50
    while report.count() < REPORT_LANDINGS and trials < LOSS_TRIALS:
        numbers += host.submit_all(drawn_blocks(seed, 40 if seed == 50 else 20, 4000))
        seed += 1
        while not host.session.idle() and report.count() < REPORT_LANDINGS and trials < LOSS_TRIALS:
            await Timer(draw.randrange(12_000_000, 40_000_000), "ps")
            trials += 1
            await reset_tx(board, report)
        board.log.info("test: %d blocks sent, %d tx resets, %d landed on a report in flight", len(numbers), trials,
                       report.count())
    await board.wait_done(limit_us=4000)
    report.watch.stop()

    # One abort in all, every block back
    after = await abort_state(board)
    codes = [code for _, code, _ in host.session.aborts]
    board.log.info("test: %d tx resets, %d landed on a report in flight, aborts seen by the host %s, abort state "
                   "%s -> %s", trials, report.count(), host.session.aborts, lost, after)
    failures = []
    if codes != [14] or after[3] != lost[3]:
        failures.append(f"aborts {host.session.aborts}, abort count {lost[3]} -> {after[3]} after the code-14 one")
    if not report.count():
        failures.append(f"none of {trials} tx resets landed on a report in flight, the case was not reached")
    raise_failures(board, failures)
    check_each_once(board, numbers)
    await check_full_credit(board)
    await board.finish()
