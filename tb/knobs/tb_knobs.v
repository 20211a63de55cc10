// Knob controllers against the cell models

`timescale 1ns / 1ps
`default_nettype none

module tb_knobs;

    // Clocks and the reset unit
    reg clk_ref = 1'b0;
    reg reset_n = 1'b0;

    always #20 clk_ref = !clk_ref;

    wire       ref_rst;
    wire       pll_reset;
    wire       pll_lock;
    wire [4:0] hold;
    wire [4:0] stopped;
    wire [4:0] in_reset;
    wire       pll_locked;
    wire       sdram_cold;
    wire       initialized_ref;
    wire       maintenance;
    wire       mem_hold;
    reg        sdram_initialized;

    wire       power_wait;

    /* verilator lint_off PINCONNECTEMPTY */
    dfl_reset #(.POWER_ON_CYCLES(20), .LOCK_CYCLES(20), .PULSE_CYCLES(8), .CONTENTS_CYCLES(100)) u_reset (
        .clk_ref           (clk_ref),
        .reset_pin_n       (reset_n),
        .ref_rst           (ref_rst),
        .pll_reset         (pll_reset),
        .pll_lock          (pll_lock),
        .rx_clock_lost     (1'b0),
        .rx_clock_stable   (1'b1),
        .usb_clock_lost    (1'b0),
        .usb_clock_stable  (1'b1),
        .request_toggle    (5'd0),
        .hold              (hold),
        .stopped           (stopped),
        .in_reset          (in_reset),
        .pll_locked        (pll_locked),
        .sdram_cold        (sdram_cold),
        .power_wait        (power_wait),
        .sdram_initialized (sdram_initialized),
        .initialized_ref   (initialized_ref),
        .maintenance       (maintenance),
        .mem_hold          (mem_hold),
        .rx_lost_event     (1'b0),
        .rx_loss_toggle    (),
        .pll_loss_toggle   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // PLL and receive delay cells
    wire clk_mem125;
    wire clk_sdram;
    wire clk_txc;
    wire clk_core;
    wire phase_step;

    dfl_pll u_pll (
        .clk_ref    (clk_ref),
        .reset      (pll_reset),
        .phase_step (phase_step),
        .clk_mem125 (clk_mem125),
        .clk_sdram  (clk_sdram),
        .clk_txc    (clk_txc),
        .clk_core   (clk_core),
        .locked     (pll_lock)
    );

    reg  [3:0] rxd = 4'd0;
    reg        rx_ctl = 1'b0;
    wire [3:0] rxd_delayed;
    wire       rx_ctl_delayed;
    wire       delay_loadn;
    wire       delay_move;
    wire       delay_direction;
    wire [4:0] delay_flag;

    dfl_rgmii_delay u_delay (
        .rgmii_rxd      (rxd),
        .rgmii_rx_ctl   (rx_ctl),
        .rxd_delayed    (rxd_delayed),
        .rx_ctl_delayed (rx_ctl_delayed),
        .loadn          (delay_loadn),
        .move           (delay_move),
        .direction      (delay_direction),
        .flag           (delay_flag)
    );

    // Stand in for the SDRAM controller: initialized 2 us after each mem reset
    wire       mem_park;
    wire [0:0] mem_rst_n;
    reg  [8:0] init_count;

    dfl_reset_sync u_mem_reset (.clk(clk_mem125), .hold(hold[1]), .stopped(stopped[1]), .park(mem_park),
                                .rst_n(mem_rst_n));

    always @(posedge clk_mem125 or negedge mem_rst_n[0])
        if (!mem_rst_n[0]) begin
            init_count        <= 9'd0;
            sdram_initialized <= 1'b0;
        end else if (init_count != 9'd250) begin
            init_count <= init_count + 1'b1;
        end else begin
            sdram_initialized <= 1'b1;
        end

    // Knobs
    reg         rb_req_valid = 1'b0;
    wire        rb_req_ready;
    reg         rb_req_write = 1'b0;
    reg  [15:0] rb_req_addr = 16'd0;
    reg  [31:0] rb_req_wdata = 32'd0;
    wire        rb_rsp_valid;
    wire [31:0] rb_rsp_rdata;
    wire        rb_rsp_error;
    wire        capture_late;
    wire        sdram_cold_late;
    wire        ports_held;

    dfl_knobs u_knobs (
        .clk               (clk_ref),
        .rst               (ref_rst),
        .rb_req_valid      (rb_req_valid),
        .rb_req_ready      (rb_req_ready),
        .rb_req_write      (rb_req_write),
        .rb_req_addr       (rb_req_addr),
        .rb_req_wdata      (rb_req_wdata),
        .rb_rsp_valid      (rb_rsp_valid),
        .rb_rsp_rdata      (rb_rsp_rdata),
        .rb_rsp_error      (rb_rsp_error),
        .delay_loadn       (delay_loadn),
        .delay_move        (delay_move),
        .delay_direction   (delay_direction),
        .delay_flag        (delay_flag),
        .phase_step        (phase_step),
        .capture_late      (capture_late),
        .pll_locked        (pll_locked),
        .sdram_cold        (sdram_cold),
        .sdram_initialized (initialized_ref),
        .maintenance       (maintenance),
        .mem_hold          (mem_hold),
        .sdram_cold_late   (sdram_cold_late),
        .ports_held        (ports_held)
    );

    // Note the ref cycle of each rise of the contents-loss flags
    integer ref_cycle = 0;
    integer cold_rise = 0;
    integer late_rise = 0;
    integer held_rise = 0;
    reg     cold_last = 1'b1;
    reg     late_last = 1'b1;
    reg     held_last = 1'b0;

    always @(posedge clk_ref) begin
        ref_cycle = ref_cycle + 1;
        if (sdram_cold && !cold_last)
            cold_rise = ref_cycle;
        if (sdram_cold_late && !late_last)
            late_rise = ref_cycle;
        if (ports_held && !held_last)
            held_rise = ref_cycle;
        cold_last = sdram_cold;
        late_last = sdram_cold_late;
        held_last = ports_held;
    end

    // Checks
    integer failures = 0;

    task check(input condition, input [8*72-1:0] what);
        begin
            if (condition)
                $display("tb_knobs: ok   %0s", what);
            else begin
                $display("tb_knobs: ERROR %0s", what);
                failures = failures + 1;
            end
        end
    endtask

    reg [31:0] answer;
    reg        refused;

    task access(input write, input [15:0] address, input [31:0] data);
        begin
            @(posedge clk_ref);
            while (!rb_req_ready)
                @(posedge clk_ref);
            rb_req_valid <= 1'b1;
            rb_req_write <= write;
            rb_req_addr  <= address;
            rb_req_wdata <= data;
            @(posedge clk_ref);
            rb_req_valid <= 1'b0;
            while (!rb_rsp_valid)
                @(posedge clk_ref);
            answer  = rb_rsp_rdata;
            refused = rb_rsp_error;
        end
    endtask

    // Phase of CLKOS behind CLKOP in ns, modulo 8
    real op_edge;
    real shift;

    task measure_shift;
        begin
            @(posedge clk_mem125);
            op_edge = $realtime;
            @(posedge clk_sdram);
            shift = $realtime - op_edge;
            if (shift >= 8.0)
                shift = shift - 8.0;
        end
    endtask

    // Delay of the first receive input at its present setting
    real sent;
    real delay_seen;

    task measure_delay;
        begin
            #3;
            rxd[0] = !rxd[0];
            sent = $realtime;
            @(rxd_delayed[0]);
            delay_seen = $realtime - sent;
        end
    endtask

    real static_shift;

    initial begin
        #200 reset_n = 1'b1;
        wait (pll_locked);
        repeat (20) @(posedge clk_ref);

        // Reset values
        check(sdram_cold && sdram_cold_late, "the MAC sees the power-up's sdram_cold from the start");
        access(1'b0, 16'h6000, 32'd0);
        check(answer == 32'h002A_002A, "RX_DELAY reads 0x002A_002A after reset");
        measure_delay;
        check(delay_seen > 1.049 && delay_seen < 1.051, "DELAYF model delays 42 taps by 1.050 ns");
        access(1'b0, 16'h6004, 32'd0);
        check(answer == 32'd0, "SDRAM_PHASE reads 0 after reset");
        measure_shift;
        static_shift = shift;
        check(shift > 3.99 && shift < 4.01, "CLKOS starts 4.0 ns behind CLKOP");

        // Receive delay up, then turned round in mid-move
        access(1'b1, 16'h6000, 32'd60);
        repeat (3) @(posedge clk_ref);
        access(1'b0, 16'h6000, 32'd0);
        check(answer[8] && answer[22:16] == 7'd60, "RX_DELAY shows stepping toward 60");
        repeat (5 * 18 + 10) @(posedge clk_ref);
        access(1'b0, 16'h6000, 32'd0);
        check(answer[6:0] == 7'd60 && !answer[8], "receive delay reached 60");
        measure_delay;
        check(delay_seen > 1.499 && delay_seen < 1.501, "DELAYF model delays 60 taps by 1.500 ns");
        access(1'b1, 16'h6000, 32'd127);
        repeat (5 * 10) @(posedge clk_ref);
        access(1'b1, 16'h6000, 32'd0);
        repeat (5 * 140) @(posedge clk_ref);
        access(1'b0, 16'h6000, 32'd0);
        check(answer[6:0] == 7'd0 && !answer[8], "receive delay turned round and reached 0");
        check(answer[9], "saturation flag set at 0 taps");
        measure_delay;
        check(delay_seen < 0.001, "DELAYF model has no delay at 0 taps");
        access(1'b1, 16'h6000, 32'd42);
        repeat (5 * 45) @(posedge clk_ref);

        // Phase written outside maintenance
        access(1'b1, 16'h6004, 32'h0000_0103);
        check(refused, "SDRAM_PHASE write outside maintenance refused");
        access(1'b0, 16'h6004, 32'd0);
        check(answer == 32'd0, "SDRAM_PHASE unchanged by the refused write");

        // Maintenance entry: sdram_cold at once, then the MAC's view of the
        // loss, then the ports
        wait (!sdram_cold);
        repeat (2) @(posedge clk_ref);
        check(!sdram_cold_late, "the MAC's view of the loss clears with sdram_cold");
        access(1'b1, 16'h6008, 32'd1);
        repeat (3) @(posedge clk_ref);
        check(sdram_cold && !sdram_cold_late && !ports_held && !mem_hold,
              "entry sets sdram_cold at once, mem keeps running");
        wait (ports_held);
        @(posedge clk_ref);
        check(late_rise - cold_rise == 65, "the MAC sees the loss 65 cycles after sdram_cold");
        check(held_rise - late_rise == 65, "ports held 65 cycles after the MAC sees the loss");
        access(1'b0, 16'h6008, 32'd0);
        check(answer[2:0] == 3'b101, "MAINTENANCE reads on, ports held, sequence done");

        // Phase 3 on the late edge
        access(1'b1, 16'h6004, 32'h0000_0103);
        check(!refused, "SDRAM_PHASE write in maintenance taken");
        repeat (2) @(posedge clk_ref);
        check(mem_hold && hold[1], "write holds mem in reset");
        check(!power_wait, "a knob restart in maintenance skips the power-up wait");
        access(1'b0, 16'h6008, 32'd0);
        check(answer[1], "MAINTENANCE bit 1 set while the sequence runs");
        wait (!mem_hold);
        access(1'b0, 16'h6004, 32'd0);
        check(answer == 32'h0003_0103, "SDRAM_PHASE reads phase 3, edge 1, target 3");
        measure_shift;
        check(shift > static_shift + 0.74 && shift < static_shift + 0.76, "CLKOS moved 0.75 ns later");
        wait (sdram_initialized);
        repeat (4) @(posedge clk_ref);
        access(1'b0, 16'h6008, 32'd0);
        check(answer[2:0] == 3'b101, "sequence finished, maintenance still on");

        // Phase 1 is 30 steps later, modulo 32
        access(1'b1, 16'h6004, 32'h0000_0001);
        repeat (21 * 5) @(posedge clk_ref);
        access(1'b1, 16'h6004, 32'h0000_0001);
        wait (!mem_hold);
        access(1'b0, 16'h6004, 32'd0);
        check(answer == 32'h0001_0001, "SDRAM_PHASE reads phase 1 on edge 0 after the wrap");
        measure_shift;
        check(shift > static_shift + 0.24 && shift < static_shift + 0.26, "CLKOS 0.25 ns behind its static phase");
        check(!capture_late, "capture edge back to 0");

        // Leave: ports come up only after the sequence
        access(1'b1, 16'h6008, 32'd0);
        repeat (2) @(posedge clk_ref);
        check(mem_hold && ports_held && sdram_cold && !power_wait, "leave holds mem and the ports, without the power-up wait");
        wait (!mem_hold);
        repeat (4) @(posedge clk_ref);
        check(ports_held && sdram_cold, "ports held during the power-up sequence");
        wait (!ports_held);
        check(!sdram_cold && sdram_initialized, "ports released once sdram_cold has cleared");
        check(!sdram_cold_late, "the MAC's view of the loss cleared with sdram_cold");
        access(1'b0, 16'h6008, 32'd0);
        check(answer[2:0] == 3'b000, "MAINTENANCE reads off");

        // ref reset restores the cells and the knobs
        reset_n = 1'b0;
        #400 reset_n = 1'b1;
        wait (pll_locked);
        repeat (20) @(posedge clk_ref);
        access(1'b0, 16'h6004, 32'd0);
        check(answer == 32'd0, "ref reset returns the phase to 0");
        measure_shift;
        check(shift > static_shift - 0.01 && shift < static_shift + 0.01, "CLKOS back at its static phase");
        access(1'b0, 16'h6000, 32'd0);
        check(answer == 32'h002A_002A, "ref reset returns the receive delay to 42");
        measure_delay;
        check(delay_seen > 1.049 && delay_seen < 1.051, "DELAYF model back at 42 taps");

        if (failures == 0)
            $display("tb_knobs: PASS");
        else
            $display("tb_knobs: FAIL, %0d check(s)", failures);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("tb_knobs: FAIL, timed out");
        $finish;
    end

endmodule

`default_nettype wire
