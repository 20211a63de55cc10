# Replay of spool model counterexamples

from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from host import CheckFailure, fr
from model import CASES, compress

IN_COMMIT = 0x5030
LAST = 0xFFFF_FFFF
ACK_ABORT = 0x02
WAIT_US = 400


def parse_line(line):
    """Plain words and NAME=VALUE fields of one event line"""
    words = line.split()
    fields = dict(word.split("=", 1) for word in words if "=" in word)
    return [word for word in words if "=" not in word], fields


class Replay:
    """Plays one event list of the spool model against a freshly started top level.

    The model counts streams modulo 2 and uses a ring of a few units, so
    stream numbers are compared modulo 2 and steps that need the small ring
    are logged as not reproduced.
    """

    def __init__(self, board, path):
        self.board = board
        self.host = board.host
        self.log = board.log
        self.name = path.name
        self.lines = path.read_text().splitlines()
        self.queued = None
        self.blocks = {}
        self.commit_before = None
        self.not_reproduced = []

    def block_data(self, number, frames):
        if number not in self.blocks:
            length = 100 if frames == 1 else fr.PAYLOAD_MAX * (frames - 1) + 500
            data = (CASES / "edge_codes.bin").read_bytes()[number * 997:][:length]
            self.blocks[number] = data
            self.host.inputs[number] = data
            self.host.expected[number] = compress(data)
        return self.blocks[number]

    def input_frame(self, fields):
        stream = self.host.session.stream
        if stream % 2 != int(fields["stream"]) % 2:
            raise CheckFailure(f"{self.name}: host is in stream {stream}, the trace in {fields['stream']}")
        number = int(fields["block"])
        data = self.block_data(number, int(fields["frames"]))
        offset = int(fields["offset_frame"]) * fr.PAYLOAD_MAX
        payload = data[offset:offset + fr.PAYLOAD_MAX]
        header = fr.Header(fr.TYPE_INPUT, 0, stream, int(fields["seq"]), number, offset, len(data), 0, len(payload))
        wire = fr.build(fr.Frame(fr.DEVICE_MAC, self.host.session.host_mac, header, payload))
        if fields.get("fcs") == "bad":
            wire = wire[:-1] + bytes([wire[-1] ^ 0xFF])
        return wire

    async def send_queued(self):
        if self.queued is not None:
            wire, self.queued = self.queued, None
            await self.host.send_raw(wire)

    async def status(self, fields):
        """Status frame of a later stream that matches the trace's stream modulo 2"""
        wanted = int(fields["stream"]) % 2
        header = await self.host.wait_frame(fr.TYPE_STATUS, WAIT_US, after_ns=0,
                                            match=lambda h: h.stream > 0 and h.stream % 2 == wanted)
        block = fields.get("block")
        if block is not None and header.block != (LAST if block == "last" else int(block)):
            raise CheckFailure(f"{self.name}: status names block {header.block}, the trace {block}")

    async def output(self, number, once):
        deadline = get_sim_time("us") + 4 * WAIT_US
        while number not in self.host.checked:
            if get_sim_time("us") > deadline:
                raise CheckFailure(f"{self.name}: no output of block {number}")
            await Timer(5, "us")
        if once and self.host.checked.count(number) != 1:
            raise CheckFailure(f"{self.name}: block {number} delivered {self.host.checked.count(number)} times")

    async def no_status(self, since):
        await Timer(50, "us")
        late = [header for when, header, _ in self.host.received
                if when >= since and header is not None and header.type == fr.TYPE_STATUS]
        if late:
            raise CheckFailure(f"{self.name}: status frame of stream {late[0].stream} with code {late[0].code}")

    async def acknowledge(self, fields):
        code = fr.ACK_RESEND if fields.get("resend") == "1" else 0
        code |= ACK_ABORT if fields.get("abort") == "1" else 0
        header = fr.Header(fr.TYPE_ACK, code, self.host.session.stream, 0, int(fields["block"]))
        await self.host.send_raw(fr.build(fr.Frame(fr.DEVICE_MAC, self.host.session.host_mac, header, b"")))

    async def step(self, words, fields):
        since = get_sim_time("ns")
        event = tuple(words[:3]) if words[0] == "expect" else tuple(words[:2])
        if event != ("wire", "lose"):
            await self.send_queued()

        if words[0] == "ring_units":
            self.not_reproduced.append(f"a ring of {words[1]} units")
        elif event == ("prototype", "credit"):
            await self.host.wait_frame(fr.TYPE_CREDIT, 1200, after_ns=0)
        elif event == ("host", "input"):
            self.queued = self.input_frame(fields)
        elif event == ("wire", "lose"):
            self.queued = None
        elif event == ("link", "down"):
            await self.board.phy.link_down()
        elif event == ("link", "up"):
            await self.board.phy.link_up()
        elif event in (("prototype", "commit"), ("expect", "prototype", "commit")):
            await self.board.wait_committed(int(fields["block"]), limit_us=WAIT_US)
        elif event in (("prototype", "status"), ("expect", "prototype", "status"), ("expect", "prototype", "abort")):
            await self.status(fields)
        elif event == ("prototype", "output"):
            await self.output(int(fields["block"]), once=False)
        elif event == ("expect", "host", "output"):
            await self.output(int(fields["block"]), once="once" in words)
        elif event == ("host", "acknowledge"):
            await self.acknowledge(fields)
        elif event == ("expect", "prototype", "no_abort"):
            await self.no_status(since)
        elif event == ("expect", "prototype", "in_commit"):
            if await self.board.read_ok(IN_COMMIT) != self.commit_before:
                raise CheckFailure(f"{self.name}: in_commit moved")
        elif words[0] == "delay" or event == ("expect", "host_credit_left", "0"):
            self.not_reproduced.append(" ".join(words + [f"{k}={v}" for k, v in fields.items()]))
        else:
            raise CheckFailure(f"{self.name}: event not understood: {' '.join(words)}")

    async def run(self):
        self.commit_before = await self.board.read_ok(IN_COMMIT)
        for number, line in enumerate(self.lines, 1):
            line = line.strip()
            if line and not line.startswith("#"):
                self.log.info("replay: %s line %d: %s", self.name, number, line)
                await self.step(*parse_line(line))
        await self.send_queued()
        for note in self.not_reproduced:
            self.log.info("replay: %s, not reproduced at the pins: %s", self.name, note)
