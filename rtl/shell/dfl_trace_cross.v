// Trace event crossing

`default_nettype none

module dfl_trace_cross (
    input  wire        src_clk,
    input  wire        src_rst_n,
    input  wire        src_valid,
    input  wire [2:0]  src_lost,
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
    // Nothing but these flops sits between the unit's logic and the FIFO, so
    // the crossing adds no path to the unit's own timing.
    reg        event_valid;
    reg [2:0]  event_lost;
    reg [19:0] event_word;

    always @(posedge src_clk or negedge src_rst_n)
        if (!src_rst_n) begin
            event_valid <= 1'b0;
            event_lost <= 3'd0;
        end else begin
            event_valid <= src_valid;
            event_lost <= src_lost;
        end

    always @(posedge src_clk)
        event_word <= {src_code, src_data};

    // Count lost events and send the count as an entry of code 0
    // The count waits for a cycle without an event, and goes ahead of one
    // only from 128 on, so that a loss does not cost the next event too.
    // The entry also carries the losses of its own cycle, so the count is
    // only ever cleared, on the flip-flops' reset input. It is cleared while
    // the FIFO is down rather than by the reset.
    wire       fifo_up;
    wire       fifo_ready;
    reg  [7:0] lost_count;
    wire       send_count = lost_count != 8'd0 && (!event_valid || lost_count[7]);
    wire       event_dropped = event_valid && (!fifo_ready || send_count);
    wire [7:0] lost_total = lost_count + {5'd0, event_lost} + {7'd0, event_dropped};

    always @(posedge src_clk)
        if (!fifo_up || (send_count && fifo_ready))
            lost_count <= 8'd0;
        else
            lost_count <= lost_total;

    /* verilator lint_off PINCONNECTEMPTY */
    dfl_cdc_fifo #(.WIDTH(20), .DEPTH(8)) u_events (
        .wr_clk   (src_clk),
        .wr_rst_n (src_rst_n),
        .wr_up    (fifo_up),
        .wr_valid (event_valid || send_count),
        .wr_ready (fifo_ready),
        .wr_data  (send_count ? {4'h0, event_word[15:8], lost_total} : event_word),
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
