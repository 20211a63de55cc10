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

echo "synth: $# source files, log in $out/synth.log"
yosys -q -l "$out/synth.log" -p "read_verilog -DFPGA $*; synth_ecp5 -nowidelut -top dfl_top -json $out/dfl_top.json; tee -q -o $out/stat.txt stat"

python3 "$(dirname "$0")/check_report.py" --stat "$out/stat.txt"
