// Deflate engine
module dfl_engine #(
    parameter       EPOCH_BITS   = 16,
    parameter [3:0] EVENT_SOURCE = 4'd1,
    parameter       EVENT_GAP    = 16,
    parameter       LANE_GAP     = 40
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [19:0]  in_commit,
    input  wire [19:0]  in_free_start,
    output wire [19:0]  in_free,
    input  wire [19:0]  out_free,
    input  wire [19:0]  out_done_start,
    output wire [19:0]  out_done,
    output wire         pointers_valid,
    input  wire         ring_lost,
    output reg          record_abort,
    output reg  [19:0]  record_unit,
    output reg  [31:0]  record_block,

    input  wire         in_port_up,
    output wire         in_req_valid,
    input  wire         in_req_ready,
    output wire         in_req_write,
    output wire [20:0]  in_req_addr,
    input  wire         in_rd_valid,
    output wire         in_rd_ready,
    input  wire [63:0]  in_rd_data,

    input  wire         out_port_up,
    output wire         out_req_valid,
    input  wire         out_req_ready,
    output wire         out_req_write,
    output wire [20:0]  out_req_addr,
    output wire         out_wd_valid,
    input  wire         out_wd_ready,
    output wire [63:0]  out_wd_data,
    output wire [7:0]   out_wd_mask,
    input  wire         out_wr_ack,

    input  wire         rb_req_valid,
    output wire         rb_req_ready,
    input  wire         rb_req_write,
    input  wire [15:0]  rb_req_addr,
    input  wire [31:0]  rb_req_wdata,
    output reg          rb_rsp_valid,
    output reg  [31:0]  rb_rsp_rdata,
    output reg          rb_rsp_error,

    output reg          ev_valid,
    output wire [3:0]   ev_source,
    output reg  [3:0]   ev_code,
    output reg  [15:0]  ev_data,

    output wire [3:0]   lane_ev_valid,
    output wire [15:0]  lane_ev_code,
    output wire [63:0]  lane_ev_data
);

    localparam [3:0] EVENT_DISPATCHED = 4'd1;
    localparam [3:0] EVENT_DONE       = 4'd2;
    localparam [3:0] EVENT_STALL      = 4'd3;

    integer count_index, starve_index, stall_index;

    // Restart the data path with the spool ports
    // A drop of either port flag or a bad input record resets lanes,
    // encoders, scheduler and reassembly like a core reset. Registers and
    // counters keep running.
    reg  run_n;
    wire record_restart;

    always @(posedge clk)
        run_n <= rst_n && in_port_up && out_port_up && !record_restart;

    // Show the restart copies while the pointers are not valid
    // pointers_valid takes rst_n directly, because a reset that stops the
    // clock never reaches run_n, and the shell must not copy stale pointers
    // at the first edge after it. Showing the copies keeps a pointer from
    // stepping back when the last update before a restart is dropped.
    wire [19:0] slot_in_free;
    wire [19:0] slot_out_done;

    assign pointers_valid = run_n && rst_n;
    assign in_free        = pointers_valid ? slot_in_free : in_free_start;
    assign out_done       = pointers_valid ? slot_out_done : out_done_start;
    assign in_req_write   = 1'b0;
    assign out_req_write  = 1'b1;

    // Scheduler
    wire         hold;
    wire [3:0]   blk_valid;
    wire [3:0]   blk_ready;
    wire [16:0]  blk_len;
    wire [3:0]   feed_valid;
    wire [3:0]   feed_ready;
    wire [127:0] feed_data;
    wire [3:0]   lane_free;
    wire         table_room;
    wire         dispatch;
    wire [1:0]   dispatch_lane;
    wire [15:0]  dispatch_stream;
    wire [31:0]  dispatch_block;
    wire [16:0]  dispatch_length;
    wire [19:0]  dispatch_slot;
    wire [19:0]  dispatch_slot_end;
    wire [19:0]  dispatch_in_end;
    wire         record_error;
    wire [31:0]  record_desc_block;
    wire         record_waiting;
    wire         reads_idle;
    wire         writes_idle;
    wire [19:0]  in_read;
    wire [19:0]  out_reserve;
    wire [3:0]   lane_starved;

    dfl_sched scheduler (
        .clk               (clk),
        .rst_n             (run_n),
        .in_start          (in_free_start),
        .out_start         (out_done_start),
        .in_commit         (in_commit),
        .out_free          (out_free),
        .hold              (hold),
        .req_valid         (in_req_valid),
        .req_ready         (in_req_ready),
        .req_addr          (in_req_addr),
        .rd_valid          (in_rd_valid),
        .rd_ready          (in_rd_ready),
        .rd_data           (in_rd_data),
        .blk_valid         (blk_valid),
        .blk_ready         (blk_ready),
        .blk_len           (blk_len),
        .feed_valid        (feed_valid),
        .feed_ready        (feed_ready),
        .feed_data         (feed_data),
        .lane_free         (lane_free),
        .table_room        (table_room),
        .dispatch          (dispatch),
        .dispatch_lane     (dispatch_lane),
        .dispatch_stream   (dispatch_stream),
        .dispatch_block    (dispatch_block),
        .dispatch_length   (dispatch_length),
        .dispatch_slot     (dispatch_slot),
        .dispatch_slot_end (dispatch_slot_end),
        .dispatch_in_end   (dispatch_in_end),
        .record_error      (record_error),
        .record_block      (record_desc_block),
        .record_waiting    (record_waiting),
        .reads_idle        (reads_idle),
        .in_read           (in_read),
        .out_reserve       (out_reserve),
        .lane_starved      (lane_starved)
    );

    // Abort the stream at a bad input record
    // The receive side rewinds in_commit to the record and names the block
    // before it as the last committed, so the host sends the record again.
    // With no block dispatched since the restart that block is not known here,
    // and the bad descriptor's own number cannot be trusted, so the block is
    // sent as all ones and the receive side takes it from the output ring.
    // The blocks already dispatched finish meanwhile. Once in_commit has
    // read back as the record for four cycles in a row, which a Gray
    // crossing in motion cannot fake, and no read or slot write is in flight, a
    // one-cycle restart clears the scheduler, which then reads again from
    // in_free. The restart waits for the spool ports to go quiet because
    // they are not reset with it, and a late read beat or acknowledge would
    // be taken for a new request. The unit and block are set a cycle ahead
    // of the flag, so that they have settled wherever the flag is seen.
    reg        record_taken;
    reg        block_known;
    reg [31:0] block_last;
    reg [2:0]  rewind_cycles;

    // Restart in the cycle after the idle flags are seen, so that a
    // request loaded in that cycle is cleared before the port sees it.
    // reads_idle covers a request loaded in the cycle of the decision.
    assign record_restart = record_abort && rewind_cycles == 3'd4 && reads_idle && writes_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            record_taken  <= 1'b0;
            record_abort  <= 1'b0;
            block_known   <= 1'b0;
            rewind_cycles <= 3'd0;
        end else begin
            // Forget the last block at every data path restart, because the
            // blocks in flight are dispatched again from in_free
            if (!run_n) begin
                block_known <= 1'b0;
            end else if (dispatch) begin
                block_known <= 1'b1;
                block_last  <= dispatch_block;
            end

            // Take the record and the block before it
            if (record_error && run_n && !record_taken) begin
                record_taken <= 1'b1;
                record_unit  <= in_read;
                record_block <= block_known ? block_last : 32'hFFFF_FFFF;
            end
            if (record_taken)
                record_abort <= 1'b1;

            // Wait for the rewind, then restart. The count holds at 4,
            // because the host may send the record again before the
            // dispatched blocks finish.
            if (!record_abort)
                rewind_cycles <= 3'd0;
            else if (rewind_cycles != 3'd4)
                rewind_cycles <= in_commit == record_unit ? rewind_cycles + 3'd1 : 3'd0;
            if (record_restart) begin
                record_taken <= 1'b0;
                record_abort <= 1'b0;
            end

            // Drop the abort with the lost ring
            // The receive side drops its request and rewinds in_commit to
            // in_free instead, so the record would never be seen again.
            if (ring_lost) begin
                record_taken  <= 1'b0;
                record_abort  <= 1'b0;
                rewind_cycles <= 3'd0;
            end
        end
    end

    // Lanes and encoders
    wire [3:0]   lane_busy;
    wire [3:0]   enc_valid;
    wire [3:0]   enc_ready;
    wire [255:0] enc_data;
    wire [3:0]   enc_last;
    wire [15:0]  enc_bytes;
    wire [67:0]  enc_total;
    wire [39:0]  enc_count;
    wire [3:0]   enc_ending;
    wire [11:0]  lane_lost;
    wire [383:0] conflict_copy;
    reg          count_snapshot;
    reg          count_clear;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire        tok_valid;
            wire        tok_ready;
            wire [1:0]  tok_kind;
            wire [7:0]  tok_lit;
            wire [8:0]  tok_len;
            wire [12:0] tok_dist;
            wire        port_stall;

            dfl_lane #(
                .EPOCH_BITS (EPOCH_BITS)
            ) match_lane (
                .clk       (clk),
                .rst_n     (run_n),
                .blk_valid (blk_valid[lane]),
                .blk_ready (blk_ready[lane]),
                .blk_len   (blk_len),
                .in_valid  (feed_valid[lane]),
                .in_ready  (feed_ready[lane]),
                .in_data   (feed_data[32*lane +: 32]),
                .tok_valid (tok_valid),
                .tok_ready (tok_ready),
                .tok_kind  (tok_kind),
                .tok_lit   (tok_lit),
                .tok_len   (tok_len),
                .tok_dist  (tok_dist),
                .busy       (lane_busy[lane]),
                .port_stall (port_stall),

                .core_rst_n         (rst_n),
                .count_snapshot     (count_snapshot),
                .count_clear        (count_clear),
                .write_steal        (conflict_copy[96*lane +: 32]),
                .candidate_conflict (conflict_copy[96*lane + 32 +: 32]),
                .arbiter_stall      (conflict_copy[96*lane + 64 +: 32]),
                .arb_write          (),
                .arb_ext_request    (),
                .arb_first_request  (),
                .arb_ext_grant      (),
                .arb_first_grant    ()
            );

            dfl_encoder encoder (
                .clk        (clk),
                .rst_n      (run_n),
                .tok_valid  (tok_valid),
                .tok_ready  (tok_ready),
                .tok_kind   (tok_kind),
                .tok_lit    (tok_lit),
                .tok_len    (tok_len),
                .tok_dist   (tok_dist),
                .out_valid  (enc_valid[lane]),
                .out_ready  (enc_ready[lane]),
                .out_data   (enc_data[64*lane +: 64]),
                .out_last   (enc_last[lane]),
                .out_bytes  (enc_bytes[4*lane +: 4]),
                .out_total  (enc_total[17*lane +: 17]),
                .out_count  (enc_count[10*lane +: 10]),
                .out_ending (enc_ending[lane])
            );

            dfl_trace_lane #(.EVENT_GAP(LANE_GAP)) events (
                .clk           (clk),
                .rst_n         (run_n),
                .block_start   (blk_valid[lane] && blk_ready[lane]),
                .block_length  (blk_len),
                .input_wait    (feed_ready[lane] && !feed_valid[lane]),
                .token_wait    (tok_valid && !tok_ready),
                .port_stall    (port_stall),
                .block_end     (tok_valid && tok_ready && tok_kind == 2'd2),
                .encoded       (enc_valid[lane] && enc_ready[lane] && enc_last[lane]),
                .encoded_bytes (enc_total[17*lane +: 17]),
                .ev_valid      (lane_ev_valid[lane]),
                .ev_code       (lane_ev_code[4*lane +: 4]),
                .ev_data       (lane_ev_data[16*lane +: 16]),
                .lost          (lane_lost[3*lane +: 3])
            );
        end
    endgenerate

    // Reassembly
    wire         released;
    wire [1:0]   released_lane;
    wire [13:0]  released_block;
    wire         slot_overrun;

    dfl_reasm reassembly (
        .clk               (clk),
        .rst_n             (run_n),
        .in_start          (in_free_start),
        .out_start         (out_done_start),
        .dispatch          (dispatch),
        .dispatch_lane     (dispatch_lane),
        .dispatch_stream   (dispatch_stream),
        .dispatch_block    (dispatch_block),
        .dispatch_length   (dispatch_length),
        .dispatch_slot     (dispatch_slot),
        .dispatch_slot_end (dispatch_slot_end),
        .dispatch_in_end   (dispatch_in_end),
        .table_room        (table_room),
        .lane_free         (lane_free),
        .enc_valid         (enc_valid),
        .enc_ready         (enc_ready),
        .enc_data          (enc_data),
        .enc_last          (enc_last),
        .enc_bytes         (enc_bytes),
        .enc_total         (enc_total),
        .enc_count         (enc_count),
        .enc_ending        (enc_ending),
        .req_valid         (out_req_valid),
        .req_ready         (out_req_ready),
        .req_addr          (out_req_addr),
        .wd_valid          (out_wd_valid),
        .wd_ready          (out_wd_ready),
        .wd_data           (out_wd_data),
        .wd_mask           (out_wd_mask),
        .wr_ack            (out_wr_ack),
        .in_free           (slot_in_free),
        .out_done          (slot_out_done),
        .released          (released),
        .released_lane     (released_lane),
        .released_block    (released_block),
        .writes_idle       (writes_idle),
        .slot_overrun      (slot_overrun)
    );

    // Count blocks, bytes and busy cycles in a bank
    // One shared adder visits one of 16 entries per cycle and adds what has
    // collected for it since its last visit, so a counter read can lag by up
    // to 18 cycles. The byte count of a dispatch takes the adder in the next
    // cycle instead. A copy of the bank answers the register bus.
    localparam BANK_BUSY     = 4'd4;
    localparam BANK_DISPATCH = 4'd8;
    localparam BANK_DONE     = 4'd9;
    localparam BANK_LOST     = 4'd10;

    reg [31:0] bank      [0:15];
    reg [31:0] bank_copy [0:15];
    reg [3:0]  visit;
    reg        clearing;
    reg        bytes_pending;
    reg [1:0]  bytes_lane;
    reg [16:0] bytes_length;
    reg [4:0]  busy_due [0:3];
    reg [4:0]  dispatch_due;
    reg [4:0]  done_due;
    reg [8:0]  lost_due;
    reg [4:0]  lost_now;
    reg [8:0]  visit_due;
    reg        control_hold;

    assign hold = control_hold;

    always @(*) begin
        case (visit)
            4'd4, 4'd5, 4'd6, 4'd7: visit_due = {4'd0, busy_due[visit[1:0]]};
            BANK_DISPATCH: visit_due = {4'd0, dispatch_due};
            BANK_DONE:     visit_due = {4'd0, done_due};
            BANK_LOST:     visit_due = lost_due;
            default:       visit_due = 9'd0;
        endcase
    end

    wire        add_bytes = bytes_pending && !clearing;
    wire [3:0]  bank_entry = add_bytes ? {2'd0, bytes_lane} : visit;
    wire [31:0] bank_sum   = clearing ? 32'd0 :
                             bank[bank_entry] + (add_bytes ? {15'd0, bytes_length} : {23'd0, visit_due});

    always @(posedge clk) begin
        bank[bank_entry]      <= bank_sum;
        bank_copy[bank_entry] <= bank_sum;
    end

    // Collect counts until the entry is visited
    wire visited = !add_bytes && !clearing;

    always @(posedge clk) begin
        if (!rst_n) begin
            visit         <= 4'd0;
            clearing      <= 1'b1;
            bytes_pending <= 1'b0;
            dispatch_due  <= 5'd0;
            done_due      <= 5'd0;
            lost_due      <= 9'd0;
            for (count_index = 0; count_index < 4; count_index = count_index + 1)
                busy_due[count_index] <= 5'd0;
        end else begin
            if (!add_bytes)
                visit <= visit + 4'd1;
            if (visit == 4'd15)
                clearing <= 1'b0;

            // Keep the byte count of a dispatch for the next cycle
            if (add_bytes)
                bytes_pending <= 1'b0;
            if (dispatch) begin
                bytes_pending <= 1'b1;
                bytes_lane    <= dispatch_lane;
                bytes_length  <= dispatch_length;
            end

            for (count_index = 0; count_index < 4; count_index = count_index + 1)
                busy_due[count_index] <= (visited && visit == BANK_BUSY + count_index[3:0] ? 5'd0 : busy_due[count_index])
                    + {4'd0, lane_busy[count_index] && run_n};
            dispatch_due <= (visited && visit == BANK_DISPATCH ? 5'd0 : dispatch_due) + {4'd0, dispatch};
            done_due     <= (visited && visit == BANK_DONE ? 5'd0 : done_due) + {4'd0, released};
            lost_due     <= (visited && visit == BANK_LOST ? 9'd0 : lost_due) + {4'd0, lost_now};
        end
    end

    // Detect lanes that wait for input
    reg [7:0] starved_cycles [0:3];
    reg [3:0] stall_seen;

    always @(posedge clk) begin
        for (starve_index = 0; starve_index < 4; starve_index = starve_index + 1) begin
            if (!run_n || !lane_starved[starve_index])
                starved_cycles[starve_index] <= 8'd0;
            else if (starved_cycles[starve_index] != 8'hFF)
                starved_cycles[starve_index] <= starved_cycles[starve_index] + 8'd1;
            stall_seen[starve_index] <= starved_cycles[starve_index] == 8'hFE && lane_starved[starve_index];
        end
    end

    // Hold one event of each kind and send them in turn
    // The trace front end drops an event while the previous one of this
    // source waits, so events leave at most one per EVENT_GAP cycles.
    reg [15:0] held_data [0:2];
    reg [2:0]  held_valid;
    reg [1:0]  event_turn;
    reg [7:0]  event_wait;
    reg [1:0]  stall_lane;

    always @(*) begin
        stall_lane = 2'd0;
        for (stall_index = 3; stall_index >= 0; stall_index = stall_index - 1)
            if (stall_seen[stall_index])
                stall_lane = stall_index[1:0];
    end

    wire [2:0] event_new = {stall_seen != 4'd0, released, dispatch};
    reg  [1:0] event_pick;
    reg        event_any;

    function [1:0] next_kind;
        input [1:0] kind;
        begin
            next_kind = kind == 2'd2 ? 2'd0 : kind + 2'd1;
        end
    endfunction

    wire [1:0] event_second = next_kind(event_turn);
    wire [1:0] event_third  = next_kind(event_second);
    wire [2:0] event_sent;

    always @(*) begin
        event_any  = held_valid != 3'd0;
        event_pick = held_valid[event_turn] ? event_turn :
                     held_valid[event_second] ? event_second : event_third;
    end

    // Count events that replace one still held
    assign event_sent = event_wait == 8'd0 && event_any ? 3'd1 << event_pick : 3'd0;
    wire [2:0] event_replaced = event_new & held_valid & ~event_sent;

    always @(*)
        lost_now = {4'd0, event_replaced[0]} + {4'd0, event_replaced[1]} + {4'd0, event_replaced[2]}
                 + {2'd0, lane_lost[2:0]} + {2'd0, lane_lost[5:3]} + {2'd0, lane_lost[8:6]}
                 + {2'd0, lane_lost[11:9]};

    assign ev_source = EVENT_SOURCE;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid  <= 3'd0;
            event_turn  <= 2'd0;
            event_wait  <= 8'd0;
            ev_valid    <= 1'b0;
        end else begin
            ev_valid <= 1'b0;
            if (event_wait != 8'd0)
                event_wait <= event_wait - 8'd1;

            if (event_wait == 8'd0 && event_any) begin
                ev_valid               <= 1'b1;
                ev_code                <= event_pick == 2'd0 ? EVENT_DISPATCHED :
                                          event_pick == 2'd1 ? EVENT_DONE : EVENT_STALL;
                ev_data                <= held_data[event_pick];
                held_valid[event_pick] <= 1'b0;
                event_turn             <= next_kind(event_pick);
                event_wait             <= EVENT_GAP - 1;
            end

            if (event_new[0]) begin
                held_valid[0] <= 1'b1;
                held_data[0]  <= {dispatch_lane, dispatch_block[13:0]};
            end
            if (event_new[1]) begin
                held_valid[1] <= 1'b1;
                held_data[1]  <= {released_lane, released_block};
            end
            if (event_new[2]) begin
                held_valid[2] <= 1'b1;
                held_data[2]  <= {stall_lane, 14'd0};
            end
        end
    end

    // Answer the register bus
    // The target is not ready in the cycle in which the lanes copy their
    // conflict counters, so no read can return a half-old copy.
    reg        rb_running;
    reg [31:0] read_value;
    reg        read_error;
    reg        read_bank;
    reg [3:0]  read_entry;
    wire [11:0] offset = rb_req_addr[11:0];
    wire        accept = rb_req_valid && rb_req_ready;
    wire        writable = offset == 12'h004 || offset == 12'h024;
    wire [95:0] lane_copy = conflict_copy[96*offset[5:4] +: 96];

    assign rb_req_ready = rb_running && !clearing && !count_snapshot;

    always @(*) begin
        read_error = 1'b0;
        read_bank  = 1'b0;
        read_entry = {2'd0, offset[5:4]};
        read_value = 32'd0;
        case (offset)
            12'h000: read_value = {19'd0, record_waiting, lane_starved, lane_busy,
                                   slot_overrun, record_error || record_abort, in_port_up && out_port_up,
                                   pointers_valid};
            12'h004: read_value = {31'd0, control_hold};
            12'h010: read_value = {12'd0, in_read};
            12'h014: read_value = {12'd0, in_free};
            12'h018: read_value = {12'd0, out_reserve};
            12'h01C: read_value = {12'd0, out_done};
            12'h024: read_value = 32'd0;
            12'h200, 12'h210, 12'h220, 12'h230: read_value = lane_copy[31:0];
            12'h204, 12'h214, 12'h224, 12'h234: read_value = lane_copy[63:32];
            12'h208, 12'h218, 12'h228, 12'h238: read_value = lane_copy[95:64];
            12'h008: begin
                read_bank  = 1'b1;
                read_entry = BANK_DISPATCH;
            end
            12'h00C: begin
                read_bank  = 1'b1;
                read_entry = BANK_DONE;
            end
            12'h020: begin
                read_bank  = 1'b1;
                read_entry = BANK_LOST;
            end
            12'h100, 12'h110, 12'h120, 12'h130:
                read_bank = 1'b1;
            12'h104, 12'h114, 12'h124, 12'h134: begin
                read_bank  = 1'b1;
                read_entry = BANK_BUSY + {2'd0, offset[5:4]};
            end
            default: read_error = 1'b1;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rb_running     <= 1'b0;
            rb_rsp_valid   <= 1'b0;
            control_hold   <= 1'b0;
            count_snapshot <= 1'b0;
            count_clear    <= 1'b0;
        end else begin
            rb_running     <= 1'b1;
            rb_rsp_valid   <= accept;
            count_snapshot <= accept && rb_req_write && offset == 12'h024;
            if (accept) begin
                rb_rsp_error <= read_error || (rb_req_write && !writable);
                rb_rsp_rdata <= rb_req_write ? 32'd0 : read_bank ? bank_copy[read_entry] : read_value;
                count_clear  <= rb_req_wdata[0];
                if (rb_req_write && offset == 12'h004)
                    control_hold <= rb_req_wdata[0];
            end
        end
    end

endmodule
