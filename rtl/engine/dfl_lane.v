// Match lane

module dfl_lane #(
    parameter EPOCH_BITS = 16
) (
    input  wire        clk,
    // The selector's order check reads the reset synchronously in simulation
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  wire        blk_valid,
    output wire        blk_ready,
    input  wire [16:0] blk_len,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [31:0] in_data,

    output wire        tok_valid,
    input  wire        tok_ready,
    output wire [1:0]  tok_kind,
    output wire [7:0]  tok_lit,
    output wire [8:0]  tok_len,
    output wire [12:0] tok_dist,

    output reg         busy,
    output wire        port_stall,

    input  wire        core_rst_n,
    input  wire        count_snapshot,
    input  wire        count_clear,
    output reg  [31:0] write_steal,
    output reg  [31:0] candidate_conflict,
    output reg  [31:0] arbiter_stall,
    output wire        arb_write,
    output wire        arb_ext_request,
    output wire        arb_first_request,
    output wire        arb_ext_grant,
    output wire        arb_first_grant
);

    localparam [EPOCH_BITS-1:0] EPOCH_LAST = {EPOCH_BITS{1'b1}};

    // Block handshake and epoch
    wire                  sweep_busy;
    reg                   sweep_start;
    reg  [EPOCH_BITS-1:0] epoch;
    reg  [16:0]           length;
    reg  [14:0]           word_total;
    reg                   start;
    wire                  eob_taken;
    wire                  finish;

    assign blk_ready = !busy && !sweep_busy && !sweep_start && !start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            start <= 1'b0;
            length <= 17'd1;
            word_total <= 15'd1;
            epoch <= {{(EPOCH_BITS-1){1'b0}}, 1'b1};
            sweep_start <= 1'b0;
        end else begin
            start <= blk_valid && blk_ready;
            sweep_start <= 1'b0;
            if (blk_valid && blk_ready) begin
                busy <= 1'b1;
                length <= blk_len;
                word_total <= blk_len[16:2] + {14'd0, |blk_len[1:0]};
            end else if (eob_taken) begin
                busy <= 1'b0;
                if (epoch == EPOCH_LAST) begin
                    epoch <= {{(EPOCH_BITS-1){1'b0}}, 1'b1};
                    sweep_start <= 1'b1;
                end else begin
                    epoch <= epoch + 1'b1;
                end
            end
        end
    end


    // Input buffer
    reg  [14:0] in_count;
    wire        look_req;
    wire [8:0]  look_addr;
    wire [14:0] look_base;
    wire        cur_req;
    wire [8:0]  cur_addr;
    wire [14:0] select_word;
    reg  [14:0] wr_issue;
    wire [31:0] buffer_rdata;

    wire [14:0] oldest_a = (look_base < select_word) ? look_base : select_word;
    wire [14:0] oldest = (oldest_a < wr_issue) ? oldest_a : wr_issue;
    wire [14:0] buffered = in_count - oldest;
    reg         buffer_room;

    assign in_ready = busy && !start && buffer_room;
    wire   in_take = in_valid && in_ready;

    // Judge room a cycle early with one word of margin. At most one beat arrives per cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_count <= 15'd0;
            buffer_room <= 1'b0;
        end else if (start) begin
            in_count <= 15'd0;
            buffer_room <= 1'b0;
        end else begin
            if (in_take)
                in_count <= in_count + 15'd1;
            buffer_room <= (in_count + {14'd0, in_take} < word_total) && (buffered < 15'd511);
        end
    end

    // Share the read port, lookahead first
    wire [14:0] writer_target_a = select_word + 15'd68;
    wire [14:0] writer_target = (writer_target_a < word_total) ? writer_target_a : word_total;
    wire        writer_read = busy && !start && !look_req && !cur_req &&
                              (wr_issue < writer_target) && (wr_issue < in_count);
    wire [8:0]  read_word = look_req ? look_addr : cur_req ? cur_addr : wr_issue[8:0];

    /* verilator lint_off PINCONNECTEMPTY */
    dfl_sram_dp #(.WIDTH(32), .DEPTH(512)) input_buffer (
        .clk(clk),
        .a_en(in_take), .a_we(1'b1), .a_addr(in_count[8:0]), .a_wdata(in_data),
        .a_rdata(),
        .b_en(look_req || cur_req || writer_read), .b_we(1'b0), .b_addr(read_word),
        .b_wdata(32'd0),
        .b_rdata(buffer_rdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Write history two cycles after the buffer read
    reg  [1:0]  writer_pipe;
    reg  [10:0] writer_word [0:1];
    reg  [14:0] words_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_pipe <= 2'd0;
            wr_issue <= 15'd0;
            words_done <= 15'd0;
        end else if (start) begin
            writer_pipe <= 2'd0;
            wr_issue <= 15'd0;
            words_done <= 15'd0;
        end else begin
            writer_pipe <= {writer_pipe[0], writer_read};
            if (writer_read)
                wr_issue <= wr_issue + 15'd1;
            if (writer_pipe[1])
                words_done <= words_done + 15'd1;
        end
    end

    always @(posedge clk) begin
        writer_word[0] <= wr_issue[10:0];
        writer_word[1] <= writer_word[0];
    end

    wire write_slot = writer_pipe[1];
    assign arb_write = write_slot;

    // Bucket half
    wire         push;
    wire [7:0]   push_valid;
    wire [127:0] push_offset;
    wire [79:0]  push_even;
    wire [95:0]  push_words;
    wire [4:0]   queue_space;

    dfl_lane_bucket #(.EPOCH_BITS(EPOCH_BITS)) bucket (
        .clk(clk), .rst_n(rst_n),
        .start(start), .finish(finish), .blk_len(length), .word_total(word_total), .epoch(epoch),
        .sweep_start(sweep_start), .sweep_busy(sweep_busy),
        .in_count(in_count),
        .look_req(look_req), .look_addr(look_addr), .look_data(buffer_rdata), .look_base(look_base),
        .queue_space(queue_space),
        .push(push), .push_valid(push_valid), .push_offset(push_offset), .push_even(push_even),
        .push_words(push_words)
    );

    // Fetch half
    wire [16:0]  sel_front;
    wire         sel_extending;
    wire [16:0]  sel_origin;
    wire         sel_interleave;
    wire [79:0]  sel_first_even;
    wire [79:0]  sel_first_odd;
    wire [15:0]  sel_rotate;
    wire [7:0]   sel_parity;
    wire [63:0]  sel_words;
    wire [8:0]   sel_cap;
    wire [14:0]  sel_need;
    wire         sel_first_ready;
    wire         token_ok;

    wire         rd_en;
    wire [79:0]  rd_even_addr;
    wire [79:0]  rd_odd_addr;

    wire         op_valid, op_ext, op_more, op_cur_tag;
    wire [16:0]  op_pos;
    wire [6:0]   op_step;
    wire [2:0]   op_limit;
    wire [8:0]   op_cap;
    wire [7:0]   op_alive, op_parity;
    wire [15:0]  op_rotate;
    wire [127:0] op_offset;
    wire [63:0]  op_cur;
    wire [31:0]  op_word2;
    wire [1:0]   op_cur_rotate;

    dfl_lane_fetch fetch (
        .clk(clk), .rst_n(rst_n),
        .start(start), .blk_len(length), .word_total(word_total),
        .push(push), .push_valid(push_valid), .push_offset(push_offset), .push_even(push_even),
        .push_words(push_words), .queue_space(queue_space),
        .sel_front(sel_front), .sel_extending(sel_extending), .sel_origin(sel_origin),
        .sel_interleave(sel_interleave), .sel_first_even(sel_first_even), .sel_first_odd(sel_first_odd),
        .sel_rotate(sel_rotate), .sel_parity(sel_parity), .sel_words(sel_words), .sel_cap(sel_cap),
        .sel_need(sel_need), .sel_first_ready(sel_first_ready),
        .write_slot(write_slot), .look_busy(look_req), .words_done(words_done), .token_ok(token_ok),
        .rd_en(rd_en), .rd_even_addr(rd_even_addr), .rd_odd_addr(rd_odd_addr),
        .cur_req(cur_req), .cur_addr(cur_addr),
        .op_valid(op_valid), .op_ext(op_ext), .op_pos(op_pos), .op_step(op_step),
        .op_limit(op_limit), .op_more(op_more), .op_cap(op_cap), .op_alive(op_alive),
        .op_rotate(op_rotate), .op_parity(op_parity), .op_offset(op_offset),
        .op_cur(op_cur), .op_word2(op_word2), .op_cur_rotate(op_cur_rotate), .op_cur_tag(op_cur_tag),
        .port_stall(port_stall),
        .arb_ext_request(arb_ext_request), .arb_first_request(arb_first_request),
        .arb_ext_grant(arb_ext_grant), .arb_first_grant(arb_first_grant)
    );

    wire [255:0] even_data;
    wire [255:0] odd_data;

    dfl_lane_history history (
        .clk(clk),
        .rd_en(rd_en), .rd_even_addr(rd_even_addr), .rd_odd_addr(rd_odd_addr),
        .wr_en(write_slot), .wr_odd(writer_word[1][0]), .wr_addr(writer_word[1][10:1]),
        .wr_data(buffer_rdata),
        .even_data(even_data), .odd_data(odd_data)
    );

    wire        tok_push;
    wire [1:0]  push_kind;
    wire [7:0]  push_lit;
    wire [8:0]  push_len;
    wire [12:0] push_dist;

    dfl_lane_match match (
        .clk(clk), .rst_n(rst_n),
        .start(start), .blk_len(length), .word_total(word_total),
        .op_valid(op_valid), .op_ext(op_ext), .op_pos(op_pos), .op_step(op_step),
        .op_limit(op_limit), .op_more(op_more), .op_cap(op_cap), .op_alive(op_alive),
        .op_rotate(op_rotate), .op_parity(op_parity), .op_offset(op_offset),
        .op_cur(op_cur), .op_word2(op_word2), .op_cur_rotate(op_cur_rotate), .op_cur_tag(op_cur_tag),
        .even_data(even_data), .odd_data(odd_data), .look_data(buffer_rdata),
        .sel_word(select_word), .sel_front(sel_front), .sel_extending(sel_extending),
        .sel_origin(sel_origin), .sel_interleave(sel_interleave),
        .sel_first_even(sel_first_even),
        .sel_first_odd(sel_first_odd), .sel_rotate(sel_rotate), .sel_parity(sel_parity),
        .sel_words(sel_words), .sel_cap(sel_cap), .sel_need(sel_need),
        .sel_first_ready(sel_first_ready), .words_done(words_done),
        .finish(finish), .tok_push(tok_push), .tok_kind(push_kind), .tok_lit(push_lit), .tok_len(push_len),
        .tok_dist(push_dist)
    );

    // Token queue
    reg  [31:0] token_queue [0:15];
    reg  [3:0]  token_read;
    reg  [3:0]  token_write;
    reg  [4:0]  token_count;
    wire [31:0] token_head = token_queue[token_read];
    wire        token_pop = tok_valid && tok_ready;

    assign tok_valid = (token_count != 5'd0);
    assign {tok_kind, tok_lit, tok_len, tok_dist} = token_head;
    assign token_ok = (token_count <= 5'd8);
    assign eob_taken = token_pop && (tok_kind == 2'd2);

    always @(posedge clk)
        if (tok_push)
            token_queue[token_write] <= {push_kind, push_lit, push_len, push_dist};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_read <= 4'd0;
            token_write <= 4'd0;
            token_count <= 5'd0;
        end else begin
            if (tok_push)
                token_write <= token_write + 4'd1;
            if (token_pop)
                token_read <= token_read + 4'd1;
            token_count <= token_count + {4'd0, tok_push} - {4'd0, token_pop};
        end
    end

    // Conflict counters
    // The arbiter signals feed only the sample register, so the counters add
    // no logic to the issue path. A clear loads the pending bit, because that
    // decision is not in the copy.
    reg  [4:0] arb_sample;
    wire       sample_write = arb_sample[0];
    wire       sample_request = arb_sample[1] || arb_sample[2];
    wire       sample_first_request = arb_sample[2];
    wire       sample_ext_grant = arb_sample[3];
    wire       sample_grant = arb_sample[3] || arb_sample[4];
    wire [2:0] pending = {sample_request && !sample_grant,
                          sample_ext_grant && sample_first_request,
                          sample_write && sample_request};
    wire       restart = count_snapshot && count_clear;
    reg [31:0] steal_count, conflict_count, stall_count;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            arb_sample <= 5'd0;
            steal_count <= 32'd0;
            conflict_count <= 32'd0;
            stall_count <= 32'd0;
            write_steal <= 32'd0;
            candidate_conflict <= 32'd0;
            arbiter_stall <= 32'd0;
        end else begin
            arb_sample <= {arb_first_grant, arb_ext_grant, arb_first_request, arb_ext_request, arb_write};
            steal_count <= restart ? {31'd0, pending[0]} : steal_count + {31'd0, pending[0]};
            conflict_count <= restart ? {31'd0, pending[1]} : conflict_count + {31'd0, pending[1]};
            stall_count <= restart ? {31'd0, pending[2]} : stall_count + {31'd0, pending[2]};
            if (count_snapshot) begin
                write_steal <= steal_count;
                candidate_conflict <= conflict_count;
                arbiter_stall <= stall_count;
            end
        end
    end

endmodule
