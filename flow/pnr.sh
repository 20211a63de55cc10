#!/bin/bash
# Place and route on one seed
set -uo pipefail

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
    echo "usage: flow/pnr.sh NETLIST LPF OUTDIR SEED [FLOORPLAN.py]" >&2
    exit 2
fi
netlist=$1
lpf=$2
out=$3
seed=$4
floorplan=()
if [ $# -eq 5 ]; then
    floorplan=(--pre-place "$5")
fi
flow=$(dirname "$0")
mkdir -p "$out"
rm -f "$out/report.json" "$out/routed.json" "$out/dfl_top.config"

echo "pnr: seed $seed${5:+, floorplan $5}, log in $out/pnr.log"
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" --lpf "$lpf" \
    --placer static --seed "$seed" "${floorplan[@]}" \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --textcfg "$out/dfl_top.config" \
    --log "$out/pnr.log" -q
status=$?
echo "pnr: nextpnr finished with status $status after $(( $(date +%s) - start )) s"

# Judge every clock against its LPF frequency, hold too
python3 "$flow/timing_report.py" "$out/report.json" --paths 3 || status=1
python3 "$flow/check_report.py" --report "$out/report.json" --log "$out/pnr.log" --lpf "$lpf" || status=1

exit $status
