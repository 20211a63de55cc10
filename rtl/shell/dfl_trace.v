// Trace front end

module dfl_trace #(
    parameter               SOURCES = 8,
    parameter [SOURCES-1:0] QUEUED  = {SOURCES{1'b1}},
    parameter [SOURCES-1:0] CROSSED = {SOURCES{1'b0}}
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire [SOURCES-1:0]     ev_valid,
    input  wire [4*SOURCES-1:0]   ev_source,
    input  wire [4*SOURCES-1:0]   ev_code,
    input  wire [16*SOURCES-1:0]  ev_data,

    output reg                    rec_valid,
    input  wire                   rec_ready,
    output reg  [63:0]            rec_data,
    output reg  [22:0]            rec_index,
    output reg  [1:0]             rec_capture,

    input  wire                   written_valid,
    input  wire [1:0]             written_capture,
    input  wire [22:0]            written,
    input  wire                   written_up,
    input  wire                   sdram_cold,

    input  wire                   rb_req_valid,
    output wire                   rb_req_ready,
    input  wire                   rb_req_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]            rb_req_addr,
    input  wire [31:0]            rb_req_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                    rb_rsp_valid,
    output reg  [31:0]            rb_rsp_rdata,
    output reg                    rb_rsp_error,

    output wire [39:0]            timestamp
);

    reg  [39:0] time_count;
    assign timestamp = time_count;

    // Count core cycles since reset
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            time_count <= 40'd0;
        else
            time_count <= time_count + 40'd1;

    // Queue up to two events per source with the cycle each arrived in
    // The front entry is the one the arbiter sees. A source set in QUEUED
    // has a second entry, which keeps an event that comes while the front
    // one waits for its slot, as when a source merges two streams (the MAC)
    // or sends a refresh right after a port wait (the SDRAM).
    reg  [SOURCES-1:0]    held;
    reg  [SOURCES-1:0]    queued;
    reg  [23:0]           held_event  [0:SOURCES-1];
    reg  [39:0]           held_time   [0:SOURCES-1];
    reg  [23:0]           queued_event [0:SOURCES-1];
    reg  [39:0]           queued_time  [0:SOURCES-1];
    wire [SOURCES-1:0]    take;
    wire [SOURCES-1:0]    full = held & (queued | ~QUEUED) & ~take;
    integer               slot_source;
    reg  [31:0]           dropped;
    reg  [3:0]            lost;
    reg  [11:0]           lost_crossing;
    reg  [SOURCES-1:0]    loss_entry;
    integer               source;

    // Count every event that finds its queue full
    // A crossing sends the events that it lost as an entry of code 0, which
    // no source uses for an event, so that entry is counted and never queued.
    always @(*) begin
        lost = 4'd0;
        lost_crossing = 12'd0;
        for (source = 0; source < SOURCES; source = source + 1) begin
            loss_entry[source] = CROSSED[source] && ev_code[4*source +: 4] == 4'd0;
            lost = lost + {3'd0, ev_valid[source] & ~loss_entry[source] & full[source]};
            if (CROSSED[source] && ev_valid[source] && loss_entry[source])
                lost_crossing = lost_crossing + {4'd0, ev_data[16*source +: 8]};
        end
    end

    wire [SOURCES-1:0] offered = ev_valid & ~loss_entry;

    // Event word of each source as it is queued
    wire [23:0] source_event [0:SOURCES-1];
    genvar      word_source;
    generate
        for (word_source = 0; word_source < SOURCES; word_source = word_source + 1) begin : g_event
            assign source_event[word_source] = {ev_source[4*word_source +: 4], ev_code[4*word_source +: 4],
                                                ev_data[16*word_source +: 16]};
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            held <= {SOURCES{1'b0}};
            queued <= {SOURCES{1'b0}};
            dropped <= 32'd0;
        end else begin
            for (slot_source = 0; slot_source < SOURCES; slot_source = slot_source + 1) begin
                if (take[slot_source]) begin
                    held[slot_source] <= queued[slot_source];
                    queued[slot_source] <= 1'b0;
                    if (QUEUED[slot_source]) begin
                        held_event[slot_source] <= queued_event[slot_source];
                        held_time[slot_source] <= queued_time[slot_source];
                    end
                end

                // Append behind whatever stays after the take
                if (offered[slot_source] && !full[slot_source]) begin
                    if (QUEUED[slot_source] && (take[slot_source] ? queued[slot_source] : held[slot_source])) begin
                        queued[slot_source] <= 1'b1;
                        queued_event[slot_source] <= source_event[slot_source];
                        queued_time[slot_source] <= time_count;
                    end else begin
                        held[slot_source] <= 1'b1;
                        held_event[slot_source] <= source_event[slot_source];
                        held_time[slot_source] <= time_count;
                    end
                end
            end
            dropped <= dropped + {20'd0, lost_crossing + {8'd0, lost}};
        end

    reg         armed;
    reg         done;

    // Pick a source round robin, one record per four cycles
    localparam INDEX = $clog2(SOURCES);

    reg  [1:0]         slot;
    reg  [INDEX-1:0]   last;
    reg  [INDEX-1:0]   pick;
    reg  [INDEX-1:0]   next;
    reg                found;
    integer            step;

    always @(*) begin
        found = 1'b0;
        pick = last;
        for (step = SOURCES; step >= 1; step = step - 1) begin
            next = last + step[INDEX-1:0];
            if (held[next]) begin
                found = 1'b1;
                pick = next;
            end
        end
    end

    // Fill a slot that no source wants when fill records are on
    reg         fill_on;
    reg  [15:0] fill_count;

    wire slot_free = (slot == 2'd0) && (!rec_valid || rec_ready);
    wire issue = slot_free && found;
    wire fill = slot_free && !found && fill_on && armed && !done;
    assign take = issue ? ({{(SOURCES-1){1'b0}}, 1'b1} << pick) : {SOURCES{1'b0}};

    // Control registers
    reg         triggered;
    reg  [23:0] trigger_value;
    reg  [23:0] trigger_mask;
    reg  [22:0] pre_count;
    reg  [22:0] post_count;
    reg  [23:0] issued;
    reg         issued_any;
    reg         wrapped;
    reg  [22:0] trigger_index;
    reg  [22:0] after_trigger;
    reg  [31:0] overflow;
    reg  [1:0]  capture_tag;
    reg  [22:0] written_view;
    reg         bus_up;

    localparam [3:0] FILL_SOURCE = 4'hF;

    // Start the index near the ring's end in simulation
    // A top-level test sets this before it arms, to reach a wrap without
    // a whole lap. Synthesis sees a constant 0.
`ifdef SYNTHESIS
    wire [22:0] arm_index = 23'd0;
`else
    reg  [22:0] arm_index = 23'd0;
`endif

    wire [23:0] event_word = fill ? {FILL_SOURCE, 4'h0, fill_count} : held_event[pick];
    wire [39:0] event_time = fill ? time_count : held_time[pick];
    wire        match = ((event_word ^ trigger_value) & trigger_mask) == 24'd0;
    wire        capture = (issue || fill) && armed && !done;
    wire        stopping = triggered && (after_trigger == post_count);
    wire        arm_write = rb_req_valid && bus_up && rb_req_write && rb_req_addr[11:0] == 12'h000 &&
                            rb_req_wdata[0];

    // Sequence ahead of the trigger
    reg         sequence_on;
    reg  [23:0] sequence_value;
    reg  [23:0] sequence_mask;
    reg  [7:0]  count_a;
    reg  [15:0] window;
    reg         stage;
    reg  [7:0]  count_reached;
    reg  [15:0] window_end;
    reg  [7:0]  a_time;
    reg  [5:0]  order_left;
    reg  [5:0]  hold;

    wire        a_match = ((event_word ^ sequence_value) & sequence_mask) == 24'd0;
    wire        window_out = stage && !triggered && window != 16'd0 && time_count[15:0] == window_end;
    wire        in_b = stage && !window_out;
    wire [7:0]  count_next = count_reached + 8'd1;
    wire        a_done = count_next == count_a;
    wire        a_step = sequence_on && issue && armed && !triggered && !in_b && a_match && hold == 6'd0;

    // Keep an event stamped before the completing A from firing
    // Such an event is issued within 63 cycles of A, and in those cycles any
    // two stamps differ by -62 to 126, so eight bits of them decide the order.
    wire [7:0]  since_a = event_time[7:0] - a_time;
    wire        in_order = order_left == 6'd0 || !since_a[7];
    wire        fires = sequence_on ? in_b && !fill && match && in_order && hold == 6'd0 : match;

    // Hold the sequence after back-pressure
    // A record held at the full crossing lets queue waits grow past what
    // the order compare can judge. The events that waited through it are
    // all issued within 61 cycles, so none of them moves the sequence.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            hold <= 6'd0;
        else if (rec_valid && !rec_ready)
            hold <= 6'd63;
        else if (hold != 6'd0)
            hold <= hold - 6'd1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage <= 1'b0;
            count_reached <= 8'd0;
            window_end <= 16'd0;
            a_time <= 8'd0;
            order_left <= 6'd0;
        end else if (arm_write) begin
            stage <= 1'b0;
            count_reached <= 8'd0;
            order_left <= 6'd0;
        end else begin
            if (order_left != 6'd0)
                order_left <= order_left - 6'd1;
            if (window_out)
                stage <= 1'b0;

            // Count stage-A matches, and start stage B at the last
            // The count restarts at 0 in stage B, so that an A event in the
            // cycle in which the window runs out counts from 0.
            if (a_step)
                count_reached <= a_done ? 8'd0 : count_next;
            if (a_step && a_done) begin
                stage <= 1'b1;
                window_end <= time_count[15:0] + window;
                a_time <= event_time[7:0];
                order_left <= 6'd63;
            end
        end

    // Issue records
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            slot <= 2'd0;
            last <= {$clog2(SOURCES){1'b0}};
            rec_valid <= 1'b0;
            rec_data <= 64'd0;
            rec_index <= 23'd0;
            rec_capture <= 2'd0;
            capture_tag <= 2'd0;
            issued <= 24'd0;
            issued_any <= 1'b0;
            wrapped <= 1'b0;
            triggered <= 1'b0;
            done <= 1'b0;
            trigger_index <= 23'd0;
            after_trigger <= 23'd0;
            overflow <= 32'd0;
            fill_count <= 16'd0;
        end else begin
            if (slot != 2'd0 || issue || fill)
                slot <= slot + 2'd1;
            if (rec_valid && rec_ready)
                rec_valid <= 1'b0;
            if (issue)
                last <= pick;
            if (capture && !stopping) begin
                rec_valid <= 1'b1;
                rec_data <= {event_time, event_word};
                rec_index <= issued[22:0];
                rec_capture <= capture_tag;
                issued <= issued + 24'd1;
                issued_any <= 1'b1;
                if (issued[23])
                    wrapped <= 1'b1;
                if (triggered)
                    after_trigger <= after_trigger + 23'd1;
                else if (fires) begin
                    triggered <= 1'b1;
                    trigger_index <= issued[22:0];
                end
            end
            if (capture && !stopping && fill)
                fill_count <= fill_count + 16'd1;
            if (stopping)
                done <= 1'b1;
            if (slot == 2'd0 && (found || fill_on) && rec_valid && !rec_ready && armed && !done)
                overflow <= overflow + 32'd1;
            // Step the tag only past a capture that issued a record
            // Arms that issue nothing then never use up the four tags, so
            // the writer's count of an older capture cannot come back. A
            // record issued in the cycle of the arm counts for the old one.
            if (arm_write) begin
                fill_count <= 16'd0;
                capture_tag <= capture_tag + {1'b0, issued_any || (capture && !stopping)};
                issued <= {1'b0, arm_index};
                issued_any <= 1'b0;
                wrapped <= 1'b0;
                triggered <= 1'b0;
                done <= 1'b0;
                after_trigger <= 23'd0;
            end
        end

    // Register bus target
    // Start at the trigger less PRE_COUNT, or at 0 when that is below zero
    wire [23:0] start_index = {1'b0, trigger_index} - {1'b0, pre_count};
    assign rb_req_ready = bus_up;

    // Show only the written count of this capture
    // While the poll crossing is down, mem is resetting and the writer loses
    // the records in flight. The count then stays where it is until the next
    // arm, so that later acknowledges never carry it past the lost records.
    reg  written_held;
    reg  broken;
    wire cold;

    dfl_cdc_sync u_cold (.clk(clk), .rst_n(rst_n), .d(sdram_cold), .q(cold));

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            written_view <= 23'd0;
            written_held <= 1'b0;
            broken <= 1'b0;
        end else begin
            if (arm_write)
                written_view <= 23'd0;
            else if (written_valid && written_capture == capture_tag && !written_held)
                written_view <= written;
            written_held <= (written_held && !arm_write) || !written_up;
            broken <= (broken && !arm_write) || cold ||
                      (!written_up && ((armed && !done) || written_view != issued[22:0]));
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            armed <= 1'b0;
            trigger_value <= 24'd0;
            trigger_mask <= 24'd0;
            pre_count <= 23'd0;
            post_count <= 23'd0;
            rb_rsp_valid <= 1'b0;
            rb_rsp_rdata <= 32'd0;
            rb_rsp_error <= 1'b0;
            bus_up <= 1'b0;
            fill_on <= 1'b0;
            sequence_on <= 1'b0;
            sequence_value <= 24'd0;
            sequence_mask <= 24'd0;
            count_a <= 8'd0;
            window <= 16'd0;
        end else begin
            bus_up <= 1'b1;
            rb_rsp_valid <= rb_req_valid && bus_up;
            rb_rsp_rdata <= 32'd0;
            rb_rsp_error <= 1'b0;
            if (rb_req_valid && bus_up && rb_req_write)
                case (rb_req_addr[11:0])
                    12'h000: armed <= rb_req_wdata[0];
                    12'h004: trigger_value <= rb_req_wdata[23:0];
                    12'h008: trigger_mask <= rb_req_wdata[23:0];
                    12'h00C: pre_count <= rb_req_wdata[22:0];
                    12'h010: post_count <= rb_req_wdata[22:0];
                    12'h034: fill_on <= rb_req_wdata[0];

                    // Refuse sequence settings while armed
                    12'h038: if (armed) rb_rsp_error <= 1'b1; else sequence_on <= rb_req_wdata[0];
                    12'h03C: if (armed) rb_rsp_error <= 1'b1; else sequence_value <= rb_req_wdata[23:0];
                    12'h040: if (armed) rb_rsp_error <= 1'b1; else sequence_mask <= rb_req_wdata[23:0];
                    12'h044: if (armed) rb_rsp_error <= 1'b1; else count_a <= rb_req_wdata[7:0];
                    12'h048: if (armed) rb_rsp_error <= 1'b1; else window <= rb_req_wdata[15:0];
                    default: rb_rsp_error <= 1'b1;
                endcase
            else if (rb_req_valid && bus_up)
                case (rb_req_addr[11:0])
                    12'h000: rb_rsp_rdata <= {8'd0, count_reached, 10'd0, wrapped, stage, broken, done, triggered, armed};
                    12'h004: rb_rsp_rdata <= {8'd0, trigger_value};
                    12'h008: rb_rsp_rdata <= {8'd0, trigger_mask};
                    12'h00C: rb_rsp_rdata <= {9'd0, pre_count};
                    12'h010: rb_rsp_rdata <= {9'd0, post_count};
                    12'h014: rb_rsp_rdata <= {9'd0, issued[22:0]};
                    12'h018: rb_rsp_rdata <= {9'd0, trigger_index};
                    12'h01C: rb_rsp_rdata <= {9'd0, start_index[23] ? 23'd0 : start_index[22:0]};
                    12'h020: rb_rsp_rdata <= {9'd0, written_view};
                    12'h024: rb_rsp_rdata <= dropped;
                    12'h028: rb_rsp_rdata <= overflow;
                    12'h02C: rb_rsp_rdata <= time_count[31:0];
                    12'h030: rb_rsp_rdata <= {24'd0, time_count[39:32]};
                    12'h034: rb_rsp_rdata <= {31'd0, fill_on};
                    12'h038: rb_rsp_rdata <= {31'd0, sequence_on};

                    // Leave the stage-A settings write only
                    // Their read-back would cost about 45 LUTs of the trace
                    // unit's growth allowance, and the host keeps its own copy.
                    12'h03C, 12'h040, 12'h044, 12'h048: rb_rsp_rdata <= 32'd0;
                    default: rb_rsp_error <= 1'b1;
                endcase
        end

endmodule
