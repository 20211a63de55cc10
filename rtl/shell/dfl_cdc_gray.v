// Gray-coded counter crossing

`default_nettype none

module dfl_cdc_gray #(
    parameter WIDTH = 4,
    parameter STAGES = 2
) (
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire [WIDTH-1:0] src_value,
    input  wire             dst_clk,
    input  wire             dst_rst_n,
    output wire [WIDTH-1:0] dst_value
);

    reg  [WIDTH-1:0] src_gray;
    wire [WIDTH-1:0] gray_q;
    reg  [WIDTH-1:0] binary;
    integer          i;

    // Encode in the source domain
    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n)
            src_gray <= {WIDTH{1'b0}};
        else
            src_gray <= src_value ^ (src_value >> 1);
    end

    dfl_cdc_sync #(.WIDTH(WIDTH), .STAGES(STAGES)) u_sync (
        .clk   (dst_clk),
        .rst_n (dst_rst_n),
        .d     (src_gray),
        .q     (gray_q)
    );

    // Decode into a register
    reg [WIDTH-1:0] binary_q;

    // Decode every bit from its own reduction
    // Each bit is the parity of the Gray bits above it. Written as a running
    // XOR it mapped to one LUT per bit in series (15 levels at 19 bits), so
    // each bit gets a separate tree of at most three levels.
    always @(*)
        for (i = 0; i < WIDTH; i = i + 1)
            binary[i] = ^(gray_q >> i);

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n)
            binary_q <= {WIDTH{1'b0}};
        else
            binary_q <= binary;
    end

    assign dst_value = binary_q;

endmodule

`default_nettype wire
