// Gray-coded counter crossing

`default_nettype none

module dfl_cdc_gray #(
    parameter WIDTH = 4,
    parameter STAGES = 2,
    parameter SPLIT_DECODE = 0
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
    generate
        if (SPLIT_DECODE == 0) begin : g_direct
            always @(*)
                for (i = 0; i < WIDTH; i = i + 1)
                    binary[i] = ^(gray_q >> i);
        end else begin : g_split
            // Register the parity of every group of four bits beside the
            // code, then decode from both a cycle later. Synthesis still
            // shared the separate trees into a chain of up to 11 LUTs at 20
            // bits, and the split bounds each bit at eight inputs.
            localparam GROUPS = (WIDTH + 3) / 4;
            localparam [WIDTH-1:0] GROUP_MASK = ~({WIDTH{1'b1}} << 4);
            reg [WIDTH-1:0]  gray_held;
            reg [GROUPS-1:0] group_parity;
            integer          g;

            always @(posedge dst_clk or negedge dst_rst_n) begin
                if (!dst_rst_n) begin
                    gray_held    <= {WIDTH{1'b0}};
                    group_parity <= {GROUPS{1'b0}};
                end else begin
                    gray_held <= gray_q;
                    for (g = 0; g < GROUPS; g = g + 1)
                        group_parity[g] <= ^((gray_q >> (4 * g)) & GROUP_MASK);
                end
            end

            always @(*)
                for (i = 0; i < WIDTH; i = i + 1)
                    binary[i] = ^((gray_held >> i) & ~({WIDTH{1'b1}} << (4 * (i / 4 + 1) - i)))
                                ^ ^(group_parity >> (i / 4 + 1));
        end
    endgenerate

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n)
            binary_q <= {WIDTH{1'b0}};
        else
            binary_q <= binary;
    end

    assign dst_value = binary_q;

endmodule

`default_nettype wire
