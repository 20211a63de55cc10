// Deflate fixed-Huffman encoder
module dfl_encoder (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        tok_valid,
    output wire        tok_ready,
    input  wire [1:0]  tok_kind,
    input  wire [7:0]  tok_lit,
    input  wire [8:0]  tok_len,
    input  wire [12:0] tok_dist,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire        out_last,
    output wire [3:0]  out_bytes,
    output wire [16:0] out_total,
    output wire [9:0]  out_count,
    output wire        out_ending
);

    localparam BUFFER_WORDS = 512;
    localparam BUFFER_SLACK = 4;

    function [8:0] reverse9;
        input [8:0] value;
        integer i;
        begin
            for (i = 0; i < 9; i = i + 1)
                reverse9[i] = value[8 - i];
        end
    endfunction

    function [3:0] top_bit;
        input [12:0] value;
        integer i;
        begin
            top_bit = 4'd0;
            for (i = 1; i < 13; i = i + 1)
                if (value[i])
                    top_bit = i[3:0];
        end
    endfunction

    // Track the divided clock
    // half mirrors the divider flop, which leaves reset on the same edge. The
    // packer takes its input at the end of a cycle with half low, so the pair
    // changes only at the end of a cycle with half high.
    reg half;

    always @(posedge clk) begin
        if (!rst_n)
            half <= 1'b0;
        else
            half <= ~half;
    end

    wire clk_half;
    wire phase;

    // Delay the packer reset by two core cycles
    // The divided clock is held low in reset on the ASIC, so the packer sees
    // its reset only on the first rising edge after the core reset ends.
    reg [1:0] packer_reset_delay;

    always @(posedge clk)
        packer_reset_delay <= {packer_reset_delay[0], rst_n};

    dfl_clock_div2 divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .clk_half (clk_half),
        .phase    (phase)
    );

    // Register the token as it arrives
    // The lane may drive its token straight from distributed RAM, so the
    // symbol lookup starts from a register. A second register catches the
    // token of a stall cycle, so tok_ready comes from a flip-flop and the
    // stall chain of this pipeline never reaches into the lane.
    reg        s0_valid;
    reg [31:0] s0_token;
    reg        spare_valid;
    reg [31:0] spare_token;

    wire        s0_advance;
    wire        token_taken = tok_valid && tok_ready;
    wire [31:0] token_in    = {tok_kind, tok_lit, tok_len, tok_dist};

    assign tok_ready = rst_n && !spare_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            s0_valid    <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!s0_valid || s0_advance) begin
            if (spare_valid) begin
                s0_valid    <= 1'b1;
                s0_token    <= spare_token;
                spare_valid <= 1'b0;
            end else begin
                s0_valid <= token_taken;
                if (token_taken)
                    s0_token <= token_in;
            end
        end else if (token_taken) begin
            spare_valid <= 1'b1;
            spare_token <= token_in;
        end
    end

    wire [1:0]  s0_kind = s0_token[31:30];
    wire [7:0]  s0_lit  = s0_token[29:22];
    wire [8:0]  s0_len  = s0_token[21:13];
    wire [12:0] s0_dist = s0_token[12:0];

    // Look up symbols
    wire       is_match = s0_kind == 2'd1;
    wire       is_end   = s0_kind[1];

    wire [7:0] length_minus3 = s0_len[7:0] - 8'd3;
    wire [3:0] length_top    = top_bit({5'd0, length_minus3});
    wire       length_short  = length_minus3 < 8'd8;
    wire       length_full   = s0_len == 9'd258;
    wire [2:0] length_extra_count =
        length_full || length_short ? 3'd0 : length_top[2:0] - 3'd2;
    wire [4:0] length_symbol =
        length_full  ? 5'd28 :
        length_short ? {2'd0, length_minus3[2:0]} :
        {length_extra_count, 2'b00} + 5'd4 + {3'd0, length_minus3[length_extra_count +: 2]};
    wire [4:0] length_extra = length_minus3[4:0] & ((5'd1 << length_extra_count) - 5'd1);

    wire [12:0] distance_minus1 = s0_dist - 13'd1;
    wire [3:0]  distance_top    = top_bit(distance_minus1);
    wire        distance_short  = distance_minus1 < 13'd4;
    wire [3:0]  distance_extra_count = distance_short ? 4'd0 : distance_top - 4'd1;
    wire [4:0]  distance_code =
        distance_short ? distance_minus1[4:0] :
        {distance_top, distance_minus1[distance_extra_count]};
    wire [10:0] distance_extra = distance_minus1[10:0] & ((11'd1 << distance_extra_count) - 11'd1);

    // Form the literal, length or end code, most significant bit first
    reg [8:0] symbol_code;
    reg [3:0] symbol_count;

    always @(*) begin
        if (is_end) begin
            symbol_code  = 9'd0;
            symbol_count = 4'd7;
        end else if (is_match) begin
            if (length_symbol < 5'd23) begin
                symbol_code  = {4'd0, length_symbol + 5'd1};
                symbol_count = 4'd7;
            end else begin
                symbol_code  = {1'b0, 8'hC0 + {3'd0, length_symbol} - 8'd23};
                symbol_count = 4'd8;
            end
        end else if (s0_lit < 8'd144) begin
            symbol_code  = {1'b0, 8'h30 + s0_lit};
            symbol_count = 4'd8;
        end else begin
            symbol_code  = 9'h190 + s0_lit - 9'd144;
            symbol_count = 4'd9;
        end
    end

    // Reverse the code into sending order and append the length bits
    wire [8:0]  symbol_reversed = reverse9(symbol_code) >> (4'd9 - symbol_count);
    wire [12:0] head_bits  = {4'd0, symbol_reversed} | ({8'd0, is_match ? length_extra : 5'd0} << symbol_count);
    wire [3:0]  head_count = symbol_count + (is_match ? {1'b0, length_extra_count} : 4'd0);
    wire [15:0] tail_bits  = {distance_extra, distance_code[0], distance_code[1],
                              distance_code[2], distance_code[3], distance_code[4]};
    wire [4:0]  tail_count  = is_match ? 5'd5 + {1'b0, distance_extra_count} : 5'd0;
    wire [3:0]  head_offset = head_count - 4'd7;

    // Register the symbol fields
    reg        s1_valid;
    reg        s1_first;
    reg        s1_last;
    reg [12:0] s1_head_bits;
    reg [3:0]  s1_head_count;
    reg [2:0]  s1_head_offset;
    reg [15:0] s1_tail_bits;
    reg [4:0]  s1_tail_count;
    reg        block_start;

    wire s1_advance;
    assign s0_advance = s0_valid && (!s1_valid || s1_advance);

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid    <= 1'b0;
            block_start <= 1'b1;
        end else begin
            if (s1_advance)
                s1_valid <= 1'b0;
            if (s0_advance) begin
                s1_valid       <= 1'b1;
                s1_first       <= block_start;
                s1_last        <= is_end;
                s1_head_bits   <= head_bits;
                s1_head_count  <= head_count;
                s1_head_offset <= head_offset[2:0];
                s1_tail_bits   <= is_match ? tail_bits : 16'd0;
                s1_tail_count  <= tail_count;
                block_start    <= is_end;
            end
        end
    end

    // Join the fields and put the header in front of a first token
    wire [28:0] token_bits  = {16'd0, s1_head_bits} | ({6'd0, s1_tail_bits, 7'd0} << s1_head_offset);
    wire [5:0]  token_count = {2'd0, s1_head_count} + {1'b0, s1_tail_count};

    reg        s2_valid;
    reg        s2_last;
    reg [31:0] s2_bits;
    reg [5:0]  s2_count;

    wire s2_advance;
    assign s1_advance = s1_valid && (!s2_valid || s2_advance);

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            if (s2_advance)
                s2_valid <= 1'b0;
            if (s1_advance) begin
                s2_valid <= 1'b1;
                s2_last  <= s1_last;
                if (s1_first) begin
                    s2_bits  <= {token_bits, 3'b011};
                    s2_count <= token_count + 6'd3;
                end else begin
                    s2_bits  <= {3'd0, token_bits};
                    s2_count <= token_count;
                end
            end
        end
    end

    // Pair consecutive tokens of a block
    // The first token waits in first_*. An end code that arrives as the first
    // of a pair travels alone. Shifts start at 7 bits, the shortest code.
    reg        first_valid;
    reg [31:0] first_bits;
    reg [4:0]  first_offset;

    reg        joined_valid;
    reg [61:0] joined_bits;
    reg [5:0]  joined_count;
    reg        joined_last;

    wire launch;
    wire pair_push = s2_valid && (first_valid || s2_last);
    assign s2_advance = s2_valid && (!pair_push || !joined_valid || launch);

    wire [61:0] second_bits = {23'd0, s2_bits, 7'd0} << first_offset;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_valid  <= 1'b0;
            joined_valid <= 1'b0;
        end else begin
            if (launch)
                joined_valid <= 1'b0;

            if (s2_advance) begin
                if (pair_push) begin
                    joined_valid <= 1'b1;
                    joined_bits  <= first_valid ? {30'd0, first_bits} | second_bits : {30'd0, s2_bits};
                    joined_count <= first_valid ? {1'b0, first_offset} + 6'd7 + s2_count : s2_count;
                    joined_last  <= s2_last;
                    first_valid  <= 1'b0;
                end else begin
                    first_valid  <= 1'b1;
                    first_bits   <= s2_bits;
                    first_offset <= s2_count[4:0] - 5'd7;
                end
            end
        end
    end

    // Launch one pair per half-rate cycle
    // A pair is launched only with room for three more words in the buffer:
    // one from the pair still in the packer and two from a closing pair. The
    // slot after a closing pair stays empty for the packer's final word.
    reg        pair_valid;
    reg [61:0] pair_bits;
    reg [5:0]  pair_count;
    reg        pair_last;
    reg        flush_gap;

    reg  [9:0] buffer_used;
    wire       buffer_room = buffer_used <= BUFFER_WORDS - BUFFER_SLACK;

    assign launch = half && !flush_gap && buffer_room && joined_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_last  <= 1'b0;
            flush_gap  <= 1'b0;
        end else if (half) begin
            pair_valid <= launch;
            flush_gap  <= launch && joined_last;
            if (launch) begin
                pair_bits  <= joined_bits;
                pair_count <= joined_count;
                pair_last  <= joined_last;
            end
        end
    end

    wire        word_valid;
    wire [63:0] word_data;
    wire        word_last;
    wire [2:0]  word_bytes_m1;

    dfl_packer packer (
        .clk_half      (clk_half),
        .phase         (phase),
        .rst_n         (packer_reset_delay[1]),
        .pair_valid    (pair_valid),
        .pair_bits     (pair_bits),
        .pair_count    (pair_count),
        .pair_last     (pair_last),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_last     (word_last),
        .word_bytes_m1 (word_bytes_m1)
    );

    // Write each word in one cycle
    // Packer outputs change at the end of a cycle with half low, so they are
    // written at the end of the next cycle.
    reg  [8:0] write_word;
    wire       write_word_now = half && word_valid;

    always @(posedge clk) begin
        if (!rst_n)
            write_word <= 9'd0;
        else if (write_word_now)
            write_word <= write_word + 9'd1;
    end

    // Read words ahead into the output queue
    reg  [8:0] read_word;
    reg  [1:0] read_pipe;
    reg  [1:0] words_in_flight;
    reg  [2:0] fifo_count;
    wire       fifo_pop;
    wire       fifo_push = read_pipe[1];

    wire [2:0]  fifo_claimed = fifo_count + {1'b0, words_in_flight} - {2'd0, fifo_pop};
    wire        read_start   = buffer_used != 10'd0 && fifo_claimed < 3'd4;
    wire [67:0] buffer_rdata;

    dfl_sram_dp #(
        .WIDTH (34),
        .DEPTH (512)
    ) buffer_low (
        .clk     (clk),
        .a_en    (write_word_now),
        .a_we    (1'b1),
        .a_addr  (write_word),
        .a_wdata (word_data[33:0]),
        .a_rdata (),
        .b_en    (read_start),
        .b_we    (1'b0),
        .b_addr  (read_word),
        .b_wdata (34'd0),
        .b_rdata (buffer_rdata[33:0])
    );

    dfl_sram_dp #(
        .WIDTH (34),
        .DEPTH (512)
    ) buffer_high (
        .clk     (clk),
        .a_en    (write_word_now),
        .a_we    (1'b1),
        .a_addr  (write_word),
        .a_wdata ({word_last, word_bytes_m1, word_data[63:34]}),
        .a_rdata (),
        .b_en    (read_start),
        .b_we    (1'b0),
        .b_addr  (read_word),
        .b_wdata (34'd0),
        .b_rdata (buffer_rdata[67:34])
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            read_word       <= 9'd0;
            read_pipe       <= 2'd0;
            words_in_flight <= 2'd0;
            buffer_used     <= 10'd0;
        end else begin
            read_pipe <= {read_pipe[0], read_start};
            if (read_start)
                read_word <= read_word + 9'd1;

            words_in_flight <= words_in_flight + read_start - fifo_push;
            buffer_used     <= buffer_used + write_word_now - read_start;
        end
    end

    // Queue words for the slot writer
    reg [67:0] fifo_entry [0:3];
    reg [1:0]  fifo_head;
    reg [1:0]  fifo_tail;
    reg [13:0] block_words;

    assign fifo_pop = out_valid && out_ready;

    always @(posedge clk) begin
        if (fifo_push)
            fifo_entry[fifo_tail] <= buffer_rdata;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_count  <= 3'd0;
            fifo_head   <= 2'd0;
            fifo_tail   <= 2'd0;
            block_words <= 14'd0;
        end else begin
            fifo_count <= fifo_count + fifo_push - fifo_pop;
            if (fifo_push)
                fifo_tail <= fifo_tail + 2'd1;
            if (fifo_pop) begin
                fifo_head   <= fifo_head + 2'd1;
                block_words <= out_last ? 14'd0 : block_words + 14'd1;
            end
        end
    end

    wire [67:0] fifo_out = fifo_entry[fifo_head];
    wire [2:0]  out_bytes_m1 = fifo_out[66:64];

    // Count held words and block ends for the slot writer
    reg [9:0] ends_held;

    always @(posedge clk) begin
        if (!rst_n)
            ends_held <= 10'd0;
        else
            ends_held <= ends_held + {9'd0, write_word_now && word_last} - {9'd0, fifo_pop && out_last};
    end

    assign out_count  = buffer_used + {8'd0, words_in_flight} + {7'd0, fifo_count};
    assign out_ending = ends_held != 10'd0;

    assign out_valid = fifo_count != 3'd0;
    assign out_data  = fifo_out[63:0];
    assign out_last  = fifo_out[67];
    assign out_bytes = {1'b0, out_bytes_m1} + 4'd1;
    assign out_total = out_bytes_m1 == 3'd7 ? {block_words + 14'd1, 3'd0} : {block_words, out_bytes_m1 + 3'd1};

endmodule
