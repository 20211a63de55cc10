// Domain reset synchronizer

`default_nettype none

module dfl_reset_sync #(
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              hold,
    input  wire              stopped,
    output wire              park,
    output wire [COPIES-1:0] rst_n
);

    reg hold_cdc_meta;
    reg hold_sync;
    reg park_q;

    initial begin
        hold_cdc_meta = 1'b1;
        hold_sync = 1'b1;
        park_q = 1'b1;
    end

    // Follow hold on the domain clock, parking the pins one cycle ahead.
    // stopped sets every stage at once because this clock no longer runs.
    // hold covers stopped and outlasts it, so the release is always
    // synchronous whatever the recovery time of the set.
    always @(posedge clk or posedge stopped) begin
        if (stopped) begin
            hold_cdc_meta <= 1'b1;
            hold_sync     <= 1'b1;
            park_q        <= 1'b1;
        end else begin
            hold_cdc_meta <= hold;
            hold_sync     <= hold_cdc_meta;
            park_q        <= hold_sync;
        end
    end

    // Drive the pin side from a copy of park_q of its own, so that the placer
    // can put it near the pin logic
    reg park_out;

    initial park_out = 1'b1;

    (* keep *)
    always @(posedge clk or posedge stopped)
        if (stopped)
            park_out <= 1'b1;
        else
            park_out <= hold_sync;

    assign park = park_out;

    // Give each unit its own reset flop, so that the placer can put it near
    // the unit. keep stops synthesis from merging the identical copies.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            reg reset_q;

            initial reset_q = 1'b1;

            (* keep *)
            always @(posedge clk or posedge stopped)
                if (stopped)
                    reset_q <= 1'b1;
                else
                    reset_q <= park_q;

            assign rst_n[copy] = ~reset_q;
        end
    endgenerate

endmodule

`default_nettype wire
