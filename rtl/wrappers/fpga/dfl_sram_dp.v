// Two-port SRAM macro, FPGA view on DP16KD

module dfl_sram_dp #(
    parameter WIDTH = 18,
    parameter DEPTH = 1024,
    parameter ABITS = $clog2(DEPTH)
) (
    input  wire             clk,

    input  wire             a_en,
    input  wire             a_we,
    input  wire [ABITS-1:0] a_addr,
    input  wire [WIDTH-1:0] a_wdata,
    output wire [WIDTH-1:0] a_rdata,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire             b_en,
    input  wire             b_we,
    input  wire [ABITS-1:0] b_addr,
    input  wire [WIDTH-1:0] b_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [WIDTH-1:0] b_rdata
);

    // Padding bits and the write side of a read-only port have no use here
    /* verilator lint_off UNUSEDSIGNAL */
    generate
        if (DEPTH == 1024 && WIDTH <= 36) begin : g_1k
            // One true dual-port 1K x 18 block per 18 bits of width
            localparam SLICES = (WIDTH + 17) / 18;
            wire [SLICES*18-1:0] a_wide = {{(SLICES*18-WIDTH){1'b0}}, a_wdata};
            wire [SLICES*18-1:0] b_wide = {{(SLICES*18-WIDTH){1'b0}}, b_wdata};
            wire [SLICES*18-1:0] a_out;
            wire [SLICES*18-1:0] b_out;
            genvar s;
            for (s = 0; s < SLICES; s = s + 1) begin : g_slice
                dfl_sram_dp_ebr #(.WIDE(0)) ebr (
                    .clk(clk),
                    .a_ce(1'b1), .a_we(a_en && a_we), .a_addr({a_addr[9:0], 4'b0011}), .a_wdata(a_wide[s*18 +: 18]),
                    .b_we(b_en && b_we), .b_addr({b_addr[9:0], 4'b0011}), .b_wdata(b_wide[s*18 +: 18]),
                    .a_rdata(a_out[s*18 +: 18]), .b_rdata(b_out[s*18 +: 18])
                );
            end
            assign a_rdata = a_out[WIDTH-1:0];
            assign b_rdata = b_out[WIDTH-1:0];
        end else if (DEPTH == 512 && WIDTH <= 36) begin : g_512
            // Pseudo dual-port 512 x 36: port A only writes and port B only reads
            wire [35:0] wide = {{(36-WIDTH){1'b0}}, a_wdata};
            wire [35:0] out;
            wire        write = a_en && a_we;
            // Write like a PDPW16KD: enable high, clock enable and byte enables gate the write
            dfl_sram_dp_ebr #(.WIDE(1)) ebr (
                .clk(clk),
                .a_ce(write), .a_we(1'b1), .a_addr({a_addr[8:0], 1'b0, {4{write}}}), .a_wdata(wide[17:0]),
                .b_we(1'b0), .b_addr({b_addr[8:0], 5'b00000}), .b_wdata(wide[35:18]),
                .a_rdata(out[17:0]), .b_rdata(out[35:18])
            );
            assign a_rdata = {WIDTH{1'b0}};
            assign b_rdata = out[WIDTH-1:0];
        end else begin : g_unsupported
            // Stop elaboration on a shape that has no mapping
            dfl_sram_dp_shape_not_mapped unsupported ();
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

// One DP16KD with its output register on. The read clock enables stay high, so
// the block reads every cycle and the enables act only through the writes.
module dfl_sram_dp_ebr #(
    parameter WIDE = 0
) (
    input  wire        clk,
    input  wire        a_ce,
    input  wire        a_we,
    input  wire [13:0] a_addr,
    input  wire [17:0] a_wdata,
    input  wire        b_we,
    input  wire [13:0] b_addr,
    input  wire [17:0] b_wdata,
    output wire [17:0] a_rdata,
    output wire [17:0] b_rdata
);

    localparam integer DATA_WIDTH = WIDE ? 36 : 18;

    DP16KD #(
        .DATA_WIDTH_A(DATA_WIDTH),
        .DATA_WIDTH_B(DATA_WIDTH),
        .REGMODE_A("OUTREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
    ) ram (
        .CLKA(clk), .CEA(a_ce), .OCEA(1'b1), .WEA(a_we), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(a_addr[13]), .ADA12(a_addr[12]), .ADA11(a_addr[11]), .ADA10(a_addr[10]),
        .ADA9(a_addr[9]), .ADA8(a_addr[8]), .ADA7(a_addr[7]), .ADA6(a_addr[6]),
        .ADA5(a_addr[5]), .ADA4(a_addr[4]), .ADA3(a_addr[3]), .ADA2(a_addr[2]),
        .ADA1(a_addr[1]), .ADA0(a_addr[0]),
        .DIA17(a_wdata[17]), .DIA16(a_wdata[16]), .DIA15(a_wdata[15]), .DIA14(a_wdata[14]),
        .DIA13(a_wdata[13]), .DIA12(a_wdata[12]), .DIA11(a_wdata[11]), .DIA10(a_wdata[10]),
        .DIA9(a_wdata[9]), .DIA8(a_wdata[8]), .DIA7(a_wdata[7]), .DIA6(a_wdata[6]),
        .DIA5(a_wdata[5]), .DIA4(a_wdata[4]), .DIA3(a_wdata[3]), .DIA2(a_wdata[2]),
        .DIA1(a_wdata[1]), .DIA0(a_wdata[0]),
        .DOA17(a_rdata[17]), .DOA16(a_rdata[16]), .DOA15(a_rdata[15]), .DOA14(a_rdata[14]),
        .DOA13(a_rdata[13]), .DOA12(a_rdata[12]), .DOA11(a_rdata[11]), .DOA10(a_rdata[10]),
        .DOA9(a_rdata[9]), .DOA8(a_rdata[8]), .DOA7(a_rdata[7]), .DOA6(a_rdata[6]),
        .DOA5(a_rdata[5]), .DOA4(a_rdata[4]), .DOA3(a_rdata[3]), .DOA2(a_rdata[2]),
        .DOA1(a_rdata[1]), .DOA0(a_rdata[0]),
        .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(b_we), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(b_addr[13]), .ADB12(b_addr[12]), .ADB11(b_addr[11]), .ADB10(b_addr[10]),
        .ADB9(b_addr[9]), .ADB8(b_addr[8]), .ADB7(b_addr[7]), .ADB6(b_addr[6]),
        .ADB5(b_addr[5]), .ADB4(b_addr[4]), .ADB3(b_addr[3]), .ADB2(b_addr[2]),
        .ADB1(b_addr[1]), .ADB0(b_addr[0]),
        .DIB17(b_wdata[17]), .DIB16(b_wdata[16]), .DIB15(b_wdata[15]), .DIB14(b_wdata[14]),
        .DIB13(b_wdata[13]), .DIB12(b_wdata[12]), .DIB11(b_wdata[11]), .DIB10(b_wdata[10]),
        .DIB9(b_wdata[9]), .DIB8(b_wdata[8]), .DIB7(b_wdata[7]), .DIB6(b_wdata[6]),
        .DIB5(b_wdata[5]), .DIB4(b_wdata[4]), .DIB3(b_wdata[3]), .DIB2(b_wdata[2]),
        .DIB1(b_wdata[1]), .DIB0(b_wdata[0]),
        .DOB17(b_rdata[17]), .DOB16(b_rdata[16]), .DOB15(b_rdata[15]), .DOB14(b_rdata[14]),
        .DOB13(b_rdata[13]), .DOB12(b_rdata[12]), .DOB11(b_rdata[11]), .DOB10(b_rdata[10]),
        .DOB9(b_rdata[9]), .DOB8(b_rdata[8]), .DOB7(b_rdata[7]), .DOB6(b_rdata[6]),
        .DOB5(b_rdata[5]), .DOB4(b_rdata[4]), .DOB3(b_rdata[3]), .DOB2(b_rdata[2]),
        .DOB1(b_rdata[1]), .DOB0(b_rdata[0])
    );

endmodule
