# Top-level tests of the register map

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from board import (DOMAINS, IDENTITY, IDENTITY_VALUE, SDRAM_ACCESS_ADDR, SDRAM_ACCESS_COMMAND, SDRAM_ACCESS_HIGH,
                   SDRAM_ACCESS_LOW, SDRAM_POWER_UP_US, STATUS_NOT_DECODED, STATUS_OK, TRACE_CONTROL, Board)
from host import CheckFailure
from model import case_blocks

LIMIT_MS = 10

# Readable offsets of each target, from the interface documents
HOST_READS = [0x000, 0x004, 0x008, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028, 0x02C]
KNOB_READS = [0x000, 0x004, 0x008]
ENGINE_READS = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020] + \
               [0x100 + 0x10 * lane + word for lane in range(4) for word in (0, 4)]
TRACE_READS = list(range(0x000, 0x034, 4))
SDRAM_READS = [0x000, 0x004, 0x008, 0x010, 0x014] + [0x020 + 4 * port for port in range(7)] + \
              [0x040, 0x044, 0x048, 0x04C]
TX_READS = list(range(0x00, 0x38, 4))
RX_READS = list(range(0x00, 0x40, 4))

READS = {0x0000: HOST_READS, 0x1000: ENGINE_READS, 0x2000: TRACE_READS, 0x3000: SDRAM_READS,
         0x4000: TX_READS, 0x5000: RX_READS, 0x6000: KNOB_READS}

# A read-only register of each target that refuses a write
READ_ONLY = {0x1000: 0x000, 0x2000: 0x014, 0x3000: 0x000, 0x4000: 0x010, 0x5000: 0x010}

# Every read-only register of every target, with the conflict counters of the lanes
READ_ONLY_ALL = {
    0x0000: [0x000, 0x004, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028, 0x02C],
    0x1000: [0x000, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020]
            + [0x100 + 0x10 * lane + word for lane in range(4) for word in (0, 4)]
            + [0x200 + 0x10 * lane + word for lane in range(4) for word in (0, 4, 8)],
    0x2000: list(range(0x014, 0x034, 4)),
    0x3000: [0x000, 0x004, 0x010, 0x014] + [0x020 + 4 * port for port in range(7)],
    0x4000: [0x00] + list(range(0x10, 0x30, 4)) + [0x34],
    0x5000: [0x00] + list(range(0x10, 0x40, 4)),
}

# Read-only registers that hold still while no traffic runs
STILL = [0x0000, 0x0004, 0x1010, 0x1014, 0x1018, 0x101C, 0x2018, 0x201C, 0x5014, 0x502C, 0x5030, 0x4020, 0x402C]

# Trace sequence registers, written only while no capture is armed
TRACE_SEQUENCE = 0x2038
SEQUENCE_REGISTERS = {TRACE_SEQUENCE: 0x1, 0x203C: 0x00AB_CDEF, 0x2040: 0x00FF_00FF, 0x2044: 0x3, 0x2048: 0x100}

# Registers that are written with the value they hold, so traffic is not disturbed
WRITE_BACK = [0x1004, 0x2004, 0x2008, 0x200C, 0x2010, 0x4004, 0x4008, 0x400C, 0x5004, 0x5008, 0x500C]

OP_UNKNOWN = 0x7E
STATUS_BAD_OPCODE = 0x05


def error_word(address):
    return 0xDEAD_0000 | address >> 12


async def expect_refused(board, address, write):
    """A refused access answers status 1, and a refused read of a target the error word"""
    if write:
        status, data = await board.write(address, 0), None
    else:
        status, data = await board.read(address)
    if status != STATUS_NOT_DECODED:
        raise CheckFailure(f"{'write' if write else 'read'} of 0x{address:04X} answered status {status}, "
                           f"expected {STATUS_NOT_DECODED}")
    if data is not None and address >> 12 != 0 and data != error_word(address):
        raise CheckFailure(f"refused read of 0x{address:04X} gave 0x{data:08X}, expected 0x{error_word(address):08X}")


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def register_map(dut):
    board = await Board(dut).start()

    # Read every register of every target
    values = {}
    for base, offsets in READS.items():
        for offset in offsets:
            values[base + offset] = await board.read_ok(base + offset)
        board.log.info("test: target 0x%04X, %d registers read", base, len(offsets))

    # Refuse undecoded addresses, addresses outside the map and writes to read-only registers
    for base in READS:
        await expect_refused(board, base + 0xFFC, write=False)
        await expect_refused(board, base + 0x800, write=True)
    for address in (0x7000, 0xA000, 0xF000):
        await expect_refused(board, address, write=False)
        await expect_refused(board, address, write=True)
    for base, offset in READ_ONLY.items():
        await expect_refused(board, base + offset, write=True)
    board.log.info("test: undecoded, unmapped and read-only accesses refused")

    # Write the writable registers back and read them again
    for address in WRITE_BACK:
        if await board.write(address, values[address]) != STATUS_OK:
            raise CheckFailure(f"write of 0x{address:04X} refused")
        value = await board.read_ok(address)
        if value != values[address]:
            raise CheckFailure(f"0x{address:04X} reads 0x{value:08X} after writing 0x{values[address]:08X}")
    pattern = 0x5A5A_A5A5
    if await board.write(0x0008, pattern) != STATUS_OK or await board.read_ok(0x0008) != pattern:
        raise CheckFailure("scratch register does not hold its value")
    board.log.info("test: %d writable registers written back", len(WRITE_BACK) + 1)

    # Clear the SDRAM error flags and check that the counters move
    if await board.write(0x3008, 0xFFFF_FFFF) != STATUS_OK:
        raise CheckFailure("SDRAM ERRORS write refused")
    errors = await board.read_ok(0x3008)
    if errors:
        raise CheckFailure(f"SDRAM ERRORS reads 0x{errors:08X} after clearing")
    cycles = await board.read_ok(0x3010)
    await Timer(20, "us")
    later = await board.read_ok(0x3010)
    if later == cycles:
        raise CheckFailure(f"SDRAM CYCLES stays at {cycles}")
    board.log.info("test: SDRAM CYCLES %d to %d over 20 us", cycles, later)

    # Read and write words through the access registers in each ring
    for address, word in ((0x000_0040, 0x1111_2222_3333_4444), (0x200_0078, 0x5555_6666_7777_8888),
                          (0x400_0000, 0x9999_AAAA_BBBB_CCCC)):
        await board.write_memory(address, word)
        value = await board.read_memory(address)
        if value != word:
            raise CheckFailure(f"SDRAM word 0x{address:07X} reads 0x{value:016X} after writing 0x{word:016X}")
    requests = await board.read_ok(0x3038)
    if requests == 0:
        raise CheckFailure("SDRAM REQUESTS of the register port is 0 after accesses")
    board.log.info("test: SDRAM access in three rings, %d register-port bursts", requests)

    # An unknown opcode gets status 5 and its opcode back
    async with board.registers.lock:
        tag = 0x3C
        board.bridge.send([OP_UNKNOWN << 24 | tag << 16])
        if not await board.registers._wait_words(2):
            raise CheckFailure("no reply to an unknown opcode")
        header, value = board.bridge.take(2)
    if header >> 24 != 0xFF or header >> 8 & 0xFF != STATUS_BAD_OPCODE or value & 0xFF != OP_UNKNOWN:
        raise CheckFailure(f"unknown opcode answered 0x{header:08X} 0x{value:08X}")
    status, identity = await board.read(0x0000)
    if status != STATUS_OK or identity != values[0x0000]:
        raise CheckFailure("identity read fails after the unknown opcode")
    board.log.info("test: unknown opcode answered 0x%08X 0x%08X", header, value)
    await board.finish()


# Writes that a target does not carry out
async def refused_unchanged(board, address, value, failures):
    """A write that must be refused and leave the register as it was"""
    status_before, before = await board.read(address)
    status = await board.write(address, value)
    after = await board.read_ok(address) if status_before == STATUS_OK else None
    if status != STATUS_NOT_DECODED:
        failures.append(f"write of 0x{value:08X} to 0x{address:04X} answered status {status}")
    elif after is not None and address in STILL + list(SEQUENCE_REGISTERS) + SDRAM_ACCESS and after != before:
        failures.append(f"refused write to 0x{address:04X} changed it from 0x{before:08X} to 0x{after:08X}")
    else:
        return
    board.log.error("test: %s", failures[-1])


SDRAM_ACCESS = [SDRAM_ACCESS_ADDR, SDRAM_ACCESS_LOW, SDRAM_ACCESS_HIGH, SDRAM_ACCESS_COMMAND]


@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def register_write_errors(dut):
    board = await Board(dut).start()
    host = board.host
    host.submit_all(case_blocks("ci_mix_4k.bin"))
    await board.wait_done(limit_us=1500)
    failures = []

    # A write to every read-only register, with the complement of its value
    count = 0
    for base, offsets in READ_ONLY_ALL.items():
        for offset in offsets:
            address = base + offset
            _, value = await board.read(address)
            await refused_unchanged(board, address, ~value & 0xFFFF_FFFF, failures)
            count += 1
    board.log.info("test: %d read-only registers written, %d answers wrong", count, len(failures))

    # The access registers while an access waits for its burst
    address, word = 0x400_0100, 0x0F1E_2D3C_4B5A_6978
    board.hold_sdram_requests(True)
    for register, value in ((SDRAM_ACCESS_ADDR, address >> 3), (SDRAM_ACCESS_LOW, word & 0xFFFF_FFFF),
                            (SDRAM_ACCESS_HIGH, word >> 32), (SDRAM_ACCESS_COMMAND, 2)):
        if await board.write(register, value) != STATUS_OK:
            raise CheckFailure(f"SDRAM access register 0x{register:04X} refused a write while idle")
    if not await board.read_ok(SDRAM_ACCESS_COMMAND) & 1:
        raise CheckFailure("SDRAM access not busy while requests are held")
    for register in SDRAM_ACCESS:
        await refused_unchanged(board, register, 0x0000_0001 if register == SDRAM_ACCESS_COMMAND else 0x0012_3450,
                                failures)
    board.hold_sdram_requests(False)
    for _ in range(100):
        if not await board.read_ok(SDRAM_ACCESS_COMMAND) & 1:
            break
    else:
        raise CheckFailure("SDRAM access still busy after 100 polls")
    value = await board.read_memory(address)
    if value != word:
        failures.append(f"SDRAM word 0x{address:07X} reads 0x{value:016X}, the held write was 0x{word:016X}")
        board.log.error("test: %s", failures[-1])
    board.log.info("test: access registers written while busy, %d answers wrong so far", len(failures))

    # The trace sequence registers while a capture is armed, then while it is not
    await board.start_trace_capture()
    for register, value in SEQUENCE_REGISTERS.items():
        await refused_unchanged(board, register, value, failures)
    if await board.write(TRACE_CONTROL, 0) != STATUS_OK:
        raise CheckFailure("trace CONTROL write refused")
    for register, value in SEQUENCE_REGISTERS.items():
        status = await board.write(register, value)
        readback = await board.read(register)
        # The stage-A settings are write only and read 0
        expected = value if register == TRACE_SEQUENCE else 0
        if status != STATUS_OK or readback != (STATUS_OK, expected):
            failures.append(f"sequence register 0x{register:04X} with no capture armed: write status {status}, "
                            f"read {readback}")
            board.log.error("test: %s", failures[-1])
        await board.write(register, 0)
    board.log.info("test: sequence registers written armed and not armed, %d answers wrong", len(failures))

    # Traffic still runs after all of it
    host.submit_all(case_blocks("ci_text_100.bin"))
    await board.wait_done(limit_us=1500)
    if failures:
        raise CheckFailure(f"{len(failures)} wrong answers, first: {'; '.join(failures[:4])}")
    await board.finish()


@cocotb.test(timeout_time=40, timeout_unit="ms")
async def first_access_after_reset(dut):
    board = await Board(dut).start()
    host = board.host
    host.expected_aborts = {8, 9}
    host.submit_all(case_blocks("ci_mix_4k.bin") * 2 + case_blocks("ci_records_1k.bin"))

    # Each domain twice in mid-traffic, written first and then read first,
    # so that the read must find the written pattern gone
    for domain in DOMAINS:
        for read in (False, True):
            await board.reset_domain(domain)
            await board.access_after_reset(domain, 0x003C_5AA5 ^ DOMAINS[domain] << 8, read=read)
            await board.wait_domains(limit_us=100)
    board.log.info("test: first target cycles of the accesses %s", board.first_access_cycles)
    await board.wait_done(limit_us=4000)
    await board.finish()

    # The reset pin resets ref and every other domain; every answer must be
    # right or lost. The SDRAM keeps its power but misses its refreshes.
    dut.reset_n.value = 0
    board.sdram_model().forget.value = 1
    await Timer(2, "us")
    dut.reset_n.value = 1
    released = get_sim_time("ns")
    answers = []
    while get_sim_time("ns") - released < 100_000:
        status, value = await board.read(IDENTITY)
        answers.append(status)
        if status is not None and (status != STATUS_OK or value != IDENTITY_VALUE):
            raise CheckFailure(f"identity read after the reset pin gave status {status}, 0x{value:08X}")
        if status == STATUS_OK:
            break
    else:
        raise CheckFailure("no identity read answered within 100 us of the reset pin")
    board.log.info("test: identity answered %.1f us after the reset pin, %d commands lost",
                   (get_sim_time("ns") - released) / 1000, answers.count(None))
    await board.wait_domains(limit_us=600)
    await board.wait_memory(limit_us=400)
    running_us = (get_sim_time("ns") - released) / 1000
    await board.check_memory()
    board.log.info("test: every domain back and the SDRAM running %.1f us after the reset pin", running_us)
    board.check_sdram()

    # A press this short stops the SDRAM clock for less than eight refresh
    # intervals, so the restart closes the rows at once, without the power-up wait
    if running_us >= SDRAM_POWER_UP_US:
        raise CheckFailure(f"SDRAM running {running_us:.1f} us after the reset pin, after a "
                           f"{SDRAM_POWER_UP_US:.0f} us power-up wait that a short press must not take")
