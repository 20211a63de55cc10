// USB FIFO bridge protocol

`default_nettype none

module dfl_usb_fifo #(
    parameter RX_DEPTH = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        park,

    // Next values of the pin registers
    output reg  [35:0] out_word,
    output reg         out_drive,
    output reg         wr_n,
    output reg         rd_n,
    output reg         oe_n,
    input  wire [35:0] in_word,
    input  wire        txe_n,
    input  wire        rxf_n,

    output wire        rx_valid,
    input  wire        rx_ready,
    output wire [31:0] rx_data,

    input  wire        tx_valid,
    output wire        tx_ready,
    input  wire [31:0] tx_data,

    output reg  [15:0] partial_words
);

    localparam ADDR_BITS = $clog2(RX_DEPTH);

    localparam IDLE = 3'd0;
    localparam READ_ENABLE = 3'd1;
    localparam READ = 3'd2;
    localparam WRITE = 3'd3;
    localparam WRITE_WAIT = 3'd4;

    reg [2:0] state;

    // Pin state as the bridge chip sees it at the coming edge
    reg rd_on;
    reg oe_on;
    reg wr_on;

    // Pin state at the edge that filled the input registers
    reg rd_seen;
    reg oe_seen;
    reg wr_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_on   <= 1'b0;
            oe_on   <= 1'b0;
            wr_on   <= 1'b0;
            rd_seen <= 1'b0;
            oe_seen <= 1'b0;
            wr_seen <= 1'b0;
        end else begin
            rd_on   <= !rd_n && !park;
            oe_on   <= !oe_n && !park;
            wr_on   <= !wr_n && !park;
            rd_seen <= rd_on;
            oe_seen <= oe_on;
            wr_seen <= wr_on;
        end
    end

    // Words from the host
    wire word_in = rd_seen && oe_seen && !rxf_n;
    wire word_whole = in_word[35:32] == 4'hF;

    reg [31:0] rx_store [0:RX_DEPTH-1];
    reg [ADDR_BITS:0] rx_head;
    reg [ADDR_BITS:0] rx_tail;
    wire [ADDR_BITS:0] rx_used = rx_head - rx_tail;

    // Keep four places free for the words already asked for
    wire rx_room = rx_used <= RX_DEPTH - 4;

    always @(posedge clk)
        if (word_in && word_whole)
            rx_store[rx_head[ADDR_BITS-1:0]] <= in_word[31:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_head       <= {(ADDR_BITS + 1){1'b0}};
            rx_tail       <= {(ADDR_BITS + 1){1'b0}};
            partial_words <= 16'd0;
        end else begin
            if (word_in && word_whole)
                rx_head <= rx_head + 1'b1;
            if (word_in && !word_whole && partial_words != 16'hFFFF)
                partial_words <= partial_words + 1'b1;
            if (rx_valid && rx_ready)
                rx_tail <= rx_tail + 1'b1;
        end
    end

    assign rx_valid = rx_used != {(ADDR_BITS + 1){1'b0}};
    assign rx_data = rx_store[rx_tail[ADDR_BITS-1:0]];

    // A word is taken when WR_N and TXE_N are both low at one edge. The
    // answer arrives with the next edge, after the following word would
    // already have been loaded, so a word goes out only every second
    // cycle and is offered again until it is taken.
    wire word_taken = wr_seen && !txe_n;

    assign tx_ready = word_taken;

    // Choose the next pin values
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            state <= IDLE;
        else begin
            case (state)
                IDLE:
                    if (!rxf_n && rx_room)
                        state <= READ_ENABLE;
                    else if (tx_valid && !txe_n)
                        state <= WRITE;
                READ_ENABLE:
                    state <= READ;
                READ:
                    if (!rd_on && rd_n)
                        state <= IDLE;
                WRITE:
                    state <= WRITE_WAIT;
                WRITE_WAIT:
                    if (!wr_on) begin
                        if (!rxf_n && rx_room)
                            state <= IDLE;
                        else if (!txe_n && (tx_valid || word_taken))
                            state <= WRITE;
                        else
                            state <= IDLE;
                    end
                default:
                    state <= IDLE;
            endcase
        end
    end

    always @(*) begin
        out_word  = {4'hF, tx_data};
        out_drive = state == WRITE || state == WRITE_WAIT;
        wr_n      = !(state == WRITE && tx_valid);
        oe_n      = !(state == READ_ENABLE || state == READ);
        rd_n      = !(state == READ && rx_room && !rxf_n);
    end

endmodule

`default_nettype wire
