"""Trace capture offload and labels"""

from dataclasses import dataclass, field

from . import registers as reg
from .bridge import RING_BURSTS, TransportError

RING = 1 << 23
MASK = RING - 1

PRE = "pre-trigger"
TRIGGER = "trigger"
POST = "post-trigger"
UNTRIGGERED = "untriggered"
MISSING = "missing"


@dataclass(frozen=True)
class CaptureState:
    control: int
    pre_count: int
    post_count: int
    issued: int
    trigger_index: int
    start_index: int
    written: int

    armed = property(lambda self: bool(self.control & 1))
    triggered = property(lambda self: bool(self.control & 2))
    done = property(lambda self: bool(self.control & 4))
    broken = property(lambda self: bool(self.control & 8))
    wrapped = property(lambda self: bool(self.control & 32))

    @property
    def finished(self):
        return self.done or not self.armed


STATE_REGISTERS = {
    "control": reg.TRACE_CONTROL, "pre_count": reg.TRACE_PRE_COUNT, "post_count": reg.TRACE_POST_COUNT,
    "issued": reg.TRACE_ISSUED, "trigger_index": reg.TRACE_TRIGGER_INDEX,
    "start_index": reg.TRACE_START_INDEX, "written": reg.TRACE_WRITTEN,
}


@dataclass
class OffloadPlan:
    state: CaptureState
    end: int
    held: int
    trigger: object
    oldest: int
    notes: list = field(default_factory=list)
    readable: bool = True

    @property
    def count(self):
        return self.oldest + 1

    @property
    def first_position(self):
        return (self.end - 1 - self.oldest) & MASK

    def position(self, distance):
        return (self.end - 1 - distance) & MASK

    def label(self, distance):
        """Label of the record at this distance back from the newest one"""
        t = self.trigger
        if t is None:
            return UNTRIGGERED
        if distance < t:
            return POST
        if distance == t:
            return TRIGGER
        return PRE

    def relative(self, distance):
        """Records after the trigger, negative before it"""
        return None if self.trigger is None else self.trigger - distance

    def counts(self):
        if self.count <= 0:
            return {}
        if self.trigger is None:
            return {UNTRIGGERED: self.count}
        post = max(0, min(self.trigger, self.count))
        trigger = 1 if 0 <= self.trigger < self.count else 0
        return {PRE: self.count - post - trigger, TRIGGER: trigger, POST: post}


def plan_offload(state):
    """Which records the ring holds, counted back from WRITTEN, and how far back the trigger is"""
    end = state.written & MASK
    notes = []
    readable = True
    if not state.finished:
        held = end
        if state.wrapped:
            notes.append("the capture is still armed and has wrapped, so only the current lap below "
                         "WRITTEN can be offloaded")
            if end > state.issued & MASK:
                held = 0
                notes.append("the writer has not yet reached the current lap")
    elif state.wrapped:
        held = RING
    elif end == 0 and state.triggered:
        # Exactly one ring issued: the ring holds all of it, but with WRAPPED clear and
        # WRITTEN at 0 the bridge returns none of it
        held = RING
        readable = False
        notes.append("the capture ended with exactly 8,388,608 records and WRAPPED clear, "
                     "which the bridge does not offload")
    else:
        held = end

    trigger = None
    if state.triggered:
        lag = (state.issued - state.written) & MASK
        trigger = ((state.issued - 1 - state.trigger_index) & MASK) - lag

    if trigger is None:
        oldest = held - 1
    else:
        oldest = min(held - 1, trigger + state.pre_count)
        kept = max(0, oldest - trigger)
        if kept < state.pre_count and state.wrapped and state.finished:
            notes.append(f"PRE_COUNT asks for {state.pre_count} pre-trigger records and the ring "
                         f"holds {kept}, so {state.pre_count - kept} are overwritten")
        if not state.wrapped and state.finished:
            expected = (state.trigger_index - min(state.pre_count, state.trigger_index)) & MASK
            if held == end and expected != state.start_index & MASK:
                notes.append(f"START_INDEX reads {state.start_index} where the tool starts at {expected}")
    return OffloadPlan(state, end, held, trigger, oldest, notes, readable)


def decode(word):
    return {"time": word >> 24, "source": word >> 20 & 0xF, "code": word >> 16 & 0xF, "data": word & 0xFFFF}


def format_record(plan, distance, word):
    label = plan.label(distance) if word else MISSING
    relative = plan.relative(distance)
    fields = decode(word)
    return (f"{label} {'-' if relative is None else relative} {plan.position(distance)} "
            f"t {fields['time']} source {fields['source']} code {fields['code']} "
            f"data 0x{fields['data']:04X} word 0x{word:016X}")


def read_state(read):
    return CaptureState(**{name: read(address) for name, address in STATE_REGISTERS.items()})


def wait_written(read, clock, limit):
    """State of a finished capture once WRITTEN has reached ISSUED"""
    deadline = clock.now() + limit
    while True:
        state = read_state(read)
        if not state.finished or (state.written & MASK) == (state.issued & MASK):
            return state
        if clock.now() > deadline:
            raise TransportError(f"WRITTEN {state.written} has not reached ISSUED {state.issued} "
                                 f"within {limit:g} s")
        clock.pause()


def records(bridge, plan, chunk=4096):
    """(distance, word) of every record of the plan, oldest first"""
    if plan.count <= 0:
        return
    first = plan.first_position
    offset = first % 8
    bursts = (offset + plan.count + 7) // 8
    burst = first // 8
    distance = plan.oldest
    skip = offset
    done = 0
    while done < bursts:
        count = min(chunk, bursts - done)
        reply = bridge.offload((burst + done) % RING_BURSTS, count)
        if reply.status != reg.STATUS_OK or reply.granted != count:
            raise TransportError(f"offload of ring bursts {burst + done} to {burst + done + count - 1}: "
                                 f"status 0x{reply.status:02X} "
                                 f"({reg.STATUS_NAMES.get(reply.status, 'unknown')}), "
                                 f"{reply.granted} of {count} bursts granted")
        for word in reply.records():
            if skip:
                skip -= 1
                continue
            if distance < 0:
                break
            yield distance, word
            distance -= 1
        done += count
