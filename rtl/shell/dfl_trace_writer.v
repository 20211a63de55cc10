// Trace ring writer

`default_nettype none

module dfl_trace_writer #(
    parameter BUFFER_DEPTH = 1024
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        source_in_up,
    input  wire        rec_valid,
    output wire        rec_ready,
    input  wire [88:0] rec_data,

    input  wire        port_up,
    output reg         req_valid,
    input  wire        req_ready,
    output wire [20:0] req_addr,
    output reg         wd_valid,
    input  wire        wd_ready,
    output wire [63:0] wd_data,
    output wire [7:0]  wd_mask,
    input  wire        wr_ack,

    output reg  [1:0]  written_capture,
    output reg  [22:0] written
);

    localparam BUFFER_BITS = $clog2(BUFFER_DEPTH);
    localparam FLUSH_IDLE = 255;

    // Buffer records in block RAM
    // A record is the capture tag, its index in the capture and its 64 bits.
    // The block RAM output is copied once more before any logic uses it,
    // because the RAM's clock-to-output time leaves no room for the burst mux.
    // Reads never meet a write to the same entry, because the room and
    // record flags keep the buffer from running full or empty, so synthesis
    // is told to leave out the bypass that would give the new word. With
    // 1,024 entries the pointers name one entry only when the buffer is full
    // or empty, which the two checks below guard.
    (* no_rw_check *)
    reg  [88:0]          buffer [0:BUFFER_DEPTH-1];
    reg  [BUFFER_BITS:0] head;
    reg  [BUFFER_BITS:0] tail;
    reg  [88:0]          buffer_read;
    reg                  buffer_read_valid;
    reg  [88:0]          buffer_out;
    reg                  buffer_out_valid;
    wire                 buffer_full = (head - tail) == BUFFER_DEPTH[BUFFER_BITS:0];
    wire                 buffer_empty = head == tail;
    wire                 take;
    wire                 advance = buffer_read_valid && (!buffer_out_valid || take);
    reg                  records_present;
    wire                 pop = records_present && (!buffer_read_valid || advance);

    reg                  source_up;
    reg                  rec_room;

    // Offer room from a register set while two or more entries are free,
    // since at most one record enters per cycle, so that the pointer compare
    // feeds only a flop and not the crossing's pop and this buffer's head
    assign rec_ready = rec_room;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            rec_room <= 1'b0;
        else
            rec_room <= (head - tail) < BUFFER_DEPTH[BUFFER_BITS:0] - 1'b1;

    // Show a record to the read side from a register too. The flag counts
    // the records of the cycle before less the pop of that cycle, and leaves
    // out the record that came in then, which it shows one cycle later.
    wire [BUFFER_BITS:0] buffer_count = head - tail;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            records_present <= 1'b0;
        else
            records_present <= source_up && (buffer_count > {{BUFFER_BITS{1'b0}}, 1'b1}
                                             || (buffer_count != {(BUFFER_BITS + 1){1'b0}} && !pop));

`ifndef SYNTHESIS
    always @(posedge clk)
        if (rec_valid && rec_ready && buffer_full) begin
            $display("dfl_trace_writer: record taken into a full buffer");
            $stop;
        end else if (pop && buffer_empty) begin
            $display("dfl_trace_writer: record read from an empty buffer");
            $stop;
        end
`endif

    // Take the core side's state into a register first
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            source_up <= 1'b0;
        else
            source_up <= source_in_up;

    always @(posedge clk)
        if (rec_valid && rec_ready)
            buffer[head[BUFFER_BITS-1:0]] <= rec_data;

    always @(posedge clk)
        if (pop)
            buffer_read <= buffer[tail[BUFFER_BITS-1:0]];

    always @(posedge clk)
        if (advance)
            buffer_out <= buffer_read;

    // Drop the buffered records when the core side restarts
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            head <= {(BUFFER_BITS + 1){1'b0}};
            tail <= {(BUFFER_BITS + 1){1'b0}};
            buffer_read_valid <= 1'b0;
            buffer_out_valid <= 1'b0;
        end else if (!source_up) begin
            tail <= head;
            buffer_read_valid <= 1'b0;
            buffer_out_valid <= 1'b0;
        end else begin
            if (rec_valid && rec_ready)
                head <= head + 1'b1;
            if (pop)
                tail <= tail + 1'b1;
            if (pop)
                buffer_read_valid <= 1'b1;
            else if (advance)
                buffer_read_valid <= 1'b0;
            if (advance)
                buffer_out_valid <= 1'b1;
            else if (take)
                buffer_out_valid <= 1'b0;
        end

    // Assemble one burst
    // Record i of a capture always lands in beat i mod 8 of burst i / 8, so a
    // burst that was flushed while partly filled is completed later by a
    // second write with the other byte masks.
    wire [1:0]  out_capture = buffer_out[88:87];
    wire [22:0] out_index = buffer_out[86:64];
    reg  [63:0] beats [0:7];
    reg  [7:0]  present;
    reg  [1:0]  burst_capture;
    reg  [19:0] burst;
    reg  [22:0] burst_end;
    reg  [2:0]  beat;
    reg         sending;
    reg  [7:0]  idle;
    reg         idle_done;
    reg         present_any;
    reg         slot_open;
    reg         slot_fresh;
    wire        same_burst = slot_fresh && slot_open;
    wire        other_burst = slot_fresh && buffer_out_valid && present_any && !slot_open;
    wire        flush_idle = idle_done && present_any;

    assign take = source_up && buffer_out_valid && !sending && (!present_any || same_burst);

    // Check the record against the open burst in a register
    // The 22-bit key compare and the slot lookup sat in front of the take and
    // start decisions and every enable behind them. The registered answer is
    // used only when the record, the burst and its slots did not change at
    // the last edge, so a record that joins an open burst waits one cycle.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            slot_open <= 1'b0;
            slot_fresh <= 1'b0;
        end else begin
            slot_open <= ({out_capture, out_index[22:3]} == {burst_capture, burst}) &&
                         !present[out_index[2:0]];
            slot_fresh <= !advance && !take;
        end

    // Keep the pending acknowledges in order
    reg  [24:0] pending_end [0:7];
    reg  [7:0]  pending_live;
    reg  [3:0]  pending_head;
    reg  [3:0]  pending_tail;
    wire        pending_full = (pending_head - pending_tail) == 4'd8;
    wire        start = !sending && !pending_full && present_any &&
                        ((present == 8'hFF) || flush_idle || other_burst);
    reg         ack_seen;

    // Take the acknowledge into a register first
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            ack_seen <= 1'b0;
        else
            ack_seen <= wr_ack && port_up;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            present <= 8'd0;
            present_any <= 1'b0;
            burst_capture <= 2'd0;
            burst <= 20'd0;
            burst_end <= 23'd0;
            idle <= 8'd0;
            idle_done <= 1'b0;
            req_valid <= 1'b0;
            wd_valid <= 1'b0;
            beat <= 3'd0;
            sending <= 1'b0;
            pending_head <= 4'd0;
            pending_tail <= 4'd0;
            pending_live <= 8'd0;
            written_capture <= 2'd0;
            written <= 23'd0;
        end else if (!port_up) begin
            req_valid <= 1'b0;
            wd_valid <= 1'b0;
            sending <= 1'b0;
            present <= 8'd0;
            present_any <= 1'b0;
            pending_tail <= pending_head;
        end else begin
            // Forget the records, acknowledges and count of an old core side
            // The reported tag goes to 3, which the front end reaches only
            // with the fourth capture after its reset that issues records, so
            // an old count cannot pass for a new capture's own.
            if (!source_up) begin
                pending_live <= 8'd0;
                written_capture <= 2'd3;
                if (!sending) begin
                    present <= 8'd0;
                    present_any <= 1'b0;
                end
            end

            // Collect records
            if (take) begin
                present_any <= 1'b1;
                if (!present_any) begin
                    burst_capture <= out_capture;
                    burst <= out_index[22:3];
                    present <= 8'd1 << out_index[2:0];
                end else
                    present[out_index[2:0]] <= 1'b1;
                burst_end <= out_index + 23'd1;
                idle <= 8'd0;
                idle_done <= 1'b0;
            end else if (!idle_done) begin
                idle <= idle + 8'd1;
                idle_done <= idle == FLUSH_IDLE[7:0] - 8'd1;
            end

            // Start a write when the burst is full, idle or left behind
            if (start && source_up) begin
                sending <= 1'b1;
                req_valid <= 1'b1;
                beat <= 3'd0;
                pending_live[pending_head[2:0]] <= 1'b1;
                pending_head <= pending_head + 4'd1;
            end

            if (req_valid && req_ready) begin
                req_valid <= 1'b0;
                wd_valid <= 1'b1;
            end

            // Send the eight beats
            if (wd_valid && wd_ready) begin
                beat <= beat + 3'd1;
                if (beat == 3'd7) begin
                    wd_valid <= 1'b0;
                    sending <= 1'b0;
                    present <= 8'd0;
                    present_any <= 1'b0;
                end
            end

            // Report the acknowledged records
            if (ack_seen && pending_head != pending_tail) begin
                if (pending_live[pending_tail[2:0]] && source_up)
                    {written_capture, written} <= pending_end[pending_tail[2:0]];
                pending_tail <= pending_tail + 4'd1;
            end
        end

    // Store beats and pending ends a cycle late
    // The take and start decisions would otherwise enable 512 beat and 200
    // pending flip-flops directly. A beat is first read two cycles after the
    // start at the earliest, and an acknowledge takes longer still.
    reg  [63:0] beat_word;
    reg  [2:0]  beat_slot;
    reg         beat_write;
    reg  [24:0] pending_word;
    reg  [2:0]  pending_slot;
    reg         pending_write;

    always @(posedge clk) begin
        beat_word <= buffer_out[63:0];
        beat_slot <= out_index[2:0];
        pending_word <= {burst_capture, burst_end};
        pending_slot <= pending_head[2:0];
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            beat_write <= 1'b0;
            pending_write <= 1'b0;
        end else begin
            beat_write <= port_up && take;
            pending_write <= port_up && start && source_up;
        end

    always @(posedge clk) begin
        if (beat_write)
            beats[beat_slot] <= beat_word;
        if (pending_write)
            pending_end[pending_slot] <= pending_word;
    end

    assign req_addr = {1'b1, burst};
    assign wd_data = beats[beat];
    assign wd_mask = {8{present[beat]}};

endmodule

`default_nettype wire
