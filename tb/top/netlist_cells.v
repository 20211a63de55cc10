// Logic cells for netlist simulation

`timescale 1ns / 1ps
`default_nettype none

// These take the place of the models of the installed cell library, which
// cost Verilator several nets per instance. They give the same outputs for
// every 0/1 input, and the netlist build proves that against the library
// for each parameter set of the netlist. TRELLIS_FF and TRELLIS_DPR16X4
// cover the parameter values that synth_ecp5 writes and stop elaboration on
// any other.

module LUT4 #(
    parameter [15:0] INIT = 16'h0000
) (
    input  wire A,
    input  wire B,
    input  wire C,
    input  wire D,
    output wire Z
);

    assign Z = INIT[{D, C, B, A}];

endmodule

module TRELLIS_FF #(
    parameter GSR = "ENABLED",
    parameter [127:0] CEMUX = "1",
    parameter CLKMUX = "CLK",
    parameter LSRMUX = "LSR",
    parameter SRMODE = "LSR_OVER_CE",
    parameter REGSET = "RESET",
    parameter [127:0] LSRMODE = "LSR"
) (
    input  wire CLK,
    input  wire LSR,
    input  wire CE,
    input  wire DI,
    input  wire M,
    output reg  Q
);

    localparam VALUE = REGSET == "SET";

    initial Q = VALUE;

    generate
        if (CLKMUX != "CLK" || LSRMUX != "LSR" || LSRMODE != "LSR" ||
            !(CEMUX == "1" || CEMUX == "CE" || CEMUX == "INV")) begin : g_unsupported
            $error("TRELLIS_FF: parameter set not modelled here");
        end else if (SRMODE == "ASYNC") begin : g_async
            always @(posedge CLK or posedge LSR)
                if (LSR)
                    Q <= VALUE;
                else if (CEMUX == "1" || (CEMUX == "CE") == CE)
                    Q <= DI;
        end else begin : g_sync
            always @(posedge CLK)
                if (LSR)
                    Q <= VALUE;
                else if (CEMUX == "1" || (CEMUX == "CE") == CE)
                    Q <= DI;
        end
    endgenerate

endmodule

module CCU2C #(
    parameter [15:0] INIT0 = 16'h0000,
    parameter [15:0] INIT1 = 16'h0000,
    parameter INJECT1_0 = "YES",
    parameter INJECT1_1 = "YES"
) (
    input  wire CIN,
    input  wire A0,
    input  wire B0,
    input  wire C0,
    input  wire D0,
    input  wire A1,
    input  wire B1,
    input  wire C1,
    input  wire D1,
    output wire S0,
    output wire S1,
    output wire COUT
);

    // Each half propagates the carry where its LUT4 is 1 and generates it
    // from its LUT2 part where the LUT4 is 0, unless INJECT1 cuts both
    localparam INJECT0 = INJECT1_0 == "YES";
    localparam INJECT1 = INJECT1_1 == "YES";

    wire lut0 = INIT0[{D0, C0, B0, A0}];
    wire lut1 = INIT1[{D1, C1, B1, A1}];
    wire carry0 = lut0 ? CIN : !INJECT0 && INIT0[{B0, A0}];

    assign S0 = lut0 ^ (!INJECT0 && CIN);
    assign S1 = lut1 ^ (!INJECT1 && carry0);
    assign COUT = lut1 ? carry0 : !INJECT1 && INIT1[{B1, A1}];

endmodule

module TRELLIS_DPR16X4 #(
    parameter WCKMUX = "WCK",
    parameter WREMUX = "WRE",
    parameter [63:0] INITVAL = 64'h0000000000000000
) (
    input  wire [3:0] DI,
    input  wire [3:0] WAD,
    input  wire       WRE,
    input  wire       WCK,
    input  wire [3:0] RAD,
    output wire [3:0] DO
);

    reg [3:0] memory [0:15];
    integer   index;

    initial
        for (index = 0; index < 16; index = index + 1)
            memory[index] = INITVAL[4*index +: 4];

    generate
        if (WCKMUX != "WCK" || WREMUX != "WRE") begin : g_unsupported
            $error("TRELLIS_DPR16X4: parameter set not modelled here");
        end
    endgenerate

    always @(posedge WCK)
        if (WRE)
            memory[WAD] <= DI;

    assign DO = memory[RAD];

endmodule

`default_nettype wire
