// Spool arbiter wait bound testbench

`timescale 1ns / 1ps

module tb_arbiter;

    localparam PORTS      = 7;
    localparam DEPTH      = 16;
    localparam COUNT_BITS = $clog2(DEPTH) + 1;
    localparam BURST      = 8;
    localparam WAIT_LIMIT = 55;
    localparam CYCLES     = 400000;

    // The arbiter sees a request at once and the beat counts one cycle late.
    // A port that is eligible in its view in cycle t can be popped in cycle
    // t + 2 at the earliest, through the registered eligibility and grant.
    // Grants of other ports before that were decided without the port and
    // are not counted.
    localparam VIEW_LAG = 2;

    // Ports that are ready only some of the time: a read user that takes
    // its beats slowly, and a write user that sends its beats in gaps
    localparam SLOW_READER = 5;
    localparam GAPPED_WRITER = 6;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4 clk = ~clk;

    // Arbiter
    reg  [PORTS-1:0]            head_valid = {PORTS{1'b0}};
    wire [PORTS-1:0]            head_write = 7'b101_0101;
    wire [PORTS*21-1:0]         head_addr = {PORTS{21'd0}};
    wire [PORTS-1:0]            head_pop;
    reg  [COUNT_BITS-1:0]       beats [0:PORTS-1];
    reg  [COUNT_BITS-1:0]       held [0:PORTS-1];
    reg  [PORTS*COUNT_BITS-1:0] beats_held;
    reg  [PORTS*COUNT_BITS-1:0] read_held;

    wire                        req_valid;
    wire                        req_ready;
    wire                        req_write;
    wire [20:0]                 req_addr;
    wire [2:0]                  req_port;
    reg                         wd_pop = 1'b0;
    reg  [2:0]                  wd_port = 3'd0;
    reg                         rd_push = 1'b0;
    reg  [2:0]                  rd_port = 3'd0;
    reg                         ack_valid = 1'b0;
    reg  [2:0]                  ack_port = 3'd0;
    wire [PORTS-1:0]            beat_pop;
    wire                        beat_drop;
    wire [PORTS-1:0]            read_push;
    wire [PORTS-1:0]            ack;
    wire [PORTS-1:0]            granted;
    wire [PORTS-1:0]            lost;

    integer p;

    always @(*)
        for (p = 0; p < PORTS; p = p + 1) begin
            beats_held[p*COUNT_BITS +: COUNT_BITS] = beats[p];
            read_held[p*COUNT_BITS +: COUNT_BITS] = held[p];
        end

    dfl_spool_arbiter #(.PORTS(PORTS), .DEPTH(DEPTH)) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .port_live  ({PORTS{1'b1}}),
        .head_valid (head_valid),
        .head_write (head_write),
        .head_addr  (head_addr),
        .head_pop   (head_pop),
        .beats_held (beats_held),
        .read_held  (read_held),
        .req_valid  (req_valid),
        .req_ready  (req_ready),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_port   (req_port),
        .wd_pop     (wd_pop),
        .wd_port    (wd_port),
        .rd_push    (rd_push),
        .rd_port    (rd_port),
        .ack_valid  (ack_valid),
        .ack_port   (ack_port),
        .beat_pop   (beat_pop),
        .beat_drop  (beat_drop),
        .read_push  (read_push),
        .ack        (ack),
        .granted    (granted),
        .lost       (lost)
    );

    integer seed = 1;
    integer cycle = 0;
    integer errors = 0;

    function integer draw(input integer range);
        draw = $unsigned($random(seed)) % range;
    endfunction

    // Controller: one burst at a time, with a refresh now and then
    reg     busy = 1'b0;
    integer phase = 0;
    integer lead = 0;
    reg     burst_write = 1'b0;
    reg [2:0] burst_port = 3'd0;

    assign req_ready = !busy;

    always @(posedge clk) begin
        wd_pop <= 1'b0;
        rd_push <= 1'b0;
        ack_valid <= 1'b0;
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (req_valid && req_ready) begin
            busy <= 1'b1;
            burst_write <= req_write;
            burst_port <= req_port;
            phase = 0;
            lead = 2 + (draw(20) == 0 ? 10 + draw(12) : draw(3));
        end else if (busy) begin
            phase = phase + 1;
            if (phase > lead && phase <= lead + BURST) begin
                if (burst_write) begin
                    wd_pop <= 1'b1;
                    wd_port <= burst_port;
                end else begin
                    rd_push <= 1'b1;
                    rd_port <= burst_port;
                end
            end
            if (phase == lead + BURST + 1) begin
                if (burst_write) begin
                    ack_valid <= 1'b1;
                    ack_port <= burst_port;
                end
                busy <= 1'b0;
            end
        end
    end

    // Port users. Ports 0 to 4 always want a burst and keep their crossing
    // full or empty, so the two slow ports get in only by their guard turn.
    // A slow port asks for its next burst at least three cycles after the
    // last one has moved all its beats, when the arbiter's counts have
    // caught up, so its eligibility depends on its own beats alone. The
    // random pause spreads the requests over the guard rotation.
    integer moved [0:PORTS-1];
    reg     outstanding [0:PORTS-1];
    integer hold_off [0:PORTS-1];
    integer reader_wait = 0;
    integer writer_wait = 0;
    integer writer_sent = BURST;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (p = 0; p < PORTS; p = p + 1) begin
                beats[p] <= 0;
                held[p] <= 0;
                moved[p] = 0;
                outstanding[p] = 1'b0;
                hold_off[p] = 3;
            end
            head_valid <= {PORTS{1'b0}};
        end else begin
            for (p = 0; p < PORTS; p = p + 1) begin
                // Fast users
                if (p < SLOW_READER) begin
                    head_valid[p] <= 1'b1;
                    if (head_write[p])
                        beats[p] <= beats[p] - beat_pop[p] + (beats[p] - beat_pop[p] < DEPTH);
                    else
                        held[p] <= held[p] + read_push[p] - (held[p] != 0);
                end

                // Slow users: one burst at a time
                if (p >= SLOW_READER) begin
                    if (beat_pop[p] || read_push[p]) begin
                        moved[p] = moved[p] + 1;
                        if (moved[p] % BURST == 0) begin
                            outstanding[p] = 1'b0;
                            hold_off[p] = 3 + draw(800);
                        end
                    end
                    if (head_pop[p]) begin
                        outstanding[p] = 1'b1;
                        head_valid[p] <= 1'b0;
                    end else if (!outstanding[p] && !head_valid[p]) begin
                        if (hold_off[p] > 0) begin
                            hold_off[p] = hold_off[p] - 1;
                        end else begin
                            head_valid[p] <= 1'b1;
                            if (p == GAPPED_WRITER) begin
                                writer_sent = 0;
                                writer_wait = draw(64);
                            end
                        end
                    end
                end
            end

            // Slow reader: one beat every 1 to 12 cycles
            if (reader_wait > 0) begin
                reader_wait = reader_wait - 1;
                held[SLOW_READER] <= held[SLOW_READER] + read_push[SLOW_READER];
            end else if (held[SLOW_READER] != 0) begin
                reader_wait = draw(12);
                held[SLOW_READER] <= held[SLOW_READER] + read_push[SLOW_READER] - 1'b1;
            end else begin
                held[SLOW_READER] <= held[SLOW_READER] + read_push[SLOW_READER];
            end

            // Gapped writer: eight beats after the request, 0 to 40 cycles apart
            if (writer_sent < BURST && writer_wait == 0) begin
                writer_wait = draw(41);
                writer_sent = writer_sent + 1;
                beats[GAPPED_WRITER] <= beats[GAPPED_WRITER] - beat_pop[GAPPED_WRITER] + 1'b1;
            end else begin
                if (writer_wait > 0)
                    writer_wait = writer_wait - 1;
                beats[GAPPED_WRITER] <= beats[GAPPED_WRITER] - beat_pop[GAPPED_WRITER];
            end
        end
    end

    // Wait of each slow port, in grants to other ports from its eligibility
    // Eligible means a request at the head and the whole burst possible: all
    // eight beats in a write crossing, room for eight in a read crossing,
    // with the counts as the arbiter sees them.
    integer eligible_since [0:PORTS-1];
    integer waited [0:PORTS-1];
    integer longest [0:PORTS-1];
    integer served [0:PORTS-1];
    integer near_limit [0:PORTS-1];
    reg     eligible [0:PORTS-1];
    reg [COUNT_BITS-1:0] beats_late [0:PORTS-1];
    reg [COUNT_BITS-1:0] held_late [0:PORTS-1];
    integer q;

    initial
        for (q = 0; q < PORTS; q = q + 1) begin
            eligible_since[q] = -1;
            waited[q] = 0;
            longest[q] = 0;
            served[q] = 0;
            near_limit[q] = 0;
        end

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n) begin
            for (q = SLOW_READER; q < PORTS; q = q + 1) begin
                eligible[q] = head_valid[q] && (head_write[q] ? beats_late[q] >= BURST : held_late[q] <= DEPTH - BURST);
                beats_late[q] = beats[q];
                held_late[q] = held[q];

                if (head_pop[q]) begin
                    if (eligible_since[q] < 0 || cycle < eligible_since[q] + VIEW_LAG) begin
                        errors = errors + 1;
                        $display("tb_arbiter: FAIL port %0d granted in cycle %0d, eligible since %0d", q, cycle,
                                 eligible_since[q]);
                    end
                    served[q] = served[q] + 1;
                    if (waited[q] > longest[q])
                        longest[q] = waited[q];
                    if (waited[q] >= WAIT_LIMIT - 4)
                        near_limit[q] = near_limit[q] + 1;
                    eligible_since[q] = -1;
                    waited[q] = 0;
                end else begin
                    if (eligible_since[q] >= 0 && head_pop != 0 && cycle >= eligible_since[q] + VIEW_LAG)
                        waited[q] = waited[q] + 1;
                    if (waited[q] > WAIT_LIMIT && waited[q] - 1 == WAIT_LIMIT) begin
                        errors = errors + 1;
                        $display("tb_arbiter: FAIL port %0d waited for %0d grants to other ports since cycle %0d",
                                 q, waited[q], eligible_since[q]);
                    end
                    if (eligible[q] && eligible_since[q] < 0)
                        eligible_since[q] = cycle;
                    if (!eligible[q] && eligible_since[q] >= 0) begin
                        errors = errors + 1;
                        $display("tb_arbiter: FAIL port %0d lost its eligibility in cycle %0d without a grant", q,
                                 cycle);
                        eligible_since[q] = -1;
                        waited[q] = 0;
                    end
                end
            end
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("tb_arbiter: seed %0d, %0d cycles, bound %0d grants to other ports", seed, CYCLES, WAIT_LIMIT);
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (CYCLES / 4) @(posedge clk);
        for (q = SLOW_READER; q < PORTS; q = q + 1)
            $display("tb_arbiter: port %0d, %0d bursts after %0d cycles, longest wait %0d grants", q, served[q],
                     cycle, longest[q]);
        repeat (CYCLES - CYCLES / 4) @(posedge clk);

        // Judge the run
        for (q = SLOW_READER; q < PORTS; q = q + 1) begin
            $display("tb_arbiter: port %0d, %0d bursts, longest wait %0d grants, %0d waits of %0d or more",
                     q, served[q], longest[q], near_limit[q], WAIT_LIMIT - 4);
            if (served[q] < 200) begin
                errors = errors + 1;
                $display("tb_arbiter: FAIL port %0d had only %0d bursts", q, served[q]);
            end
            if (near_limit[q] == 0) begin
                errors = errors + 1;
                $display("tb_arbiter: FAIL port %0d never waited %0d grants, so the bound was not approached", q,
                         WAIT_LIMIT - 4);
            end
        end
        if (errors == 0)
            $display("tb_arbiter: PASS");
        else
            $display("tb_arbiter: FAIL with %0d errors", errors);
        $finish;
    end

endmodule
