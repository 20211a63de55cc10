// Match lane candidate queue and issue stage

module dfl_lane_fetch (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          start,
    input  wire [16:0]   blk_len,
    input  wire [14:0]   word_total,

    input  wire          push,
    input  wire [7:0]    push_valid,
    input  wire [127:0]  push_offset,
    input  wire [79:0]   push_even,
    input  wire [95:0]   push_words,
    output wire [4:0]    queue_space,

    input  wire [16:0]   sel_front,
    input  wire          sel_extending,
    input  wire [16:0]   sel_origin,
    input  wire          sel_interleave,
    input  wire [79:0]   sel_first_even,
    input  wire [79:0]   sel_first_odd,
    input  wire [15:0]   sel_rotate,
    input  wire [7:0]    sel_parity,
    input  wire [63:0]   sel_words,
    input  wire [8:0]    sel_cap,
    input  wire [14:0]   sel_need,
    input  wire          sel_first_ready,

    input  wire          write_slot,
    input  wire          look_busy,
    input  wire [14:0]   words_done,
    input  wire          token_ok,

    output wire          rd_en,
    output reg  [79:0]   rd_even_addr,
    output reg  [79:0]   rd_odd_addr,
    output wire          cur_req,
    output wire [8:0]    cur_addr,

    output reg           op_valid,
    output reg           op_ext,
    output reg  [16:0]   op_pos,
    output reg  [6:0]    op_step,
    output reg  [2:0]    op_limit,
    output reg           op_more,
    output reg  [8:0]    op_cap,
    output reg  [7:0]    op_alive,
    output reg  [15:0]   op_rotate,
    output reg  [7:0]    op_parity,
    output reg  [127:0]  op_offset,
    output reg  [63:0]   op_cur,
    output reg  [31:0]   op_word2,
    output reg  [1:0]    op_cur_rotate,
    output reg           op_cur_tag,

    output wire          port_stall,
    output wire          arb_ext_request,
    output wire          arb_first_request,
    output wire          arb_ext_grant,
    output wire          arb_first_grant
);

    reg [16:0] length;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            length <= 17'd1;
        else if (start)
            length <= blk_len;
    end

    // Candidate queue
    reg [311:0] queue [0:15];
    reg [3:0]   read_ptr;
    reg [3:0]   write_ptr;
    reg [4:0]   count;
    reg [16:0]  head_pos;

    wire [311:0] head = queue[read_ptr];
    wire [7:0]   head_valid = head[7:0];
    wire [127:0] head_offset = head[135:8];
    wire [79:0]  head_even = head[215:136];
    wire [95:0]  head_words = head[311:216];

    assign queue_space = 5'd16 - count;

    always @(posedge clk)
        if (push)
            queue[write_ptr] <= {push_words, push_even, push_offset, push_valid};

    wire head_ready = (count != 5'd0);
    wire head_covered = head_ready && (head_pos < sel_front);

    // Windows in flight
    reg [2:0] recent_ext;
    wire      ext_pending = |recent_ext;

    // A first window may issue when its bytes are in the history. The flag is
    // taken from the previous cycle with one word of margin, which is safe
    // because the head moves by at most one position per cycle.
    reg         head_bytes_ok;
    wire [14:0] head_need_a = {1'b0, head_pos[15:2]} + 15'd2;
    wire [14:0] head_need = (head_need_a < word_total) ? head_need_a : word_total;

    // Extension state
    reg  [6:0]  ext_issued;
    reg  [9:0]  ext_even [0:7];
    reg  [9:0]  ext_odd [0:7];
    reg  [7:0]  ext_parity;
    reg         ext_behind;
    reg  [9:0]  ext_left;
    reg         ext_left_ok;
    reg  [14:0] ext_need;
    reg         ext_words_ok;
    reg         first_words_ok;
    wire [6:0]  step = ext_issued + 7'd1;
    wire        step_started = (ext_issued != 7'd0);
    wire [9:0]  left = step_started ? ext_left : {1'b0, sel_cap} - 10'd4;
    wire [14:0] need = step_started ? ext_need : sel_need;
    wire        interleave = sel_interleave;

    // The selector shows a window four cycles after its issue, so the windows
    // it has not shown are exactly those in recent_ext, never more than three.
    wire        step_ok = !interleave || !ext_pending;

    // Readiness of the next window comes from registers. The window after an
    // issue needs one more word, so the flag is taken one word ahead, and the
    // first window uses the selector's own check or a check a cycle late.
    wire words_ok = step_started ? ext_words_ok : (sel_first_ready || first_words_ok);
    wire left_ok = !step_started || ext_left_ok;

    wire ext_ok = sel_extending && step_ok && left_ok && words_ok && !ext_behind &&
                  (!step_started || !look_busy) && !write_slot && token_ok;

    // Interleave first windows with extension windows
    wire pos_allowed = !sel_extending || (interleave && ext_pending);
    wire pos_ok = head_ready && !head_covered && pos_allowed && head_bytes_ok && !write_slot && token_ok;

    // Requests before the ports and the extension's priority
    wire ext_request = sel_extending && step_ok && left_ok && words_ok && !ext_behind && token_ok;
    wire first_request = head_ready && !head_covered && head_bytes_ok && token_ok;

    // Note a read that a history write holds back
    wire ext_wanted = ext_request && (!step_started || !look_busy);
    wire pos_wanted = first_request && pos_allowed;
    assign port_stall = write_slot && (ext_wanted || pos_wanted);

    wire issue_ext = ext_ok;
    wire issue_pos = pos_ok && !ext_ok;
    wire pop = issue_pos || head_covered;

    assign rd_en = issue_ext || issue_pos;
    assign arb_ext_request = ext_request;
    assign arb_first_request = first_request;
    assign arb_ext_grant = issue_ext;
    assign arb_first_grant = issue_pos;
    assign cur_req = issue_ext && step_started;
    assign cur_addr = sel_origin[10:2] + {2'd0, step} + 9'd1;

    // Select bank addresses
    integer a;
    always @* begin
        for (a = 0; a < 8; a = a + 1) begin
            if (!issue_ext) begin
                rd_even_addr[a*10 +: 10] = head_even[a*10 +: 10];
                rd_odd_addr[a*10 +: 10] = head_offset[a*16+3 +: 10];
            end else if (step_started) begin
                rd_even_addr[a*10 +: 10] = ext_even[a];
                rd_odd_addr[a*10 +: 10] = ext_odd[a];
            end else begin
                rd_even_addr[a*10 +: 10] = sel_first_even[a*10 +: 10];
                rd_odd_addr[a*10 +: 10] = sel_first_odd[a*10 +: 10];
            end
        end
    end

    wire [7:0] issue_parity = step_started ? ext_parity : sel_parity;

    // Cap a first window
    wire [16:0] remain = length - head_pos;
    wire [8:0]  head_cap = (remain > 17'd258) ? 9'd258 : remain[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr <= 4'd0;
            write_ptr <= 4'd0;
            count <= 5'd0;
            head_pos <= 17'd0;
            head_bytes_ok <= 1'b0;
            ext_issued <= 7'd0;
            ext_left <= 10'd0;
            ext_left_ok <= 1'b0;
            ext_need <= 15'd0;
            ext_words_ok <= 1'b0;
            first_words_ok <= 1'b0;
            recent_ext <= 3'd0;
            op_valid <= 1'b0;
        end else if (start) begin
            read_ptr <= 4'd0;
            write_ptr <= 4'd0;
            count <= 5'd0;
            head_pos <= 17'd0;
            head_bytes_ok <= 1'b0;
            ext_issued <= 7'd0;
            recent_ext <= 3'd0;
            op_valid <= 1'b0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 4'd1;
            if (pop) begin
                read_ptr <= read_ptr + 4'd1;
                head_pos <= head_pos + 17'd1;
            end
            count <= count + {4'd0, push} - {4'd0, pop};
            head_bytes_ok <= (words_done >= head_need);
            ext_words_ok <= (words_done > need) || (need == word_total && words_done == word_total);
            first_words_ok <= sel_extending && (words_done >= sel_need);

            if (!sel_extending) begin
                ext_issued <= 7'd0;
            end else if (issue_ext) begin
                ext_issued <= step;
                ext_left <= left - 10'd4;
                ext_left_ok <= (left > 10'd4);
                ext_need <= (need < word_total) ? need + 15'd1 : word_total;
            end

            recent_ext <= {recent_ext[1:0], issue_ext};
            op_valid <= issue_ext || issue_pos;
        end
    end

    // Step every candidate one word on. Window 1 loads the selector's
    // addresses as they are and steps them in the next cycle, when window 2
    // cannot issue yet.
    integer c;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ext_behind <= 1'b0;
        else
            ext_behind <= issue_ext && !step_started;
    end

    always @(posedge clk) begin
        if (issue_ext && !step_started) begin
            for (c = 0; c < 8; c = c + 1) begin
                ext_even[c] <= sel_first_even[c*10 +: 10];
                ext_odd[c] <= sel_first_odd[c*10 +: 10];
            end
            ext_parity <= sel_parity;
        end else if (ext_behind || issue_ext) begin
            for (c = 0; c < 8; c = c + 1) begin
                ext_even[c] <= ext_even[c] + {9'd0, !ext_parity[c]};
                ext_odd[c] <= ext_odd[c] + {9'd0, ext_parity[c]};
            end
            ext_parity <= ~ext_parity;
        end
    end

    // Tag the op
    integer t;
    always @(posedge clk) begin
        op_ext <= issue_ext;
        op_pos <= issue_ext ? sel_origin : head_pos;
        op_step <= issue_ext ? step : 7'd0;
        if (issue_ext) begin
            op_limit <= (left >= 10'd4) ? 3'd4 : left[2:0];
            op_more <= (left > 10'd4);
        end else begin
            op_limit <= (head_cap >= 9'd4) ? 3'd4 : head_cap[2:0];
            op_more <= (head_cap > 9'd4);
        end
        op_cap <= head_cap;
        op_alive <= head_valid;
        for (t = 0; t < 8; t = t + 1) begin
            op_rotate[t*2 +: 2] <= issue_ext ? sel_rotate[t*2 +: 2] : head_offset[t*16 +: 2];
            op_parity[t] <= issue_ext ? issue_parity[t] : head_offset[t*16 + 2];
        end
        op_offset <= head_offset;
        op_cur <= issue_ext ? sel_words : head_words[63:0];
        op_word2 <= head_words[95:64];
        op_cur_rotate <= issue_ext ? sel_origin[1:0] : head_pos[1:0];
        op_cur_tag <= !issue_ext || !step_started;
    end

endmodule
