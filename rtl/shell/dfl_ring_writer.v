// Input ring writer

`default_nettype none

module dfl_ring_writer #(
    parameter BUFFER_BITS = 9,
    parameter RECORD_BITS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire        flush,
    input  wire        hold,

    input  wire        buf_we,
    input  wire [8:0]  buf_offset,
    input  wire [63:0] buf_data,
    input  wire [7:0]  buf_mask,
    output wire [BUFFER_BITS:0] space,
    output wire        record_full,

    input  wire        frame_commit,
    input  wire [19:0] frame_end,
    input  wire [4:0]  frame_bursts,
    input  wire        frame_block_last,
    input  wire [31:0] frame_block,

    input  wire        rewind,
    input  wire [19:0] rewind_unit,
    input  wire [31:0] rewind_block,
    output reg  [19:0] in_commit,
    output reg  [31:0] committed_block,
    output reg         commit_pulse,
    output reg         idle,

    input  wire        port_up,
    output wire        req_valid,
    input  wire        req_ready,
    output wire [20:0] req_addr,
    output wire        wd_valid,
    input  wire        wd_ready,
    output wire [63:0] wd_data,
    output wire [7:0]  wd_mask,
    input  wire        wr_ack
);

    localparam DEPTH = 1 << BUFFER_BITS;
    localparam RECORDS = 1 << RECORD_BITS;

    // Beat buffer in block RAM
    reg  [71:0]          buffer [0:DEPTH-1];
    reg  [BUFFER_BITS:0] head;
    reg  [BUFFER_BITS:0] tail;
    reg  [71:0]          buffer_out;
    wire [BUFFER_BITS-1:0] write_address = head[BUFFER_BITS-1:0] + buf_offset[BUFFER_BITS-1:0];

    assign space = DEPTH[BUFFER_BITS:0] - (head - tail);

    always @(posedge clk)
        if (buf_we)
            buffer[write_address] <= {buf_mask, buf_data};

    // Frame records
    reg  [57:0]          records [0:RECORDS-1];
    reg  [RECORD_BITS:0] record_head;
    reg  [RECORD_BITS:0] record_tail;
    wire [57:0]          record = records[record_tail[RECORD_BITS-1:0]];
    wire                 record_valid = record_head != record_tail;
    reg                  record_pending;

    assign record_full = (record_head - record_tail) == RECORDS[RECORD_BITS:0];

    always @(posedge clk)
        if (frame_commit)
            records[record_head[RECORD_BITS-1:0]] <= {frame_block_last, frame_block, frame_bursts, frame_end};

    wire [19:0] record_end = record[19:0];
    wire [4:0]  record_bursts = record[24:20];
    wire [31:0] record_block = record[56:25];
    wire        record_block_last = record[57];

    // Block-end markers waiting for their write acknowledges
    reg  [9:0]  issued;
    reg  [9:0]  acked;
    reg  [9:0]  marker_count [0:3];
    reg  [19:0] marker_end [0:3];
    reg  [31:0] marker_block [0:3];
    reg  [2:0]  marker_head;
    reg  [2:0]  marker_tail;
    reg         marker_room;
    reg         marker_done;
    wire        marker_valid = marker_head != marker_tail;
    wire [1:0]  marker_at = marker_tail[1:0];

    // Take the head record into registers, then issue its bursts
    reg         loaded;
    reg  [19:0] loaded_end;
    reg  [31:0] loaded_block;
    reg         loaded_block_last;
    reg  [4:0]  bursts_left;
    reg  [18:0] burst_unit;
    reg         last_burst;
    wire        need_marker = last_burst && loaded_block_last;
    wire        record_load = !loaded && record_pending;

    // Hold each request in a register, one every second cycle at most, so
    // that the port's ready never reaches the record logic
    reg         stage_valid;
    reg  [18:0] stage_unit;
    wire        req_take = loaded && !stage_valid && !(need_marker && !marker_room);

    assign req_valid = stage_valid && port_up;
    assign req_addr  = {2'b00, stage_unit};

    // Stream the beats from the RAM output register, which holds while
    // the port stalls
    reg         out_valid;
    wire        beat_stored = tail != head;
    wire        wd_take = wd_valid && wd_ready;
    wire        read_start = beat_stored && (!out_valid || wd_take) && port_up && !flush;

    assign wd_valid = out_valid && port_up && !flush;
    assign wd_data  = buffer_out[63:0];
    assign wd_mask  = buffer_out[71:64];

    always @(posedge clk)
        if (read_start)
            buffer_out <= buffer[tail[BUFFER_BITS-1:0]];

    always @(posedge clk)
        if (req_take && need_marker) begin
            marker_count[marker_head[1:0]] <= issued + 1'b1;
            marker_end[marker_head[1:0]]   <= loaded_end;
            marker_block[marker_head[1:0]] <= loaded_block;
        end


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head         <= {(BUFFER_BITS + 1){1'b0}};
            tail         <= {(BUFFER_BITS + 1){1'b0}};
            record_head  <= {(RECORD_BITS + 1){1'b0}};
            record_tail  <= {(RECORD_BITS + 1){1'b0}};
            loaded       <= 1'b0;
            marker_room  <= 1'b0;
            marker_done  <= 1'b0;
            record_pending <= 1'b0;
            issued       <= 10'd0;
            acked        <= 10'd0;
            marker_head  <= 3'd0;
            marker_tail  <= 3'd0;
            out_valid    <= 1'b0;
            stage_valid  <= 1'b0;
            idle         <= 1'b1;
        end else if (flush) begin
            head         <= {(BUFFER_BITS + 1){1'b0}};
            tail         <= {(BUFFER_BITS + 1){1'b0}};
            record_head  <= {(RECORD_BITS + 1){1'b0}};
            record_tail  <= {(RECORD_BITS + 1){1'b0}};
            loaded       <= 1'b0;
            marker_room  <= 1'b0;
            marker_done  <= 1'b0;
            record_pending <= 1'b0;
            issued       <= 10'd0;
            acked        <= 10'd0;
            marker_head  <= 3'd0;
            marker_tail  <= 3'd0;
            out_valid    <= 1'b0;
            stage_valid  <= 1'b0;
            stage_unit   <= 19'd0;
            loaded_end        <= 20'd0;
            loaded_block      <= 32'd0;
            loaded_block_last <= 1'b0;
            bursts_left       <= 5'd0;
            last_burst        <= 1'b0;
            burst_unit        <= 19'd0;
            idle         <= 1'b0;
        end else begin
            marker_room    <= (marker_head - marker_tail) < 3'd3;
            record_pending <= record_valid && !record_load;
            idle <= head == tail && !record_valid && !loaded && issued == acked && !marker_valid && !out_valid
                    && !stage_valid;

            // Commit a frame
            if (frame_commit) begin
                head        <= head + {{(BUFFER_BITS - 7){1'b0}}, frame_bursts, 3'b000};
                record_head <= record_head + 1'b1;
            end

            // Count issued bursts and place block-end markers
            if (req_valid && req_ready)
                stage_valid <= 1'b0;
            if (record_load) begin
                loaded            <= 1'b1;
                loaded_end        <= record_end;
                loaded_block      <= record_block;
                loaded_block_last <= record_block_last;
                bursts_left       <= record_bursts;
                last_burst        <= record_bursts == 5'd1;
                burst_unit        <= record_end[18:0] - {14'd0, record_bursts};
                record_tail       <= record_tail + 1'b1;
            end
            if (req_take) begin
                stage_valid <= 1'b1;
                stage_unit  <= burst_unit;
                issued      <= issued + 1'b1;
                bursts_left <= bursts_left - 1'b1;
                last_burst  <= bursts_left == 5'd2;
                burst_unit  <= burst_unit + 1'b1;
                if (last_burst)
                    loaded <= 1'b0;
                if (need_marker)
                    marker_head <= marker_head + 1'b1;
            end
            if (wr_ack)
                acked <= acked + 1'b1;
            marker_done <= marker_valid && acked == marker_count[marker_at] && !marker_done;
            if (marker_done)
                marker_tail <= marker_tail + 1'b1;

            // Load the next beat as the last one leaves
            if (read_start) begin
                tail      <= tail + 1'b1;
                out_valid <= 1'b1;
            end else if (wd_take) begin
                out_valid <= 1'b0;
            end
        end
    end

    // Commit pointer and block, kept through rx resets. A block whose last
    // acknowledge arrives during an abort is dropped with its stream, so the
    // host's count of committed blocks matches the status frame.
    always @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_commit       <= 20'd0;
            committed_block <= 32'hFFFF_FFFF;
            commit_pulse    <= 1'b0;
        end else begin
            commit_pulse <= 1'b0;
            if (rewind) begin
                in_commit       <= rewind_unit;
                committed_block <= rewind_block;
            end else if (!flush && !hold && marker_done) begin
                in_commit       <= marker_end[marker_at];
                committed_block <= marker_block[marker_at];
                commit_pulse    <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
