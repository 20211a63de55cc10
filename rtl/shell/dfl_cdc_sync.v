// Two-flop synchronizer

`default_nettype none

module dfl_cdc_sync #(
    parameter WIDTH = 1,
    parameter STAGES = 2,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_cdc_meta;
    reg [WIDTH-1:0] sync_stage [1:STAGES-1];
    integer         i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_cdc_meta <= RESET_VALUE;
            for (i = 1; i < STAGES; i = i + 1)
                sync_stage[i] <= RESET_VALUE;
        end else begin
            sync_cdc_meta <= d;
            sync_stage[1] <= sync_cdc_meta;
            for (i = 2; i < STAGES; i = i + 1)
                sync_stage[i] <= sync_stage[i-1];
        end
    end

    assign q = sync_stage[STAGES-1];

endmodule

`default_nettype wire
