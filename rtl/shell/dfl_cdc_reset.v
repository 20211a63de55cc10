// Reset synchronizer

`default_nettype none

module dfl_cdc_reset (
    input  wire clk,
    input  wire rst_n,
    output wire rst_sync_n
);

    reg reset_cdc_meta;
    reg reset_q;

    // Assert at once, release on the second edge of clk
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_cdc_meta <= 1'b0;
            reset_q        <= 1'b0;
        end else begin
            reset_cdc_meta <= 1'b1;
            reset_q        <= reset_cdc_meta;
        end
    end

    assign rst_sync_n = reset_q;

endmodule

`default_nettype wire
