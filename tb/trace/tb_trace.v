// Trace unit testbench

`timescale 1ns / 1ps

`define FAIL(message) begin check_errors = check_errors + 1; if (check_errors <= 8) $display message; end

module tb_trace;

    localparam SOURCES      = 8;
    localparam WINDOW       = 32768;
    localparam MAX_EVENTS   = 131072;
    localparam RECORD_WAIT  = 4 * SOURCES + 4;
    localparam QUEUE_WAIT   = 8 * SOURCES + 4;

    // Sources with a second queue entry, so that both depths are checked
    localparam [SOURCES-1:0] QUEUED = 8'b0101_0101;
    localparam TAKE_SLACK   = 2;
    localparam ARM_MARGIN   = 100;
    localparam FLUSH_LIMIT  = 400;
    localparam [15:0] TRACE_BASE = 16'h2000;
    localparam RING         = 8388608;
    localparam TOP          = 4096;

    localparam [11:0] REG_CONTROL       = 12'h000;
    localparam [11:0] REG_TRIGGER_VALUE = 12'h004;
    localparam [11:0] REG_TRIGGER_MASK  = 12'h008;
    localparam [11:0] REG_PRE_COUNT     = 12'h00C;
    localparam [11:0] REG_POST_COUNT    = 12'h010;
    localparam [11:0] REG_ISSUED        = 12'h014;
    localparam [11:0] REG_TRIGGER_INDEX = 12'h018;
    localparam [11:0] REG_START_INDEX   = 12'h01C;
    localparam [11:0] REG_WRITTEN       = 12'h020;
    localparam [11:0] REG_DROPPED       = 12'h024;
    localparam [11:0] REG_OVERFLOW      = 12'h028;
    localparam [11:0] REG_TIME_LOW      = 12'h02C;
    localparam [11:0] REG_TIME_HIGH     = 12'h030;
    localparam [11:0] REG_FILL          = 12'h034;
    localparam [11:0] REG_SEQUENCE      = 12'h038;
    localparam [11:0] REG_SEQ_VALUE     = 12'h03C;
    localparam [11:0] REG_SEQ_MASK      = 12'h040;
    localparam [11:0] REG_SEQ_COUNT     = 12'h044;
    localparam [11:0] REG_SEQ_WINDOW    = 12'h048;

    // Code 15 is never drawn at random, so only injected events can trigger.
    // Source 15 is never drawn either, because fill records carry it.
    localparam [3:0]  MARK_CODE = 4'hF;
    localparam [23:0] QUIET_MASK  = 24'h0F_0000;
    localparam [23:0] QUIET_VALUE = 24'h0F_0000;

    integer seed = 1;
    integer run_seed = 1;
    integer passed = 0;
    integer failed = 0;
    integer check_errors = 0;

    // Clocks
    reg core_clk = 1'b0;
    reg mem_clk  = 1'b0;
    real mem_half = 4.0;
    real mem_phase = 1.0;

    always #10.0 core_clk = ~core_clk;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        run_seed = seed;
        mem_half = 4.0 + 0.0007 * ((run_seed % 7) - 3);
        mem_phase = 0.5 + (run_seed % 13) * 0.61;
        #(mem_phase);
        forever #(mem_half) mem_clk = ~mem_clk;
    end

    // Resets
    reg core_rst_n = 1'b0;
    reg mem_rst_n  = 1'b0;
    reg sdram_cold = 1'b0;

    // Event sources
    reg [SOURCES-1:0]    ev_valid = {SOURCES{1'b0}};
    reg [4*SOURCES-1:0]  ev_source = 0;
    reg [4*SOURCES-1:0]  ev_code = 0;
    reg [16*SOURCES-1:0] ev_data = 0;

    // Register bus
    reg         rb_req_valid = 1'b0;
    wire        rb_req_ready;
    reg         rb_req_write = 1'b0;
    reg  [15:0] rb_req_addr  = 16'd0;
    reg  [31:0] rb_req_wdata = 32'd0;
    wire        rb_rsp_valid;
    wire [31:0] rb_rsp_rdata;
    wire        rb_rsp_error;

    // Spool write port
    wire        port_up;
    wire        req_valid;
    wire        req_ready;
    wire [20:0] req_addr;
    wire        wd_valid;
    wire        wd_ready;
    wire [63:0] wd_data;
    wire [7:0]  wd_mask;
    wire        wr_ack;
    wire [39:0] timestamp;

    integer core_edge = 0;
    reg     stall = 1'b0;

    dfl_trace_unit #(.SOURCES(SOURCES), .QUEUED(QUEUED)) dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .mem_clk      (mem_clk),
        .mem_rst_n    (mem_rst_n),
        .ev_valid     (ev_valid),
        .ev_source    (ev_source),
        .ev_code      (ev_code),
        .ev_data      (ev_data),
        .rb_req_valid (rb_req_valid),
        .rb_req_ready (rb_req_ready),
        .rb_req_write (rb_req_write),
        .rb_req_addr  (rb_req_addr),
        .rb_req_wdata (rb_req_wdata),
        .rb_rsp_valid (rb_rsp_valid),
        .rb_rsp_rdata (rb_rsp_rdata),
        .rb_rsp_error (rb_rsp_error),
        .port_up      (port_up),
        .req_valid    (req_valid),
        .req_ready    (req_ready),
        .req_addr     (req_addr),
        .wd_valid     (wd_valid),
        .wd_ready     (wd_ready),
        .wd_data      (wd_data),
        .wd_mask      (wd_mask),
        .wr_ack       (wr_ack),
        .sdram_cold   (sdram_cold),
        .timestamp    (timestamp)
    );

    spool_responder #(.WINDOW(WINDOW), .TOP(TOP)) ring (
        .clk       (mem_clk),
        .rst_n     (mem_rst_n),
        .core_edge (core_edge),
        .stall     (stall),
        .port_up   (port_up),
        .req_valid (req_valid),
        .req_ready (req_ready),
        .req_addr  (req_addr),
        .wd_valid  (wd_valid),
        .wd_ready  (wd_ready),
        .wd_data   (wd_data),
        .wd_mask   (wd_mask),
        .wr_ack    (wr_ack)
    );

    // Check bookkeeping
    task check_begin;
        check_errors = 0;
    endtask

    task check_end(input [8*40:1] name);
        begin
            if (check_errors == 0) begin
                passed = passed + 1;
                $display("check %0s: pass", name);
            end else begin
                failed = failed + 1;
                $display("check %0s: FAIL, %0d error(s)", name, check_errors);
            end
        end
    endtask

    function integer draw(input integer range);
        draw = $unsigned($random(seed)) % range;
    endfunction

    // Core cycle count and the timestamp it predicts
    integer epoch = 0;
    integer since_release = -1;
    integer ts_offset = 0;
    reg     offset_known = 1'b0;
    reg     core_seen_release = 1'b0;
    reg     mem_seen_release = 1'b0;
    integer ts_errors = 0;
    integer x_errors = 0;
    integer ready_in_reset = 0;
    integer reset_edges = 0;

    always @(posedge core_clk) begin
        core_edge <= core_edge + 1;

        if (core_rst_n) begin
            core_seen_release <= 1'b1;
            reset_edges = 0;
            since_release = since_release + 1;
            if (since_release == 4 && !offset_known) begin
                ts_offset = timestamp - 4;
                offset_known = 1'b1;
                $display("tb: timestamp is %0d at the fifth core edge after release", timestamp);
                if (ts_offset < -1 || ts_offset > 1) begin
                    ts_errors = ts_errors + 1;
                    $display("tb: FAIL timestamp %0d at the fifth edge after release", timestamp);
                end
            end else if (since_release >= 4 && timestamp !== since_release + ts_offset) begin
                ts_errors = ts_errors + 1;
                if (ts_errors <= 8)
                    $display("tb: FAIL timestamp %0d, expected %0d, epoch %0d", timestamp, since_release + ts_offset, epoch);
            end
        end else begin
            if (since_release >= 0)
                epoch = epoch + 1;
            since_release = -1;
            reset_edges = reset_edges + 1;
            if (rb_req_ready !== 1'b0 && (core_seen_release || reset_edges > 2)) begin
                ready_in_reset = ready_in_reset + 1;
                if (ready_in_reset <= 4)
                    $display("tb: FAIL rb_req_ready is %b during the core reset", rb_req_ready);
            end
        end

        // Look for unknown core outputs once reset has been released
        if (core_seen_release) begin
            if ((^{rb_req_ready, rb_rsp_valid, timestamp}) === 1'bx ||
                (rb_rsp_valid && (^{rb_rsp_rdata, rb_rsp_error}) === 1'bx)) begin
                x_errors = x_errors + 1;
                if (x_errors <= 4)
                    $display("tb: FAIL unknown core output: ready %b valid %b error %b timestamp %h",
                             rb_req_ready, rb_rsp_valid, rb_rsp_error, timestamp);
            end
        end
    end

    always @(posedge mem_clk) begin
        if (mem_rst_n)
            mem_seen_release <= 1'b1;
        if (mem_seen_release) begin
            if ((^{req_valid, wd_valid}) === 1'bx ||
                (req_valid && (^req_addr) === 1'bx) ||
                (wd_valid && (^{wd_data, wd_mask}) === 1'bx)) begin
                x_errors = x_errors + 1;
                if (x_errors <= 4)
                    $display("tb: FAIL unknown mem output: req %b %h wd %b %h %h",
                             req_valid, req_addr, wd_valid, wd_mask, wd_data);
            end
        end
    end

    // Offered events, in the order of their core edge
    reg [39:0] ev_ts     [0:MAX_EVENTS-1];
    integer    ev_epoch  [0:MAX_EVENTS-1];
    integer    ev_edge   [0:MAX_EVENTS-1];
    reg [2:0]  ev_port   [0:MAX_EVENTS-1];
    reg [23:0] ev_word   [0:MAX_EVENTS-1];
    integer    ev_record [0:MAX_EVENTS-1];
    reg [39:0] ev_rec_ts [0:MAX_EVENTS-1];
    integer    ev_count = 0;
    integer    port;

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            for (port = 0; port < SOURCES; port = port + 1) begin
                if (ev_valid[port] && ev_count < MAX_EVENTS) begin
                    ev_ts[ev_count]     = timestamp;
                    ev_epoch[ev_count]  = epoch;
                    ev_edge[ev_count]   = core_edge;
                    ev_port[ev_count]   = port;
                    ev_word[ev_count]   = {ev_source[4*port +: 4], ev_code[4*port +: 4], ev_data[16*port +: 16]};
                    ev_record[ev_count] = -1;
                    ev_count = ev_count + 1;
                end
            end
        end
    end

    // Issue times, seen on the front end's record port
    // A record is issued one cycle before it first shows on the port. The
    // records carry arrival times, so this is the only view of the issue.
    // A record issued in the 63 cycles after a cycle in which one waited at
    // the full record crossing is marked, because the sequence holds then.
    reg [39:0] issue_ts [0:WINDOW-1];
    reg        issue_held [0:WINDOW-1];
    reg        record_shown = 1'b0;
    reg        record_taken = 1'b0;
    integer    issue_edge = -100;
    integer    spacing_errors = 0;
    integer    last_issue_index = -1;
    integer    last_hold_ts = -1000;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            issue_edge = -100;
            last_hold_ts = -1000;
        end else if (dut.rec_valid && (!record_shown || record_taken)) begin
            if (dut.rec_index < WINDOW) begin
                issue_ts[dut.rec_index] = timestamp - 1;
                issue_held[dut.rec_index] = timestamp - 1 - last_hold_ts <= 63;
            end
            if (core_edge - issue_edge < 4) begin
                spacing_errors = spacing_errors + 1;
                if (spacing_errors <= 4)
                    $display("tb: FAIL record %0d issued %0d cycles after the one before it",
                             dut.rec_index, core_edge - issue_edge);
            end
            issue_edge = core_edge;
            last_issue_index = dut.rec_index;
        end
        if (core_rst_n && dut.rec_valid && !dut.rec_ready)
            last_hold_ts = timestamp;
        record_shown = core_rst_n && dut.rec_valid;
        record_taken = core_rst_n && dut.rec_valid && dut.rec_ready;
    end

    // Hold records at the front end, as a full ring writer does
    // Forcing the crossing's registered ready flag keeps its push and the
    // front end's view of it in step.
    task hold_records(input integer cycles);
        begin
            #1 force dut.u_records.wr_ready_q = 1'b0;
            repeat (cycles) @(posedge core_clk);
            #1 release dut.u_records.wr_ready_q;
        end
    endtask

    // Reset mem right after the next acknowledge, before the poll can carry it
    reg reset_on_ack = 1'b0;

    always @(posedge mem_clk)
        if (reset_on_ack && wr_ack === 1'b1) begin
            reset_on_ack = 1'b0;
            #1 mem_rst_n = 1'b0;
            repeat (20) @(posedge mem_clk);
            #1 mem_rst_n = 1'b1;
        end

    // Random sources with bursts, and single injected events
    reg         traffic = 1'b0;
    integer     start_rate [0:SOURCES-1];
    integer     burst_max  [0:SOURCES-1];
    integer     burst_left [0:SOURCES-1];
    integer     quiet_until [0:SOURCES-1];
    reg         inject [0:SOURCES-1];
    reg [23:0]  inject_word [0:SOURCES-1];
    integer     source;

    initial begin
        for (source = 0; source < SOURCES; source = source + 1) begin
            burst_left[source] = 0;
            quiet_until[source] = 0;
            inject[source] = 1'b0;
        end
    end

    always @(posedge core_clk) begin : sources
        integer p;
        for (p = 0; p < SOURCES; p = p + 1) begin
            if (inject[p]) begin
                ev_valid[p] <= 1'b1;
                {ev_source[4*p +: 4], ev_code[4*p +: 4], ev_data[16*p +: 16]} <= inject_word[p];
                inject[p] = 1'b0;
            end else if (!traffic || quiet_until[p] > core_edge) begin
                ev_valid[p] <= 1'b0;
            end else if (burst_left[p] > 0 || draw(1000) < start_rate[p]) begin
                if (burst_left[p] > 0)
                    burst_left[p] = burst_left[p] - 1;
                else
                    burst_left[p] = draw(burst_max[p]);
                ev_valid[p] <= 1'b1;
                ev_source[4*p +: 4] <= draw(15);
                ev_code[4*p +: 4] <= draw(15);
                ev_data[16*p +: 16] <= draw(65536);
            end else begin
                ev_valid[p] <= 1'b0;
            end
        end
    end

    // Offer one event on a source that has been quiet long enough to hold it
    task offer(input integer p, input [23:0] word);
        begin
            quiet_until[p] = core_edge + 2 * RECORD_WAIT + 4;
            repeat (2 * RECORD_WAIT) @(posedge core_clk);
            inject_word[p] = word;
            inject[p] = 1'b1;
            repeat (2) @(posedge core_clk);
        end
    endtask

    // Register bus driver and response monitor
    integer rb_outstanding = 0;
    integer rb_accept_edge = 0;
    integer rb_responses = 0;
    integer rb_errors = 0;
    reg [31:0] rb_last_rdata = 32'd0;
    reg        rb_last_error = 1'b0;
    reg        rb_last_write = 1'b0;
    reg [39:0] rb_accept_ts = 40'd0;

    always @(posedge core_clk) begin
        if (rb_rsp_valid === 1'b1) begin
            if (rb_outstanding == 0) begin
                rb_errors = rb_errors + 1;
                $display("tb: FAIL register response without a request");
            end else begin
                if (core_edge - rb_accept_edge > 16) begin
                    rb_errors = rb_errors + 1;
                    $display("tb: FAIL register response %0d cycles after the request", core_edge - rb_accept_edge);
                end
                if (rb_last_write && rb_rsp_rdata !== 32'd0) begin
                    rb_errors = rb_errors + 1;
                    $display("tb: FAIL write response carries data %h", rb_rsp_rdata);
                end
                rb_outstanding = rb_outstanding - 1;
            end
            rb_last_rdata <= rb_rsp_rdata;
            rb_last_error <= rb_rsp_error;
            rb_responses <= rb_responses + 1;
        end
        if (rb_req_valid && rb_req_ready === 1'b1 && core_rst_n) begin
            if (rb_outstanding != 0) begin
                rb_errors = rb_errors + 1;
                $display("tb: FAIL second register request taken before the first was answered");
            end
            rb_outstanding = rb_outstanding + 1;
            rb_accept_edge = core_edge;
            rb_accept_ts = timestamp;
            rb_last_write = rb_req_write;
        end
    end

    task bus(input write, input [11:0] offset, input [31:0] wdata, output [31:0] rdata, output error);
        integer waited;
        integer start;
        begin
            #1;
            rb_req_valid = 1'b1;
            rb_req_write = write;
            rb_req_addr = TRACE_BASE | offset;
            rb_req_wdata = wdata;
            @(posedge core_clk);
            waited = 0;
            while (!(rb_req_ready === 1'b1 && core_rst_n) && waited < 64) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            start = rb_responses;
            #1 rb_req_valid = 1'b0;
            waited = 0;
            while (rb_responses == start && waited < 40) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (rb_responses == start) begin
                rb_errors = rb_errors + 1;
                $display("tb: FAIL no register response at offset 0x%03h", offset);
                rdata = 32'hxxxx_xxxx;
                error = 1'b1;
            end else begin
                rdata = rb_last_rdata;
                error = rb_last_error;
            end
        end
    endtask

    reg [31:0] read_value;
    reg        read_error;

    task read(input [11:0] offset, output [31:0] value);
        begin
            bus(1'b0, offset, 32'd0, value, read_error);
            if (read_error !== 1'b0)
                `FAIL(("tb: FAIL read of offset 0x%03h answered with an error", offset))
        end
    endtask

    task write(input [11:0] offset, input [31:0] value);
        reg [31:0] ignored;
        begin
            bus(1'b1, offset, value, ignored, read_error);
            if (read_error !== 1'b0)
                `FAIL(("tb: FAIL write of offset 0x%03h answered with an error", offset))
        end
    endtask

    // Capture state
    integer    arm_edge = 0;
    reg [39:0] arm_ts = 40'd0;
    integer    arm_epoch = 0;
    integer    written_prefix = 0;

    task arm;
        begin
            write(REG_CONTROL, 32'd1);
            arm_edge = rb_accept_edge;
            arm_ts = rb_accept_ts;
            arm_epoch = epoch;
            written_prefix = 0;
        end
    endtask

    task configure(input [23:0] value, input [23:0] mask, input [31:0] pre, input [31:0] post);
        begin
            write(REG_TRIGGER_VALUE, value);
            write(REG_TRIGGER_MASK, mask);
            write(REG_PRE_COUNT, pre);
            write(REG_POST_COUNT, post);
        end
    endtask

    // Acknowledged records from index 0 in the current capture
    task advance_prefix;
        begin
            while (written_prefix < WINDOW && ring.mem_edge[written_prefix] >= arm_edge &&
                   ring.mem_acked[written_prefix])
                written_prefix = written_prefix + 1;
        end
    endtask

    // Read WRITTEN until it reaches ISSUED, checking it against acknowledged records
    task wait_written(input integer issued, input integer limit, output integer cycles);
        reg [31:0] written;
        integer start;
        integer ahead;
        begin
            start = core_edge;
            written = 0;
            ahead = 0;
            while (written != issued && core_edge - start < limit) begin
                read(REG_WRITTEN, written);
                advance_prefix;
                if ((written > written_prefix || written > issued) && ahead == 0) begin
                    ahead = 1;
                    `FAIL(("tb: FAIL WRITTEN reads %0d with %0d records acknowledged and %0d issued",
                           written, written_prefix, issued))
                end
                repeat (16) @(posedge core_clk);
            end
            cycles = core_edge - start;
            if (written != issued)
                `FAIL(("tb: FAIL WRITTEN reads %0d, not %0d, after %0d core cycles", written, issued, cycles))
            else
                $display("tb: WRITTEN reached %0d after %0d core cycles", issued, cycles);
        end
    endtask

    // Find the earliest unused event that a record can stand for

    function integer find_event(input integer index, input integer record_epoch, input [39:0] record_ts,
                                input [23:0] word, input integer wait_limit);
        integer low;
        integer high;
        integer middle;
        reg [39:0] earliest;
        integer k;
        begin
            earliest = record_ts > wait_limit ? record_ts - wait_limit : 40'd0;
            low = 0;
            high = ev_count;
            while (low < high) begin
                middle = (low + high) / 2;
                if (ev_epoch[middle] < record_epoch ||
                    (ev_epoch[middle] == record_epoch && ev_ts[middle] < earliest))
                    low = middle + 1;
                else
                    high = middle;
            end
            find_event = -1;
            for (k = low; k < ev_count && find_event < 0 && ev_epoch[k] == record_epoch && ev_ts[k] <= record_ts; k = k + 1)
                if ((ev_record[k] < 0 || ev_record[k] == index) && ev_word[k] == word)
                    find_event = k;
        end
    endfunction

    // Check the records 0 to count-1 of the current capture in the ring
    integer missing;
    reg [39:0] loss_end_ts;
    reg        loss_allowed;
    integer    loss_first_index;

    integer fill_records;

    task check_records(input integer count);
        integer i;
        integer k;
        reg [39:0] ts;
        reg [63:0] word;
        reg        late_seen;
        begin
            missing = 0;
            fill_records = 0;
            late_seen = 1'b0;
            if (count > WINDOW)
                `FAIL(("tb: FAIL %0d records exceed the %0d-record model", count, WINDOW))
            for (i = 0; i < count && i < WINDOW; i = i + 1) begin
                if (ring.mem_edge[i] < arm_edge) begin
                    missing = missing + 1;
                    if (!loss_allowed || late_seen)
                        `FAIL(("tb: FAIL record %0d of %0d was never written", i, count))
                end else begin
                    word = ring.mem_word[i];
                    ts = word[63:24];
                    if (loss_allowed && ts > loss_end_ts) begin
                        late_seen = 1'b1;
                        if (i < loss_first_index)
                            `FAIL(("tb: FAIL record %0d made after the mem reset (timestamp %0d) lies below index %0d issued before it",
                                   i, ts, loss_first_index))
                    end
                    if (word[23:16] == 8'hF0) begin
                        // Fill records count up from 0 in each capture and carry their issue time
                        if (word[15:0] !== fill_records[15:0] || ts !== issue_ts[i])
                            `FAIL(("tb: FAIL fill record %0d carries %0d at %0d, expected %0d at %0d",
                                   i, word[15:0], ts, fill_records[15:0], issue_ts[i]))
                        fill_records = fill_records + 1;
                    end else begin
                        // An event queued at the arm keeps its earlier arrival time
                        if (ts + QUEUE_WAIT < arm_ts)
                            `FAIL(("tb: FAIL record %0d has timestamp %0d, %0d cycles before the arm at %0d",
                                   i, ts, arm_ts - ts, arm_ts))
                        if (ts > issue_ts[i])
                            `FAIL(("tb: FAIL record %0d has timestamp %0d, after its issue at %0d", i, ts, issue_ts[i]))
                        k = find_event(i, arm_epoch, ts, word[23:0], 0);
                        if (k < 0) begin
                            `FAIL(("tb: FAIL record %0d (timestamp %0d, source %h, code %h, data %h) matches no event offered in that cycle",
                                   i, ts, word[23:20], word[19:16], word[15:0]))
                        end else begin
                            ev_record[k] = i;
                            ev_rec_ts[k] = issue_ts[i];
                        end
                    end
                end
            end

            // Look for records written past the end of the capture
            for (i = count; i < WINDOW; i = i + 1)
                if (ring.mem_edge[i] > arm_edge + ARM_MARGIN)
                    `FAIL(("tb: FAIL record %0d written after the arm, past the %0d records of the capture", i, count))
        end
    endtask

    // Check each lost event against the queue of its source
    // An event is lost exactly when the kept events before it fill its
    // source's queue of one or two entries, that is when the oldest of them
    // was issued after the event came.
    integer lost;
    integer lost_cycles;

    task check_drops(input integer from_edge, input integer to_edge);
        integer k;
        integer p;
        integer last_edge;
        reg [39:0] newer [0:SOURCES-1];
        reg [39:0] older [0:SOURCES-1];
        reg [39:0] freed;
        begin
            lost = 0;
            lost_cycles = 0;
            last_edge = -1;
            for (p = 0; p < SOURCES; p = p + 1) begin
                newer[p] = 0;
                older[p] = 0;
            end
            for (k = 0; k < ev_count; k = k + 1) begin
                if (ev_edge[k] >= from_edge && ev_edge[k] < to_edge) begin
                    p = ev_port[k];
                    freed = QUEUED[p] ? older[p] : newer[p];
                    if (ev_record[k] >= 0) begin
                        if (ev_ts[k] + TAKE_SLACK < freed)
                            `FAIL(("tb: FAIL event at %0d on source %0d kept while its queue was full until %0d", ev_ts[k], p, freed))
                        older[p] = newer[p];
                        newer[p] = ev_rec_ts[k];
                    end else begin
                        lost = lost + 1;
                        if (ev_edge[k] != last_edge)
                            lost_cycles = lost_cycles + 1;
                        last_edge = ev_edge[k];
                        if (ev_ts[k] > freed + TAKE_SLACK)
                            `FAIL(("tb: FAIL event at %0d on source %0d lost, queue had room since %0d", ev_ts[k], p, freed))
                    end
                end
            end
        end
    endtask

    // Find the trigger among the records of the capture
    function integer trigger_record(input integer count, input [23:0] value, input [23:0] mask);
        integer i;
        begin
            trigger_record = -1;
            for (i = 0; i < count && i < WINDOW && trigger_record < 0; i = i + 1)
                if (ring.mem_edge[i] >= arm_edge && ((ring.mem_word[i][23:0] ^ value) & mask) == 24'd0)
                    trigger_record = i;
        end
    endfunction

    task set_traffic(input integer level);
        integer p;
        begin
            for (p = 0; p < SOURCES; p = p + 1) begin
                start_rate[p] = level == 0 ? 0 : 2 + draw(level * 12);
                burst_max[p] = 1 + draw(p < 4 ? 4 : 24);
            end
            traffic = level != 0;
        end
    endtask

    task quiet;
        begin
            traffic = 1'b0;
            repeat (3 * RECORD_WAIT) @(posedge core_clk);
        end
    endtask

    task core_reset(input integer cycles);
        begin
            @(posedge core_clk);
            #1 core_rst_n = 1'b0;
            repeat (cycles) @(posedge core_clk);
            #1 core_rst_n = 1'b1;
        end
    endtask

    task mem_reset(input integer cycles);
        begin
            @(posedge mem_clk);
            #1 mem_rst_n = 1'b0;
            repeat (cycles) @(posedge mem_clk);
            #1 mem_rst_n = 1'b1;
        end
    endtask

    // Test sequence
    reg [31:0] value;
    reg [31:0] issued;
    reg [31:0] trigger_index;
    reg [31:0] start_index;
    reg [31:0] dropped_before;
    reg [31:0] dropped_after;
    reg [31:0] overflow_before;
    reg [31:0] overflow_after;
    reg [31:0] control;
    reg [23:0] marker;
    reg [23:0] trigger_value;
    reg [23:0] trigger_mask;
    reg [31:0] pre_count;
    reg [31:0] post_count;
    reg [31:0] expected;
    integer    phase_start;
    integer    phase_end;
    integer    flush_cycles;
    integer    accept_delay;
    integer    expected_trigger;
    integer    n;
    integer    flip;
    integer    k_slot;
    reg [39:0] target_ts;

    // Set up a trigger that only the marker meets, and arm
    task trigger_setup(input [31:0] pre, input [31:0] post);
        reg [31:0] word;
        begin
            trigger_mask = QUIET_MASK | ($random(seed) & 24'hF0_FFFF);
            word = $random(seed);
            marker = {word[23:20], MARK_CODE, word[15:0]};
            trigger_value = marker ^ ($random(seed) & ~trigger_mask);
            pre_count = pre;
            post_count = post;
            configure(trigger_value, trigger_mask, pre_count, post_count);
            arm;
        end
    endtask

    // Wait for the end of a triggered capture and check it
    task trigger_finish(input integer tail, input [8*40:1] written_name, input [8*40:1] capture_name);
        integer polls;
        begin
            polls = 0;
            control = 0;
            while (!control[2] && polls < 100) begin
                repeat (50) @(posedge core_clk);
                read(REG_CONTROL, control);
                polls = polls + 1;
            end
            repeat (tail) @(posedge core_clk);
            quiet;

            check_begin;
            read(REG_ISSUED, issued);
            wait_written(issued, 4000, flush_cycles);
            check_end(written_name);

            check_begin;
            read(REG_CONTROL, control);
            read(REG_TRIGGER_INDEX, trigger_index);
            read(REG_START_INDEX, start_index);
            if (control[2:1] !== 2'b11)
                `FAIL(("tb: FAIL CONTROL reads %b after the trigger and its records", control[2:0]))
            check_records(issued);
            expected_trigger = trigger_record(issued, trigger_value, trigger_mask);
            $display("tb: trigger at record %0d, %0d issued, PRE_COUNT %0d, POST_COUNT %0d",
                     trigger_index, issued, pre_count, post_count);
            if (expected_trigger < 0)
                `FAIL(("tb: FAIL no record in the ring matches the trigger"))
            else if (ring.mem_word[expected_trigger][23:0] !== marker)
                `FAIL(("tb: FAIL record %0d matches the trigger but is not the marker", expected_trigger))
            if (trigger_index !== expected_trigger)
                `FAIL(("tb: FAIL TRIGGER_INDEX %0d, first match at record %0d", trigger_index, expected_trigger))
            if (issued !== trigger_index + post_count + 1)
                `FAIL(("tb: FAIL ISSUED %0d, expected %0d after the trigger", issued, trigger_index + post_count + 1))
            expected = trigger_index > pre_count ? trigger_index - pre_count : 0;
            if (start_index !== expected)
                `FAIL(("tb: FAIL START_INDEX %0d, expected %0d", start_index, expected))
            check_end(capture_name);
        end
    endtask

    // Sequenced trigger widths
    localparam SEQ_COUNT_BITS  = 8;
    localparam SEQ_WINDOW_BITS = 16;
    localparam [23:0] CODE_MASK = 24'h0F_0000;

    // Words for the directed cases, told apart by their code
    localparam [23:0] WORD_A       = 24'h1D_0A00;
    localparam [23:0] WORD_B       = 24'h1E_0B00;
    localparam [23:0] WORD_NEUTRAL = 24'h1C_0C00;

    // Sequence model. It replays the records of a capture in index order,
    // which is their issue order, with the issue time of each.
    integer    model_trigger;
    integer    model_stage;
    integer    model_count;
    integer    cover_early_b = 0;
    integer    cover_both = 0;
    integer    cover_window_a = 0;
    integer    cover_expired = 0;
    integer    cover_fill = 0;
    integer    cover_late_b = 0;
    integer    early_directed = 0;
    integer    cover_held = 0;
    integer    cover_held_early_b = 0;
    integer    cover_fill_b = 0;

    reg        seq_on;
    reg [23:0] seq_a_value;
    reg [23:0] seq_a_mask;
    integer    seq_count_a;
    integer    seq_window;

    task sequence_model(input integer count);
        integer    i;
        reg [63:0] word;
        reg [39:0] a_issue;
        reg [39:0] a_stamp;
        reg        match_a;
        reg        match_b;
        reg [7:0]  stamp_step;
        begin
            model_trigger = -1;
            model_stage = 0;
            model_count = 0;
            a_issue = 0;
            a_stamp = 0;
            for (i = 0; i < count && i < WINDOW && model_trigger < 0; i = i + 1) begin
                word = ring.mem_word[i];
                match_a = ((word[23:0] ^ seq_a_value) & seq_a_mask) == 24'd0;
                match_b = ((word[23:0] ^ trigger_value) & trigger_mask) == 24'd0;

                // Let the window run out, and judge an event of that cycle in stage A
                if (seq_on && model_stage == 1 && seq_window != 0 && issue_ts[i] >= a_issue + seq_window) begin
                    if (issue_ts[i] == a_issue + seq_window && match_a)
                        cover_window_a = cover_window_a + 1;
                    cover_expired = cover_expired + 1;
                    model_stage = 0;
                    model_count = 0;
                end

                if (!seq_on) begin
                    if (match_b)
                        model_trigger = i;
                end else if (word[23:16] == 8'hF0) begin
                    if (match_a || match_b)
                        cover_fill = cover_fill + 1;
                    if (model_stage == 1 && match_b)
                        cover_fill_b = cover_fill_b + 1;
                end else if (issue_held[i]) begin
                    // Issued in the hold after back-pressure, so it moves nothing
                    if (match_a || match_b)
                        cover_held = cover_held + 1;
                    if (model_stage == 1 && match_b && word[63:24] < a_stamp && issue_ts[i] > a_issue + 63)
                        cover_held_early_b = cover_held_early_b + 1;
                end else if (model_stage == 0) begin
                    if (match_a) begin
                        model_count = model_count + 1;
                        if (model_count == (seq_count_a == 0 ? 256 : seq_count_a)) begin
                            model_stage = 1;
                            a_issue = issue_ts[i];
                            a_stamp = word[63:24];
                            if (match_b)
                                cover_both = cover_both + 1;
                        end
                    end
                end else if (match_b) begin
                    // Compare eight stamp bits, and only in the 63 cycles after A
                    stamp_step = word[31:24] - a_stamp[7:0];
                    if (issue_ts[i] <= a_issue + 63 && stamp_step[7]) begin
                        cover_early_b = cover_early_b + 1;
                    end else begin
                        if (word[63:24] < a_stamp)
                            cover_late_b = cover_late_b + 1;
                        model_trigger = i;
                    end
                end
            end
        end
    endtask

    // Offer A, B and random events on random sources in two cycles in a row
    // The round robin then issues some events of the first cycle after
    // those of the second, so a B can follow an A that it was stamped before.
    task volley;
        integer    p;
        integer    kind;
        reg [23:0] word;
        begin
            #1;
            for (p = 0; p < 2 * SOURCES; p = p + 1) begin
                kind = draw(3);
                word = (draw(15) << 20) | draw(65536);
                word[19:16] = kind == 2 ? draw(15) : 4'hF;
                word[15] = kind == 1;
                if (p == SOURCES) begin
                    @(posedge core_clk);
                    #1;
                end
                if (!inject[p % SOURCES] && draw(2) == 0) begin
                    inject_word[p % SOURCES] = word;
                    inject[p % SOURCES] = 1'b1;
                end
            end
            @(posedge core_clk);
        end
    endtask

    // Program the sequence and the trigger, then arm
    task sequence_setup(input on, input [23:0] a_value, input [23:0] a_mask, input integer count_a,
                        input integer window, input [23:0] b_value, input [23:0] b_mask, input [31:0] post);
        begin
            write(REG_CONTROL, 32'd0);
            seq_on = on;
            seq_a_value = a_value;
            seq_a_mask = a_mask;
            seq_count_a = count_a;
            seq_window = window;
            trigger_value = b_value;
            trigger_mask = b_mask;
            pre_count = 0;
            post_count = post;
            configure(b_value, b_mask, 0, post);
            write(REG_SEQ_VALUE, a_value);
            write(REG_SEQ_MASK, a_mask);
            write(REG_SEQ_COUNT, count_a);
            write(REG_SEQ_WINDOW, window);
            write(REG_SEQUENCE, on);
            last_issue_index = -1;
            arm;
        end
    endtask

    // Offer one event at the next core edge, on a source whose queue is empty
    task inject_now(input integer p, input [23:0] word);
        begin
            #1;
            inject_word[p] = word;
            inject[p] = 1'b1;
            @(posedge core_clk);
            #1;
        end
    endtask

    task wait_issue(input integer index);
        integer waited;
        begin
            waited = 0;
            while (last_issue_index < index && waited < 400) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (last_issue_index < index)
                `FAIL(("tb: FAIL record %0d not issued within 400 cycles", index))
            #1;
        end
    endtask

    // Offer an event so that it is issued at a given time, on a quiet front end
    integer issue_latency = 0;
    integer window_cycles;

    task inject_at(input integer p, input [23:0] word, input [39:0] target, input integer index);
        begin
            #1;
            while (timestamp + 1 + issue_latency < target) begin
                @(posedge core_clk);
                #1;
            end
            inject_now(p, word);
            wait_issue(index);
            if (issue_ts[index] !== target)
                `FAIL(("tb: FAIL record %0d issued at %0d, the case needs %0d", index, issue_ts[index], target))
        end
    endtask

    task inject_measure(input integer p, input [23:0] word, input integer index);
        reg [39:0] offered;
        begin
            #1;
            offered = timestamp;
            inject_now(p, word);
            wait_issue(index);
            issue_latency = issue_ts[index] - offered - 1;
        end
    endtask

    // End a capture, wait for its records and compare the trigger with the model
    task sequence_finish(input integer tail);
        reg [31:0] seen;
        integer    polls;
        begin
            polls = 0;
            control = 0;
            while (!control[2] && polls < tail / 50 + 1) begin
                repeat (50) @(posedge core_clk);
                read(REG_CONTROL, control);
                polls = polls + 1;
            end
            quiet;
            read(REG_CONTROL, control);
            if (!control[2])
                write(REG_CONTROL, 32'd0);
            repeat (8) @(posedge core_clk);
            read(REG_ISSUED, issued);
            wait_written(issued, 4000, flush_cycles);
            read(REG_TRIGGER_INDEX, trigger_index);
            sequence_model(issued);
            $display("tb: %0d records, model trigger %0d, RTL %0s %0d, COUNT_A %0d, WINDOW %0d",
                     issued, model_trigger, control[1] ? "trigger" : "no trigger", trigger_index,
                     seq_count_a, seq_window);
            if (model_trigger < 0) begin
                if (control[1])
                    `FAIL(("tb: FAIL trigger at record %0d, the model has none", trigger_index))
            end else begin
                if (!control[1])
                    `FAIL(("tb: FAIL no trigger, the model fires at record %0d", model_trigger))
                else if (trigger_index !== model_trigger)
                    `FAIL(("tb: FAIL trigger at record %0d, the model fires at record %0d", trigger_index, model_trigger))
                else if (control[2] && issued !== model_trigger + post_count + 1)
                    `FAIL(("tb: FAIL ISSUED %0d after the trigger at %0d with POST_COUNT %0d", issued, model_trigger,
                           post_count))
            end
        end
    endtask

    // Read the stage and the count reached in A
    task expect_stage(input integer stage, input integer count);
        begin
            read(REG_CONTROL, control);
            if (control[4] !== stage[0] || control[31:16] !== count[15:0])
                `FAIL(("tb: FAIL CONTROL shows stage %0d count %0d, expected stage %0d count %0d",
                       control[4], control[31:16], stage, count))
        end
    endtask

    initial begin
        $display("tb: seed %0d, mem125 half period %0.4f ns", seed, mem_half);
        loss_allowed = 1'b0;
        loss_end_ts = 0;
        set_traffic(0);

        // Release mem, then core, each on its own clock
        repeat (3) @(posedge core_clk);
        mem_reset(4 + draw(8));
        repeat (2 + draw(5)) @(posedge core_clk);
        core_reset(1);
        repeat (10) @(posedge core_clk);

        // Read every register after reset
        check_begin;
        read(REG_CONTROL, value);
        if (value[2:0] !== 3'b000)
            `FAIL(("tb: FAIL CONTROL reads %h after reset", value))
        read(REG_ISSUED, value);
        if (value !== 0) `FAIL(("tb: FAIL ISSUED reads %0d after reset", value))
        read(REG_WRITTEN, value);
        if (value !== 0) `FAIL(("tb: FAIL WRITTEN reads %0d after reset", value))
        read(REG_DROPPED, value);
        if (value !== 0) `FAIL(("tb: FAIL DROPPED reads %0d after reset", value))
        read(REG_OVERFLOW, value);
        if (value !== 0) `FAIL(("tb: FAIL OVERFLOW reads %0d after reset", value))
        read(REG_TRIGGER_INDEX, value);
        read(REG_START_INDEX, value);
        read(REG_TIME_LOW, value);
        if (value < rb_accept_ts[31:0] || value > rb_accept_ts[31:0] + 16)
            `FAIL(("tb: FAIL TIME_LOW %0d, request taken at timestamp %0d", value, rb_accept_ts))
        read(REG_TIME_HIGH, value);
        if (value !== 0) `FAIL(("tb: FAIL TIME_HIGH reads %0d", value))
        check_end("registers after reset");

        // Write and read back the settings
        check_begin;
        for (n = 0; n < 4; n = n + 1) begin
            trigger_value = $random(seed);
            trigger_mask = $random(seed);
            pre_count = draw(1 << 23);
            post_count = draw(1 << 23);
            configure(trigger_value, trigger_mask, pre_count, post_count);
            read(REG_TRIGGER_VALUE, value);
            if (value !== {8'd0, trigger_value}) `FAIL(("tb: FAIL TRIGGER_VALUE reads %h, wrote %h", value, trigger_value))
            read(REG_TRIGGER_MASK, value);
            if (value !== {8'd0, trigger_mask}) `FAIL(("tb: FAIL TRIGGER_MASK reads %h, wrote %h", value, trigger_mask))
            read(REG_PRE_COUNT, value);
            if (value !== pre_count) `FAIL(("tb: FAIL PRE_COUNT reads %0d, wrote %0d", value, pre_count))
            read(REG_POST_COUNT, value);
            if (value !== post_count) `FAIL(("tb: FAIL POST_COUNT reads %0d, wrote %0d", value, post_count))
            write(REG_FILL, n);
            read(REG_FILL, value);
            if (value !== n % 2) `FAIL(("tb: FAIL FILL reads %0d, wrote %0d", value, n))
        end
        write(REG_FILL, 0);
        check_end("settings read back");

        // Access offsets that no register decodes
        check_begin;
        for (n = 0; n < 6; n = n + 1) begin
            case (n)
                0: expected = 12'h04C;
                1: expected = 12'h050;
                2: expected = 12'h0FC;
                3: expected = 12'h3FC;
                4: expected = 12'h800;
                default: expected = 12'hFFC;
            endcase
            bus(1'b0, expected[11:0], 32'd0, value, read_error);
            if (read_error !== 1'b1)
                `FAIL(("tb: FAIL read of undefined offset 0x%03h gave no error", expected[11:0]))
            bus(1'b1, expected[11:0], 32'hFFFF_FFFF, value, read_error);
            if (read_error !== 1'b1)
                `FAIL(("tb: FAIL write of undefined offset 0x%03h gave no error", expected[11:0]))
        end
        read(REG_POST_COUNT, value);
        if (value !== post_count)
            `FAIL(("tb: FAIL POST_COUNT changed to %0d by undefined writes", value))
        check_end("undefined offsets");

        // Capture without a trigger under random bursts from every source
        $display("tb: untriggered capture under random traffic");
        configure(QUIET_VALUE, QUIET_MASK, 0, 32'h7F_FFFF);
        arm;
        read(REG_DROPPED, dropped_before);
        read(REG_OVERFLOW, overflow_before);
        phase_start = core_edge;
        set_traffic(3);
        repeat (16000) @(posedge core_clk);
        quiet;
        phase_end = core_edge;
        read(REG_ISSUED, issued);
        read(REG_DROPPED, dropped_after);
        read(REG_OVERFLOW, overflow_after);
        $display("tb: %0d events offered, %0d issued, %0d dropped",
                 ev_count, issued, dropped_after - dropped_before);

        check_begin;
        wait_written(issued, 4000, flush_cycles);
        check_end("written after idle flush");

        check_begin;
        check_records(issued);
        check_end("records of the capture");

        check_begin;
        check_drops(phase_start, phase_end);
        if (lost != dropped_after - dropped_before)
            `FAIL(("tb: FAIL %0d events lost in %0d cycles, DROPPED rose by %0d", lost, lost_cycles, dropped_after - dropped_before))
        if (overflow_after != overflow_before)
            `FAIL(("tb: FAIL OVERFLOW rose by %0d without back-pressure", overflow_after - overflow_before))
        if (lost == 0)
            `FAIL(("tb: FAIL the traffic lost no event, so DROPPED was not exercised"))
        check_end("dropped events");

        check_begin;
        read(REG_CONTROL, control);
        if (control[2:0] !== 3'b001)
            `FAIL(("tb: FAIL CONTROL reads %b during an untriggered capture", control[2:0]))
        check_end("control while armed");

        // Complete a partial burst with a second write that runs into the next burst
        $display("tb: partial bursts");
        check_begin;
        if (issued % 8 == 0) begin
            for (n = 0; n < 5; n = n + 1)
                offer(draw(SOURCES), {4'd1, 4'd2, 16'h0300 + n[7:0]});
            issued = issued + 5;
            repeat (RECORD_WAIT) @(posedge core_clk);
            wait_written(issued, FLUSH_LIMIT, flush_cycles);
        end
        n = 11 - issued % 8;
        $display("tb: %0d records in the partial burst, %0d more offered", issued % 8, n);
        for (flip = 0; flip < n; flip = flip + 1)
            offer(draw(SOURCES), {4'd3, 4'd4, 16'h0500 + flip[7:0]});
        issued = issued + n;
        repeat (RECORD_WAIT) @(posedge core_clk);
        wait_written(issued, FLUSH_LIMIT, flush_cycles);
        offer(draw(SOURCES), {4'd5, 4'd6, 16'h0700});
        offer(draw(SOURCES), {4'd5, 4'd6, 16'h0701});
        issued = issued + 2;
        repeat (RECORD_WAIT) @(posedge core_clk);
        wait_written(issued, FLUSH_LIMIT, flush_cycles);
        read(REG_ISSUED, value);
        if (value !== issued)
            `FAIL(("tb: FAIL ISSUED reads %0d after single events, expected %0d", value, issued))
        check_records(issued);
        check_end("partial burst completed");

        // Fill every free record slot under light traffic, then stop
        $display("tb: fill records under random traffic");
        configure(QUIET_VALUE, QUIET_MASK, 0, 32'h7F_FFFF);
        write(REG_FILL, 1);
        arm;
        set_traffic(1);
        repeat (4000 + draw(400)) @(posedge core_clk);
        write(REG_CONTROL, 32'd0);
        phase_end = rb_accept_edge;
        write(REG_FILL, 0);
        quiet;
        check_begin;
        read(REG_ISSUED, issued);
        wait_written(issued, 4000, flush_cycles);
        check_records(issued);
        n = (phase_end - arm_edge) / 4;
        $display("tb: %0d records in %0d armed cycles, %0d of them fill records",
                 issued, phase_end - arm_edge, fill_records);
        if (issued < n - 2 || issued > n + 2)
            `FAIL(("tb: FAIL %0d records issued in %0d armed cycles with fill on", issued, phase_end - arm_edge))
        if (fill_records == 0 || fill_records == issued)
            `FAIL(("tb: FAIL %0d fill records among %0d, so events and fill did not mix", fill_records, issued))
        check_end("fill records at the full rate");

        // Arm again in mid-traffic with a trigger set up
        $display("tb: triggered capture, armed again in mid-traffic");
        set_traffic(3);
        repeat (1500) @(posedge core_clk);
        trigger_setup(20 + draw(60), 150 + draw(200));
        check_begin;
        read(REG_ISSUED, value);
        if (value > 8)
            `FAIL(("tb: FAIL ISSUED reads %0d right after arming again", value))
        read(REG_CONTROL, control);
        if (control[2:0] !== 3'b001)
            `FAIL(("tb: FAIL CONTROL reads %b right after arming", control[2:0]))
        check_end("arming again restarts");

        // Offer decoys that miss the trigger in one masked bit, then the marker
        repeat (2000) @(posedge core_clk);
        for (n = 0; n < 4; n = n + 1) begin
            flip = draw(24);
            while (!trigger_mask[flip])
                flip = draw(24);
            offer(n % SOURCES, marker ^ (24'd1 << flip));
        end
        repeat (200) @(posedge core_clk);
        offer(5, marker);
        trigger_finish(500, "written after arming again", "trigger and post count");

        // Capture interrupted by a mem reset
        $display("tb: mem reset in mid-capture");
        configure(QUIET_VALUE, QUIET_MASK, 0, 32'h7F_FFFF);
        arm;
        set_traffic(3);
        repeat (1500 + draw(1000)) @(posedge core_clk);
        check_begin;
        ring.up_delay = run_seed % 2 ? 0 : 10 + draw(30);
        $display("tb: port_up rises %0d mem cycles after the release", ring.up_delay);
        mem_reset(20 + draw(40));
        loss_end_ts = timestamp + ARM_MARGIN;
        read(REG_ISSUED, value);
        loss_first_index = value;
        @(posedge mem_clk);
        repeat (3000) @(posedge core_clk);
        quiet;
        read(REG_ISSUED, issued);
        repeat (1000) @(posedge core_clk);
        read(REG_WRITTEN, value);
        if (value > issued)
            `FAIL(("tb: FAIL WRITTEN %0d above ISSUED %0d after the mem reset", value, issued))
        advance_prefix;
        if (value > written_prefix)
            `FAIL(("tb: FAIL WRITTEN %0d passes the first %0d records, the ones in the ring before the gap",
                   value, written_prefix))
        read(REG_CONTROL, control);
        if (control[3] !== 1'b1)
            `FAIL(("tb: FAIL BROKEN not set after the mem reset in mid-capture"))
        loss_allowed = 1'b1;
        check_records(issued);
        loss_allowed = 1'b0;
        ring.up_delay = 0;
        $display("tb: %0d of %0d records lost to the mem reset, first request %0d mem cycles after release",
                 missing, issued, ring.first_transfer);
        if (missing > 2100)
            `FAIL(("tb: FAIL %0d records lost, more than the writer holds", missing))
        check_end("mem reset in mid-capture");

        // Lost SDRAM contents mark the capture broken until the next arm
        check_begin;
        arm;
        read(REG_CONTROL, control);
        if (control[3] !== 1'b0)
            `FAIL(("tb: FAIL BROKEN still set after the arm"))
        write(REG_CONTROL, 32'd0);
        sdram_cold = 1'b1;
        repeat (8) @(posedge core_clk);
        sdram_cold = 1'b0;
        repeat (8) @(posedge core_clk);
        read(REG_CONTROL, control);
        if (control[3] !== 1'b1)
            `FAIL(("tb: FAIL BROKEN not held after the SDRAM contents were lost"))
        check_end("BROKEN from lost SDRAM contents");

        // Capture interrupted by a core reset, with a read in the first cycle after it
        $display("tb: core reset in mid-capture");
        configure(QUIET_VALUE, QUIET_MASK, 0, 32'h7F_FFFF);
        arm;
        read(REG_CONTROL, control);
        if (control[3] !== 1'b0)
            `FAIL(("tb: FAIL BROKEN still set after the arm"))
        set_traffic(3);
        repeat (1000 + draw(1000)) @(posedge core_clk);
        check_begin;
        @(posedge core_clk);
        #1 core_rst_n = 1'b0;
        repeat (3 + draw(12)) @(posedge core_clk);
        accept_delay = core_edge;
        #1 core_rst_n = 1'b1;
        bus(1'b0, REG_CONTROL, 32'd0, control, read_error);
        accept_delay = rb_accept_edge - accept_delay - 1;
        $display("tb: first read after the core reset taken %0d cycles after release", accept_delay);
        if (read_error !== 1'b0 || control[3:0] !== 4'b0000)
            `FAIL(("tb: FAIL CONTROL reads %b, error %b, after the core reset", control[3:0], read_error))
        read(REG_ISSUED, value);
        if (value !== 0)
            `FAIL(("tb: FAIL ISSUED reads %0d after the core reset", value))
        read(REG_TIME_LOW, value);
        if (value > 64)
            `FAIL(("tb: FAIL TIME_LOW reads %0d soon after the core reset", value))
        check_end("core reset in mid-capture");

        // Capture after the core reset with a long pre-trigger count
        repeat (400) @(posedge core_clk);
        trigger_setup(100000, 20 + draw(40));
        repeat (1500) @(posedge core_clk);
        offer(2, marker);
        trigger_finish(300, "written after a core reset", "capture after core reset");

        // Hold the write port off until record slots are lost, then stop the capture
        $display("tb: back-pressure from the ring writer");
        configure(QUIET_VALUE, QUIET_MASK, 0, 32'h7F_FFFF);
        arm;
        read(REG_OVERFLOW, overflow_before);
        set_traffic(6);
        #1 stall = 1'b1;
        repeat (12000) @(posedge core_clk);
        #1 stall = 1'b0;
        repeat (2000) @(posedge core_clk);
        check_begin;
        write(REG_CONTROL, 32'd0);
        repeat (100) @(posedge core_clk);
        read(REG_ISSUED, issued);
        read(REG_CONTROL, control);
        if (control[0] !== 1'b0)
            `FAIL(("tb: FAIL CONTROL still armed after writing 0"))
        repeat (400) @(posedge core_clk);
        read(REG_ISSUED, value);
        if (value !== issued)
            `FAIL(("tb: FAIL ISSUED rose from %0d to %0d after the stop", issued, value))
        quiet;
        check_end("stop by writing 0");

        check_begin;
        wait_written(issued, 8000, flush_cycles);
        check_end("written after back-pressure");

        // Events held through the stall keep the time they arrived
        check_begin;
        read(REG_OVERFLOW, overflow_after);
        $display("tb: OVERFLOW rose by %0d, %0d issued", overflow_after - overflow_before, issued);
        if (overflow_after == overflow_before)
            `FAIL(("tb: FAIL OVERFLOW did not rise under back-pressure"))
        check_records(issued);
        check_end("records under back-pressure");

        // Sequenced trigger
        $display("tb: sequenced trigger");
        quiet;
        check_begin;
        for (n = 0; n < 4; n = n + 1) begin
            value = $random(seed);
            write(REG_SEQUENCE, value);
            read(REG_SEQUENCE, expected);
            if (expected !== {31'd0, value[0]}) `FAIL(("tb: FAIL SEQUENCE reads %h, wrote %h", expected, value))
        end

        // The stage-A settings are write only and read 0
        for (n = 1; n < 5; n = n + 1) begin
            expected = REG_SEQUENCE + 4 * n;
            write(expected[11:0], $random(seed));
            read(expected[11:0], value);
            if (value !== 32'd0) `FAIL(("tb: FAIL write-only offset 0x%03h reads %h", expected[11:0], value))
        end
        check_end("sequence settings read back");

        // Refuse every sequence write while armed
        check_begin;
        sequence_setup(1'b1, WORD_A, 24'hFF_FFFF, 3, 100, WORD_B, 24'hFF_FFFF, 8);
        for (n = 0; n < 5; n = n + 1) begin
            expected = REG_SEQUENCE + 4 * n;
            bus(1'b1, expected[11:0], n == 0 ? 32'd0 : 32'h00FF_FF0F, value, read_error);
            if (read_error !== 1'b1)
                `FAIL(("tb: FAIL write of offset 0x%03h while armed gave no error", expected[11:0]))
        end
        read(REG_SEQUENCE, value);
        if (value !== 32'd1) `FAIL(("tb: FAIL SEQUENCE reads %h after refused writes", value))
        read(REG_CONTROL, control);
        if (control[0] !== 1'b1)
            `FAIL(("tb: FAIL CONTROL reads %b after refused writes", control[2:0]))

        // Run the armed capture on the settings before the refused writes
        // Had the writes been taken, A would need other bits and fifteen
        // matches, and the model's trigger would not fire.
        for (n = 0; n < 3; n = n + 1) begin
            inject_now(n + 1, WORD_A);
            wait_issue(n);
        end
        inject_now(4, WORD_B);
        for (n = 0; n < 10; n = n + 1)
            offer(n % SOURCES, WORD_NEUTRAL);
        sequence_finish(400);
        if (!control[1]) `FAIL(("tb: FAIL no trigger on the settings made before the refused writes"))
        write(REG_CONTROL, 32'd0);
        write(REG_SEQ_COUNT, 32'd5);
        check_end("sequence writes refused while armed");

        // With SEQUENCE off the stage-A settings change nothing
        check_begin;
        sequence_setup(1'b0, WORD_A, 24'hFF_FFFF, 2, 8, WORD_B, CODE_MASK, 4);
        inject_now(1, WORD_NEUTRAL);
        wait_issue(0);
        inject_now(2, WORD_B);
        wait_issue(1);
        inject_now(3, WORD_A);
        wait_issue(2);
        for (n = 0; n < 6; n = n + 1)
            offer(n % SOURCES, WORD_NEUTRAL);
        sequence_finish(400);
        if (trigger_index !== 1)
            `FAIL(("tb: FAIL trigger at record %0d with SEQUENCE off, first match is record 1", trigger_index))
        check_end("sequence off as in release 1.0");

        // Stage and count in CONTROL, and an event that matches both conditions
        check_begin;
        sequence_setup(1'b1, WORD_A, CODE_MASK, 3, 0, WORD_A, 24'hFF_FFFF, 4);
        expect_stage(0, 0);
        inject_now(1, WORD_A);
        wait_issue(0);
        expect_stage(0, 1);
        inject_now(2, WORD_B);
        wait_issue(1);
        inject_now(3, WORD_A);
        wait_issue(2);
        expect_stage(0, 2);
        inject_now(4, WORD_A);
        wait_issue(3);
        expect_stage(1, 0);
        read(REG_CONTROL, control);
        if (control[1]) `FAIL(("tb: FAIL the event that completes A fired the trigger"))
        repeat (200) @(posedge core_clk);
        inject_now(5, WORD_A);
        for (n = 0; n < 6; n = n + 1)
            offer(n % SOURCES, WORD_NEUTRAL);
        n = cover_both;
        sequence_finish(400);
        if (cover_both == n) `FAIL(("tb: FAIL no event matched both conditions when it completed A"))
        check_end("sequence stage, count and one step");

        // B queued behind A and stamped before it
        // The neutral event sets the round robin, so that the A on the source
        // four slots on is issued with four of the B events still behind it.
        check_begin;
        sequence_setup(1'b1, WORD_A, 24'hFF_FFFF, 1, 0, WORD_B, CODE_MASK, 4);
        n = draw(SOURCES);
        inject_now(n, WORD_NEUTRAL);
        wait_issue(0);
        repeat (8) @(posedge core_clk);
        #1;
        for (flip = 0; flip < SOURCES; flip = flip + 1)
            if (flip != (n + 4) % SOURCES) begin
                inject_word[flip] = WORD_B | flip;
                inject[flip] = 1'b1;
            end
        @(posedge core_clk);
        inject_now((n + 4) % SOURCES, WORD_A);
        repeat (80) @(posedge core_clk);
        flip = cover_early_b;
        read(REG_CONTROL, control);
        if (control[1]) `FAIL(("tb: FAIL a B stamped before the A that completed the stage fired the trigger"))
        offer((n + 1) % SOURCES, WORD_B | 24'h00_00FF);
        for (n = 0; n < 6; n = n + 1)
            offer(n % SOURCES, WORD_NEUTRAL);
        sequence_finish(400);
        $display("tb: %0d B records stamped before the A ahead of them", cover_early_b - flip);
        if (cover_early_b - flip < 4)
            `FAIL(("tb: FAIL %0d B records stamped before A were issued after it, the case needs 4", cover_early_b - flip))
        check_end("sequence B stamped before A");

        // The window runs out on an event that matches A, one cycle either side
        for (flip = -1; flip <= 1; flip = flip + 1) begin
            check_begin;
            window_cycles = 40 + 4 * draw(20);
            sequence_setup(1'b1, WORD_A, CODE_MASK, 1, window_cycles, WORD_B, CODE_MASK, 4);
            inject_measure(1, WORD_A, 0);
            // Sum in integers first, since a negative flip in a 40-bit sum is taken unsigned
            window_cycles = window_cycles + flip;
            inject_at(2, WORD_A | 24'h00_0001, issue_ts[0] + window_cycles, 1);
            inject_at(3, WORD_B, issue_ts[1] + 8, 2);
            for (n = 0; n < 6; n = n + 1)
                offer(n % SOURCES, WORD_NEUTRAL);
            sequence_finish(400);
            if ((model_trigger == 2) !== (flip >= 0))
                `FAIL(("tb: FAIL the model puts the second A %0d cycles from the window end but fires at %0d",
                       flip, model_trigger))

            // Stay in stage B after the trigger, although the window has run out since
            if (model_trigger >= 0)
                expect_stage(1, 0);
            case (flip)
                -1: check_end("sequence window end, A one cycle before");
                0: check_end("sequence window end, A in that cycle");
                default: check_end("sequence window end, A one cycle after");
            endcase
        end

        // A window that runs out clears the count, and B alone then misses
        check_begin;
        sequence_setup(1'b1, WORD_A, CODE_MASK, 2, 60, WORD_B, CODE_MASK, 4);
        inject_now(1, WORD_A);
        wait_issue(0);
        inject_now(2, WORD_A);
        wait_issue(1);
        expect_stage(1, 0);
        repeat (100) @(posedge core_clk);
        expect_stage(0, 0);
        inject_now(3, WORD_B);
        wait_issue(2);
        inject_now(4, WORD_A);
        wait_issue(3);
        expect_stage(0, 1);
        inject_now(5, WORD_A);
        wait_issue(4);
        inject_now(6, WORD_B);
        for (n = 0; n < 6; n = n + 1)
            offer(n % SOURCES, WORD_NEUTRAL);
        sequence_finish(400);
        if (model_trigger != 5)
            `FAIL(("tb: FAIL the model fires at %0d, the case is built for record 5", model_trigger))
        check_end("sequence window runs out");

        // Fill records never count in A
        check_begin;
        sequence_setup(1'b1, 24'hF0_0000, 24'hFF_0000, 1, 0, WORD_B, 24'hFF_FFFF, 4);
        write(REG_CONTROL, 32'd0);
        write(REG_FILL, 1);
        arm;
        repeat (400) @(posedge core_clk);
        expect_stage(0, 0);
        offer(3, WORD_B);
        repeat (100) @(posedge core_clk);
        write(REG_FILL, 0);
        n = cover_fill;
        sequence_finish(100);
        if (cover_fill == n)
            `FAIL(("tb: FAIL no fill record met the stage-A condition"))
        check_end("sequence ignores fill records");

        // Random sequences against the model under traffic
        check_begin;
        early_directed = cover_early_b;

        // Run on past 24 cases, up to 64, until a B stamped before A has been issued after it
        for (n = 0; n < 24 || (cover_early_b == early_directed && n < 64); n = n + 1) begin
            // Code 15 with data bit 15 clear is A and with it set is B, and
            // a B mask without bit 15 lets an A event meet both conditions
            sequence_setup(1'b1, 24'h0F_0000, 24'h0F_8000 | (draw(3) == 0 ? 24'h00_0001 : 24'd0),
                           draw(8) == 0 ? 0 : 1 + draw(5), draw(4) == 0 ? 0 : 8 + draw(300),
                           24'h0F_8000, (draw(4) == 0 ? CODE_MASK : 24'h0F_8000) | (draw(3) == 0 ? 24'h00_0002 : 24'd0),
                           8 + draw(40));
            set_traffic(1 + draw(3));
            for (flip = 0; flip < 24; flip = flip + 1) begin
                repeat (20 + draw(100)) @(posedge core_clk);
                volley;
            end
            sequence_finish(3000 + draw(3000));
        end
        $display("tb: model cases met: %0d B stamped before A, %0d A and B in one event, %0d windows run out, %0d A at the window end",
                 cover_early_b - early_directed, cover_both, cover_expired, cover_window_a);
        if (cover_early_b == early_directed)
            `FAIL(("tb: FAIL no random case issued a B stamped before A after it"))
        check_end("sequence random against the model");

        // A core reset clears the sequence
        check_begin;
        sequence_setup(1'b1, WORD_A, CODE_MASK, 1, 0, WORD_B, CODE_MASK, 4);
        inject_now(1, WORD_A);
        wait_issue(0);
        expect_stage(1, 0);
        core_reset(4);
        repeat (10) @(posedge core_clk);
        read(REG_SEQUENCE, value);
        if (value !== 0) `FAIL(("tb: FAIL SEQUENCE reads %h after a core reset", value))
        read(REG_SEQ_COUNT, value);
        if (value !== 0) `FAIL(("tb: FAIL SEQ_COUNT reads %h after a core reset", value))
        read(REG_SEQ_WINDOW, value);
        if (value !== 0) `FAIL(("tb: FAIL SEQ_WINDOW reads %h after a core reset", value))
        expect_stage(0, 0);
        check_end("sequence cleared by core reset");

        // Fill records meet the trigger in stage B, then back-pressure
        // Neither the fill records nor a B issued in the hold after the
        // held records may fire. A B well after the hold fires.
        $display("tb: sequence under back-pressure");
        check_begin;
        sequence_setup(1'b1, WORD_A, 24'hFF_FFFF, 1, 0, 24'h00_0000, CODE_MASK, 4);
        write(REG_CONTROL, 32'd0);
        write(REG_FILL, 1);
        arm;
        last_issue_index = -1;
        repeat (100) @(posedge core_clk);
        offer(1, WORD_A);
        repeat (200) @(posedge core_clk);
        expect_stage(1, 0);
        n = cover_fill_b;
        flip = cover_held;
        #1 force dut.u_records.wr_ready_q = 1'b0;
        repeat (20) @(posedge core_clk);
        inject_now(2, 24'h10_00B0);
        repeat (100) @(posedge core_clk);
        #1 release dut.u_records.wr_ready_q;
        repeat (200) @(posedge core_clk);
        read(REG_CONTROL, control);
        if (control[1])
            `FAIL(("tb: FAIL a fill record or a B in the hold after back-pressure fired the trigger"))
        inject_now(3, 24'h10_00B1);
        repeat (100) @(posedge core_clk);
        sequence_finish(400);
        write(REG_FILL, 0);
        if (model_trigger < 0 || ring.mem_word[model_trigger][23:0] !== 24'h10_00B1)
            `FAIL(("tb: FAIL the model fires at %0d, the case is built for the B after the hold", model_trigger))
        if (cover_fill_b == n)
            `FAIL(("tb: FAIL no fill record met the trigger in stage B"))
        if (cover_held == flip)
            `FAIL(("tb: FAIL no B was issued in the hold"))
        check_end("sequence fill and hold in stage B");

        // B stamped before A and issued more than 63 cycles after it
        // As in the directed case four B events wait behind A, and the held
        // records keep three of them queued well past the order compare.
        check_begin;
        sequence_setup(1'b1, WORD_A, 24'hFF_FFFF, 1, 0, WORD_B, CODE_MASK, 4);
        n = draw(SOURCES);
        inject_now(n, WORD_NEUTRAL);
        wait_issue(0);
        repeat (8) @(posedge core_clk);
        #1;
        for (flip = 0; flip < SOURCES; flip = flip + 1)
            if (flip != (n + 4) % SOURCES) begin
                inject_word[flip] = WORD_B | flip;
                inject[flip] = 1'b1;
            end
        @(posedge core_clk);
        inject_now((n + 4) % SOURCES, WORD_A);
        wait_issue(4);
        flip = cover_held_early_b;
        hold_records(120);
        repeat (200) @(posedge core_clk);
        read(REG_CONTROL, control);
        if (control[1])
            `FAIL(("tb: FAIL a B stamped before A and issued after the hold fired the trigger"))
        offer((n + 1) % SOURCES, WORD_B | 24'h00_00FF);
        for (n = 0; n < 6; n = n + 1)
            offer(n % SOURCES, WORD_NEUTRAL);
        sequence_finish(400);
        $display("tb: %0d B records stamped before A issued more than 63 cycles after it", cover_held_early_b - flip);
        if (cover_held_early_b - flip < 1)
            `FAIL(("tb: FAIL no B stamped before A was issued more than 63 cycles after it"))
        if (model_trigger < 0 || ring.mem_word[model_trigger][23:0] !== (WORD_B | 24'h00_00FF))
            `FAIL(("tb: FAIL the model fires at %0d, the case is built for the last B", model_trigger))
        check_end("sequence B stamped before A, issued late");

        // Arm again in stage B while records are held
        // The A that the new capture issues in the hold does not count.
        check_begin;
        sequence_setup(1'b1, WORD_A, 24'hFF_FFFF, 1, 0, WORD_B, CODE_MASK, 4);
        inject_now(1, WORD_A);
        wait_issue(0);
        expect_stage(1, 0);
        #1 force dut.u_records.wr_ready_q = 1'b0;
        repeat (10) @(posedge core_clk);
        inject_now(2, WORD_NEUTRAL);
        repeat (10) @(posedge core_clk);
        arm;
        last_issue_index = -1;
        expect_stage(0, 0);
        inject_now(3, WORD_A);
        repeat (60) @(posedge core_clk);
        #1 release dut.u_records.wr_ready_q;
        repeat (40) @(posedge core_clk);
        expect_stage(0, 0);
        repeat (100) @(posedge core_clk);
        inject_now(4, WORD_A);
        wait_issue(1);
        expect_stage(1, 0);
        inject_now(5, WORD_B);
        for (n = 0; n < 6; n = n + 1)
            offer(n % SOURCES, WORD_NEUTRAL);
        sequence_finish(400);
        if (model_trigger != 2)
            `FAIL(("tb: FAIL the model fires at %0d, the case is built for record 2", model_trigger))
        check_end("sequence armed again in stage B, held");
        write(REG_CONTROL, 32'd0);
        write(REG_SEQUENCE, 32'd0);

        // The writer's count from before a core reset never shows again
        // After the reset four arms issue nothing, then a capture issues
        // records that the held write port keeps unacknowledged.
        $display("tb: written count across a core reset");
        check_begin;
        core_reset(4);
        repeat (10) @(posedge core_clk);
        configure(QUIET_VALUE, QUIET_MASK, 0, 32'h7F_FFFF);
        arm;
        for (n = 0; n < 12; n = n + 1)
            offer(n % SOURCES, {4'd6, 4'd1, 16'h0900 + n[15:0]});
        repeat (RECORD_WAIT) @(posedge core_clk);
        wait_written(12, FLUSH_LIMIT, flush_cycles);
        write(REG_CONTROL, 32'd0);
        core_reset(4);
        repeat (10) @(posedge core_clk);
        configure(QUIET_VALUE, QUIET_MASK, 0, 32'h7F_FFFF);
        for (n = 0; n < 4; n = n + 1) begin
            arm;
            repeat (40) @(posedge core_clk);
            read(REG_WRITTEN, value);
            if (value !== 0)
                `FAIL(("tb: FAIL WRITTEN reads %0d after arm %0d with nothing issued", value, n + 1))
        end
        #1 stall = 1'b1;
        for (n = 0; n < 6; n = n + 1)
            offer(n % SOURCES, {4'd6, 4'd2, 16'h0A00 + n[15:0]});
        repeat (300) @(posedge core_clk);
        read(REG_ISSUED, issued);
        read(REG_WRITTEN, value);
        if (issued !== 6 || value !== 0)
            `FAIL(("tb: FAIL ISSUED %0d and WRITTEN %0d with no write acknowledged, expected 6 and 0", issued, value))
        #1 stall = 1'b0;
        wait_written(6, FLUSH_LIMIT, flush_cycles);
        check_records(6);
        check_end("WRITTEN across a core reset");

        // A core reset while the write port is held down, as in maintenance
        // The writer sees the core side go down only through its port, so the
        // count of the capture before the reset must not come back for tag 0.
        $display("tb: written count across a core reset with the port held");
        check_begin;
        configure(QUIET_VALUE, QUIET_MASK, 0, 32'h7F_FFFF);
        arm;
        for (n = 0; n < 12; n = n + 1)
            offer(n % SOURCES, {4'd6, 4'd1, 16'h0D00 + n[15:0]});
        repeat (RECORD_WAIT) @(posedge core_clk);
        wait_written(12, FLUSH_LIMIT, flush_cycles);
        write(REG_CONTROL, 32'd0);
        @(posedge mem_clk);
        #1 ring.held = 1'b1;
        repeat (20) @(posedge mem_clk);
        core_reset(4);
        repeat (40) @(posedge core_clk);
        @(posedge mem_clk);
        #1 ring.held = 1'b0;
        repeat (200) @(posedge core_clk);
        read(REG_WRITTEN, value);
        $display("tb: WRITTEN %0d after the port came back, before any arm", value);
        if (value !== 0)
            `FAIL(("tb: FAIL WRITTEN reads %0d after a core reset with the port held, expected 0", value))
        configure(QUIET_VALUE, QUIET_MASK, 0, 32'h7F_FFFF);
        arm;
        repeat (200) @(posedge core_clk);
        read(REG_WRITTEN, value);
        if (value !== 0)
            `FAIL(("tb: FAIL WRITTEN reads %0d after the first arm with nothing issued, expected 0", value))
        for (n = 0; n < 4; n = n + 1)
            offer(n % SOURCES, {4'd6, 4'd2, 16'h0E00 + n[15:0]});
        wait_written(4, FLUSH_LIMIT, flush_cycles);
        check_records(4);
        write(REG_CONTROL, 32'd0);
        check_end("WRITTEN across a core reset with the port held");

        // Arm again in the cycle in which the old capture issues its first record
        // That record keeps the old tag, and the new capture must step past it.
        check_begin;
        arm;
        last_issue_index = -1;
        inject_measure(1, {4'd6, 4'd3, 16'h0C00}, 0);
        write(REG_CONTROL, 32'd0);
        arm;
        last_issue_index = -1;
        #1;
        target_ts = timestamp + 12;
        while (timestamp + 1 + issue_latency < target_ts) begin
            @(posedge core_clk);
            #1;
        end
        inject_now(2, {4'd6, 4'd3, 16'h0C01});
        while (timestamp < target_ts) begin
            @(posedge core_clk);
            #1;
        end
        write(REG_CONTROL, 32'd1);
        arm_edge = rb_accept_edge;
        arm_ts = rb_accept_ts;
        written_prefix = 0;
        repeat (4) @(posedge core_clk);
        flip = dut.rec_capture;
        target_ts = issue_ts[0];
        last_issue_index = -1;
        inject_now(3, {4'd6, 4'd3, 16'h0C02});
        wait_issue(0);
        $display("tb: record issued at %0d with the arm at %0d, tags %0d then %0d", target_ts, arm_ts,
                 flip, dut.rec_capture);
        if (target_ts !== arm_ts)
            `FAIL(("tb: FAIL the record was issued at %0d, the case needs the arm cycle %0d", target_ts, arm_ts))
        if (dut.rec_capture === flip[1:0])
            `FAIL(("tb: FAIL the capture armed in the cycle of the old capture's first record has its tag %0d", flip))
        write(REG_CONTROL, 32'd0);
        check_end("arm in the cycle of a first record");

        // A mem reset between the last acknowledge and its poll
        // BROKEN is set although every record is in the ring.
        check_begin;
        arm;
        for (n = 0; n < 7; n = n + 1)
            offer(n % SOURCES, {4'd7, 4'd1, 16'h0B00 + n[15:0]});
        reset_on_ack = 1'b1;
        offer(7, {4'd7, 4'd1, 16'h0B07});
        repeat (400) @(posedge core_clk);
        if (reset_on_ack)
            `FAIL(("tb: FAIL no acknowledge came for the full burst"))
        reset_on_ack = 1'b0;
        read(REG_CONTROL, control);
        read(REG_ISSUED, issued);
        read(REG_WRITTEN, value);
        advance_prefix;
        $display("tb: BROKEN %b, ISSUED %0d, WRITTEN %0d, %0d records acknowledged", control[3], issued, value,
                 written_prefix);
        if (control[3] !== 1'b1)
            `FAIL(("tb: FAIL BROKEN clear after a mem reset with records not yet polled"))
        if (value >= issued || written_prefix < issued)
            `FAIL(("tb: FAIL the case needs every record acknowledged and WRITTEN below ISSUED"))
        check_records(issued);
        check_end("BROKEN with nothing lost");

        // Wrap the ring, starting the capture near its end through the hook
        // The first capture ends with exactly 8,388,608 records counted, the
        // second with one more, which is the first that sets WRAPPED.
        $display("tb: capture across the end of the ring");
        check_begin;
        write(REG_CONTROL, 32'd0);
        write(REG_FILL, 1);
        for (flip = 0; flip < 2; flip = flip + 1) begin
            n = 400 + 8 * draw(40) + draw(8);
            configure(24'hF0_0000, 24'hFF_FFFF, 5, n - 1 + flip);
            dut.u_front.arm_index = RING - n;
            arm;
            read(REG_CONTROL, control);
            if (control[5] !== 1'b0)
                `FAIL(("tb: FAIL WRAPPED set right after the arm"))
            expected = 0;
            while (!control[2] && expected < n + 100) begin
                repeat (50) @(posedge core_clk);
                read(REG_CONTROL, control);
                expected = expected + 12;
            end
            repeat (800) @(posedge core_clk);
            read(REG_ISSUED, issued);
            read(REG_TRIGGER_INDEX, trigger_index);
            read(REG_START_INDEX, start_index);
            read(REG_WRITTEN, value);
            $display("tb: %0d records from position %0d: CONTROL %h, ISSUED %0d, WRITTEN %0d, TRIGGER_INDEX %0d",
                     n + flip, RING - n, control, issued, value, trigger_index);
            if (control[2] !== 1'b1 || control[5] !== flip[0])
                `FAIL(("tb: FAIL CONTROL reads %h after %0d records from the arm, WRAPPED should be %0d",
                       control, n + flip, flip))
            if (issued !== flip || value !== flip)
                `FAIL(("tb: FAIL ISSUED %0d and WRITTEN %0d, expected %0d", issued, value, flip))
            if (trigger_index !== RING - n || start_index !== RING - n - 5)
                `FAIL(("tb: FAIL TRIGGER_INDEX %0d and START_INDEX %0d, expected %0d and %0d", trigger_index,
                       start_index, RING - n, RING - n - 5))

            // Fill counts run on across the end of the ring
            for (expected = 0; expected < n + flip; expected = expected + 1) begin
                k_slot = ring.slot((RING - n + expected) % RING);
                if (ring.mem_edge[k_slot] < arm_edge || ring.mem_word[k_slot][23:0] !== {8'hF0, expected[15:0]})
                    `FAIL(("tb: FAIL position %0d holds %h, expected fill record %0d of the capture",
                           (RING - n + expected) % RING, ring.mem_word[k_slot], expected))
            end
            write(REG_CONTROL, 32'd0);
        end
        dut.u_front.arm_index = 0;
        write(REG_FILL, 0);
        arm;
        read(REG_CONTROL, control);
        if (control[5] !== 1'b0)
            `FAIL(("tb: FAIL WRAPPED still set after the next arm"))
        write(REG_CONTROL, 32'd0);
        check_end("WRAPPED at the end of the lap");

        // Report the continuous checks
        check_begin;
        check_errors = ts_errors;
        check_end("timestamp counts core cycles");
        check_begin;
        check_errors = spacing_errors;
        check_end("one record per four cycles");
`ifdef VERILATOR
        $display("check no unknown outputs after reset: not run in a two-state simulator");
`else
        check_begin;
        check_errors = x_errors;
        check_end("no unknown outputs after reset");
`endif
        check_begin;
        check_errors = rb_errors;
        check_end("register bus protocol");
        check_begin;
        check_errors = ready_in_reset;
        check_end("register port not ready in reset");
        check_begin;
        check_errors = ring.error_count;
        check_end("write port use");

        $display("tb: %0d events, %0d write requests, %0d acknowledges", ev_count, ring.requests, ring.acks);
        $display("trace-tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #20_000_000;
        $display("tb: FAIL time-out");
        $display("trace-tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
