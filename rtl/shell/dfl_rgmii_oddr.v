// Output DDR cell

`default_nettype none

module dfl_rgmii_oddr (
    input  wire clk,
    input  wire d_rise,
    input  wire d_fall,
    output wire q
);

`ifdef FPGA
    ODDRX1F u_oddr (.SCLK(clk), .RST(1'b0), .D0(d_rise), .D1(d_fall), .Q(q));
`else
    reg rise_q;
    reg fall_q;

    always @(posedge clk) begin
        rise_q <= d_rise;
        fall_q <= d_fall;
    end

    assign q = clk ? rise_q : fall_q;
`endif

endmodule

`default_nettype wire
