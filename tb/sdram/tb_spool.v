// Spool testbench

`timescale 1ns / 1ps

module tb_spool;

    parameter REGION_BURSTS = 128;
    parameter RATE_WINDOW   = 100000.0;
    parameter real SDRAM_SHIFT = 4.0;
    parameter real BOARD       = 0.5;

    // Clocks, each drifting against the others
    reg mem_clk  = 1'b0;
    reg rx_clk   = 1'b0;
    reg core_clk = 1'b0;
    reg usb_clk  = 1'b0;
    reg  clk_sdram = 1'b0;

    always #4.000 mem_clk  = ~mem_clk;
    always #3.998 rx_clk   = ~rx_clk;
    always #10.01 core_clk = ~core_clk;
    always #4.995 usb_clk  = ~usb_clk;

    // Run the SDRAM clock behind mem125, as the PLL does
    initial begin
        #(4.0 + SDRAM_SHIFT);
        forever begin
            clk_sdram = ~clk_sdram;
            #4.000;
        end
    end

    // Resets, each asserted and released on its own clock
    reg mem_park   = 1'b1;
    reg mem_rst_n  = 1'b0;
    reg tx_rst_n   = 1'b0;
    reg rx_rst_n   = 1'b0;
    reg core_rst_n = 1'b0;
    reg usb_rst_n  = 1'b0;

    // Cold flag as the reset unit keeps it, cleared once the controller
    // reports the power-up sequence done
    reg  sdram_cold = 1'b1;
    wire sdram_initialized;

    always @(posedge sdram_initialized)
        #200 sdram_cold = 1'b0;

    // Register bus
    reg         rb_req_valid = 1'b0;
    wire        rb_req_ready;
    reg         rb_req_write = 1'b0;
    reg  [15:0] rb_req_addr  = 16'd0;
    reg  [31:0] rb_req_wdata = 32'd0;
    wire        rb_rsp_valid;
    wire [31:0] rb_rsp_rdata;
    wire        rb_rsp_error;

    // FPGA pins
    wire [1:0]  fpga_clk;
    wire        fpga_cke;
    wire        fpga_cs_n;
    wire        fpga_ras_n;
    wire        fpga_cas_n;
    wire        fpga_we_n;
    wire [1:0]  fpga_ba;
    wire [12:0] fpga_a;
    wire [7:0]  fpga_dqm;
    wire [63:0] fpga_dq;

    // Port wires
    `define PORT_WIRES(name) \
        wire        name``_port_up; \
        wire        name``_req_valid; \
        wire        name``_req_ready; \
        wire [20:0] name``_req_addr; \
        wire        name``_wd_valid; \
        wire        name``_wd_ready; \
        wire [63:0] name``_wd_data; \
        wire [7:0]  name``_wd_mask; \
        wire        name``_wr_ack; \
        wire        name``_rd_valid; \
        wire        name``_rd_ready; \
        wire [63:0] name``_rd_data;

    `PORT_WIRES(in_wr)
    `PORT_WIRES(out_rd)
    `PORT_WIRES(trace_wr)
    `PORT_WIRES(in_rd)
    `PORT_WIRES(out_wr)
    `PORT_WIRES(trace_rd)

    assign in_wr_rd_valid = 1'b0;
    assign in_wr_rd_data = 64'd0;
    assign trace_wr_rd_valid = 1'b0;
    assign trace_wr_rd_data = 64'd0;
    assign out_wr_rd_valid = 1'b0;
    assign out_wr_rd_data = 64'd0;
    assign out_rd_wd_ready = 1'b0;
    assign out_rd_wr_ack = 1'b0;
    assign in_rd_wd_ready = 1'b0;
    assign in_rd_wr_ack = 1'b0;
    assign trace_rd_wd_ready = 1'b0;
    assign trace_rd_wr_ack = 1'b0;

    dfl_sdram #(
        .INIT_WAIT        (1000),
        .REFRESH_INTERVAL (960),
        .CAPTURE_DELAY    (4),
        .DEPTH            (16)
    ) dut (
        .mem_clk            (mem_clk),
        .mem_rst_n          (mem_rst_n),
        .mem_park           (mem_park),
        .clk_sdram          (clk_sdram),
        .tx_rst_n           (tx_rst_n),
        .rx_clk             (rx_clk),
        .rx_rst_n           (rx_rst_n),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .usb_clk            (usb_clk),
        .usb_rst_n          (usb_rst_n),
        .sdram_cold         (sdram_cold),
        .sdram_initialized  (sdram_initialized),
        .ports_held         (1'b0),
        .capture_late       (1'b0),
        .in_wr_port_up      (in_wr_port_up),
        .in_wr_req_valid    (in_wr_req_valid),
        .in_wr_req_ready    (in_wr_req_ready),
        .in_wr_req_addr     (in_wr_req_addr),
        .in_wr_wd_valid     (in_wr_wd_valid),
        .in_wr_wd_ready     (in_wr_wd_ready),
        .in_wr_wd_data      (in_wr_wd_data),
        .in_wr_wd_mask      (in_wr_wd_mask),
        .in_wr_wr_ack       (in_wr_wr_ack),
        .out_rd_port_up     (out_rd_port_up),
        .out_rd_req_valid   (out_rd_req_valid),
        .out_rd_req_ready   (out_rd_req_ready),
        .out_rd_req_addr    (out_rd_req_addr),
        .out_rd_rd_valid    (out_rd_rd_valid),
        .out_rd_rd_ready    (out_rd_rd_ready),
        .out_rd_rd_data     (out_rd_rd_data),
        .trace_wr_port_up   (trace_wr_port_up),
        .trace_wr_req_valid (trace_wr_req_valid),
        .trace_wr_req_ready (trace_wr_req_ready),
        .trace_wr_req_addr  (trace_wr_req_addr),
        .trace_wr_wd_valid  (trace_wr_wd_valid),
        .trace_wr_wd_ready  (trace_wr_wd_ready),
        .trace_wr_wd_data   (trace_wr_wd_data),
        .trace_wr_wd_mask   (trace_wr_wd_mask),
        .trace_wr_wr_ack    (trace_wr_wr_ack),
        .in_rd_port_up      (in_rd_port_up),
        .in_rd_req_valid    (in_rd_req_valid),
        .in_rd_req_ready    (in_rd_req_ready),
        .in_rd_req_addr     (in_rd_req_addr),
        .in_rd_rd_valid     (in_rd_rd_valid),
        .in_rd_rd_ready     (in_rd_rd_ready),
        .in_rd_rd_data      (in_rd_rd_data),
        .out_wr_port_up     (out_wr_port_up),
        .out_wr_req_valid   (out_wr_req_valid),
        .out_wr_req_ready   (out_wr_req_ready),
        .out_wr_req_addr    (out_wr_req_addr),
        .out_wr_wd_valid    (out_wr_wd_valid),
        .out_wr_wd_ready    (out_wr_wd_ready),
        .out_wr_wd_data     (out_wr_wd_data),
        .out_wr_wd_mask     (out_wr_wd_mask),
        .out_wr_wr_ack      (out_wr_wr_ack),
        .trace_rd_port_up   (trace_rd_port_up),
        .trace_rd_req_valid (trace_rd_req_valid),
        .trace_rd_req_ready (trace_rd_req_ready),
        .trace_rd_req_addr  (trace_rd_req_addr),
        .trace_rd_rd_valid  (trace_rd_rd_valid),
        .trace_rd_rd_ready  (trace_rd_rd_ready),
        .trace_rd_rd_data   (trace_rd_rd_data),
        .rb_req_valid       (rb_req_valid),
        .rb_req_ready       (rb_req_ready),
        .rb_req_write       (rb_req_write),
        .rb_req_addr        (rb_req_addr),
        .rb_req_wdata       (rb_req_wdata),
        .rb_rsp_valid       (rb_rsp_valid),
        .rb_rsp_rdata       (rb_rsp_rdata),
        .rb_rsp_error       (rb_rsp_error),
        .sdram_clk          (fpga_clk),
        .sdram_cke          (fpga_cke),
        .sdram_cs_n         (fpga_cs_n),
        .sdram_ras_n        (fpga_ras_n),
        .sdram_cas_n        (fpga_cas_n),
        .sdram_we_n         (fpga_we_n),
        .sdram_ba           (fpga_ba),
        .sdram_a            (fpga_a),
        .sdram_dqm          (fpga_dqm),
        .sdram_dq           (fpga_dq)
    );

    sdram_board #(
        .BOARD     (BOARD),
        .T_POWER   (5000.0),
        .HASH_BITS (15)
    ) board (
        .capture_clk (mem_clk),
        .sdram_clk   (fpga_clk[0]),
        .cke         (fpga_cke),
        .cs_n        (fpga_cs_n),
        .ras_n       (fpga_ras_n),
        .cas_n       (fpga_cas_n),
        .we_n        (fpga_we_n),
        .ba          (fpga_ba),
        .a           (fpga_a),
        .dqm         (fpga_dqm),
        .dq          (fpga_dq)
    );

    // Users
    `define USER(name, clock, reset, writer, seed) \
        spool_user #(.WRITER(writer), .SEED(seed), .NAME(`"name`")) u_``name ( \
            .clk (clock), .rst_n (reset), .port_up (name``_port_up), \
            .req_valid (name``_req_valid), .req_ready (name``_req_ready), .req_addr (name``_req_addr), \
            .wd_valid (name``_wd_valid), .wd_ready (name``_wd_ready), .wd_data (name``_wd_data), \
            .wd_mask (name``_wd_mask), .wr_ack (name``_wr_ack), \
            .rd_valid (name``_rd_valid), .rd_ready (name``_rd_ready), .rd_data (name``_rd_data));

    `USER(in_wr,    rx_clk,   rx_rst_n,   1, 11)
    `USER(out_rd,   mem_clk,  tx_rst_n,   0, 12)
    `USER(trace_wr, mem_clk,  mem_rst_n,  1, 13)
    `USER(in_rd,    core_clk, core_rst_n, 0, 14)
    `USER(out_wr,   core_clk, core_rst_n, 1, 15)
    `USER(trace_rd, usb_clk,  usb_rst_n,  0, 16)

    // Expected contents of the six test regions
    localparam WORDS = 6 * REGION_BURSTS * 8;

    reg [63:0] shadow [0:WORDS-1];
    reg [7:0]  shadow_known [0:WORDS-1];
    integer    w;

    initial begin
        for (w = 0; w < WORDS; w = w + 1)
            shadow_known[w] = 8'd0;
    end

    function [20:0] region_base;
        input [2:0] region;
        begin
            region_base = {region[2:1], 19'd0} + (region[0] ? 21'h400 : 21'h0);
        end
    endfunction

    function integer word_index;
        input [20:0] addr;
        input integer beat;
        begin
            word_index = (({addr[20:19], addr[10]} * REGION_BURSTS) + addr[9:0]) * 8 + beat;
        end
    endfunction

    task commit;
        input [20:0] addr;
        input integer beat;
        input [63:0] data;
        input [7:0]  mask;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                if (mask[k]) begin
                    shadow[word_index(addr, beat)][8*k +: 8] = data[8*k +: 8];
                    shadow_known[word_index(addr, beat)][k] = 1'b1;
                end
        end
    endtask

    task forget;
        input [20:0] addr;
        input integer beat;
        begin
            shadow_known[word_index(addr, beat)] = 8'd0;
        end
    endtask

    function [63:0] expected;
        input [20:0] addr;
        input integer beat;
        begin
            expected = shadow[word_index(addr, beat)];
        end
    endfunction

    function [7:0] known;
        input [20:0] addr;
        input integer beat;
        begin
            known = shadow_known[word_index(addr, beat)];
        end
    endfunction

    // Flag a write beat taken from an empty crossing or a read beat pushed into a full
    // one while the port is up. A beat of a port that is going down is dropped.
    integer flow_errors = 0;

    always @(posedge mem_clk) begin
        if ((dut.u_spool.beat_pop[0] && !dut.u_spool.u_in_wr.g_write.u_data.rd_valid && dut.u_spool.mem_up[0]) ||
            (dut.u_spool.beat_pop[2] && !dut.u_spool.u_trace_wr.g_write.u_data.rd_valid && dut.u_spool.mem_up[2]) ||
            (dut.u_spool.beat_pop[4] && !dut.u_spool.u_out_wr.g_write.u_data.rd_valid && dut.u_spool.mem_up[4])) begin
            $display("tb_spool: ERROR write beat taken from an empty crossing at %0t", $realtime);
            flow_errors = flow_errors + 1;
        end
        if ((dut.u_spool.read_push[1] && !dut.u_spool.u_out_rd.g_read.u_read.wr_ready && dut.u_spool.mem_up[1]) ||
            (dut.u_spool.read_push[3] && !dut.u_spool.u_in_rd.g_read.u_read.wr_ready && dut.u_spool.mem_up[3]) ||
            (dut.u_spool.read_push[5] && !dut.u_spool.u_trace_rd.g_read.u_read.wr_ready && dut.u_spool.mem_up[5])) begin
            $display("tb_spool: ERROR read beat pushed into a full crossing at %0t", $realtime);
            flow_errors = flow_errors + 1;
        end
    end

    // Count grants per port since the last mem reset
    integer grants [0:6];
    integer g;

    always @(posedge mem_clk)
        for (g = 0; g < 7; g = g + 1)
            if (!mem_rst_n)
                grants[g] = 0;
            else if (dut.u_spool.granted[g])
                grants[g] = grants[g] + 1;

    // Count requests lost at a reset of their port
    integer lost_count = 0;

    always @(posedge mem_clk)
        if (dut.u_spool.lost != 0)
            lost_count = lost_count + 1;

    // Register bus access
    reg [31:0] rb_data;
    reg [31:0] rb_data_first;
    reg        rb_error;

    task rb_access;
        input        write;
        input [15:0] addr;
        input [31:0] wdata;
        begin
            @(posedge mem_clk);
            #0.1;
            rb_req_valid = 1'b1;
            rb_req_write = write;
            rb_req_addr  = addr;
            rb_req_wdata = wdata;
            @(posedge mem_clk);
            #0.1;
            while (!rb_req_ready) begin
                @(posedge mem_clk);
                #0.1;
            end
            rb_req_valid = 1'b0;
            while (!rb_rsp_valid) begin
                @(posedge mem_clk);
                #0.1;
            end
            rb_data  = rb_rsp_rdata;
            rb_error = rb_rsp_error;
        end
    endtask

    // Poll ACCESS_COMMAND until the access has finished
    task wait_access;
        begin
            rb_data = 32'd1;
            while (rb_data[0])
                rb_access(1'b0, 16'h304C, 32'd0);
        end
    endtask

    // Bookkeeping
    integer errors;
    integer mark [0:5];
    integer refresh_start;
    integer column_start;
    real    time_start;
    real    rate;

    task check;
        input condition;
        input [8*48-1:0] message;
        begin
            if (!condition) begin
                $display("tb_spool: FAIL %0s", message);
                errors = errors + 1;
            end
        end
    endtask

    task set_run;
        input value;
        begin
            u_in_wr.run = value;
            u_out_rd.run = value;
            u_trace_wr.run = value;
            u_in_rd.run = value;
            u_out_wr.run = value;
            u_trace_rd.run = value;
        end
    endtask

    task set_regions;
        input written;
        begin
            u_in_wr.region = {2'd0, written};
            u_out_wr.region = {2'd1, written};
            u_trace_wr.region = {2'd2, written};
            u_in_rd.region = {2'd0, !written};
            u_out_rd.region = {2'd1, !written};
            u_trace_rd.region = {2'd2, !written};
        end
    endtask

    task set_periods;
        input integer write_period;
        input integer read_period;
        begin
            u_in_wr.period = write_period;
            u_out_wr.period = write_period;
            u_trace_wr.period = write_period;
            u_in_rd.period = read_period;
            u_out_rd.period = read_period;
            u_trace_rd.period = read_period;
        end
    endtask

    // Wait for every user to finish what it has started
    task drain;
        begin
            set_run(1'b0);
            #3000;
            while (u_in_wr.queue_head != u_in_wr.queue_tail || u_out_wr.queue_head != u_out_wr.queue_tail ||
                   u_trace_wr.queue_head != u_trace_wr.queue_tail || u_in_rd.issued != 0 ||
                   u_out_rd.issued != 0 || u_trace_rd.issued != 0)
                #1000;
        end
    endtask

    task reset_mem;
        begin
            $display("tb_spool: mem reset in mid-traffic at %0t", $realtime);
            // Assert in the middle of a cycle, harsher than the reset unit
            @(posedge mem_clk) #4.6 mem_park = 1'b1;
            @(posedge mem_clk) #4.6 mem_rst_n = 1'b0;
            repeat (40) @(posedge mem_clk);
            @(posedge mem_clk) mem_park <= 1'b0;
            @(posedge mem_clk) mem_rst_n <= 1'b1;
        end
    endtask

    // Reset one user domain for two of its cycles, shorter than the reset
    // unit makes it, so that bursts of the old user are still in flight
    task reset_core;
        begin
            $display("tb_spool: core reset in mid-traffic at %0t", $realtime);
            @(posedge core_clk) core_rst_n <= 1'b0;
            repeat (2) @(posedge core_clk);
            core_rst_n <= 1'b1;
        end
    endtask

    task reset_rx;
        begin
            $display("tb_spool: rx reset in mid-traffic at %0t", $realtime);
            @(posedge rx_clk) rx_rst_n <= 1'b0;
            repeat (2) @(posedge rx_clk);
            rx_rst_n <= 1'b1;
        end
    endtask

    task reset_usb;
        begin
            $display("tb_spool: usb reset in mid-traffic at %0t", $realtime);
            @(posedge usb_clk) usb_rst_n <= 1'b0;
            repeat (2) @(posedge usb_clk);
            usb_rst_n <= 1'b1;
        end
    endtask

    task reset_tx;
        begin
            $display("tb_spool: tx reset in mid-traffic at %0t", $realtime);
            @(posedge mem_clk) tx_rst_n <= 1'b0;
            repeat (2) @(posedge mem_clk);
            tx_rst_n <= 1'b1;
        end
    endtask

    integer total_first;

    initial begin
        $timeformat(-9, 1, " ns", 12);
        errors = 0;

        // Bring every domain out of reset
        #100;
        @(posedge rx_clk) rx_rst_n <= 1'b1;
        @(posedge core_clk) core_rst_n <= 1'b1;
        @(posedge usb_clk) usb_rst_n <= 1'b1;
        @(posedge mem_clk) mem_park <= 1'b0;
        @(posedge mem_clk) begin mem_rst_n <= 1'b1; tx_rst_n <= 1'b1; end
        time_start = $realtime;
        wait (dut.u_spool.running);
        $display("tb_spool: controller running at %0t", $realtime);
        check($realtime - time_start >= 8000.0, "power-up wait left out at the first start");

        // Fill the regions that are read first
        $display("tb_spool: filling regions");
        set_periods(0, 0);
        set_regions(1'b0);
        u_in_wr.limit = REGION_BURSTS;
        u_out_wr.limit = REGION_BURSTS;
        u_trace_wr.limit = REGION_BURSTS;
        u_in_wr.run = 1'b1;
        u_out_wr.run = 1'b1;
        u_trace_wr.run = 1'b1;
        wait (u_in_wr.bursts_done == REGION_BURSTS && u_out_wr.bursts_done == REGION_BURSTS &&
              u_trace_wr.bursts_done == REGION_BURSTS);
        drain;
        u_in_wr.limit = 0;
        u_out_wr.limit = 0;
        u_trace_wr.limit = 0;

        // Random traffic on all ports, full bursts
        $display("tb_spool: random traffic on six ports at %0t", $realtime);
        set_regions(1'b1);
        set_periods(3, 3);
        set_run(1'b1);
        #40000;
        drain;

        // Random traffic with byte masks, a mem reset and a core reset in the middle
        $display("tb_spool: random traffic with byte masks at %0t", $realtime);
        set_regions(1'b0);
        set_periods(1, 2);
        u_in_wr.masks = 1'b1;
        u_out_wr.masks = 1'b1;
        u_trace_wr.masks = 1'b1;
        set_run(1'b1);
        #15000;
        reset_mem;
        #10000;
        reset_core;
        #10000;
        reset_rx;
        #10000;
        reset_usb;
        #10000;
        reset_tx;
        #10000;
        drain;
        total_first = u_in_wr.first_after_reset + u_out_rd.first_after_reset + u_trace_wr.first_after_reset +
                      u_in_rd.first_after_reset + u_out_wr.first_after_reset + u_trace_rd.first_after_reset;
        $display("tb_spool: %0d first requests after a reset, %0d requests lost at port resets",
                 total_first, lost_count);
        check(total_first >= 6 + 6 + 2 + 1 + 1 + 1, "a port missed its first request after a reset");

        // Read everything back with the roles swapped
        $display("tb_spool: reading all regions back at %0t", $realtime);
        u_in_wr.masks = 1'b0;
        u_out_wr.masks = 1'b0;
        u_trace_wr.masks = 1'b0;
        set_regions(1'b1);
        u_in_rd.limit = u_in_rd.index + REGION_BURSTS;
        u_out_rd.limit = u_out_rd.index + REGION_BURSTS;
        u_trace_rd.limit = u_trace_rd.index + REGION_BURSTS;
        u_in_rd.run = 1'b1;
        u_out_rd.run = 1'b1;
        u_trace_rd.run = 1'b1;
        wait (u_in_rd.index == u_in_rd.limit && u_out_rd.index == u_out_rd.limit &&
              u_trace_rd.index == u_trace_rd.limit);
        drain;
        u_in_rd.limit = 0;
        u_out_rd.limit = 0;
        u_trace_rd.limit = 0;

        // Rate with the line-rate ports at their budgets and the rest unlimited
        $display("tb_spool: rate under the port mix at %0t", $realtime);
        set_regions(1'b1);
        u_in_wr.period = 8;
        u_out_rd.period = 7;
        u_trace_wr.period = 10;
        u_in_rd.period = 0;
        u_out_wr.period = 0;
        u_trace_rd.period = 0;
        set_run(1'b1);
        #10000;
        column_start = board.model.columns;
        time_start = $realtime;
        mark[0] = u_in_wr.bursts_done;
        mark[1] = u_out_rd.bursts_done;
        mark[2] = u_trace_wr.bursts_done;
        mark[3] = u_in_rd.bursts_done;
        mark[4] = u_out_wr.bursts_done;
        mark[5] = u_trace_rd.bursts_done;
        refresh_start = board.model.refreshes;
        #(RATE_WINDOW);
        rate = (board.model.columns - column_start) * 64.0 / ($realtime - time_start) * 1000.0;
        $display("tb_spool: %0d bursts and %0d refreshes in %0.1f us, %0.1f MB/s", board.model.columns - column_start,
                 board.model.refreshes - refresh_start, ($realtime - time_start) / 1000.0, rate);
        $display("tb_spool: MB/s by port: in_wr %0.1f, out_rd %0.1f, trace_wr %0.1f, in_rd %0.1f, out_wr %0.1f, trace_rd %0.1f",
                 (u_in_wr.bursts_done - mark[0]) * 64000.0 / RATE_WINDOW,
                 (u_out_rd.bursts_done - mark[1]) * 64000.0 / RATE_WINDOW,
                 (u_trace_wr.bursts_done - mark[2]) * 64000.0 / RATE_WINDOW,
                 (u_in_rd.bursts_done - mark[3]) * 64000.0 / RATE_WINDOW,
                 (u_out_wr.bursts_done - mark[4]) * 64000.0 / RATE_WINDOW,
                 (u_trace_rd.bursts_done - mark[5]) * 64000.0 / RATE_WINDOW);
        check(rate >= 700.0, "rate below 700 MB/s");
        drain;

        // Registers
        $display("tb_spool: registers at %0t", $realtime);
        rb_access(1'b0, 16'h3000, 32'd0);
        check(!rb_error && rb_data[0], "status does not show the controller running");
        rb_access(1'b0, 16'h3004, 32'd0);
        check(!rb_error && rb_data > 32'd10, "refresh count too low");
        rb_access(1'b0, 16'h3008, 32'd0);
        check(!rb_error && rb_data[0] == 1'b0, "refresh late flag set");
        for (w = 0; w < 7; w = w + 1) begin
            rb_access(1'b0, 16'h3020 + 4 * w, 32'd0);
            if (rb_error || rb_data != grants[w]) begin
                $display("tb_spool: FAIL port %0d counts %0d requests, %0d granted", w, rb_data, grants[w]);
                errors = errors + 1;
            end
        end
        rb_access(1'b0, 16'h3010, 32'd0);
        time_start = $realtime;
        rb_data_first = rb_data;
        #(256 * 8 * 100);
        rb_access(1'b0, 16'h3010, 32'd0);
        $display("tb_spool: CYCLES advanced by %0d in %0.1f us", rb_data - rb_data_first, ($realtime - time_start) / 1000.0);
        check(rb_data - rb_data_first >= 100 && rb_data - rb_data_first <= 101, "CYCLES does not count in units of 256");
        rb_access(1'b0, 16'h3100, 32'd0);
        check(rb_error, "unmapped register answered without an error");
        rb_access(1'b1, 16'h3040, 32'h00123457);
        rb_access(1'b1, 16'h3044, 32'hCAFE0001);
        rb_access(1'b1, 16'h3048, 32'h5EED0002);
        rb_access(1'b1, 16'h304C, 32'd2);
        wait_access;
        rb_access(1'b1, 16'h3044, 32'd0);
        rb_access(1'b1, 16'h3048, 32'd0);
        rb_access(1'b1, 16'h304C, 32'd1);
        wait_access;
        rb_access(1'b0, 16'h3044, 32'd0);
        check(rb_data == 32'hCAFE0001, "register access read back the wrong low word");
        rb_access(1'b0, 16'h3048, 32'd0);
        check(rb_data == 32'h5EED0002, "register access read back the wrong high word");

        // Refused writes: access registers while busy, unknown commands, read-only registers
        $display("tb_spool: refused register writes at %0t", $realtime);
        rb_access(1'b1, 16'h3040, 32'h00000100);
        rb_access(1'b1, 16'h304C, 32'd1);
        check(!rb_error, "read command answered with an error");
        rb_access(1'b1, 16'h3040, 32'h00000200);
        check(rb_error, "address written while busy without an error");
        rb_access(1'b1, 16'h3048, 32'h0BAD0BAD);
        check(rb_error, "word written while busy without an error");
        rb_access(1'b1, 16'h304C, 32'd2);
        check(rb_error, "command written while busy without an error");
        wait_access;
        rb_access(1'b0, 16'h3040, 32'd0);
        check(rb_data == 32'h00000100, "a refused write changed the address");
        rb_access(1'b1, 16'h304C, 32'd3);
        check(rb_error, "command 3 answered without an error");
        rb_access(1'b1, 16'h304C, 32'd0);
        check(rb_error, "command 0 answered without an error");
        rb_access(1'b0, 16'h304C, 32'd0);
        check(!rb_error && rb_data == 32'd0, "an unknown command started an access");
        rb_access(1'b1, 16'h3000, 32'd0);
        check(rb_error, "STATUS written without an error");

        // Cold restart: the whole power-up sequence, with the register bus answering
        $display("tb_spool: restart with the contents lost at %0t", $realtime);
        sdram_cold = 1'b1;
        refresh_start = board.model.refreshes;
        reset_mem;
        time_start = $realtime;
        rb_access(1'b0, 16'h3000, 32'd0);
        check(!rb_error && rb_data[1:0] == 2'b10, "STATUS wrong during the power-up wait");
        check(!sdram_initialized, "initialized before the power-up sequence");
        wait (dut.u_spool.running);
        $display("tb_spool: running %0.1f us after the reset, %0d refreshes",
                 ($realtime - time_start) / 1000.0, board.model.refreshes - refresh_start);
        check($realtime - time_start >= 8000.0, "power-up wait left out");
        check(board.model.refreshes - refresh_start == 8, "not eight refreshes in the power-up sequence");
        #1000;
        rb_access(1'b0, 16'h3000, 32'd0);
        check(!sdram_cold && rb_data[1:0] == 2'b01, "cold flag not cleared after the power-up");

        // Warm restart: no wait
        reset_mem;
        time_start = $realtime;
        wait (dut.u_spool.running);
        $display("tb_spool: running %0.1f us after a warm reset", ($realtime - time_start) / 1000.0);
        check($realtime - time_start < 1000.0, "warm restart waited");

        // Summary
        errors = errors + u_in_wr.errors + u_out_rd.errors + u_trace_wr.errors +
                 u_in_rd.errors + u_out_wr.errors + u_trace_rd.errors;
        $display("tb_spool: beats checked in %0d, out %0d, trace %0d",
                 u_in_rd.beats_checked, u_out_rd.beats_checked, u_trace_rd.beats_checked);
        $display("tb_spool: model saw %0d commands and %0d errors", board.model.commands, board.model.errors);
        check(u_in_rd.beats_checked > 1000 && u_out_rd.beats_checked > 1000 && u_trace_rd.beats_checked > 1000,
              "too few beats checked");
        errors = errors + board.model.errors + flow_errors;
        if (errors == 0)
            $display("tb_spool: PASS");
        else
            $display("tb_spool: FAIL with %0d errors", errors);
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("tb_spool: FAIL time-out");
        $finish;
    end

endmodule
