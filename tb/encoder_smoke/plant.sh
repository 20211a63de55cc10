#!/bin/bash
# Planted faults that the lane event checks must catch
set -uo pipefail

out=${1:-build/engine/plant}
dflc=${2:-build/model/dflc}
missed=0
mkdir -p "$out"

# Run one fault: NAME SED-EXPRESSION MESSAGE
# The fault counts as caught when the plain or the lanes run fails and its
# output holds MESSAGE.
plant() {
    local name=$1 expression=$2 message=$3
    local dir="$out/$name"
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/engine/*.v "$dir/rtl/"
    sed -i "$expression" "$dir/rtl/dfl_trace_lane.v"
    if cmp -s rtl/engine/dfl_trace_lane.v "$dir/rtl/dfl_trace_lane.v"; then
        echo "lane-plant: $name did not change dfl_trace_lane.v"
        return 1
    fi
    python3 tb/encoder_smoke/run_engine.py --dflc "$dflc" --out "$dir" --engine-rtl "$dir/rtl" \
        --runs plain,lanes --jobs 2 > "$dir/run.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "lane-plant: $name was NOT caught, both runs passed"
        return 1
    fi
    if ! grep -q "run plain: FAIL\|run lanes: FAIL" "$dir/run.log"; then
        echo "lane-plant: $name gave no verdict (exit $status, see $dir/run.log)"
        return 1
    fi
    if ! grep -qF "$message" "$dir/run.log"; then
        echo "lane-plant: $name failed without '$message' (see $dir/run.log)"
        return 1
    fi
    echo "lane-plant: $name caught: $(grep -m1 -F "$message" "$dir/run.log" | sed 's/^ *//')"
}

# Check the unchanged RTL first, since a fault counts only where a passing check fails
echo "lane-plant: running the unchanged RTL"
mkdir -p "$out/unchanged"
if ! python3 tb/encoder_smoke/run_engine.py --dflc "$dflc" --out "$out/unchanged" \
        --runs plain,lanes --jobs 2 > "$out/unchanged/run.log" 2>&1; then
    echo "lane-plant: FAILED, the unchanged RTL does not pass (see $out/unchanged/run.log)"
    exit 1
fi

# Run the faults side by side
names=()
plant gap_never_counts "s/if (gap != 8'd0)/if (!(gap != 8'd0))/" "neither seen nor counted" > "$out/gap_never_counts.txt" & names+=(gap_never_counts)
plant gap_short "s/gap              <= EVENT_GAP - 1;/gap              <= EVENT_GAP - 2;/" "cycles after the one before it" > "$out/gap_short.txt" & names+=(gap_short)
plant highest_first "s/for (search = KINDS - 1; search >= 0; search = search - 1)/for (search = 0; search < KINDS; search = search + 1)/" "before its code" > "$out/highest_first.txt" & names+=(highest_first)
plant counts_kept "s/if (!rst_n || block_start) begin/if (!rst_n) begin/" "in a block of at most" > "$out/counts_kept.txt" & names+=(counts_kept)
plant packed_shifted "s/wire \[16\*KINDS-1:0\] new_data = {encoded_bytes\[15:0\]/wire [16*KINDS-1:0] new_data = {encoded_bytes[16:1]/" "lane blocks of (length, packed length)" > "$out/packed_shifted.txt" & names+=(packed_shifted)
plant loss_uncounted "s/held_valid\[count_kind\] \& ~sent\[count_kind\]/held_valid[count_kind] \& sent[count_kind]/" "neither seen nor counted" > "$out/loss_uncounted.txt" & names+=(loss_uncounted)
for job in $(jobs -p); do
    wait "$job" || missed=$((missed + 1))
done
for name in "${names[@]}"; do
    cat "$out/$name.txt"
done

if [ $missed -ne 0 ]; then
    echo "lane-plant: FAILED, $missed of ${#names[@]} faults not caught"
    exit 1
fi
echo "lane-plant: all ${#names[@]} faults caught"
