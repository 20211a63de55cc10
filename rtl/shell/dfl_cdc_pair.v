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

    reg  a_alive;
    reg  b_alive;
    wire a_view;
    wire b_view;
    wire a_echo;
    wire b_echo;

    // See whether the other side is alive, on the local clock
    dfl_cdc_sync u_a_view (.clk(a_clk), .rst_n(a_rst_n), .d(b_alive), .q(a_view));
    dfl_cdc_sync u_b_view (.clk(b_clk), .rst_n(b_rst_n), .d(a_alive), .q(b_view));

    // Hear back whether the other side has seen this side. The echo resets
    // high, so a side that leaves reset waits until the other side has seen
    // it down, however short its reset was.
    dfl_cdc_sync #(.RESET_VALUE(1'b1)) u_a_echo (.clk(a_clk), .rst_n(a_rst_n), .d(b_view), .q(a_echo));
    dfl_cdc_sync #(.RESET_VALUE(1'b1)) u_b_echo (.clk(b_clk), .rst_n(b_rst_n), .d(a_view), .q(b_echo));

    // Come alive once the other side has seen this side down
    always @(posedge a_clk or negedge a_rst_n) begin
        if (!a_rst_n)
            a_alive <= 1'b0;
        else if (!a_echo)
            a_alive <= 1'b1;
    end

    always @(posedge b_clk or negedge b_rst_n) begin
        if (!b_rst_n)
            b_alive <= 1'b0;
        else if (!b_echo)
            b_alive <= 1'b1;
    end

    // Hold each side in reset while either side is down
    assign a_rst_all_n = a_alive && a_view;
    assign b_rst_all_n = b_alive && b_view;
    assign a_up = a_rst_all_n && a_echo;
    assign b_up = b_rst_all_n && b_echo;

endmodule

`default_nettype wire
