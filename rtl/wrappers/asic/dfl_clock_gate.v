// Clock gate, behavioral view

module dfl_clock_gate (
    input  wire clk,
    input  wire en,
    output wire gclk,
    output wire ce
);

    reg enable_latch;

    // Latch the enable while the clock is low
    /* verilator lint_off LATCH */
    always @(clk or en)
        if (!clk)
            enable_latch = en;
    /* verilator lint_on LATCH */

    assign gclk = clk & enable_latch;
    assign ce = 1'b1;

endmodule
