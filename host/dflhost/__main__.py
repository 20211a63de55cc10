"""Command line of the host tool"""

import argparse
import sys

from . import frames as fr
from .stream import HostSession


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
    print(f"split: {count} frames, {session.credit_used} credit units", file=sys.stderr)
    return 0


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
    return 1 if failed else 0


def command_run(args):
    from . import link
    blocks = []
    for name in args.files:
        data = open(name, "rb").read()
        blocks += [data[i:i + args.block] for i in range(0, len(data), args.block)]
    outputs = link.run(args.interface, blocks, timeout=args.timeout)
    bad = sum(1 for block, out in zip(blocks, outputs) if block != out)
    print(f"run: {len(outputs)} blocks returned, {bad} differ")
    return 1 if bad or len(outputs) != len(blocks) else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dflhost")
    sub = parser.add_subparsers(dest="command", required=True)

    split = sub.add_parser("split", help="print the input frames of a file")
    split.add_argument("file")
    split.add_argument("--block", type=int, default=fr.BLOCK_MAX)
    split.add_argument("--host-mac", default="02:00:00:00:00:02")
    split.add_argument("--hex", action="store_true", help="whole frames in hex")
    split.set_defaults(handler=command_split)

    parse = sub.add_parser("parse", help="describe frames given in hex, one a line")
    parse.add_argument("file")
    parse.set_defaults(handler=command_parse)

    run = sub.add_parser("run", help="compress files on a board over a raw socket")
    run.add_argument("interface")
    run.add_argument("files", nargs="+")
    run.add_argument("--block", type=int, default=fr.BLOCK_MAX)
    run.add_argument("--timeout", type=float, default=10.0)
    run.set_defaults(handler=command_run)

    args = parser.parse_args(argv)
    if args.command == "split" and not 1 <= args.block <= fr.BLOCK_MAX:
        parser.error(f"block length must be 1 to {fr.BLOCK_MAX}")
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
