#!/bin/bash
# Planted faults that the spool and crossing testbenches must catch
set -uo pipefail

out=${1:-build/sdram/plant}
mkdir -p "$out"
spool_files="rtl/shell/dfl_sdram.v rtl/shell/dfl_sdram_pins.v rtl/shell/dfl_spool.v rtl/shell/dfl_spool_port.v
     rtl/shell/dfl_spool_arbiter.v rtl/shell/dfl_sdram_ctrl.v rtl/shell/dfl_sdram_regs.v rtl/shell/dfl_cdc_*.v
     tb/sdram/tb_spool.v tb/sdram/spool_user.v tb/models/sdram_model.v tb/models/ecp5_sim.v"
cdc_files="rtl/shell/dfl_cdc_*.v tb/sdram/tb_cdc.v"
missed=0

# Run one fault: NAME TESTBENCH FILE SED-EXPRESSION
plant() {
    local name=$1 bench=$2 file=$3 expression=$4
    local dir="$out/$name" files tag
    if [ "$bench" = tb_spool ]; then files=$spool_files; tag=tb_spool; else files=$cdc_files; tag=cdc; fi
    rm -rf "$dir"
    mkdir -p "$dir"
    cp $files "$dir/"
    sed -i "$expression" "$dir/$(basename "$file")"
    if cmp -s "$file" "$dir/$(basename "$file")"; then
        echo "plant: $name did not change $file"
        missed=$((missed + 1))
        return
    fi
    echo "plant: running $name"
    iverilog -g2005-sv -s "$bench" -o "$dir/$bench" "$dir"/*.v || { echo "plant: $name does not build"; missed=$((missed + 1)); return; }
    vvp -n "$dir/$bench" > "$dir/$bench.log" 2>&1
    if grep -q "^$tag: PASS" "$dir/$bench.log"; then
        echo "plant: $name was NOT caught"
        missed=$((missed + 1))
    elif grep -q "^$tag: FAIL" "$dir/$bench.log"; then
        echo "plant: $name caught: $(grep -m1 -E 'ERROR|FAIL' "$dir/$bench.log")"
    else
        echo "plant: $name gave no verdict"
        missed=$((missed + 1))
    fi
}

plant restart_without_precharge tb_spool rtl/shell/dfl_sdram_ctrl.v \
    "s/if (init_count == {WAIT_BITS{1'b0}}) begin/if (cold \&\& init_count == {WAIT_BITS{1'b0}}) begin/"
plant pins_reset_async tb_spool tb/models/ecp5_sim.v \
    "s/    always @(posedge SCLK)$/    always @(posedge SCLK or posedge LSR)/"
plant short_trcd tb_spool rtl/shell/dfl_sdram_ctrl.v \
    "s/localparam \[3:0\] T_RCD = 4'd3;/localparam [3:0] T_RCD = 4'd2;/"
plant late_capture tb_spool rtl/shell/dfl_sdram_ctrl.v \
    "s/localparam READ_DELAY = 4 + CAPTURE_DELAY;/localparam READ_DELAY = 5 + CAPTURE_DELAY;/"
plant no_flush tb_spool rtl/shell/dfl_spool_arbiter.v \
    "s/read_push_q <= push_hit \& ~flush;/read_push_q <= push_hit;/"
plant short_reset_unseen tb_cdc rtl/shell/dfl_cdc_pair.v \
    "s/dfl_cdc_sync #(.RESET_VALUE(1'b1)) u_a_echo/dfl_cdc_sync u_a_echo/"
plant far_reset_ignored tb_cdc rtl/shell/dfl_cdc_pair.v \
    "s/assign a_rst_all_n = a_alive \&\& a_view;/assign a_rst_all_n = a_alive;/"
plant late_answer_taken tb_cdc rtl/shell/dfl_cdc_handshake.v \
    "s/if (!src_stale \&\& !src_cancel) begin/if (1) begin/"
plant request_word_cleared tb_cdc rtl/shell/dfl_cdc_handshake.v \
    "s/^            src_ack_seen    <= 1'b0;/&\\n            src_request     <= {REQ_WIDTH{1'b0}};/"
plant reset_tag_seen tb_cdc rtl/shell/dfl_cdc_pair.v \
    "s/dfl_cdc_sync u_b_view/dfl_cdc_sync #(.STAGES(4)) u_b_view/"
plant gray_not_decoded tb_cdc rtl/shell/dfl_cdc_gray.v \
    "s/binary\[i\] = ^(gray_q >> i);/binary[i] = gray_q[i];/"
plant refresh_timer_stuck tb_spool rtl/shell/dfl_sdram_ctrl.v \
    "s/timer_last     <= run ? refresh_timer == TIMER_LAST - 1'b1 : timer_last;/timer_last     <= 1'b0;/"

echo "plant: $missed fault(s) missed"
exit $((missed != 0))
