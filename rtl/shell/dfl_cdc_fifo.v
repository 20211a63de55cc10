// Asynchronous FIFO

`default_nettype none

module dfl_cdc_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 16,
    parameter BLOCK_RAM = 0
) (
    input  wire                   wr_clk,
    input  wire                   wr_rst_n,
    output wire                   wr_up,
    input  wire                   wr_valid,
    output wire                   wr_ready,
    input  wire [WIDTH-1:0]       wr_data,
    output wire [$clog2(DEPTH):0] wr_count,

    input  wire                   rd_clk,
    input  wire                   rd_rst_n,
    output wire                   rd_up,
    output wire                   rd_valid,
    input  wire                   rd_ready,
    output wire [WIDTH-1:0]       rd_data,
    output wire [$clog2(DEPTH):0] rd_count
);

    localparam ADDR_BITS = $clog2(DEPTH);
    localparam [ADDR_BITS:0] FULL = DEPTH;

    wire                 wr_rst_all_n;
    wire                 rd_rst_all_n;
    reg  [ADDR_BITS:0]   wr_ptr;
    reg  [ADDR_BITS:0]   rd_ptr;
    wire [ADDR_BITS:0]   wr_ptr_seen;
    wire [ADDR_BITS:0]   rd_ptr_seen;

    // Reset both sides together
    dfl_cdc_pair u_pair (
        .a_clk       (wr_clk),
        .a_rst_n     (wr_rst_n),
        .a_rst_all_n (wr_rst_all_n),
        .a_up        (wr_up),
        .b_clk       (rd_clk),
        .b_rst_n     (rd_rst_n),
        .b_rst_all_n (rd_rst_all_n),
        .b_up        (rd_up)
    );

    // Write side, with ready registered from the next pointer
    reg                wr_ready_q;
    wire [ADDR_BITS:0] wr_ptr_step = wr_ptr + 1'b1;
    wire               wr_push     = wr_valid && wr_ready_q;
    wire               room_now    = wr_ptr - rd_ptr_seen != FULL;
    wire               room_after  = wr_ptr_step - rd_ptr_seen != FULL;

    assign wr_count = wr_ptr - rd_ptr_seen;
    assign wr_ready = wr_ready_q;

    always @(posedge wr_clk or negedge wr_rst_all_n) begin
        if (!wr_rst_all_n) begin
            wr_ptr     <= {(ADDR_BITS + 1){1'b0}};
            wr_ready_q <= 1'b0;
        end else begin
            // Both outcomes are prepared so that the push only selects
            if (wr_push)
                wr_ptr <= wr_ptr_step;
            wr_ready_q <= wr_up && (wr_push ? room_after : room_now);
        end
    end


    // Read side, with valid registered from the next pointer
    reg                rd_valid_q;
    wire [ADDR_BITS:0] rd_ptr_step = rd_ptr + 1'b1;
    wire               rd_pop      = rd_valid_q && rd_ready;
    wire               data_now    = wr_ptr_seen != rd_ptr;
    wire               data_after  = wr_ptr_seen != rd_ptr_step;

    assign rd_count = wr_ptr_seen - rd_ptr;
    assign rd_valid = rd_valid_q;

    always @(posedge rd_clk or negedge rd_rst_all_n) begin
        if (!rd_rst_all_n) begin
            rd_ptr     <= {(ADDR_BITS + 1){1'b0}};
            rd_valid_q <= 1'b0;
        end else begin
            if (rd_pop)
                rd_ptr <= rd_ptr_step;
            rd_valid_q <= rd_up && (rd_pop ? data_after : data_now);
        end
    end

    // Store in distributed RAM read without a register, or in block RAM with
    // its output register. The block RAM is read at the next pointer, so the
    // word popped in one cycle appears on rd_data in the next. A word is
    // visible only cycles after it is written, so the read never races it.
    wire [ADDR_BITS-1:0] rd_ptr_next = rd_pop ? rd_ptr_step[ADDR_BITS-1:0] : rd_ptr[ADDR_BITS-1:0];

    generate
        if (BLOCK_RAM != 0) begin : g_block
            (* ram_style = "block" *) reg [WIDTH-1:0] storage [0:DEPTH-1];
            reg [WIDTH-1:0] read_word;
            reg [WIDTH-1:0] read_word_q;

            always @(posedge wr_clk)
                if (wr_push)
                    storage[wr_ptr[ADDR_BITS-1:0]] <= wr_data;

            always @(posedge rd_clk) begin
                read_word   <= storage[rd_ptr_next];
                read_word_q <= read_word;
            end

            assign rd_data = read_word_q;
        end else begin : g_distributed
            reg [WIDTH-1:0] storage [0:DEPTH-1];

            always @(posedge wr_clk)
                if (wr_push)
                    storage[wr_ptr[ADDR_BITS-1:0]] <= wr_data;

            assign rd_data = storage[rd_ptr[ADDR_BITS-1:0]];

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = &{1'b0, rd_ptr_next};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // Cross the pointers
    dfl_cdc_gray #(.WIDTH(ADDR_BITS + 1), .STAGES(3)) u_wr_ptr (
        .src_clk   (wr_clk),
        .src_rst_n (wr_rst_all_n),
        .src_value (wr_ptr),
        .dst_clk   (rd_clk),
        .dst_rst_n (rd_rst_all_n),
        .dst_value (wr_ptr_seen)
    );

    dfl_cdc_gray #(.WIDTH(ADDR_BITS + 1), .STAGES(3)) u_rd_ptr (
        .src_clk   (rd_clk),
        .src_rst_n (rd_rst_all_n),
        .src_value (rd_ptr),
        .dst_clk   (wr_clk),
        .dst_rst_n (wr_rst_all_n),
        .dst_value (rd_ptr_seen)
    );

endmodule

`default_nettype wire
