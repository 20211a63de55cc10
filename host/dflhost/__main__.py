"""Command line of the host tool"""

import argparse
import contextlib
import sys

from . import bench
from . import frames as fr
from . import registers as reg
from . import trace
from .bridge import ImageRefused, TransportError, identify, open_bridge
from .clock import ClockError, make_clock
from .registers import RegisterError
from .stream import HostSession

EXIT_OK = 0
EXIT_CHECK = 1
EXIT_REFUSED = 3
EXIT_TRANSPORT = 4


def note(command, text):
    print(f"{command}: {text}", file=sys.stderr)


def command_split(args):
    data = open(args.file, "rb").read()
    session = HostSession(bytes.fromhex(args.host_mac.replace(":", "")))
    for start in range(0, len(data), args.block):
        session.submit(data[start:start + args.block])
    session.credit_granted = 0xFFFFFFFF
    count = 0
    while True:
        frame = session.next_frame()
        if frame is None:
            break
        wire = fr.build(frame)
        if args.hex:
            print(wire.hex())
        else:
            print(fr.describe(frame))
        count += 1
    note("split", f"{count} frames, {session.credit_used} credit units")
    return EXIT_OK


def command_parse(args):
    failed = 0
    for line in open(args.file):
        line = line.strip()
        if not line:
            continue
        try:
            print(fr.describe(fr.parse(bytes.fromhex(line))))
        except fr.FrameError as error:
            print(f"error: {error}")
            failed += 1
    return EXIT_CHECK if failed else EXIT_OK


# Connection to the bridge
def connect(args, clock):
    if not args.bridge:
        raise TransportError("this command needs --bridge PATH")
    bridge = open_bridge(args.bridge, clock, args.reply_timeout)
    image = identify(bridge)
    note(args.command, image.describe())
    return bridge


class Executor:
    """Carries out the operations of a scan on the bridge and the raw socket"""

    def __init__(self, bridge, clock, link=None):
        self.bridge = bridge
        self.clock = clock
        self.link = link

    def __call__(self, operation):
        if isinstance(operation, bench.Read):
            return self.bridge.read(operation.address)
        if isinstance(operation, bench.Write):
            return self.bridge.write(operation.address, operation.value)
        if isinstance(operation, bench.Now):
            return self.clock.now()
        if isinstance(operation, bench.Pause):
            return self.clock.sleep(operation.seconds)
        if isinstance(operation, bench.Send):
            return self.link.send(operation.frame)
        if isinstance(operation, bench.Receive):
            return self.link.receive(operation.timeout)
        raise TypeError(f"unknown operation {operation!r}")


def command_identify(args, clock):
    connect(args, clock).close()
    return EXIT_OK


def command_read(args, clock):
    bridge = connect(args, clock)
    failed = 0
    for address in args.addresses:
        status, value = bridge.try_read(address)
        if status == reg.STATUS_OK:
            print(f"0x{address:04X} 0x{value:08X}")
        else:
            failed += 1
            print(f"0x{address:04X} status 0x{status:02X} ({reg.STATUS_NAMES.get(status, 'unknown')})")
    return EXIT_CHECK if failed else EXIT_OK


def command_write(args, clock):
    bridge = connect(args, clock)
    status = bridge.try_write(args.address, args.value)
    print(f"0x{args.address:04X} written 0x{args.value:08X}, status 0x{status:02X} "
          f"({reg.STATUS_NAMES.get(status, 'unknown')})")
    return EXIT_OK if status == reg.STATUS_OK else EXIT_CHECK


def command_run(args, clock):
    from . import link
    if args.bridge:
        connect(args, clock).close()
    blocks = []
    for name in args.files:
        data = open(name, "rb").read()
        blocks += [data[i:i + args.block] for i in range(0, len(data), args.block)]
    outputs = link.run(args.interface, blocks, timeout=args.timeout, resend=args.resend,
                       abort_wait=args.abort_wait, clock=clock, log=lambda text: note("run", text))
    bad = sum(1 for block, out in zip(blocks, outputs) if block != out)
    print(f"run: {len(outputs)} blocks returned, {bad} differ")
    return EXIT_CHECK if bad or len(outputs) != len(blocks) else EXIT_OK


def scan_log(text):
    print(text, flush=True)


def command_rx_scan(args, clock):
    from . import link
    bridge = connect(args, clock)
    raw = link.RawLink(args.interface, clock, log=lambda text: note("rx-scan", text))
    settings = range(args.first, args.last + 1, args.step)
    scan = bench.rx_scan(raw.host_mac, settings, frames=args.frames, settle=args.settle,
                         answer_wait=args.answer_wait, log=scan_log)
    result = bench.drive(scan, Executor(bridge, clock, raw))
    raw.close()
    return EXIT_OK if result.window else EXIT_CHECK


def phase_list(text):
    if "-" in text:
        first, last = text.split("-", 1)
        return list(range(int(first), int(last) + 1))
    return [int(item) for item in text.split(",")]


def drive_in_maintenance(bridge, clock, generator):
    try:
        return bench.drive(generator, Executor(bridge, clock))
    except BaseException:
        # Leave maintenance on any way out, or the spool ports stay held
        with contextlib.suppress(Exception):
            bridge.write(reg.MAINTENANCE, 0)
        raise


def command_sdram_scan(args, clock):
    bridge = connect(args, clock)
    scan = bench.sdram_scan(edges=[int(edge) for edge in args.edges.split(",")],
                            phases=phase_list(args.phases), log=scan_log)
    result = drive_in_maintenance(bridge, clock, scan)
    return EXIT_OK if result.window else EXIT_CHECK


def command_memtest(args, clock):
    bridge = connect(args, clock)
    result = drive_in_maintenance(bridge, clock, bench.memtest(words=args.words, log=scan_log))
    return EXIT_OK if result.passed else EXIT_CHECK


def command_trace_arm(args, clock):
    bridge = connect(args, clock)
    bridge.write(reg.TRACE_CONTROL, 0)
    for address, value in ((reg.TRACE_TRIGGER_VALUE, args.value), (reg.TRACE_TRIGGER_MASK, args.mask),
                           (reg.TRACE_PRE_COUNT, args.pre), (reg.TRACE_POST_COUNT, args.post),
                           (reg.TRACE_FILL, int(args.fill))):
        bridge.write(address, value)
    bridge.write(reg.TRACE_CONTROL, 1)
    control = bridge.read(reg.TRACE_CONTROL)
    note("trace-arm", f"armed with trigger value 0x{args.value:06X} mask 0x{args.mask:06X}, "
                      f"PRE_COUNT {args.pre}, POST_COUNT {args.post}, CONTROL 0x{control:08X}")
    if control & 8:
        note("trace-arm", "BROKEN is still set, the SDRAM has not finished its power-up sequence")
        return EXIT_CHECK
    return EXIT_OK


def command_trace_stop(args, clock):
    bridge = connect(args, clock)
    bridge.write(reg.TRACE_CONTROL, 0)
    note("trace-stop", f"stopped, CONTROL 0x{bridge.read(reg.TRACE_CONTROL):08X}")
    return EXIT_OK


def command_trace_offload(args, clock):
    bridge = connect(args, clock)
    state = trace.wait_written(bridge.read, clock, 1.0)
    plan = trace.plan_offload(state)
    note("trace-offload", f"CONTROL 0x{state.control:08X} (armed {int(state.armed)}, triggered "
                          f"{int(state.triggered)}, done {int(state.done)}, broken {int(state.broken)}, "
                          f"wrapped {int(state.wrapped)}), ISSUED {state.issued}, WRITTEN {state.written}, "
                          f"TRIGGER_INDEX {state.trigger_index}, START_INDEX {state.start_index}, "
                          f"PRE_COUNT {state.pre_count}, POST_COUNT {state.post_count}")
    for text in plan.notes:
        note("trace-offload", text)
    if state.broken:
        note("trace-offload", "BROKEN is set, the ring does not hold the whole capture")
    counts = ", ".join(f"{count} {name}" for name, count in plan.counts().items())
    note("trace-offload", f"offloading {max(plan.count, 0)} records from ring position "
                          f"{plan.first_position}: {counts or 'none'}")
    if not plan.readable:
        return EXIT_CHECK
    output = open(args.output, "w") if args.output else sys.stdout
    missing = 0
    for distance, word in trace.records(bridge, plan, args.chunk):
        if not word:
            missing += 1
        output.write(trace.format_record(plan, distance, word) + "\n")
    if output is not sys.stdout:
        output.close()
    note("trace-offload", f"{max(plan.count, 0)} records written, {missing} missing")
    return EXIT_CHECK if missing else EXIT_OK


def parser():
    top = argparse.ArgumentParser(prog="dflhost")
    sub = top.add_subparsers(dest="command", required=True)

    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--bridge", metavar="PATH", help="Unix-domain socket or character device of the bridge")
    common.add_argument("--sim-clock", metavar="PATH", help="file of simulated picoseconds")
    common.add_argument("--sim-clock-stall", type=float, default=300.0, metavar="SECONDS")
    common.add_argument("--reply-timeout", type=float, default=1.0, metavar="SECONDS")

    split = sub.add_parser("split", help="print the input frames of a file")
    split.add_argument("file")
    split.add_argument("--block", type=int, default=fr.BLOCK_MAX)
    split.add_argument("--host-mac", default="02:00:00:00:00:02")
    split.add_argument("--hex", action="store_true", help="whole frames in hex")
    split.set_defaults(handler=command_split, clocked=False)

    parse = sub.add_parser("parse", help="describe frames given in hex, one a line")
    parse.add_argument("file")
    parse.set_defaults(handler=command_parse, clocked=False)

    identify_parser = sub.add_parser("identify", parents=[common], help="print the image identification")
    identify_parser.set_defaults(handler=command_identify)

    number = lambda text: int(text, 0)  # noqa: E731
    read = sub.add_parser("read", parents=[common], help="read registers")
    read.add_argument("addresses", nargs="+", type=number)
    read.set_defaults(handler=command_read)

    write = sub.add_parser("write", parents=[common], help="write a register")
    write.add_argument("address", type=number)
    write.add_argument("value", type=number)
    write.set_defaults(handler=command_write)

    run = sub.add_parser("run", parents=[common], help="compress files on a board over a raw socket")
    run.add_argument("interface")
    run.add_argument("files", nargs="+")
    run.add_argument("--block", type=int, default=fr.BLOCK_MAX)
    run.add_argument("--timeout", type=float, default=10.0, help="run limit in seconds")
    run.add_argument("--resend", type=float, default=0.1, help="resend request after this silence")
    run.add_argument("--abort-wait", type=float, default=0.2)
    run.set_defaults(handler=command_run)

    rx = sub.add_parser("rx-scan", parents=[common], help="scan the receive delay")
    rx.add_argument("--interface", required=True)
    rx.add_argument("--first", type=int, default=0)
    rx.add_argument("--last", type=int, default=reg.RX_DELAY_TAPS - 1)
    rx.add_argument("--step", type=int, default=1)
    rx.add_argument("--frames", type=int, default=16)
    rx.add_argument("--settle", type=float, default=0.002)
    rx.add_argument("--answer-wait", type=float, default=0.01)
    rx.set_defaults(handler=command_rx_scan)

    sdram = sub.add_parser("sdram-scan", parents=[common], help="scan the SDRAM phase and capture edge")
    sdram.add_argument("--edges", default="0,1")
    sdram.add_argument("--phases", default="0-31")
    sdram.set_defaults(handler=command_sdram_scan)

    memtest = sub.add_parser("memtest", parents=[common], help="full SDRAM pattern test")
    memtest.add_argument("--words", type=int, default=4096)
    memtest.set_defaults(handler=command_memtest)

    arm = sub.add_parser("trace-arm", parents=[common], help="set the trigger and arm a trace capture")
    arm.add_argument("--value", type=lambda text: int(text, 0), default=0, help="trigger value, bits 23 to 0")
    arm.add_argument("--mask", type=lambda text: int(text, 0), default=0, help="trigger mask, bits 23 to 0")
    arm.add_argument("--pre", type=int, default=0)
    arm.add_argument("--post", type=int, default=trace.RING - 1)
    arm.add_argument("--fill", action="store_true", help="fill records in idle record slots")
    arm.set_defaults(handler=command_trace_arm)

    stop = sub.add_parser("trace-stop", parents=[common], help="stop the trace capture")
    stop.set_defaults(handler=command_trace_stop)

    offload = sub.add_parser("trace-offload", parents=[common], help="offload and label the trace capture")
    offload.add_argument("--output", metavar="FILE")
    offload.add_argument("--chunk", type=int, default=4096, help="bursts per offload command")
    offload.set_defaults(handler=command_trace_offload)
    return top


def check(top, args):
    if getattr(args, "block", 1) < 1 or getattr(args, "block", 1) > fr.BLOCK_MAX:
        top.error(f"block length must be 1 to {fr.BLOCK_MAX}")
    if args.command == "rx-scan":
        if not (0 <= args.first <= args.last < reg.RX_DELAY_TAPS and args.step >= 1 and args.frames >= 1):
            top.error("the receive scan needs 0 <= --first <= --last <= 127, --step and --frames of 1 or more")
    if args.command == "sdram-scan":
        try:
            edges = [int(edge) for edge in args.edges.split(",")]
            phases = phase_list(args.phases)
        except ValueError:
            top.error("--edges and --phases take numbers")
        if not edges or not phases or any(e not in (0, 1) for e in edges) or \
                any(not 0 <= p < reg.SDRAM_PHASES for p in phases):
            top.error("--edges takes 0 and 1, --phases takes 0 to 31")
    if args.command == "trace-offload" and not 1 <= args.chunk <= 0xFFFF:
        top.error("--chunk must be 1 to 65535")
    if args.command == "read" and any(not 0 <= address <= 0xFFFF for address in args.addresses):
        top.error("register addresses are 0 to 0xFFFF")
    if args.command == "write" and not (0 <= args.address <= 0xFFFF and 0 <= args.value <= 0xFFFF_FFFF):
        top.error("the address is 0 to 0xFFFF and the value 32 bits")
    if args.command == "trace-arm":
        if not (0 <= args.value < 1 << 24 and 0 <= args.mask < 1 << 24
                and 0 <= args.pre < trace.RING and 0 <= args.post < trace.RING):
            top.error("--value and --mask take 24 bits, --pre and --post 0 to 8388607")
    if args.command == "memtest" and args.words < 1:
        top.error("--words must be 1 or more")


def main(argv=None):
    top = parser()
    args = top.parse_args(argv)
    check(top, args)
    if not getattr(args, "clocked", True):
        return args.handler(args)
    try:
        clock = make_clock(args.sim_clock, args.sim_clock_stall)
        return args.handler(args, clock)
    except ImageRefused as error:
        note(args.command, f"refused: {error}")
        return EXIT_REFUSED
    except (TransportError, ClockError, TimeoutError, RegisterError, OSError) as error:
        note(args.command, f"error: {error}")
        return EXIT_TRANSPORT


if __name__ == "__main__":
    sys.exit(main())
