// Half-rate clock divider, ASIC view
module dfl_clock_div2 (
    input  wire clk,
    input  wire rst_n,
    output wire clk_half,
    output wire phase
);

    reg half;

    // Hold the divided clock low in reset so that it restarts in step with
    // the core-side phase counters of its users.
    always @(posedge clk) begin
        if (!rst_n)
            half <= 1'b0;
        else
            half <= ~half;
    end

    assign clk_half = half;
    assign phase    = 1'b1;

endmodule
