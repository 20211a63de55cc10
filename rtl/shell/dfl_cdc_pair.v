// Joint reset of a crossing

`default_nettype none

module dfl_cdc_pair (
    input  wire a_clk,
    input  wire a_rst_n,
    output wire a_rst_all_n,
    output wire a_up,
    input  wire b_clk,
    input  wire b_rst_n,
    output wire b_rst_all_n,
    output wire b_up
);

    wire both_rst_n = a_rst_n & b_rst_n;
    reg  a_alive;
    reg  b_alive;
    wire a_peer;
    wire b_peer;

    // Reset each side while either side is in reset
    dfl_cdc_reset u_a_reset (.clk(a_clk), .rst_n(both_rst_n), .rst_sync_n(a_rst_all_n));
    dfl_cdc_reset u_b_reset (.clk(b_clk), .rst_n(both_rst_n), .rst_sync_n(b_rst_all_n));

    // Flag each side out of reset
    always @(posedge a_clk or negedge a_rst_all_n) begin
        if (!a_rst_all_n)
            a_alive <= 1'b0;
        else
            a_alive <= 1'b1;
    end

    always @(posedge b_clk or negedge b_rst_all_n) begin
        if (!b_rst_all_n)
            b_alive <= 1'b0;
        else
            b_alive <= 1'b1;
    end

    // Hold each side down until the other has left reset too
    dfl_cdc_sync u_a_peer (.clk(a_clk), .rst_n(a_rst_all_n), .d(b_alive), .q(a_peer));
    dfl_cdc_sync u_b_peer (.clk(b_clk), .rst_n(b_rst_all_n), .d(a_alive), .q(b_peer));

    assign a_up = a_peer;
    assign b_up = b_peer;

endmodule

`default_nettype wire
