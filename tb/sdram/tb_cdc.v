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
    // a row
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

    dfl_cdc_handshake #(.REQ_WIDTH(16), .RSP_WIDTH(16)) handshake (
        .src_clk (wr_clk), .src_rst_n (wr_rst_n), .src_up (hs_src_up),
        .src_req_valid (hs_src_valid), .src_req_ready (hs_src_ready), .src_req_data (hs_src_data),
        .src_cancel (hs_cancel), .src_busy (hs_src_busy),
        .src_rsp_valid (hs_rsp_valid), .src_rsp_data (hs_rsp_data),
        .dst_clk (rd_clk), .dst_rst_n (rd_rst_n), .dst_up (hs_dst_up),
        .dst_req_valid (hs_dst_valid), .dst_req_ready (hs_dst_ready), .dst_req_data (hs_dst_data),
        .dst_rsp_valid (hs_dst_rsp), .dst_rsp_data (hs_dst_answer)
    );

    // Issue requests, cancel some after a short wait, and check each answer
    always @(posedge wr_clk) begin
        hs_cancel <= 1'b0;
        if (hs_src_valid && hs_src_ready) begin
            hs_src_valid <= 1'b0;
            hs_outstanding <= hs_src_data;
            hs_wait = 0;
            hs_gave_up = 1'b0;
        end else if (!hs_src_valid && hs_src_ready && hs_src_up && ($random(seed) & 3) == 0) begin
            hs_src_valid <= 1'b1;
            hs_src_data <= $random(seed);
        end
        if (hs_src_busy) begin
            hs_wait = hs_wait + 1;
            if (hs_wait == 12 && !hs_gave_up && ($random(seed) & 3) == 0) begin
                hs_cancel <= 1'b1;
                hs_gave_up = 1'b1;
                hs_cancels = hs_cancels + 1;
            end
        end
        if (hs_rsp_valid) begin
            hs_answers = hs_answers + 1;
            if (hs_gave_up) begin
                $display("cdc: FAIL handshake answer %h for request %h, which was given up", hs_rsp_data,
                         hs_outstanding);
                errors = errors + 1;
            end
            if (hs_rsp_data !== hs_outstanding + 16'd1) begin
                $display("cdc: FAIL handshake answer %h for request %h", hs_rsp_data, hs_outstanding);
                errors = errors + 1;
            end
        end
        if (!hs_src_up)
            hs_src_valid <= 1'b0;
    end

    // Answer after a random delay of up to 15 cycles
    always @(posedge rd_clk) begin
        hs_dst_rsp <= 1'b0;
        hs_dst_ready <= 1'b0;
        if (hs_dst_valid && !hs_holding && !hs_dst_ready) begin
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
