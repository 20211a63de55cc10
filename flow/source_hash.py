#!/usr/bin/env python3
# Source hash of the image

import argparse
import hashlib
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TREES = ["rtl", "constraints"]


def source_files(root):
    files = []
    for tree in TREES:
        base = root / tree
        if not base.is_dir():
            raise SystemExit(f"source_hash: {base} is missing")
        files += [path for path in base.rglob("*") if path.is_file()]
    return sorted(files, key=lambda path: path.relative_to(root).as_posix())


# Hash each file as its path, a zero byte, its length and its content
def source_hash(root):
    digest = hashlib.sha256()
    files = source_files(root)
    for path in files:
        content = path.read_bytes()
        digest.update(path.relative_to(root).as_posix().encode("utf-8") + b"\0")
        digest.update(len(content).to_bytes(8, "little"))
        digest.update(content)
    return int.from_bytes(digest.digest()[-4:], "big"), len(files)


def main():
    parser = argparse.ArgumentParser(description="low 32 bits of the SHA-256 over rtl/ and constraints/")
    parser.add_argument("--root", type=Path, default=ROOT, help="repository root")
    parser.add_argument("--verbose", action="store_true", help="report the file count on stderr")
    args = parser.parse_args()
    value, count = source_hash(args.root.resolve())
    if count == 0:
        raise SystemExit("source_hash: no source files found")
    if args.verbose:
        print(f"source_hash: {count} files", file=sys.stderr)
    print(f"{value:08x}")


if __name__ == "__main__":
    main()
