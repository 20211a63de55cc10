#!/bin/bash
# Out-of-context timing of one unit
set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: flow/ooc.sh TOP OUTDIR FREQ_MHZ SEED file.v..." >&2
    exit 2
fi
top=$1
out=$2
freq=$3
seed=$4
shift 4
mkdir -p "$out"

# Synthesize
echo "ooc: synthesizing $top"
yosys -q -l "$out/synth.log" -p "read_verilog -DFPGA $*; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/stat.txt stat"

# Place and route alone
# The unit is judged by flow/timing_report.py against the target, so nextpnr
# must not stop before it has written its report.
echo "ooc: placing and routing $top at $freq MHz, seed $seed"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --placer static --freq "$freq" --seed "$seed" --timing-allow-fail \
    --json "$out/$top.json" --report "$out/report.json" \
    --log "$out/pnr.log" -q

python3 "$(dirname "$0")/timing_report.py" "$out/report.json" --target "$freq"
