# Lane conflict counters read through the bridge

import cocotb
from cocotb.triggers import RisingEdge, Timer
from cocotb.utils import get_sim_time

from board import STATUS_OK, Board
from host import CheckFailure
from model import case_blocks

LIMIT_MS = 20

SNAPSHOT = 0x1024
CLEAR = 1
COUNTER_BASE = 0x1200
COUNTERS = ("write_steal", "candidate_conflict", "arbiter_stall")
ARBITER_SIGNALS = ("arb_write", "arb_ext_request", "arb_first_request", "arb_ext_grant", "arb_first_grant")


def counter_address(lane, index):
    return COUNTER_BASE + 0x10 * lane + 4 * index


def conditions(write, ext_request, first_request, ext_grant, first_grant):
    """The three counted conditions of one cycle, as the lane specification defines them"""
    wanted = ext_request or first_request
    return (write and wanted, ext_grant and first_request, wanted and not ext_grant and not first_grant)


class ArbiterCount:
    """Counts the arbiter decisions of every lane in every core cycle.

    A copy made with count_snapshot high in cycle s holds the decisions up to
    cycle s - 2, and a CLEAR starts the new period with cycle s - 1. Both
    rules are applied here to the counts taken from the arbiter signals, so
    every copy has one expected value, and nothing in the count depends on
    the counters under test.
    """

    def __init__(self, dut):
        engine = dut.u_top.u_engine
        self.clock = dut.u_top.clk_core
        self.lanes = [engine.g_lane[lane].match_lane for lane in range(4)]
        self.signals = [[getattr(lane, name) for name in ARBITER_SIGNALS] for lane in self.lanes]
        self.snapshot = self.lanes[0].count_snapshot
        self.clear = self.lanes[0].count_clear
        self.cycle = 0
        self.total = [[0, 0, 0] for _ in range(4)]
        self.history = [[[0, 0, 0]] * 2 for _ in range(4)]
        self.base = None
        self.copies = []
        self.decisions = 0

    def start(self):
        cocotb.start_soon(self._count())
        return self

    async def _count(self):
        while True:
            await RisingEdge(self.clock)
            self.cycle += 1
            snapshot = str(self.snapshot.value) == "1"
            if snapshot:
                self._copy(str(self.clear.value) == "1")
            for lane, signals in enumerate(self.signals):
                bits = [str(signal.value) == "1" for signal in signals]
                self.decisions += any(bits)
                counts = conditions(*bits)
                total = self.total[lane]
                for index in range(3):
                    total[index] += counts[index]
                self.history[lane] = [self.history[lane][1], list(total)]

    def _copy(self, clear):
        # history[lane][0] is the count up to cycle s - 2
        upto = [list(self.history[lane][0]) for lane in range(4)]
        values = None
        if self.base is not None:
            values = [[upto[lane][index] - self.base[lane][index] for index in range(3)] for lane in range(4)]
        self.copies.append({"cycle": self.cycle, "clear": clear, "upto": upto, "values": values})
        if clear:
            self.base = upto


async def snapshot(board, count, clear):
    copies = len(count.copies)
    status = await board.write(SNAPSHOT, CLEAR if clear else 0)
    if status != STATUS_OK:
        raise CheckFailure(f"SNAPSHOT write answered status {status}")
    while len(count.copies) == copies:
        await RisingEdge(count.clock)
    return count.copies[-1]


async def read_counters(board):
    return [[await board.read_ok(counter_address(lane, index)) for index in range(3)] for lane in range(4)]


def compare(log, copy, values, label):
    wrong = [(lane, COUNTERS[index], values[lane][index], copy["values"][lane][index])
             for lane in range(4) for index in range(3) if values[lane][index] != copy["values"][lane][index]]
    log.info("test: %s copy of cycle %d%s: %s", label, copy["cycle"], " with CLEAR" if copy["clear"] else "",
             " | ".join(" ".join(str(value) for value in lane) for lane in values))
    for lane, name, read, expected in wrong[:6]:
        log.error("test: lane %d %s reads %d, the arbiter signals give %d", lane, name, read, expected)
    return len(wrong)


# Counters against the arbiter's own signals, SNAPSHOT and CLEAR at short intervals
@cocotb.test(timeout_time=LIMIT_MS, timeout_unit="ms")
async def conflict_counters(dut):
    board = await Board(dut).start()
    host = board.host
    count = ArbiterCount(dut).start()
    await snapshot(board, count, clear=True)
    first_clear = count.base

    # Literals and long repeats at line rate, so that every kind of decision is made
    blocks = (case_blocks("rate_text.bin", count=6, length=4096) + case_blocks("ci_mix_4k.bin")
              + case_blocks("rate_records.bin", count=4, length=4096) + case_blocks("ci_repeat_2k.bin"))
    host.submit_all(blocks)
    wrong = 0
    periods = [[0, 0, 0] for _ in range(4)]
    rounds = 0
    while not host.session.idle():
        clear = rounds % 3 != 2
        copy = await snapshot(board, count, clear)
        values = await read_counters(board)
        wrong += compare(board.log, copy, values, f"round {rounds}")
        if clear:
            for lane in range(4):
                for index in range(3):
                    periods[lane][index] += values[lane][index]
        rounds += 1
        await Timer(2 if rounds % 2 else 9, "us")
        if get_sim_time("us") > LIMIT_MS * 1000 - 3000:
            raise CheckFailure(f"traffic not done after {rounds} rounds")
    await board.finish()

    # After the traffic the counters stand still, and the periods add up
    copy = await snapshot(board, count, clear=False)
    values = await read_counters(board)
    wrong += compare(board.log, copy, values, "after traffic")
    totals = [[periods[lane][index] + values[lane][index] for index in range(3)] for lane in range(4)]
    counted = [[upto - start for upto, start in zip(copy["upto"][lane], first_clear[lane])] for lane in range(4)]
    board.log.info("test: %d rounds, %d cycles with an arbiter request or grant over four lanes",
                   rounds, count.decisions)
    for lane in range(4):
        board.log.info("test: lane %d sums of the periods %s, independent count %s", lane, totals[lane],
                       counted[lane])
    if totals != counted:
        raise CheckFailure(f"sums of the periods {totals} differ from the independent count {counted}")
    if not all(any(lane[index] for lane in counted) for index in range(3)):
        raise CheckFailure(f"a counter never counted in any lane: {counted}")
    if wrong:
        raise CheckFailure(f"{wrong} counter reads differ from the arbiter signals")
