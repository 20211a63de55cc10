// Lane trace events
module dfl_trace_lane #(
    parameter EVENT_GAP = 40
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         block_start,
    input  wire [16:0]  block_length,
    input  wire         input_wait,
    input  wire         token_wait,
    input  wire         port_stall,
    input  wire         block_end,
    input  wire         encoded,
    input  wire [16:0]  encoded_bytes,

    output reg          ev_valid,
    output reg  [3:0]   ev_code,
    output reg  [15:0]  ev_data,
    output reg  [2:0]   lost
);

    localparam KINDS = 5;

    integer search, count_kind, load_kind;

    // Count the cycles of each condition over the block
    // Every count saturates at 65,535 and restarts with the next block.
    reg  [15:0] stall_cycles;
    reg  [15:0] wait_cycles;
    reg  [15:0] token_cycles;

    function [15:0] step;
        input [15:0] count;
        input        condition;
        begin
            step = count + {15'd0, condition && count != 16'hFFFF};
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n || block_start) begin
            stall_cycles <= 16'd0;
            wait_cycles  <= 16'd0;
            token_cycles <= 16'd0;
        end else begin
            stall_cycles <= step(stall_cycles, port_stall);
            wait_cycles  <= step(wait_cycles, input_wait);
            token_cycles <= step(token_cycles, token_wait);
        end
    end

    // Hold one event of each kind and send the lowest held kind first
    // Kind k leaves with code k + 1. Events leave at most one per EVENT_GAP
    // cycles, so the trace front end always has this source's holding
    // register free again. Each kind comes at most once per block, so the
    // fixed order starves none. An event that replaces one still held is
    // lost and counted.
    wire [KINDS-1:0]    new_kind = {encoded, block_end, block_end, block_end, block_start};
    wire [16*KINDS-1:0] new_data = {encoded_bytes[15:0], token_cycles, wait_cycles, stall_cycles,
                                    block_length[15:0]};

    reg  [15:0]      held_data [0:KINDS-1];
    reg  [KINDS-1:0] held_valid;
    reg  [7:0]       gap;
    reg  [2:0]       pick;
    reg  [KINDS-1:0] sent;
    wire             send = gap == 8'd0 && held_valid != {KINDS{1'b0}};

    always @(*) begin
        pick = 3'd0;
        for (search = KINDS - 1; search >= 0; search = search - 1)
            if (held_valid[search])
                pick = search[2:0];
        sent = send ? {{(KINDS-1){1'b0}}, 1'b1} << pick : {KINDS{1'b0}};
    end

    // Count the held events that a new one replaces
    always @(*) begin
        lost = 3'd0;
        for (count_kind = 0; count_kind < KINDS; count_kind = count_kind + 1)
            lost = lost + {2'd0, new_kind[count_kind] & held_valid[count_kind] & ~sent[count_kind]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= {KINDS{1'b0}};
            gap        <= 8'd0;
            ev_valid   <= 1'b0;
            ev_code    <= 4'd0;
            ev_data    <= 16'd0;
        end else begin
            ev_valid <= send;
            if (gap != 8'd0)
                gap <= gap - 8'd1;

            if (send) begin
                ev_code          <= {1'b0, pick} + 4'd1;
                ev_data          <= held_data[pick];
                held_valid[pick] <= 1'b0;
                gap              <= EVENT_GAP - 1;
            end

            for (load_kind = 0; load_kind < KINDS; load_kind = load_kind + 1)
                if (new_kind[load_kind]) begin
                    held_valid[load_kind] <= 1'b1;
                    held_data[load_kind]  <= new_data[16*load_kind +: 16];
                end
        end
    end

endmodule
