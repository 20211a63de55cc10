// Trace unit

`default_nettype none

module dfl_trace_unit #(
    parameter SOURCES = 8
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

    output wire [39:0]            timestamp
);

    wire        rec_valid;
    wire        rec_ready;
    wire [63:0] rec_data;
    wire        rec_first;
    wire [22:0] written_core;

    dfl_trace #(.SOURCES(SOURCES)) u_front (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .ev_valid     (ev_valid),
        .ev_source    (ev_source),
        .ev_code      (ev_code),
        .ev_data      (ev_data),
        .rec_valid    (rec_valid),
        .rec_ready    (rec_ready),
        .rec_data     (rec_data),
        .rec_first    (rec_first),
        .written      (written_core),
        .rb_req_valid (rb_req_valid),
        .rb_req_ready (rb_req_ready),
        .rb_req_write (rb_req_write),
        .rb_req_addr  (rb_req_addr),
        .rb_req_wdata (rb_req_wdata),
        .rb_rsp_valid (rb_rsp_valid),
        .rb_rsp_rdata (rb_rsp_rdata),
        .rb_rsp_error (rb_rsp_error),
        .timestamp    (timestamp)
    );

    // Cross records to mem125
    wire        mem_rec_valid;
    wire        mem_rec_ready;
    wire [64:0] mem_rec_data;

    dfl_cdc_fifo #(.WIDTH(65), .DEPTH(16)) u_records (
        .wr_clk   (core_clk),
        .wr_rst_n (core_rst_n),
        .wr_up    (),
        .wr_valid (rec_valid),
        .wr_ready (rec_ready),
        .wr_data  ({rec_first, rec_data}),
        .wr_count (),
        .rd_clk   (mem_clk),
        .rd_rst_n (mem_rst_n),
        .rd_up    (),
        .rd_valid (mem_rec_valid),
        .rd_ready (mem_rec_ready),
        .rd_data  (mem_rec_data),
        .rd_count ()
    );

    wire [22:0] written_mem;

    dfl_trace_writer u_writer (
        .clk       (mem_clk),
        .rst_n     (mem_rst_n),
        .rec_valid (mem_rec_valid),
        .rec_ready (mem_rec_ready),
        .rec_data  (mem_rec_data),
        .port_up   (port_up),
        .req_valid (req_valid),
        .req_ready (req_ready),
        .req_addr  (req_addr),
        .wd_valid  (wd_valid),
        .wd_ready  (wd_ready),
        .wd_data   (wd_data),
        .wd_mask   (wd_mask),
        .wr_ack    (wr_ack),
        .written   (written_mem)
    );

    // Step a copy of the written count by one per cycle
    // The Gray crossing needs a change of at most one per source edge, and the
    // count jumps by up to eight at an acknowledge.
    reg  [22:0] written_step;

    always @(posedge mem_clk or negedge mem_rst_n)
        if (!mem_rst_n)
            written_step <= 23'd0;
        else if (written_step != written_mem)
            written_step <= written_step + 23'd1;

    dfl_cdc_gray #(.WIDTH(23)) u_written (
        .src_clk   (mem_clk),
        .src_rst_n (mem_rst_n),
        .src_value (written_step),
        .dst_clk   (core_clk),
        .dst_rst_n (core_rst_n),
        .dst_value (written_core)
    );

endmodule

`default_nettype wire
