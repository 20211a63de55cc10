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
    input  wire [47:0]  host_mac,
    input  wire [47:0]  device_mac,

    input  wire         frame_valid,
    output wire         frame_ready,
    input  wire [121:0] frame_info,
    output wire [8:0]   beat_address,
    input  wire [63:0]  beat_data,
    input  wire [9:0]   beats_present,
    output reg          release_valid,
    output reg  [4:0]   release_bursts,
    output wire         framer_idle,

    input  wire         byte_ready,
    output reg          byte_enable,
    output reg  [7:0]   byte_data,

    output reg          sent_output,
    output reg          sent_credit,
    output reg          sent_status
);

    localparam [1:0] KIND_OUTPUT = 2'd0;
    localparam [1:0] KIND_CREDIT = 2'd1;
    localparam [1:0] KIND_STATUS = 2'd2;

    localparam [10:0] HEADER_END = 11'd46;
    localparam [10:0] SHORTEST_END = 11'd68;

    // Frame queue fields
    wire [15:0] info_stream = frame_info[121:106];
    wire [31:0] info_block = frame_info[105:74];
    wire [16:0] info_offset = frame_info[73:57];
    wire [16:0] info_length = frame_info[56:40];
    wire [15:0] info_extra = frame_info[39:24];
    wire [7:0]  info_status = frame_info[23:16];
    wire [10:0] info_payload = frame_info[15:5];
    wire [4:0]  info_bursts = frame_info[4:0];

    reg         busy;
    reg  [1:0]  kind;
    reg  [10:0] position;
    reg  [10:0] payload_bytes;
    reg  [4:0]  bursts;
    reg  [47:0] destination;
    reg  [47:0] source;
    reg  [191:0] header;
    reg  [31:0] crc;
    reg  [31:0] output_sequence;
    reg  [15:0] sequence_stream;
    reg         status_pending;
    reg         credit_pending;
    reg  [31:0] credit_sent;
    reg  [7:0]  aborts_seen;
    reg         link_seen;

    reg  [10:0] data_end;
    reg  [10:0] frame_end;
    reg  [10:0] fcs_end;
    reg  [10:0] gap_end;

    // Derive the frame's byte positions from its payload length, settled
    // long before the header is out
    always @(posedge clk) begin
        data_end  <= HEADER_END + payload_bytes;
        frame_end <= data_end > SHORTEST_END ? data_end : SHORTEST_END;
        fcs_end   <= frame_end + 11'd4;
        gap_end   <= frame_end + 11'd15;
    end

    wire [2:0]  byte_lane = position[2:0] - HEADER_END[2:0];
    reg  [7:0]  beat_index;
    reg  [63:0] beat_shift;
    reg         byte_covered;
    reg         data_ready;
    wire        start_status = !busy && link_up && report_valid && status_pending;
    wire        start_credit = !busy && link_up && report_valid && !status_pending && credit_pending;
    wire        start_output = !busy && link_up && !status_pending && !credit_pending && frame_valid && data_ready;
    wire [31:0] credit_growth = report_credit - credit_sent;

    assign frame_ready  = start_output;
    assign beat_address = {1'b0, beat_index};
    assign framer_idle  = !busy || kind != KIND_OUTPUT;

    // Pick the byte for the current position
    reg  [7:0]  header_byte;
    reg  [7:0]  wire_byte;
    wire [4:0]  header_index = position[4:0] - 5'd22;
    wire [1:0]  fcs_index = position[1:0] - frame_end[1:0];
    wire [31:0] crc_next;
    wire [31:0] crc_final = byte_covered ? crc_next : crc;
    wire [31:0] fcs = ~crc_final;

    always @(*) begin
        header_byte = header[191 - 8 * header_index -: 8];
        if (position < 11'd7)
            wire_byte = 8'h55;
        else if (position == 11'd7)
            wire_byte = 8'hD5;
        else if (position < 11'd14)
            wire_byte = destination[8 * (13 - position[3:0]) +: 8];
        else if (position < 11'd20)
            wire_byte = source[8 * (19 - position[4:0]) +: 8];
        else if (position == 11'd20)
            wire_byte = 8'h88;
        else if (position == 11'd21)
            wire_byte = 8'hB5;
        else if (position < HEADER_END)
            wire_byte = header_byte;
        else if (position < data_end)
            wire_byte = beat_shift[8 * byte_lane +: 8];
        else if (position < frame_end)
            wire_byte = 8'h00;
        else
            wire_byte = fcs[8 * fcs_index +: 8];
    end

    // Sum the FCS over the byte leaving the output register, so that the
    // byte choice above stays off the CRC path
    dfl_crc32 u_crc (.crc(crc), .data(byte_data), .next(crc_next));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy            <= 1'b0;
            kind            <= KIND_OUTPUT;
            position        <= 11'd0;
            payload_bytes   <= 11'd0;
            bursts          <= 5'd0;
            destination     <= 48'd0;
            source          <= 48'd0;
            header          <= 192'd0;
            crc             <= 32'hFFFF_FFFF;
            output_sequence <= 32'd0;
            sequence_stream <= 16'd0;
            status_pending  <= 1'b0;
            credit_pending  <= 1'b0;
            credit_sent     <= 32'd0;
            aborts_seen     <= 8'd0;
            link_seen       <= 1'b0;
            release_valid   <= 1'b0;
            release_bursts  <= 5'd0;
            data_ready      <= 1'b0;
            beat_index      <= 8'd0;
            beat_shift      <= 64'd0;
            byte_covered    <= 1'b0;
            byte_enable     <= 1'b0;
            byte_data       <= 8'd0;
            sent_output     <= 1'b0;
            sent_credit     <= 1'b0;
            sent_status     <= 1'b0;
        end else begin
            release_valid <= 1'b0;
            sent_output   <= 1'b0;
            sent_credit   <= 1'b0;
            sent_status   <= 1'b0;

            // See whether every beat of the next output frame is in; a frame
            // just taken is not seen again because the framer is then busy
            data_ready <= frame_valid && beats_present >= {2'b00, info_bursts, 3'b000};

            // Report each abort and each return of the link
            link_seen <= link_up;
            if (report_valid && report_aborts != aborts_seen) begin
                aborts_seen    <= report_aborts;
                status_pending <= 1'b1;
            end
            if (link_up && !link_seen)
                status_pending <= 1'b1;

            // Send credit on growth and at least once a millisecond
            if (report_valid && (credit_growth >= 32'd512 || tick_ms))
                credit_pending <= 1'b1;

            // Start a frame
            if (start_status || start_credit) begin
                busy           <= 1'b1;
                kind           <= start_status ? KIND_STATUS : KIND_CREDIT;
                position       <= 11'd0;
                payload_bytes  <= 11'd0;
                bursts         <= 5'd0;
                destination    <= host_mac;
                source         <= device_mac;
                header         <= {start_status ? 8'h04 : 8'h02, report_code, report_stream, 32'd0,
                                   report_block, 32'd0, report_credit, 16'd0, 16'd0};
                credit_sent    <= report_credit;
                credit_pending <= 1'b0;
                crc            <= 32'hFFFF_FFFF;
                if (start_status)
                    status_pending <= 1'b0;
                sent_status    <= start_status;
                sent_credit    <= start_credit;
            end else if (start_output) begin
                busy          <= 1'b1;
                kind          <= KIND_OUTPUT;
                position      <= 11'd0;
                payload_bytes <= info_payload;
                bursts        <= info_bursts;
                destination   <= host_mac;
                source        <= device_mac;
                header        <= {8'h03, info_status, info_stream,
                                  info_stream == sequence_stream ? output_sequence : 32'd0,
                                  info_block, 15'd0, info_offset, 15'd0, info_length, info_extra,
                                  5'd0, info_payload};
                output_sequence <= info_stream == sequence_stream ? output_sequence + 1'b1 : 32'd1;
                sequence_stream <= info_stream;
                sent_output     <= 1'b1;
                crc             <= 32'hFFFF_FFFF;
                beat_index      <= 8'd0;
            end else if (busy && byte_ready) begin
                // Step through the frame and the gap after it
                position     <= position + 1'b1;
                byte_enable  <= position < fcs_end;
                byte_data    <= position < fcs_end ? wire_byte : 8'h00;
                byte_covered <= position >= 11'd8 && position < frame_end;
                if (byte_covered)
                    crc <= crc_next;
                if (position == frame_end && kind == KIND_OUTPUT) begin
                    release_valid  <= 1'b1;
                    release_bursts <= bursts;
                end
                if (position == gap_end)
                    busy <= 1'b0;

                // Load each payload beat a beat ahead of its first byte
                if (position == 11'd30 || (position >= HEADER_END && byte_lane == 3'd7)) begin
                    beat_shift <= beat_data;
                    beat_index <= beat_index + 1'b1;
                end
            end else if (byte_ready) begin
                byte_enable  <= 1'b0;
                byte_data    <= 8'h00;
                byte_covered <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
