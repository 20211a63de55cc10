// Spool port arbiter

`default_nettype none

module dfl_spool_arbiter #(
    parameter PORTS = 7,
    parameter DEPTH = 16,
    parameter BATCH = 4
) (
    input  wire                        clk,
    input  wire                        rst_n,

    // Port heads, counts as seen on the mem side
    input  wire [PORTS-1:0]            port_up,
    input  wire [PORTS-1:0]            head_valid,
    input  wire [PORTS-1:0]            head_write,
    input  wire [PORTS*21-1:0]         head_addr,
    output wire [PORTS-1:0]            head_pop,
    input  wire [PORTS*($clog2(DEPTH)+1)-1:0] beats_held,
    input  wire [PORTS*($clog2(DEPTH)+1)-1:0] read_held,

    // Controller side
    output wire                        req_valid,
    input  wire                        req_ready,
    output wire                        req_write,
    output wire [20:0]                 req_addr,
    output wire [2:0]                  req_port,
    input  wire                        wd_pop,
    input  wire [2:0]                  wd_port,
    input  wire                        rd_push,
    input  wire [2:0]                  rd_port,
    input  wire                        ack_valid,
    input  wire [2:0]                  ack_port,

    // Gated strobes to the ports
    output wire [PORTS-1:0]            beat_pop,
    output wire [PORTS-1:0]            read_push,
    output wire [PORTS-1:0]            ack,

    // Statistics
    output wire [PORTS-1:0]            granted,
    output reg  [PORTS-1:0]            lost
);

    localparam COUNT_BITS = $clog2(DEPTH) + 1;
    localparam [PORTS-1:0] LINE_PORTS = 7'b0000111;
    localparam [PORTS-1:0] LANE_PORTS = 7'b0011000;
    localparam [PORTS-1:0] SLOW_PORTS = 7'b1100000;
    localparam [COUNT_BITS-1:0] BURST = 8;
    localparam [COUNT_BITS-1:0] ROOM  = DEPTH - 8;
    localparam [PORTS-1:0] ONE = 1;

    integer p;
    integer q;

    reg [COUNT_BITS-1:0] claimed  [0:PORTS-1];
    reg [COUNT_BITS-1:0] reserved [0:PORTS-1];
    reg [2:0]            writes_open [0:PORTS-1];
    reg [PORTS-1:0]      flush;
    reg [2:0]            last;
    reg                  last_write;
    reg [1:0]            batch_left;
    reg [2:0]            guard_count;
    reg [2:0]            guard_last;

    // Find which ports can start a burst now
    reg [PORTS-1:0] eligible;
    reg [COUNT_BITS-1:0] beats;
    reg [COUNT_BITS-1:0] held;

    always @(*) begin
        for (q = 0; q < PORTS; q = q + 1) begin
            beats = beats_held[q*COUNT_BITS +: COUNT_BITS] - claimed[q];
            held  = read_held[q*COUNT_BITS +: COUNT_BITS] + reserved[q];
            eligible[q] = port_up[q] && !flush[q] && head_valid[q] &&
                          (head_write[q] ? beats >= BURST : held <= ROOM);
        end
    end

    // Pick the first port of a mask after a given one
    function [2:0] first_after;
        input [PORTS-1:0] mask;
        input [2:0]       after;
        integer k;
        reg [3:0] index;
        reg       found;
        begin
            first_after = 3'd0;
            found = 1'b0;
            for (k = 1; k <= PORTS; k = k + 1) begin
                index = {1'b0, after} + k[3:0];
                if (index >= PORTS)
                    index = index - PORTS;
                if (!found && mask[index[2:0]]) begin
                    first_after = index[2:0];
                    found = 1'b1;
                end
            end
        end
    endfunction

    // Serve line-rate ports first, lanes next, offload and registers last.
    // Every eighth grant goes round robin over all ports, and a port keeps
    // the grant for up to BATCH bursts in one direction.
    wire       guard_turn = &guard_count;
    wire       sticky     = batch_left != 2'd0 && eligible[last] && head_write[last] == last_write;
    reg  [2:0] choice;

    always @(*) begin
        if (guard_turn)
            choice = first_after(eligible, guard_last);
        else if (sticky)
            choice = last;
        else if ((eligible & LINE_PORTS) != 0)
            choice = first_after(eligible & LINE_PORTS, last);
        else if ((eligible & LANE_PORTS) != 0)
            choice = first_after(eligible & LANE_PORTS, last);
        else
            choice = first_after(eligible & SLOW_PORTS, last);
    end

    wire grant = req_ready && eligible != 0;

    assign req_valid = eligible != 0;
    assign req_write = head_write[choice];
    assign req_addr  = head_addr[choice*21 +: 21];
    assign req_port  = choice;
    assign head_pop  = grant ? ONE << choice : {PORTS{1'b0}};
    assign granted   = head_pop;

    // Decode the controller strobes and drop those to a flushing port
    wire [PORTS-1:0] pop_hit  = wd_pop    ? ONE << wd_port  : {PORTS{1'b0}};
    wire [PORTS-1:0] push_hit = rd_push   ? ONE << rd_port  : {PORTS{1'b0}};
    wire [PORTS-1:0] ack_hit  = ack_valid ? ONE << ack_port : {PORTS{1'b0}};

    assign beat_pop  = pop_hit  & ~flush;
    assign read_push = push_hit & ~flush;
    assign ack       = ack_hit  & ~flush;

    // Remember the grant order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last        <= 3'd0;
            last_write  <= 1'b0;
            batch_left  <= 2'd0;
            guard_count <= 3'd0;
            guard_last  <= 3'd0;
        end else if (grant) begin
            last        <= choice;
            last_write  <= head_write[choice];
            batch_left  <= (!guard_turn && sticky) ? batch_left - 1'b1 : BATCH[1:0] - 2'd1;
            guard_count <= guard_count + 1'b1;
            if (guard_turn)
                guard_last <= choice;
        end
    end

    // Account beats and writes in flight per port. A port whose user side
    // has been reset stays flushed until its last burst has drained, so that
    // nothing of an old request reaches the restarted user.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush <= {PORTS{1'b0}};
            lost  <= {PORTS{1'b0}};
            for (p = 0; p < PORTS; p = p + 1) begin
                claimed[p]     <= {COUNT_BITS{1'b0}};
                reserved[p]    <= {COUNT_BITS{1'b0}};
                writes_open[p] <= 3'd0;
            end
        end else begin
            for (p = 0; p < PORTS; p = p + 1) begin
                lost[p] <= 1'b0;
                if (!port_up[p] && !flush[p]) begin
                    flush[p] <= 1'b1;
                    lost[p]  <= reserved[p] != 0 || writes_open[p] != 3'd0;
                end else if (port_up[p] && flush[p] && reserved[p] == 0 && writes_open[p] == 3'd0) begin
                    flush[p] <= 1'b0;
                end

                if (head_pop[p] && head_write[p])
                    claimed[p] <= claimed[p] + BURST - {{(COUNT_BITS-1){1'b0}}, pop_hit[p]};
                else if (pop_hit[p])
                    claimed[p] <= claimed[p] - 1'b1;

                if (head_pop[p] && !head_write[p])
                    reserved[p] <= reserved[p] + BURST - {{(COUNT_BITS-1){1'b0}}, push_hit[p]};
                else if (push_hit[p])
                    reserved[p] <= reserved[p] - 1'b1;

                if (head_pop[p] && head_write[p] && !ack_hit[p])
                    writes_open[p] <= writes_open[p] + 1'b1;
                else if (!(head_pop[p] && head_write[p]) && ack_hit[p])
                    writes_open[p] <= writes_open[p] - 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
