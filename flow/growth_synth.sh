#!/bin/bash
# Synthesis of the whole design with the bounded units kept as modules
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: flow/growth_synth.sh OUTDIR file.v..." >&2
    exit 2
fi
out=$1
shift
mkdir -p "$out"

# Keep every lane and the trace modules, whatever parameters name them
cat > "$out/growth.ys" <<YOSYS
read_verilog -DFPGA $*
hierarchy -top dfl_top
setattr -mod -set keep_hierarchy 1 dfl_lane *\\dfl_lane\\* dfl_trace_unit *\\dfl_trace_unit *\\dfl_trace_unit\\* dfl_trace_sdram *\\dfl_trace_sdram\\* dfl_trace_cross *\\dfl_trace_cross\\*
synth_ecp5 -nowidelut -top dfl_top -json $out/dfl_top.json
YOSYS
echo "growth-synth: $# source files, log in $out/synth.log"
if ! yosys -q -l "$out/synth.log" -s "$out/growth.ys" > /dev/null 2>&1; then
    tail -n 20 "$out/synth.log"
    echo "growth-synth: yosys failed"
    exit 1
fi
