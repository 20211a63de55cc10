// Spool port user for the testbench

`timescale 1ns / 1ps

module spool_user #(
    parameter WRITER = 1,
    parameter SEED   = 1,
    parameter NAME   = "user"
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_up,
    output reg         req_valid,
    input  wire        req_ready,
    output reg  [20:0] req_addr,
    output reg         wd_valid,
    input  wire        wd_ready,
    output reg  [63:0] wd_data,
    output reg  [7:0]  wd_mask,
    input  wire        wr_ack,
    input  wire        rd_valid,
    output reg         rd_ready,
    input  wire [63:0] rd_data
);

    localparam QUEUE = 32;

    // Controls set by the testbench
    reg         run;
    reg  [2:0]  region;
    reg         masks;
    integer     period;
    integer     limit;
    reg         first_check;

    // Results
    integer     bursts_done;
    integer     beats_checked;
    integer     errors;
    integer     first_after_reset;

    integer     seed;
    integer     index;
    integer     beat_count;
    integer     gap;
    integer     issued;
    integer     queue_head;
    integer     queue_tail;
    reg  [20:0] queue_addr [0:QUEUE-1];
    reg  [63:0] queue_data [0:QUEUE*8-1];
    reg  [7:0]  queue_mask [0:QUEUE*8-1];
    reg         was_up;
    integer     read_beat;
    integer     k;
    integer     slot;
    reg  [63:0] expect_word;
    reg  [7:0]  expect_bytes;
    reg         burst_active;
    reg         request_done;
    integer     beat_index;
    reg         start;

    initial begin
        run = 1'b0;
        region = 3'd0;
        masks = 1'b0;
        period = 0;
        limit = 0;
        first_check = 1'b0;
        bursts_done = 0;
        beats_checked = 0;
        errors = 0;
        first_after_reset = 0;
        seed = SEED;
        index = 0;
        beat_count = 0;
        gap = 0;
        issued = 0;
        queue_head = 0;
        queue_tail = 0;
        was_up = 1'b0;
        read_beat = 0;
        req_valid = 1'b0;
        req_addr = 21'd0;
        wd_valid = 1'b0;
        wd_data = 64'd0;
        wd_mask = 8'd0;
        rd_ready = 1'b0;
        burst_active = 1'b0;
        request_done = 1'b0;
        beat_index = 0;
    end

    function [20:0] burst_address;
        input [2:0] which;
        input integer offset;
        begin
            burst_address = tb_spool.region_base(which) + offset[20:0];
        end
    endfunction

    // Drop everything in flight when the port goes down
    task abandon;
        integer q;
        integer b;
        begin
            if (WRITER) begin
                for (q = queue_head; q != queue_tail; q = (q + 1) % QUEUE)
                    for (b = 0; b < 8; b = b + 1)
                        tb_spool.forget(queue_addr[q], b);
            end
            queue_head = 0;
            queue_tail = 0;
            issued = 0;
            beat_count = 0;
            beat_index = 0;
            read_beat = 0;
            req_valid <= 1'b0;
            wd_valid <= 1'b0;
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n || !port_up) begin
            if (was_up)
                abandon;
            was_up = 1'b0;
            burst_active = 1'b0;
            rd_ready <= 1'b0;
        end else begin
            if (!was_up)
                first_check = 1'b1;
            was_up = 1'b1;

            // Retire what was taken at this edge
            if (req_valid && req_ready) begin
                req_valid <= 1'b0;
                request_done = 1'b1;
                if (first_check) begin
                    first_after_reset = first_after_reset + 1;
                    first_check = 1'b0;
                end
            end
            if (wd_valid && wd_ready) begin
                wd_valid <= 1'b0;
                beat_count = beat_count + 1;
            end
            if (WRITER && burst_active && request_done && beat_count == 8)
                burst_active = 1'b0;
            if (gap > 0)
                gap = gap - 1;

            // Commit acknowledged writes
            if (WRITER && wr_ack) begin
                if (queue_head == queue_tail) begin
                    $display("%0s: ERROR acknowledge without a write at %0t", NAME, $realtime);
                    errors = errors + 1;
                end else begin
                    for (k = 0; k < 8; k = k + 1)
                        tb_spool.commit(queue_addr[queue_head], k, queue_data[queue_head*8+k], queue_mask[queue_head*8+k]);
                    queue_head = (queue_head + 1) % QUEUE;
                    bursts_done = bursts_done + 1;
                end
            end

            // Check read beats
            if (!WRITER && rd_valid && rd_ready) begin
                if (queue_head == queue_tail) begin
                    $display("%0s: ERROR read beat without a request at %0t", NAME, $realtime);
                    errors = errors + 1;
                end else begin
                    expect_word = tb_spool.expected(queue_addr[queue_head], read_beat);
                    expect_bytes = tb_spool.known(queue_addr[queue_head], read_beat);
                    for (k = 0; k < 8; k = k + 1)
                        if (expect_bytes[k] && rd_data[8*k +: 8] !== expect_word[8*k +: 8]) begin
                            if (errors < 10)
                                $display("%0s: ERROR burst %h beat %0d byte %0d read %h expected %h at %0t",
                                         NAME, queue_addr[queue_head], read_beat, k,
                                         rd_data[8*k +: 8], expect_word[8*k +: 8], $realtime);
                            errors = errors + 1;
                        end
                    beats_checked = beats_checked + 1;
                    read_beat = read_beat + 1;
                    if (read_beat == 8) begin
                        read_beat = 0;
                        queue_head = (queue_head + 1) % QUEUE;
                        issued = issued - 1;
                        bursts_done = bursts_done + 1;
                    end
                end
            end
            if (!WRITER) begin
                if (rd_valid && rd_ready)
                    gap = period;
                rd_ready <= gap == 0;
            end

            // Start the next burst
            start = run && (!req_valid || req_ready) && ((queue_tail + 1) % QUEUE) != queue_head &&
                    (WRITER ? !burst_active : issued < 8) && (limit == 0 || index < limit);
            if (start) begin
                slot = queue_tail;
                queue_addr[slot] = burst_address(region, index % tb_spool.REGION_BURSTS);
                req_addr  <= queue_addr[slot];
                req_valid <= 1'b1;
                if (WRITER) begin
                    for (k = 0; k < 8; k = k + 1) begin
                        queue_data[slot*8+k] = {$random(seed), $random(seed)};
                        queue_mask[slot*8+k] = (masks && ($random(seed) & 3) == 0) ? $random(seed) : 8'hFF;
                    end
                    burst_active = 1'b1;
                    request_done = 1'b0;
                    beat_count = 0;
                    beat_index = 0;
                end else begin
                    issued = issued + 1;
                end
                queue_tail = (queue_tail + 1) % QUEUE;
                index = index + 1;
            end

            // Send the beats of the current burst at the set rate
            if (WRITER && burst_active && beat_index < 8 && gap == 0 && (!wd_valid || wd_ready)) begin
                slot = (queue_tail + QUEUE - 1) % QUEUE;
                wd_valid <= 1'b1;
                wd_data  <= queue_data[slot*8 + beat_index];
                wd_mask  <= queue_mask[slot*8 + beat_index];
                beat_index = beat_index + 1;
                gap = period;
            end
        end
    end

endmodule
