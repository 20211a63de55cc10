// SDRAM spool

`default_nettype none

module dfl_spool #(
    parameter INIT_WAIT        = 25000,
    parameter REFRESH_INTERVAL = 960,
    parameter CAPTURE_DELAY    = 4,
    parameter DEPTH            = 16
) (
    input  wire        mem_clk,
    input  wire        mem_rst_n,
    input  wire        tx_rst_n,
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        usb_clk,
    input  wire        usb_rst_n,

    // SDRAM contents lost (ref domain), full power-up sequence finished
    input  wire        sdram_cold,
    output wire        sdram_initialized,

    // Knobs in ref: spool ports held in maintenance, late capture edge
    input  wire        ports_held,
    input  wire        capture_late,

    output wire        in_wr_port_up,
    input  wire        in_wr_req_valid,
    output wire        in_wr_req_ready,
    input  wire [20:0] in_wr_req_addr,
    input  wire        in_wr_wd_valid,
    output wire        in_wr_wd_ready,
    input  wire [63:0] in_wr_wd_data,
    input  wire [7:0]  in_wr_wd_mask,
    output wire        in_wr_wr_ack,

    output wire        out_rd_port_up,
    input  wire        out_rd_req_valid,
    output wire        out_rd_req_ready,
    input  wire [20:0] out_rd_req_addr,
    output wire        out_rd_rd_valid,
    input  wire        out_rd_rd_ready,
    output wire [63:0] out_rd_rd_data,

    output wire        trace_wr_port_up,
    input  wire        trace_wr_req_valid,
    output wire        trace_wr_req_ready,
    input  wire [20:0] trace_wr_req_addr,
    input  wire        trace_wr_wd_valid,
    output wire        trace_wr_wd_ready,
    input  wire [63:0] trace_wr_wd_data,
    input  wire [7:0]  trace_wr_wd_mask,
    output wire        trace_wr_wr_ack,

    output wire        in_rd_port_up,
    input  wire        in_rd_req_valid,
    output wire        in_rd_req_ready,
    input  wire [20:0] in_rd_req_addr,
    output wire        in_rd_rd_valid,
    input  wire        in_rd_rd_ready,
    output wire [63:0] in_rd_rd_data,

    output wire        out_wr_port_up,
    input  wire        out_wr_req_valid,
    output wire        out_wr_req_ready,
    input  wire [20:0] out_wr_req_addr,
    input  wire        out_wr_wd_valid,
    output wire        out_wr_wd_ready,
    input  wire [63:0] out_wr_wd_data,
    input  wire [7:0]  out_wr_wd_mask,
    output wire        out_wr_wr_ack,

    output wire        trace_rd_port_up,
    input  wire        trace_rd_req_valid,
    output wire        trace_rd_req_ready,
    input  wire [20:0] trace_rd_req_addr,
    output wire        trace_rd_rd_valid,
    input  wire        trace_rd_rd_ready,
    output wire [63:0] trace_rd_rd_data,

    input  wire        rb_req_valid,
    output wire        rb_req_ready,
    input  wire        rb_req_write,
    input  wire [15:0] rb_req_addr,
    input  wire [31:0] rb_req_wdata,
    output wire        rb_rsp_valid,
    output wire [31:0] rb_rsp_rdata,
    output wire        rb_rsp_error,

    output wire [3:0]  pin_command,
    output wire [12:0] pin_addr,
    output wire [1:0]  pin_bank,
    output wire [7:0]  pin_dqm,
    output wire [63:0] pin_dq,
    output wire        pin_dq_oe,
    input  wire [63:0] pin_dq_in,

    output reg         ev_refresh,
    output reg  [6:0]  ev_grants,
    output reg  [6:0]  ev_waiting
);

    localparam PORTS = 7;
    localparam COUNT_BITS = $clog2(DEPTH) + 1;

    wire [PORTS-1:0]            mem_up;
    wire [PORTS-1:0]            head_valid;
    wire [PORTS-1:0]            head_write;
    wire [PORTS*21-1:0]         head_addr;
    wire [PORTS-1:0]            head_pop;
    wire [PORTS*COUNT_BITS-1:0] beats_held;
    wire [PORTS*COUNT_BITS-1:0] read_held;
    wire [PORTS*64-1:0]         beat_data;
    wire [PORTS*8-1:0]          beat_mask;
    wire [PORTS-1:0]            beat_pop;
    wire [PORTS-1:0]            read_push;
    wire [PORTS-1:0]            ack;
    wire [PORTS-1:0]            granted;
    wire [PORTS-1:0]            lost;

    wire        req_valid;
    wire        req_ready;
    wire        req_write;
    wire [20:0] req_addr;
    wire [2:0]  req_port;
    wire        wd_pop;
    wire [2:0]  data_port;
    wire        wd_drop;
    wire [2:0]  wd_port;
    wire        rd_push;
    wire [2:0]  rd_port;
    wire [63:0] rd_data;
    reg  [63:0] rd_data_late;
    wire        ack_valid;
    wire [2:0]  ack_port;
    wire        running;
    wire        cold;
    wire        refresh_strobe;
    wire        refresh_late;

    // Outputs that a one-way port leaves unused
    wire [2:0]   spare_ready;
    wire [2:0]   spare_ack;
    wire [2:0]   spare_valid;
    wire [191:0] spare_data;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, spare_ready, spare_ack, spare_valid, spare_data};
    /* verilator lint_on UNUSEDSIGNAL */

    // Hold the spool port crossings in reset during maintenance. The flag
    // reads as held while mem is in reset, so that the ports can never come
    // up between a mem reset and the arrival of the flag.
    wire ports_held_mem;
    reg  port_mem_rst_q;

    dfl_cdc_sync #(.RESET_VALUE(1'b1)) u_ports_held (
        .clk   (mem_clk),
        .rst_n (mem_rst_n),
        .d     (ports_held),
        .q     (ports_held_mem)
    );

    always @(posedge mem_clk or negedge mem_rst_n)
        if (!mem_rst_n)
            port_mem_rst_q <= 1'b0;
        else
            port_mem_rst_q <= !ports_held_mem;

    wire port_mem_rst_n = port_mem_rst_q;

    // Take the capture edge into mem
    wire capture_mem;

    dfl_cdc_sync u_capture_late (
        .clk   (mem_clk),
        .rst_n (mem_rst_n),
        .d     (capture_late),
        .q     (capture_mem)
    );

    // Input ring write
    // Its port stays down until the controller has finished its start
    // sequence, because MAC receive grants credit once the port is up and
    // frames that arrive before the memory runs would overrun its buffer.
    wire in_wr_crossing_up;
    wire in_wr_running;
    wire in_wr_ack;
    reg  running_q;
    reg  in_wr_up_q;
    reg  in_wr_ack_q;

    always @(posedge mem_clk or negedge mem_rst_n)
        if (!mem_rst_n)
            running_q <= 1'b0;
        else
            running_q <= running;

    dfl_cdc_sync u_in_wr_running (
        .clk   (rx_clk),
        .rst_n (rx_rst_n),
        .d     (running_q),
        .q     (in_wr_running)
    );

    // Send the MAC its port flags from registers, because the MAC sits by
    // the PHY pins on the far side of the die
    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            in_wr_up_q  <= 1'b0;
            in_wr_ack_q <= 1'b0;
        end else begin
            in_wr_up_q  <= in_wr_crossing_up && in_wr_running;
            in_wr_ack_q <= in_wr_ack;
        end
    end

    assign in_wr_port_up = in_wr_up_q;
    assign in_wr_wr_ack  = in_wr_ack_q;

    dfl_spool_port #(.WRITES(1), .READS(0), .DEPTH(DEPTH), .BLOCK_RAM(1)) u_in_wr (
        .clk        (rx_clk),
        .rst_n      (rx_rst_n),
        .port_up    (in_wr_crossing_up),
        .req_valid  (in_wr_req_valid),
        .req_ready  (in_wr_req_ready),
        .req_write  (1'b1),
        .req_addr   (in_wr_req_addr),
        .wd_valid   (in_wr_wd_valid),
        .wd_ready   (in_wr_wd_ready),
        .wd_data    (in_wr_wd_data),
        .wd_mask    (in_wr_wd_mask),
        .rd_valid   (spare_valid[0]),
        .rd_ready   (1'b0),
        .rd_data    (spare_data[0*64 +: 64]),
        .wr_ack     (in_wr_ack),
        .mem_clk    (mem_clk),
        .mem_rst_n  (port_mem_rst_n),
        .mem_up     (mem_up[0]),
        .head_valid (head_valid[0]),
        .head_write (head_write[0]),
        .head_addr  (head_addr[0*21 +: 21]),
        .head_pop   (head_pop[0]),
        .beats_held (beats_held[0*COUNT_BITS +: COUNT_BITS]),
        .beat_pop   (beat_pop[0]),
        .beat_data  (beat_data[0*64 +: 64]),
        .beat_mask  (beat_mask[0*8 +: 8]),
        .read_held  (read_held[0*COUNT_BITS +: COUNT_BITS]),
        .read_push  (read_push[0]),
        .read_data  (rd_data_late),
        .ack        (ack[0])
    );

    // Output ring read, with its flag registered for the MAC
    wire out_rd_crossing_up;
    reg  out_rd_up_q;

    always @(posedge mem_clk or negedge tx_rst_n)
        if (!tx_rst_n)
            out_rd_up_q <= 1'b0;
        else
            out_rd_up_q <= out_rd_crossing_up;

    assign out_rd_port_up = out_rd_up_q;

    dfl_spool_port #(.WRITES(0), .READS(1), .DEPTH(DEPTH)) u_out_rd (
        .clk        (mem_clk),
        .rst_n      (tx_rst_n),
        .port_up    (out_rd_crossing_up),
        .req_valid  (out_rd_req_valid),
        .req_ready  (out_rd_req_ready),
        .req_write  (1'b0),
        .req_addr   (out_rd_req_addr),
        .wd_valid   (1'b0),
        .wd_ready   (spare_ready[0]),
        .wd_data    (64'd0),
        .wd_mask    (8'd0),
        .rd_valid   (out_rd_rd_valid),
        .rd_ready   (out_rd_rd_ready),
        .rd_data    (out_rd_rd_data),
        .wr_ack     (spare_ack[0]),
        .mem_clk    (mem_clk),
        .mem_rst_n  (port_mem_rst_n),
        .mem_up     (mem_up[1]),
        .head_valid (head_valid[1]),
        .head_write (head_write[1]),
        .head_addr  (head_addr[1*21 +: 21]),
        .head_pop   (head_pop[1]),
        .beats_held (beats_held[1*COUNT_BITS +: COUNT_BITS]),
        .beat_pop   (beat_pop[1]),
        .beat_data  (beat_data[1*64 +: 64]),
        .beat_mask  (beat_mask[1*8 +: 8]),
        .read_held  (read_held[1*COUNT_BITS +: COUNT_BITS]),
        .read_push  (read_push[1]),
        .read_data  (rd_data_late),
        .ack        (ack[1])
    );

    // Trace write
    dfl_spool_port #(.WRITES(1), .READS(0), .DEPTH(DEPTH), .BLOCK_RAM(1)) u_trace_wr (
        .clk        (mem_clk),
        .rst_n      (mem_rst_n),
        .port_up    (trace_wr_port_up),
        .req_valid  (trace_wr_req_valid),
        .req_ready  (trace_wr_req_ready),
        .req_write  (1'b1),
        .req_addr   (trace_wr_req_addr),
        .wd_valid   (trace_wr_wd_valid),
        .wd_ready   (trace_wr_wd_ready),
        .wd_data    (trace_wr_wd_data),
        .wd_mask    (trace_wr_wd_mask),
        .rd_valid   (spare_valid[1]),
        .rd_ready   (1'b0),
        .rd_data    (spare_data[1*64 +: 64]),
        .wr_ack     (trace_wr_wr_ack),
        .mem_clk    (mem_clk),
        .mem_rst_n  (port_mem_rst_n),
        .mem_up     (mem_up[2]),
        .head_valid (head_valid[2]),
        .head_write (head_write[2]),
        .head_addr  (head_addr[2*21 +: 21]),
        .head_pop   (head_pop[2]),
        .beats_held (beats_held[2*COUNT_BITS +: COUNT_BITS]),
        .beat_pop   (beat_pop[2]),
        .beat_data  (beat_data[2*64 +: 64]),
        .beat_mask  (beat_mask[2*8 +: 8]),
        .read_held  (read_held[2*COUNT_BITS +: COUNT_BITS]),
        .read_push  (read_push[2]),
        .read_data  (rd_data_late),
        .ack        (ack[2])
    );

    // Input ring read
    dfl_spool_port #(.WRITES(0), .READS(1), .DEPTH(DEPTH)) u_in_rd (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .port_up    (in_rd_port_up),
        .req_valid  (in_rd_req_valid),
        .req_ready  (in_rd_req_ready),
        .req_write  (1'b0),
        .req_addr   (in_rd_req_addr),
        .wd_valid   (1'b0),
        .wd_ready   (spare_ready[1]),
        .wd_data    (64'd0),
        .wd_mask    (8'd0),
        .rd_valid   (in_rd_rd_valid),
        .rd_ready   (in_rd_rd_ready),
        .rd_data    (in_rd_rd_data),
        .wr_ack     (spare_ack[1]),
        .mem_clk    (mem_clk),
        .mem_rst_n  (port_mem_rst_n),
        .mem_up     (mem_up[3]),
        .head_valid (head_valid[3]),
        .head_write (head_write[3]),
        .head_addr  (head_addr[3*21 +: 21]),
        .head_pop   (head_pop[3]),
        .beats_held (beats_held[3*COUNT_BITS +: COUNT_BITS]),
        .beat_pop   (beat_pop[3]),
        .beat_data  (beat_data[3*64 +: 64]),
        .beat_mask  (beat_mask[3*8 +: 8]),
        .read_held  (read_held[3*COUNT_BITS +: COUNT_BITS]),
        .read_push  (read_push[3]),
        .read_data  (rd_data_late),
        .ack        (ack[3])
    );

    // Output slot write
    dfl_spool_port #(.WRITES(1), .READS(0), .DEPTH(DEPTH), .BLOCK_RAM(1)) u_out_wr (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .port_up    (out_wr_port_up),
        .req_valid  (out_wr_req_valid),
        .req_ready  (out_wr_req_ready),
        .req_write  (1'b1),
        .req_addr   (out_wr_req_addr),
        .wd_valid   (out_wr_wd_valid),
        .wd_ready   (out_wr_wd_ready),
        .wd_data    (out_wr_wd_data),
        .wd_mask    (out_wr_wd_mask),
        .rd_valid   (spare_valid[2]),
        .rd_ready   (1'b0),
        .rd_data    (spare_data[2*64 +: 64]),
        .wr_ack     (out_wr_wr_ack),
        .mem_clk    (mem_clk),
        .mem_rst_n  (port_mem_rst_n),
        .mem_up     (mem_up[4]),
        .head_valid (head_valid[4]),
        .head_write (head_write[4]),
        .head_addr  (head_addr[4*21 +: 21]),
        .head_pop   (head_pop[4]),
        .beats_held (beats_held[4*COUNT_BITS +: COUNT_BITS]),
        .beat_pop   (beat_pop[4]),
        .beat_data  (beat_data[4*64 +: 64]),
        .beat_mask  (beat_mask[4*8 +: 8]),
        .read_held  (read_held[4*COUNT_BITS +: COUNT_BITS]),
        .read_push  (read_push[4]),
        .read_data  (rd_data_late),
        .ack        (ack[4])
    );

    // Trace offload read, with its flag registered for the bridge
    wire trace_rd_crossing_up;
    reg  trace_rd_up_q;

    always @(posedge usb_clk or negedge usb_rst_n)
        if (!usb_rst_n)
            trace_rd_up_q <= 1'b0;
        else
            trace_rd_up_q <= trace_rd_crossing_up;

    assign trace_rd_port_up = trace_rd_up_q;

    dfl_spool_port #(.WRITES(0), .READS(1), .DEPTH(DEPTH)) u_trace_rd (
        .clk        (usb_clk),
        .rst_n      (usb_rst_n),
        .port_up    (trace_rd_crossing_up),
        .req_valid  (trace_rd_req_valid),
        .req_ready  (trace_rd_req_ready),
        .req_write  (1'b0),
        .req_addr   (trace_rd_req_addr),
        .wd_valid   (1'b0),
        .wd_ready   (spare_ready[2]),
        .wd_data    (64'd0),
        .wd_mask    (8'd0),
        .rd_valid   (trace_rd_rd_valid),
        .rd_ready   (trace_rd_rd_ready),
        .rd_data    (trace_rd_rd_data),
        .wr_ack     (spare_ack[2]),
        .mem_clk    (mem_clk),
        .mem_rst_n  (port_mem_rst_n),
        .mem_up     (mem_up[5]),
        .head_valid (head_valid[5]),
        .head_write (head_write[5]),
        .head_addr  (head_addr[5*21 +: 21]),
        .head_pop   (head_pop[5]),
        .beats_held (beats_held[5*COUNT_BITS +: COUNT_BITS]),
        .beat_pop   (beat_pop[5]),
        .beat_data  (beat_data[5*64 +: 64]),
        .beat_mask  (beat_mask[5*8 +: 8]),
        .read_held  (read_held[5*COUNT_BITS +: COUNT_BITS]),
        .read_push  (read_push[5]),
        .read_data  (rd_data_late),
        .ack        (ack[5])
    );

    // Count both beats of a cycle in which a write beat leaves and a read
    // beat arrives
    wire [1:0] beats = {1'b0, wd_pop} + {1'b0, rd_push};

    // Register access port
    dfl_sdram_regs #(.PORTS(PORTS)) u_regs (
        .clk            (mem_clk),
        .rst_n          (mem_rst_n),
        .rb_req_valid   (rb_req_valid),
        .rb_req_ready   (rb_req_ready),
        .rb_req_write   (rb_req_write),
        .rb_req_addr    (rb_req_addr),
        .rb_req_wdata   (rb_req_wdata),
        .rb_rsp_valid   (rb_rsp_valid),
        .rb_rsp_rdata   (rb_rsp_rdata),
        .rb_rsp_error   (rb_rsp_error),
        .running        (running),
        .cold           (cold),
        .port_up        (mem_up),
        .refresh_strobe (refresh_strobe),
        .refresh_late   (refresh_late),
        .beats          (beats),
        .granted        (granted),
        .lost           (lost),
        .access_valid   (head_valid[6]),
        .access_write   (head_write[6]),
        .access_addr    (head_addr[6*21 +: 21]),
        .access_pop     (head_pop[6]),
        .beat_pop       (beat_pop[6]),
        .beat_data      (beat_data[6*64 +: 64]),
        .beat_mask      (beat_mask[6*8 +: 8]),
        .read_push      (read_push[6]),
        .read_data      (rd_data_late),
        .ack            (ack[6])
    );

    assign mem_up[6] = 1'b1;
    assign beats_held[6*COUNT_BITS +: COUNT_BITS] = 8;
    assign read_held[6*COUNT_BITS +: COUNT_BITS]  = 0;

    // Arbiter
    dfl_spool_arbiter #(.PORTS(PORTS), .DEPTH(DEPTH)) u_arbiter (
        .clk        (mem_clk),
        .rst_n      (mem_rst_n),
        .port_live  (mem_up),
        .head_valid (head_valid),
        .head_write (head_write),
        .head_addr  (head_addr),
        .head_pop   (head_pop),
        .beats_held (beats_held),
        .read_held  (read_held),
        .req_valid  (req_valid),
        .req_ready  (req_ready),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_port   (req_port),
        .wd_pop     (wd_pop),
        .wd_port    (wd_port),
        .rd_push    (rd_push),
        .rd_port    (rd_port),
        .ack_valid  (ack_valid),
        .ack_port   (ack_port),
        .beat_pop   (beat_pop),
        .beat_drop  (wd_drop),
        .read_push  (read_push),
        .ack        (ack),
        .granted    (granted),
        .lost       (lost)
    );

    // Keep trace events in flops for the crossing into core
    // Each grant toggles a flop, and a port with a request at its head shows
    // it in another. Core measures the waits, so that this domain only gains
    // the flops.
    always @(posedge mem_clk or negedge mem_rst_n)
        if (!mem_rst_n) begin
            ev_refresh <= 1'b0;
            ev_grants  <= 7'd0;
            ev_waiting <= 7'd0;
        end else begin
            ev_refresh <= refresh_strobe;
            ev_grants  <= ev_grants ^ granted;
            ev_waiting <= head_valid & mem_up;
        end

    // Delay read beats by the cycle of the registered push strobes
    always @(posedge mem_clk)
        rd_data_late <= rd_data;

    // Select the beat popped one cycle before as an AND-OR of all ports
    reg [63:0] wd_data;
    reg [7:0]  wd_mask;
    integer    p;

    always @(*) begin
        wd_data = 64'd0;
        wd_mask = 8'd0;
        for (p = 0; p < PORTS; p = p + 1) begin
            wd_data = wd_data | (beat_data[p*64 +: 64] & {64{data_port == p[2:0]}});
            wd_mask = wd_mask | (beat_mask[p*8 +: 8] & {8{data_port == p[2:0]}});
        end
    end

    // Take the cold flag into mem. It reads as set in reset, so that the
    // controller can never start short before the flag has arrived.
    dfl_cdc_sync #(.RESET_VALUE(1'b1)) u_cold (
        .clk   (mem_clk),
        .rst_n (mem_rst_n),
        .d     (sdram_cold),
        .q     (cold)
    );

    // Controller
    dfl_sdram_ctrl #(
        .INIT_WAIT        (INIT_WAIT),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .CAPTURE_DELAY    (CAPTURE_DELAY)
    ) u_ctrl (
        .clk            (mem_clk),
        .rst_n          (mem_rst_n),
        .capture_late   (capture_mem),
        .cold           (cold),
        .initialized    (sdram_initialized),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_port       (req_port),
        .wd_pop         (wd_pop),
        .wd_port        (wd_port),
        .data_port      (data_port),
        .wd_data        (wd_data),
        .wd_mask        (wd_mask),
        .wd_drop        (wd_drop),
        .rd_push        (rd_push),
        .rd_port        (rd_port),
        .rd_data        (rd_data),
        .ack_valid      (ack_valid),
        .ack_port       (ack_port),
        .pin_command    (pin_command),
        .pin_addr       (pin_addr),
        .pin_bank       (pin_bank),
        .pin_dqm        (pin_dqm),
        .pin_dq         (pin_dq),
        .pin_dq_oe      (pin_dq_oe),
        .pin_dq_in      (pin_dq_in),
        .running        (running),
        .refresh_strobe (refresh_strobe),
        .refresh_late   (refresh_late)
    );

endmodule

`default_nettype wire
