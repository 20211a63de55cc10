// Round-robin pick of four requests
module dfl_sched_turn (
    input  wire [3:0] request,
    input  wire [1:0] turn,
    output wire       any,
    output wire [1:0] pick
);

    wire [7:0] doubled = {request, request} >> turn;
    wire [3:0] rotated = doubled[3:0];
    wire [1:0] offset  = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3;

    assign any  = request != 4'd0;
    assign pick = turn + offset;

endmodule
