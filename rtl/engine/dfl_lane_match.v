// Match lane compare, tournament and selector

module dfl_lane_match #(
    parameter BURST_AFTER = 2
) (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          start,
    input  wire [16:0]   blk_len,
    input  wire [14:0]   word_total,

    input  wire          op_valid,
    input  wire          op_ext,
    input  wire [16:0]   op_pos,
    input  wire [6:0]    op_step,
    input  wire [2:0]    op_limit,
    input  wire          op_more,
    input  wire [8:0]    op_cap,
    input  wire [7:0]    op_alive,
    input  wire [15:0]   op_rotate,
    input  wire [7:0]    op_parity,
    input  wire [127:0]  op_offset,
    input  wire [63:0]   op_cur,
    input  wire [31:0]   op_word2,
    input  wire [1:0]    op_cur_rotate,
    input  wire          op_cur_tag,

    input  wire [255:0]  even_data,
    input  wire [255:0]  odd_data,
    input  wire [31:0]   look_data,

    output wire [14:0]   sel_word,
    output reg  [16:0]   sel_front,
    output reg           sel_extending,
    output reg  [16:0]   sel_origin,
    output reg           sel_interleave,
    output reg  [79:0]   sel_first_even,
    output reg  [79:0]   sel_first_odd,
    output reg  [15:0]   sel_rotate,
    output reg  [7:0]    sel_parity,
    output reg  [63:0]   sel_words,
    output reg  [8:0]    sel_cap,
    output reg  [14:0]   sel_need,
    output reg           sel_first_ready,
    input  wire [14:0]   words_done,

    output wire          finish,
    output reg           tok_push,
    output reg  [1:0]    tok_kind,
    output reg  [7:0]    tok_lit,
    output reg  [8:0]    tok_len,
    output reg  [12:0]   tok_dist
);

    reg [16:0] sel_next;
    reg [6:0]  sel_done;
    reg [16:0] length;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            length <= 17'd1;
        else if (start)
            length <= blk_len;
    end

    // Hold ops over the array read
    reg          f2_valid;
    reg          f2_ext;
    reg [16:0]   f2_pos;
    reg [6:0]    f2_step;
    reg [2:0]    f2_limit;
    reg          f2_more;
    reg [8:0]    f2_cap;
    reg [7:0]    f2_alive;
    reg [15:0]   f2_rotate;
    reg [7:0]    f2_parity;
    reg [127:0]  f2_offset;
    reg [63:0]   f2_cur;
    reg [31:0]   f2_word2;
    reg [1:0]    f2_cur_rotate;
    reg          f2_cur_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            f2_valid <= 1'b0;
        else
            f2_valid <= op_valid && !start;
    end

    always @(posedge clk) begin
        f2_ext <= op_ext;
        f2_pos <= op_pos;
        f2_step <= op_step;
        f2_limit <= op_limit;
        f2_more <= op_more;
        f2_cap <= op_cap;
        f2_alive <= op_alive;
        f2_rotate <= op_rotate;
        f2_parity <= op_parity;
        f2_offset <= op_offset;
        f2_cur <= op_cur;
        f2_word2 <= op_word2;
        f2_cur_rotate <= op_cur_rotate;
        f2_cur_tag <= op_cur_tag;
    end

    // Rotate and compare bytewise
    reg  [31:0] cur_prev;
    wire [63:0] cur_pair = f2_cur_tag ? f2_cur : {look_data, cur_prev};
    function [31:0] window_at;
        input [55:0] pair;
        input [1:0]  offset;
        case (offset)
            2'd0: window_at = pair[31:0];
            2'd1: window_at = pair[39:8];
            2'd2: window_at = pair[47:16];
            default: window_at = pair[55:24];
        endcase
    endfunction

    wire [31:0] current = window_at(cur_pair[55:0], f2_cur_rotate);

    integer c;
    reg [31:0] candidate;
    reg [31:0] equal;
    always @* begin
        for (c = 0; c < 8; c = c + 1) begin
            if (f2_parity[c])
                candidate = window_at({even_data[c*32 +: 24], odd_data[c*32 +: 32]}, f2_rotate[c*2 +: 2]);
            else
                candidate = window_at({odd_data[c*32 +: 24], even_data[c*32 +: 32]}, f2_rotate[c*2 +: 2]);
            equal[c*4 + 0] = (candidate[7:0] == current[7:0]);
            equal[c*4 + 1] = (candidate[15:8] == current[15:8]);
            equal[c*4 + 2] = (candidate[23:16] == current[23:16]);
            equal[c*4 + 3] = (candidate[31:24] == current[31:24]);
        end
    end

    always @(posedge clk)
        if (f2_valid && f2_ext)
            cur_prev <= cur_pair[63:32];

    reg          f3_valid;
    reg          f3_ext;
    reg [16:0]   f3_pos;
    reg [6:0]    f3_step;
    reg [2:0]    f3_limit;
    reg          f3_more;
    reg [8:0]    f3_cap;
    reg [7:0]    f3_alive;
    reg [127:0]  f3_offset;
    reg [31:0]   f3_word1;
    reg [31:0]   f3_word2;
    reg [7:0]    f3_literal;
    reg [31:0]   f3_equal;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            f3_valid <= 1'b0;
        else
            f3_valid <= f2_valid && !start;
    end

    always @(posedge clk) begin
        f3_ext <= f2_ext;
        f3_pos <= f2_pos;
        f3_step <= f2_step;
        f3_limit <= f2_limit;
        f3_more <= f2_more;
        f3_cap <= f2_cap;
        f3_alive <= f2_alive;
        f3_offset <= f2_offset;
        f3_word1 <= f2_cur[63:32];
        f3_word2 <= f2_word2;
        f3_literal <= current[7:0];
        f3_equal <= equal;
    end

    // Carried length, first level, selector
    reg  [7:0]  ext_alive;
    reg  [127:0] ext_offset;
    wire [7:0]  alive = f3_ext ? ext_alive : f3_alive;

    integer l;
    reg [2:0] length_of [0:7];
    reg [7:0] full;
    reg [3:0] reach;
    always @* begin
        reach = 4'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (!alive[l] || !f3_equal[l*4])
                length_of[l] = 3'd0;
            else if (!f3_equal[l*4 + 1])
                length_of[l] = 3'd1;
            else if (!f3_equal[l*4 + 2])
                length_of[l] = 3'd2;
            else if (!f3_equal[l*4 + 3])
                length_of[l] = 3'd3;
            else
                length_of[l] = 3'd4;
            if (length_of[l] > f3_limit)
                length_of[l] = f3_limit;
            full[l] = alive[l] && (&f3_equal[l*4 +: 4]);
            reach = reach | {length_of[l] >= 3'd4, length_of[l] >= 3'd3, length_of[l] >= 3'd2, length_of[l] >= 3'd1};
        end
    end

    wire [2:0] best = reach[3] ? 3'd4 : reach[2] ? 3'd3 : reach[1] ? 3'd2 : reach[0] ? 3'd1 : 3'd0;
    wire       grows = f3_more && (|full);

    // Rank a live candidate one above its length, so that a dead one never wins a tie.
    integer r;
    reg [2:0] score [0:7];
    reg [2:0] pair_length [0:3];
    reg [2:0] pair_index [0:3];
    always @* begin
        for (r = 0; r < 8; r = r + 1)
            score[r] = alive[r] ? length_of[r] + 3'd1 : 3'd0;
        for (r = 0; r < 4; r = r + 1) begin
            if (score[2*r] >= score[2*r + 1]) begin
                pair_length[r] = score[2*r];
                pair_index[r] = {r[1:0], 1'b0};
            end else begin
                pair_length[r] = score[2*r + 1];
                pair_index[r] = {r[1:0], 1'b1};
            end
        end
    end

    wire pos_turn = f3_valid && !f3_ext && !sel_extending && (f3_pos == sel_next);
    wire ext_turn = f3_valid && f3_ext && sel_extending && (f3_step == sel_done + 7'd1);
    wire [8:0] ext_length = {f3_step, 2'b00} + {6'd0, best};

    reg        eob_sent;
    reg        decide;
    reg [1:0]  decide_kind;
    reg [8:0]  decide_len;
    reg        decide_ext;
    reg [12:0] decide_pos;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_next <= 17'd0;
            sel_front <= 17'd0;
            sel_extending <= 1'b0;
            sel_origin <= 17'd0;
            sel_done <= 7'd0;
            sel_interleave <= 1'b1;
            eob_sent <= 1'b1;
            decide <= 1'b0;
            decide_kind <= 2'd0;
            decide_len <= 9'd0;
            decide_ext <= 1'b0;
            decide_pos <= 13'd0;
            ext_alive <= 8'd0;
        end else if (start) begin
            sel_next <= 17'd0;
            sel_front <= 17'd0;
            sel_extending <= 1'b0;
            sel_done <= 7'd0;
            sel_interleave <= 1'b1;
            eob_sent <= 1'b0;
            decide <= 1'b0;
        end else begin
            decide <= 1'b0;
            decide_pos <= f3_pos[12:0];
            decide_ext <= f3_ext;
            if (pos_turn) begin
                if (grows) begin
                    sel_extending <= 1'b1;
                    sel_origin <= f3_pos;
                    sel_front <= f3_pos + 17'd4;
                    sel_done <= 7'd0;
                    sel_interleave <= 1'b1;
                    ext_alive <= full;
                end else if (best >= 3'd3) begin
                    decide <= 1'b1;
                    decide_kind <= 2'd1;
                    decide_len <= {6'd0, best};
                    sel_next <= f3_pos + {14'd0, best};
                    sel_front <= f3_pos + {14'd0, best};
                end else begin
                    decide <= 1'b1;
                    decide_kind <= 2'd0;
                    decide_len <= 9'd1;
                    sel_next <= f3_pos + 17'd1;
                    sel_front <= f3_pos + 17'd1;
                end
            end else if (ext_turn) begin
                if (grows) begin
                    sel_done <= f3_step;
                    sel_interleave <= (f3_step < BURST_AFTER);
                    sel_front <= sel_front + 17'd4;
                    ext_alive <= ext_alive & full;
                end else begin
                    decide <= 1'b1;
                    decide_kind <= 2'd1;
                    decide_len <= ext_length;
                    sel_next <= sel_origin + {8'd0, ext_length};
                    sel_front <= sel_origin + {8'd0, ext_length};
                    sel_extending <= 1'b0;
                end
            end else if (!sel_extending && !eob_sent && sel_next == length) begin
                decide <= 1'b1;
                decide_kind <= 2'd2;
                eob_sent <= 1'b1;
            end
        end
    end

    assign sel_word = sel_next[16:2];

    // Stop the bucket half at the end-of-block decision. It may still be inserting
    // covered positions, and must not write them with the next block's epoch.
    assign finish = decide && (decide_kind == 2'd2);

    // Hand over the candidates
    integer e;
    reg [10:0] first_word [0:7];
    always @*
        for (e = 0; e < 8; e = e + 1)
            first_word[e] = f3_offset[e*16+2 +: 11] + 11'd1;

    integer h;
    wire [14:0] need_first = {1'b0, f3_pos[15:2]} + 15'd3;
    always @(posedge clk) begin
        if (pos_turn && grows) begin
            ext_offset <= f3_offset;
            for (h = 0; h < 8; h = h + 1) begin
                sel_first_even[h*10 +: 10] <= first_word[h][10:1] + {9'd0, first_word[h][0]};
                sel_first_odd[h*10 +: 10] <= first_word[h][10:1];
                sel_parity[h] <= first_word[h][0];
                sel_rotate[h*2 +: 2] <= f3_offset[h*16 +: 2];
            end
            sel_words <= {f3_word2, f3_word1};
            sel_cap <= f3_cap;
            sel_need <= (need_first < word_total) ? need_first : word_total;
            sel_first_ready <= (words_done >= need_first) || (words_done == word_total);
        end
    end

`ifndef SYNTHESIS
    // Flag a position out of order
    always @(posedge clk)
        if (rst_n && !start && f3_valid && !f3_ext &&
            ((sel_extending && f3_pos >= sel_front) || (!sel_extending && f3_pos > sel_next))) begin
            $display("dfl_lane_match: position %0d reached the selector out of order (next %0d, front %0d)",
                     f3_pos, sel_next, sel_front);
            $stop;
        end
`endif

    reg [2:0]   f4_length [0:3];
    reg [2:0]   f4_index [0:3];
    reg [127:0] f4_offset;
    reg [7:0]   f4_literal;

    integer f;
    always @(posedge clk) begin
        for (f = 0; f < 4; f = f + 1) begin
            f4_length[f] <= pair_length[f];
            f4_index[f] <= pair_index[f];
        end
        f4_offset <= f3_offset;
        f4_literal <= f3_literal;
    end

    // Last two levels and token
    wire [2:0] left_index = (f4_length[0] >= f4_length[1]) ? f4_index[0] : f4_index[1];
    wire [2:0] left_length = (f4_length[0] >= f4_length[1]) ? f4_length[0] : f4_length[1];
    wire [2:0] right_index = (f4_length[2] >= f4_length[3]) ? f4_index[2] : f4_index[3];
    wire [2:0] right_length = (f4_length[2] >= f4_length[3]) ? f4_length[2] : f4_length[3];
    wire [2:0] winner = (left_length >= right_length) ? left_index : right_index;

    wire [127:0] offsets = decide_ext ? ext_offset : f4_offset;
    wire [12:0]  source = offsets[{winner, 4'd0} +: 13];
    wire [12:0]  distance = decide_pos - source;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tok_push <= 1'b0;
            tok_kind <= 2'd0;
            tok_lit <= 8'd0;
            tok_len <= 9'd0;
            tok_dist <= 13'd0;
        end else begin
            tok_push <= decide && !start;
            tok_kind <= decide_kind;
            tok_lit <= f4_literal;
            tok_len <= decide_len;
            tok_dist <= distance;
        end
    end

endmodule
