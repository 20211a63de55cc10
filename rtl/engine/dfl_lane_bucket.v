// Match lane bucket half

module dfl_lane_bucket #(
    parameter EPOCH_BITS = 16
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  start,
    input  wire                  finish,
    input  wire [16:0]           blk_len,
    input  wire [14:0]           word_total,
    input  wire [EPOCH_BITS-1:0] epoch,
    input  wire                  sweep_start,
    output reg                   sweep_busy,

    input  wire [14:0]           in_count,
    output wire                  look_req,
    output wire [8:0]            look_addr,
    input  wire [31:0]           look_data,
    output wire [14:0]           look_base,

    input  wire [4:0]            queue_space,
    output reg                   push,
    output reg  [7:0]            push_valid,
    output reg  [127:0]          push_offset,
    output reg  [79:0]           push_even,
    output reg  [95:0]           push_words
);

    localparam [15:0] DIST_MAX = 16'd7920;

    // Block geometry
    reg  [16:0] length;
    reg         active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length <= 17'd1;
            active <= 1'b0;
        end else if (start) begin
            length <= blk_len;
            active <= 1'b1;
        end else if (finish) begin
            active <= 1'b0;
        end
    end

    // Lookahead window
    reg  [16:0] hash_pos;
    reg  [31:0] window [0:3];
    reg  [2:0]  window_count;
    reg  [1:0]  look_inflight;
    reg  [1:0]  look_return;
    reg  [14:0] look_next;
    wire [14:0] window_base = {1'b0, hash_pos[15:2]};

    wire [14:0] words_to_end = word_total - window_base;
    wire [2:0]  window_need = (words_to_end >= 15'd3) ? 3'd3 : words_to_end[2:0];
    wire        window_ready = active && (hash_pos < length) && (window_count >= window_need);

    assign look_req = active && (look_next < word_total) && (look_next < in_count) &&
                      ({1'b0, window_count} + {2'b0, look_inflight} < 4'd4);
    assign look_addr = look_next[8:0];
    assign look_base = window_base;

    // Enter B0 while the queue has room
    reg        b1_valid, b2_valid, b3_valid;
    wire [2:0] in_flight = {2'b0, b1_valid} + {2'b0, b2_valid} + {2'b0, b3_valid};
    wire       advance = window_ready && !sweep_busy && !finish &&
                         ({2'b0, in_flight} + 5'd1 <= queue_space);
    wire       hashed = (hash_pos + 17'd2 < length);
    wire       pop_word = advance && (hash_pos[1:0] == 2'd3);

    reg [23:0] triple;
    always @* begin
        case (hash_pos[1:0])
            2'd0: triple = window[0][23:0];
            2'd1: triple = window[0][31:8];
            2'd2: triple = {window[1][7:0], window[0][31:16]};
            default: triple = {window[1][15:0], window[0][31:24]};
        endcase
    end

    wire [9:0] bucket_index = triple[9:0] ^ triple[19:10] ^ {6'd0, triple[23:20]};

    // Shift the window and take returning words
    integer s;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hash_pos <= 17'd0;
            window_count <= 3'd0;
            look_inflight <= 2'd0;
            look_return <= 2'd0;
            look_next <= 15'd0;
            for (s = 0; s < 4; s = s + 1) window[s] <= 32'd0;
        end else if (start) begin
            hash_pos <= 17'd0;
            window_count <= 3'd0;
            look_inflight <= 2'd0;
            look_return <= 2'd0;
            look_next <= 15'd0;
        end else begin
            look_return <= {look_return[0], look_req};
            look_inflight <= look_inflight + {1'b0, look_req} - {1'b0, look_return[1]};
            if (look_req)
                look_next <= look_next + 15'd1;

            if (advance)
                hash_pos <= hash_pos + 17'd1;

            if (pop_word) begin
                for (s = 0; s < 3; s = s + 1) window[s] <= window[s + 1];
                if (look_return[1])
                    window[window_count[1:0] - 2'd1] <= look_data;
                window_count <= window_count - 3'd1 + {2'b0, look_return[1]};
            end else if (look_return[1]) begin
                window[window_count[1:0]] <= look_data;
                window_count <= window_count + 3'd1;
            end
        end
    end

    // Way and epoch RAMs
    wire [16:0]           way_rdata [0:7];
    wire [EPOCH_BITS-1:0] epoch_rdata;
    wire                  write_en;
    reg  [9:0]            b2_bucket;
    reg  [16:0]           write_ways [0:7];
    reg  [8:0]            sweep_count;
    wire                  way_read = advance && hashed;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_way
            /* verilator lint_off PINCONNECTEMPTY */
            dfl_sram_dp #(.WIDTH(17), .DEPTH(1024)) way_ram (
                .clk(clk),
                .a_en(way_read), .a_we(1'b0), .a_addr(bucket_index), .a_wdata(17'd0),
                .a_rdata(way_rdata[w]),
                .b_en(write_en), .b_we(1'b1), .b_addr(b2_bucket), .b_wdata(write_ways[w]),
                .b_rdata()
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    /* verilator lint_off PINCONNECTEMPTY */
    dfl_sram_dp #(.WIDTH(EPOCH_BITS), .DEPTH(1024)) epoch_ram (
        .clk(clk),
        .a_en(sweep_busy || way_read), .a_we(sweep_busy),
        .a_addr(sweep_busy ? {sweep_count, 1'b0} : bucket_index), .a_wdata({EPOCH_BITS{1'b0}}),
        .a_rdata(epoch_rdata),
        .b_en(sweep_busy || write_en), .b_we(1'b1),
        .b_addr(sweep_busy ? {sweep_count, 1'b1} : b2_bucket),
        .b_wdata(sweep_busy ? {EPOCH_BITS{1'b0}} : epoch),
        .b_rdata()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Sweep every epoch entry to 0 on both ports
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy <= 1'b1;
            sweep_count <= 9'd0;
        end else if (sweep_start) begin
            sweep_busy <= 1'b1;
            sweep_count <= 9'd0;
        end else if (sweep_busy) begin
            sweep_count <= sweep_count + 9'd1;
            if (&sweep_count)
                sweep_busy <= 1'b0;
        end
    end

    // Carry the position over the read
    reg [15:0] b1_pos, b2_pos;
    reg        b1_hashed, b2_hashed;
    reg [9:0]  b1_bucket;
    reg [95:0] b1_words, b2_words;
    reg        b2_hit_new, b2_hit_old;

    // Bypass of the two inserts that the RAM data does not yet show
    reg        bypass_valid_new;
    reg [9:0]  bypass_bucket_new;
    reg [16:0] bypass_new [0:7];
    reg [16:0] bypass_old [0:7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b1_valid <= 1'b0;
            b2_valid <= 1'b0;
        end else begin
            b1_valid <= advance && !finish;
            b2_valid <= b1_valid && !finish;
        end
    end

    always @(posedge clk) begin
        b1_pos <= hash_pos[15:0];
        b1_hashed <= hashed;
        b1_bucket <= bucket_index;
        b1_words <= {window[2], window[1], window[0]};

        b2_pos <= b1_pos;
        b2_hashed <= b1_hashed;
        b2_bucket <= b1_bucket;
        b2_words <= b1_words;
        // Compare buckets a cycle early against the inserts that will be in the bypass.
        b2_hit_new <= b2_valid && b2_hashed && (b2_bucket == b1_bucket);
        b2_hit_old <= bypass_valid_new && (bypass_bucket_new == b1_bucket);
    end

    // Merge bypass, check epoch, insert
    reg  [16:0] old_ways [0:7];
    wire        epoch_match = (epoch_rdata == epoch);
    assign      write_en = b2_valid && b2_hashed;

    integer m;
    always @* begin
        for (m = 0; m < 8; m = m + 1) begin
            if (b2_hit_new)
                old_ways[m] = bypass_new[m];
            else if (b2_hit_old)
                old_ways[m] = bypass_old[m];
            else if (epoch_match)
                old_ways[m] = way_rdata[m];
            else
                old_ways[m] = 17'd0;
        end
        write_ways[0] = {1'b1, b2_pos};
        for (m = 1; m < 8; m = m + 1) write_ways[m] = old_ways[m - 1];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bypass_valid_new <= 1'b0;
        else
            bypass_valid_new <= write_en;
    end

    integer k;
    always @(posedge clk) begin
        bypass_bucket_new <= b2_bucket;
        for (k = 0; k < 8; k = k + 1) begin
            bypass_new[k] <= write_ways[k];
            bypass_old[k] <= bypass_new[k];
        end
    end

    // Limit distance and push
    reg [15:0] b3_pos;
    reg        b3_hashed;
    reg [16:0] b3_ways [0:7];
    reg [95:0] b3_words;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            b3_valid <= 1'b0;
        else
            b3_valid <= b2_valid && !finish;
    end

    integer j;
    always @(posedge clk) begin
        b3_pos <= b2_pos;
        b3_hashed <= b2_hashed;
        b3_words <= b2_words;
        for (j = 0; j < 8; j = j + 1) b3_ways[j] <= old_ways[j];
    end

    integer p;
    reg [15:0] distance;
    always @* begin
        push = b3_valid;
        push_words = b3_words;
        for (p = 0; p < 8; p = p + 1) begin
            distance = b3_pos - b3_ways[p][15:0];
            push_valid[p] = b3_hashed && b3_ways[p][16] && (distance <= DIST_MAX);
            push_offset[p*16 +: 16] = b3_ways[p][15:0];
            push_even[p*10 +: 10] = b3_ways[p][12:3] + {9'd0, b3_ways[p][2]};
        end
    end

endmodule
