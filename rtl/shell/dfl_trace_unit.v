// Trace unit

`default_nettype none

module dfl_trace_unit #(
    parameter               SOURCES = 8,
    parameter [SOURCES-1:0] QUEUED  = {SOURCES{1'b1}},
    parameter [SOURCES-1:0] CROSSED = {SOURCES{1'b0}}
) (
    input  wire                   core_clk,
    input  wire                   core_rst_n,
    input  wire                   mem_clk,
    input  wire                   mem_rst_n,

    input  wire [SOURCES-1:0]     ev_valid,
    input  wire [4*SOURCES-1:0]   ev_source,
    input  wire [4*SOURCES-1:0]   ev_code,
    input  wire [16*SOURCES-1:0]  ev_data,

    input  wire                   rb_req_valid,
    output wire                   rb_req_ready,
    input  wire                   rb_req_write,
    input  wire [15:0]            rb_req_addr,
    input  wire [31:0]            rb_req_wdata,
    output wire                   rb_rsp_valid,
    output wire [31:0]            rb_rsp_rdata,
    output wire                   rb_rsp_error,

    input  wire                   port_up,
    output wire                   req_valid,
    input  wire                   req_ready,
    output wire [20:0]            req_addr,
    output wire                   wd_valid,
    input  wire                   wd_ready,
    output wire [63:0]            wd_data,
    output wire [7:0]             wd_mask,
    input  wire                   wr_ack,

    input  wire                   sdram_cold,

    output wire [39:0]            timestamp
);

    wire        rec_valid;
    wire        rec_ready;
    wire [63:0] rec_data;
    wire [22:0] rec_index;
    wire [1:0]  rec_capture;
    wire        written_valid;
    wire [24:0] written_core;
    wire        written_up;

    dfl_trace #(.SOURCES(SOURCES), .QUEUED(QUEUED), .CROSSED(CROSSED)) u_front (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .ev_valid        (ev_valid),
        .ev_source       (ev_source),
        .ev_code         (ev_code),
        .ev_data         (ev_data),
        .rec_valid       (rec_valid),
        .rec_ready       (rec_ready),
        .rec_data        (rec_data),
        .rec_index       (rec_index),
        .rec_capture     (rec_capture),
        .written_valid   (written_valid),
        .written_capture (written_core[24:23]),
        .written         (written_core[22:0]),
        .written_up      (written_up),
        .sdram_cold      (sdram_cold),
        .rb_req_valid    (rb_req_valid),
        .rb_req_ready    (rb_req_ready),
        .rb_req_write    (rb_req_write),
        .rb_req_addr     (rb_req_addr),
        .rb_req_wdata    (rb_req_wdata),
        .rb_rsp_valid    (rb_rsp_valid),
        .rb_rsp_rdata    (rb_rsp_rdata),
        .rb_rsp_error    (rb_rsp_error),
        .timestamp       (timestamp)
    );

    // Cross records to mem125
    wire        mem_source_up;
    wire        mem_rec_valid;
    wire        mem_rec_ready;
    wire [88:0] mem_rec_data;

    dfl_cdc_fifo #(.WIDTH(89), .DEPTH(16)) u_records (
        .wr_clk   (core_clk),
        .wr_rst_n (core_rst_n),
        .wr_up    (),
        .wr_valid (rec_valid),
        .wr_ready (rec_ready),
        .wr_data  ({rec_capture, rec_index, rec_data}),
        .wr_count (),
        .rd_clk   (mem_clk),
        .rd_rst_n (mem_rst_n),
        .rd_up    (mem_source_up),
        .rd_valid (mem_rec_valid),
        .rd_ready (mem_rec_ready),
        .rd_data  (mem_rec_data),
        .rd_count ()
    );

    wire [1:0]  mem_written_capture;
    wire [22:0] mem_written;

    dfl_trace_writer u_writer (
        .clk             (mem_clk),
        .rst_n           (mem_rst_n),
        .source_in_up    (mem_source_up),
        .rec_valid       (mem_rec_valid),
        .rec_ready       (mem_rec_ready),
        .rec_data        (mem_rec_data),
        .port_up         (port_up),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_addr        (req_addr),
        .wd_valid        (wd_valid),
        .wd_ready        (wd_ready),
        .wd_data         (wd_data),
        .wd_mask         (wd_mask),
        .wr_ack          (wr_ack),
        .written_capture (mem_written_capture),
        .written         (mem_written)
    );

    // Poll the written count from core
    // The count jumps at each acknowledge, so it crosses as a held word in a
    // tagged handshake rather than as a Gray-coded pointer.
    wire        poll_ready;
    wire        mem_poll_valid;

    dfl_cdc_handshake #(.REQ_WIDTH(1), .RSP_WIDTH(25)) u_written (
        .src_clk       (core_clk),
        .src_rst_n     (core_rst_n),
        .src_up        (written_up),
        .src_req_valid (poll_ready),
        .src_req_ready (poll_ready),
        .src_req_data  (1'b0),
        .src_cancel    (1'b0),
        .src_busy      (),
        .src_rsp_valid (written_valid),
        .src_rsp_data  (written_core),
        .dst_clk       (mem_clk),
        .dst_rst_n     (mem_rst_n),
        .dst_up        (),
        .dst_req_valid (mem_poll_valid),
        .dst_req_ready (1'b1),
        .dst_req_data  (),
        .dst_rsp_valid (mem_poll_valid),
        .dst_rsp_data  ({mem_written_capture, mem_written})
    );

endmodule

`default_nettype wire
