// SDRAM pin registers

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

    (* syn_useioff *) reg [3:0]  command_q;
    (* syn_useioff *) reg [12:0] addr_q;
    (* syn_useioff *) reg [1:0]  bank_q;
    (* syn_useioff *) reg [7:0]  dqm_q;
    (* syn_useioff *) reg [63:0] dq_q;
    (* syn_useioff *) reg [63:0] dq_in_q;
    // Keep one enable flip-flop per pin, because each must sit in its own I/O cell
    (* syn_useioff, keep *) reg [63:0] dq_oe_q;

    // Park on deselect with DQM high and DQ released
    always @(posedge clk) begin
        if (park) begin
            command_q <= 4'b1111;
            addr_q    <= 13'd0;
            bank_q    <= 2'd0;
            dqm_q     <= 8'hFF;
            dq_q      <= 64'd0;
            dq_oe_q   <= 64'd0;
            dq_in_q   <= 64'd0;
        end else begin
            command_q <= command;
            addr_q    <= addr;
            bank_q    <= bank;
            dqm_q     <= dqm;
            dq_q      <= dq;
            dq_oe_q   <= {64{dq_oe}};
            dq_in_q   <= sdram_dq;
        end
    end

    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_q;
    assign sdram_a   = addr_q;
    assign sdram_ba  = bank_q;
    assign sdram_dqm = dqm_q;
    assign sdram_cke = 1'b1;
    assign dq_in     = dq_in_q;

    genvar k;
    generate
        for (k = 0; k < 64; k = k + 1) begin : g_dq
            assign sdram_dq[k] = dq_oe_q[k] ? dq_q[k] : 1'bz;
        end
    endgenerate

    // Forward the shifted clock through the output DDR cells
`ifdef FPGA
    ODDRX1F u_clk0 (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk[0]));
    ODDRX1F u_clk1 (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk[1]));
`else
    assign sdram_clk = {2{clk_sdram}};
`endif

endmodule

`default_nettype wire
