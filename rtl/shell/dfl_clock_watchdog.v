// Clock-loss watchdog

`default_nettype none

module dfl_clock_watchdog #(
    parameter LOSS_CYCLES = 250,
    parameter STABLE_CYCLES = 25000
) (
    input  wire clk_watched,

    input  wire clk_ref,
    input  wire ref_rst,
    output reg  lost,
    output reg  stable,
    output wire lost_event
);

    localparam GAP_BITS = $clog2(LOSS_CYCLES + 1);
    localparam STABLE_BITS = $clog2(STABLE_CYCLES + 1);

    // Divide the watched clock by 16 so that ref samples every level at
    // least twice up to 160 MHz. The divider has no reset because the reset
    // of its domain waits for this watchdog.
    reg [3:0] divider;

    initial divider = 4'd0;

    always @(posedge clk_watched)
        divider <= divider + 4'd1;

    // Bring the divided clock into ref
    reg watch_cdc_meta;
    reg watch_sync;
    reg watch_last;

    initial begin
        watch_cdc_meta = 1'b0;
        watch_sync = 1'b0;
        watch_last = 1'b0;
    end

    always @(posedge clk_ref) begin
        watch_cdc_meta <= divider[3];
        watch_sync     <= watch_cdc_meta;
        watch_last     <= watch_sync;
    end

    wire toggled = watch_sync ^ watch_last;

    // Time the gap since the last edge
    reg [GAP_BITS-1:0] gap;
    reg [STABLE_BITS-1:0] running;
    reg lost_last;

    initial begin
        gap = {GAP_BITS{1'b0}};
        running = {STABLE_BITS{1'b0}};
        lost_last = 1'b1;
    end

    always @(posedge clk_ref) begin
        if (ref_rst || toggled)
            gap <= {GAP_BITS{1'b0}};
        else if (gap != LOSS_CYCLES[GAP_BITS-1:0])
            gap <= gap + 1'b1;
    end

    // Declare loss at the end of the gap, stability after a long clean run
    always @(posedge clk_ref) begin
        if (ref_rst) begin
            lost      <= 1'b1;
            lost_last <= 1'b1;
            stable    <= 1'b0;
            running   <= {STABLE_BITS{1'b0}};
        end else begin
            lost_last <= lost;
            if (toggled)
                lost <= 1'b0;
            else if (gap == LOSS_CYCLES[GAP_BITS-1:0])
                lost <= 1'b1;

            if (lost)
                running <= {STABLE_BITS{1'b0}};
            else if (running != STABLE_CYCLES[STABLE_BITS-1:0])
                running <= running + 1'b1;
            stable <= !lost && running == STABLE_CYCLES[STABLE_BITS-1:0];
        end
    end

    assign lost_event = lost && !lost_last;

endmodule

`default_nettype wire
