// Toggle pulse crossing

`default_nettype none

module dfl_cdc_pulse (
    input  wire src_clk,
    input  wire src_rst_n,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst_n,
    output wire dst_pulse
);

    reg  src_toggle;
    reg  dst_toggle;
    wire toggle_sync;
    wire src_rst_all_n;
    wire dst_rst_all_n;
    wire src_up;
    wire dst_up;

    // Reset both toggles together so that a reset never makes a pulse
    dfl_cdc_pair u_pair (
        .a_clk       (src_clk),
        .a_rst_n     (src_rst_n),
        .a_rst_all_n (src_rst_all_n),
        .a_up        (src_up),
        .b_clk       (dst_clk),
        .b_rst_n     (dst_rst_n),
        .b_rst_all_n (dst_rst_all_n),
        .b_up        (dst_up)
    );

    // Toggle per source pulse
    always @(posedge src_clk or negedge src_rst_all_n) begin
        if (!src_rst_all_n)
            src_toggle <= 1'b0;
        else if (src_pulse && src_up)
            src_toggle <= ~src_toggle;
    end

    dfl_cdc_sync #(.STAGES(3)) u_sync (
        .clk   (dst_clk),
        .rst_n (dst_rst_all_n),
        .d     (src_toggle),
        .q     (toggle_sync)
    );

    // Detect each edge
    always @(posedge dst_clk or negedge dst_rst_all_n) begin
        if (!dst_rst_all_n)
            dst_toggle <= 1'b0;
        else
            dst_toggle <= toggle_sync;
    end

    assign dst_pulse = (toggle_sync ^ dst_toggle) & dst_up;

endmodule

`default_nettype wire
