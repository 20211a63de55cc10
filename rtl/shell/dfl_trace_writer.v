// Trace ring writer

`default_nettype none

module dfl_trace_writer #(
    parameter BUFFER_DEPTH = 2048
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rec_valid,
    output wire        rec_ready,
    input  wire [64:0] rec_data,

    input  wire        port_up,
    output reg         req_valid,
    input  wire        req_ready,
    output wire [20:0] req_addr,
    output reg         wd_valid,
    input  wire        wd_ready,
    output wire [63:0] wd_data,
    output wire [7:0]  wd_mask,
    input  wire        wr_ack,

    output reg  [22:0] written
);

    localparam BUFFER_BITS = $clog2(BUFFER_DEPTH);
    localparam [19:0] RING_BASE = 20'h00000;
    localparam FLUSH_IDLE = 255;

    // Buffer records in block RAM
    reg  [64:0]          buffer [0:BUFFER_DEPTH-1];
    reg  [BUFFER_BITS:0] head;
    reg  [BUFFER_BITS:0] tail;
    reg  [64:0]          buffer_out;
    reg                  buffer_out_valid;
    wire                 buffer_full = (head - tail) == BUFFER_DEPTH[BUFFER_BITS:0];
    wire                 buffer_empty = head == tail;
    wire                 pop;

    assign rec_ready = rst_n && !buffer_full;

    always @(posedge clk)
        if (rec_valid && rec_ready)
            buffer[head[BUFFER_BITS-1:0]] <= rec_data;

    always @(posedge clk)
        if (pop)
            buffer_out <= buffer[tail[BUFFER_BITS-1:0]];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            head <= {(BUFFER_BITS + 1){1'b0}};
            tail <= {(BUFFER_BITS + 1){1'b0}};
            buffer_out_valid <= 1'b0;
        end else begin
            if (rec_valid && rec_ready)
                head <= head + 1'b1;
            if (pop)
                tail <= tail + 1'b1;
            if (pop)
                buffer_out_valid <= 1'b1;
            else if (take)
                buffer_out_valid <= 1'b0;
        end

    // Assemble one burst
    // Record i always lands in beat i mod 8 of burst i / 8, so a burst that is
    // flushed while partly filled is completed later by a second masked write.
    reg  [63:0] beats [0:7];
    reg  [7:0]  present;
    reg  [22:0] index;
    reg  [19:0] sending_burst;
    reg  [2:0]  beat;
    reg         sending;
    reg  [7:0]  idle;
    wire        take = buffer_out_valid && !sending && (present != 8'hFF);
    wire        flush_idle = (idle == FLUSH_IDLE[7:0]) && (|present);

    assign pop = !buffer_empty && (!buffer_out_valid || take);

    // Keep the pending acknowledges in order
    reg  [22:0] pending_end [0:7];
    reg  [3:0]  pending_head;
    reg  [3:0]  pending_tail;
    wire        pending_full = (pending_head - pending_tail) == 4'd8;
    wire        start = !sending && !pending_full && ((present == 8'hFF) || flush_idle);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            present <= 8'd0;
            index <= 23'd0;
            idle <= 8'd0;
            req_valid <= 1'b0;
            wd_valid <= 1'b0;
            beat <= 3'd0;
            sending <= 1'b0;
            sending_burst <= 20'd0;
            pending_head <= 4'd0;
            pending_tail <= 4'd0;
            written <= 23'd0;
        end else if (!port_up) begin
            req_valid <= 1'b0;
            wd_valid <= 1'b0;
            sending <= 1'b0;
            present <= 8'd0;
            pending_tail <= pending_head;
        end else begin
            // Collect records
            if (take) begin
                if (buffer_out[64]) begin
                    index <= 23'd1;
                    present <= 8'd1;
                    beats[0] <= buffer_out[63:0];
                end else begin
                    index <= index + 23'd1;
                    present[index[2:0]] <= 1'b1;
                    beats[index[2:0]] <= buffer_out[63:0];
                end
                idle <= 8'd0;
            end else if (idle != FLUSH_IDLE[7:0])
                idle <= idle + 8'd1;

            // Start a write when the burst is full or idle
            if (start) begin
                sending <= 1'b1;
                req_valid <= 1'b1;
                beat <= 3'd0;
                sending_burst <= (present == 8'hFF) ? index[22:3] - 20'd1 : index[22:3];
                pending_end[pending_head[2:0]] <= index;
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
                end
            end

            // Count acknowledged records
            if (wr_ack && pending_head != pending_tail) begin
                written <= pending_end[pending_tail[2:0]];
                pending_tail <= pending_tail + 4'd1;
            end
        end

    assign req_addr = {1'b1, RING_BASE | sending_burst};
    assign wd_data = beats[beat];
    assign wd_mask = {8{present[beat]}};

endmodule

`default_nettype wire
