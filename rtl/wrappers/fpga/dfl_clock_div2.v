// Half-rate clock divider, FPGA view
module dfl_clock_div2 (
    input  wire clk,
    input  wire rst_n,
    output wire clk_half,
    output wire phase
);

    reg half;

    always @(posedge clk) begin
        if (!rst_n)
            half <= 1'b0;
        else
            half <= ~half;
    end

    // Enable the cycles that end on a rising edge of the ASIC divided clock
    assign clk_half = clk;
    assign phase    = ~half;

endmodule
