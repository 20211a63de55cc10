// Crossing library testbench

`timescale 1ns / 1ps

`ifndef BLOCK_RAM
`define BLOCK_RAM 0
`endif

module tb_cdc;

    reg         wr_clk = 0;
    reg         rd_clk = 0;
    reg         wr_rst_n = 0;
    reg         rd_rst_n = 0;
    reg         wr_valid = 0;
    reg  [15:0] wr_data = 0;
    reg         rd_ready = 0;
    wire        wr_ready;
    wire        wr_up;
    wire        rd_up;
    wire        rd_valid;
    wire [15:0] rd_data;
    wire [4:0]  wr_count;
    wire [4:0]  rd_count;
    reg  [15:0] expect_data = 0;
    integer     errors = 0;
    integer     received = 0;
    integer     seed = 1;

    always #3.7 wr_clk = ~wr_clk;
    always #5.1 rd_clk = ~rd_clk;

    dfl_cdc_fifo #(.WIDTH(16), .DEPTH(16), .BLOCK_RAM(`BLOCK_RAM)) dut (
        .wr_clk (wr_clk), .wr_rst_n (wr_rst_n), .wr_up (wr_up),
        .wr_valid (wr_valid), .wr_ready (wr_ready), .wr_data (wr_data), .wr_count (wr_count),
        .rd_clk (rd_clk), .rd_rst_n (rd_rst_n), .rd_up (rd_up),
        .rd_valid (rd_valid), .rd_ready (rd_ready), .rd_data (rd_data), .rd_count (rd_count)
    );

    // Write a counting sequence at random times
    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            wr_data  <= wr_data + 1'b1;
            wr_valid <= 1'b0;
        end
        if (!wr_valid || (wr_valid && wr_ready))
            wr_valid <= wr_up && ($random(seed) & 1);
        if (!wr_up) begin
            wr_valid <= 1'b0;
            wr_data  <= 16'd0;
        end
    end

    // Check order and never ready while either side is in reset
    // With block RAM a word shows on rd_data in the cycle after its pop
    reg         check_late = 0;
    reg  [15:0] late_expect = 0;

    always @(posedge rd_clk) begin
        rd_ready <= $random(seed) & 1;
        check_late <= 1'b0;
        if (check_late && rd_data !== late_expect) begin
            $display("cdc: FAIL read %0d, expected %0d", rd_data, late_expect);
            errors = errors + 1;
        end
        if (rd_valid && rd_ready) begin
            if (`BLOCK_RAM) begin
                check_late <= 1'b1;
                late_expect <= expect_data;
            end else if (rd_data !== expect_data) begin
                $display("cdc: FAIL read %0d, expected %0d", rd_data, expect_data);
                errors = errors + 1;
            end
            expect_data <= expect_data + 1'b1;
            received = received + 1;
        end
        if (!rd_up)
            expect_data <= 16'd0;
    end

    // Drop a side at once in its own reset and within three of its cycles in
    // a reset of the other side
    integer rd_edges_in_reset = 0;
    integer wr_edges_in_reset = 0;

    always @(negedge rd_clk) begin
        rd_edges_in_reset = wr_rst_n ? 0 : rd_edges_in_reset + 1;
        if ((!rd_rst_n || rd_edges_in_reset > 3) && (rd_valid || rd_up)) begin
            $display("cdc: FAIL read side up during reset");
            errors = errors + 1;
        end
    end

    always @(negedge wr_clk) begin
        wr_edges_in_reset = rd_rst_n ? 0 : wr_edges_in_reset + 1;
        if ((!wr_rst_n || wr_edges_in_reset > 3) && (wr_ready || wr_up)) begin
            $display("cdc: FAIL write side up during reset");
            errors = errors + 1;
        end
    end

    // Tagged handshake: answers carry the request plus one, and the source
    // gives up on some requests before the answer comes, also on several in
    // a row. Each side also takes resets of its own at random moments while
    // a request or an answer crosses.
    reg         hs_src_valid = 0;
    reg  [15:0] hs_src_data = 0;
    reg         hs_cancel = 0;
    wire        hs_src_ready;
    wire        hs_src_busy;
    wire        hs_src_up;
    wire        hs_rsp_valid;
    wire [15:0] hs_rsp_data;
    wire        hs_dst_up;
    wire        hs_dst_valid;
    reg         hs_dst_ready = 0;
    wire [15:0] hs_dst_data;
    reg         hs_dst_rsp = 0;
    reg  [15:0] hs_dst_answer = 0;
    reg  [15:0] hs_outstanding = 0;
    integer     hs_wait = 0;
    integer     hs_delay = 0;
    integer     hs_answers = 0;
    integer     hs_cancels = 0;
    reg         hs_holding = 0;
    reg         hs_gave_up = 0;
    reg         hs_src_reset = 0;
    reg         hs_dst_reset = 0;

    dfl_cdc_handshake #(.REQ_WIDTH(16), .RSP_WIDTH(16)) handshake (
        .src_clk (wr_clk), .src_rst_n (wr_rst_n && !hs_src_reset), .src_up (hs_src_up),
        .src_req_valid (hs_src_valid), .src_req_ready (hs_src_ready), .src_req_data (hs_src_data),
        .src_cancel (hs_cancel), .src_busy (hs_src_busy),
        .src_rsp_valid (hs_rsp_valid), .src_rsp_data (hs_rsp_data),
        .dst_clk (rd_clk), .dst_rst_n (rd_rst_n && !hs_dst_reset), .dst_up (hs_dst_up),
        .dst_req_valid (hs_dst_valid), .dst_req_ready (hs_dst_ready), .dst_req_data (hs_dst_data),
        .dst_rsp_valid (hs_dst_rsp), .dst_rsp_data (hs_dst_answer)
    );

    // Words as they were issued, kept through every reset. A request or an
    // answer is dropped once both sides have been down together, and until
    // then the side that did not reset may still take it.
    integer     epoch = 0;
    integer     request_serial = 0;
    integer     request_epoch = 0;
    reg  [15:0] request_word = 0;
    integer     request_taken = 0;
    integer     answer_serial = 0;
    integer     answer_epoch = 0;
    reg  [15:0] answer_word = 0;
    integer     answer_taken = 0;
    integer     answers_given = 0;
    integer     late_requests = 0;
    integer     late_answers = 0;

    always @(posedge (!hs_src_up && !hs_dst_up))
        epoch = epoch + 1;

    // Issue requests, cancel some after a short wait, and check each answer
    always @(posedge wr_clk) begin
        hs_cancel <= 1'b0;
        if (hs_src_valid && hs_src_ready) begin
            hs_src_valid <= 1'b0;
            hs_outstanding <= hs_src_data;
            hs_wait = 0;
            hs_gave_up = 1'b0;
            request_serial <= request_serial + 1;
            request_word <= hs_src_data;
            request_epoch <= epoch;
        end else if (!hs_src_valid && hs_src_ready && hs_src_up && ($random(seed) & 3) == 0) begin
            hs_src_valid <= 1'b1;
            hs_src_data <= $random(seed);
        end
        if (hs_src_busy) begin
            hs_wait = hs_wait + 1;
            if (hs_wait == 12 && !hs_cancel && !hs_gave_up && ($random(seed) & 3) == 0) begin
                hs_cancel <= 1'b1;
                hs_cancels = hs_cancels + 1;
            end
        end
        if (hs_rsp_valid) begin
            hs_answers = hs_answers + 1;
            if (!hs_dst_up)
                late_answers = late_answers + 1;
            if (answer_serial != request_serial || answer_taken == answer_serial || answer_epoch != epoch) begin
                $display("cdc: FAIL handshake answer %h taken at %0t, but none was given for the request in flight",
                         hs_rsp_data, $time);
                errors = errors + 1;
            end else if (hs_rsp_data !== answer_word) begin
                $display("cdc: FAIL handshake answer %h taken at %0t, but %h was given", hs_rsp_data, $time,
                         answer_word);
                errors = errors + 1;
            end
            answer_taken <= answer_serial;
            if (hs_gave_up) begin
                $display("cdc: FAIL handshake answer %h for request %h at %0t, which was given up", hs_rsp_data,
                         hs_outstanding, $time);
                errors = errors + 1;
            end
            if (hs_rsp_data !== hs_outstanding + 16'd1) begin
                $display("cdc: FAIL handshake answer %h for request %h", hs_rsp_data, hs_outstanding);
                errors = errors + 1;
            end
        end

        // Give up from the edge at which the crossing sees the cancel, since
        // an answer taken at the edge before still comes out
        if (hs_cancel)
            hs_gave_up = 1'b1;
        if (!hs_src_up)
            hs_src_valid <= 1'b0;
    end

    // Take each request against the issued word, and answer after a random
    // delay of up to 31 cycles
    always @(posedge rd_clk) begin
        hs_dst_rsp <= 1'b0;
        hs_dst_ready <= 1'b0;
        if (hs_dst_rsp && hs_dst_up) begin
            answer_serial <= request_taken;
            answer_word <= hs_dst_answer;
            answer_epoch <= epoch;
            answers_given = answers_given + 1;
        end
        if (hs_dst_valid && !hs_holding && !hs_dst_ready) begin
            if (!hs_src_up)
                late_requests = late_requests + 1;
            if (request_taken == request_serial || request_epoch != epoch) begin
                $display("cdc: FAIL handshake request %h taken at %0t, but none was issued", hs_dst_data, $time);
                errors = errors + 1;
            end else if (hs_dst_data !== request_word) begin
                $display("cdc: FAIL handshake request %h taken at %0t, but %h was issued", hs_dst_data, $time,
                         request_word);
                errors = errors + 1;
            end
            request_taken <= request_serial;
            hs_dst_ready <= 1'b1;
            hs_holding = 1'b1;
            hs_delay = $random(seed) & 31;
            hs_dst_answer <= hs_dst_data + 16'd1;
        end else if (hs_holding) begin
            if (hs_delay == 0) begin
                hs_dst_rsp <= 1'b1;
                hs_holding = 1'b0;
            end else
                hs_delay = hs_delay - 1;
        end
        if (!hs_dst_up)
            hs_holding = 1'b0;
    end

    // Reset one side of the handshake a few cycles after a request is issued
    // or an answer given, for one cycle or for up to 30
    localparam HS_RESETS = 1600;

    integer trial;
    integer choice;
    integer count;
    integer mark;
    integer resets_in_flight = 0;
    integer one_cycle_resets = 0;

    task reset_handshake_side;
        input source;
        begin
            if (source)
                @(posedge wr_clk);
            else
                @(posedge rd_clk);
            count = $random(seed) & 7;
            if (count > 5)
                count = 0;
            repeat (count)
                if (source)
                    @(posedge wr_clk);
                else
                    @(posedge rd_clk);

            // Count a word still crossing as the reset lands
            if ((request_serial != request_taken && request_epoch == epoch) ||
                (answer_serial == request_serial && answer_serial != answer_taken && answer_epoch == epoch))
                resets_in_flight = resets_in_flight + 1;

            // Assert at once for one cycle, or at a random phase for longer
            if ($random(seed) & 1) begin
                one_cycle_resets = one_cycle_resets + 1;
                if (source) begin
                    hs_src_reset = 1;
                    @(posedge wr_clk) hs_src_reset = 0;
                end else begin
                    hs_dst_reset = 1;
                    @(posedge rd_clk) hs_dst_reset = 0;
                end
            end else begin
                #(($random(seed) & 32'h7fff) % 7000 / 1000.0);
                count = 2 + ($random(seed) & 32'h7fff) % 29;
                if (source) begin
                    hs_src_reset = 1;
                    repeat (count) @(posedge wr_clk);
                    hs_src_reset = 0;
                end else begin
                    hs_dst_reset = 1;
                    repeat (count) @(posedge rd_clk);
                    hs_dst_reset = 0;
                end
            end

            // Wait until both sides are up again
            count = 0;
            while (!(hs_src_up && hs_dst_up) && count < 200) begin
                @(posedge wr_clk);
                count = count + 1;
            end
            if (count == 200) begin
                $display("cdc: FAIL handshake still down 200 cycles after a reset at %0t", $time);
                errors = errors + 1;
            end
        end
    endtask

    task handshake_resets;
        begin
            for (trial = 0; trial < HS_RESETS; trial = trial + 1) begin
                choice = $random(seed) & 3;

                // Wait for a new request (0 and 1) or a new answer (2 and 3)
                count = 0;
                mark = choice < 2 ? request_serial : answers_given;
                while ((choice < 2 ? request_serial : answers_given) == mark && count < 2000) begin
                    @(posedge wr_clk);
                    count = count + 1;
                end
                if (count == 2000) begin
                    $display("cdc: FAIL no handshake traffic to reset into at %0t", $time);
                    errors = errors + 1;
                end

                // Reset the source or the destination
                reset_handshake_side(choice == 0 || choice == 3);
                if (trial % 400 == 399)
                    $display("cdc: %0d handshake resets, %0d with a word in flight", trial + 1, resets_in_flight);
            end
        end
    endtask

    initial begin
        $display("cdc: FIFO order and handshake answers with random stalls");
        #50 wr_rst_n = 1;
        #30 rd_rst_n = 1;
        #20000;
        $display("cdc: %0d words received, resetting the write side alone", received);
        @(posedge wr_clk) wr_rst_n = 0;
        #40 @(posedge wr_clk) wr_rst_n = 1;
        #20000;
        $display("cdc: %0d words received, resetting the read side alone", received);
        @(posedge rd_clk) rd_rst_n = 0;
        #6 @(posedge rd_clk) rd_rst_n = 1;
        #20000;
        $display("cdc: %0d words received, one-cycle reset of the write side", received);
        @(posedge wr_clk) wr_rst_n = 0;
        @(posedge wr_clk) wr_rst_n = 1;
        #20000;
        $display("cdc: %0d words received, one-cycle reset of the read side", received);
        @(posedge rd_clk) rd_rst_n = 0;
        @(posedge rd_clk) rd_rst_n = 1;
        #20000;
        $display("cdc: %0d words received, resetting the handshake sides with words in flight", received);
        handshake_resets;
        $display("cdc: %0d handshake resets, %0d of one cycle, %0d with a word in flight", HS_RESETS,
                 one_cycle_resets, resets_in_flight);
        $display("cdc: %0d requests taken after the source went down, %0d answers after the destination went down",
                 late_requests, late_answers);
        if (late_requests < 20 || late_answers < 20) begin
            $display("cdc: FAIL too few words taken after the other side went down");
            errors = errors + 1;
        end
        $display("cdc: %0d words received", received);
        $display("cdc: %0d handshake answers, %0d requests given up", hs_answers, hs_cancels);
        if (hs_answers < 200) begin
            $display("cdc: FAIL too few handshake answers");
            errors = errors + 1;
        end
        if (received < 4500) begin
            $display("cdc: FAIL too few words");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("cdc: PASS");
        else
            $display("cdc: FAIL %0d errors", errors);
        $finish;
    end

endmodule
