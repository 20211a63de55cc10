// Trace event crossing testbench, losses across a reset

`timescale 1ns / 1ps

module tb_cross;

    integer seed = 1;
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;

    reg src_clk = 1'b0;
    reg core_clk = 1'b0;
    reg src_rst_n = 1'b0;
    reg core_rst_n = 1'b0;

    always #4.0 src_clk = ~src_clk;
    always #10.0 core_clk = ~core_clk;

    reg         src_valid = 1'b0;
    reg  [2:0]  src_lost = 3'd0;
    reg  [3:0]  src_code = 4'd1;
    reg  [15:0] src_data = 16'd0;
    reg         core_ready = 1'b0;
    wire        core_valid;
    wire [3:0]  core_code;
    wire [15:0] core_data;

    dfl_trace_cross dut (
        .src_clk    (src_clk),
        .src_rst_n  (src_rst_n),
        .src_valid  (src_valid),
        .src_lost   (src_lost),
        .src_code   (src_code),
        .src_data   (src_data),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .core_ready (core_ready),
        .core_valid (core_valid),
        .core_code  (core_code),
        .core_data  (core_data)
    );

    function integer draw(input integer range);
        draw = $unsigned($random(seed)) % range;
    endfunction

    // Source: events and same-cycle losses at a random rate
    integer offered = 0;
    integer offered_down = 0;
    integer rate = 30;
    reg     sending = 1'b0;

    always @(posedge src_clk) begin
        if (src_valid && src_rst_n) begin
            offered = offered + 1 + src_lost;
            if (!dut.fifo_up)
                offered_down = offered_down + 1 + src_lost;
        end
        #1;
        src_valid = sending && src_rst_n && draw(100) < rate;
        src_lost = src_valid && draw(10) == 0 ? 1 + draw(4) : 0;
        src_data = draw(65536);
        src_code = 1 + draw(15);
    end

    // Core side: take an entry in every cycle, add up events and counts
    integer delivered = 0;
    integer counted = 0;

    always @(posedge core_clk) begin
        if (core_valid && core_ready && core_rst_n) begin
            if (core_code == 4'd0)
                counted = counted + core_data[7:0];
            else
                delivered = delivered + 1;
        end
        #1 core_ready = core_rst_n && draw(8) != 0;
    end

    task settle;
        begin
            sending = 1'b0;
            repeat (200) @(posedge src_clk);
        end
    endtask

    integer before_offered;
    integer before_taken;
    integer in_flight;
    integer uncounted;
    integer n;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("tb: crossing seed %0d", seed);
        repeat (5) @(posedge core_clk);
        #1 core_rst_n = 1'b1;
        repeat (3) @(posedge src_clk);
        #1 src_rst_n = 1'b1;
        repeat (20) @(posedge core_clk);

        // Every event is delivered or counted while the crossing stays up
        errors = 0;
        for (n = 0; n < 4; n = n + 1) begin
            rate = n == 3 ? 100 : 20 + 25 * n;
            sending = 1'b1;
            repeat (3000) @(posedge src_clk);
            settle;
        end
        $display("tb: %0d events offered, %0d delivered, %0d counted as lost", offered, delivered, counted);
        if (delivered + counted != offered || counted == 0) begin
            errors = errors + 1;
            $display("tb: FAIL %0d offered, %0d delivered and %0d counted", offered, delivered, counted);
        end
        if (errors == 0) begin
            passed = passed + 1;
            $display("check crossing counts every loss while up: pass");
        end else begin
            failed = failed + 1;
            $display("check crossing counts every loss while up: FAIL, %0d error(s)", errors);
        end

        // A reset of the source alone in mid-traffic loses at most what the
        // crossing held and what was offered while it was down
        errors = 0;
        for (n = 0; n < 6; n = n + 1) begin
            rate = 100;
            sending = 1'b1;
            repeat (200 + draw(400)) @(posedge src_clk);
            before_offered = offered;
            before_taken = delivered + counted;
            in_flight = before_offered - before_taken;
            offered_down = 0;
            #1 src_rst_n = 1'b0;
            repeat (5 + draw(20)) @(posedge src_clk);
            #1 src_rst_n = 1'b1;
            repeat (300) @(posedge src_clk);
            settle;
            uncounted = offered - delivered - counted;
            $display("tb: source reset with %0d events in flight, %0d offered while down, %0d uncounted",
                     in_flight, offered_down, uncounted);
            if (uncounted > in_flight + offered_down || uncounted < 0) begin
                errors = errors + 1;
                $display("tb: FAIL %0d events uncounted, more than the %0d in flight and %0d offered while down",
                         uncounted, in_flight, offered_down);
            end
            offered = delivered + counted;

            // Nothing is lost once the crossing is up again
            sending = 1'b1;
            repeat (1000) @(posedge src_clk);
            settle;
            if (delivered + counted != offered) begin
                errors = errors + 1;
                $display("tb: FAIL %0d events lost uncounted after the reset", offered - delivered - counted);
            end
        end
        if (errors == 0) begin
            passed = passed + 1;
            $display("check crossing losses across a source reset: pass");
        end else begin
            failed = failed + 1;
            $display("check crossing losses across a source reset: FAIL, %0d error(s)", errors);
        end

        $display("trace-tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("tb: FAIL time-out");
        $display("trace-tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
