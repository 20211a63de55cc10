// Spool port arbiter

`default_nettype none

module dfl_spool_arbiter #(
    parameter PORTS = 7,
    parameter DEPTH = 16,
    parameter BATCH = 4
) (
    input  wire                                 clk,
    input  wire                                 rst_n,

    // Port heads, counts as seen on the mem side
    input  wire [PORTS-1:0]                     port_live,
    input  wire [PORTS-1:0]                     head_valid,
    input  wire [PORTS-1:0]                     head_write,
    input  wire [PORTS*21-1:0]                  head_addr,
    output wire [PORTS-1:0]                     head_pop,
    input  wire [PORTS*($clog2(DEPTH)+1)-1:0]   beats_held,
    input  wire [PORTS*($clog2(DEPTH)+1)-1:0]   read_held,

    // Offer to the controller
    output reg                                  req_valid,
    input  wire                                 req_ready,
    output reg                                  req_write,
    output reg  [20:0]                          req_addr,
    output reg  [2:0]                           req_port,
    input  wire                                 wd_pop,
    input  wire [2:0]                           wd_port,
    input  wire                                 rd_push,
    input  wire [2:0]                           rd_port,
    input  wire                                 ack_valid,
    input  wire [2:0]                           ack_port,

    // Gated strobes to the ports
    output wire [PORTS-1:0]                     beat_pop,
    output wire                                 beat_drop,
    output wire [PORTS-1:0]                     read_push,
    output wire [PORTS-1:0]                     ack,

    // Statistics
    output wire [PORTS-1:0]                     granted,
    output reg  [PORTS-1:0]                     lost
);

    localparam COUNT_BITS = $clog2(DEPTH) + 1;
    localparam [COUNT_BITS-1:0] BURST = 8;
    localparam [COUNT_BITS-1:0] ROOM  = DEPTH - 8;
    localparam [PORTS-1:0]      ONE   = 1;

    integer p;
    integer q;

    reg [COUNT_BITS-1:0] claimed  [0:PORTS-1];
    reg [COUNT_BITS-1:0] reserved [0:PORTS-1];
    reg [2:0]            writes_open [0:PORTS-1];
    reg [PORTS-1:0]      flush;

    // Register which ports could start a burst. A count that is one or two
    // cycles old only understates the room of a port, except for the port
    // last granted, which is why grants are three cycles apart.
    reg [PORTS-1:0]    eligible;
    reg [PORTS-1:0]    eligible_q;
    reg [COUNT_BITS:0] needed;
    reg [COUNT_BITS:0] held;

    // Take the port counts through a register. They then lag by as much as
    // the pop and push strobes below, so the two stay consistent. The port
    // state is registered too, and a burst of a port that went down in the
    // meantime is masked as below.
    reg [PORTS*COUNT_BITS-1:0] beats_seen;
    reg [PORTS*COUNT_BITS-1:0] read_seen;
    reg [PORTS-1:0]            port_up;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beats_seen <= {(PORTS*COUNT_BITS){1'b0}};
            read_seen  <= {(PORTS*COUNT_BITS){1'b0}};
            port_up    <= {PORTS{1'b0}};
        end else begin
            beats_seen <= beats_held;
            read_seen  <= read_held;
            port_up    <= port_live;
        end
    end

    // Compare one bit wider, since a late count can briefly exceed the fill
    always @(*) begin
        for (q = 0; q < PORTS; q = q + 1) begin
            needed = {1'b0, claimed[q]} + {1'b0, BURST};
            held   = {1'b0, read_seen[q*COUNT_BITS +: COUNT_BITS]} + {1'b0, reserved[q]};
            eligible[q] = port_up[q] && !flush[q] && head_valid[q] &&
                          (head_write[q] ? {1'b0, beats_seen[q*COUNT_BITS +: COUNT_BITS]} >= needed
                                         : held <= {1'b0, ROOM});
        end
    end

    // Choose the next port. Line-rate ports and the trace writer (0 to 2)
    // go first in fixed order, the two lane ports (3, 4) alternate, and
    // offload and register access (5, 6) go last. A port keeps the grant for
    // up to BATCH bursts in one direction, and every eighth grant goes to a
    // rotating port if it can start, so no port waits forever.
    reg  [PORTS-1:0] choice;
    reg  [PORTS-1:0] choice_q;
    reg  [PORTS-1:0] last;
    reg              last_write;
    reg  [1:0]       batch_left;
    reg  [2:0]       guard_count;
    reg  [PORTS-1:0] guard_port;
    reg              lane_turn;
    reg  [1:0]       cooldown;

    wire sticky = batch_left != 2'd0 && (eligible_q & last) != 0 &&
                  ((head_write & last) != 0) == last_write;

    always @(*) begin
        if (guard_count == 3'd7 && (eligible_q & guard_port) != 0)
            choice = guard_port;
        else if (sticky)
            choice = last;
        else if (eligible_q[0])
            choice = 7'b0000001;
        else if (eligible_q[1])
            choice = 7'b0000010;
        else if (eligible_q[2])
            choice = 7'b0000100;
        else if (eligible_q[3] && (!eligible_q[4] || !lane_turn))
            choice = 7'b0001000;
        else if (eligible_q[4])
            choice = 7'b0010000;
        else if (eligible_q[5])
            choice = 7'b0100000;
        else
            choice = {eligible_q[6], 6'd0};
    end

    // Grant into the offer register once the controller has taken the last
    // one. The choice is two cycles old, so its port may have been reset
    // since; such a burst still runs, with its beats masked (beat_drop).
    reg  grant;

    assign head_pop = grant ? choice_q : {PORTS{1'b0}};
    assign granted  = head_pop;

    reg [2:0]  chosen_port;
    reg        chosen_write;
    reg [20:0] chosen_addr;

    always @(*) begin
        chosen_port  = 3'd0;
        chosen_write = 1'b0;
        chosen_addr  = 21'd0;
        for (q = 0; q < PORTS; q = q + 1) begin
            chosen_port  = chosen_port | (q[2:0] & {3{choice_q[q]}});
            chosen_write = chosen_write | (head_write[q] & choice_q[q]);
            chosen_addr  = chosen_addr | (head_addr[q*21 +: 21] & {21{choice_q[q]}});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eligible_q  <= {PORTS{1'b0}};
            choice_q    <= {PORTS{1'b0}};
            grant       <= 1'b0;
            last        <= {PORTS{1'b0}};
            last_write  <= 1'b0;
            batch_left  <= 2'd0;
            guard_count <= 3'd0;
            guard_port  <= ONE;
            lane_turn   <= 1'b0;
            cooldown    <= 2'd0;
            req_valid   <= 1'b0;
            req_write   <= 1'b0;
            req_addr    <= 21'd0;
            req_port    <= 3'd0;
        end else begin
            eligible_q <= eligible;
            choice_q   <= choice;

            // Decide the grant of the next cycle from the empty offer
            // register and the spacing alone. Waiting for the cycle after
            // the controller's take keeps its ready flag out of this path.
            // The choice is not empty exactly when some port is eligible.
            grant <= !grant && cooldown <= 2'd1 && !req_valid && eligible_q != 0;
            if (cooldown != 2'd0)
                cooldown <= cooldown - 1'b1;
            if (req_valid && req_ready)
                req_valid <= 1'b0;
            if (grant) begin
                req_valid   <= 1'b1;
                req_write   <= chosen_write;
                req_addr    <= chosen_addr;
                req_port    <= chosen_port;
                cooldown    <= 2'd2;
                batch_left  <= (choice_q == last && batch_left != 2'd0) ? batch_left - 1'b1 : BATCH[1:0] - 2'd1;
                last        <= choice_q;
                last_write  <= chosen_write;
                guard_count <= guard_count + 1'b1;
                if (guard_count == 3'd7)
                    guard_port <= {guard_port[PORTS-2:0], guard_port[PORTS-1]};
                if (choice_q[3])
                    lane_turn <= 1'b1;
                if (choice_q[4])
                    lane_turn <= 1'b0;
            end
        end
    end

`ifndef SYNTHESIS
    // Stop if a port loses its eligibility without a grant or a reset, or
    // waits for more than 55 grants to other ports once eligible
    localparam [6:0] WAIT_LIMIT = 7'd55;

    reg [PORTS-1:0] eligible_seen;
    reg [PORTS-1:0] eligible_at_choice;
    reg [PORTS-1:0] popped_recently [0:2];
    reg [6:0]       waited [0:PORTS-1];
    integer         w;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eligible_seen         <= {PORTS{1'b0}};
            eligible_at_choice    <= {PORTS{1'b0}};
            popped_recently[0]    <= {PORTS{1'b0}};
            popped_recently[1]    <= {PORTS{1'b0}};
            popped_recently[2]    <= {PORTS{1'b0}};
            for (w = 0; w < PORTS; w = w + 1)
                waited[w] <= 7'd0;
        end else begin
            eligible_seen      <= eligible;
            eligible_at_choice <= eligible_q;
            popped_recently[0] <= head_pop;
            popped_recently[1] <= popped_recently[0];
            popped_recently[2] <= popped_recently[1];
            for (w = 0; w < PORTS; w = w + 1) begin
                if (eligible_seen[w] && !eligible[w] && port_live[w] && port_up[w] && !flush[w] && !head_pop[w] &&
                    !popped_recently[0][w] && !popped_recently[1][w] && !popped_recently[2][w]) begin
                    $display("dfl_spool_arbiter: port %0d lost its eligibility without a grant at %0t", w, $realtime);
                    $stop;
                end
                if (head_pop[w] || !eligible_at_choice[w] || !port_up[w] || flush[w])
                    waited[w] <= 7'd0;
                else if (head_pop != 0)
                    waited[w] <= waited[w] + 7'd1;
                if (waited[w] > WAIT_LIMIT) begin
                    $display("dfl_spool_arbiter: port %0d waited for %0d grants to other ports at %0t",
                             w, waited[w], $realtime);
                    $stop;
                end
            end
        end
    end
`endif

    // Decode the controller strobes and drop those to a flushing port
    wire [PORTS-1:0] pop_hit  = wd_pop    ? ONE << wd_port  : {PORTS{1'b0}};
    wire [PORTS-1:0] push_hit = rd_push   ? ONE << rd_port  : {PORTS{1'b0}};
    wire [PORTS-1:0] ack_hit  = ack_valid ? ONE << ack_port : {PORTS{1'b0}};

    // Read beats are pushed one cycle late, through a register, and the
    // read data is delayed with them in the spool
    reg [PORTS-1:0] read_push_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_push_q <= {PORTS{1'b0}};
        else
            read_push_q <= push_hit & ~flush;
    end

    assign beat_pop  = pop_hit  & ~flush;
    assign beat_drop = (pop_hit & (flush | ~port_up)) != 0;
    assign read_push = read_push_q;
    assign ack       = ack_hit  & ~flush;

    // Account beats and writes in flight per port, one cycle late. The late
    // count only understates the room of a port. A port whose user side has
    // been reset stays flushed until its last burst has drained, so that
    // nothing of an old request reaches the restarted user.
    reg [PORTS-1:0] pop_seen;
    reg [PORTS-1:0] push_late;
    reg [PORTS-1:0] push_seen;
    reg [PORTS-1:0] ack_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_seen  <= {PORTS{1'b0}};
            push_late <= {PORTS{1'b0}};
            push_seen <= {PORTS{1'b0}};
            ack_seen  <= {PORTS{1'b0}};
        end else begin
            pop_seen  <= pop_hit;
            push_late <= push_hit;
            push_seen <= push_late;
            ack_seen  <= ack_hit;
        end
    end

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
                    claimed[p] <= claimed[p] + BURST - {{(COUNT_BITS-1){1'b0}}, pop_seen[p]};
                else if (pop_seen[p])
                    claimed[p] <= claimed[p] - 1'b1;

                if (head_pop[p] && !head_write[p])
                    reserved[p] <= reserved[p] + BURST - {{(COUNT_BITS-1){1'b0}}, push_seen[p]};
                else if (push_seen[p])
                    reserved[p] <= reserved[p] - 1'b1;

                if (head_pop[p] && head_write[p] && !ack_seen[p])
                    writes_open[p] <= writes_open[p] + 1'b1;
                else if (!(head_pop[p] && head_write[p]) && ack_seen[p])
                    writes_open[p] <= writes_open[p] - 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
