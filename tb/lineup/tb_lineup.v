// Engine replay from a top-level record
`timescale 1ns / 1ps
`default_nettype none

module tb_lineup;

    localparam INPUT_BITS = 203;
    localparam DELAY_MAX = 8;
    localparam SHOWN_MAX = 12;
    localparam PORTS = 27;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    // Inputs as driven into the engine
    reg         rst_n = 1'b0;
    reg  [19:0] in_commit = 20'd0;
    reg  [19:0] in_free_start = 20'd0;
    reg  [19:0] out_free = 20'd0;
    reg  [19:0] out_done_start = 20'd0;
    reg         ring_lost = 1'b0;
    reg         in_port_up = 1'b0;
    reg         in_req_ready = 1'b0;
    reg         in_rd_valid = 1'b0;
    reg  [63:0] in_rd_data = 64'd0;
    reg         out_port_up = 1'b0;
    reg         out_req_ready = 1'b0;
    reg         out_wd_ready = 1'b0;
    reg         out_wr_ack = 1'b0;
    reg         rb_req_valid = 1'b0;
    reg         rb_req_write = 1'b0;
    reg  [15:0] rb_req_addr = 16'd0;
    reg  [31:0] rb_req_wdata = 32'd0;

    wire [19:0] in_free;
    wire [19:0] out_done;
    wire        pointers_valid;
    wire        record_abort;
    wire [19:0] record_unit;
    wire [31:0] record_block;
    wire        in_req_valid;
    wire        in_req_write;
    wire [20:0] in_req_addr;
    wire        in_rd_ready;
    wire        out_req_valid;
    wire        out_req_write;
    wire [20:0] out_req_addr;
    wire        out_wd_valid;
    wire [63:0] out_wd_data;
    wire [7:0]  out_wd_mask;
    wire        rb_req_ready;
    wire        rb_rsp_valid;
    wire [31:0] rb_rsp_rdata;
    wire        rb_rsp_error;
    wire        ev_valid;
    wire [3:0]  ev_source;
    wire [3:0]  ev_code;
    wire [15:0] ev_data;
    wire [3:0]  lane_ev_valid;
    wire [15:0] lane_ev_code;
    wire [63:0] lane_ev_data;

    dfl_engine engine (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_commit      (in_commit),
        .in_free_start  (in_free_start),
        .in_free        (in_free),
        .out_free       (out_free),
        .out_done_start (out_done_start),
        .out_done       (out_done),
        .pointers_valid (pointers_valid),
        .ring_lost      (ring_lost),
        .record_abort   (record_abort),
        .record_unit    (record_unit),
        .record_block   (record_block),
        .in_port_up     (in_port_up),
        .in_req_valid   (in_req_valid),
        .in_req_ready   (in_req_ready),
        .in_req_write   (in_req_write),
        .in_req_addr    (in_req_addr),
        .in_rd_valid    (in_rd_valid),
        .in_rd_ready    (in_rd_ready),
        .in_rd_data     (in_rd_data),
        .out_port_up    (out_port_up),
        .out_req_valid  (out_req_valid),
        .out_req_ready  (out_req_ready),
        .out_req_write  (out_req_write),
        .out_req_addr   (out_req_addr),
        .out_wd_valid   (out_wd_valid),
        .out_wd_ready   (out_wd_ready),
        .out_wd_data    (out_wd_data),
        .out_wd_mask    (out_wd_mask),
        .out_wr_ack     (out_wr_ack),
        .rb_req_valid   (rb_req_valid),
        .rb_req_ready   (rb_req_ready),
        .rb_req_write   (rb_req_write),
        .rb_req_addr    (rb_req_addr),
        .rb_req_wdata   (rb_req_wdata),
        .rb_rsp_valid   (rb_rsp_valid),
        .rb_rsp_rdata   (rb_rsp_rdata),
        .rb_rsp_error   (rb_rsp_error),
        .ev_valid       (ev_valid),
        .ev_source      (ev_source),
        .ev_code        (ev_code),
        .ev_data        (ev_data),
        .lane_ev_valid  (lane_ev_valid),
        .lane_ev_code   (lane_ev_code),
        .lane_ev_data   (lane_ev_data)
    );

    // Fields of one record line
    reg         r_rst_n;
    reg  [19:0] r_in_commit;
    reg  [19:0] r_in_free_start;
    reg  [19:0] r_out_free;
    reg  [19:0] r_out_done_start;
    reg         r_ring_lost;
    reg         r_in_port_up;
    reg         r_in_req_ready;
    reg         r_in_rd_valid;
    reg  [63:0] r_in_rd_data;
    reg         r_out_port_up;
    reg         r_out_req_ready;
    reg         r_out_wd_ready;
    reg         r_out_wr_ack;
    reg         r_rb_req_valid;
    reg         r_rb_req_write;
    reg  [15:0] r_rb_req_addr;
    reg  [31:0] r_rb_req_wdata;
    reg  [19:0] r_in_free;
    reg  [19:0] r_out_done;
    reg         r_pointers_valid;
    reg         r_record_abort;
    reg  [19:0] r_record_unit;
    reg  [31:0] r_record_block;
    reg         r_in_req_valid;
    reg         r_in_req_write;
    reg  [20:0] r_in_req_addr;
    reg         r_in_rd_ready;
    reg         r_out_req_valid;
    reg         r_out_req_write;
    reg  [20:0] r_out_req_addr;
    reg         r_out_wd_valid;
    reg  [63:0] r_out_wd_data;
    reg  [7:0]  r_out_wd_mask;
    reg         r_rb_req_ready;
    reg         r_rb_rsp_valid;
    reg  [31:0] r_rb_rsp_rdata;
    reg         r_rb_rsp_error;
    reg         r_ev_valid;
    reg  [3:0]  r_ev_source;
    reg  [3:0]  r_ev_code;
    reg  [15:0] r_ev_data;
    reg  [3:0]  r_lane_ev_valid;
    reg  [15:0] r_lane_ev_code;
    reg  [63:0] r_lane_ev_data;
    reg         r_trace_rst_n;
    reg  [39:0] r_timestamp;

    // Compare one output, or its qualified part
    integer mismatches = 0;
    integer shown = 0;
    integer port_mismatches [0:PORTS-1];
    string  port_name [0:PORTS-1];
    integer line_number = 0;
    integer release_count = 0;
    integer cycle = -1;

    task check;
        input integer port;
        input [8*16-1:0] name;
        input [63:0] expected;
        input [63:0] seen;
        begin
            port_name[port] = name;
            if (expected !== seen) begin
                mismatches = mismatches + 1;
                port_mismatches[port] = port_mismatches[port] + 1;
                if (shown < SHOWN_MAX) begin
                    $display("replay: line %0d, release %0d cycle %0d: %0s is %h, the top level had %h",
                             line_number, release_count, cycle, name, seen, expected);
                    shown = shown + 1;
                end
            end
        end
    endtask

    // Replay the record line by line
    reg [INPUT_BITS-1:0] input_line [0:DELAY_MAX];
    string text;
    reg [8*256-1:0] record_name;
    reg [8*256-1:0] events_name;
    integer record_file;
    integer events_file;
    integer fields;
    integer delay;
    integer index;
    integer lane;
    integer events = 0;
    integer counter_mismatches = 0;
    integer cycles_after_release = 0;
    integer compared_cycles = 0;
    reg     last_rst_n = 1'b0;
    reg     broken = 1'b0;

    initial begin
        for (index = 0; index < PORTS; index = index + 1)
            port_mismatches[index] = 0;
        if (!$value$plusargs("events=%s", events_name))
            events_name = "replay_events.txt";
        if (!$value$plusargs("input_delay=%d", delay))
            delay = 0;
        if (delay != 0)
            $display("replay: inputs applied %0d cycles late", delay);

        // Open the record and skip its column header, which lineup.py checks
        record_file = 0;
        if (!$value$plusargs("record=%s", record_name))
            $display("replay: no +record=FILE given");
        else if (delay < 0 || delay > DELAY_MAX)
            $display("replay: input delay %0d is outside 0 to %0d", delay, DELAY_MAX);
        else
            record_file = $fopen(record_name, "r");
        if (record_file == 0) begin
            $display("replay: no record opened");
            broken = 1'b1;
        end
        else if ($fgetc(record_file) != "#") begin
            $display("replay: %0s has no column header", record_name);
            broken = 1'b1;
        end
        fields = 0;
        while (!broken && fields != "\n" && fields != -1)
            fields = $fgetc(record_file);
        events_file = $fopen(events_name, "w");

        while (!broken && !$feof(record_file)) begin
            fields = $fgets(text, record_file);
            if (fields > 0) begin
                line_number = line_number + 1;
                fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                    r_rst_n, r_in_commit, r_in_free_start, r_out_free, r_out_done_start, r_ring_lost, r_in_port_up,
                    r_in_req_ready, r_in_rd_valid, r_in_rd_data, r_out_port_up, r_out_req_ready,
                    r_out_wd_ready, r_out_wr_ack, r_rb_req_valid, r_rb_req_write, r_rb_req_addr,
                    r_rb_req_wdata,
                    r_in_free, r_out_done, r_pointers_valid, r_record_abort, r_record_unit, r_record_block,
                    r_in_req_valid, r_in_req_write,
                    r_in_req_addr, r_in_rd_ready, r_out_req_valid, r_out_req_write, r_out_req_addr,
                    r_out_wd_valid, r_out_wd_data, r_out_wd_mask, r_rb_req_ready, r_rb_rsp_valid,
                    r_rb_rsp_rdata, r_rb_rsp_error, r_ev_valid, r_ev_source, r_ev_code, r_ev_data,
                    r_lane_ev_valid, r_lane_ev_code, r_lane_ev_data, r_trace_rst_n, r_timestamp);
                if (fields != 47) begin
                    $display("replay: line %0d has %0d fields, not 47", line_number, fields);
                    broken = 1'b1;
                end
            end
            if (fields == 47) begin

                // Count cycles from the recorded core reset release
                if (r_rst_n && !last_rst_n) begin
                    release_count = release_count + 1;
                    cycle = 0;
                end else if (r_rst_n)
                    cycle = cycle + 1;
                else
                    cycle = -1;
                last_rst_n = r_rst_n;
                if (r_rst_n)
                    cycles_after_release = cycles_after_release + 1;

                // Keep the timestamp counter on the same cycle count
                if (r_trace_rst_n !== r_rst_n || (r_rst_n && r_timestamp !== cycle)) begin
                    counter_mismatches = counter_mismatches + 1;
                    if (counter_mismatches <= SHOWN_MAX)
                        $display("replay: line %0d, cycle %0d: trace reset %b and timestamp %0d, engine reset %b",
                                 line_number, cycle, r_trace_rst_n, r_timestamp, r_rst_n);
                end

                // Delay the inputs for the planted fault
                for (index = DELAY_MAX; index > 0; index = index - 1)
                    input_line[index] = input_line[index - 1];
                input_line[0] = {r_rst_n, r_in_commit, r_in_free_start, r_out_free, r_out_done_start,
                                 r_ring_lost, r_in_port_up, r_in_req_ready, r_in_rd_valid, r_in_rd_data, r_out_port_up,
                                 r_out_req_ready, r_out_wd_ready, r_out_wr_ack, r_rb_req_valid,
                                 r_rb_req_write, r_rb_req_addr, r_rb_req_wdata};
                if (line_number == 1)
                    for (index = 1; index <= DELAY_MAX; index = index + 1)
                        input_line[index] = input_line[0];

                // Drive the inputs of this cycle
                @(posedge clk);
                #1;
                {rst_n, in_commit, in_free_start, out_free, out_done_start, ring_lost, in_port_up, in_req_ready,
                 in_rd_valid, in_rd_data, out_port_up, out_req_ready, out_wd_ready, out_wr_ack,
                 rb_req_valid, rb_req_write, rb_req_addr, rb_req_wdata} = input_line[delay];

                // Compare the outputs half a cycle later, where the recorder took them
                // A data output counts only while its valid is high, because
                // registers without reset power up at random in the ASIC view.
                @(negedge clk);
                if (cycle >= 0) begin
                    compared_cycles = compared_cycles + 1;
                    check(0, "pointers_valid", {63'd0, r_pointers_valid}, {63'd0, pointers_valid});
                    check(1, "in_req_valid", {63'd0, r_in_req_valid}, {63'd0, in_req_valid});
                    check(2, "in_req_write", {63'd0, r_in_req_write}, {63'd0, in_req_write});
                    check(3, "in_rd_ready", {63'd0, r_in_rd_ready}, {63'd0, in_rd_ready});
                    check(4, "out_req_valid", {63'd0, r_out_req_valid}, {63'd0, out_req_valid});
                    check(5, "out_req_write", {63'd0, r_out_req_write}, {63'd0, out_req_write});
                    check(6, "out_wd_valid", {63'd0, r_out_wd_valid}, {63'd0, out_wd_valid});
                    check(7, "rb_req_ready", {63'd0, r_rb_req_ready}, {63'd0, rb_req_ready});
                    check(8, "rb_rsp_valid", {63'd0, r_rb_rsp_valid}, {63'd0, rb_rsp_valid});
                    check(9, "ev_valid", {63'd0, r_ev_valid}, {63'd0, ev_valid});
                    check(10, "ev_source", {60'd0, r_ev_source}, {60'd0, ev_source});
                    check(11, "in_free", {44'd0, r_in_free}, {44'd0, in_free});
                    check(12, "out_done", {44'd0, r_out_done}, {44'd0, out_done});
                    if (r_in_req_valid)
                        check(13, "in_req_addr", {43'd0, r_in_req_addr}, {43'd0, in_req_addr});
                    if (r_out_req_valid)
                        check(14, "out_req_addr", {43'd0, r_out_req_addr}, {43'd0, out_req_addr});
                    if (r_out_wd_valid) begin
                        check(15, "out_wd_data", r_out_wd_data, out_wd_data);
                        check(16, "out_wd_mask", {56'd0, r_out_wd_mask}, {56'd0, out_wd_mask});
                    end
                    if (r_rb_rsp_valid) begin
                        check(17, "rb_rsp_rdata", {32'd0, r_rb_rsp_rdata}, {32'd0, rb_rsp_rdata});
                        check(18, "rb_rsp_error", {63'd0, r_rb_rsp_error}, {63'd0, rb_rsp_error});
                    end
                    if (r_ev_valid) begin
                        check(19, "ev_code", {60'd0, r_ev_code}, {60'd0, ev_code});
                        check(20, "ev_data", {48'd0, r_ev_data}, {48'd0, ev_data});
                    end
                    check(21, "lane_ev_valid", {60'd0, r_lane_ev_valid}, {60'd0, lane_ev_valid});
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if (r_lane_ev_valid[lane]) begin
                            check(22, "lane_ev_code", {60'd0, r_lane_ev_code[4*lane +: 4]},
                                  {60'd0, lane_ev_code[4*lane +: 4]});
                            check(23, "lane_ev_data", {48'd0, r_lane_ev_data[16*lane +: 16]},
                                  {48'd0, lane_ev_data[16*lane +: 16]});
                        end
                    check(24, "record_abort", {63'd0, r_record_abort}, {63'd0, record_abort});
                    if (r_record_abort) begin
                        check(25, "record_unit", {44'd0, r_record_unit}, {44'd0, record_unit});
                        check(26, "record_block", {32'd0, r_record_block}, {32'd0, record_block});
                    end
                end

                // Log every event of the replayed engine, port 0 for the engine
                // and 1 to 4 for the lanes, whose sources the top level gives
                if (ev_valid === 1'b1) begin
                    events = events + 1;
                    $fwrite(events_file, "%0d %0d 0 %0d %0d %0d\n", release_count, cycle, ev_source, ev_code,
                            ev_data);
                end
                for (lane = 0; lane < 4; lane = lane + 1)
                    if (lane_ev_valid[lane] === 1'b1) begin
                        events = events + 1;
                        $fwrite(events_file, "%0d %0d %0d 0 %0d %0d\n", release_count, cycle, lane + 1,
                                lane_ev_code[4*lane +: 4], lane_ev_data[16*lane +: 16]);
                    end
            end
        end

        $fclose(events_file);
        for (index = 0; index < PORTS; index = index + 1)
            if (port_mismatches[index] != 0)
                $display("replay: %0s differs in %0d cycles", port_name[index], port_mismatches[index]);
        $display("replay: %0d lines, %0d releases, %0d cycles after release, %0d compared cycles, %0d events, %0d output mismatches, %0d counter mismatches",
                 line_number, release_count, cycles_after_release, compared_cycles, events, mismatches,
                 counter_mismatches);
        $display("replay: %0s", !broken && mismatches == 0 && counter_mismatches == 0 && line_number != 0 ?
                 "passed" : "FAILED");
        $finish;
    end

endmodule

`default_nettype wire
