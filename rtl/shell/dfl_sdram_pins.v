// SDRAM I/O cells

`default_nettype none

module dfl_sdram_pins (
    input  wire        clk,
    input  wire        clk_sdram,
    input  wire        park,

    input  wire [3:0]  command,
    input  wire [12:0] addr,
    input  wire [1:0]  bank,
    input  wire [7:0]  dqm,
    input  wire [63:0] dq,
    input  wire        dq_oe,
    output wire [63:0] dq_in,

    output wire [1:0]  sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [7:0]  sdram_dqm,
    inout  wire [63:0] sdram_dq
);

    // Every register below is an explicit I/O cell flip-flop with park as its
    // synchronous set or clear, because an I/O cell has one LSR and because
    // yosys would merge identical fabric flip-flops that must stay one per pad.
    wire [63:0] pad_out;
    wire [63:0] pad_release;
    wire [63:0] pad_in;

    // Forward the shifted clock
    ODDRX1F clock_out0 (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk[0]));
    ODDRX1F clock_out1 (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk[1]));

    // Park the command on deselect and keep CKE high
    OFS1P3JX cke_out   (.D(1'b1),       .SP(1'b1), .SCLK(clk), .PD(park), .Q(sdram_cke));
    OFS1P3JX cs_out    (.D(command[3]), .SP(1'b1), .SCLK(clk), .PD(park), .Q(sdram_cs_n));
    OFS1P3JX ras_out   (.D(command[2]), .SP(1'b1), .SCLK(clk), .PD(park), .Q(sdram_ras_n));
    OFS1P3JX cas_out   (.D(command[1]), .SP(1'b1), .SCLK(clk), .PD(park), .Q(sdram_cas_n));
    OFS1P3JX we_out    (.D(command[0]), .SP(1'b1), .SCLK(clk), .PD(park), .Q(sdram_we_n));

    genvar k;
    generate
        // Address and bank
        for (k = 0; k < 13; k = k + 1) begin : g_addr
            OFS1P3IX addr_out (.D(addr[k]), .SP(1'b1), .SCLK(clk), .CD(park), .Q(sdram_a[k]));
        end
        for (k = 0; k < 2; k = k + 1) begin : g_bank
            OFS1P3IX bank_out (.D(bank[k]), .SP(1'b1), .SCLK(clk), .CD(park), .Q(sdram_ba[k]));
        end

        // Masks park high
        for (k = 0; k < 8; k = k + 1) begin : g_dqm
            OFS1P3JX dqm_out (.D(dqm[k]), .SP(1'b1), .SCLK(clk), .PD(park), .Q(sdram_dqm[k]));
        end

        // Data: output, release and input flip-flops, DQ released while parked
        for (k = 0; k < 64; k = k + 1) begin : g_dq
            OFS1P3IX dq_out (.D(dq[k]), .SP(1'b1), .SCLK(clk), .CD(park), .Q(pad_out[k]));
            OFS1P3JX dq_release (.D(!dq_oe), .SP(1'b1), .SCLK(clk), .PD(park), .Q(pad_release[k]));
            BB dq_pad (.I(pad_out[k]), .T(pad_release[k]), .O(pad_in[k]), .B(sdram_dq[k]));
            IFS1P3IX dq_capture (.D(pad_in[k]), .SP(1'b1), .SCLK(clk), .CD(park), .Q(dq_in[k]));
        end
    endgenerate

endmodule

`default_nettype wire
