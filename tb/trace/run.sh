#!/bin/bash
# Trace unit testbench runs
set -uo pipefail

out=${1:-build/trace}
simulator=${2:-$out/verilator/Vtb_trace}
seeds=${TRACE_SEEDS:-1 2 3}
rtl_dir=${TRACE_RTL_DIR:-rtl/shell}
rtl="$rtl_dir/dfl_trace_unit.v $rtl_dir/dfl_trace.v $rtl_dir/dfl_trace_writer.v $(ls $rtl_dir/dfl_cdc_*.v)"
tb="tb/trace/tb_trace.v tb/trace/spool_responder.v"
passed=0
failed=0
mkdir -p "$out"

# Add the verdicts of one run log, or one failure if it has none
tally() {
    local log=$1
    local line
    line=$(grep -E '^trace-tb: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "run: $log has no verdict"
        failed=$((failed + 1))
        return
    fi
    grep -E '^check .*: (FAIL|not run)' "$log" | sed 's/^/run:   /'
    set -- $line
    passed=$((passed + $2))
    failed=$((failed + ${4%,}))
}

# Run the two-state build on each seed
for seed in $seeds; do
    echo "run: Verilator, seed $seed"
    if [ -x "$simulator" ]; then
        timeout 300 "$simulator" +seed="$seed" > "$out/verilator_$seed.log" 2>&1
        tally "$out/verilator_$seed.log"
    else
        echo "run: $simulator is missing"
        failed=$((failed + 1))
    fi
done

# Run the four-state build once, for unknown outputs after reset
echo "run: Icarus, seed 1"
if iverilog -g2012 -s tb_trace -o "$out/tb_trace.vvp" $tb $rtl > "$out/icarus_build.log" 2>&1; then
    timeout 300 vvp -n "$out/tb_trace.vvp" +seed=1 > "$out/icarus_1.log" 2>&1
    tally "$out/icarus_1.log"
else
    echo "run: Icarus cannot build the testbench:"
    grep -v "timescale" "$out/icarus_build.log" | head -5 | sed 's/^/run:   /'
    failed=$((failed + 1))
fi

# Run the bridge's offload rule on its own, each seed
echo "run: Icarus, offload of the bridge"
if iverilog -g2012 -s tb_offload -o "$out/tb_offload.vvp" tb/trace/tb_offload.v "$rtl_dir/dfl_usb_command.v" \
        > "$out/offload_build.log" 2>&1; then
    for seed in $seeds; do
        echo "run: offload, seed $seed"
        timeout 300 vvp -n "$out/tb_offload.vvp" +seed="$seed" > "$out/offload_$seed.log" 2>&1
        tally "$out/offload_$seed.log"
    done
else
    echo "run: Icarus cannot build the offload testbench:"
    grep -v "timescale" "$out/offload_build.log" | head -5 | sed 's/^/run:   /'
    failed=$((failed + 1))
fi

# Run the bridge's event crossing across resets, each seed
echo "run: Icarus, event crossing"
if iverilog -g2012 -s tb_cross -o "$out/tb_cross.vvp" tb/trace/tb_cross.v "$rtl_dir/dfl_trace_cross.v" \
        $(ls $rtl_dir/dfl_cdc_*.v) > "$out/cross_build.log" 2>&1; then
    for seed in $seeds; do
        echo "run: crossing, seed $seed"
        timeout 300 vvp -n "$out/tb_cross.vvp" +seed="$seed" > "$out/cross_$seed.log" 2>&1
        tally "$out/cross_$seed.log"
    done
else
    echo "run: Icarus cannot build the crossing testbench:"
    grep -v "timescale" "$out/cross_build.log" | head -5 | sed 's/^/run:   /'
    failed=$((failed + 1))
fi

echo "trace-tb: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
