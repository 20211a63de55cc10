// USB command decoder

`default_nettype none

module dfl_usb_command (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rx_valid,
    output reg         rx_ready,
    input  wire [31:0] rx_data,

    output reg         tx_valid,
    input  wire        tx_ready,
    output reg  [31:0] tx_data,

    output reg         bus_req_valid,
    input  wire        bus_req_ready,
    output reg         bus_req_write,
    output reg  [15:0] bus_req_addr,
    output reg  [31:0] bus_req_wdata,
    input  wire        bus_rsp_valid,
    input  wire [31:0] bus_rsp_rdata,
    input  wire [7:0]  bus_rsp_status,

    // Trace offload read port
    input  wire        port_up,
    output wire        req_valid,
    input  wire        req_ready,
    output wire [20:0] req_addr,
    input  wire        rd_valid,
    output reg         rd_ready,
    input  wire [63:0] rd_data,

    // Trace events
    output wire        ev_valid,
    output wire [3:0]  ev_code,
    output wire [15:0] ev_data
);

    localparam [7:0] OP_ECHO = 8'h00;
    localparam [7:0] OP_READ = 8'h01;
    localparam [7:0] OP_WRITE = 8'h02;
    localparam [7:0] OP_OFFLOAD = 8'h03;
    localparam [7:0] REPLY_TRAILER = 8'h84;
    localparam [7:0] REPLY_BAD = 8'hFF;

    localparam [7:0] STATUS_OK = 8'h00;
    localparam [7:0] STATUS_BAD_OPCODE = 8'h05;
    localparam [7:0] STATUS_BAD_RANGE = 8'h06;
    localparam [7:0] STATUS_MEMORY_RESET = 8'h07;

    localparam [15:0] CONTROL_ADDRESS = 16'h2000;
    localparam [15:0] ISSUED_ADDRESS = 16'h2014;
    localparam [15:0] WRITTEN_ADDRESS = 16'h2020;

    localparam HEADER = 4'd0;
    localparam WRITE_DATA = 4'd1;
    localparam BUS_ISSUE = 4'd2;
    localparam BUS_WAIT = 4'd3;
    localparam REPLY = 4'd4;
    localparam REPLY_DATA = 4'd5;
    localparam OFFLOAD_ADDRESS = 4'd6;
    localparam OFFLOAD_HEADER = 4'd7;
    localparam OFFLOAD_COUNT = 4'd8;
    localparam OFFLOAD_DATA = 4'd9;
    localparam OFFLOAD_TRAILER = 4'd10;
    localparam OFFLOAD_RANGE = 4'd11;
    localparam OFFLOAD_SEGMENTS = 4'd12;

    reg [3:0]  state;
    reg [7:0]  opcode;
    reg [7:0]  tag;
    reg [15:0] field;
    reg [7:0]  status;
    reg [31:0] reply_data;

    // Offload progress
    reg [20:0] next_burst;
    reg [15:0] bursts_left;
    reg [18:0] beats_left;
    reg [1:0]  outstanding;
    reg [2:0]  beat_in_burst;
    reg        upper_half;
    reg        abandoned;
    reg [31:0] beats_read;

    // Positions returned, as up to three runs of beats
    // The ring positions that an offload returns form one run around the
    // ring, and the offload covers less than a lap, so the beats go shown,
    // hidden, shown or the reverse. seg_left counts the beats to the next
    // change and seg_next holds the run after it.
    reg [1:0]  read_step;
    reg        whole_lap;
    reg [22:0] written_position;
    reg [22:0] issued_position;
    reg [22:0] hidden_length;
    reg [22:0] start_offset;
    reg        all_hidden;
    reg        none_hidden;
    reg        shown;
    reg [1:0]  seg_phase;
    reg [22:0] seg_left;
    reg [22:0] seg_next;

    wire range_ok = rx_data[31:20] == 12'h001 && field != 16'd0;

    assign req_valid = state == OFFLOAD_DATA && !abandoned && port_up
                       && bursts_left != 16'd0 && outstanding != 2'd2;
    assign req_addr = next_burst;

    wire burst_taken = req_valid && req_ready;
    wire beat_source = !abandoned && port_up;
    wire beat_sent = state == OFFLOAD_DATA && tx_valid && tx_ready && upper_half;
    wire burst_done = beat_sent && beat_source && beat_in_burst == 3'd7;

    // Find the hidden run from the three trace registers
    // A wrapped capture that is done or stopped hides only the positions
    // from WRITTEN up to ISSUED. Otherwise only the positions below WRITTEN
    // are shown, and none when the writer has not reached the lap of ISSUED.
    wire [22:0] start_position = {next_burst[19:0], 3'd0};
    wire        start_hidden = start_offset < hidden_length;

    // Report each command and the end of each offload
    wire command_taken = state == HEADER && rx_valid;
    wire offload_ended = state == OFFLOAD_TRAILER && tx_ready && upper_half;

    assign ev_valid = command_taken || offload_ended;
    assign ev_code  = command_taken ? 4'd1 : 4'd2;
    assign ev_data  = command_taken ? rx_data[31:16] : {status, tag};

    always @(*) begin
        rx_ready = 1'b0;
        tx_valid = 1'b0;
        tx_data  = 32'd0;
        rd_ready = 1'b0;
        case (state)
            HEADER, WRITE_DATA, OFFLOAD_ADDRESS:
                rx_ready = 1'b1;
            REPLY, OFFLOAD_HEADER: begin
                tx_valid = 1'b1;
                tx_data  = {opcode | 8'h80, tag, status, 8'd0};
            end
            REPLY_DATA, OFFLOAD_COUNT: begin
                tx_valid = 1'b1;
                tx_data  = reply_data;
            end
            OFFLOAD_DATA: begin
                tx_valid = beat_source ? rd_valid : 1'b1;
                tx_data  = !beat_source || !shown ? 32'd0 : upper_half ? rd_data[63:32] : rd_data[31:0];
                rd_ready = beat_source && upper_half && tx_ready;
            end
            OFFLOAD_TRAILER: begin
                tx_valid = 1'b1;
                tx_data  = upper_half ? beats_read : {REPLY_TRAILER, tag, status, 8'd0};
            end
            default: ;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= HEADER;
            opcode        <= 8'd0;
            tag           <= 8'd0;
            field         <= 16'd0;
            status        <= STATUS_OK;
            reply_data    <= 32'd0;
            bus_req_valid <= 1'b0;
            bus_req_write <= 1'b0;
            bus_req_addr  <= 16'd0;
            bus_req_wdata <= 32'd0;
            next_burst    <= 21'd0;
            bursts_left   <= 16'd0;
            beats_left    <= 19'd0;
            outstanding   <= 2'd0;
            beat_in_burst <= 3'd0;
            upper_half    <= 1'b0;
            abandoned     <= 1'b0;
            beats_read    <= 32'd0;
            read_step     <= 2'd0;
            whole_lap     <= 1'b0;
            written_position <= 23'd0;
            issued_position  <= 23'd0;
            hidden_length <= 23'd0;
            start_offset  <= 23'd0;
            all_hidden    <= 1'b0;
            none_hidden   <= 1'b0;
            shown         <= 1'b0;
            seg_phase     <= 2'd0;
            seg_left      <= 23'd0;
            seg_next      <= 23'd0;
        end else begin
            case (state)
                // Decode a command
                HEADER:
                    if (rx_valid) begin
                        opcode <= rx_data[31:24];
                        tag    <= rx_data[23:16];
                        field  <= rx_data[15:0];
                        status <= STATUS_OK;
                        bus_req_addr  <= rx_data[15:0];
                        bus_req_write <= rx_data[31:24] == OP_WRITE;
                        bus_req_wdata <= 32'd0;
                        case (rx_data[31:24])
                            OP_ECHO: begin
                                reply_data <= {16'd0, rx_data[15:0]};
                                state      <= REPLY;
                            end
                            OP_READ: begin
                                bus_req_valid <= 1'b1;
                                state         <= BUS_ISSUE;
                            end
                            OP_WRITE:
                                state <= WRITE_DATA;
                            OP_OFFLOAD:
                                state <= OFFLOAD_ADDRESS;
                            default: begin
                                opcode     <= REPLY_BAD;
                                status     <= STATUS_BAD_OPCODE;
                                reply_data <= {24'd0, rx_data[31:24]};
                                state      <= REPLY;
                            end
                        endcase
                    end

                WRITE_DATA:
                    if (rx_valid) begin
                        bus_req_wdata <= rx_data;
                        bus_req_valid <= 1'b1;
                        state         <= BUS_ISSUE;
                    end

                // Access a register
                BUS_ISSUE:
                    if (bus_req_ready) begin
                        bus_req_valid <= 1'b0;
                        state         <= BUS_WAIT;
                    end

                // Read CONTROL, WRITTEN and ISSUED in that order
                // WRITTEN after CONTROL is never behind a capture that was
                // done or stopped, and ISSUED last is never below WRITTEN.
                BUS_WAIT:
                    if (bus_rsp_valid && opcode == OP_OFFLOAD) begin
                        read_step <= read_step + 2'd1;
                        case (read_step)
                            2'd0: begin
                                whole_lap    <= bus_rsp_rdata[5] && (!bus_rsp_rdata[0] || bus_rsp_rdata[2]);
                                bus_req_addr <= WRITTEN_ADDRESS;
                            end
                            2'd1: begin
                                written_position <= bus_rsp_rdata[22:0];
                                bus_req_addr     <= ISSUED_ADDRESS;
                            end
                            default:
                                issued_position <= bus_rsp_rdata[22:0];
                        endcase
                        if (bus_rsp_status != STATUS_OK) begin
                            status      <= bus_rsp_status;
                            bursts_left <= 16'd0;
                            beats_left  <= 19'd0;
                            reply_data  <= 32'd0;
                            state       <= OFFLOAD_HEADER;
                        end else if (read_step == 2'd2) begin
                            state <= OFFLOAD_RANGE;
                        end else begin
                            bus_req_valid <= 1'b1;
                            state         <= BUS_ISSUE;
                        end
                    end else if (bus_rsp_valid) begin
                        status     <= bus_rsp_status;
                        reply_data <= bus_rsp_rdata;
                        state      <= REPLY;
                    end

                REPLY:
                    if (tx_ready)
                        state <= REPLY_DATA;

                REPLY_DATA:
                    if (tx_ready)
                        state <= HEADER;

                // Read trace bursts from SDRAM
                OFFLOAD_ADDRESS:
                    if (rx_valid) begin
                        next_burst    <= rx_data[20:0];
                        outstanding   <= 2'd0;
                        beat_in_burst <= 3'd0;
                        upper_half    <= 1'b0;
                        abandoned     <= 1'b0;
                        beats_read    <= 32'd0;
                        bursts_left   <= field;
                        beats_left    <= {field, 3'd0};
                        reply_data    <= {16'd0, field};
                        if (!range_ok) begin
                            status      <= STATUS_BAD_RANGE;
                            bursts_left <= 16'd0;
                            beats_left  <= 19'd0;
                            reply_data  <= 32'd0;
                            state       <= OFFLOAD_HEADER;
                        end else begin
                            bus_req_addr  <= CONTROL_ADDRESS;
                            bus_req_valid <= 1'b1;
                            read_step     <= 2'd0;
                            state         <= BUS_ISSUE;
                        end
                    end

                // Place the hidden run against the start of the offload
                OFFLOAD_RANGE: begin
                    hidden_length <= whole_lap ? issued_position - written_position : 23'd0 - written_position;
                    start_offset  <= start_position - written_position;
                    none_hidden   <= whole_lap && written_position == issued_position;
                    all_hidden    <= !whole_lap && (written_position == 23'd0 || written_position > issued_position);
                    state         <= OFFLOAD_SEGMENTS;
                end

                OFFLOAD_SEGMENTS: begin
                    shown     <= !all_hidden && (none_hidden || !start_hidden);
                    seg_phase <= (all_hidden || none_hidden) ? 2'd2 : 2'd0;
                    seg_left  <= start_hidden ? hidden_length - start_offset : 23'd0 - start_offset;
                    seg_next  <= start_hidden ? 23'd0 - hidden_length : hidden_length;
                    state     <= OFFLOAD_HEADER;
                    if (!port_up) begin
                        status      <= STATUS_MEMORY_RESET;
                        bursts_left <= 16'd0;
                        beats_left  <= 19'd0;
                        reply_data  <= 32'd0;
                    end
                end

                OFFLOAD_HEADER:
                    if (tx_ready)
                        state <= OFFLOAD_COUNT;

                OFFLOAD_COUNT:
                    if (tx_ready)
                        state <= beats_left == 19'd0 ? OFFLOAD_TRAILER : OFFLOAD_DATA;

                OFFLOAD_DATA: begin
                    // Pad the rest with zero after a memory reset, because
                    // the requests in flight are lost with it
                    if (!port_up && !abandoned) begin
                        abandoned <= 1'b1;
                        status    <= STATUS_MEMORY_RESET;
                    end

                    if (burst_taken) begin
                        next_burst  <= {1'b1, next_burst[19:0] + 20'd1};
                        bursts_left <= bursts_left - 1'b1;
                    end
                    if (burst_taken && !burst_done)
                        outstanding <= outstanding + 1'b1;
                    else if (!burst_taken && burst_done)
                        outstanding <= outstanding - 1'b1;

                    if (tx_valid && tx_ready) begin
                        upper_half <= !upper_half;
                        if (upper_half) begin
                            beats_left <= beats_left - 1'b1;
                            if (beat_source) begin
                                beat_in_burst <= beat_in_burst + 1'b1;
                                beats_read    <= beats_read + 1'b1;
                                if (seg_phase != 2'd2) begin
                                    if (seg_left == 23'd1) begin
                                        shown     <= !shown;
                                        seg_left  <= seg_next;
                                        seg_phase <= seg_phase + 2'd1;
                                    end else
                                        seg_left <= seg_left - 1'b1;
                                end
                            end
                            if (beats_left == 19'd1)
                                state <= OFFLOAD_TRAILER;
                        end
                    end
                end

                OFFLOAD_TRAILER:
                    if (tx_ready) begin
                        upper_half <= !upper_half;
                        if (upper_half)
                            state <= HEADER;
                    end

                default:
                    state <= HEADER;
            endcase
        end
    end

endmodule

`default_nettype wire
