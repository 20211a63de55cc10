// Trace event crossing

`default_nettype none

module dfl_trace_cross (
    input  wire        src_clk,
    input  wire        src_rst_n,
    input  wire        src_valid,
    input  wire [3:0]  src_code,
    input  wire [15:0] src_data,

    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        core_ready,
    output wire        core_valid,
    output wire [3:0]  core_code,
    output wire [15:0] core_data
);

    // Register the event at the source
    // Nothing but this flop sits between the unit's logic and the FIFO, so
    // the crossing adds no path to the unit's own timing.
    reg        event_valid;
    reg [19:0] event_word;

    always @(posedge src_clk or negedge src_rst_n)
        if (!src_rst_n)
            event_valid <= 1'b0;
        else
            event_valid <= src_valid;

    always @(posedge src_clk)
        event_word <= {src_code, src_data};

    /* verilator lint_off PINCONNECTEMPTY */
    dfl_cdc_fifo #(.WIDTH(20), .DEPTH(8)) u_events (
        .wr_clk   (src_clk),
        .wr_rst_n (src_rst_n),
        .wr_up    (),
        .wr_valid (event_valid),
        .wr_ready (),
        .wr_data  (event_word),
        .wr_count (),
        .rd_clk   (core_clk),
        .rd_rst_n (core_rst_n),
        .rd_up    (),
        .rd_valid (core_valid),
        .rd_ready (core_ready),
        .rd_data  ({core_code, core_data}),
        .rd_count ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
