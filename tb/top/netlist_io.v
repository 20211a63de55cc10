// Bidirectional I/O cell for netlist simulation

`timescale 1ns / 1ps
`default_nettype none

// Replaces the yosys model, whose test of T against Z stops the Verilator
// build. It behaves the same for a driven T. The logic cells of the netlist
// still come from cells_sim.v.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "INPUT") begin : g_input
            assign B = 1'bz;
            assign O = B;
        end else if (DIR == "OUTPUT") begin : g_output
            assign B = T ? 1'bz : I;
            assign O = 1'bx;
        end else begin : g_bidir
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule

`default_nettype wire
