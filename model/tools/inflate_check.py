#!/usr/bin/env python3
# Inflate and compare one block

import argparse
import pathlib
import sys
import zlib


def main():
    parser = argparse.ArgumentParser(
        description="Inflate a raw Deflate stream and compare it with a block of a file.")
    parser.add_argument("stream", type=pathlib.Path, help="raw Deflate stream of one block")
    parser.add_argument("original", type=pathlib.Path, help="input file")
    parser.add_argument("--block", type=int, default=65536, help="block size in bytes")
    parser.add_argument("--index", type=int, default=0, help="block number in the file")
    args = parser.parse_args()

    data = args.original.read_bytes()
    expected = data[args.index * args.block:(args.index + 1) * args.block]
    if not expected:
        print(f"{args.original} has no block {args.index} of {args.block} bytes")
        return 1

    # Inflate, and reject trailing or missing bytes
    inflater = zlib.decompressobj(wbits=-15)
    try:
        restored = inflater.decompress(args.stream.read_bytes())
    except zlib.error as error:
        print(f"{args.stream}: inflate failed: {error}")
        return 1
    if not inflater.eof:
        print(f"{args.stream}: stream ends before its final block does")
        return 1
    if inflater.unused_data:
        print(f"{args.stream}: {len(inflater.unused_data)} bytes after the final block")
        return 1

    if restored != expected:
        offset = next((i for i, (a, b) in enumerate(zip(restored, expected)) if a != b),
                      min(len(restored), len(expected)))
        print(f"{args.stream}: block {args.index} differs at byte {offset} "
              f"({len(restored)} bytes restored, {len(expected)} expected)")
        return 1

    print(f"{args.stream}: block {args.index} restored exactly, {len(expected)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
