// Two-flop synchronizer

`default_nettype none

module dfl_cdc_sync #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_cdc_meta;
    reg [WIDTH-1:0] sync_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_cdc_meta <= RESET_VALUE;
            sync_q        <= RESET_VALUE;
        end else begin
            sync_cdc_meta <= d;
            sync_q        <= sync_cdc_meta;
        end
    end

    assign q = sync_q;

endmodule

`default_nettype wire
