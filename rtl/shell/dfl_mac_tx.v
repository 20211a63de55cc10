// Transmit framing

`default_nettype none

module dfl_mac_tx (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         link_up,
    input  wire         tick_ms,
    input  wire         report_valid,
    input  wire [15:0]  report_stream,
    input  wire [31:0]  report_credit,
    input  wire [31:0]  report_block,
    input  wire [7:0]   report_code,
    input  wire [7:0]   report_aborts,
    input  wire         report_draining,
    input  wire         report_fresh,
    input  wire [31:0]  error_block,
    input  wire [47:0]  host_mac,
    input  wire [47:0]  device_mac,

    input  wire         frame_valid,
    output wire         frame_ready,
    input  wire [113:0] frame_info,
    output wire [8:0]   beat_address,
    input  wire [63:0]  beat_data,
    input  wire [9:0]   beats_present,
    output reg          release_valid,
    output reg  [4:0]   release_bursts,
    output wire         framer_idle,
    output wire         line_idle,

    input  wire         byte_ready,
    output reg          byte_enable,
    output reg  [7:0]   byte_data,

    output reg          sent_output,
    output reg          sent_credit,
    output reg          sent_status,
    output wire [15:0]  sent_block
);

    localparam [1:0] KIND_OUTPUT = 2'd0;
    localparam [1:0] KIND_CREDIT = 2'd1;
    localparam [1:0] KIND_STATUS = 2'd2;

    localparam [10:0] HEADER_END = 11'd46;
    localparam [10:0] SHORTEST_END = 11'd68;

    // Frame queue fields, a cycle behind the queue like the data check
    reg  [113:0] info;
    reg          same_stream;
    wire [15:0] info_stream = info[113:98];
    wire [31:0] info_block = info[97:66];
    wire [16:0] info_offset = info[65:49];
    wire [16:0] info_length = info[48:32];
    wire [15:0] info_extra = info[31:16];
    wire [10:0] info_payload = info[15:5];
    wire [4:0]  info_bursts = info[4:0];

    // Show the block of an output frame while sent_output is high
    assign sent_block = info_block[15:0];

    reg         busy;
    reg  [1:0]  kind;
    reg  [10:0] position;
    reg  [10:0] payload_bytes;
    reg  [4:0]  bursts;
    reg  [303:0] prefix;
    reg  [31:0] crc;
    reg  [23:0] fcs_rest;
    reg  [31:0] output_sequence;
    reg  [15:0] sequence_stream;
    reg         status_pending;
    reg         credit_pending;
    reg  [31:0] credit_sent;
    reg         credit_due;
    reg  [7:0]  aborts_seen;
    reg         link_seen;
    reg         data_ready;
    reg  [7:0]  beat_index;
    reg  [63:0] beat_shift;
    reg         byte_covered;

    // One flag per part of the frame, for the byte at the current position
    reg         in_preamble;
    reg         in_sfd;
    reg         in_prefix;
    reg         in_payload;
    reg         in_pad;
    reg         in_fcs;
    reg         fcs_first;

    reg  [10:0] data_end;
    reg  [10:0] frame_end;
    reg  [10:0] last_payload;
    reg  [10:0] last_pad;
    reg  [10:0] last_fcs;
    reg  [10:0] gap_end;

    // Derive the frame's byte positions from its payload length, settled
    // long before the header is out
    always @(posedge clk) begin
        data_end     <= HEADER_END + payload_bytes;
        frame_end    <= data_end > SHORTEST_END ? data_end : SHORTEST_END;
        last_payload <= data_end - 11'd1;
        last_pad     <= frame_end - 11'd1;
        last_fcs     <= frame_end + 11'd3;
        gap_end      <= frame_end + 11'd15;
    end

    // Choose the next frame a cycle before it starts, so that the start
    // comes from a register to the wide loads below
    reg         start_status;
    reg         start_credit;
    reg         start_output;
    wire        starting = start_status || start_credit || start_output;
    wire        free = !busy && !starting && link_up;
    wire        status_ready = status_pending && !report_draining;

    // Hold a credit frame in the cycle in which a report arrives and in the
    // first cycle of the link, because a status frame that either makes due
    // is only pending a cycle later and must leave first
    wire        credit_ready = credit_pending && !report_draining && !report_fresh && link_seen;
    wire        choose_status = free && report_valid && status_ready;
    wire        choose_credit = free && report_valid && !status_ready && credit_ready;
    wire        choose_output = free && !status_ready && !credit_ready && frame_valid && data_ready;
    wire [31:0] credit_growth = report_credit - credit_sent;
    wire [2:0]  byte_lane = position[2:0] - HEADER_END[2:0];

    assign frame_ready  = start_output;
    assign beat_address = {1'b0, beat_index};
    assign framer_idle  = busy ? kind != KIND_OUTPUT : !start_output;
    assign line_idle    = !busy && !starting;

    // Sum the FCS over the byte leaving the output register, so that the
    // byte choice stays off the CRC path
    wire [31:0] crc_next;
    wire [31:0] fcs = ~(byte_covered ? crc_next : crc);

    dfl_crc32 u_crc (.crc(crc), .data(byte_data), .next(crc_next));

    wire [7:0] wire_byte = ({8{in_preamble}} & 8'h55)
                         | ({8{in_sfd}} & 8'hD5)
                         | ({8{in_prefix}} & prefix[303:296])
                         | ({8{in_payload}} & beat_shift[7:0])
                         | ({8{in_fcs && fcs_first}} & fcs[7:0])
                         | ({8{in_fcs && !fcs_first}} & fcs_rest[7:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy            <= 1'b0;
            kind            <= KIND_OUTPUT;
            position        <= 11'd0;
            payload_bytes   <= 11'd0;
            bursts          <= 5'd0;
            prefix          <= 304'd0;
            crc             <= 32'hFFFF_FFFF;
            fcs_rest        <= 24'd0;
            output_sequence <= 32'd0;
            sequence_stream <= 16'd0;
            status_pending  <= 1'b0;
            credit_pending  <= 1'b0;
            credit_sent     <= 32'd0;
            credit_due      <= 1'b0;
            aborts_seen     <= 8'd0;
            link_seen       <= 1'b0;
            release_valid   <= 1'b0;
            release_bursts  <= 5'd0;
            start_status    <= 1'b0;
            start_credit    <= 1'b0;
            start_output    <= 1'b0;
            data_ready      <= 1'b0;
            info            <= 114'd0;
            same_stream     <= 1'b0;
            beat_index      <= 8'd0;
            beat_shift      <= 64'd0;
            byte_covered    <= 1'b0;
            byte_enable     <= 1'b0;
            byte_data       <= 8'd0;
            in_preamble     <= 1'b0;
            in_sfd          <= 1'b0;
            in_prefix       <= 1'b0;
            in_payload      <= 1'b0;
            in_pad          <= 1'b0;
            in_fcs          <= 1'b0;
            fcs_first       <= 1'b0;
            sent_output     <= 1'b0;
            sent_credit     <= 1'b0;
            sent_status     <= 1'b0;
        end else begin
            release_valid <= 1'b0;
            start_status  <= choose_status;
            start_credit  <= choose_credit;
            start_output  <= choose_output;
            sent_output   <= 1'b0;
            sent_credit   <= 1'b0;
            sent_status   <= 1'b0;

            // See whether every beat of the next output frame is in; a frame
            // just taken is not seen again because the framer is then busy
            info        <= frame_info;
            same_stream <= frame_info[113:98] == sequence_stream;
            data_ready  <= frame_valid && beats_present >= {2'b00, frame_info[4:0], 3'b000};

            // Report each abort and each return of the link
            link_seen <= link_up;
            if (report_valid && report_aborts != aborts_seen) begin
                aborts_seen    <= report_aborts;
                status_pending <= 1'b1;
            end
            if (link_up && !link_seen)
                status_pending <= 1'b1;

            // Send credit on growth and at least once a millisecond
            credit_due <= report_valid && credit_growth >= 32'd512;
            if (credit_due || (report_valid && tick_ms))
                credit_pending <= 1'b1;

            // Start a frame
            if (start_status || start_credit || start_output) begin
                busy        <= 1'b1;
                position    <= 11'd0;
                crc         <= 32'hFFFF_FFFF;
                beat_index  <= 8'd0;
                in_preamble <= 1'b1;
            end
            if (start_status || start_credit) begin
                kind           <= start_status ? KIND_STATUS : KIND_CREDIT;
                payload_bytes  <= 11'd0;
                bursts         <= 5'd0;
                prefix         <= {host_mac, device_mac, 16'h88B5, start_status ? 8'h04 : 8'h02, report_code,
                                   report_stream, 32'd0, report_block, report_code == 8'd13 ? error_block : 32'd0,
                                   report_credit, 16'd0, 16'd0};
                credit_sent    <= report_credit;
                credit_pending <= 1'b0;
                credit_due     <= 1'b0;
                if (start_status)
                    status_pending <= 1'b0;
                sent_status    <= start_status;
                sent_credit    <= start_credit;
            end else if (start_output) begin
                kind            <= KIND_OUTPUT;
                payload_bytes   <= info_payload;
                bursts          <= info_bursts;
                prefix          <= {host_mac, device_mac, 16'h88B5, 8'h03, 8'h00, info_stream,
                                    same_stream ? output_sequence : 32'd0,
                                    info_block, 15'd0, info_offset, 15'd0, info_length, info_extra,
                                    5'd0, info_payload};
                output_sequence <= same_stream ? output_sequence + 1'b1 : 32'd1;
                sequence_stream <= info_stream;
                sent_output     <= 1'b1;
            end else if (busy && byte_ready) begin
                // Put out the byte of this position
                position     <= position + 1'b1;
                byte_enable  <= in_preamble || in_sfd || in_prefix || in_payload || in_pad || in_fcs;
                byte_data    <= wire_byte;
                byte_covered <= in_prefix || in_payload || in_pad;
                if (byte_covered)
                    crc <= crc_next;
                if (in_prefix)
                    prefix <= {prefix[295:0], 8'h00};
                if (in_fcs)
                    fcs_rest <= fcs_first ? fcs[31:8] : {8'h00, fcs_rest[23:8]};

                // Load each payload beat a beat ahead of its first byte
                if (position == 11'd30 || (in_payload && byte_lane == 3'd7)) begin
                    beat_shift <= beat_data;
                    beat_index <= beat_index + 1'b1;
                end else if (in_payload) begin
                    beat_shift <= {8'h00, beat_shift[63:8]};
                end

                // Move to the part of the next position
                fcs_first <= 1'b0;
                if (position == 11'd6) begin
                    in_preamble <= 1'b0;
                    in_sfd      <= 1'b1;
                end
                if (position == 11'd7) begin
                    in_sfd    <= 1'b0;
                    in_prefix <= 1'b1;
                end
                if (position == HEADER_END - 11'd1) begin
                    in_prefix  <= 1'b0;
                    in_payload <= payload_bytes != 11'd0;
                    in_pad     <= payload_bytes == 11'd0;
                end
                if (in_payload && position == last_payload) begin
                    in_payload <= 1'b0;
                    in_pad     <= data_end != frame_end;
                    in_fcs     <= data_end == frame_end;
                    fcs_first  <= data_end == frame_end;
                end
                if (in_pad && position == last_pad) begin
                    in_pad    <= 1'b0;
                    in_fcs    <= 1'b1;
                    fcs_first <= 1'b1;
                end
                if (position == last_fcs)
                    in_fcs <= 1'b0;

                if (position == frame_end && kind == KIND_OUTPUT) begin
                    release_valid  <= 1'b1;
                    release_bursts <= bursts;
                end
                if (position == gap_end)
                    busy <= 1'b0;
            end else if (byte_ready) begin
                byte_enable  <= 1'b0;
                byte_data    <= 8'h00;
                byte_covered <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
