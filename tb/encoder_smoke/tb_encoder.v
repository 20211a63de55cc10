// Encoder smoke testbench

module tb_encoder;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #10 clk = ~clk;

    reg         tok_valid = 1'b0;
    wire        tok_ready;
    reg  [1:0]  tok_kind = 2'd0;
    reg  [7:0]  tok_lit = 8'd0;
    reg  [8:0]  tok_len = 9'd0;
    reg  [12:0] tok_dist = 13'd0;

    wire        out_valid;
    reg         out_ready = 1'b0;
    wire [63:0] out_data;
    wire        out_last;
    wire [3:0]  out_bytes;
    wire [16:0] out_total;

    dfl_encoder dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .tok_valid (tok_valid),
        .tok_ready (tok_ready),
        .tok_kind  (tok_kind),
        .tok_lit   (tok_lit),
        .tok_len   (tok_len),
        .tok_dist  (tok_dist),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .out_last  (out_last),
        .out_bytes (out_bytes),
        .out_total (out_total)
    );

    integer token_file;
    integer word_file;
    integer seed;
    integer token_stall;
    integer out_stall;
    integer status;
    integer tokens_sent;
    integer words_seen;
    integer blocks_seen;
    integer errors;
    integer held_cycles;
    integer cycle;
    integer last_progress;
    integer value_a;
    integer value_b;
    reg [8*8-1:0] kind_text;
    reg [8*256-1:0] path;
    reg token_done;

    // Read the next token from the file
    task next_token;
        begin
            status = $fscanf(token_file, "%s", kind_text);
            if (status != 1) begin
                token_done = 1'b1;
            end else if (kind_text[7:0] == "L") begin
                status = $fscanf(token_file, "%h", value_a);
                tok_kind <= 2'd0;
                tok_lit  <= value_a[7:0];
            end else if (kind_text[7:0] == "M") begin
                status = $fscanf(token_file, "%d %d", value_a, value_b);
                tok_kind <= 2'd1;
                tok_len  <= value_a[8:0];
                tok_dist <= value_b[12:0];
            end else if (kind_text[7:0] == "E") begin
                tok_kind <= 2'd2;
            end else begin
                $display("tb_encoder: unparsed token line");
                errors = errors + 1;
                token_done = 1'b1;
            end
        end
    endtask

    initial begin
        errors = 0;
        held_cycles = 0;
        tokens_sent = 0;
        words_seen = 0;
        blocks_seen = 0;
        token_done = 1'b0;

        if (!$value$plusargs("tokens=%s", path)) begin
            $display("tb_encoder: no +tokens= given");
            $finish;
        end
        token_file = $fopen(path, "r");
        if (token_file == 0) begin
            $display("tb_encoder: cannot open %0s", path);
            $finish;
        end
        if (!$value$plusargs("words=%s", path)) begin
            $display("tb_encoder: no +words= given");
            $finish;
        end
        word_file = $fopen(path, "w");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("token_stall=%d", token_stall))
            token_stall = 0;
        if (!$value$plusargs("out_stall=%d", out_stall))
            out_stall = 0;

        $display("tb_encoder: seed %0d, token stall %0d %%, output stall %0d %%",
                 seed, token_stall, out_stall);
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        next_token;
    end

    // Drive tokens with random gaps
    always @(posedge clk) begin
        if (rst_n) begin
            if (tok_valid && tok_ready) begin
                tokens_sent = tokens_sent + 1;
                tok_valid <= 1'b0;
                next_token;
            end
            if ((!tok_valid || tok_ready) && !token_done)
                tok_valid <= ($unsigned($random(seed)) % 100) >= token_stall;
        end
    end

    // Collect words in the format of dflc words
    always @(posedge clk) begin
        out_ready <= ($unsigned($random(seed)) % 100) >= out_stall;
        if (out_valid && out_ready) begin
            words_seen = words_seen + 1;
            if (!out_last && out_bytes != 4'd8) begin
                $display("tb_encoder: word %0d has %0d bytes but is not last", words_seen, out_bytes);
                errors = errors + 1;
            end
            $fdisplay(word_file, "W %016x %0d", out_data, out_bytes);
            if (out_last) begin
                $fdisplay(word_file, "T %0d", out_total);
                blocks_seen = blocks_seen + 1;
                if (blocks_seen % 16 == 0)
                    $display("tb_encoder: %0d blocks out at cycle %0d", blocks_seen, cycle);
            end
        end
    end

    // Check the packer boundary and the buffer
    always @(posedge clk) begin
        if (rst_n && dut.half == 1'b0 && dut.pair_valid && dut.packer.flush_pending) begin
            $display("tb_encoder: pair sent into the flush slot at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (rst_n && dut.buffer_used > 10'd512) begin
            $display("tb_encoder: buffer overflow at cycle %0d", cycle);
            errors = errors + 1;
        end
    end

    // Stop at the end or on a stall
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n && tok_valid && !tok_ready)
            held_cycles = held_cycles + 1;
        if (out_valid && out_ready || tok_valid && tok_ready)
            last_progress = cycle;
        if (token_done && !tok_valid && cycle - last_progress > 200) begin
            $fclose(word_file);
            $display("tb_encoder: %0d tokens in, %0d words and %0d blocks out, %0d cycles",
                     tokens_sent, words_seen, blocks_seen, cycle);
            $display("tb_encoder: tokens held back for %0d cycles", held_cycles);
            if (errors == 0)
                $display("tb_encoder: PASS");
            else
                $display("tb_encoder: FAIL with %0d errors", errors);
            $finish;
        end
        if (cycle - last_progress > 5000) begin
            $display("tb_encoder: FAIL, no progress for 5000 cycles at cycle %0d", cycle);
            $finish;
        end
    end

    initial begin
        cycle = 0;
        last_progress = 0;
    end

endmodule
