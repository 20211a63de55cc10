// Trace write port responder and ring memory

`timescale 1ns / 1ps

module spool_responder #(
    parameter WINDOW = 32768,
    parameter TOP    = 4096
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] core_edge,
    input  wire        stall,

    output wire        port_up,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire [20:0] req_addr,
    input  wire        wd_valid,
    output wire        wd_ready,
    input  wire [63:0] wd_data,
    input  wire [7:0]  wd_mask,
    output reg         wr_ack
);

    localparam [20:0] RING_BURST = 21'h10_0000;
    localparam RING = 8388608;

    integer seed = 7;
    integer error_count = 0;
    integer requests = 0;
    integer acks = 0;
    integer first_transfer = -1;
    integer cycle = 0;
    integer released_at = -1;
    reg     show_writes = 1'b0;
    integer up_delay = 0;

    // Ring records, the core edge of each write and its acknowledge
    // Positions 0 to WINDOW-1 are kept, and the last TOP positions of the
    // ring after them, so that a capture can be followed across a lap.
    reg [63:0] mem_word  [0:WINDOW+TOP-1];
    integer    mem_edge  [0:WINDOW+TOP-1];
    reg        mem_acked [0:WINDOW+TOP-1];

    function integer slot(input integer position);
        slot = position < WINDOW ? position : position >= RING - TOP ? position - (RING - TOP) + WINDOW : -1;
    endfunction

    // Accepted requests, beats and pending acknowledges
    reg [20:0] request_addr [0:63];
    integer    request_head = 0;
    integer    request_tail = 0;
    reg [63:0] beat_data [0:511];
    reg [7:0]  beat_mask [0:511];
    integer    beat_head = 0;
    integer    beat_tail = 0;
    integer    ack_due   [0:63];
    integer    ack_base  [0:63];
    reg [7:0]  ack_beats [0:63];
    integer    ack_head = 0;
    integer    ack_tail = 0;

    reg req_open = 1'b1;
    reg wd_open  = 1'b1;
    integer ready_percent = 70;

    integer i;
    integer beat;
    integer base;
    integer word;
    reg [7:0] used_beats;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            seed = seed * 31 + 7;
        for (i = 0; i < WINDOW + TOP; i = i + 1) begin
            mem_word[i]  = 64'd0;
            mem_edge[i]  = -1;
            mem_acked[i] = 1'b0;
        end
        wr_ack = 1'b0;
        show_writes = $test$plusargs("show_writes");
    end

    // Raise port_up up_delay cycles after the release, as a controller restart can,
    // and drop it while held, as maintenance holds the port crossings in reset
    reg held = 1'b0;

    assign port_up   = rst_n && !held && cycle - released_at >= up_delay;
    assign req_ready = port_up & req_open & ~stall;
    assign wd_ready  = port_up & wd_open;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        wr_ack <= 1'b0;

        if (!rst_n) begin
            // Drop everything in flight and open both channels for the first cycle after release
            request_head <= 0;
            request_tail <= 0;
            beat_head <= 0;
            beat_tail <= 0;
            ack_head <= 0;
            ack_tail <= 0;
            req_open <= 1'b1;
            wd_open <= 1'b1;
            released_at <= cycle + 1;
            first_transfer <= -1;
        end else begin
            // Take a request
            if (req_valid === 1'b1 && req_ready) begin
                if (req_addr < RING_BURST || slot((req_addr - RING_BURST) * 8) < 0) begin
                    error_count = error_count + 1;
                    $display("tb: FAIL request to burst 0x%06h outside the modelled trace ring", req_addr);
                end
                request_addr[request_tail % 64] = req_addr;
                request_tail <= request_tail + 1;
                requests = requests + 1;
                if (first_transfer < 0)
                    first_transfer <= cycle - released_at;
            end

            // Take a write beat
            if (wd_valid === 1'b1 && wd_ready) begin
                if (wd_mask !== 8'h00 && wd_mask !== 8'hFF) begin
                    error_count = error_count + 1;
                    $display("tb: FAIL write beat with partial record mask %02h", wd_mask);
                end
                beat_data[beat_tail % 512] = wd_data;
                beat_mask[beat_tail % 512] = wd_mask;
                beat_tail <= beat_tail + 1;
                if (beat_tail - beat_head >= 500) begin
                    error_count = error_count + 1;
                    $display("tb: FAIL more than 500 write beats ahead of their requests");
                end
            end

            // Write one complete request into the ring
            if (request_tail > request_head && beat_tail - beat_head >= 8) begin
                base = (request_addr[request_head % 64] - RING_BURST) * 8;
                used_beats = 8'd0;
                for (beat = 0; beat < 8; beat = beat + 1) begin
                    word = slot(base + beat);
                    if (word >= 0 && beat_mask[(beat_head + beat) % 512] != 8'h00) begin
                        for (i = 0; i < 8; i = i + 1)
                            if (beat_mask[(beat_head + beat) % 512][i])
                                mem_word[word][8*i +: 8] = beat_data[(beat_head + beat) % 512][8*i +: 8];
                        mem_edge[word] = core_edge;
                        mem_acked[word] = 1'b0;
                        used_beats[beat] = 1'b1;
                    end
                end
                if (show_writes)
                    $display("ring: burst %0d records %0d to %0d, beats %b, core edge %0d",
                             base / 8, base, base + 7, used_beats, core_edge);
                ack_due[ack_tail % 64] = cycle + 1 + ($unsigned($random(seed)) % 12);
                ack_base[ack_tail % 64] = base;
                ack_beats[ack_tail % 64] = used_beats;
                ack_tail <= ack_tail + 1;
                request_head <= request_head + 1;
                beat_head <= beat_head + 8;
            end

            // Acknowledge in request order
            if (ack_tail > ack_head && ack_due[ack_head % 64] <= cycle) begin
                wr_ack <= 1'b1;
                acks = acks + 1;
                for (beat = 0; beat < 8; beat = beat + 1)
                    if (ack_beats[ack_head % 64][beat])
                        mem_acked[slot(ack_base[ack_head % 64] + beat)] = 1'b1;
                ack_head <= ack_head + 1;
            end

            // Draw the readiness of the next cycle
            req_open <= ($unsigned($random(seed)) % 100) < ready_percent;
            wd_open <= ($unsigned($random(seed)) % 100) < ready_percent;
        end
    end

endmodule
