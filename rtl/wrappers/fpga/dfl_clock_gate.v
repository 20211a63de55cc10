// Clock gate, FPGA view

module dfl_clock_gate (
    input  wire clk,
    input  wire en,
    output wire gclk,
    output wire ce
);

    assign gclk = clk;
    assign ce = en;

endmodule
