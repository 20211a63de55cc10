#!/bin/bash
# Planted faults that the trace testbench must catch
set -uo pipefail

out=${1:-build/trace/faults}
seed=${TRACE_FAULT_SEED:-1}
rtl_dir=${TRACE_RTL_DIR:-rtl/shell}
rtl="$rtl_dir/dfl_trace_unit.v $rtl_dir/dfl_trace.v $rtl_dir/dfl_trace_writer.v $(ls $rtl_dir/dfl_cdc_*.v)"
tb="tb/trace/tb_trace.v tb/trace/spool_responder.v"
missed=0
mkdir -p "$out"

# Build and run one copy of the RTL: DIR
simulate() {
    local dir=$1
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module tb_trace -Mdir "$dir/obj" flow/lint.vlt $tb "$dir"/*.v > "$dir/build.log" 2>&1 || return 1
    timeout 300 "$dir/obj/Vtb_trace" +seed="$seed" > "$dir/run.log" 2>&1
    grep -qE '^trace-tb: [0-9]+ passed, [0-9]+ failed$' "$dir/run.log"
}

# Run the unchanged RTL first, since a fault counts only where a passing check fails
base="$out/unchanged"
rm -rf "$base"
mkdir -p "$base"
cp $rtl "$base/"
echo "plant: running the unchanged RTL, seed $seed"
if ! simulate "$base"; then
    echo "plant: the unchanged RTL gave no verdict"
    exit 1
fi
grep -E '^check .*: pass$' "$base/run.log" | sed 's/: pass$//' > "$base/passing.txt"
echo "plant: $(wc -l < "$base/passing.txt") checks pass on the unchanged RTL"

# Run one fault: NAME FILE SED-EXPRESSION
plant() {
    local name=$1 file=$2 expression=$3
    local dir="$out/$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    cp $rtl "$dir/"
    sed -i "$expression" "$dir/$(basename "$file")"
    if cmp -s "$file" "$dir/$(basename "$file")"; then
        echo "plant: $name did not change $file"
        missed=$((missed + 1))
        return
    fi
    echo "plant: running $name"
    if ! simulate "$dir"; then
        echo "plant: $name gave no verdict (see $dir)"
        missed=$((missed + 1))
        return
    fi
    local caught
    caught=$(grep -E '^check .*: FAIL' "$dir/run.log" | sed 's/: FAIL.*$//' | grep -Fxf "$base/passing.txt")
    if [ -n "$caught" ]; then
        echo "plant: $name caught by $(echo "$caught" | sed 's/^check //' | paste -sd, | sed 's/,/, /g')"
        awk -v name="$(echo "$caught" | head -1)" '
            /^tb: FAIL/ && first == "" { first = $0 }
            /^check / { if (index($0, name ": FAIL") == 1 && first != "") { print "plant:   " first; exit } first = "" }
        ' "$dir/run.log"
    else
        echo "plant: $name was NOT caught"
        missed=$((missed + 1))
    fi
}

plant rate_limit "$rtl_dir"/dfl_trace.v \
    "s/slot <= slot + 2'd1;/slot <= slot + 2'd2;/"
plant trigger_without_mask "$rtl_dir"/dfl_trace.v \
    "s/wire        match = ((event_word ^ trigger_value) \& trigger_mask) == 24'd0;/wire        match = (event_word ^ trigger_value) == 24'd0;/"
plant post_count_plus_one "$rtl_dir"/dfl_trace.v \
    "s/(after_trigger == post_count)/(after_trigger == post_count + 23'd1)/"
plant mask_every_beat "$rtl_dir"/dfl_trace_writer.v \
    "s/assign wd_mask = {8{present\[beat\]}};/assign wd_mask = 8'hFF;/"
plant stamp_at_issue "$rtl_dir"/dfl_trace.v \
    "s/wire \[39:0\] event_time = fill ? time_count : held_time\[pick\];/wire [39:0] event_time = time_count;/"
plant no_second_entry "$rtl_dir"/dfl_trace.v \
    "s/if (QUEUED\[slot_source\] \&\& (take/if (1'b0 \&\& (take/"
plant fill_skips_count "$rtl_dir"/dfl_trace.v \
    "s/fill_count <= fill_count + 16'd1;/fill_count <= fill_count + 16'd2;/"
plant written_past_mem_reset "$rtl_dir"/dfl_trace.v \
    "s/ \&\& !written_held)/)/"
plant broken_without_cold "$rtl_dir"/dfl_trace.v \
    "s/(broken \&\& !arm_write) || cold ||/(broken \&\& !arm_write) ||/"

plant window_one_late "$rtl_dir"/dfl_trace.v \
    "s/window_end <= time_count\[15:0\] + window;/window_end <= time_count[15:0] + window + 16'd1;/"
plant window_end_in_b "$rtl_dir"/dfl_trace.v \
    "s/wire        in_b = stage \&\& !window_out;/wire        in_b = stage;/"
plant no_order_compare "$rtl_dir"/dfl_trace.v \
    "s/wire        in_order = order_left == 6'd0 || !since_a\[7\];/wire        in_order = 1'b1;/"
plant completing_a_fires "$rtl_dir"/dfl_trace.v \
    "s/wire        fires = sequence_on ? in_b \&\& /wire        fires = sequence_on ? (in_b || a_step) \&\& /"
plant count_a_written_armed "$rtl_dir"/dfl_trace.v \
    "s/12'h044: if (armed) rb_rsp_error <= 1'b1; else count_a/12'h044: count_a/"
plant fill_moves_sequence "$rtl_dir"/dfl_trace.v \
    "s/wire        a_step = sequence_on \&\& issue \&\& armed/wire        a_step = sequence_on \&\& (issue || fill) \&\& armed/"
plant window_never_ends "$rtl_dir"/dfl_trace.v \
    "s/wire        window_out = stage \&\& !triggered \&\& window != 16'd0 \&\& /wire        window_out = 1'b0 \&\& /"
plant sequence_on_after_reset "$rtl_dir"/dfl_trace.v \
    "s/            sequence_on <= 1'b0;/            sequence_on <= 1'b1;/"

plant hold_ignored_by_trigger "$rtl_dir"/dfl_trace.v \
    "s/ \&\& in_order \&\& hold == 6'd0 : match;/ \&\& in_order : match;/"
plant hold_ignored_in_a "$rtl_dir"/dfl_trace.v \
    "s/ \&\& a_match \&\& hold == 6'd0;/ \&\& a_match;/"
plant wrapped_at_full_lap "$rtl_dir"/dfl_trace.v \
    "s/if (issued\[23\])/if (issued[22:0] == 23'h7F_FFFF)/"
plant tag_steps_every_arm "$rtl_dir"/dfl_trace.v \
    "s/capture_tag <= capture_tag + {1'b0, issued_any || (capture \&\& !stopping)};/capture_tag <= capture_tag + 2'd1;/"
plant tag_skips_arm_cycle_record "$rtl_dir"/dfl_trace.v \
    "s/{1'b0, issued_any || (capture \&\& !stopping)}/{1'b0, issued_any}/"
plant writer_tag_not_cleared "$rtl_dir"/dfl_trace_writer.v \
    "s/written_capture <= 2'd3;/written_capture <= written_capture;/"

echo "plant: $missed fault(s) missed"
[ "$missed" -eq 0 ]
