# Reference streams and test blocks

import hashlib
import os
import subprocess
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


def dflc_path():
    return Path(os.environ.get("DFLC", ROOT / "build" / "model" / "dflc"))


def cache_dir():
    return Path(os.environ.get("TOP_TB_CACHE", ROOT / "build" / "top_tb" / "model"))


def compress(data):
    """Raw Deflate stream of one block from the bit-exact model"""
    if not 1 <= len(data) <= 65536:
        raise ValueError(f"block length {len(data)}")
    digest = hashlib.sha256(data).hexdigest()[:24]
    folder = cache_dir()
    stream_file = folder / f"{digest}.0.bin"
    if stream_file.exists():
        return stream_file.read_bytes()

    # Run dflc on the block alone
    dflc = dflc_path()
    if not dflc.exists():
        raise FileNotFoundError(f"{dflc} is missing, run make model-bin")
    folder.mkdir(parents=True, exist_ok=True)
    block_file = folder / f"{digest}.in"
    block_file.write_bytes(data)
    subprocess.run([str(dflc), "compress", str(block_file), "--block", str(len(data)),
                    "--out", str(folder / digest)], check=True, capture_output=True)
    block_file.unlink()
    return stream_file.read_bytes()


def inflate(stream):
    """Inflated bytes, or a ValueError that says what is wrong with the stream"""
    inflater = zlib.decompressobj(wbits=-15)
    try:
        restored = inflater.decompress(stream)
    except zlib.error as error:
        raise ValueError(f"inflate failed: {error}") from error
    if not inflater.eof:
        raise ValueError("stream ends before its final block")
    if inflater.unused_data:
        raise ValueError(f"{len(inflater.unused_data)} bytes after the final block")
    return restored


def manifest():
    """Block size of each case file"""
    sizes = {}
    for line in (CASES / "MANIFEST.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) >= 2 and fields[1].isdigit():
            sizes[fields[0]] = int(fields[1])
    return sizes


def case_blocks(name, count=None, length=None):
    """Blocks of a case file, split at its manifest block size or at length"""
    data = (CASES / name).read_bytes()
    size = length or manifest()[name]
    blocks = [data[start:start + size] for start in range(0, len(data), size)]
    return blocks[:count] if count is not None else blocks


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return min(len(left), len(right))
