// Output slot reassembly
module dfl_reasm (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [19:0]  in_start,
    input  wire [19:0]  out_start,

    input  wire         dispatch,
    input  wire [1:0]   dispatch_lane,
    input  wire [15:0]  dispatch_stream,
    input  wire [31:0]  dispatch_block,
    input  wire [16:0]  dispatch_length,
    input  wire [19:0]  dispatch_slot,
    input  wire [19:0]  dispatch_slot_end,
    input  wire [19:0]  dispatch_in_end,
    output wire         table_room,
    output wire [3:0]   lane_free,

    input  wire [3:0]   enc_valid,
    output wire [3:0]   enc_ready,
    input  wire [255:0] enc_data,
    input  wire [3:0]   enc_last,
    input  wire [15:0]  enc_bytes,
    input  wire [67:0]  enc_total,
    input  wire [39:0]  enc_count,
    input  wire [3:0]   enc_ending,

    output wire         req_valid,
    input  wire         req_ready,
    output wire [20:0]  req_addr,
    output wire         wd_valid,
    input  wire         wd_ready,
    output wire [63:0]  wd_data,
    output wire [7:0]   wd_mask,
    input  wire         wr_ack,

    output reg  [19:0]  in_free,
    output reg  [19:0]  out_done,
    output reg          released,
    output reg  [1:0]   released_lane,
    output reg  [13:0]  released_block,
    output wire         writes_idle,
    output reg          slot_overrun
);

    localparam [15:0] SLOT_MAGIC = 16'hDF20;
    localparam        TABLE      = 16;
    localparam        ACKS       = 32;

    integer want_index, ready_index;

    // Keep the block table in dispatch order
    // An entry is released when the acknowledge of its descriptor write has
    // arrived. Acknowledges come in request order, so every data burst of
    // the slot has been acknowledged by then.
    reg [55:0] table_entry [0:TABLE-1];
    reg [3:0]  table_head;
    reg [3:0]  table_tail;
    reg [4:0]  table_count;
    reg [15:0] table_complete;

    wire [55:0] head_entry   = table_entry[table_head];
    wire        head_release = table_count != 5'd0 && table_complete[table_head];

    assign table_room = table_count < TABLE;

    always @(posedge clk) begin
        if (dispatch)
            table_entry[table_tail] <= {dispatch_block[13:0], dispatch_lane,
                                        dispatch_in_end, dispatch_slot_end};
    end

    // Hold the current block of each encoder
    reg [3:0]  current_valid;
    reg [3:0]  current_closing;
    reg [19:0] current_slot   [0:3];
    reg [10:0] current_units  [0:3];
    reg [10:0] current_offset [0:3];
    reg [3:0]  current_index  [0:3];
    reg [15:0] current_stream [0:3];
    reg [31:0] current_block  [0:3];
    reg [16:0] current_length [0:3];
    reg [16:0] current_total  [0:3];

    assign lane_free = ~current_valid;

    // Pick the next burst round robin
    // A data burst starts once eight words or the end of the block are held,
    // so its beats follow without long gaps.
    localparam STATE_IDLE  = 2'd0;
    localparam STATE_ASK   = 2'd1;
    localparam STATE_BEATS = 2'd2;

    reg  [1:0] state;
    reg  [1:0] turn;
    reg  [1:0] burst_lane;
    reg        burst_descriptor;
    reg  [2:0] beat_index;
    reg        past_last;
    reg  [5:0] acks_open;
    reg  [3:0] lane_wants;
    wire       want_any;
    wire [1:0] want_lane;

    // Register the word counts to keep the encoder adders out of this path
    // A count one cycle old can include the word popped last, so a burst may
    // start with seven words held and wait a few cycles for the eighth.
    reg [3:0] words_ready;

    always @(posedge clk) begin
        for (ready_index = 0; ready_index < 4; ready_index = ready_index + 1)
            words_ready[ready_index] <= enc_count[10*ready_index +: 10] >= 10'd8 || enc_ending[ready_index];
    end

    always @(*) begin
        for (want_index = 0; want_index < 4; want_index = want_index + 1)
            lane_wants[want_index] = current_valid[want_index] &&
                (current_closing[want_index] || words_ready[want_index]);
    end

    dfl_sched_turn want_turn (
        .request (lane_wants),
        .turn    (turn),
        .any     (want_any),
        .pick    (want_lane)
    );

    wire        start_burst = state == STATE_IDLE && want_any && acks_open < ACKS - 1;
    wire [19:0] data_unit   = current_slot[burst_lane] + 20'd1 + {9'd0, current_offset[burst_lane]};

    assign req_valid = state == STATE_ASK;
    assign req_addr  = {2'b01, burst_descriptor ? current_slot[burst_lane][18:0] : data_unit[18:0]};

    // Drive the write beats
    wire [63:0] lane_word  = enc_data[64*burst_lane +: 64];
    wire [3:0]  lane_bytes = enc_bytes[4*burst_lane +: 4];
    wire        lane_last  = enc_last[burst_lane];
    wire        from_lane  = state == STATE_BEATS && !burst_descriptor && !past_last;
    wire [7:0]  tail_mask  = 8'hFF >> (4'd8 - lane_bytes);

    reg [63:0] descriptor_beat;

    always @(*) begin
        case (beat_index)
            3'd0: descriptor_beat = {current_block[burst_lane], current_stream[burst_lane], SLOT_MAGIC};
            3'd1: descriptor_beat = {15'd0, current_total[burst_lane], 15'd0, current_length[burst_lane]};
            default: descriptor_beat = 64'd0;
        endcase
    end

    assign wd_valid  = state == STATE_BEATS && (from_lane ? enc_valid[burst_lane] : 1'b1);
    assign wd_data   = from_lane ? lane_word : burst_descriptor ? descriptor_beat : 64'd0;
    assign wd_mask   = from_lane ? (lane_last ? tail_mask : 8'hFF) : burst_descriptor ? 8'hFF : 8'h00;
    assign enc_ready = from_lane && wd_ready ? 4'd1 << burst_lane : 4'd0;

    wire beat_done = wd_valid && wd_ready;

    assign writes_idle = table_count == 5'd0 && acks_open == 6'd0 && state == STATE_IDLE;

    // Track write acknowledges in request order
    reg  [4:0] ack_tag [0:ACKS-1];
    reg  [4:0] ack_head;
    reg  [4:0] ack_tail;
    wire [4:0] ack_now = ack_tag[ack_head];
    wire       asked   = req_valid && req_ready;

    always @(posedge clk) begin
        if (asked)
            ack_tag[ack_tail] <= {burst_descriptor, current_index[burst_lane]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_free         <= in_start;
            out_done        <= out_start;
            table_head      <= 4'd0;
            table_tail      <= 4'd0;
            table_count     <= 5'd0;
            table_complete  <= 16'd0;
            current_valid   <= 4'd0;
            current_closing <= 4'd0;
            state           <= STATE_IDLE;
            turn            <= 2'd0;
            acks_open       <= 6'd0;
            ack_head        <= 5'd0;
            ack_tail        <= 5'd0;
            released        <= 1'b0;
            slot_overrun    <= 1'b0;
        end else begin
            released <= 1'b0;

            // Open a block for its lane
            if (dispatch) begin
                table_tail                    <= table_tail + 4'd1;
                current_valid[dispatch_lane]   <= 1'b1;
                current_closing[dispatch_lane] <= 1'b0;
                current_slot[dispatch_lane]    <= dispatch_slot;
                current_units[dispatch_lane]   <= dispatch_slot_end[10:0] - dispatch_slot[10:0];
                current_offset[dispatch_lane]  <= 11'd0;
                current_index[dispatch_lane]   <= table_tail;
                current_stream[dispatch_lane]  <= dispatch_stream;
                current_block[dispatch_lane]   <= dispatch_block;
                current_length[dispatch_lane]  <= dispatch_length;
            end
            table_count <= table_count + {4'd0, dispatch} - {4'd0, head_release};

            // Run one burst at a time
            case (state)
                STATE_IDLE: begin
                    if (start_burst) begin
                        state            <= STATE_ASK;
                        burst_lane       <= want_lane;
                        burst_descriptor <= current_closing[want_lane];
                        beat_index       <= 3'd0;
                        past_last        <= 1'b0;
                        turn             <= want_lane + 2'd1;
                    end
                end
                STATE_ASK: begin
                    if (req_ready)
                        state <= STATE_BEATS;
                    if (!burst_descriptor && current_offset[burst_lane] + 11'd1 >= current_units[burst_lane])
                        slot_overrun <= 1'b1;
                end
                default: begin
                    if (beat_done) begin
                        beat_index <= beat_index + 3'd1;
                        if (from_lane && lane_last) begin
                            past_last                  <= 1'b1;
                            current_total[burst_lane]  <= enc_total[17*burst_lane +: 17];
                        end
                        if (beat_index == 3'd7) begin
                            state <= STATE_IDLE;
                            if (burst_descriptor) begin
                                current_valid[burst_lane] <= 1'b0;
                            end else begin
                                current_offset[burst_lane] <= current_offset[burst_lane] + 11'd1;
                                if (past_last || from_lane && lane_last)
                                    current_closing[burst_lane] <= 1'b1;
                            end
                        end
                    end
                end
            endcase

            // Retire acknowledges and release slots in block order
            if (asked)
                ack_tail <= ack_tail + 5'd1;
            if (wr_ack) begin
                ack_head <= ack_head + 5'd1;
                if (ack_now[4])
                    table_complete[ack_now[3:0]] <= 1'b1;
            end
            acks_open <= acks_open + {5'd0, asked} - {5'd0, wr_ack};

            if (head_release) begin
                table_head                 <= table_head + 4'd1;
                table_complete[table_head] <= 1'b0;
                out_done                   <= head_entry[19:0];
                in_free                    <= head_entry[39:20];
                released                   <= 1'b1;
                released_lane              <= head_entry[41:40];
                released_block             <= head_entry[55:42];
            end
        end
    end

endmodule
