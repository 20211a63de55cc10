#!/bin/bash
# Planted faults that the spool testbench must catch
set -uo pipefail

out=${1:-build/sdram/plant}
mkdir -p "$out"
rtl="rtl/shell/dfl_sdram.v rtl/shell/dfl_sdram_pins.v rtl/shell/dfl_spool.v rtl/shell/dfl_spool_port.v
     rtl/shell/dfl_spool_arbiter.v rtl/shell/dfl_sdram_ctrl.v rtl/shell/dfl_sdram_regs.v rtl/shell/dfl_cdc_*.v"
tb="tb/sdram/tb_spool.v tb/sdram/spool_user.v tb/models/sdram_model.v tb/models/ecp5_sim.v"
missed=0

# Run one fault: NAME FILE SED-EXPRESSION
plant() {
    local name=$1 file=$2 expression=$3
    local dir="$out/$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    cp $rtl $tb "$dir/"
    sed -i "$expression" "$dir/$(basename "$file")"
    if cmp -s "$file" "$dir/$(basename "$file")"; then
        echo "plant: $name did not change $file"
        missed=$((missed + 1))
        return
    fi
    echo "plant: running $name"
    iverilog -g2005-sv -s tb_spool -o "$dir/tb_spool" "$dir"/*.v || { echo "plant: $name does not build"; missed=$((missed + 1)); return; }
    vvp -n "$dir/tb_spool" > "$dir/tb_spool.log" 2>&1
    if grep -q "^tb_spool: PASS" "$dir/tb_spool.log"; then
        echo "plant: $name was NOT caught"
        missed=$((missed + 1))
    elif grep -q "^tb_spool: FAIL" "$dir/tb_spool.log"; then
        echo "plant: $name caught: $(grep -m1 -E 'ERROR|FAIL' "$dir/tb_spool.log")"
    else
        echo "plant: $name gave no verdict"
        missed=$((missed + 1))
    fi
}

plant restart_without_precharge rtl/shell/dfl_sdram_ctrl.v \
    "s/if (init_count == {WAIT_BITS{1'b0}}) begin/if (cold \&\& init_count == {WAIT_BITS{1'b0}}) begin/"
plant pins_reset_async tb/models/ecp5_sim.v \
    "s/    always @(posedge SCLK)$/    always @(posedge SCLK or posedge LSR)/"
plant short_trcd rtl/shell/dfl_sdram_ctrl.v \
    "s/localparam \[3:0\] T_RCD = 4'd3;/localparam [3:0] T_RCD = 4'd2;/"
plant late_capture rtl/shell/dfl_sdram_ctrl.v \
    "s/localparam READ_DELAY = 4 + CAPTURE_DELAY;/localparam READ_DELAY = 5 + CAPTURE_DELAY;/"
plant no_flush rtl/shell/dfl_spool_arbiter.v \
    "s/read_push_q <= push_hit \& ~flush;/read_push_q <= push_hit;/"

# Run one fault of the crossing library against its own testbench
plant_cdc() {
    local name=$1 file=$2 expression=$3
    local dir="$out/$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/shell/dfl_cdc_*.v tb/sdram/tb_cdc.v "$dir/"
    sed -i "$expression" "$dir/$(basename "$file")"
    if cmp -s "$file" "$dir/$(basename "$file")"; then
        echo "plant: $name did not change $file"
        missed=$((missed + 1))
        return
    fi
    echo "plant: running $name"
    iverilog -g2005 -o "$dir/tb_cdc" "$dir"/*.v || { echo "plant: $name does not build"; missed=$((missed + 1)); return; }
    vvp -n "$dir/tb_cdc" > "$dir/tb_cdc.log" 2>&1
    if grep -q "^cdc: PASS" "$dir/tb_cdc.log"; then
        echo "plant: $name was NOT caught"
        missed=$((missed + 1))
    elif grep -q "^cdc: FAIL" "$dir/tb_cdc.log"; then
        echo "plant: $name caught: $(grep -m1 FAIL "$dir/tb_cdc.log")"
    else
        echo "plant: $name gave no verdict"
        missed=$((missed + 1))
    fi
}

plant_cdc short_reset_unseen rtl/shell/dfl_cdc_pair.v \
    "s/dfl_cdc_sync #(.RESET_VALUE(1'b1)) u_a_echo/dfl_cdc_sync u_a_echo/"
plant_cdc far_reset_ignored rtl/shell/dfl_cdc_pair.v \
    "s/assign a_rst_all_n = a_alive \&\& a_view;/assign a_rst_all_n = a_alive;/"
plant_cdc late_answer_taken rtl/shell/dfl_cdc_handshake.v \
    "s/ \&\& src_ack_tag == src_tag) begin/) begin/"

echo "plant: $missed fault(s) missed"
exit $((missed != 0))
