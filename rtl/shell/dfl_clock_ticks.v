// Real-time ticks

`default_nettype none

module dfl_clock_ticks #(
    parameter REF_PER_MICROSECOND = 25
) (
    input  wire clk_ref,
    input  wire ref_rst,
    output reg  microsecond_toggle,
    output reg  millisecond_toggle
);

    localparam DIVIDE_BITS = $clog2(REF_PER_MICROSECOND);

    reg [DIVIDE_BITS-1:0] divide;
    reg [9:0] microseconds;

    // Toggle once per microsecond and once per millisecond. Other domains
    // take a toggle through a synchronizer and an edge detector.
    always @(posedge clk_ref) begin
        if (ref_rst) begin
            divide             <= {DIVIDE_BITS{1'b0}};
            microseconds       <= 10'd0;
            microsecond_toggle <= 1'b0;
            millisecond_toggle <= 1'b0;
        end else if (divide == REF_PER_MICROSECOND[DIVIDE_BITS-1:0] - 1'b1) begin
            divide             <= {DIVIDE_BITS{1'b0}};
            microsecond_toggle <= !microsecond_toggle;
            if (microseconds == 10'd999) begin
                microseconds       <= 10'd0;
                millisecond_toggle <= !millisecond_toggle;
            end else begin
                microseconds <= microseconds + 1'b1;
            end
        end else begin
            divide <= divide + 1'b1;
        end
    end

endmodule

`default_nettype wire
