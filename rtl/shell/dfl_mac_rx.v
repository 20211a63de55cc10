// Receive framing and stream state

`default_nettype none

module dfl_mac_rx #(
    parameter TIMEOUT_MS = 101,
    parameter SETTLE_CYCLES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,

    input  wire        byte_valid,
    input  wire [7:0]  byte_data,
    input  wire        frame_end,
    input  wire        frame_error,

    input  wire [47:0] device_mac,
    input  wire        link_down,
    input  wire        tick_ms,
    input  wire        port_up,
    input  wire [19:0] in_free,

    output reg         buf_we,
    output reg  [8:0]  buf_offset,
    output reg  [63:0] buf_data,
    output reg  [7:0]  buf_mask,
    input  wire [9:0]  space,
    input  wire        record_full,
    output reg         frame_commit,
    output reg  [19:0] frame_end_unit,
    output reg  [4:0]  frame_bursts,
    output reg         frame_block_last,
    output reg  [31:0] frame_block,
    output wire        writer_flush,
    input  wire        writer_idle,
    input  wire [19:0] in_commit,
    input  wire [31:0] committed_block,
    input  wire        record_request,
    input  wire [19:0] record_request_unit,
    input  wire [31:0] record_request_block,
    input  wire [7:0]  loss_count,
    output reg  [7:0]  loss_seen,
    input  wire        tx_report_valid,
    input  wire [15:0] slot_errors,
    input  wire        done_valid,
    input  wire [31:0] done_block,
    output wire        rewind,
    output wire [19:0] rewind_unit,
    output wire [31:0] rewind_block,

    output reg         ack_valid,
    output reg  [31:0] ack_block,
    output reg         ack_resend,
    output reg         ack_skip,
    output reg  [16:0] ack_length,
    output reg  [47:0] host_mac,
    output reg         host_mac_known,

    output reg  [15:0] stream,
    output reg         stream_open,
    output reg  [19:0] in_write,
    output reg  [31:0] credit_total,
    output reg  [7:0]  abort_code,
    output reg  [7:0]  abort_count,
    output reg         abort_pulse,
    output wire        draining,
    output wire        abort_ahead,

    output reg         count_frame,
    output reg         count_fcs_error,
    output reg         count_drop,
    output reg         count_ack
);

    localparam [7:0] ABORT_FCS = 8'd1;
    localparam [7:0] ABORT_TRUNCATED = 8'd2;
    localparam [7:0] ABORT_SEQUENCE = 8'd3;
    localparam [7:0] ABORT_CREDIT = 8'd4;
    localparam [7:0] ABORT_ORDER = 8'd5;
    localparam [7:0] ABORT_TIMEOUT = 8'd6;
    localparam [7:0] ABORT_LINK = 8'd7;
    localparam [7:0] ABORT_RESET = 8'd8;
    localparam [7:0] ABORT_PORT = 8'd9;
    localparam [7:0] ABORT_OVERRUN = 8'd10;
    localparam [7:0] ABORT_REQUEST = 8'd11;
    localparam [7:0] ABORT_RECORD = 8'd12;
    localparam [7:0] ABORT_SLOT = 8'd13;
    localparam [7:0] ABORT_COLD = 8'd14;

    localparam [1:0] START = 2'd0;
    localparam [1:0] RUN = 2'd1;
    localparam [1:0] DRAIN = 2'd2;

    localparam [31:0] RESIDUE = 32'hDEBB20E3;
    localparam [16:0] PAYLOAD_MAX = 17'd1472;

    // Byte position and FCS, judged a cycle after the frame ends so that the
    // checks below come from registers
    reg         frame_done;
    reg         frame_failed;
    reg  [10:0] position;
    reg  [31:0] crc;
    wire [31:0] crc_next;

    dfl_crc32 u_crc (.crc(crc), .data(byte_data), .next(crc_next));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 11'd0;
            crc      <= 32'hFFFF_FFFF;
        end else if (frame_done) begin
            position <= 11'd0;
            crc      <= 32'hFFFF_FFFF;
        end else if (byte_valid) begin
            if (position != 11'h7FF)
                position <= position + 1'b1;
            crc <= crc_next;
        end
    end

    // Capture the MAC header and the block header
    reg          dest_device;
    reg          dest_broadcast;
    reg          ether_ok;
    reg  [47:0]  source_mac;
    reg  [191:0] header;
    reg  [47:0]  device_shift;
    reg          dest_window;
    reg          type_first;
    reg          type_second;
    reg          source_window;
    reg          header_window;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dest_device    <= 1'b1;
            dest_broadcast <= 1'b1;
            ether_ok       <= 1'b1;
            source_mac     <= 48'd0;
            header         <= 192'd0;
            device_shift   <= 48'd0;
            dest_window    <= 1'b1;
            type_first     <= 1'b0;
            type_second    <= 1'b0;
            source_window  <= 1'b0;
            header_window  <= 1'b0;
        end else if (frame_done) begin
            dest_device    <= 1'b1;
            dest_broadcast <= 1'b1;
            ether_ok       <= 1'b1;
            dest_window    <= 1'b1;
            type_first     <= 1'b0;
            type_second    <= 1'b0;
            source_window  <= 1'b0;
            header_window  <= 1'b0;
        end else if (byte_valid) begin
            // Open each field's window a byte ahead, so that the compares
            // and shift enables leave flops
            dest_window   <= position < 11'd5;
            type_first    <= position == 11'd11;
            type_second   <= position == 11'd12;
            source_window <= position >= 11'd5 && position < 11'd11;
            header_window <= position >= 11'd13 && position < 11'd37;
            device_shift  <= {device_shift[39:0], 8'h00};

            if (dest_window) begin
                dest_device    <= dest_device && byte_data == device_shift[47:40];
                dest_broadcast <= dest_broadcast && byte_data == 8'hFF;
            end
            if (source_window)
                source_mac <= {source_mac[39:0], byte_data};
            if (type_first)
                ether_ok <= ether_ok && byte_data == 8'h88;
            if (type_second)
                ether_ok <= ether_ok && byte_data == 8'hB5;
            if (header_window)
                header <= {header[183:0], byte_data};
        end else if (position == 11'd0) begin
            // Load the address between frames. A frame is judged against
            // the address held in the cycle before its first byte.
            device_shift <= device_mac;
        end
    end

`ifndef SYNTHESIS
    // Stop if a window differs from the position compare that it stands in for
    always @(posedge clk)
        if (byte_valid && !frame_done
            && (dest_window != (position < 11'd6) || type_first != (position == 11'd12)
                || type_second != (position == 11'd13))) begin
            $display("dfl_mac_rx: a header window differs from the byte position");
            $stop;
        end
`endif

    wire [7:0]  h_type = header[191:184];
    wire        h_resend = header[176];
    wire        h_abort = header[177];
    wire        h_skip = header[178];
    wire [15:0] h_stream = header[175:160];
    wire [31:0] h_sequence = header[159:128];
    wire [31:0] h_block = header[127:96];
    wire [31:0] h_offset = header[95:64];
    wire [31:0] h_length = header[63:32];
    wire [15:0] h_payload = header[15:0];

    // Stream state
    reg  [1:0]  state;
    reg  [3:0]  settle;
    reg  [31:0] expected_sequence;
    reg  [31:0] expected_block;
    reg         partial;
    reg  [16:0] current_length;
    reg  [16:0] expected_offset;
    reg  [19:0] in_free_last;
    reg  [19:0] free_step;
    reg  [7:0]  idle_ms;
    reg         idle_full;
    reg         flush_q;

    assign draining = state == DRAIN;

    assign writer_flush = flush_q;

    // Classify the frame
    wire        ours = (dest_device || dest_broadcast) && ether_ok;
    wire        is_input = ours && h_type == 8'h01;
    wire        is_ack = ours && h_type == 8'h05;
    // A block's offsets follow from its first frame, so the offset is in
    // range whenever the order check passes
    reg         stream_match;
    reg         length_fits;
    reg  [16:0] remaining;
    reg         order_ok;
    reg         sequence_ok;
    reg  [19:0] ring_base;
    reg  [4:0]  data_bursts;
    reg  [4:0]  cost;
    reg         shape_ok;
    reg         credit_ok;
    reg         room_ok;
    reg         input_seen;
    reg         ack_seen;
    reg         other_seen;
    reg         is_current;
    wire        first_of_block = !partial;
    wire [16:0] payload_expected = remaining > PAYLOAD_MAX ? PAYLOAD_MAX : remaining;
    wire [7:0]  check_code = !sequence_ok ? ABORT_SEQUENCE
                           : !shape_ok || !order_ok ? ABORT_ORDER
                           : !credit_ok ? ABORT_CREDIT
                           : !room_ok ? ABORT_OVERRUN
                           : 8'd0;
    wire        header_done = byte_valid && position == 11'd38;
    reg         compared;
    reg         judge;

    // Judge the header over three cycles. Credit granted to a stream is the
    // ring space freed since its start plus the space free at its start, so
    // a frame is within credit exactly when it fits in the ring.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compared         <= 1'b0;
            judge            <= 1'b0;
            stream_match     <= 1'b0;
            length_fits      <= 1'b0;
            remaining        <= 17'd0;
            order_ok         <= 1'b0;
            sequence_ok      <= 1'b0;
            ring_base        <= 20'd0;
            data_bursts      <= 5'd0;
            cost             <= 5'd0;
            shape_ok         <= 1'b0;
            credit_ok        <= 1'b0;
            room_ok          <= 1'b0;
            input_seen       <= 1'b0;
            ack_seen         <= 1'b0;
            other_seen       <= 1'b0;
            is_current       <= 1'b0;
        end else begin
            compared     <= header_done;
            judge        <= compared;
            stream_match <= h_stream == stream;
            length_fits  <= h_length != 32'd0 && h_length <= 32'd65536;
            remaining    <= h_length[16:0] - h_offset[16:0];
            order_ok     <= h_block == expected_block && h_offset[31:17] == 15'd0
                            && h_offset[16:0] == expected_offset && (!partial || h_length[16:0] == current_length);
            sequence_ok  <= h_sequence == expected_sequence;
            ring_base    <= in_write - in_free;
            data_bursts  <= h_payload[10:6] + (h_payload[5:0] != 6'd0 ? 5'd1 : 5'd0);
            cost         <= h_payload[10:6] + (h_payload[5:0] != 6'd0 ? 5'd1 : 5'd0) + (partial ? 5'd0 : 5'd1);

            shape_ok         <= length_fits && {1'b0, h_payload} == payload_expected;
            credit_ok        <= ring_base + {15'd0, cost} <= 20'h80000;
            room_ok          <= space >= {2'b00, cost, 3'b000} && !record_full;
            input_seen       <= is_input;
            ack_seen         <= is_ack;
            other_seen       <= ours && h_type != 8'h01;
            is_current       <= is_input && stream_match && state == RUN && port_up;
        end
    end

    reg         judged;
    reg         frame_current;
    reg         frame_input;
    reg         frame_ack;
    reg         frame_other;
    reg         ack_done;
    reg         accept;
    reg  [7:0]  fault;
    reg  [4:0]  frame_cost;
    reg         frame_first;
    reg  [10:0] frame_payload;
    reg  [16:0] frame_length;
    reg         frame_completes;
    reg  [7:0]  drain_code;

    // Assemble payload beats
    reg  [10:0] payload_index;
    reg  [63:0] beat_data;
    reg  [7:0]  beat_mask;
    reg         beat_full;
    reg  [7:0]  beats_written;
    reg  [7:0]  beats_needed;
    reg  [3:0]  descriptor_index;
    reg         descriptor_busy;
    reg  [2:0]  payload_take;
    reg  [23:0] payload_data;
    reg         payload_more;
    wire        payload_byte = payload_take[2] && accept && payload_more;
    wire        last_payload_byte = payload_index + 1'b1 == frame_payload;
    wire        padding_busy = accept && payload_index == frame_payload && !beat_full
                               && beats_written != beats_needed;
    wire [8:0]  payload_base = frame_first ? 9'd8 : 9'd0;
    wire [63:0] descriptor_beat = descriptor_index == 4'd0 ? {frame_block, stream, 16'hDF10}
                                : descriptor_index == 4'd1 ? {32'd0, 15'd0, frame_length}
                                : 64'd0;

    // Finish a frame after its last beat is in the buffer
    reg         end_pending;
    reg         end_commit;
    reg  [7:0]  end_abort;
    reg         end_failed;
    reg         writes_busy;
    reg         length_ok;
    reg         fcs_ok;
    reg         carries_payload;
    wire        frame_bad = !fcs_ok || frame_failed || !length_ok;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_done      <= 1'b0;
            frame_failed    <= 1'b0;
            length_ok       <= 1'b0;
            fcs_ok          <= 1'b0;
            carries_payload <= 1'b0;
        end else begin
            frame_done      <= frame_end;
            frame_failed    <= frame_error;
            length_ok       <= position >= 11'd64 && position <= 11'd1522;
            fcs_ok          <= crc == RESIDUE;
            carries_payload <= position >= {frame_payload + 11'd42};
        end
    end

    // Start an abort. A bad frame of any type other than input and an abort
    // request from the host wait in frame_abort until the stream state
    // can take them.
    reg  [7:0]  abort_request;
    reg  [7:0]  frame_abort;
    reg         frame_abort_set;
    reg         link_seen;
    reg  [19:0] free_units;
    reg  [1:0]  drain_wait;

    // Close the stream a few cycles into the drain, so that a frame
    // committed in the cycle of the abort has reached the writer and the
    // writer's registered idle flag has seen it
    reg         drain_done;
    reg         rx_started;
    reg         drain_record;

    // Requests kept through rx resets until their abort has run
    reg         record_pending;
    reg         record_known;
    reg  [19:0] record_unit;
    reg  [31:0] record_block;
    reg         cold_abort;
    reg  [15:0] slot_errors_seen;

    // Decide whether to abort from single flags. end_failed, frame_abort_set
    // and idle_full follow end_abort != 0, frame_abort != 0 and
    // idle_ms == TIMEOUT_MS in the same cycle, so the code only selects.
    wire        end_abort_now = end_pending && !writes_busy && end_failed;
    wire        port_abort = stream_open && !port_up;
    wire        link_abort = link_down && (stream_open || link_seen);
    wire        timeout_abort = partial && idle_full;
    wire        record_abort_now = record_pending && (record_known || done_valid);
    reg         slot_abort;
    wire        abort_now = state == RUN
                            && (end_abort_now || frame_abort_set || record_abort_now || cold_abort || slot_abort
                                || port_abort || link_abort || timeout_abort);

    // Show an abort that the start will run as in progress, so that the
    // framer sends no status frame of the old stream ahead of it
    assign abort_ahead = draining || (state == START && (stream_open || rx_started || cold_abort || slot_abort));

    always @(*) begin
        abort_request = 8'd0;
        if (state == RUN) begin
            if (end_abort_now)
                abort_request = end_abort;
            else if (frame_abort_set)
                abort_request = frame_abort;
            else if (record_abort_now)
                abort_request = ABORT_RECORD;
            else if (cold_abort)
                abort_request = ABORT_COLD;
            else if (slot_abort)
                abort_request = ABORT_SLOT;
            else if (port_abort)
                abort_request = ABORT_PORT;
            else if (link_abort)
                abort_request = ABORT_LINK;
            else if (timeout_abort)
                abort_request = ABORT_TIMEOUT;
        end
    end

`ifndef SYNTHESIS
    // Stop if a flag differs from the compare that it stands in for, or if
    // an abort code appears without its abort
    always @(posedge clk)
        if (idle_full != (idle_ms == TIMEOUT_MS[7:0]) || end_failed != (end_abort != 8'd0)
            || frame_abort_set != (frame_abort != 8'd0) || (abort_request != 8'd0) != abort_now) begin
            $display("dfl_mac_rx: an abort flag differs from its code or count");
            $stop;
        end
`endif

    wire        commit_now = state == RUN && end_pending && !writes_busy && end_commit;
    wire        record_first = record_abort_now && !end_abort_now && !frame_abort_set;
    wire        cold_first = cold_abort && !record_abort_now && !end_abort_now && !frame_abort_set;
    wire        slot_first = slot_abort && !cold_abort && !record_abort_now && !end_abort_now && !frame_abort_set;
    wire        rewinding = state == DRAIN && drain_record;
    wire [19:0] commit_view = rewinding ? record_unit : in_commit;

    // Take an SDRAM contents loss at the start of its abort, or merge it
    // into any abort that is still draining, so that the ring is rewound at
    // once and the engine never reads the lost ring in the meantime
    wire        cold_merge = state == DRAIN && cold_abort && !drain_done;
    wire        cold_start = (abort_now && cold_first) || cold_merge;

    // Rewind the input ring to a bad record that the engine met at the end
    // of its abort, and to in_free at once when the contents are lost, so
    // that the engine never reads a lost record
    wire        record_rewind = drain_done && drain_record;

    // Add the first block of the next stream a cycle ahead of drain_done.
    // In the drain committed_block holds still and only a record request
    // moves record_block, so the sum is current when the drain ends.
    reg  [31:0] drain_next_block;

    always @(posedge clk)
        drain_next_block <= (rewinding ? (record_request ? record_request_block : record_block)
                                       : committed_block) + 1'b1;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (drain_done && drain_next_block != (rewinding ? record_block : committed_block) + 1'b1) begin
            $display("dfl_mac_rx: next stream block taken before it settled");
            $stop;
        end
`endif

    assign rewind       = record_rewind || cold_start;
    assign rewind_unit  = record_rewind ? record_unit : in_free;
    assign rewind_block = record_rewind ? record_block : committed_block;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= START;
            settle            <= 4'd0;
            expected_sequence <= 32'd0;
            expected_block    <= 32'd0;
            partial           <= 1'b0;
            current_length    <= 17'd0;
            expected_offset   <= 17'd0;
            credit_total      <= 32'd0;
            in_free_last      <= 20'd0;
            free_step         <= 20'd0;
            free_units        <= 20'd0;
            drain_wait        <= 2'd0;
            drain_done        <= 1'b0;
            drain_record      <= 1'b0;
            slot_abort        <= 1'b0;
            cold_abort        <= 1'b0;
            idle_ms           <= 8'd0;
            idle_full         <= 1'b0;
            flush_q           <= 1'b0;
            judged            <= 1'b0;
            frame_current     <= 1'b0;
            frame_input       <= 1'b0;
            frame_ack         <= 1'b0;
            frame_other       <= 1'b0;
            ack_done          <= 1'b0;
            frame_abort       <= 8'd0;
            frame_abort_set   <= 1'b0;
            link_seen         <= 1'b0;
            accept            <= 1'b0;
            fault             <= 8'd0;
            frame_cost        <= 5'd0;
            frame_first       <= 1'b0;
            frame_payload     <= 11'd0;
            frame_completes   <= 1'b0;
            frame_length      <= 17'd0;
            drain_code        <= 8'd0;
            frame_block       <= 32'd0;
            payload_index     <= 11'd0;
            payload_take      <= 3'd0;
            payload_more      <= 1'b0;
            payload_data      <= 24'd0;
            beat_data         <= 64'd0;
            beat_mask         <= 8'd0;
            beat_full         <= 1'b0;
            beats_written     <= 8'd0;
            beats_needed      <= 8'd0;
            descriptor_index  <= 4'd0;
            descriptor_busy   <= 1'b0;
            end_pending       <= 1'b0;
            writes_busy       <= 1'b0;
            end_commit        <= 1'b0;
            end_abort         <= 8'd0;
            end_failed        <= 1'b0;
            buf_we            <= 1'b0;
            buf_offset        <= 9'd0;
            buf_data          <= 64'd0;
            buf_mask          <= 8'd0;
            frame_commit      <= 1'b0;
            frame_end_unit    <= 20'd0;
            frame_bursts      <= 5'd0;
            frame_block_last  <= 1'b0;
            ack_valid         <= 1'b0;
            ack_block         <= 32'd0;
            ack_resend        <= 1'b0;
            ack_skip          <= 1'b0;
            ack_length        <= 17'd0;
            host_mac          <= 48'hFFFF_FFFF_FFFF;
            host_mac_known    <= 1'b0;
            abort_pulse       <= 1'b0;
            count_frame       <= 1'b0;
            count_fcs_error   <= 1'b0;
            count_drop        <= 1'b0;
            count_ack         <= 1'b0;
        end else begin
            buf_we          <= 1'b0;
            frame_commit    <= 1'b0;
            ack_valid       <= 1'b0;
            abort_pulse     <= 1'b0;
            count_frame     <= 1'b0;
            count_fcs_error <= 1'b0;
            count_drop      <= 1'b0;
            count_ack       <= 1'b0;
            flush_q         <= 1'b0;

            // Finish a frame a cycle after its buffer writes
            writes_busy <= descriptor_busy || beat_full || padding_busy;

            // Follow the freed space of the ring
            in_free_last <= in_free;
            free_step    <= in_free - in_free_last;
            free_units   <= 20'h80000 - (commit_view - in_free);
            drain_wait   <= state == DRAIN && !cold_merge && drain_wait != 2'd3 ? drain_wait + 1'b1
                          : state == DRAIN && !cold_merge ? drain_wait : 2'd0;
            drain_done   <= state == DRAIN && drain_wait == 2'd3 && writer_idle && !flush_q && !drain_done
                            && port_up && !cold_merge;
            if (state != START)
                credit_total <= credit_total + {12'd0, free_step};

            // Compare the slot error and contents loss counts a cycle ahead.
            // The abort that each starts outlasts that cycle.
            slot_abort <= tx_report_valid && slot_errors != slot_errors_seen && !(abort_now && slot_first);
            cold_abort <= tx_report_valid && loss_count != loss_seen && !cold_start;

            // Note a link that has been up since the last abort, so that
            // its loss aborts once even without an open stream
            if (!link_down)
                link_seen <= 1'b1;
            else if (state == DRAIN)
                link_seen <= 1'b0;

            // Time a partial block in real time
            if (!partial || commit_now) begin
                idle_ms   <= 8'd0;
                idle_full <= 1'b0;
            end else if (tick_ms && !idle_full) begin
                idle_ms   <= idle_ms + 1'b1;
                idle_full <= idle_ms == TIMEOUT_MS[7:0] - 8'd1;
            end

            // Judge the frame
            if (judge) begin
                judged          <= 1'b1;
                frame_current   <= is_current;
                frame_input     <= input_seen;
                frame_ack       <= ack_seen;
                frame_other     <= other_seen;
                accept          <= is_current && check_code == 8'd0;
                fault           <= check_code;
                frame_cost      <= cost;
                frame_first     <= first_of_block;
                frame_payload   <= h_payload[10:0];
                frame_completes <= h_offset[16:0] + {6'd0, h_payload[10:0]} == h_length[16:0];
                frame_block     <= h_block;
                frame_length    <= h_length[16:0];
                payload_index    <= 11'd0;
                payload_more     <= 1'b1;
                beat_mask        <= 8'd0;
                beats_written    <= 8'd0;
                beats_needed     <= {data_bursts, 3'b000};
                descriptor_index <= 4'd0;
                descriptor_busy  <= is_current && check_code == 8'd0 && first_of_block;
            end

            // Write the beat, then the descriptor, then padding to the burst end
            if (beat_full) begin
                buf_we        <= 1'b1;
                buf_offset    <= payload_base + {1'b0, beats_written};
                buf_data      <= beat_data;
                buf_mask      <= beat_mask;
                beat_full     <= 1'b0;
                beat_mask     <= 8'd0;
                beats_written <= beats_written + 1'b1;
            end else if (descriptor_busy) begin
                buf_we           <= 1'b1;
                buf_offset       <= {5'd0, descriptor_index};
                buf_data         <= descriptor_beat;
                buf_mask         <= 8'hFF;
                descriptor_index <= descriptor_index + 1'b1;
                if (descriptor_index == 4'd7)
                    descriptor_busy <= 1'b0;
            end else if (padding_busy) begin
                buf_we        <= 1'b1;
                buf_offset    <= payload_base + {1'b0, beats_written};
                buf_data      <= 64'd0;
                buf_mask      <= 8'd0;
                beats_written <= beats_written + 1'b1;
            end

            // Take payload bytes into the beat, three cycles behind the header
            // so that the judgement is in; a byte that starts a new beat lands
            // after the clear above
            payload_take <= {payload_take[1:0], byte_valid && position >= 11'd38};
            payload_data <= {payload_data[15:0], byte_data};
            if (payload_byte) begin
                beat_data[8 * payload_index[2:0] +: 8] <= payload_data[23:16];
                beat_mask[payload_index[2:0]] <= 1'b1;
                payload_index <= payload_index + 1'b1;
                if (last_payload_byte)
                    payload_more <= 1'b0;
                if (payload_index[2:0] == 3'd7 || last_payload_byte)
                    beat_full <= 1'b1;
            end

            // Decide at the end of the frame
            if (frame_done) begin
                judged <= 1'b0;
                if (!fcs_ok || frame_failed)
                    count_fcs_error <= 1'b1;
                if (judged && frame_current) begin
                    end_pending <= 1'b1;
                    end_commit  <= 1'b0;
                    end_abort   <= fault != 8'd0 ? fault
                                 : frame_failed || !length_ok || !carries_payload ? ABORT_TRUNCATED
                                 : !fcs_ok ? ABORT_FCS
                                 : 8'd0;
                    end_failed  <= fault != 8'd0 || frame_failed || !length_ok || !carries_payload || !fcs_ok;
                    if (!frame_failed && length_ok && carries_payload && fcs_ok && fault == 8'd0)
                        end_commit <= 1'b1;
                end
                if (judged && frame_input && !frame_current)
                    count_drop <= 1'b1;
                if (judged && frame_other && frame_bad) begin
                    frame_abort <= frame_failed || !length_ok ? ABORT_TRUNCATED : ABORT_FCS;
                    frame_abort_set <= 1'b1;
                end
            end

            // Take a good acknowledge a cycle after its end, so that the
            // FCS verdict does not reach the enables of its registers
            ack_done <= frame_done && judged && frame_ack && !frame_bad;
            if (ack_done) begin
                if (h_abort) begin
                    frame_abort     <= ABORT_REQUEST;
                    frame_abort_set <= 1'b1;
                end
                ack_valid      <= 1'b1;
                ack_block      <= h_block;
                ack_resend     <= h_resend;
                ack_skip       <= h_skip;
                ack_length     <= h_length[16:0];
                host_mac       <= source_mac;
                host_mac_known <= 1'b1;
                count_ack      <= 1'b1;
            end

            // Commit a good frame
            if (commit_now) begin
                end_pending       <= 1'b0;
                accept            <= 1'b0;
                frame_commit      <= 1'b1;
                frame_end_unit    <= in_write + {15'd0, frame_cost};
                frame_bursts      <= frame_cost;
                frame_block_last  <= frame_completes;
                expected_sequence <= expected_sequence + 1'b1;
                host_mac          <= source_mac;
                host_mac_known    <= 1'b1;
                count_frame       <= 1'b1;
                if (frame_first)
                    current_length <= frame_length;
                if (frame_completes) begin
                    partial         <= 1'b0;
                    expected_block  <= frame_block + 1'b1;
                    expected_offset <= 17'd0;
                end else begin
                    partial         <= 1'b1;
                    expected_offset <= expected_offset + {6'd0, frame_payload};
                end
            end

            // Run the abort: stop taking frames, let the writer finish,
            // then rewind and open a new stream number
            case (state)
                START: begin
                    if (settle != SETTLE_CYCLES[3:0]) begin
                        settle <= settle + 1'b1;
                    end else if (!port_up || !tx_report_valid) begin
                        // Grant no credit before the input ring can be
                        // written, and start only once the transmit report
                        // has shown a contents loss or slot error that waits,
                        // so that it merges into the reset abort
                        state <= START;
                    end else if (stream_open || rx_started) begin
                        state        <= DRAIN;
                        drain_code   <= ABORT_RESET;
                        drain_record <= 1'b0;
                    end else begin
                        state             <= RUN;
                        expected_block    <= committed_block + 1'b1;
                        credit_total      <= {12'd0, free_units};
                    end
                end
                RUN: begin
                    // Follow the abort choice in every cycle of the stream,
                    // so that its registers need no enable. abort_request is
                    // zero without abort_now, and only the drain reads them.
                    drain_code   <= abort_request;
                    drain_record <= record_first;
                    flush_q      <= abort_request == ABORT_PORT;
                    if (abort_now) begin
                        frame_abort     <= 8'd0;
                        frame_abort_set <= 1'b0;
                        state       <= DRAIN;
                        end_pending <= 1'b0;
                        accept      <= 1'b0;
                        frame_current <= 1'b0;
                    end
                end
                default: begin
                    // Drop a frame in arrival with the old stream, even
                    // when the abort ends before the frame does
                    accept        <= 1'b0;
                    end_pending   <= 1'b0;
                    frame_current <= 1'b0;
                    frame_abort <= 8'd0;
                    frame_abort_set <= 1'b0;
                    if (!port_up)
                        flush_q <= 1'b1;
                    if (cold_merge) begin
                        drain_code   <= ABORT_COLD;
                        drain_record <= 1'b0;
                    end
                    if (drain_done) begin
                        state             <= RUN;
                        expected_sequence <= 32'd0;
                        expected_block    <= drain_next_block;
                        partial           <= 1'b0;
                        expected_offset   <= 17'd0;
                        credit_total      <= {12'd0, free_units};
                        abort_pulse       <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Bad-record request, contents loss and slot error count, kept through
    // rx resets so that each runs its abort exactly once
    always @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            record_pending   <= 1'b0;
            record_known     <= 1'b0;
            record_unit      <= 20'd0;
            record_block     <= 32'd0;
            loss_seen        <= 8'd0;
            slot_errors_seen <= 16'd0;
        end else begin
            // A contents loss drops a bad record, which lies in the lost ring
            if (record_rewind || cold_start)
                record_pending <= 1'b0;
            if (record_request) begin
                record_pending <= 1'b1;
                record_known   <= record_request_block != 32'hFFFF_FFFF;
                record_unit    <= record_request_unit;
                record_block   <= record_request_block;
            end else if (abort_now && record_first && !record_known) begin
                record_block   <= done_block;
            end
            if (cold_start)
                loss_seen <= loss_count;
            if (abort_now && slot_first)
                slot_errors_seen <= slot_errors;
        end
    end

    // Stream number, open flag, write pointer and last abort, kept through
    // rx resets so that every reset after the first start aborts the stream
    // instead of reusing it
    always @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            rx_started  <= 1'b0;
            stream      <= 16'd0;
            stream_open <= 1'b0;
            in_write    <= 20'd0;
            abort_code  <= 8'd0;
            abort_count <= 8'd0;
        end else begin
            if (state != START)
                rx_started <= 1'b1;
            if (commit_now) begin
                in_write    <= in_write + {15'd0, frame_cost};
                stream_open <= 1'b1;
            end

            // Take in_write back to in_free with in_commit when the contents
            // are lost, so that neither names the lost ring while the drain runs
            if (cold_start)
                in_write <= in_free;
            if (drain_done) begin
                in_write    <= commit_view;
                stream      <= stream + 1'b1;
                stream_open <= 1'b0;
                abort_code  <= drain_code;
                abort_count <= abort_count + 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
