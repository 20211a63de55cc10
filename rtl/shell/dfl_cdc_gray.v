// Gray-coded counter crossing

`default_nettype none

module dfl_cdc_gray #(
    parameter WIDTH = 4
) (
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire [WIDTH-1:0] src_value,
    input  wire             dst_clk,
    input  wire             dst_rst_n,
    output wire [WIDTH-1:0] dst_value
);

    reg  [WIDTH-1:0] src_gray;
    reg  [WIDTH-1:0] gray_cdc_meta;
    reg  [WIDTH-1:0] gray_q;
    reg  [WIDTH-1:0] binary;
    integer          i;

    // Encode in the source domain
    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n)
            src_gray <= {WIDTH{1'b0}};
        else
            src_gray <= src_value ^ (src_value >> 1);
    end

    // Synchronize
    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            gray_cdc_meta <= {WIDTH{1'b0}};
            gray_q        <= {WIDTH{1'b0}};
        end else begin
            gray_cdc_meta <= src_gray;
            gray_q        <= gray_cdc_meta;
        end
    end

    // Decode
    always @(*) begin
        binary[WIDTH-1] = gray_q[WIDTH-1];
        for (i = WIDTH - 2; i >= 0; i = i - 1)
            binary[i] = binary[i+1] ^ gray_q[i];
    end

    assign dst_value = binary;

endmodule

`default_nettype wire
