// SDRAM model tRAS checks

`timescale 1ns / 1ps

module tb_model_ras;

    reg clk = 1'b0;

    always #4 clk = ~clk;

    reg         cs_n = 1'b1;
    reg         ras_n = 1'b1;
    reg         cas_n = 1'b1;
    reg         we_n = 1'b1;
    reg  [1:0]  ba = 2'd0;
    reg  [12:0] a = 13'd0;
    wire [63:0] dq;

    // Refresh interval beyond the run, so that no starved refresh is reported
    sdram_model #(
        .T_POWER   (1000.0),
        .T_REFI    (1.0e9),
        .HASH_BITS (8)
    ) model (
        .clk         (clk),
        .launches    (32'd0),
        .capture_clk (clk),
        .cke         (1'b1),
        .cs_n        (cs_n),
        .ras_n       (ras_n),
        .cas_n       (cas_n),
        .we_n        (we_n),
        .ba          (ba),
        .a           (a),
        .dqm         (8'hFF),
        .dq          (dq)
    );

    integer failures = 0;
    integer errors_before = 0;

    // Drive one command for one cycle, away from the rising edge
    task command;
        input [3:0]  code;
        input [1:0]  bank;
        input [12:0] address;
        begin
            @(negedge clk);
            {cs_n, ras_n, cas_n, we_n} = code;
            ba = bank;
            a = address;
            @(negedge clk);
            {cs_n, ras_n, cas_n, we_n} = model.CMD_NOP;
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clk);
        end
    endtask

    task expect_errors;
        input integer count;
        input [8*48-1:0] label;
        begin
            if (model.errors - errors_before != count) begin
                $display("tb_model_ras: FAIL %0s: %0d model errors, expected %0d", label,
                         model.errors - errors_before, count);
                failures = failures + 1;
            end else
                $display("tb_model_ras: %0s: %0d model errors as expected", label, count);
            errors_before = model.errors;
        end
    endtask

    initial begin
        // Power-up sequence
        idle(200);
        command(model.CMD_PRECHARGE, 2'd0, 13'h400);
        idle(4);
        command(model.CMD_REFRESH, 2'd0, 13'h000);
        idle(10);
        command(model.CMD_REFRESH, 2'd0, 13'h000);
        idle(10);
        command(model.CMD_MODE, 2'd0, 13'h033);
        idle(4);
        expect_errors(0, "power-up");

        // Closed too early: 3 cycles against 42 ns
        command(model.CMD_ACTIVE, 2'd0, 13'h0011);
        idle(2);
        command(model.CMD_PRECHARGE, 2'd0, 13'h000);
        idle(4);
        expect_errors(1, "PRECHARGE 24 ns after ACTIVE");

        // Closed in time after 60 us
        command(model.CMD_ACTIVE, 2'd1, 13'h0022);
        idle(7500);
        command(model.CMD_PRECHARGE, 2'd1, 13'h000);
        idle(4);
        expect_errors(0, "PRECHARGE 60 us after ACTIVE");

        // Left open through a power-up wait while the contents count as lost
        model.contents_declared_lost = 1'b1;
        command(model.CMD_ACTIVE, 2'd2, 13'h0033);
        idle(12400);
        expect_errors(0, "row open for 99 us");
        idle(500);
        expect_errors(1, "row open for 103 us");
        idle(5000);
        command(model.CMD_PRECHARGE, 2'd0, 13'h400);
        idle(4);
        expect_errors(0, "PRECHARGE ALL after 143 us, reported before");

        // Row record for the top-level tests
        $display("tb_model_ras: %0d rows closed, longest open %0.3f us", model.rows_closed,
                 model.longest_row / 1000.0);
        if (model.rows_closed != 3 || model.longest_row < 140000.0 || model.longest_row > 146000.0) begin
            $display("tb_model_ras: FAIL row record");
            failures = failures + 1;
        end

        if (failures == 0)
            $display("tb_model_ras: PASS");
        else
            $display("tb_model_ras: FAIL with %0d failures", failures);
        $finish;
    end

endmodule
