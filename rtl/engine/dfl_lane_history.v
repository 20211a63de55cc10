// Match lane history banks

module dfl_lane_history (
    input  wire         clk,

    input  wire         rd_en,
    input  wire [79:0]  rd_even_addr,
    input  wire [79:0]  rd_odd_addr,

    input  wire         wr_en,
    input  wire         wr_odd,
    input  wire [9:0]   wr_addr,
    input  wire [31:0]  wr_data,

    output wire [255:0] even_data,
    output wire [255:0] odd_data
);

    wire even_write = wr_en && !wr_odd;
    wire odd_write = wr_en && wr_odd;

    // Read ways 2g and 2g + 1 on ports A and B of group g
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            wire [31:0] even_a, even_b, odd_a, odd_b;

            dfl_sram_dp #(.WIDTH(32), .DEPTH(1024)) even_bank (
                .clk(clk),
                .a_en(rd_en), .a_we(1'b0), .a_addr(rd_even_addr[(2*g)*10 +: 10]), .a_wdata(32'd0),
                .a_rdata(even_a),
                .b_en(rd_en || even_write), .b_we(even_write),
                .b_addr(even_write ? wr_addr : rd_even_addr[(2*g+1)*10 +: 10]),
                .b_wdata(wr_data),
                .b_rdata(even_b)
            );

            dfl_sram_dp #(.WIDTH(32), .DEPTH(1024)) odd_bank (
                .clk(clk),
                .a_en(rd_en), .a_we(1'b0), .a_addr(rd_odd_addr[(2*g)*10 +: 10]), .a_wdata(32'd0),
                .a_rdata(odd_a),
                .b_en(rd_en || odd_write), .b_we(odd_write),
                .b_addr(odd_write ? wr_addr : rd_odd_addr[(2*g+1)*10 +: 10]),
                .b_wdata(wr_data),
                .b_rdata(odd_b)
            );

            assign even_data[(2*g)*32 +: 32] = even_a;
            assign even_data[(2*g+1)*32 +: 32] = even_b;
            assign odd_data[(2*g)*32 +: 32] = odd_a;
            assign odd_data[(2*g+1)*32 +: 32] = odd_b;
        end
    endgenerate

endmodule
