// Output ring reader

`default_nettype none

module dfl_ring_reader #(
    parameter SENT_BITS = 5
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,

    input  wire [19:0]  out_done,
    output reg  [19:0]  out_free,
    output reg  [31:0]  unacked_block,
    output reg  [19:0]  send_unit,
    output reg          slot_error,
    output reg  [15:0]  slot_errors,
    output reg  [31:0]  error_block,
    output reg          done_valid,
    output reg  [31:0]  done_block,

    input  wire         ack_valid,
    input  wire [31:0]  ack_block,
    input  wire         skip_valid,
    input  wire [31:0]  skip_block,
    input  wire [16:0]  skip_length,
    input  wire         flush,
    input  wire [31:0]  flush_block,
    input  wire         restart,
    input  wire         framer_idle,
    output wire         restarting,
    output reg          restart_done,

    output wire         frame_valid,
    input  wire         frame_ready,
    output wire [113:0] frame_info,
    input  wire [8:0]   beat_address,
    output reg  [63:0]  beat_data,
    output wire [9:0]   beats_present,
    input  wire         release_valid,
    input  wire [4:0]   release_bursts,

    input  wire         port_up,
    output wire         req_valid,
    input  wire         req_ready,
    output wire [20:0]  req_addr,
    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire [63:0]  rd_data
);

    localparam SENT_DEPTH = 1 << SENT_BITS;
    localparam [20:0] OUTPUT_RING = 21'h080000;
    localparam [16:0] PAYLOAD_MAX = 17'd1472;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] DESCRIPTOR = 3'd1;
    localparam [2:0] FRAME_WAIT = 3'd2;
    localparam [2:0] FRAME_REQUEST = 3'd3;
    localparam [2:0] DONE = 3'd4;
    localparam [2:0] HALT = 3'd5;
    localparam [2:0] FRAME_PREPARE = 3'd6;
    localparam [2:0] SKIP = 3'd7;

    reg  [2:0]  state;
    reg         restart_pending;
    reg  [31:0] send_block;

    assign restarting = restart_pending;

    // Beat buffer in block RAM
    reg  [63:0] buffer [0:511];
    reg  [9:0]  write_pointer;
    reg  [9:0]  reserve_pointer;
    reg  [9:0]  tail;
    wire [9:0]  space = 10'd512 - (reserve_pointer - tail);

    assign beats_present = write_pointer - tail;

    reg  [8:0]  read_address;
    reg  [63:0] buffer_out;

    // Read through an address register and a second data register, which
    // the block RAM's output register can take. The framer asks for each
    // beat eight byte times ahead, and the read takes three cycles.
    always @(posedge clk) begin
        read_address <= tail[8:0] + beat_address;
        buffer_out   <= buffer[read_address];
        beat_data    <= buffer_out;
    end

    // Tag every read burst as descriptor or data
    reg         tags [0:31];
    reg  [4:0]  tag_write;
    reg  [4:0]  tag_read;
    reg  [5:0]  tag_count;
    reg  [2:0]  beat_index;
    wire        beat_is_descriptor = tags[tag_read];

    assign rd_ready = 1'b1;

    // Register each read beat with its tag on arrival, so that the tag
    // lookup ends at a flop rather than at the wide field enables
    reg         beat_valid;
    reg         beat_descriptor;
    reg  [2:0]  beat_number;
    reg  [63:0] beat_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= rd_valid && port_up;
    end

    always @(posedge clk) begin
        beat_descriptor <= beat_is_descriptor;
        beat_number     <= beat_index;
        beat_word       <= rd_data;
    end

    always @(posedge clk)
        if (beat_valid && !beat_descriptor)
            buffer[write_pointer[8:0]] <= beat_word;

    // Slot descriptor fields
    reg  [15:0] slot_stream;
    reg  [31:0] slot_block;
    reg  [16:0] slot_original;
    reg  [16:0] slot_compressed;
    reg  [15:0] slot_magic;
    reg         descriptor_ready;
    reg  [16:0] frame_offset;
    reg  [19:0] frame_unit;
    reg  [4:0]  burst_count;

    // Worst-case slot size, 1 + ceil(ceil((9N + 10) / 8) / 64) units, and
    // the next frame's size, each a register stage behind its inputs. The
    // descriptor's last beats and the prepare state give them time to settle.
    reg  [20:0] nine_n;
    reg  [17:0] worst_bytes;
    reg  [12:0] slot_units;
    reg  [16:0] left;
    reg  [10:0] payload;
    reg  [4:0]  payload_bursts;
    reg         descriptor_ok;

    always @(posedge clk) begin
        nine_n         <= {1'b0, slot_original, 3'b000} + {4'd0, slot_original};
        worst_bytes    <= nine_n[20:3] + (nine_n[2:0] == 3'd7 ? 18'd3 : 18'd2);
        slot_units     <= worst_bytes[17:6] + (worst_bytes[5:0] != 6'd0 ? 13'd2 : 13'd1);
        left           <= slot_compressed - frame_offset;
        payload        <= left > PAYLOAD_MAX ? 11'd1472 : left[10:0];
        payload_bursts <= payload[10:6] + (payload[5:0] != 6'd0 ? 5'd1 : 5'd0);
        descriptor_ok  <= slot_magic == 16'hDF20 && slot_original != 17'd0
                          && slot_original <= 17'h10000 && slot_compressed != 17'd0
                          && {1'b0, slot_compressed} <= worst_bytes;
    end

    // Frames handed to the framer
    reg  [113:0] queue [0:3];
    reg  [2:0]   queue_head;
    reg  [2:0]   queue_tail;
    wire         queue_full = (queue_head - queue_tail) == 3'd4;

    reg          frame_fits;
    wire         frame_push = state == FRAME_WAIT && frame_fits;

    always @(posedge clk)
        frame_fits <= !queue_full && space >= {2'b00, payload_bursts, 3'b000};

    assign frame_valid = queue_head != queue_tail && !restart_pending;
    assign frame_info  = queue[queue_tail[1:0]];

    // Write the entry at the head in every cycle of the wait, not only at the push
    // The entry beyond the head is not yet valid, and its fields are steady
    // through FRAME_WAIT, so the push finds it written. The space check then
    // drives only the pointers and the state, not the wide queue enables.
    always @(posedge clk)
        if (state == FRAME_WAIT && !queue_full)
            queue[queue_head[1:0]] <= {slot_stream, slot_block, frame_offset, slot_compressed,
                                       slot_original[15:0] - 16'd1, payload, payload_bursts};

    // Slots sent and not yet acknowledged
    reg  [19:0]          sent [0:SENT_DEPTH-1];
    reg  [SENT_BITS:0]   sent_head;
    reg  [SENT_BITS:0]   sent_tail;
    reg  [31:0]          ack_target;
    reg                  ack_check;
    reg  [31:0]          ack_candidate;
    reg  [31:0]          ack_distance;
    reg  [SENT_BITS:0]   sent_count;
    reg                  sent_valid;
    reg  [31:0]          ack_ahead;
    reg                  ack_due;
    reg  [1:0]           pop_last;
    reg  [2:0]           prepare_count;

    // Pop at most every third cycle so that the comparison, registered
    // twice, has seen the previous pop. Hold pops while a restart is
    // pending, because the restart takes out_free and the first block.
    wire                 ack_pop = sent_valid && ack_due && pop_last == 2'd0 && !restart_pending;

    always @(posedge clk) begin
        ack_ahead     <= ack_target - unacked_block;
        ack_due       <= ack_ahead != 32'd0 && !ack_ahead[31];
        pop_last      <= {pop_last[0], ack_pop};
        prepare_count <= state == FRAME_PREPARE || state == SKIP ? prepare_count + 1'b1 : 3'd0;
    end

    always @(posedge clk)
        if (state == DONE)
            sent[sent_head[SENT_BITS-1:0]] <= send_unit + {7'd0, slot_units};

`ifndef SYNTHESIS
    // Stop if a registered flag differs from what it stands in for. The
    // descriptor check is taken at the last descriptor beat, six beats
    // after the fields that it reads.
    wire [20:0] nine_now = {1'b0, slot_original, 3'b000} + {4'd0, slot_original};
    wire [17:0] worst_now = nine_now[20:3] + (nine_now[2:0] == 3'd7 ? 18'd3 : 18'd2);

    always @(posedge clk) begin
        if (sent_valid != (sent_head != sent_tail)) begin
            $display("dfl_ring_reader: sent_valid differs from the sent pointers");
            $stop;
        end
        if (state == DESCRIPTOR && descriptor_ready
            && descriptor_ok != (slot_magic == 16'hDF20 && slot_original != 17'd0
                                 && slot_original <= 17'h10000 && slot_compressed != 17'd0
                                 && {1'b0, slot_compressed} <= worst_now)) begin
            $display("dfl_ring_reader: descriptor check taken before its fields settled");
            $stop;
        end
    end
`endif

    // Issue reads
    reg         stage_valid;
    reg  [18:0] stage_unit;
    reg         slot_waiting;
    reg         sent_room;
    reg         tag_room;
    reg  [1:0]  idle_count;

    // The restart's conditions are registered. While a restart is pending
    // no read is issued and no frame is offered, so a framer found idle and
    // a tag count found zero stay so into the next cycle; the check below
    // stops the simulation if that ever fails.
    reg         restart_ready;
    wire        restart_now = restart_pending && restart_ready && !flush;

    // Judge the host's skip acknowledge one cycle after it arrives, so that
    // its 32-bit block compare drives only a flop
    reg         skip_hit;
    reg  [16:0] skip_taken_length;
    reg         at_error;
    reg         error_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_ready     <= 1'b0;
            skip_hit          <= 1'b0;
            skip_taken_length <= 17'd0;
        end else begin
            restart_ready     <= restart_pending && framer_idle && (tag_count == 6'd0 || !port_up);
            skip_hit          <= skip_valid && skip_block == error_block;
            skip_taken_length <= skip_length;
        end
    end

    // Skips kept per unacknowledged block, indexed by the low block bits.
    // At most 31 slots are unacknowledged, and a block's entry is cleared
    // when its slot is freed, so no two live blocks share an entry.
    reg  [SENT_DEPTH-1:0] skip_kept;
    reg  [16:0]           skip_lengths [0:SENT_DEPTH-1];
    reg                   skip_here;
    reg  [16:0]           skip_here_length;
    wire                  skip_take = skip_hit && error_open;

    always @(posedge clk)
        if (skip_take)
            skip_lengths[error_block[SENT_BITS-1:0]] <= skip_taken_length;

    // Compare the slot's block with the error block and look up its skip
    // while its descriptor is read, so that the verdict only selects
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            at_error         <= 1'b0;
            skip_here        <= 1'b0;
            skip_here_length <= 17'd0;
        end else begin
            at_error         <= send_block == error_block;
            skip_here        <= skip_kept[send_block[SENT_BITS-1:0]];
            skip_here_length <= skip_lengths[send_block[SENT_BITS-1:0]];
        end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (restart_now && !(framer_idle && (tag_count == 6'd0 || !port_up))) begin
            $display("dfl_ring_reader: registered restart condition no longer holds");
            $stop;
        end
        if (restart_now && beat_valid) begin
            $display("dfl_ring_reader: a registered read beat meets the restart");
            $stop;
        end
    end
`endif

    wire        descriptor_bad = state == DESCRIPTOR && descriptor_ready && !descriptor_ok;
    wire        error_again = (error_open && at_error) || skip_here;

    // Compare the first unacknowledged block with the error block a cycle
    // ahead. Pops come at most every third cycle, so the compare is current
    // at each of them.
    reg         error_unacked;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            error_unacked <= 1'b0;
        else
            error_unacked <= unacked_block == error_block;

    wire        error_freed = ack_pop && error_unacked;

    // Take the bad descriptor into the kept error registers a cycle later,
    // so that the descriptor verdict drives only two flops. The reader is
    // then in HALT, and send_block still names the slot.
    reg         bad_any;
    reg         bad_new;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_any <= 1'b0;
            bad_new <= 1'b0;
        end else begin
            bad_any <= descriptor_bad;
            bad_new <= descriptor_bad && !error_again;
        end
    end

    // The slot check is registered, so a new slot is only read after two
    // cycles in IDLE, when it reflects the current send pointer
    wire descriptor_request = state == IDLE && idle_count == 2'd3 && !restart_pending && slot_waiting
                              && sent_room && tag_room && !stage_valid && port_up;
    wire data_request = state == FRAME_REQUEST && !restart_pending && tag_room && !stage_valid && port_up;

    always @(posedge clk) begin
        slot_waiting <= send_unit != out_done;
        sent_room    <= (sent_head - sent_tail) < SENT_DEPTH[SENT_BITS:0] - 1'b1;
        tag_room     <= tag_count < 6'd30;
        idle_count   <= state != IDLE || restart_now ? 2'd0 : idle_count == 2'd3 ? idle_count : idle_count + 1'b1;
    end

    reg  [18:0] burst_unit;
    reg         last_frame;

    // Hold each request in a register, one every second cycle at most, so
    // that the port's ready never reaches the slot logic
    assign req_valid = stage_valid && port_up;
    assign req_addr  = OUTPUT_RING | {2'b00, stage_unit};

    // See whether this frame ends the slot while its bursts go out
    always @(posedge clk)
        last_frame <= frame_offset + PAYLOAD_MAX >= slot_compressed;
    wire   req_take  = descriptor_request || data_request;
    wire   tag_pop   = rd_valid && beat_index == 3'd7;

    // Step the burst count both ways ahead of the request decision, which
    // comes late, so that it only selects
    wire [5:0] tag_count_up = tag_count + 6'd1;
    wire [5:0] tag_count_down = tag_count - 6'd1;

    always @(posedge clk)
        if (req_take)
            tags[tag_write] <= descriptor_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= IDLE;
            restart_pending  <= 1'b1;
            restart_done     <= 1'b0;
            write_pointer    <= 10'd0;
            reserve_pointer  <= 10'd0;
            tail             <= 10'd0;
            tag_write        <= 5'd0;
            stage_valid      <= 1'b0;
            stage_unit       <= 19'd0;
            tag_read         <= 5'd0;
            tag_count        <= 6'd0;
            beat_index       <= 3'd0;
            slot_stream      <= 16'd0;
            slot_block       <= 32'd0;
            slot_original    <= 17'd0;
            slot_compressed  <= 17'd0;
            slot_magic       <= 16'd0;
            descriptor_ready <= 1'b0;
            frame_offset     <= 17'd0;
            frame_unit       <= 20'd0;
            burst_count      <= 5'd0;
            burst_unit       <= 19'd0;
            queue_head       <= 3'd0;
            queue_tail       <= 3'd0;
            sent_head        <= {(SENT_BITS + 1){1'b0}};
            sent_tail        <= {(SENT_BITS + 1){1'b0}};
            sent_valid       <= 1'b0;
            send_unit        <= 20'd0;
            send_block       <= 32'd0;
            slot_error       <= 1'b0;
            done_valid       <= 1'b0;
            done_block       <= 32'd0;
            ack_target       <= 32'd0;
            ack_check        <= 1'b0;
            ack_candidate    <= 32'd0;
            ack_distance     <= 32'd0;
            sent_count       <= {(SENT_BITS + 1){1'b0}};
        end else begin
            restart_done <= 1'b0;
            if (restart || flush)
                restart_pending <= 1'b1;

            // Name the block of the last slot before out_done
            done_valid <= send_unit == out_done && state == IDLE && !restart_pending && !slot_error;
            done_block <= send_block - 32'd1;

            // Ignore an acknowledge beyond the slots already sent. Distance
            // and count are sampled in the same cycle, so a pop in between
            // shifts both alike.
            ack_check     <= ack_valid;
            ack_candidate <= ack_block;
            ack_distance  <= ack_block - unacked_block;
            sent_count    <= sent_head - sent_tail;
            if (ack_check && ack_distance[31:SENT_BITS+1] == 0 && ack_distance[SENT_BITS:0] <= sent_count)
                ack_target <= ack_candidate;

            // Stage the next request
            if (!port_up || (req_valid && req_ready))
                stage_valid <= 1'b0;
            if (req_take) begin
                stage_valid <= 1'b1;
                stage_unit  <= descriptor_request ? send_unit[18:0] : burst_unit;
            end

            // Track read bursts in flight; a lost port loses them
            if (!port_up) begin
                tag_count  <= 6'd0;
                tag_read   <= tag_write;
                beat_index <= 3'd0;
            end else begin
                if (req_take)
                    tag_write <= tag_write + 1'b1;
                if (tag_pop)
                    tag_read <= tag_read + 1'b1;
                tag_count <= req_take && !tag_pop ? tag_count_up
                           : tag_pop && !req_take ? tag_count_down
                           : tag_count;
                if (rd_valid)
                    beat_index <= beat_index + 1'b1;
            end

            // Take descriptor beats and data beats a cycle after they land
            if (beat_valid) begin
                if (beat_descriptor) begin
                    if (beat_number == 3'd0) begin
                        slot_magic  <= beat_word[15:0];
                        slot_stream <= beat_word[31:16];
                        slot_block  <= beat_word[63:32];
                    end
                    if (beat_number == 3'd1) begin
                        slot_original   <= beat_word[16:0];
                        slot_compressed <= beat_word[48:32];
                    end
                    if (beat_number == 3'd7)
                        descriptor_ready <= 1'b1;
                end else begin
                    write_pointer <= write_pointer + 1'b1;
                end
            end

            // Free acknowledged slots, and keep sent_valid equal to
            // sent_head != sent_tail so that ack_pop leaves flops
            if (ack_pop)
                sent_tail <= sent_tail + 1'b1;
            sent_valid <= sent_head + {{SENT_BITS{1'b0}}, state == DONE} != sent_tail + {{SENT_BITS{1'b0}}, ack_pop};

            // Hand a frame to the framer and release its beats after it
            if (frame_ready && queue_head != queue_tail)
                queue_tail <= queue_tail + 1'b1;
            if (release_valid)
                tail <= tail + {2'b00, release_bursts, 3'b000};

            case (state)
                IDLE: begin
                    if (descriptor_request && req_take) begin
                        state            <= DESCRIPTOR;
                        descriptor_ready <= 1'b0;
                    end
                end
                DESCRIPTOR: begin
                    if (descriptor_ready) begin
                        frame_offset <= 17'd0;
                        frame_unit   <= send_unit + 20'd1;
                        state        <= descriptor_ok ? FRAME_PREPARE : HALT;
                        slot_error   <= slot_error || !descriptor_ok;
                    end
                end
                FRAME_WAIT: begin
                    if (frame_push) begin
                        queue_head      <= queue_head + 1'b1;
                        reserve_pointer <= reserve_pointer + {2'b00, payload_bursts, 3'b000};
                        burst_count     <= payload_bursts;
                        burst_unit      <= frame_unit[18:0];
                        state           <= FRAME_REQUEST;
                    end
                end
                FRAME_REQUEST: begin
                    if (data_request && req_take) begin
                        burst_count <= burst_count - 1'b1;
                        burst_unit  <= burst_unit + 1'b1;
                        if (burst_count == 5'd1) begin
                            frame_offset <= frame_offset + PAYLOAD_MAX;
                            frame_unit   <= frame_unit + 20'd23;
                            state        <= last_frame ? DONE : FRAME_PREPARE;
                        end
                    end
                end
                FRAME_PREPARE: begin
                    if (prepare_count == 3'd5)
                        state <= FRAME_WAIT;
                end
                DONE: begin
                    sent_head  <= sent_head + 1'b1;
                    send_unit  <= send_unit + {7'd0, slot_units};
                    send_block <= send_block + 32'd1;
                    state      <= IDLE;
                end
                HALT: begin
                    if (skip_here) begin
                        slot_original <= skip_here_length;
                        state         <= SKIP;
                    end
                end
                SKIP: begin
                    // Size the bad slot from the host's length
                    if (prepare_count == 3'd5) begin
                        slot_error <= 1'b0;
                        state      <= DONE;
                    end
                end
                default: ;
            endcase

            // Restart from the oldest unacknowledged slot once the framer
            // is between frames and every read in flight has landed
            if (restart_now) begin
                restart_pending <= 1'b0;
                restart_done    <= 1'b1;
                state           <= IDLE;
                write_pointer   <= 10'd0;
                reserve_pointer <= 10'd0;
                tail            <= 10'd0;
                queue_head      <= 3'd0;
                queue_tail      <= 3'd0;
                sent_head       <= {(SENT_BITS + 1){1'b0}};
                sent_tail       <= {(SENT_BITS + 1){1'b0}};
                sent_valid      <= 1'b0;
                send_unit       <= out_free;
                send_block      <= unacked_block;
                slot_error      <= 1'b0;
            end
        end
    end

    // Slot error count, block and open flag, and the kept skips, all kept
    // through tx resets. A bad slot that is already open or skipped stops
    // the reader again without a count, so a restart never aborts a second
    // stream. The error and each skip stay until their slot is freed,
    // because a restart before then reads the slot again.
    always @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            slot_errors <= 16'd0;
            error_block <= 32'd0;
            error_open  <= 1'b0;
            skip_kept   <= {SENT_DEPTH{1'b0}};
        end else begin
            if (bad_new) begin
                slot_errors <= slot_errors + 16'd1;
                error_block <= send_block;
            end
            if (bad_any)
                error_open <= 1'b1;
            else if (flush || error_freed)
                error_open <= 1'b0;

            // Keep a skip of the open error block, drop the freed block's
            if (skip_take)
                skip_kept[error_block[SENT_BITS-1:0]] <= 1'b1;
            if (ack_pop)
                skip_kept[unacked_block[SENT_BITS-1:0]] <= 1'b0;
            if (flush)
                skip_kept <= {SENT_DEPTH{1'b0}};
        end
    end

`ifndef SYNTHESIS
    // Stop if the reader halts anywhere but at the error block or a skipped one
    always @(posedge clk)
        if (state == HALT && !bad_any && send_block != error_block && !skip_here) begin
            $display("dfl_ring_reader: halted at a block other than the error block");
            $stop;
        end
`endif

    // Acknowledged pointer and block, kept through tx resets
    always @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            out_free      <= 20'd0;
            unacked_block <= 32'd0;
        end else if (flush) begin
            // Drop every slot of a lost output ring
            out_free      <= out_done;
            unacked_block <= flush_block;
        end else if (ack_pop) begin
            out_free      <= sent[sent_tail[SENT_BITS-1:0]];
            unacked_block <= unacked_block + 1'b1;
        end
    end

endmodule

`default_nettype wire
