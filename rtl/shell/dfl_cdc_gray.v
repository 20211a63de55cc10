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

    // Decode
    always @(*) begin
        binary[WIDTH-1] = gray_q[WIDTH-1];
        for (i = WIDTH - 2; i >= 0; i = i - 1)
            binary[i] = binary[i+1] ^ gray_q[i];
    end

    assign dst_value = binary;

endmodule

`default_nettype wire
