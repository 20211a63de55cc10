// Trace event crossing

`default_nettype none

module dfl_trace_cross #(
    // 1 sums the loss count ahead of the FIFO's late ready flag, for a
    // source clock that is short of time; 0 keeps the smaller single sum
    parameter COUNT_AHEAD = 0
) (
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
    wire       lost_any;
    wire       send_count = lost_any && (!event_valid || lost_count[7]);
    wire       event_dropped = event_valid && (!fifo_ready || send_count);
    wire [7:0] lost_sent;

    generate
        if (COUNT_AHEAD != 0) begin : g_ahead
            // Sum the count with and without this cycle's drop ahead of the
            // FIFO's ready flag, which comes late. A count entry drops
            // exactly the event of its own cycle, so its value does not wait
            // for that flag at all. The sum plus one is taken from one
            // adder, with the one as a carry in the bit below.
            wire [7:0] lost_kept = lost_count + {5'd0, event_lost};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [8:0] lost_odd = {lost_count, 1'b1} + {5'd0, event_lost, 1'b1};
            /* verilator lint_on UNUSEDSIGNAL */
            wire [7:0] lost_more = lost_odd[8:1];
            wire [7:0] lost_total = event_dropped ? lost_more : lost_kept;
            reg        lost_flag;

            assign lost_sent = event_valid ? lost_more : lost_kept;
            assign lost_any = lost_flag;

            // Keep lost_count != 0 in a flop, because send_count drives the
            // FIFO push
            always @(posedge src_clk)
                if (!fifo_up || (send_count && fifo_ready)) begin
                    lost_count <= 8'd0;
                    lost_flag  <= 1'b0;
                end else begin
                    lost_count <= lost_total;
                    lost_flag  <= event_dropped ? lost_more != 8'd0 : lost_kept != 8'd0;
                end

`ifndef SYNTHESIS
            always @(posedge src_clk)
                if (fifo_up && lost_flag != (lost_count != 8'd0)) begin
                    $display("dfl_trace_cross: lost_any differs from the loss count");
                    $stop;
                end
`endif
        end else begin : g_single
            wire [7:0] lost_total = lost_count + {5'd0, event_lost} + {7'd0, event_dropped};

            assign lost_sent = lost_total;
            assign lost_any = lost_count != 8'd0;

            always @(posedge src_clk)
                if (!fifo_up || (send_count && fifo_ready))
                    lost_count <= 8'd0;
                else
                    lost_count <= lost_total;
        end
    endgenerate

    /* verilator lint_off PINCONNECTEMPTY */
    dfl_cdc_fifo #(.WIDTH(20), .DEPTH(8)) u_events (
        .wr_clk   (src_clk),
        .wr_rst_n (src_rst_n),
        .wr_up    (fifo_up),
        .wr_valid (event_valid || send_count),
        .wr_ready (fifo_ready),
        .wr_data  (send_count ? {4'h0, event_word[15:8], lost_sent} : event_word),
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
