// ECP5 primitives for simulation

`timescale 1ns / 1ps
`default_nettype none

module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    // Take 25 ps per step, the nominal figure used in the interface budgets
    assign #(DEL_VALUE * 0.025) Z = A;

endmodule

module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

module ecp5_sim_io_flop #(
    parameter [0:0] RESET_VALUE = 1'b0
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire LSR,
    output reg  Q
);

    initial Q = RESET_VALUE;

    always @(posedge SCLK)
        if (LSR)
            Q <= RESET_VALUE;
        else if (SP)
            Q <= D;

endmodule

module IFS1P3IX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, CD, output wire Q);
    ecp5_sim_io_flop #(.RESET_VALUE(1'b0)) flop (.D(D), .SP(SP), .SCLK(SCLK), .LSR(CD), .Q(Q));
endmodule

module IFS1P3JX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, PD, output wire Q);
    ecp5_sim_io_flop #(.RESET_VALUE(1'b1)) flop (.D(D), .SP(SP), .SCLK(SCLK), .LSR(PD), .Q(Q));
endmodule

module OFS1P3IX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, CD, output wire Q);
    ecp5_sim_io_flop #(.RESET_VALUE(1'b0)) flop (.D(D), .SP(SP), .SCLK(SCLK), .LSR(CD), .Q(Q));
endmodule

module OFS1P3JX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, PD, output wire Q);
    ecp5_sim_io_flop #(.RESET_VALUE(1'b1)) flop (.D(D), .SP(SP), .SCLK(SCLK), .LSR(PD), .Q(Q));
endmodule

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise;
    reg fall;

    // Capture on both edges, hand both over on the next rising edge
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise <= 1'b0;
            Q0   <= 1'b0;
            Q1   <= 1'b0;
        end else begin
            rise <= D;
            Q0   <= rise;
            Q1   <= fall;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall <= 1'b0;
        else
            fall <= D;

endmodule

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first;
    reg second;
    reg second_late;

    // Send D0 in the high half and D1 in the low half of the cycle
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            second_late <= 1'b0;
        else
            second_late <= second;

    assign Q = SCLK ? first : second_late;

endmodule

module ecp5_sim_pll_output #(
    parameter DIV = 8,
    parameter CPHASE = 7,
    parameter FPHASE = 0
) (
    input  wire        running,
    input  wire [31:0] vco_ps,
    output reg         clk
);

    real period;
    real offset;

    initial clk = 1'b0;

    // Start at the phase offset, then toggle each half period
    always @(posedge running) begin
        period = vco_ps * DIV / 1000.0;
        offset = vco_ps * ((CPHASE - (DIV - 1)) + FPHASE / 8.0) / 1000.0;
        if (offset > 0.0)
            #(offset);
        while (running) begin
            clk = 1'b1;
            #(period / 2.0);
            clk = 1'b0;
            #(period / 2.0);
        end
    end

endmodule

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter STDBY_ENABLE = "DISABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // Lock after 16 input cycles, with every output started together
    real      last_edge;
    integer   edges;
    reg       running;
    reg [31:0] vco_ps;

    initial begin
        last_edge = -1.0;
        edges = 0;
        running = 1'b0;
        LOCK = 1'b0;
        vco_ps = 32'd0;
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            edges = 0;
            last_edge = -1.0;
            running = 1'b0;
            LOCK = 1'b0;
        end else begin
            if (last_edge >= 0.0)
                vco_ps = ($realtime - last_edge) * 1000.0 * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
            last_edge = $realtime;
            edges = edges + 1;
            if (edges == 8)
                running = 1'b1;
            if (edges == 16)
                LOCK = 1'b1;
        end
    end

    ecp5_sim_pll_output #(.DIV(CLKOP_DIV), .CPHASE(CLKOP_CPHASE), .FPHASE(CLKOP_FPHASE))
        u_op (.running(running), .vco_ps(vco_ps), .clk(CLKOP));
    ecp5_sim_pll_output #(.DIV(CLKOS_DIV), .CPHASE(CLKOS_CPHASE), .FPHASE(CLKOS_FPHASE))
        u_os (.running(running), .vco_ps(vco_ps), .clk(CLKOS));
    ecp5_sim_pll_output #(.DIV(CLKOS2_DIV), .CPHASE(CLKOS2_CPHASE), .FPHASE(CLKOS2_FPHASE))
        u_os2 (.running(running), .vco_ps(vco_ps), .clk(CLKOS2));
    ecp5_sim_pll_output #(.DIV(CLKOS3_DIV), .CPHASE(CLKOS3_CPHASE), .FPHASE(CLKOS3_FPHASE))
        u_os3 (.running(running), .vco_ps(vco_ps), .clk(CLKOS3));

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

endmodule

`default_nettype wire
