// Spool port crossing

`default_nettype none

module dfl_spool_port #(
    parameter WRITES = 1,
    parameter READS  = 1,
    parameter DEPTH  = 16,
    parameter BLOCK_RAM = 0
) (
    input  wire                     clk,
    input  wire                     rst_n,
    output wire                     port_up,
    input  wire                     req_valid,
    output wire                     req_ready,
    input  wire                     req_write,
    input  wire [20:0]              req_addr,
    input  wire                     wd_valid,
    output wire                     wd_ready,
    input  wire [63:0]              wd_data,
    input  wire [7:0]               wd_mask,
    output wire                     rd_valid,
    input  wire                     rd_ready,
    output wire [63:0]              rd_data,
    output wire                     wr_ack,

    input  wire                     mem_clk,
    input  wire                     mem_rst_n,
    output wire                     mem_up,
    output wire                     head_valid,
    output wire                     head_write,
    output wire [20:0]              head_addr,
    input  wire                     head_pop,
    output wire [$clog2(DEPTH):0]   beats_held,
    input  wire                     beat_pop,
    output wire [63:0]              beat_data,
    output wire [7:0]               beat_mask,
    output wire [$clog2(DEPTH):0]   read_held,
    input  wire                     read_push,
    input  wire [63:0]              read_data,
    input  wire                     ack
);

    localparam COUNT_BITS = $clog2(DEPTH) + 1;

    wire        request_up;
    wire        request_mem_up;
    wire        data_up;
    wire        data_mem_up;
    wire        read_up;
    wire        read_mem_up;
    wire        ack_up;
    wire        ack_mem_up;
    wire [21:0] head_word;
    wire [COUNT_BITS-1:0] request_held;
    wire [COUNT_BITS-1:0] request_seen;
    wire        write_flag = WRITES != 0 && (READS == 0 || req_write);

    assign port_up = request_up && data_up && read_up && ack_up;
    assign mem_up  = request_mem_up && data_mem_up && read_mem_up && ack_mem_up;

    // Cross the requests
    dfl_cdc_fifo #(.WIDTH(22), .DEPTH(DEPTH)) u_request (
        .wr_clk   (clk),
        .wr_rst_n (rst_n),
        .wr_up    (request_up),
        .wr_valid (req_valid),
        .wr_ready (req_ready),
        .wr_data  ({write_flag, req_addr}),
        .wr_count (request_held),
        .rd_clk   (mem_clk),
        .rd_rst_n (mem_rst_n),
        .rd_up    (request_mem_up),
        .rd_valid (head_valid),
        .rd_ready (head_pop),
        .rd_data  (head_word),
        .rd_count (request_seen)
    );

    // A one-way port states its direction as a constant, so that the
    // arbiter logic of the other direction is removed
    assign head_write = (WRITES != 0 && READS != 0) ? head_word[21] : (WRITES != 0);
    assign head_addr  = head_word[20:0];

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_counts = &{1'b0, request_held, request_seen, head_word[21]};
    /* verilator lint_on UNUSEDSIGNAL */

    // Cross the write beats
    generate
        if (WRITES != 0) begin : g_write
            wire        beat_valid;
            wire [71:0] beat_word;
            wire [COUNT_BITS-1:0] beats_sent;
            wire [5:0]  ack_count;
            reg  [5:0]  ack_total;
            reg  [5:0]  ack_given;
            wire        mem_rst_all_n;
            wire        rst_all_n;

            dfl_cdc_fifo #(.WIDTH(72), .DEPTH(DEPTH), .BLOCK_RAM(BLOCK_RAM)) u_data (
                .wr_clk   (clk),
                .wr_rst_n (rst_n),
                .wr_up    (data_up),
                .wr_valid (wd_valid),
                .wr_ready (wd_ready),
                .wr_data  ({wd_mask, wd_data}),
                .wr_count (beats_sent),
                .rd_clk   (mem_clk),
                .rd_rst_n (mem_rst_n),
                .rd_up    (data_mem_up),
                .rd_valid (beat_valid),
                .rd_ready (beat_pop),
                .rd_data  (beat_word),
                .rd_count (beats_held)
            );

            assign beat_data = beat_word[63:0];
            assign beat_mask = beat_word[71:64];

            // Count acknowledges on the mem side and replay them as pulses
            dfl_cdc_pair u_ack_pair (
                .a_clk       (mem_clk),
                .a_rst_n     (mem_rst_n),
                .a_rst_all_n (mem_rst_all_n),
                .a_up        (ack_mem_up),
                .b_clk       (clk),
                .b_rst_n     (rst_n),
                .b_rst_all_n (rst_all_n),
                .b_up        (ack_up)
            );

            always @(posedge mem_clk or negedge mem_rst_all_n) begin
                if (!mem_rst_all_n)
                    ack_total <= 6'd0;
                else if (ack && ack_mem_up)
                    ack_total <= ack_total + 1'b1;
            end

            dfl_cdc_gray #(.WIDTH(6), .STAGES(3)) u_ack (
                .src_clk   (mem_clk),
                .src_rst_n (mem_rst_all_n),
                .src_value (ack_total),
                .dst_clk   (clk),
                .dst_rst_n (rst_all_n),
                .dst_value (ack_count)
            );

            always @(posedge clk or negedge rst_all_n) begin
                if (!rst_all_n)
                    ack_given <= 6'd0;
                else if (ack_given != ack_count)
                    ack_given <= ack_given + 1'b1;
            end

            assign wr_ack = ack_given != ack_count;

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = &{1'b0, beat_valid, beats_sent};
            /* verilator lint_on UNUSEDSIGNAL */
        end else begin : g_no_write
            assign data_up     = 1'b1;
            assign data_mem_up = 1'b1;
            assign ack_up      = 1'b1;
            assign ack_mem_up  = 1'b1;
            assign wd_ready    = 1'b0;
            assign beats_held  = {COUNT_BITS{1'b0}};
            assign beat_data   = 64'd0;
            assign beat_mask   = 8'd0;
            assign wr_ack      = 1'b0;

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = &{1'b0, wd_valid, wd_data, wd_mask, beat_pop, ack};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // Cross the read beats
    generate
        if (READS != 0) begin : g_read
            wire                  read_ready;
            wire [COUNT_BITS-1:0] read_seen;

            dfl_cdc_fifo #(.WIDTH(64), .DEPTH(DEPTH), .BLOCK_RAM(BLOCK_RAM)) u_read (
                .wr_clk   (mem_clk),
                .wr_rst_n (mem_rst_n),
                .wr_up    (read_mem_up),
                .wr_valid (read_push),
                .wr_ready (read_ready),
                .wr_data  (read_data),
                .wr_count (read_held),
                .rd_clk   (clk),
                .rd_rst_n (rst_n),
                .rd_up    (read_up),
                .rd_valid (rd_valid),
                .rd_ready (rd_ready),
                .rd_data  (rd_data),
                .rd_count (read_seen)
            );

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = &{1'b0, read_ready, read_seen};
            /* verilator lint_on UNUSEDSIGNAL */
        end else begin : g_no_read
            assign read_up     = 1'b1;
            assign read_mem_up = 1'b1;
            assign rd_valid    = 1'b0;
            assign rd_data     = 64'd0;
            assign read_held   = {COUNT_BITS{1'b0}};

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = &{1'b0, rd_ready, read_push, read_data};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

endmodule

`default_nettype wire
