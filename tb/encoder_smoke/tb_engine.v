// Engine smoke testbench with a behavioral spool memory

module tb_engine;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #10 clk = ~clk;

    // Memory of both rings
    // Word index is ring bit, burst bits 11 to 0 and beat, so each ring
    // repeats every 4,096 bursts.
    reg [63:0] memory [0:65535];

    function [15:0] memory_index;
        input [20:0] burst;
        input [2:0]  beat;
        begin
            memory_index = {burst[19], burst[11:0], beat};
        end
    endfunction

    reg  [19:0] in_commit;
    reg  [19:0] in_free_start;
    wire [19:0] in_free;
    reg  [19:0] out_free;
    reg  [19:0] out_done_start;
    wire [19:0] out_done;
    wire        pointers_valid;
    wire        record_abort;
    wire [19:0] record_unit;
    wire [31:0] record_block;

    reg         port_up = 1'b0;
    reg         ring_lost = 1'b0;
    wire        in_req_valid;
    reg         in_req_ready = 1'b0;
    wire        in_req_write;
    wire [20:0] in_req_addr;
    reg         in_rd_valid = 1'b0;
    wire        in_rd_ready;
    reg  [63:0] in_rd_data = 64'd0;

    wire        out_req_valid;
    reg         out_req_ready = 1'b0;
    wire        out_req_write;
    wire [20:0] out_req_addr;
    wire        out_wd_valid;
    reg         out_wd_ready = 1'b0;
    wire [63:0] out_wd_data;
    wire [7:0]  out_wd_mask;
    reg         out_wr_ack = 1'b0;

    reg         rb_req_valid = 1'b0;
    wire        rb_req_ready;
    reg         rb_req_write = 1'b0;
    reg  [15:0] rb_req_addr = 16'd0;
    reg  [31:0] rb_req_wdata = 32'd0;
    wire        rb_rsp_valid;
    wire [31:0] rb_rsp_rdata;
    wire        rb_rsp_error;

    wire        ev_valid;
    wire [3:0]  ev_source;
    wire [3:0]  ev_code;
    wire [15:0] ev_data;
    wire [3:0]  lane_ev_valid;
    wire [15:0] lane_ev_code;
    wire [63:0] lane_ev_data;

    dfl_engine #(
        .EPOCH_BITS (16)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_commit      (in_commit),
        .in_free_start  (in_free_start),
        .in_free        (in_free),
        .out_free       (out_free),
        .out_done_start (out_done_start),
        .out_done       (out_done),
        .pointers_valid (pointers_valid),
        .ring_lost      (ring_lost),
        .record_abort   (record_abort),
        .record_unit    (record_unit),
        .record_block   (record_block),
        .in_port_up     (port_up),
        .in_req_valid   (in_req_valid),
        .in_req_ready   (in_req_ready),
        .in_req_write   (in_req_write),
        .in_req_addr    (in_req_addr),
        .in_rd_valid    (in_rd_valid),
        .in_rd_ready    (in_rd_ready),
        .in_rd_data     (in_rd_data),
        .out_port_up    (port_up),
        .out_req_valid  (out_req_valid),
        .out_req_ready  (out_req_ready),
        .out_req_write  (out_req_write),
        .out_req_addr   (out_req_addr),
        .out_wd_valid   (out_wd_valid),
        .out_wd_ready   (out_wd_ready),
        .out_wd_data    (out_wd_data),
        .out_wd_mask    (out_wd_mask),
        .out_wr_ack     (out_wr_ack),
        .rb_req_valid   (rb_req_valid),
        .rb_req_ready   (rb_req_ready),
        .rb_req_write   (rb_req_write),
        .rb_req_addr    (rb_req_addr),
        .rb_req_wdata   (rb_req_wdata),
        .rb_rsp_valid   (rb_rsp_valid),
        .rb_rsp_rdata   (rb_rsp_rdata),
        .rb_rsp_error   (rb_rsp_error),
        .ev_valid       (ev_valid),
        .ev_source      (ev_source),
        .ev_code        (ev_code),
        .ev_data        (ev_data),
        .lane_ev_valid  (lane_ev_valid),
        .lane_ev_code   (lane_ev_code),
        .lane_ev_data   (lane_ev_data)
    );

    // Settings
    integer seed;
    integer stall;
    integer reset_at;
    integer drop_at;
    integer hold_cycles;
    integer expect_error;
    integer commit_gap;
    integer out_space;
    integer max_cycles;
    integer record_count;
    integer errors;
    integer cycle;
    integer file;
    integer status;
    integer events_seen;
    integer engine_seen [0:3];
    integer kind;
    integer sweep;
    integer data_run;
    reg [19:0] record_end [0:4095];
    reg [19:0] in_start;
    reg [19:0] out_start;
    reg [19:0] out_final;
    reg [8*256-1:0] path;
    reg [8*256-1:0] dump_path;

    function chance;
        input integer percent;
        begin
            chance = ($unsigned($random(seed)) % 100) < percent;
        end
    endfunction

    initial begin
        errors = 0;
        cycle = 0;
        events_seen = 0;
        for (kind = 0; kind < 4; kind = kind + 1)
            engine_seen[kind] = 0;
        data_run = 0;
        if (!$value$plusargs("memory=%s", path)) begin
            $display("tb_engine: FAIL, no +memory= given");
            $finish;
        end
        $readmemh(path, memory);
        if (!$value$plusargs("records=%s", path)) begin
            $display("tb_engine: FAIL, no +records= given");
            $finish;
        end
        file = $fopen(path, "r");
        status = $fscanf(file, "%h %h %h %d", in_start, out_start, out_final, record_count);
        for (status = 0; status < record_count; status = status + 1)
            if ($fscanf(file, "%h", record_end[status]) != 1)
                $display("tb_engine: unparsed record line %0d", status);
        $fclose(file);
        if (!$value$plusargs("dump=%s", dump_path)) begin
            $display("tb_engine: FAIL, no +dump= given");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("stall=%d", stall))
            stall = 0;
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = -1;
        if (!$value$plusargs("drop_at=%d", drop_at))
            drop_at = -1;
        if (!$value$plusargs("hold_cycles=%d", hold_cycles))
            hold_cycles = 0;
        if (!$value$plusargs("expect_error=%d", expect_error))
            expect_error = 0;
        if (!$value$plusargs("commit_gap=%d", commit_gap))
            commit_gap = 50;
        if (!$value$plusargs("out_space=%d", out_space))
            out_space = 4000;
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 400000;
        if (!$value$plusargs("sweep=%d", sweep))
            sweep = 0;

        in_commit      = in_start;
        in_free_start  = in_start;
        out_done_start = out_start;
        out_free       = out_start - 20'h80000 + out_space[19:0];
        $display("tb_engine: %0d records from unit %h, slots from unit %h, seed %0d, stall %0d %%",
                 record_count, in_start, out_start, seed, stall);
        repeat (5) @(posedge clk);
        rst_n   <= 1'b1;
        port_up <= 1'b1;
    end

    // Keep the shell copies of the engine pointers
    always @(posedge clk) begin
        if (pointers_valid) begin
            in_free_start  <= in_free;
            out_done_start <= out_done;
        end
    end

    // Commit one record every few cycles
    integer committed = 0;
    integer commit_wait = 0;
    reg     commits_open = 1'b0;

    always @(posedge clk) begin
        if (!commits_open) begin
            commit_wait <= 0;
        end else if (commit_wait > 0) begin
            commit_wait <= commit_wait - 1;
        end else if (committed < record_count) begin
            in_commit   <= record_end[committed];
            committed   <= committed + 1;
            commit_wait <= $unsigned($random(seed)) % (commit_gap + 1);
        end
    end

    // Return output space a while after each slot completes
    integer free_wait = 0;

    always @(posedge clk) begin
        if (free_wait > 0) begin
            free_wait <= free_wait - 1;
        end else if (pointers_valid && out_free != out_done - 20'h80000 + out_space[19:0]) begin
            out_free  <= out_done - 20'h80000 + out_space[19:0];
            free_wait <= 200;
        end
    end

    // Input ring read port
    reg [20:0] read_queue [0:15];
    integer    read_run [0:15];
    integer    read_count = 0;
    integer    read_beat = 0;
    integer    read_delay = 0;
    integer    k;
    reg        port_was_up = 1'b0;

    // A reset or a port drop loses the requests in flight, as in the shell
    always @(posedge clk) begin
        port_was_up <= port_up;
        if (!rst_n || !port_up) begin
            read_count   = 0;
            read_beat    = 0;
            in_rd_valid  <= 1'b0;
            in_req_ready <= 1'b0;
        end else begin

            // Engine, "Errors": the restart waits until no input read or slot write is in flight
            if (port_was_up && !pointers_valid) begin
                if (read_count != 0) begin
                    $display("tb_engine: data path restarted with %0d reads in flight at cycle %0d",
                             read_count, cycle);
                    errors = errors + 1;
                end
                data_run = data_run + 1;
            end

            if (in_req_valid && in_req_ready) begin
                if (in_req_write) begin
                    $display("tb_engine: write request on the input port at cycle %0d", cycle);
                    errors = errors + 1;
                end
                if (!pointers_valid) begin
                    $display("tb_engine: read of unit %h taken while the data path is in reset at cycle %0d",
                             in_req_addr, cycle);
                    errors = errors + 1;
                end
                for (k = 0; k < read_count; k = k + 1)
                    if (read_queue[k] == in_req_addr) begin
                        $display("tb_engine: read of unit %h issued again while its first request is in flight at cycle %0d",
                                 in_req_addr, cycle);
                        errors = errors + 1;
                    end
                read_queue[read_count] = in_req_addr;
                read_run[read_count] = data_run;
                read_count = read_count + 1;
                if (read_count == 1)
                    read_delay = 8 + $unsigned($random(seed)) % 24;
            end
            in_req_ready <= read_count < 15 && !chance(stall);

            if (in_rd_valid && in_rd_ready) begin
                if (read_run[0] != data_run) begin
                    $display("tb_engine: read beat of unit %h, requested before the restart, taken at cycle %0d",
                             read_queue[0], cycle);
                    errors = errors + 1;
                end
                read_beat = read_beat + 1;
                if (read_beat == 8) begin
                    read_beat = 0;
                    for (k = 0; k < 15; k = k + 1) begin
                        read_queue[k] = read_queue[k + 1];
                        read_run[k]   = read_run[k + 1];
                    end
                    read_count = read_count - 1;
                    read_delay = $unsigned($random(seed)) % 6;
                end
            end
            if (read_delay > 0)
                read_delay = read_delay - 1;
            if (read_count > 0 && read_delay == 0 && !chance(stall)) begin
                in_rd_valid <= 1'b1;
                in_rd_data  <= memory[memory_index(read_queue[0], read_beat)];
            end else if (!(in_rd_valid && !in_rd_ready)) begin
                in_rd_valid <= 1'b0;
            end
        end
    end

    // Output slot write port
    reg [20:0] write_queue [0:15];
    integer    write_count = 0;
    integer    write_beat = 0;
    integer    ack_pending = 0;
    integer    ack_wait = 0;

    always @(posedge clk) begin
        if (!rst_n || !port_up) begin
            write_count   = 0;
            write_beat    = 0;
            ack_pending   = 0;
            out_req_ready <= 1'b0;
            out_wd_ready  <= 1'b0;
            out_wr_ack    <= 1'b0;
        end else begin
            out_wr_ack <= 1'b0;
            if (port_was_up && !pointers_valid && (write_count != 0 || write_beat != 0 || ack_pending != 0)) begin
                $display("tb_engine: data path restarted with %0d slot writes and %0d acknowledges in flight at cycle %0d",
                         write_count, ack_pending, cycle);
                errors = errors + 1;
            end
            if (out_req_valid && out_req_ready) begin
                if (!out_req_write) begin
                    $display("tb_engine: read request on the slot port at cycle %0d", cycle);
                    errors = errors + 1;
                end
                write_queue[write_count] = out_req_addr;
                write_count = write_count + 1;
            end
            if (out_wd_valid && out_wd_ready) begin
                if (write_count == 0) begin
                    $display("tb_engine: write beat before its request at cycle %0d", cycle);
                    errors = errors + 1;
                end else begin
                    for (k = 0; k < 8; k = k + 1)
                        if (out_wd_mask[k])
                            memory[memory_index(write_queue[0], write_beat)][8*k +: 8] = out_wd_data[8*k +: 8];
                    write_beat = write_beat + 1;
                    if (write_beat == 8) begin
                        write_beat = 0;
                        for (k = 0; k < 15; k = k + 1)
                            write_queue[k] = write_queue[k + 1];
                        write_count = write_count - 1;
                        ack_pending = ack_pending + 1;
                    end
                end
            end
            out_req_ready <= write_count < 15 && !chance(stall);
            out_wd_ready  <= !chance(stall);

            if (ack_wait > 0)
                ack_wait = ack_wait - 1;
            if (ack_pending > 0 && ack_wait == 0) begin
                out_wr_ack  <= 1'b1;
                ack_pending = ack_pending - 1;
                ack_wait    = 1 + $unsigned($random(seed)) % 12;
            end
        end
    end

    // Reset the core or drop the ports once in mid-traffic
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == reset_at) begin
            $display("tb_engine: core reset at cycle %0d, out_done %h", cycle, out_done);
            rst_n <= 1'b0;
        end
        if (cycle == reset_at + 20)
            rst_n <= 1'b1;
        if (cycle == drop_at) begin
            $display("tb_engine: spool ports down at cycle %0d, out_done %h", cycle, out_done);
            port_up <= 1'b0;
        end
        if (cycle == drop_at + 30)
            port_up <= 1'b1;
    end

    // Check the pointer handshake and log events
    always @(posedge clk) begin
        if (ev_valid) begin
            events_seen = events_seen + 1;
            if (ev_code < 4'd1 || ev_code > 4'd3) begin
                $display("tb_engine: unknown event code %0d", ev_code);
                errors = errors + 1;
            end else begin
                engine_seen[ev_code] = engine_seen[ev_code] + 1;
            end
        end
        if (rst_n && pointers_valid && (^in_free === 1'bx || ^out_done === 1'bx)) begin
            $display("tb_engine: unknown pointer output at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (cycle % 20000 == 0 && cycle > 0)
            $display("tb_engine: cycle %0d, committed %0d of %0d, out_done %h", cycle, committed,
                     record_count, out_done);
    end

    // Lane events
    // With +lane_check=1 events can be lost to replacement, so only their
    // spacing, codes and loss count are checked. With +lane_check=2 every
    // block is long enough that no lane event is replaced, so the five kinds
    // of a lane pair up block by block.
    localparam LANE_GAP    = 40;
    localparam LANE_BLOCKS = 256;

    integer    lane_check;
    integer    lane;
    integer    lane_code;
    integer    lane_index;
    integer    lane_total;
    integer    lane_last  [0:3];
    integer    lane_bytes [0:3];
    integer    lane_count [0:19];
    integer    lane_begin [0:4*LANE_BLOCKS-1];
    integer    lane_end   [0:4*LANE_BLOCKS-1];
    reg [15:0] lane_data;

    initial begin
        if (!$value$plusargs("lane_check=%d", lane_check))
            lane_check = 0;
        lane_total = 0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_last[lane]  = -1;
            lane_bytes[lane] = 0;
        end
        for (lane = 0; lane < 20; lane = lane + 1)
            lane_count[lane] = 0;
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (lane_check != 0 && lane_ev_valid[lane] === 1'b1) begin
                lane_code  = lane_ev_code[4*lane +: 4];
                lane_data  = lane_ev_data[16*lane +: 16];
                lane_total = lane_total + 1;
                $display("lane_event: %0d %0d %0d %0d", lane, lane_code,
                         lane_code >= 1 && lane_code <= 5 ? lane_count[5*lane + lane_code - 1] : -1, lane_data);

                // Keep each lane to one event per LANE_GAP cycles
                if (lane_last[lane] >= 0 && cycle - lane_last[lane] < LANE_GAP) begin
                    $display("tb_engine: lane %0d event %0d cycles after the one before it at cycle %0d",
                             lane, cycle - lane_last[lane], cycle);
                    errors = errors + 1;
                end
                lane_last[lane] = cycle;

                if (lane_code < 1 || lane_code > 5) begin
                    $display("tb_engine: lane %0d event code %0d at cycle %0d", lane, lane_code, cycle);
                    errors = errors + 1;
                end else begin
                    lane_index = lane_count[5*lane + lane_code - 1];
                    lane_count[5*lane + lane_code - 1] = lane_index + 1;
                    if (lane_code == 1)
                        lane_bytes[lane] = lane_bytes[lane] + lane_data;
                end

                // Check the order and the counts of each block
                // Code 1 is the lowest held kind, so it leaves at most one
                // gap after the block start, and the counts of codes 2 to 4
                // cover no more cycles than the block took.
                if (lane_check == 2 && lane_code >= 1 && lane_code <= 5 && lane_index >= LANE_BLOCKS) begin
                    $display("tb_engine: lane %0d has more than %0d blocks", lane, LANE_BLOCKS);
                    errors = errors + 1;
                end else if (lane_check == 2 && lane_code >= 2 && lane_code <= 5) begin
                    if (lane_index >= lane_count[5*lane + lane_code - 2]) begin
                        $display("tb_engine: lane %0d code %0d of block %0d before its code %0d at cycle %0d",
                                 lane, lane_code, lane_index, lane_code - 1, cycle);
                        errors = errors + 1;
                    end else if (lane_code <= 4) begin
                        if (lane_code == 2)
                            lane_end[LANE_BLOCKS*lane + lane_index] = cycle;
                        if (lane_data > lane_end[LANE_BLOCKS*lane + lane_index]
                                        - lane_begin[LANE_BLOCKS*lane + lane_index] + LANE_GAP + 4) begin
                            $display("tb_engine: lane %0d code %0d of block %0d counts %0d cycles in a block of at most %0d",
                                     lane, lane_code, lane_index, lane_data,
                                     lane_end[LANE_BLOCKS*lane + lane_index]
                                     - lane_begin[LANE_BLOCKS*lane + lane_index] + LANE_GAP + 4);
                            errors = errors + 1;
                        end
                    end
                end else if (lane_check == 2 && lane_code == 1) begin
                    lane_begin[LANE_BLOCKS*lane + lane_index] = cycle;
                end
            end
        end
    end

    // Account for every lane event that did not leave
    // Each block gives five lane events and two engine events (dispatch and
    // release), so EVENTS_LOST covers at least the ones not seen.
    task check_lane_events;
        input [31:0] events_lost;
        integer      needed;
        integer      counted;
        begin
            needed  = 7 * record_count - lane_total - engine_seen[1] - engine_seen[2];
            counted = events_lost;
            $display("tb_engine: %0d lane events, %0d dispatch and %0d release events for %0d blocks, EVENTS_LOST %0d",
                     lane_total, engine_seen[1], engine_seen[2], record_count, events_lost);
            if (counted < needed) begin
                $display("tb_engine: %0d events neither seen nor counted in EVENTS_LOST", needed - counted);
                errors = errors + 1;
            end
            if (lane_total > 5 * record_count) begin
                $display("tb_engine: %0d lane events, more than five per block", lane_total);
                errors = errors + 1;
            end
            if (lane_check == 2 && lane_total != 5 * record_count) begin
                $display("tb_engine: %0d lane events, expected %0d with every block long", lane_total,
                         5 * record_count);
                errors = errors + 1;
            end
            if (lane_check == 2)
                for (lane = 0; lane < 4; lane = lane + 1)
                    for (kind = 1; kind < 5; kind = kind + 1)
                        if (lane_count[5*lane + kind] != lane_count[5*lane]) begin
                            $display("tb_engine: lane %0d sent %0d events of code %0d and %0d of code 1",
                                     lane, lane_count[5*lane + kind], kind + 1, lane_count[5*lane]);
                            errors = errors + 1;
                        end
        end
    endtask

    // Read one register over the bus
    reg [31:0] register_value;

    task read_register;
        input [15:0] address;
        begin
            @(posedge clk);
            rb_req_valid <= 1'b1;
            rb_req_write <= 1'b0;
            rb_req_addr  <= address;
            @(posedge clk);
            while (!rb_req_ready)
                @(posedge clk);
            rb_req_valid <= 1'b0;
            while (!rb_rsp_valid)
                @(posedge clk);
            register_value = rb_rsp_rdata;
            if (rb_rsp_error) begin
                $display("tb_engine: register %h answered with an error", address);
                errors = errors + 1;
            end
            if (^rb_rsp_rdata === 1'bx) begin
                $display("tb_engine: register %h answered with unknown bits %b", address, rb_rsp_rdata);
                errors = errors + 1;
            end
        end
    endtask

    // Write one register over the bus
    task write_register;
        input [15:0] address;
        input [31:0] value;
        begin
            @(posedge clk);
            rb_req_valid <= 1'b1;
            rb_req_write <= 1'b1;
            rb_req_addr  <= address;
            rb_req_wdata <= value;
            @(posedge clk);
            while (!rb_req_ready)
                @(posedge clk);
            rb_req_valid <= 1'b0;
            rb_req_write <= 1'b0;
            while (!rb_rsp_valid)
                @(posedge clk);
            if (rb_rsp_error) begin
                $display("tb_engine: register %h write answered with an error", address);
                errors = errors + 1;
            end
        end
    endtask

    // Bad record rewind against a return of the spool ports
    // Each trial lays the same records, the bad one among them, at the
    // current in_commit, commits them, drops both ports a few cycles after
    // record_abort rises and rewinds in_commit to record_unit a given number
    // of cycles before or after the ports return. Once record_abort falls the
    // bad record is mended in memory and committed again, as the host's
    // resend would land it, and the trial ends when its last slot is done.
    integer    bad;
    integer    offset;
    integer    offset_first;
    integer    offset_last;
    integer    down;
    integer    down_first;
    integer    down_last;
    integer    trials;
    integer    lost_trials;
    integer    since;
    integer    word;
    integer    total_units;
    integer    slot_total;
    reg [19:0] base_in;
    reg [19:0] base_out;
    reg [19:0] slot_unit;
    reg [19:0] record_at;
    reg [63:0] template [0:32767];
    reg        stopped;

    // Lay the records of a trial and clear its slots
    task lay_trial;
        begin
            for (word = 0; word < 8 * total_units; word = word + 1) begin
                record_at = base_in + word[22:3];
                memory[memory_index({2'b00, record_at[18:0]}, word[2:0])] = template[word];
            end
            for (word = 0; word < 8 * slot_total; word = word + 1) begin
                slot_unit = base_out + word[22:3];
                memory[memory_index({2'b01, slot_unit[18:0]}, word[2:0])] = 64'd0;
            end
        end
    endtask

    // Begin a message with the name of the trial
    task show_trial;
        input         lost;
        input integer first;
        input integer second;
        if (lost)
            $write("tb_engine: lost delay %0d, %0d cycles: ", first, second);
        else
            $write("tb_engine: offset %0d, down %0d: ", first, second);
    endtask

    // Wait for the end of the abort, then send the record again mended
    task resend_record;
        input         lost;
        input integer first;
        input integer second;
        begin
            since = 0;
            while (!stopped && record_abort && since < 20000) begin
                @(posedge clk);
                since = since + 1;
            end
            if (!stopped && record_abort) begin
                show_trial(lost, first, second);
                $display("record_abort still high 20000 cycles after the rewind");
                errors = errors + 1;
                stopped = 1'b1;
            end
            if (!stopped) begin
                repeat (20) @(posedge clk);
                memory[memory_index({2'b00, record_unit[18:0]}, 3'd0)] =
                    memory[memory_index({2'b00, record_unit[18:0]}, 3'd0)] ^ 64'h0100;
                in_commit <= base_in + total_units[19:0];
            end
        end
    endtask

    // Wait for the last slot, then write the slots of the trial to the dump
    task finish_trial;
        input         lost;
        input integer first;
        input integer second;
        begin
            since = 0;
            while (!stopped && !(pointers_valid && out_done == base_out + slot_total[19:0]) && since < 100000) begin
                @(posedge clk);
                since = since + 1;
            end
            if (!stopped && since == 100000) begin
                show_trial(lost, first, second);
                $display("blocks stopped, out_done %h after 100000 cycles, expected %h",
                         out_done, base_out + slot_total[19:0]);
                errors = errors + 1;
                stopped = 1'b1;
            end
            if (!stopped) begin
                repeat (20) @(posedge clk);
                if (lost)
                    $fdisplay(file, "lost %0d %0d %05x", first, second, base_out);
                else
                    $fdisplay(file, "trial %0d %0d %05x", first, second, base_out);
                for (word = 0; word < 8 * slot_total; word = word + 1) begin
                    slot_unit = base_out + word[22:3];
                    $fdisplay(file, "%016x", memory[memory_index({2'b01, slot_unit[18:0]}, word[2:0])]);
                end
                base_in  = base_in + total_units[19:0];
                base_out = base_out + slot_total[19:0];
                if (lost)
                    lost_trials = lost_trials + 1;
                else
                    trials = trials + 1;
            end
        end
    endtask

    task run_trial;
        begin
            lay_trial;
            @(posedge clk);
            in_commit <= base_in + total_units[19:0];

            // Wait for the abort
            since = 0;
            while (!record_abort && since < 20000) begin
                @(posedge clk);
                since = since + 1;
            end
            if (!record_abort) begin
                $display("tb_engine: offset %0d, down %0d: no record_abort within 20000 cycles", offset, down);
                errors = errors + 1;
                stopped = 1'b1;
            end else if (record_unit != base_in + record_end[bad - 1] - in_start) begin
                $display("tb_engine: offset %0d, down %0d: record_unit %h, bad record at %h", offset, down,
                         record_unit, base_in + record_end[bad - 1] - in_start);
                errors = errors + 1;
            end

            // Drop the ports three cycles later and rewind around their return
            since = 0;
            while (!stopped && (since <= 3 + down || since <= 3 + down + offset)) begin
                if (since == 3)
                    port_up <= 1'b0;
                if (since == 3 + down)
                    port_up <= 1'b1;
                if (since == 3 + down + offset)
                    in_commit <= record_unit;
                @(posedge clk);
                since = since + 1;
            end

            // Send the record again once the engine has restarted
            resend_record(1'b0, offset, down);
            finish_trial(1'b0, offset, down);
        end
    endtask

    // Contents loss during a waiting abort
    // The records are laid again from in_free after the loss with the last
    // one spoiled, so that a second abort must follow the first. Set
    // +ring_lost_off=1 to keep ring_lost low, as a mem reset leaves it.
    reg        loss = 1'b0;
    reg        loss_before = 1'b0;
    reg        pointers_before = 1'b0;
    reg        abort_before = 1'b0;
    integer    abort_lost_cycles = 0;
    integer    down_requests = 0;
    integer    abort_rises = 0;
    integer    reads_taken = 0;
    integer    ring_lost_off;
    integer    delay;
    integer    delay_count;
    integer    delay_index;
    integer    delay_file;
    integer    lost_delay [0:63];
    integer    lost_cycles;
    integer    lost_first;
    integer    lost_last;
    integer    lost_early;
    integer    lost_late;
    integer    lost_start;
    integer    rises_seen;
    integer    reads_seen;
    reg [19:0] first_unit;
    reg [31:0] first_block;
    reg [19:0] lost_unit;
    reg [19:0] lost_slot;
    reg [19:0] lost_offset;
    reg [19:0] second_unit;
    reg [8*256-1:0] lost_path;

    // Count aborts, reads and requests with the ports down
    always @(posedge clk) begin
        if (loss_before && record_abort)
            abort_lost_cycles = abort_lost_cycles + 1;

        // Allow a request raised before the drop until the reset of the
        // data path, which follows port_up through the registered run flag
        if (!port_up && !pointers_before && in_req_valid)
            down_requests = down_requests + 1;

        if (record_abort && !abort_before)
            abort_rises = abort_rises + 1;
        if (in_req_valid && in_req_ready)
            reads_taken = reads_taken + 1;
        loss_before     <= loss;
        pointers_before <= pointers_valid;
        abort_before    <= record_abort;
    end

    task run_lost_trial;
        begin
            lay_trial;
            @(posedge clk);
            in_commit <= base_in + total_units[19:0];
            abort_lost_cycles = 0;
            down_requests = 0;

            // Wait for the first abort
            since = 0;
            while (!record_abort && since < 20000) begin
                @(posedge clk);
                since = since + 1;
            end
            first_unit  = base_in + record_end[bad - 1] - in_start;
            first_block = record_block;
            if (!record_abort) begin
                $display("tb_engine: lost delay %0d, %0d cycles: no record_abort within 20000 cycles",
                         delay, lost_cycles);
                errors = errors + 1;
                stopped = 1'b1;
            end else if (record_unit != first_unit || record_block != bad - 1) begin
                $display("tb_engine: lost delay %0d, %0d cycles: record_unit %h, record_block %h, expected %h and %0d",
                         delay, lost_cycles, record_unit, record_block, first_unit, bad - 1);
                errors = errors + 1;
            end

            // Lose the ring a given time after the abort
            if (!stopped) begin
                repeat (delay) @(posedge clk);
                rises_seen = abort_rises;
                if (in_free == first_unit)
                    lost_late = lost_late + 1;
                else
                    lost_early = lost_early + 1;
                port_up   <= 1'b0;
                loss      <= 1'b1;
                ring_lost <= !ring_lost_off;
                repeat (lost_cycles) @(posedge clk);

                // Return the ports and rewind to in_free over a scrambled ring
                lost_unit = in_free;
                lost_slot = out_done;
                port_up   <= 1'b1;
                loss      <= 1'b0;
                ring_lost <= 1'b0;
                in_commit <= lost_unit;
                lost_offset = lost_unit - base_in;
                for (word = 8 * lost_offset; word < 8 * total_units; word = word + 1) begin
                    record_at = base_in + word[22:3];
                    memory[memory_index({2'b00, record_at[18:0]}, word[2:0])] = {2{32'hDEAD_BEEF ^ word}};
                end
                lost_offset = lost_slot - base_out;
                for (word = 8 * lost_offset; word < 8 * slot_total; word = word + 1) begin
                    slot_unit = base_out + word[22:3];
                    memory[memory_index({2'b01, slot_unit[18:0]}, word[2:0])] = {2{32'hBAD0_5107 ^ word}};
                end
                reads_seen = reads_taken;
                @(posedge clk);

                // Check the abort, the error bit and the kept record
                read_register(16'h1000);
                repeat (10) @(posedge clk);
                if (abort_lost_cycles != 0) begin
                    $display("tb_engine: lost delay %0d, %0d cycles: record_abort high in %0d cycles of the ring loss",
                             delay, lost_cycles, abort_lost_cycles);
                    errors = errors + 1;
                end
                if (down_requests != 0) begin
                    $display("tb_engine: lost delay %0d, %0d cycles: input read requested in %0d cycles with the ports down",
                             delay, lost_cycles, down_requests);
                    errors = errors + 1;
                end
                if (register_value[2]) begin
                    $display("tb_engine: lost delay %0d, %0d cycles: record error bit set after the loss, STATUS %h",
                             delay, lost_cycles, register_value);
                    errors = errors + 1;
                end
                if (reads_taken != reads_seen) begin
                    $display("tb_engine: lost delay %0d, %0d cycles: %0d reads taken with in_commit at in_free %h",
                             delay, lost_cycles, reads_taken - reads_seen, lost_unit);
                    errors = errors + 1;
                end
                if (record_unit != first_unit || record_block != first_block) begin
                    $display("tb_engine: lost delay %0d, %0d cycles: record_unit %h, record_block %h changed by the loss",
                             delay, lost_cycles, record_unit, record_block);
                    errors = errors + 1;
                end

                // Send the records again, the bad one mended and the last one spoiled
                lost_offset = lost_unit - base_in;
                for (word = 8 * lost_offset; word < 8 * total_units; word = word + 1) begin
                    record_at = base_in + word[22:3];
                    memory[memory_index({2'b00, record_at[18:0]}, word[2:0])] = template[word];
                end
                memory[memory_index({2'b00, first_unit[18:0]}, 3'd0)] =
                    memory[memory_index({2'b00, first_unit[18:0]}, 3'd0)] ^ 64'h0100;
                second_unit = base_in + record_end[bad] - in_start;
                memory[memory_index({2'b00, second_unit[18:0]}, 3'd0)] =
                    memory[memory_index({2'b00, second_unit[18:0]}, 3'd0)] ^ 64'h0100;
                in_commit <= base_in + total_units[19:0];

                // Wait for the second record to be taken as a new one
                since = 0;
                while (!(record_abort && abort_rises != rises_seen) && since < 20000) begin
                    @(posedge clk);
                    since = since + 1;
                end
                if (since == 20000) begin
                    $display("tb_engine: lost delay %0d, %0d cycles: second bad record not taken, record_abort %b, record_unit %h, in_free %h",
                             delay, lost_cycles, record_abort, record_unit, in_free);
                    errors = errors + 1;
                    stopped = 1'b1;
                end else if (record_unit != second_unit || record_block != bad) begin
                    $display("tb_engine: lost delay %0d, %0d cycles: second abort names unit %h, block %h, expected %h and %0d",
                             delay, lost_cycles, record_unit, record_block, second_unit, bad);
                    errors = errors + 1;
                    stopped = 1'b1;
                end
            end

            // Rewind to the second record, whose unit record_unit holds, and send it again
            if (!stopped) begin
                repeat (3) @(posedge clk);
                in_commit <= second_unit;
            end
            resend_record(1'b1, delay, lost_cycles);
            finish_trial(1'b1, delay, lost_cycles);
        end
    endtask

    initial begin
        wait (rst_n);
        if (sweep) begin
            if (!$value$plusargs("bad=%d", bad))
                bad = 1;
            if (!$value$plusargs("offset_first=%d", offset_first))
                offset_first = -8;
            if (!$value$plusargs("offset_last=%d", offset_last))
                offset_last = 12;
            if (!$value$plusargs("down_first=%d", down_first))
                down_first = 6;
            if (!$value$plusargs("down_last=%d", down_last))
                down_last = 35;
            total_units = record_end[record_count - 1] - in_start;
            slot_total  = out_final - out_start;
            for (word = 0; word < 8 * total_units; word = word + 1) begin
                record_at = in_start + word[22:3];
                template[word] = memory[memory_index({2'b00, record_at[18:0]}, word[2:0])];
            end
            base_in  = in_start;
            base_out = out_start;
            trials   = 0;
            stopped  = 1'b0;
            file = $fopen(dump_path, "w");
            $display("tb_engine: sweep of offsets %0d to %0d and port-down times %0d to %0d, record %0d bad",
                     offset_first, offset_last, down_first, down_last, bad);
            for (offset = offset_first; offset <= offset_last && !stopped; offset = offset + 1) begin
                for (down = down_first; down <= down_last && !stopped; down = down + 1)
                    run_trial;
                $display("tb_engine: offset %0d done, %0d trials, %0d errors, cycle %0d", offset, trials, errors, cycle);
            end
            $display("tb_engine: %0d trials, in_free %h, out_done %h, %0d cycles", trials, in_free, out_done, cycle);

            // Sweep the ring loss against the abort
            lost_trials = 0;
            lost_early  = 0;
            lost_late   = 0;
            delay_count = 0;
            if ($value$plusargs("lost=%s", lost_path)) begin
                if (!$value$plusargs("lost_first=%d", lost_first))
                    lost_first = 6;
                if (!$value$plusargs("lost_last=%d", lost_last))
                    lost_last = 35;
                if (!$value$plusargs("ring_lost_off=%d", ring_lost_off))
                    ring_lost_off = 0;
                lost_start = cycle;
                delay_file = $fopen(lost_path, "r");
                while (delay_count < 64 && $fscanf(delay_file, "%d", lost_delay[delay_count]) == 1)
                    delay_count = delay_count + 1;
                $fclose(delay_file);
                $display("tb_engine: lost sweep of %0d delays after record_abort and ring losses of %0d to %0d cycles",
                         delay_count, lost_first, lost_last);
                if (ring_lost_off)
                    $display("tb_engine: ring_lost held low, as a mem reset leaves it");
                for (delay_index = 0; delay_index < delay_count && !stopped; delay_index = delay_index + 1) begin
                    delay = lost_delay[delay_index];
                    for (lost_cycles = lost_first; lost_cycles <= lost_last && !stopped; lost_cycles = lost_cycles + 1)
                        run_lost_trial;
                    $display("tb_engine: lost delay %0d done, %0d trials, %0d before and %0d after the blocks ahead finished, %0d errors, cycle %0d",
                             delay, lost_trials, lost_early, lost_late, errors, cycle);
                end
                $display("tb_engine: %0d lost trials, %0d before and %0d after the blocks ahead finished, %0d cycles",
                         lost_trials, lost_early, lost_late, cycle - lost_start);
            end
            $fclose(file);
            if (errors == 0 && !stopped)
                $display("tb_engine: PASS");
            else
                $display("tb_engine: FAIL with %0d errors", errors);
            $finish;
        end
    end

    // Finish when the last slot is complete
    initial begin
        wait (rst_n);
        wait (!sweep);

        // Hold dispatch for a while if asked
        if (hold_cycles > 0) begin
            write_register(16'h1004, 32'd1);
            commits_open = 1'b1;
            repeat (hold_cycles) @(posedge clk);
            read_register(16'h1008);
            if (register_value != 0) begin
                $display("tb_engine: %0d blocks dispatched while held", register_value);
                errors = errors + 1;
            end
            read_register(16'h1000);
            if (!register_value[12]) begin
                $display("tb_engine: no block waits while held, STATUS %h", register_value);
                errors = errors + 1;
            end
            write_register(16'h1004, 32'd0);
            $display("tb_engine: dispatch held for %0d cycles, STATUS %h", hold_cycles, register_value);
        end
        commits_open = 1'b1;

        while (!(committed == record_count && pointers_valid && out_done == out_final) && cycle < max_cycles)
            @(posedge clk);

        // Wait until the lanes have sent all five kinds they can hold
        repeat (50 + 5 * LANE_GAP) @(posedge clk);

        file = $fopen(dump_path, "w");
        for (k = 32768; k < 65536; k = k + 1)
            $fdisplay(file, "%016x", memory[k]);
        $fclose(file);

        read_register(16'h1000);
        $display("tb_engine: STATUS %h", register_value);
        if (register_value[2] != expect_error[0]) begin
            $display("tb_engine: record error bit is %0d, expected %0d", register_value[2], expect_error);
            errors = errors + 1;
        end
        read_register(16'h100C);
        $display("tb_engine: BLOCKS_DONE %0d", register_value);
        read_register(16'h1020);
        $display("tb_engine: EVENTS_LOST %0d", register_value);
        if (lane_check != 0)
            check_lane_events(register_value);
        for (k = 0; k < 4; k = k + 1) begin
            read_register(16'h1100 + 16 * k);
            $display("tb_engine: lane %0d bytes %0d", k, register_value);
            if (lane_check == 2 && register_value != lane_bytes[k]) begin
                $display("tb_engine: lane %0d block start events add up to %0d bytes", k, lane_bytes[k]);
                errors = errors + 1;
            end
            read_register(16'h1104 + 16 * k);
            $display("tb_engine: lane %0d busy cycles %0d", k, register_value);
        end

        // Check that an unknown address answers with an error
        @(posedge clk);
        rb_req_valid <= 1'b1;
        rb_req_addr  <= 16'h1FF0;
        @(posedge clk);
        rb_req_valid <= 1'b0;
        while (!rb_rsp_valid)
            @(posedge clk);
        if (!rb_rsp_error) begin
            $display("tb_engine: undecoded register answered without error");
            errors = errors + 1;
        end

        $display("tb_engine: in_free %h, out_done %h, expected out_done %h, %0d events, %0d cycles",
                 in_free, out_done, out_final, events_seen, cycle);
        if (out_done != out_final) begin
            $display("tb_engine: FAIL, out_done did not reach the last slot");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("tb_engine: PASS");
        else
            $display("tb_engine: FAIL with %0d errors", errors);
        $finish;
    end

endmodule
