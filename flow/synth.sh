#!/bin/bash
# Synthesis of the whole design
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: flow/synth.sh OUTDIR file.v..." >&2
    exit 2
fi
out=$1
shift
mkdir -p "$out"

# Stamp the image with the source hash
if ! [[ "${SOURCE_HASH:-}" =~ ^[0-9a-f]{8}$ ]]; then
    echo "synth: SOURCE_HASH must be the 8 hex digits of flow/source_hash.py, got '${SOURCE_HASH:-}'" >&2
    exit 1
fi

echo "synth: $# source files, source hash $SOURCE_HASH, log in $out/synth.log"
yosys -q -l "$out/synth.log" -p "read_verilog -DFPGA $*; chparam -set SOURCE_HASH 32'h$SOURCE_HASH dfl_top; synth_ecp5 -nowidelut -top dfl_top -json $out/dfl_top.json; tee -q -o $out/stat.txt stat"

python3 "$(dirname "$0")/check_report.py" --stat "$out/stat.txt"
