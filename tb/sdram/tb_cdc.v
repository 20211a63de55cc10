// Crossing library testbench

`timescale 1ns / 1ps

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

    dfl_cdc_fifo #(.WIDTH(16), .DEPTH(16)) dut (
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
    always @(posedge rd_clk) begin
        rd_ready <= $random(seed) & 1;
        if (rd_valid && rd_ready) begin
            if (rd_data !== expect_data) begin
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

    initial begin
        $display("cdc: FIFO order with random stalls");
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
