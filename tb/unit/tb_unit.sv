// Match lane and encoder unit testbench
`timescale 1ns / 1ps

module tb_unit;

    parameter EPOCH_BITS = 16;
    localparam MAX_BLOCKS = 1 << 18;
    localparam STREAM_MAX = 73730;
    localparam SWEEP_CYCLES = 512;
    localparam EPOCH_LAST = (1 << EPOCH_BITS) - 1;
    localparam SWEEP_WAIT = 256;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg rst_n = 1'b0;

    reg blk_valid = 1'b0;
    reg [16:0] blk_len = 17'd0;
    reg in_valid = 1'b0;
    reg [31:0] in_data = 32'd0;
    wire blk_ready;
    wire in_ready;
    wire tok_valid;
    wire tok_ready;
    wire [1:0] tok_kind;
    wire [7:0] tok_lit;
    wire [8:0] tok_len;
    wire [12:0] tok_dist;
    wire busy;
    reg core_rst_n = 1'b0;
    reg count_snapshot = 1'b0;
    reg count_clear = 1'b0;
    wire [31:0] write_steal;
    wire [31:0] candidate_conflict;
    wire [31:0] arbiter_stall;
    wire arb_write;
    wire arb_ext_request;
    wire arb_first_request;
    wire arb_ext_grant;
    wire arb_first_grant;

    dfl_lane #(.EPOCH_BITS(EPOCH_BITS)) lane (
        .clk(clk),
        .rst_n(rst_n),
        .blk_valid(blk_valid),
        .blk_ready(blk_ready),
        .blk_len(blk_len),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .tok_valid(tok_valid),
        .tok_ready(tok_ready),
        .tok_kind(tok_kind),
        .tok_lit(tok_lit),
        .tok_len(tok_len),
        .tok_dist(tok_dist),
        .busy(busy),
        .core_rst_n(core_rst_n),
        .count_snapshot(count_snapshot),
        .count_clear(count_clear),
        .write_steal(write_steal),
        .candidate_conflict(candidate_conflict),
        .arbiter_stall(arbiter_stall),
        .arb_write(arb_write),
        .arb_ext_request(arb_ext_request),
        .arb_first_request(arb_first_request),
        .arb_ext_grant(arb_ext_grant),
        .arb_first_grant(arb_first_grant)
    );

`ifdef WITH_ENCODER
    reg out_ready = 1'b0;
    wire out_valid;
    wire [63:0] out_data;
    wire out_last;
    wire [3:0] out_bytes;
    wire [16:0] out_total;

    dfl_encoder encoder (
        .clk(clk),
        .rst_n(rst_n),
        .tok_valid(tok_valid),
        .tok_ready(tok_ready),
        .tok_kind(tok_kind),
        .tok_lit(tok_lit),
        .tok_len(tok_len),
        .tok_dist(tok_dist),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_last(out_last),
        .out_bytes(out_bytes),
        .out_total(out_total)
    );
`else
    reg tok_ready_drive = 1'b0;
    assign tok_ready = tok_ready_drive;
`endif

    // Run settings
    string name;
    string data_path;
    string tokens_path;
    string stream_path;
    string lengths_path;
    string dump_path;
    integer data_size;
    integer block_size;
    integer seed;
    integer in_gap;
    integer tok_stall;
    integer out_stall;
    integer burst_stall;
    integer reset_every;
    integer mid_every;
    integer reset_cycles;
    integer timeout;
    integer show_rate;
    integer snapshot_every;
    integer core_reset_percent;
    reg counts_zero;
    reg conflict_wanted;
    reg final_due = 1'b0;
    reg counts_closed = 1'b0;

    integer data_fd;
    integer tokens_fd;
    integer stream_fd;
    integer dump_fd;
    integer block_count;

    integer token_start [0:MAX_BLOCKS-1];
    integer stream_start [0:MAX_BLOCKS];
    integer stream_length [0:MAX_BLOCKS-1];

    integer cycle = 0;

    // Stimulus state
    localparam ST_RESET = 0, ST_GAP = 1, ST_BLOCK = 2, ST_DATA = 3, ST_DONE = 4;

    integer state = ST_RESET;
    integer reset_left = 0;
    integer resets = 0;
    integer release_cycle = -1;
    reg sweep_seen = 1'b1;
    integer feed_block = 0;
    integer beats_total = 0;
    integer beats_left = 0;
    integer handshakes = 0;
    integer handshake_cycle = -1;
    integer between_done_for = 0;
    integer mid_armed_for = -1;
    integer mid_at = -1;
    integer done_at = -1;
    integer since_sweep = 0;

    // Token checker state
    integer token_block = 0;
    integer token_index = 0;
    integer token_total = 0;
    integer eob_cycle = -1;
    reg token_active = 1'b0;
    reg [1:0] expect_kind;
    reg [7:0] expect_lit;
    reg [8:0] expect_len;
    reg [12:0] expect_dist;
    reg tok_pending = 1'b0;
    reg [1:0] held_kind;
    reg [7:0] held_lit;
    reg [8:0] held_len;
    reg [12:0] held_dist;

    // Stream checker state
    integer stream_block = 0;
    integer stream_index = 0;
    reg [7:0] stream_buffer [0:STREAM_MAX-1];

    // Rate window and progress
    integer first_beat_cycle = -1;
    integer last_progress = 0;
    integer progress_step = 1;

    // Long consumer stalls
    integer burst_left = 0;
    integer run_left = 0;
    integer bursts = 0;
    integer pushback_cycles = 0;
    reg hold = 1'b0;

    // Random stream
    reg [31:0] random_state;

    function [31:0] xorshift(input [31:0] state);
        reg [31:0] next;
        begin
            next = state ^ (state << 13);
            next = next ^ (next >> 17);
            xorshift = next ^ (next << 5);
        end
    endfunction

    task random_word(output reg [31:0] word);
        begin
            random_state = xorshift(random_state);
            word = random_state;
        end
    endtask

    task roll(input integer percent, output reg hit);
        reg [31:0] word;
        begin
            random_word(word);
            hit = (word % 100) < percent;
        end
    endtask

    function integer length_of(input integer block);
        begin
            if (block == block_count - 1)
                length_of = data_size - block * block_size;
            else
                length_of = block_size;
        end
    endfunction

    initial begin
        if (!$value$plusargs("name=%s", name)) name = "case";
        if (!$value$plusargs("data=%s", data_path)) $fatal(1, "tb: +data= is missing");
        if (!$value$plusargs("size=%d", data_size)) $fatal(1, "tb: +size= is missing");
        if (!$value$plusargs("block=%d", block_size)) $fatal(1, "tb: +block= is missing");
        if (!$value$plusargs("tokens=%s", tokens_path)) $fatal(1, "tb: +tokens= is missing");
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("in_gap=%d", in_gap)) in_gap = 0;
        if (!$value$plusargs("tok_stall=%d", tok_stall)) tok_stall = 0;
        if (!$value$plusargs("out_stall=%d", out_stall)) out_stall = 0;
        if (!$value$plusargs("burst_stall=%d", burst_stall)) burst_stall = 0;
        if (!$value$plusargs("reset_every=%d", reset_every)) reset_every = 0;
        if (!$value$plusargs("mid_every=%d", mid_every)) mid_every = 0;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
        if (!$value$plusargs("timeout=%d", timeout)) timeout = 100000;
        show_rate = $test$plusargs("rate");

        if (block_size < 1 || block_size > 65536) $fatal(1, "tb: block size %0d out of range", block_size);
        if (data_size < 1) $fatal(1, "tb: empty case %s", data_path);
        block_count = (data_size + block_size - 1) / block_size;
        if (block_count > MAX_BLOCKS) $fatal(1, "tb: %0d blocks exceed the testbench limit", block_count);

        data_fd = $fopen(data_path, "rb");
        if (data_fd == 0) $fatal(1, "tb: cannot open %s", data_path);
        tokens_fd = $fopen(tokens_path, "rb");
        if (tokens_fd == 0) $fatal(1, "tb: cannot open %s", tokens_path);
        token_start[0] = 0;

`ifdef WITH_ENCODER
        if (!$value$plusargs("stream=%s", stream_path)) $fatal(1, "tb: +stream= is missing");
        if (!$value$plusargs("lengths=%s", lengths_path)) $fatal(1, "tb: +lengths= is missing");
        if (!$value$plusargs("dump=%s", dump_path)) $fatal(1, "tb: +dump= is missing");
        stream_fd = $fopen(stream_path, "rb");
        if (stream_fd == 0) $fatal(1, "tb: cannot open %s", stream_path);
        dump_fd = $fopen(dump_path, "w");
        if (dump_fd == 0) $fatal(1, "tb: cannot open %s", dump_path);
        load_lengths();
`endif

        random_state = 32'h9e3779b9 ^ seed;
        if (random_state == 0) random_state = 32'h1;
        progress_step = block_count / 8;
        if (progress_step < 1) progress_step = 1;
        reset_left = reset_cycles;
        blk_valid = 1'b1;
        blk_len = length_of(0);

        $display("tb: %s, %0d bytes in %0d blocks of %0d, seed %0d, input gaps %0d%%, token stalls %0d%%, output stalls %0d%%, stall bursts up to %0d cycles, epoch bits %0d",
                 name, data_size, block_count, block_size, seed, in_gap, tok_stall, out_stall, burst_stall,
                 EPOCH_BITS);
    end

    task load_lengths;
        integer fd;
        integer b;
        integer count;
        begin
            fd = $fopen(lengths_path, "r");
            if (fd == 0) $fatal(1, "tb: cannot open %s", lengths_path);
            stream_start[0] = 0;
            for (b = 0; b < block_count; b = b + 1) begin
                count = $fscanf(fd, "%d\n", stream_length[b]);
                if (count != 1) $fatal(1, "tb: %s has no length for block %0d", lengths_path, b);
                stream_start[b + 1] = stream_start[b] + stream_length[b];
            end
            $fclose(fd);
        end
    endtask

    // First error ends the run
    task fail(input string message);
        begin
            $display("tb: FAIL %s cycle %0d: %s", name, cycle, message);
            $fatal(1, "tb: stopped at the first error");
        end
    endtask

    function string token_text(input [1:0] kind, input [7:0] literal, input [8:0] length, input [12:0] distance);
        begin
            case (kind)
                2'd0: token_text = $sformatf("L %02x", literal);
                2'd1: token_text = $sformatf("M %0d %0d", length, distance);
                2'd2: token_text = "E";
                default: token_text = $sformatf("kind %0d", kind);
            endcase
        end
    endfunction

    task read_expected_token;
        integer c0, c1, c2, c3;
        begin
            c0 = $fgetc(tokens_fd);
            c1 = $fgetc(tokens_fd);
            c2 = $fgetc(tokens_fd);
            c3 = $fgetc(tokens_fd);
            if (c3 < 0)
                fail($sformatf("block %0d token %0d: the lane sent %s after the model's last token", token_block,
                               token_index, token_text(tok_kind, tok_lit, tok_len, tok_dist)));
            expect_kind = c3[7:6];
            expect_len = {c3[5:0], c2[7:5]};
            expect_dist = {c2[4:0], c1[7:0]};
            expect_lit = c0[7:0];
        end
    endtask

    function integer oldest_open_block(input integer dummy);
        begin
`ifdef WITH_ENCODER
            oldest_open_block = stream_block;
`else
            oldest_open_block = token_block;
`endif
        end
    endfunction

    // Use the $fseek result, because an unread one is dropped with its call by Verilator
    task seek(input integer fd, input integer offset);
        integer status;
        begin
            status = $fseek(fd, offset, 0);
            if (status != 0) fail($sformatf("cannot seek to %0d", offset));
        end
    endtask

    task start_reset;
        integer block;
        reg counters_too;
        reg [31:0] probe;
        begin
            block = oldest_open_block(0);
            resets = resets + 1;
            $display("tb: core reset %0d at cycle %0d, block %0d restarts", resets, cycle, block);
            feed_block = block;
            handshakes = block;
            token_block = block;
            token_index = 0;
            token_total = token_start[block];
            token_active = 1'b0;
            seek(tokens_fd, 4 * token_start[block]);
`ifdef WITH_ENCODER
            stream_block = block;
            stream_index = 0;
            seek(stream_fd, stream_start[block]);
`endif
            random_word(probe);
            rst_n <= 1'b0;
            if (core_reset_percent > 0) begin
                roll(core_reset_percent, counters_too);
                if (counters_too) begin
                    core_rst_n <= 1'b0;
                    $display("tb: core_rst_n is low with reset %0d", resets);
                end
            end
            blk_valid <= 1'b1;
            blk_len <= length_of(block);
            in_valid <= 1'b1;
            in_data <= probe;
            reset_left = reset_cycles;
            mid_at = -1;
            done_at = -1;
            state = ST_RESET;
        end
    endtask

    task load_beat;
        integer i;
        integer c;
        integer position;
        reg [31:0] filler;
        begin
            random_word(filler);
            position = 4 * (beats_total - beats_left);
            for (i = 0; i < 4; i = i + 1) begin
                if (position + i < length_of(feed_block)) begin
                    c = $fgetc(data_fd);
                    if (c < 0) fail($sformatf("case file ended early in block %0d", feed_block));
                    in_data[8*i +: 8] <= c[7:0];
                end else begin
                    in_data[8*i +: 8] <= filler[8*i +: 8];
                end
            end
            in_valid <= 1'b1;
        end
    endtask

    // Count the last-word race
    // An extension window whose bytes reach the block's last history word must
    // wait until the writer has written it. The lane keeps that wait in a flag
    // registered from the window's need and the words done, and no port shows
    // it, so the count looks into the fetch stage. A race is a run of cycles in
    // which the last word is still unwritten and only that wait stops the
    // window's issue.
    reg     last_word_wait = 1'b0;
    reg     racing = 1'b0;
    integer races = 0;
    integer first_race = -1;
    reg     race_wanted;
    reg     race_now;

    initial race_wanted = $test$plusargs("race_wanted");

    always @(posedge clk) begin
        race_now = rst_n && last_word_wait && lane.fetch.words_done < lane.fetch.word_total
                   && lane.fetch.sel_extending && lane.fetch.step_started && lane.fetch.step_ok
                   && lane.fetch.left_ok && !lane.fetch.ext_behind && !lane.fetch.look_busy
                   && !lane.fetch.write_slot && lane.fetch.token_ok;
        if (race_now && !racing) begin
            if (races == 0)
                first_race = cycle;
            races = races + 1;
        end
        racing <= race_now;
        if (!rst_n)
            last_word_wait <= 1'b0;
        else if (!lane.fetch.start)
            last_word_wait <= lane.fetch.need == lane.fetch.word_total
                              && lane.fetch.words_done < lane.fetch.word_total;
    end

    task finish_run;
        integer c;
        begin
            c = $fgetc(tokens_fd);
            if (c >= 0) fail($sformatf("the model has tokens after block %0d", block_count - 1));
`ifdef WITH_ENCODER
            // A burst run that never backs up into tok_ready has not reached the input stage it is meant for
            if (burst_stall > 0 && pushback_cycles == 0)
                fail($sformatf("%0d output stall bursts never held tok_ready low", bursts));
`endif
            $display("tb: last-word races %0d, the first at cycle %0d", races, first_race);
            if (race_wanted && races == 0)
                fail("a case built for the last-word race never met it");
            $display("tb: PASS %s, %0d blocks, %0d tokens, %0d core resets, %0d cycles, %0d stall bursts, %0d cycles with tok_ready low",
                     name, block_count, token_total, resets, cycle, bursts, pushback_cycles);
            if (show_rate)
                $display("tb: RATE %s %0d bytes in %0d cycles, %.4f bytes per cycle", name, data_size,
                         eob_cycle - first_beat_cycle + 1, 1.0 * data_size / (eob_cycle - first_beat_cycle + 1));
`ifdef WITH_ENCODER
            $fclose(dump_fd);
`endif
            $finish;
        end
    endtask

    // Conflict counters against an independent count of the arbiter signals
    // Each total runs from the core reset release. A copy made in cycle t
    // holds the decisions up to t - 2, and CLEAR starts the next period with
    // the decision of t - 1.
    reg [63:0] total [0:2];
    reg [63:0] total_late [0:2];
    reg [63:0] period_base [0:2];
    reg [63:0] cleared_seen [0:2];
    reg [63:0] final_total [0:2];
    reg [31:0] expect_copy [0:2];
    reg [31:0] copy_seen [0:2];
    reg [31:0] snapshot_state;
    reg [2:0] decision;
    reg clear_due = 1'b0;
    reg final_check = 1'b0;
    integer snapshot_wait = 0;
    integer snapshots = 0;
    integer clears = 0;
    integer k;

    initial begin
        if (!$value$plusargs("snapshot_every=%d", snapshot_every)) snapshot_every = 24;
        if (!$value$plusargs("core_reset_percent=%d", core_reset_percent)) core_reset_percent = 0;
        counts_zero = $test$plusargs("counts_zero");
        conflict_wanted = $test$plusargs("conflict_wanted");
        snapshot_state = 32'h2545f491 ^ seed;
        if (snapshot_state == 0) snapshot_state = 32'h1;
    end

    function string counter_name(input integer index);
        counter_name = index == 0 ? "WRITE_STEAL" : index == 1 ? "CANDIDATE_CONFLICT" : "ARBITER_STALL";
    endfunction

    always @(posedge clk) begin
        copy_seen[0] = write_steal;
        copy_seen[1] = candidate_conflict;
        copy_seen[2] = arbiter_stall;

        if (!core_rst_n) begin
            for (k = 0; k < 3; k = k + 1) begin
                total[k] = 0;
                total_late[k] = 0;
                period_base[k] = 0;
                cleared_seen[k] = 0;
                expect_copy[k] = 0;
            end
            clear_due = 1'b0;
        end else begin
            // Compare the copies made in the previous cycle
            for (k = 0; k < 3; k = k + 1)
                if (copy_seen[k] !== expect_copy[k])
                    fail($sformatf("%s copy %0d, the independent count gives %0d (snapshot %0d)", counter_name(k),
                                   copy_seen[k], expect_copy[k], snapshots));
            if (clear_due)
                for (k = 0; k < 3; k = k + 1)
                    cleared_seen[k] = cleared_seen[k] + copy_seen[k];
            clear_due = 1'b0;

            // Add the cleared periods and the last copy
            if (final_check) begin
                for (k = 0; k < 3; k = k + 1)
                    if (cleared_seen[k] + copy_seen[k] !== final_total[k])
                        fail($sformatf("%s periods sum to %0d, the independent count is %0d", counter_name(k),
                                       cleared_seen[k] + copy_seen[k], final_total[k]));
                if (counts_zero && final_total[0] + final_total[1] + final_total[2] != 0)
                    fail("a case built without conflicts counted some");
                if (conflict_wanted && final_total[1] == 0)
                    fail("a case built for CANDIDATE_CONFLICT counted none");
                $display("tb: counters WRITE_STEAL %0d CANDIDATE_CONFLICT %0d ARBITER_STALL %0d, %0d snapshots, %0d with CLEAR",
                         final_total[0], final_total[1], final_total[2], snapshots, clears);
                counts_closed = 1'b1;
            end

            // Check the arbiter signals: a grant needs its request, one grant at a time, as the history banks see it
            if (rst_n) begin
                if (arb_ext_grant && !arb_ext_request) fail("arb_ext_grant without arb_ext_request");
                if (arb_first_grant && !arb_first_request) fail("arb_first_grant without arb_first_request");
                if (arb_ext_grant && arb_first_grant) fail("both windows granted in one cycle");
                if (arb_write && (arb_ext_grant || arb_first_grant)) fail("a window granted in a history write cycle");
                if (lane.history.rd_en !== (arb_ext_grant || arb_first_grant))
                    fail($sformatf("history read enable %b with grants %b %b", lane.history.rd_en, arb_ext_grant,
                                   arb_first_grant));
                if (lane.history.wr_en !== arb_write)
                    fail($sformatf("history write enable %b with arb_write %b", lane.history.wr_en, arb_write));
            end else if (cycle > 0 && {arb_write, arb_ext_request, arb_first_request, arb_ext_grant,
                                       arb_first_grant} !== 5'd0) begin
                fail("an arbiter signal is high while rst_n is low");
            end

            // Copy and restart as the lane does
            if (count_snapshot) begin
                snapshots = snapshots + 1;
                for (k = 0; k < 3; k = k + 1)
                    expect_copy[k] = total_late[k] - period_base[k];
                if (count_clear) begin
                    clears = clears + 1;
                    clear_due = 1'b1;
                    for (k = 0; k < 3; k = k + 1)
                        period_base[k] = total_late[k];
                end
                if (final_due && !count_clear) begin
                    final_check = 1'b1;
                    for (k = 0; k < 3; k = k + 1)
                        final_total[k] = total_late[k];
                end
            end

            // Count this cycle's decisions
            decision[0] = arb_write && (arb_ext_request || arb_first_request);
            decision[1] = arb_ext_grant && arb_first_request;
            decision[2] = (arb_ext_request || arb_first_request) && !arb_ext_grant && !arb_first_grant;
            for (k = 0; k < 3; k = k + 1) begin
                total_late[k] = total[k];
                total[k] = total[k] + decision[k];
            end
        end

        // Offer SNAPSHOT at random short intervals, half of them with CLEAR, and a last one without
        count_snapshot <= 1'b0;
        count_clear <= 1'b0;
        if (core_rst_n && final_due) begin
            if (!count_snapshot && !final_check)
                count_snapshot <= 1'b1;
        end else if (core_rst_n && snapshot_every > 0) begin
            if (snapshot_wait <= 0) begin
                snapshot_state = xorshift(snapshot_state);
                count_snapshot <= 1'b1;
                count_clear <= snapshot_state[31];
                snapshot_wait = 1 + snapshot_state[15:0] % snapshot_every;
            end else begin
                snapshot_wait = snapshot_wait - 1;
            end
        end
    end

    reg hit;
    reg [7:0] got_byte;
    reg [7:0] want_byte;
    integer i;
    integer c;
    integer sweep_cycles;
    integer margin;
    reg [31:0] draw;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // Ready outputs stay low in reset. Skip the first edge after power-up, where the registers still hold
        // their power-up values.
        if (!rst_n && cycle > 0) begin
            if (blk_valid && blk_ready) fail("blk_ready accepted a block while rst_n was low");
            if (in_valid && in_ready) fail("in_ready accepted a beat while rst_n was low");
        end

`ifndef VERILATOR
        // Control outputs known after reset
        if (rst_n && (^{blk_ready, in_ready, tok_valid, busy}) === 1'bx)
            fail("a control output of the lane is unknown after reset");
`ifdef WITH_ENCODER
        if (rst_n && (^{tok_ready, out_valid}) === 1'bx)
            fail("a control output of the encoder is unknown after reset");
`endif
`endif

        // Epoch sweep holds blk_ready low
        if (rst_n && !sweep_seen && blk_ready) begin
            sweep_cycles = cycle - release_cycle;
            sweep_seen = 1'b1;
            if (sweep_cycles < SWEEP_CYCLES)
                fail($sformatf("blk_ready rose %0d cycles after reset, before a %0d-cycle epoch sweep could end",
                               sweep_cycles, SWEEP_CYCLES));
            $display("tb: blk_ready rose %0d cycles after reset %0d", sweep_cycles, resets);
        end

        // Busy from block handshake to end of block
        if (rst_n && token_active && cycle > handshake_cycle && !busy)
            fail($sformatf("block %0d: busy is low while the block is in the lane", token_block));
        if (rst_n && !token_active && cycle > eob_cycle + 1 && cycle > release_cycle + 1 && busy)
            fail($sformatf("busy is high with no block in the lane (after block %0d)", token_block - 1));

        // Token held until taken
        if (rst_n && tok_pending) begin
            if (!tok_valid)
                fail($sformatf("block %0d token %0d: tok_valid dropped before the transfer", token_block,
                               token_index));
            if (tok_kind !== held_kind || (held_kind == 2'd0 && tok_lit !== held_lit)
                    || (held_kind == 2'd1 && (tok_len !== held_len || tok_dist !== held_dist)))
                fail($sformatf("block %0d token %0d: token changed from %s to %s while tok_ready was low",
                               token_block, token_index, token_text(held_kind, held_lit, held_len, held_dist),
                               token_text(tok_kind, tok_lit, tok_len, tok_dist)));
        end
        tok_pending <= rst_n && tok_valid && !tok_ready;
        held_kind <= tok_kind;
        held_lit <= tok_lit;
        held_len <= tok_len;
        held_dist <= tok_dist;

        // Token against the model
        if (rst_n && tok_valid && tok_ready) begin
            if (!token_active)
                fail($sformatf("token %s arrived with no block in the lane (after block %0d)",
                               token_text(tok_kind, tok_lit, tok_len, tok_dist), token_block - 1));
            read_expected_token();
            if (tok_kind !== expect_kind || (expect_kind == 2'd0 && tok_lit !== expect_lit)
                    || (expect_kind == 2'd1 && (tok_len !== expect_len || tok_dist !== expect_dist)))
                fail($sformatf("block %0d token %0d: expected %s, got %s", token_block, token_index,
                               token_text(expect_kind, expect_lit, expect_len, expect_dist),
                               token_text(tok_kind, tok_lit, tok_len, tok_dist)));
            token_index = token_index + 1;
            token_total = token_total + 1;
            last_progress = cycle;
            if (expect_kind == 2'd2) begin
                token_start[token_block + 1] = token_total;
                token_active = 1'b0;
                eob_cycle = cycle;
                if ((token_block + 1) % progress_step == 0 || token_block + 1 == block_count)
                    $display("tb: block %0d of %0d, %0d tokens match the model, cycle %0d", token_block + 1,
                             block_count, token_index, cycle);
                token_block = token_block + 1;
                token_index = 0;
            end
        end

`ifdef WITH_ENCODER
        // Packed word against the model
        if (rst_n && out_valid && out_ready) begin
            last_progress = cycle;
            if (stream_block >= handshakes)
                fail($sformatf("an output word for block %0d arrived before the block entered the lane",
                               stream_block));
            if (out_bytes < 1 || out_bytes > 8 || (!out_last && out_bytes != 8))
                fail($sformatf("block %0d: out_bytes is %0d with out_last %0d", stream_block, out_bytes,
                               out_last));
            for (i = 0; i < out_bytes; i = i + 1) begin
                if (stream_index >= stream_length[stream_block])
                    fail($sformatf("block %0d: the stream runs past the model's %0d bytes", stream_block,
                                   stream_length[stream_block]));
                got_byte = out_data[8*i +: 8];
                c = $fgetc(stream_fd);
                want_byte = c[7:0];
                if (got_byte !== want_byte)
                    fail($sformatf("block %0d byte %0d: expected %02x, got %02x", stream_block, stream_index,
                                   want_byte, got_byte));
                stream_buffer[stream_index] = got_byte;
                stream_index = stream_index + 1;
            end
            if (!out_last && stream_index == stream_length[stream_block])
                fail($sformatf("block %0d: all %0d bytes of the model are out but out_last is low", stream_block,
                               stream_index));
            if (out_last) begin
                if (stream_index != stream_length[stream_block])
                    fail($sformatf("block %0d: out_last after %0d bytes, the model has %0d", stream_block,
                                   stream_index, stream_length[stream_block]));
                if (out_total != stream_length[stream_block])
                    fail($sformatf("block %0d: out_total is %0d, the model has %0d", stream_block, out_total,
                                   stream_length[stream_block]));
                $fwrite(dump_fd, "%0d ", stream_block);
                for (i = 0; i < stream_index; i = i + 1)
                    $fwrite(dump_fd, "%02x", stream_buffer[i]);
                $fwrite(dump_fd, "\n");
                stream_block = stream_block + 1;
                stream_index = 0;
            end
        end
`endif

        if (rst_n && cycle - last_progress > timeout)
            fail($sformatf("no transfer for %0d cycles (feeding block %0d, checking block %0d token %0d)", timeout,
                           feed_block, token_block, token_index));

        // Count encoder back-pressure on the lane
`ifdef WITH_ENCODER
        if (rst_n && !tok_ready) pushback_cycles = pushback_cycles + 1;
`endif

        // Alternate a short run with a long stall
        // The random per-cycle stalls never fill the encoder output buffer, so only a stall of thousands of
        // cycles backs the pipeline up into its input stage.
        hold = 1'b0;
        if (burst_stall > 0) begin
            if (run_left > 0) begin
                run_left = run_left - 1;
            end else if (burst_left > 0) begin
                burst_left = burst_left - 1;
                hold = 1'b1;
            end else begin
                random_word(draw);
                run_left = 1 + draw % (burst_stall / 4 + 1);
                random_word(draw);
                burst_left = burst_stall / 2 + draw % (burst_stall / 2 + 1);
                bursts = bursts + 1;
            end
        end

        // Consumer back-pressure
`ifdef WITH_ENCODER
        roll(out_stall, hit);
        out_ready <= !(hit || hold) || !rst_n;
`else
        roll(tok_stall, hit);
        tok_ready_drive <= !(hit || hold) || !rst_n;
`endif

        // Stimulus
        if (state == ST_RESET) begin
            if (reset_left > 0) begin
                reset_left = reset_left - 1;
            end else begin
                rst_n <= 1'b1;
                core_rst_n <= 1'b1;
                in_valid <= 1'b0;
                release_cycle = cycle + 1;
                since_sweep = 0;
                last_progress = cycle + 1;
                $display("tb: core reset %0d released at cycle %0d", resets, release_cycle);
                sweep_seen = 1'b0;
                state = ST_BLOCK;
            end
        // Drop a mid-block reset whose time comes after the last block is done, because
        // with short blocks it can fall there and no block would be left to restart
        end else if (mid_at >= 0 && cycle >= mid_at && oldest_open_block(0) < block_count) begin
            start_reset();
        end else if (state == ST_GAP) begin
            if (reset_every > 0 && feed_block % reset_every == 0 && between_done_for < feed_block) begin
                if (oldest_open_block(0) == feed_block) begin
                    between_done_for = feed_block;
                    start_reset();
                end
            end else begin
                roll(in_gap, hit);
                if (!hit) begin
                    blk_valid <= 1'b1;
                    blk_len <= length_of(feed_block);
                    state = ST_BLOCK;
                end
            end
        end else if (state == ST_BLOCK) begin
            if (blk_valid && blk_ready) begin
                if (token_block != feed_block)
                    fail($sformatf("the lane took block %0d before the end-of-block token of block %0d", feed_block,
                                   token_block));
                // Count blocks since the last epoch sweep, seen as a long wait for blk_ready
                if (since_sweep > 0 && cycle - eob_cycle >= SWEEP_WAIT) begin
                    $display("tb: block %0d waited %0d cycles after the previous end-of-block token", feed_block,
                             cycle - eob_cycle);
                    since_sweep = 0;
                end
                since_sweep = since_sweep + 1;
                if (since_sweep > EPOCH_LAST)
                    fail($sformatf("block %0d makes %0d blocks since the last epoch sweep, with only %0d epochs",
                                   feed_block, since_sweep, EPOCH_LAST));

                token_active = 1'b1;
                handshake_cycle = cycle;
                handshakes = handshakes + 1;
                last_progress = cycle;
                seek(data_fd, feed_block * block_size);
                beats_total = (length_of(feed_block) + 3) / 4;
                beats_left = beats_total;
                blk_valid <= 1'b0;
                if (mid_every > 0 && feed_block % mid_every == mid_every - 1 && mid_armed_for < feed_block) begin
                    mid_armed_for = feed_block;
                    random_word(margin);
                    mid_at = cycle + 1 + (margin & 32'h7fffffff) % (2 * length_of(feed_block) + 16);
                end
                roll(in_gap, hit);
                if (!hit) load_beat();
                state = ST_DATA;
            end
        end else if (state == ST_DATA) begin
            if (in_valid && in_ready) begin
                if (first_beat_cycle < 0) first_beat_cycle = cycle;
                last_progress = cycle;
                beats_left = beats_left - 1;
                in_valid <= 1'b0;
                if (beats_left == 0) begin
                    feed_block = feed_block + 1;
                    state = feed_block < block_count ? ST_GAP : ST_DONE;
                end
            end
            if (state == ST_DATA && (!in_valid || in_ready)) begin
                roll(in_gap, hit);
                if (!hit) load_beat();
            end
        end else if (state == ST_DONE) begin
            if (oldest_open_block(0) == block_count && !token_active) begin
                if (done_at < 0) done_at = cycle;
                if (cycle - done_at > 64) begin
                    if (counts_closed) finish_run();
                    else final_due = 1'b1;
                end
            end
        end
    end
endmodule
