"""Bench scans and memory test"""

import inspect
from dataclasses import dataclass, field
from typing import NamedTuple, Optional

from . import frames as fr
from . import registers as reg
from .registers import RegisterError

MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1
ABORT_REQUESTED = 11


# Operations that a scan yields, with the result that it expects back
class Read(NamedTuple):
    address: int


class Write(NamedTuple):
    address: int
    value: int


class Now(NamedTuple):
    pass


class Pause(NamedTuple):
    seconds: float


class Send(NamedTuple):
    frame: fr.Frame


class Receive(NamedTuple):
    timeout: float


class BenchTimeout(TimeoutError):
    pass


def drive(generator, execute):
    """Run a scan generator with a function that carries out each operation"""
    reply, error = None, None
    while True:
        try:
            operation = generator.throw(error) if error else generator.send(reply)
        except StopIteration as stop:
            return stop.value
        try:
            reply, error = execute(operation), None
        except RegisterError as failure:
            reply, error = None, failure


async def drive_async(generator, execute):
    """As drive, with a coroutine function, for cocotb"""
    reply, error = None, None
    while True:
        try:
            operation = generator.throw(error) if error else generator.send(reply)
        except StopIteration as stop:
            return stop.value
        try:
            reply = execute(operation)
            if inspect.isawaitable(reply):
                reply = await reply
            error = None
        except RegisterError as failure:
            reply, error = None, failure


# Window choice
@dataclass(frozen=True)
class Window:
    first: int
    last: int
    width: int
    middle: int
    at_edge: bool


def choose_window(passes, circular=False, preferred=None):
    """Widest run of passing entries, as indices into passes, or None"""
    count = len(passes)
    if not any(passes):
        return None
    if all(passes):
        if circular:
            middle = preferred if preferred is not None else (count - 1) // 2
            return Window(0, count - 1, count, middle, False)
        return Window(0, count - 1, count, (count - 1) // 2, True)

    # Collect runs as (start, width)
    runs = []
    index = 0
    while index < count:
        if passes[index]:
            start = index
            while index < count and passes[index]:
                index += 1
            runs.append([start, index - start])
        else:
            index += 1
    if circular and len(runs) > 1 and passes[0] and passes[-1]:
        last = runs.pop()
        runs[0] = [last[0], last[1] + runs[0][1]]

    def distance(middle):
        if preferred is None:
            return 0
        gap = abs(middle - preferred)
        return min(gap, count - gap) if circular else gap

    best = None
    for start, width in runs:
        # Of the two middles of an even run, take the one nearer the preferred setting
        middle = min(((start + (width - 1) // 2) % count, (start + width // 2) % count),
                     key=lambda index: (distance(index), index != (start + (width - 1) // 2) % count))
        key = (-width, distance(middle), start)
        if best is None or key < best[0]:
            best = (key, start, width, middle)
    _, start, width, middle = best
    last = (start + width - 1) % count
    at_edge = not circular and (start == 0 or last == count - 1)
    return Window(start, last, width, middle, at_edge)


@dataclass
class SettingResult:
    setting: object
    passed: bool
    detail: str


@dataclass
class ScanResult:
    settings: list
    results: list
    window: Optional[Window]
    chosen: object
    windows: dict = field(default_factory=dict)


def _nearest(settings, value):
    return min(range(len(settings)), key=lambda i: abs(settings[i] - value))


def wait_until(address, test, limit, what):
    """Poll a register until test(value) holds, for at most limit seconds"""
    deadline = (yield Now()) + limit
    while True:
        value = yield Read(address)
        if test(value):
            return value
        if (yield Now()) > deadline:
            raise BenchTimeout(f"{what} not reached within {limit:g} s (0x{address:04X} reads 0x{value:08X})")


# Receive delay scan
PROBE_PADDING = bytes([0x55, 0xAA, 0x00, 0xFF])


def probe_frame(host_mac, stream, block, device_mac=fr.DEVICE_MAC):
    """Abort request that the design answers with one status frame of code 11"""
    header = fr.Header(fr.TYPE_ACK, fr.ACK_ABORT, stream & 0xFFFF, 0, block & MASK32)
    return fr.Frame(device_mac, host_mac, header, b"", PROBE_PADDING)


def _newer(stream, than):
    return than is None or 0 < ((stream - than) & 0xFFFF) < 0x8000


def set_rx_delay(tap, limit):
    yield Write(reg.RX_DELAY, tap)
    yield from wait_until(reg.RX_DELAY, lambda value: value & 0x7F == tap and not value & 0x100,
                          limit, f"RX_DELAY {tap}")


def rx_scan(host_mac, settings=range(reg.RX_DELAY_TAPS), frames=16, settle=0.002, answer_wait=0.01,
            step_limit=0.1, preferred=reg.RX_DELAY_RESET, device_mac=fr.DEVICE_MAC, log=print):
    settings = list(settings)
    before = (yield Read(reg.RX_DELAY)) & 0x7F
    block = yield Read(reg.TX_UNACKED_BLOCK)
    log(f"rx-scan: {len(settings)} settings from tap {settings[0]} to {settings[-1]}, "
        f"{frames} probes each, in use {before}")
    results = []
    for tap in settings:
        yield from set_rx_delay(tap, step_limit)

        # Wait for the link and drain frames from the move
        end = (yield Now()) + settle
        link = False
        while True:
            if not link:
                link = not (yield Read(reg.RX_LINK)) & 0x10
            remaining = end - (yield Now())
            if remaining <= 0:
                break
            yield Receive(remaining if link else min(remaining, settle / 8))
        if not link:
            results.append(SettingResult(tap, False, "link down"))
            log(f"rx-scan: tap {tap}: link down, fail")
            continue

        # Probe
        stream = (yield Read(reg.RX_STREAM)) & 0xFFFF
        fcs_before = yield Read(reg.RX_FCS_ERRORS)
        answered = 0
        for _ in range(frames):
            sent = stream
            yield Send(probe_frame(host_mac, stream, block, device_mac))
            deadline = (yield Now()) + answer_wait
            while True:
                remaining = deadline - (yield Now())
                if remaining <= 0:
                    break
                frame = yield Receive(remaining)
                if frame is None:
                    break
                header = frame.header
                if frame.source != device_mac or header.type not in (fr.TYPE_CREDIT, fr.TYPE_STATUS):
                    continue
                if header.type == fr.TYPE_STATUS and header.code == ABORT_REQUESTED and _newer(header.stream, sent):
                    answered += 1
                    stream = header.stream
                    break
                if _newer(header.stream, stream):
                    stream = header.stream
        fcs_errors = ((yield Read(reg.RX_FCS_ERRORS)) - fcs_before) & MASK32
        passed = answered == frames and fcs_errors == 0
        detail = f"{answered} of {frames} answered, {fcs_errors} FCS errors"
        results.append(SettingResult(tap, passed, detail))
        log(f"rx-scan: tap {tap}: {detail}, {'pass' if passed else 'fail'}")

    window = choose_window([r.passed for r in results], preferred=_nearest(settings, preferred))
    if window is None:
        log(f"rx-scan: no passing setting, RX_DELAY back to {before}")
        yield from set_rx_delay(before, step_limit)
        return ScanResult(settings, results, None, before)
    chosen = settings[window.middle]
    yield from set_rx_delay(chosen, step_limit)
    log(f"rx-scan: window {settings[window.first]} to {settings[window.last]} "
        f"({window.width} settings), set {chosen}")
    if window.at_edge:
        log("rx-scan: warning, the window reaches the end of the scanned range, "
            "so the true window may extend beyond it")
    return ScanResult(settings, results, window, chosen)


# SDRAM access through the registers
def mix(value):
    """Pseudo-random 64-bit word, a bijection of value"""
    value = (value + 0x9E37_79B9_7F4A_7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58_476D_1CE4_E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D0_49BB_1331_11EB) & MASK64
    return value ^ (value >> 31)


def access_done(limit):
    yield from wait_until(reg.SDRAM_ACCESS_COMMAND, lambda value: not value & 1, limit, "SDRAM access")


def write_word(address, value, limit):
    yield Write(reg.SDRAM_ACCESS_ADDR, address)
    yield Write(reg.SDRAM_ACCESS_LOW, value & MASK32)
    yield Write(reg.SDRAM_ACCESS_HIGH, value >> 32 & MASK32)
    yield Write(reg.SDRAM_ACCESS_COMMAND, 2)
    yield from access_done(limit)


def read_word(address, limit):
    yield Write(reg.SDRAM_ACCESS_ADDR, address)
    yield Write(reg.SDRAM_ACCESS_COMMAND, 1)
    yield from access_done(limit)
    low = yield Read(reg.SDRAM_ACCESS_LOW)
    high = yield Read(reg.SDRAM_ACCESS_HIGH)
    return high << 32 | low


WORD_ADDRESS_BITS = 24
ROWS = 1 << 13
COLUMNS = 1 << 9


def word_address(bank, row, column):
    """Word address of a bank, row and column, with the ring bits folded into the bank"""
    return row << 11 | (bank ^ (row >> 11 & 3)) << 9 | column


def data_line_words(base=0x100):
    words = []
    for k in range(6):
        pattern = 0
        for line in range(64):
            pattern |= (line >> k & 1) << line
        words.append(pattern)
        words.append(pattern ^ MASK64)
    return [(base + i, word) for i, word in enumerate(words)]


def address_line_words():
    addresses = [0] + [1 << k for k in range(WORD_ADDRESS_BITS)] + [0x600]
    return [(address, mix(address)) for address in addresses]


def walking_data_words(base=0x200_0000 >> 3):
    words = [1 << line for line in range(64)] + [(1 << line) ^ MASK64 for line in range(64)]
    return [(base + i, word) for i, word in enumerate(words)]


def walking_address_words():
    top = (1 << WORD_ADDRESS_BITS) - 1
    addresses = [0] + [1 << k for k in range(WORD_ADDRESS_BITS)]
    addresses += [top] + [top ^ 1 << k for k in range(WORD_ADDRESS_BITS)]
    return [(address, mix(address)) for address in addresses]


def bank_words():
    addresses = [word_address(bank, row, column) for bank in range(4)
                 for row in (0, ROWS - 1) for column in (0, COLUMNS - 1)]
    return [(address, mix(address ^ 0x5A5A5A)) for address in addresses]


def block_words(count, base=0x10_0000, invert=False):
    return [(base + i, mix(base + i) ^ (MASK64 if invert else 0)) for i in range(count)]


def short_groups():
    return [("data lines", data_line_words()), ("address lines and banks", address_line_words())]


def full_groups(words=4096):
    return [("walking data", walking_data_words()), ("walking address", walking_address_words()),
            ("banks and row edges", bank_words()), ("block", block_words(words)),
            ("block complement", block_words(words, invert=True))]


@dataclass
class MemtestResult:
    words: int = 0
    mismatches: list = field(default_factory=list)

    @property
    def passed(self):
        return self.words > 0 and not self.mismatches

    @property
    def lines(self):
        bits = 0
        for _, expected, value in self.mismatches:
            bits |= expected ^ value
        return [line for line in range(64) if bits >> line & 1]

    @property
    def chips(self):
        return sorted({line // 16 for line in self.lines})

    def summary(self):
        if not self.mismatches:
            return f"{self.words} words, 0 mismatches"
        return (f"{self.words} words, {len(self.mismatches)} mismatches, data lines "
                f"{','.join(map(str, self.lines))}, chips {','.join(map(str, self.chips))}")


def run_groups(groups, access_limit, log=None):
    result = MemtestResult()
    for name, words in groups:
        for address, value in words:
            yield from write_word(address, value, access_limit)
        errors = 0
        for address, value in words:
            read = yield from read_word(address, access_limit)
            result.words += 1
            if read != value:
                errors += 1
                result.mismatches.append((address, value, read))
        if log:
            log(f"memtest: {name}: {len(words)} words, {errors} mismatches")
    return result


# Maintenance mode and the SDRAM knob
MAINTENANCE_ON = 1
POWER_UP = 2
PORTS_HELD = 4


def sdram_ready(restart_limit, expected, restart_pause=0.0):
    """Wait until MAINTENANCE reads the expected mode with the power-up sequence ended"""
    if restart_pause:
        yield Pause(restart_pause)
    yield from wait_until(reg.MAINTENANCE, lambda value: value & 7 == expected, restart_limit,
                          f"MAINTENANCE 0x{expected:X}")
    yield from wait_until(reg.SDRAM_STATUS, lambda value: value & 1, restart_limit, "SDRAM controller running")


def enter_maintenance(restart_limit, restart_pause=0.0):
    yield Write(reg.MAINTENANCE, 1)
    yield from sdram_ready(restart_limit, MAINTENANCE_ON | PORTS_HELD, restart_pause)


def leave_maintenance(restart_limit, restart_pause=0.0):
    # The spool ports come up only after the power-up sequence at the setting in use
    yield Write(reg.MAINTENANCE, 0)
    yield from sdram_ready(restart_limit, 0, restart_pause)


def set_sdram_phase(phase, edge, limit):
    yield Write(reg.SDRAM_PHASE, phase | edge << 8)
    yield from wait_until(reg.SDRAM_PHASE,
                          lambda value: value & 0x1F == phase and not value & 0x80 and (value >> 8 & 1) == edge,
                          limit, f"SDRAM_PHASE {phase} edge {edge}")


def _circle(phases):
    step = phases[1] - phases[0] if len(phases) > 1 else 0
    return (len(phases) > 1 and step > 0 and reg.SDRAM_PHASES % step == 0
            and phases == list(range(0, reg.SDRAM_PHASES, step)))


def check_setting(phase, edge, step_limit, restart_limit, access_limit, log, restart_pause=0.0):
    """Short pattern test at one setting, repeated once if the controller restarted under it"""
    for attempt in range(2):
        # Every phase write restarts the controller with its power-up sequence
        yield from set_sdram_phase(phase, edge, step_limit)
        yield from sdram_ready(restart_limit, MAINTENANCE_ON | PORTS_HELD, restart_pause)
        outcome = yield from run_groups(short_groups(), access_limit)
        if (yield Read(reg.MAINTENANCE)) & POWER_UP == 0 and (yield Read(reg.RESET_STATUS)) & 2 == 0:
            return outcome
        log(f"sdram-scan: phase {phase} edge {edge}: the controller restarted during the test, repeating")
    return outcome


def sdram_scan(edges=(0, 1), phases=range(reg.SDRAM_PHASES), step_limit=0.1, restart_limit=0.1,
               access_limit=0.01, restart_pause=0.0, log=print):
    edges = list(edges)
    phases = list(phases)
    circular = _circle(phases)
    value = yield Read(reg.SDRAM_PHASE)
    before = (value & 0x1F, value >> 8 & 1)
    log(f"sdram-scan: phases {phases[0]} to {phases[-1]} on edges {edges}, in use phase {before[0]} "
        f"edge {before[1]}; entering maintenance, the SDRAM contents are lost")
    yield from enter_maintenance(restart_limit, restart_pause)
    try:
        settings, results = [], []
        for edge in edges:
            for phase in phases:
                outcome = yield from check_setting(phase, edge, step_limit, restart_limit, access_limit, log,
                                                   restart_pause)
                passed = outcome.passed
                detail = outcome.summary()
                settings.append((phase, edge))
                results.append(SettingResult((phase, edge), passed, detail))
                log(f"sdram-scan: phase {phase} edge {edge}: {detail}, {'pass' if passed else 'fail'}")

        # Widest run of each edge, edge 0 first at equal width
        windows = {}
        for edge in edges:
            passes = [r.passed for r in results if r.setting[1] == edge]
            windows[edge] = choose_window(passes, circular, _nearest(phases, 0))
        found = [(-w.width, edge) for edge, w in windows.items() if w is not None]
        if not found:
            log(f"sdram-scan: no passing setting, back to phase {before[0]} edge {before[1]}")
            yield from set_sdram_phase(before[0], before[1], step_limit)
            yield from leave_maintenance(restart_limit, restart_pause)
            return ScanResult(settings, results, None, before, windows)
        _, edge = min(found)
        window = windows[edge]
        chosen = (phases[window.middle], edge)
        yield from set_sdram_phase(chosen[0], edge, step_limit)
        yield from leave_maintenance(restart_limit, restart_pause)
    except Exception:
        yield Write(reg.MAINTENANCE, 0)
        raise
    for each, w in windows.items():
        if w is not None:
            log(f"sdram-scan: edge {each}: phases {phases[w.first]} to {phases[w.last]} ({w.width} settings)")
    log(f"sdram-scan: window phases {phases[window.first]} to {phases[window.last]} on edge {edge} "
        f"({window.width} settings), set phase {chosen[0]} edge {edge}")
    if window.at_edge:
        log("sdram-scan: warning, the window reaches the end of the scanned phases, "
            "so the true window may extend beyond them")
    return ScanResult(settings, results, window, chosen, windows)


def memtest(words=4096, restart_limit=0.1, access_limit=0.01, restart_pause=0.0, log=print):
    value = yield Read(reg.SDRAM_PHASE)
    log(f"memtest: phase {value & 0x1F} edge {value >> 8 & 1}; entering maintenance, "
        "the SDRAM contents are lost")
    yield from enter_maintenance(restart_limit, restart_pause)
    try:
        result = yield from run_groups(full_groups(words), access_limit, log)
        yield from leave_maintenance(restart_limit, restart_pause)
    except Exception:
        yield Write(reg.MAINTENANCE, 0)
        raise
    for address, expected, read in result.mismatches[:8]:
        log(f"memtest: word 0x{address:06X} wrote 0x{expected:016X} read 0x{read:016X}")
    log(f"memtest: {result.summary()}, {'pass' if result.passed else 'fail'}")
    return result
