# Top-level tests of the register map

import cocotb
from cocotb.triggers import Timer

from board import STATUS_NOT_DECODED, STATUS_OK, Board
from host import CheckFailure

LIMIT_MS = 10

# Readable offsets of each target, from the interface documents
HOST_READS = [0x000, 0x004, 0x008, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028]
ENGINE_READS = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020] + \
               [0x100 + 0x10 * lane + word for lane in range(4) for word in (0, 4)]
TRACE_READS = list(range(0x000, 0x034, 4))
SDRAM_READS = [0x000, 0x004, 0x008, 0x010, 0x014] + [0x020 + 4 * port for port in range(7)] + \
              [0x040, 0x044, 0x048, 0x04C]
TX_READS = list(range(0x00, 0x38, 4))
RX_READS = list(range(0x00, 0x40, 4))

READS = {0x0000: HOST_READS, 0x1000: ENGINE_READS, 0x2000: TRACE_READS, 0x3000: SDRAM_READS,
         0x4000: TX_READS, 0x5000: RX_READS}

# A read-only register of each target that refuses a write
READ_ONLY = {0x2000: 0x014, 0x3000: 0x000, 0x4000: 0x010, 0x5000: 0x010}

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
    for address in (0x6000, 0xA000, 0xF000):
        await expect_refused(board, address, write=False)
        await expect_refused(board, address, write=True)
    for base, offset in READ_ONLY.items():
        await expect_refused(board, base + offset, write=True)

    # The engine ignores a write to a read-only register without an error
    if await board.write(0x1000, 0xFFFF_FFFF) != STATUS_OK:
        raise CheckFailure("engine STATUS write was refused")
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
