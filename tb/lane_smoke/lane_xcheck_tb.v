// Lane four-state check

`timescale 1ns / 1ps

module lane_xcheck_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         blk_valid = 1'b0;
    wire        blk_ready;
    reg  [16:0] blk_len = 17'd0;
    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [31:0] in_data = 32'd0;
    wire        tok_valid;
    reg         tok_ready = 1'b0;
    wire [1:0]  tok_kind;
    wire [7:0]  tok_lit;
    wire [8:0]  tok_len;
    wire [12:0] tok_dist;
    wire        busy;

    always #10 clk = ~clk;

    dfl_lane lane (
        .clk(clk), .rst_n(rst_n),
        .blk_valid(blk_valid), .blk_ready(blk_ready), .blk_len(blk_len),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .tok_valid(tok_valid), .tok_ready(tok_ready), .tok_kind(tok_kind), .tok_lit(tok_lit),
        .tok_len(tok_len), .tok_dist(tok_dist), .busy(busy)
    );

    reg [7:0]  data [0:262143];
    reg [31:0] expected [0:262143];
    integer    bytes, block, tokens;
    integer    offset, length, beat, got, errors, unknown, cycle, lfsr;
    reg [31:0] token;
    reg [1023:0] data_file, token_file;

    // Check the control outputs for X or Z on every edge after reset
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n && ^{blk_ready, in_ready, tok_valid, busy} === 1'bx) begin
            if (unknown < 10)
                $display("lane-xcheck: unknown control output at cycle %0d", cycle);
            unknown = unknown + 1;
        end
    end

    // Take tokens with a pseudo-random ready and compare them
    always @(posedge clk) begin
        if (rst_n && tok_valid && tok_ready) begin
            token = {tok_kind, tok_kind == 2'd0 ? tok_lit : 8'd0,
                     tok_kind == 2'd1 ? tok_len : 9'd0, tok_kind == 2'd1 ? tok_dist : 13'd0};
            if (^token === 1'bx || token !== expected[got]) begin
                if (errors < 10)
                    $display("lane-xcheck: token %0d is %h, model %h", got, token, expected[got]);
                errors = errors + 1;
            end
            got = got + 1;
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        tok_ready <= lfsr[3] | lfsr[7];
    end

    initial begin
        cycle = 0;
        got = 0;
        errors = 0;
        unknown = 0;
        lfsr = 32'h1234_5678;
        if (!$value$plusargs("data=%s", data_file) || !$value$plusargs("tokens=%s", token_file) ||
            !$value$plusargs("bytes=%d", bytes) || !$value$plusargs("block=%d", block) ||
            !$value$plusargs("count=%d", tokens)) begin
            $display("lane-xcheck: FAIL missing plusargs");
            $finish;
        end
        $readmemh(data_file, data, 0, bytes - 1);
        $readmemh(token_file, expected, 0, tokens - 1);

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        // Send each block and its beats
        for (offset = 0; offset < bytes; offset = offset + block) begin
            length = (bytes - offset < block) ? bytes - offset : block;
            @(posedge clk);
            while (!blk_ready) @(posedge clk);
            blk_valid <= 1'b1;
            blk_len <= length;
            @(posedge clk);
            blk_valid <= 1'b0;
            for (beat = 0; beat < length; beat = beat + 4) begin
                in_valid <= 1'b1;
                in_data <= {beat + 3 < length ? data[offset + beat + 3] : 8'd0,
                            beat + 2 < length ? data[offset + beat + 2] : 8'd0,
                            beat + 1 < length ? data[offset + beat + 1] : 8'd0,
                            data[offset + beat]};
                @(posedge clk);
                while (!in_ready) @(posedge clk);
            end
            in_valid <= 1'b0;
            while (busy) @(posedge clk);
            $display("lane-xcheck: block at %0d done, %0d tokens, cycle %0d", offset, got, cycle);
        end

        repeat (20) @(posedge clk);
        if (got != tokens) begin
            $display("lane-xcheck: %0d tokens, model has %0d", got, tokens);
            errors = errors + 1;
        end
        if (errors == 0 && unknown == 0)
            $display("lane-xcheck: PASS %0d tokens, no unknown control output", got);
        else
            $display("lane-xcheck: FAIL %0d token errors, %0d unknown control cycles", errors, unknown);
        $finish;
    end

endmodule
