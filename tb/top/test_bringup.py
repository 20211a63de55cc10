# Bench bring-up: identification and the scans on moved board windows

import hashlib
import subprocess
import sys

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from board import IDENTITY, IDENTITY_VALUE, Board, rx_window
from host import HOST_MAC, CheckFailure, fr
from knobs import (MAINTENANCE, RX_DELAY_RESET, SOURCE_HASH, VERSION, VERSION_EXPECTED, Knobs, bench_module,
                   drive_bench)
from model import ROOT, case_blocks

LIMIT_MS = 30

# Board of the receive test: the data traces 1.1 ns shorter than RXC's path
# against the budget, which moves the window up by 44 taps to 48 to 123
RX_SHIFT_NS = 1.1
RX_SCAN_STEP = 4

# Boards of the SDRAM tests. A round trip 2.0 ns longer than the budget
# assumes (design review row B4, 1.0 ns each way) lies in the band of 2.927
# to 3.979 ns that no setting passes (External Interface Timing), so the scan
# must find nothing. A round trip 4.0 ns longer (5.0 ns) passes on edge 1 at
# phases 5 to 9.
SDRAM_BAND_EXTRA_NS = 1.0
SDRAM_EXTRA_NS = 2.0
SDRAM_WINDOW = range(5, 10)
SDRAM_SCAN_PHASES = range(0, 32, 8)

ACCESS_LIMIT_S = 50e-6


def traffic():
    return case_blocks("ci_mix_4k.bin") + case_blocks("ci_text_100.bin")


def source_hash():
    """Low 32 bits of the source hash as the host-port specification defines it"""
    digest = hashlib.sha256()
    files = sorted(path for folder in ("rtl", "constraints") for path in (ROOT / folder).rglob("*")
                   if path.is_file())
    for path in sorted(files, key=lambda path: str(path.relative_to(ROOT))):
        content = path.read_bytes()
        digest.update(str(path.relative_to(ROOT)).encode() + b"\0" + len(content).to_bytes(8, "little") + content)
    return int.from_bytes(digest.digest()[-4:], "big")


async def send_traffic(board, label, limit_us=3000):
    host = board.host
    before = len(host.checked)
    blocks = traffic()
    host.submit_all(blocks)
    await board.wait_done(limit_us=limit_us)
    board.log.info("test: %s: %d blocks match the model at %.1f us", label, len(host.checked) - before,
                   get_sim_time("us"))


# IDENTITY, VERSION and SOURCE_HASH through the bridge
@cocotb.test(timeout_time=2, timeout_unit="ms")
async def identification(dut):
    board = await Board(dut).start(link=False, memory=False)
    identity = await board.read_ok(IDENTITY)
    version = await board.read_ok(VERSION)
    image_hash = await board.read_ok(SOURCE_HASH)
    board.log.info("test: IDENTITY 0x%08X, VERSION 0x%08X, SOURCE_HASH 0x%08X", identity, version, image_hash)

    script = ROOT / "flow" / "source_hash.py"
    if not script.exists():
        raise CheckFailure(f"{script.relative_to(ROOT)} is missing")
    result = subprocess.run([sys.executable, str(script)], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckFailure(f"{script.relative_to(ROOT)} exited with {result.returncode}: {result.stderr.strip()}")
    try:
        printed = int(result.stdout.split()[-1], 16)
    except (IndexError, ValueError):
        raise CheckFailure(f"{script.relative_to(ROOT)} printed {result.stdout!r}")
    own = source_hash()
    board.log.info("test: flow/source_hash.py prints 0x%08X, the rule of the specification gives 0x%08X",
                   printed, own)

    failures = []
    if identity != IDENTITY_VALUE:
        failures.append(f"IDENTITY 0x{identity:08X}")
    if version != VERSION_EXPECTED:
        failures.append(f"VERSION 0x{version:08X}, expected 0x{VERSION_EXPECTED:08X}")
    if printed != own:
        failures.append(f"flow/source_hash.py prints 0x{printed:08X}, the specification's rule gives 0x{own:08X}")
    if image_hash != printed:
        failures.append(f"SOURCE_HASH 0x{image_hash:08X}, flow/source_hash.py prints 0x{printed:08X}")
    if await board.write(SOURCE_HASH, 0) == 0 or await board.read_ok(SOURCE_HASH) != image_hash:
        failures.append("a write to SOURCE_HASH was taken")
    if failures:
        raise CheckFailure("; ".join(failures))


async def receive_scan(board, knobs):
    """Show that the reset tap count fails, then run the host tool's receive scan"""
    bench = bench_module()
    first, last = rx_window(RX_SHIFT_NS)
    fields = await knobs.rx_delay()
    if fields["reached"] != RX_DELAY_RESET:
        raise CheckFailure(f"RX_DELAY {fields} after power-up")

    # At 42 every probe comes in mis-sampled and fails its FCS, so the design does not answer
    probe = bench.rx_scan(HOST_MAC, settings=[RX_DELAY_RESET], frames=2, settle=2e-6, answer_wait=8e-6,
                          step_limit=50e-6, log=board.log.info)
    reset = await drive_bench(board, probe)
    board.log.info("test: at the reset value: %s", reset.results[0].detail)
    if reset.results[0].passed or reset.window is not None or not reset.results[0].detail.startswith("0 of"):
        raise CheckFailure(f"tap {RX_DELAY_RESET} passes on a board whose window is {first} to {last}")
    if board.phy.missampled == 0:
        raise CheckFailure("the PHY model mis-sampled no frame at the reset value")

    # The scan over the whole range
    scan = bench.rx_scan(HOST_MAC, settings=range(0, 128, RX_SCAN_STEP), frames=2, settle=2e-6,
                         answer_wait=8e-6, step_limit=100e-6, log=board.log.info)
    result = await drive_bench(board, scan)
    if result.window is None:
        raise CheckFailure(f"the receive scan found no window, the board's is {first} to {last}")
    found = (result.settings[result.window.first], result.settings[result.window.last])
    board.log.info("test: receive scan window %d to %d, set %d; the board passes %d to %d",
                   found[0], found[1], result.chosen, first, last)
    if found[0] < first or found[1] > last or found[0] - first >= RX_SCAN_STEP or last - found[1] >= RX_SCAN_STEP:
        raise CheckFailure(f"scan window {found[0]} to {found[1]}, the board passes {first} to {last}")
    if abs(result.chosen - (first + last) / 2) > RX_SCAN_STEP:
        raise CheckFailure(f"scan set {result.chosen}, the middle of the board's window is {(first + last) / 2}")
    fields = await knobs.rx_delay()
    if fields["reached"] != result.chosen or fields["target"] != result.chosen:
        raise CheckFailure(f"RX_DELAY {fields} after the scan set {result.chosen}")
    return result.chosen


def start_host(board):
    """Start the host session from the last status frame that the scan took"""
    frames = [frame for frame in board.bench_frames if frame.header.type in (fr.TYPE_STATUS, fr.TYPE_CREDIT)]
    if not frames:
        raise CheckFailure("the scan took no status or credit frame")
    board.host.session.handle(frames[-1])
    board.log.info("test: host session starts from %s", fr.describe(frames[-1]))
    board.host.start()


async def check_rx_delay(board, knobs, chosen, label):
    fields = await knobs.rx_delay()
    board.log.info("test: after %s RX_DELAY reads %s", label, fields)
    if fields["reached"] != chosen or fields["target"] != chosen or fields["stepping"]:
        raise CheckFailure(f"RX_DELAY {fields} after {label}, the scan set {chosen}")
    if not rx_window(RX_SHIFT_NS)[0] <= board.rx_taps() <= rx_window(RX_SHIFT_NS)[1]:
        raise CheckFailure(f"the delay cells hold {board.rx_taps()} taps after {label}, RX_DELAY reads {chosen}")


# Receive window moved off 42, found by the host tool's scan, then traffic
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def rx_scan_moved_window(dut):
    board = await Board(dut, rx_shift_ns=RX_SHIFT_NS).start(link=False)
    knobs = Knobs(board)
    board.host.expected_aborts = {11}
    chosen = await receive_scan(board, knobs)
    start_host(board)
    await send_traffic(board, f"tap {chosen}")
    await board.finish()


# The scanned receive delay through a link loss, an rx reset, a mem reset and a lock loss
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def rx_delay_survives_resets(dut):
    board = await Board(dut, rx_shift_ns=RX_SHIFT_NS).start(link=False)
    knobs = Knobs(board)
    host = board.host
    host.expected_aborts = {7, 8, 9, 11}
    chosen = await receive_scan(board, knobs)
    start_host(board)
    await send_traffic(board, "after the scan")

    # Link loss long enough for the receive clock watchdog
    await board.phy.link_down()
    board.phy.stop_clock()
    await Timer(40, "us")
    board.phy.start_clock()
    await board.phy.link_up()
    await board.wait_domains(limit_us=400)
    await check_rx_delay(board, knobs, chosen, "a link and receive clock loss")
    await send_traffic(board, "after the link loss")

    for domain in ("rx", "mem"):
        await board.reset_domain(domain)
        await Timer(10, "us")
        await board.wait_domains(limit_us=400)
        await check_rx_delay(board, knobs, chosen, f"an {domain} reset")
        await send_traffic(board, f"after the {domain} reset")

    await board.lose_pll_lock(10)
    await board.wait_domains(limit_us=400)
    await check_rx_delay(board, knobs, chosen, "a 10 us lock loss")
    await send_traffic(board, "after the lock loss")
    await board.finish()


async def check_phase(board, knobs, chosen, label):
    fields = await knobs.sdram_phase()
    board.log.info("test: after %s SDRAM_PHASE reads %s", label, fields)
    if (fields["reached"], fields["edge"]) != chosen or fields["target"] != chosen[0] or fields["stepping"]:
        raise CheckFailure(f"SDRAM_PHASE {fields} after {label}, the scan set phase {chosen[0]} edge {chosen[1]}")


async def sdram_reset_fails(board, label):
    """The host tool's short pattern test at the reset setting, which must fail"""
    bench = bench_module()
    await board.wait_memory(limit_us=400)
    reset = await drive_bench(board, bench.run_groups(bench.short_groups(), ACCESS_LIMIT_S))
    board.log.info("test: at phase 0 edge 0: %s, SDRAM model errors %d", reset.summary(), board.sdram_errors())
    if reset.passed:
        raise CheckFailure(f"the short pattern test passes at phase 0 edge 0 with {label}")


async def sdram_scan(board):
    bench = bench_module()
    scan = bench.sdram_scan(edges=(0, 1), phases=SDRAM_SCAN_PHASES, step_limit=100e-6, restart_limit=1e-3,
                            access_limit=ACCESS_LIMIT_S, log=board.log.info)
    return await drive_bench(board, scan)


# SDRAM round trip 2.0 ns longer (row B4): no setting passes, as the budget says
@cocotb.test(timeout_time=60, timeout_unit="ms")
async def sdram_round_trip_band(dut):
    board = await Board(dut, sdram_extra_ns=SDRAM_BAND_EXTRA_NS).start(memory=False)
    knobs = Knobs(board)
    board.host.expected_aborts = {14}
    await sdram_reset_fails(board, "a round trip 2.0 ns longer")
    result = await sdram_scan(board)
    passing = [r.setting for r in result.results if r.passed]
    board.log.info("test: SDRAM scan on a round trip 2.0 ns longer: passing settings %s, window %s", passing,
                   result.window)
    if passing or result.window is not None:
        raise CheckFailure(f"settings {passing} pass with a round trip 2.0 ns longer, in the band that the "
                           "budget says no setting covers")
    await check_phase(board, knobs, (0, 0), "a scan that found nothing")
    state = await knobs.maintenance()
    if state["on"] or state["held"]:
        raise CheckFailure(f"MAINTENANCE {state} after a scan that found nothing")


# SDRAM round trip 4.0 ns longer, found by the host tool's scan on edge 1 through maintenance
@cocotb.test(timeout_time=60, timeout_unit="ms")
async def sdram_scan_moved_window(dut):
    board = await Board(dut, sdram_extra_ns=SDRAM_EXTRA_NS).start(memory=False)
    knobs = Knobs(board)
    host = board.host
    host.expected_aborts = {9, 14}
    await sdram_reset_fails(board, "a round trip 4.0 ns longer")

    # The scan, each setting restarted through maintenance
    result = await sdram_scan(board)
    if result.window is None:
        raise CheckFailure("the SDRAM scan found no passing setting")
    board.log.info("test: SDRAM scan set phase %d edge %d", *result.chosen)
    wrong = [r.setting for r in result.results if r.passed != (r.setting[1] == 1 and r.setting[0] in SDRAM_WINDOW)]
    if wrong:
        raise CheckFailure(f"settings {wrong} pass or fail against the budget's window of phases "
                           f"{SDRAM_WINDOW.start} to {SDRAM_WINDOW.stop - 1} on edge 1")
    if result.chosen[1] != 1 or result.chosen[0] not in SDRAM_WINDOW:
        raise CheckFailure(f"the scan chose phase {result.chosen[0]} on edge {result.chosen[1]}")
    await check_phase(board, knobs, result.chosen, "the scan")
    state = await knobs.maintenance()
    if state["on"] or state["powering"] or state["held"]:
        raise CheckFailure(f"MAINTENANCE {state} after the scan")

    # Traffic at the scanned setting adds no model error
    board.expected_sdram_errors = board.sdram_errors()
    board.log.info("test: %d SDRAM model errors during the scan, none allowed from now on",
                   board.expected_sdram_errors)
    await board.check_memory()
    await send_traffic(board, "at the scanned phase")
    board.check_sdram()

    # The phase through a mem reset and a lock loss that keeps the contents
    await board.reset_domain("mem")
    await Timer(10, "us")
    await board.wait_domains(limit_us=400)
    await board.wait_memory(limit_us=400)
    await check_phase(board, knobs, result.chosen, "a mem reset")
    await send_traffic(board, "after the mem reset")
    await board.lose_pll_lock(10)
    await board.wait_domains(limit_us=400)
    await board.wait_memory(limit_us=400)
    await check_phase(board, knobs, result.chosen, "a 10 us lock loss")
    await send_traffic(board, "after the lock loss")
    await board.finish()
    state = await board.read_ok(MAINTENANCE)
    if state & 7:
        raise CheckFailure(f"MAINTENANCE 0x{state:08X} at the end")
