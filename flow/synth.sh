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

# Read the hash first, as the define that the parameter takes by default
printf '`define DFL_SOURCE_HASH 32'"'"'h%s\n' "$SOURCE_HASH" > "$out/source_hash.v"
set -- "$out/source_hash.v" "$@"

echo "synth: $(( $# - 1 )) source files, source hash $SOURCE_HASH, log in $out/synth.log"
yosys -q -l "$out/synth.log" -p "read_verilog -DFPGA $*; synth_ecp5 -nowidelut -top dfl_top -json $out/dfl_top.json; tee -q -o $out/stat.txt stat"

python3 "$(dirname "$0")/check_report.py" --stat "$out/stat.txt"
