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

    always @(*) begin
        binary[WIDTH-1] = gray_q[WIDTH-1];
        for (i = WIDTH - 2; i >= 0; i = i - 1)
            binary[i] = binary[i+1] ^ gray_q[i];
    end

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n)
            binary_q <= {WIDTH{1'b0}};
        else
            binary_q <= binary;
    end

    assign dst_value = binary_q;

endmodule

`default_nettype wire
