// Stream scheduler
module dfl_sched (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [19:0]  in_start,
    input  wire [19:0]  out_start,
    input  wire [19:0]  in_commit,
    input  wire [19:0]  out_free,
    input  wire         hold,

    output wire         req_valid,
    input  wire         req_ready,
    output wire [20:0]  req_addr,
    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire [63:0]  rd_data,

    output wire [3:0]   blk_valid,
    input  wire [3:0]   blk_ready,
    output wire [16:0]  blk_len,
    output wire [3:0]   feed_valid,
    input  wire [3:0]   feed_ready,
    output wire [127:0] feed_data,

    input  wire [3:0]   lane_free,
    input  wire         table_room,

    output reg          dispatch,
    output reg  [1:0]   dispatch_lane,
    output reg  [15:0]  dispatch_stream,
    output reg  [31:0]  dispatch_block,
    output reg  [16:0]  dispatch_length,
    output reg  [19:0]  dispatch_slot,
    output reg  [19:0]  dispatch_slot_end,
    output reg  [19:0]  dispatch_in_end,

    output reg          record_error,
    output wire [31:0]  record_block,
    output wire         record_waiting,
    output wire         reads_idle,
    output reg  [19:0]  in_read,
    output reg  [19:0]  out_reserve,
    output wire [3:0]   lane_starved
);

    localparam [15:0] RECORD_MAGIC = 16'hDF10;
    localparam        TAGS         = 8;
    localparam [7:0]  REGION_WORDS = 8'd128;

    integer ask_index, read_index, idle_index, lane_index;

    // Track the descriptor of the next record
    // A record is whole once in_commit has moved past its first unit,
    // because the receive side commits whole blocks only.
    localparam DESC_IDLE      = 2'd0;
    localparam DESC_REQUESTED = 2'd1;
    localparam DESC_CAPTURED  = 2'd2;
    localparam DESC_READY     = 2'd3;

    reg [1:0]  desc_state;
    reg [15:0] desc_stream;
    reg [31:0] desc_block;
    reg [31:0] desc_length_raw;
    reg [16:0] desc_length;
    reg        desc_magic_ok;
    reg [10:0] record_units;
    reg [10:0] slot_units;
    reg [13:0] block_words;
    reg [14:0] block_beats;

    wire [20:0] worst_bits   = {1'b0, desc_length, 3'd0} + {4'd0, desc_length} + 21'd17;
    wire [17:0] stream_bytes = worst_bits[20:3];
    wire        length_ok    = desc_length_raw != 32'd0 && desc_length_raw <= 32'd65536;

    // Check the space left in the output ring
    // The check is registered and is used only from the second cycle of
    // DESC_READY, when it already sees the slot size of this block. A stale
    // out_free only understates the space.
    wire [19:0] out_used  = out_reserve - out_free;
    wire [20:0] out_after = {1'b0, out_used} + {10'd0, slot_units};
    reg         slot_room;
    reg         room_checked;

    // Pick the lowest-numbered free lane
    reg  [3:0] feed_idle;
    wire [3:0] lane_open = blk_ready & lane_free & feed_idle;
    wire [1:0] lane_pick = lane_open[0] ? 2'd0 : lane_open[1] ? 2'd1 : lane_open[2] ? 2'd2 : 2'd3;
    wire       dispatch_now = desc_state == DESC_READY && room_checked && lane_open != 4'd0 &&
                              table_room && slot_room && !hold;

    always @(posedge clk) begin
        slot_room    <= out_after <= 21'h80000;
        room_checked <= rst_n && desc_state == DESC_READY && !dispatch_now;
    end

    assign blk_valid      = dispatch_now ? 4'd1 << lane_pick : 4'd0;
    assign blk_len        = desc_length;
    assign record_waiting = desc_state == DESC_READY && !dispatch_now;
    assign record_block   = desc_block;

    // Keep the feed state of each lane
    reg [18:0] feed_addr      [0:3];
    reg [13:0] words_to_ask   [0:3];
    reg [7:0]  words_reserved [0:3];
    reg [7:0]  write_pointer  [0:3];
    reg [7:0]  read_pointer   [0:3];
    reg [3:0]  lane_has_words;
    reg [3:0]  burst_full;
    reg [3:0]  ask_words_lane [0:3];
    reg [14:0] beats_left     [0:3];
    reg [63:0] hold_word      [0:3];
    reg [3:0]  hold_valid;
    reg [3:0]  hold_high;
    reg [3:0]  word_in_flight;

    // Choose the next read request
    // A descriptor goes first. Data bursts go round robin to lanes with
    // words left to ask for and room for a whole burst in their region.
    reg         request_pending;
    reg  [20:0] request_addr;
    reg  [3:0]  tags_used;
    reg  [1:0]  burst_turn;

    wire        tag_room    = tags_used < TAGS;
    wire        load_slot   = !request_pending || req_ready;
    wire        ask_desc    = desc_state == DESC_IDLE && in_commit != in_read && !record_error;
    reg  [3:0]  lane_asks;
    wire [1:0]  ask_lane;
    wire        ask_any;

    always @(*) begin
        for (ask_index = 0; ask_index < 4; ask_index = ask_index + 1) begin
            burst_full[ask_index]     = words_to_ask[ask_index][13:3] != 11'd0;
            ask_words_lane[ask_index] = burst_full[ask_index] ? 4'd8 : {1'b0, words_to_ask[ask_index][2:0]};
            lane_has_words[ask_index] = write_pointer[ask_index] != read_pointer[ask_index];
            lane_asks[ask_index]      = words_to_ask[ask_index] != 14'd0 &&
                                        words_reserved[ask_index] <= REGION_WORDS - 8'd8;
        end
    end

    dfl_sched_turn ask_turn (
        .request (lane_asks),
        .turn    (burst_turn),
        .any     (ask_any),
        .pick    (ask_lane)
    );

    wire        load_desc = load_slot && tag_room && ask_desc;
    wire        load_data = load_slot && tag_room && !ask_desc && ask_any;
    wire [3:0]  ask_words = ask_words_lane[ask_lane];

    assign req_valid = request_pending;
    assign req_addr  = request_addr;

    assign reads_idle = tags_used == 4'd0 && !request_pending && !load_desc && !load_data;

    // Tag each request with its destination
    reg  [5:0] tag_fifo [0:TAGS-1];
    reg  [2:0] tag_head;
    reg  [2:0] tag_tail;
    reg  [2:0] beat_index;
    wire [5:0] tag_now      = tag_fifo[tag_head];
    wire       tag_is_data  = tag_now[5];
    wire [1:0] tag_lane     = tag_now[4:3];
    wire [2:0] tag_keep_m1  = tag_now[2:0];
    wire       beat_in      = rd_valid;
    wire       beat_store   = beat_in && tag_is_data && beat_index <= tag_keep_m1;
    wire       burst_done   = beat_in && beat_index == 3'd7;

    assign rd_ready = rst_n;

    always @(posedge clk) begin
        if (load_desc || load_data)
            tag_fifo[tag_tail] <= load_desc ? 6'd0 : {1'b1, ask_lane, ask_words[2:0] - 3'd1};
    end

    // Stage words in the input buffer
    // Lane n owns words 128n to 128n + 127, sixteen bursts. Only the words
    // of the block are stored, so the unused beats of a last burst are
    // dropped here.
    reg  [3:0] read_pick;
    reg  [1:0] read_turn;
    wire       read_any;
    wire [1:0] read_lane;
    reg  [1:0] read_pipe;
    reg  [1:0] read_pipe_lane [0:1];
    wire [63:0] stage_rdata;

    always @(*) begin
        for (read_index = 0; read_index < 4; read_index = read_index + 1)
            read_pick[read_index] = !hold_valid[read_index] && !word_in_flight[read_index] &&
                                    lane_has_words[read_index];
    end

    dfl_sched_turn read_turn_pick (
        .request (read_pick),
        .turn    (read_turn),
        .any     (read_any),
        .pick    (read_lane)
    );

    dfl_sram_dp #(
        .WIDTH (32),
        .DEPTH (512)
    ) stage_low (
        .clk     (clk),
        .a_en    (beat_store),
        .a_we    (1'b1),
        .a_addr  ({tag_lane, write_pointer[tag_lane][6:0]}),
        .a_wdata (rd_data[31:0]),
        .a_rdata (),
        .b_en    (read_any),
        .b_we    (1'b0),
        .b_addr  ({read_lane, read_pointer[read_lane][6:0]}),
        .b_wdata (32'd0),
        .b_rdata (stage_rdata[31:0])
    );

    dfl_sram_dp #(
        .WIDTH (32),
        .DEPTH (512)
    ) stage_high (
        .clk     (clk),
        .a_en    (beat_store),
        .a_we    (1'b1),
        .a_addr  ({tag_lane, write_pointer[tag_lane][6:0]}),
        .a_wdata (rd_data[63:32]),
        .a_rdata (),
        .b_en    (read_any),
        .b_we    (1'b0),
        .b_addr  ({read_lane, read_pointer[read_lane][6:0]}),
        .b_wdata (32'd0),
        .b_rdata (stage_rdata[63:32])
    );

    // Present four bytes per beat to each lane
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_feed
            assign feed_valid[lane] = hold_valid[lane];
            assign feed_data[32*lane +: 32] = hold_high[lane] ? hold_word[lane][63:32] : hold_word[lane][31:0];
            assign lane_starved[lane] = beats_left[lane] != 15'd0 && !hold_valid[lane];
        end
    endgenerate

    always @(*) begin
        for (idle_index = 0; idle_index < 4; idle_index = idle_index + 1)
            feed_idle[idle_index] = words_to_ask[idle_index] == 14'd0 && words_reserved[idle_index] == 8'd0 &&
                                    beats_left[idle_index] == 15'd0 && !hold_valid[idle_index];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_state      <= DESC_IDLE;
            record_error    <= 1'b0;
            in_read         <= in_start;
            out_reserve     <= out_start;
            request_pending <= 1'b0;
            tags_used       <= 4'd0;
            tag_head        <= 3'd0;
            tag_tail        <= 3'd0;
            beat_index      <= 3'd0;
            burst_turn      <= 2'd0;
            read_turn       <= 2'd0;
            read_pipe       <= 2'd0;
            hold_valid      <= 4'd0;
            hold_high       <= 4'd0;
            word_in_flight  <= 4'd0;
            dispatch        <= 1'b0;
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
                words_to_ask[lane_index]   <= 14'd0;
                words_reserved[lane_index] <= 8'd0;
                write_pointer[lane_index]  <= 8'd0;
                read_pointer[lane_index]   <= 8'd0;
                beats_left[lane_index]     <= 15'd0;
            end
        end else begin
            dispatch <= dispatch_now;

            // Load the request register
            if (req_ready)
                request_pending <= 1'b0;
            if (load_desc) begin
                request_pending <= 1'b1;
                request_addr    <= {2'b00, in_read[18:0]};
                desc_state      <= DESC_REQUESTED;
            end else if (load_data) begin
                request_pending <= 1'b1;
                request_addr    <= {2'b00, feed_addr[ask_lane]};
                burst_turn      <= ask_lane + 2'd1;
                feed_addr[ask_lane] <= feed_addr[ask_lane] + 19'd1;
            end
            if (load_desc || load_data)
                tag_tail <= tag_tail + 3'd1;
            tags_used <= tags_used + {3'd0, load_desc || load_data} - {3'd0, burst_done};

            // Take returning beats
            if (beat_in) begin
                beat_index <= beat_index + 3'd1;
                if (!tag_is_data && beat_index == 3'd0) begin
                    desc_magic_ok <= rd_data[15:0] == RECORD_MAGIC;
                    desc_stream   <= rd_data[31:16];
                    desc_block    <= rd_data[63:32];
                end
                if (!tag_is_data && beat_index == 3'd1) begin
                    desc_length_raw <= rd_data[31:0];
                    desc_length     <= rd_data[16:0];
                end
                if (!tag_is_data && burst_done)
                    desc_state <= DESC_CAPTURED;
                if (burst_done)
                    tag_head <= tag_head + 3'd1;
            end
            if (beat_store)
                write_pointer[tag_lane] <= write_pointer[tag_lane] + 8'd1;

            // Size the record and its slot
            if (desc_state == DESC_CAPTURED) begin
                if (!desc_magic_ok || !length_ok) begin
                    record_error <= 1'b1;
                end else begin
                    desc_state   <= DESC_READY;
                    record_units <= 11'd1 + desc_length[16:6] + {10'd0, desc_length[5:0] != 6'd0};
                    slot_units   <= 11'd1 + stream_bytes[16:6] + {10'd0, stream_bytes[5:0] != 6'd0};
                    block_words  <= desc_length[16:3] + {13'd0, desc_length[2:0] != 3'd0};
                    block_beats  <= desc_length[16:2] + {14'd0, desc_length[1:0] != 2'd0};
                end
            end

            // Hand the block to a lane and reserve its slot
            if (dispatch_now) begin
                desc_state              <= DESC_IDLE;
                in_read                 <= in_read + {9'd0, record_units};
                out_reserve             <= out_reserve + {9'd0, slot_units};
                feed_addr[lane_pick]    <= in_read[18:0] + 19'd1;
                words_to_ask[lane_pick] <= block_words;
                beats_left[lane_pick]   <= block_beats;
                dispatch_lane           <= lane_pick;
                dispatch_stream         <= desc_stream;
                dispatch_block          <= desc_block;
                dispatch_length         <= desc_length;
                dispatch_slot           <= out_reserve;
                dispatch_slot_end       <= out_reserve + {9'd0, slot_units};
                dispatch_in_end         <= in_read + {9'd0, record_units};
            end

            // Read staged words into the lane holding registers
            read_pipe         <= {read_pipe[0], read_any};
            read_pipe_lane[0] <= read_lane;
            read_pipe_lane[1] <= read_pipe_lane[0];
            if (read_any) begin
                read_pointer[read_lane]   <= read_pointer[read_lane] + 8'd1;
                word_in_flight[read_lane] <= 1'b1;
                read_turn                 <= read_lane + 2'd1;
            end
            if (read_pipe[1]) begin
                hold_word[read_pipe_lane[1]]      <= stage_rdata;
                hold_valid[read_pipe_lane[1]]     <= 1'b1;
                hold_high[read_pipe_lane[1]]      <= 1'b0;
                word_in_flight[read_pipe_lane[1]] <= 1'b0;
            end

            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
                words_reserved[lane_index] <= words_reserved[lane_index]
                    + ((load_data && ask_lane == lane_index[1:0]) ? {4'd0, ask_words_lane[lane_index]} : 8'd0)
                    - {7'd0, read_any && read_lane == lane_index[1:0]};

                // Ask for eight words at a time, the rest at the end
                if (load_data && ask_lane == lane_index[1:0])
                    words_to_ask[lane_index] <= burst_full[lane_index] ?
                        {words_to_ask[lane_index][13:3] - 11'd1, words_to_ask[lane_index][2:0]} : 14'd0;

                // Send the low beat, then the high beat unless the block ends
                if (feed_valid[lane_index] && feed_ready[lane_index]) begin
                    beats_left[lane_index] <= beats_left[lane_index] - 15'd1;
                    if (hold_high[lane_index] || beats_left[lane_index] == 15'd1)
                        hold_valid[lane_index] <= 1'b0;
                    else
                        hold_high[lane_index] <= 1'b1;
                end
            end
        end
    end

endmodule
