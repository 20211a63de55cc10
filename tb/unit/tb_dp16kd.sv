// DP16KD model check
`timescale 1ns / 1ps

module tb_dp16kd;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;

    task check(input string what, input [35:0] got, input [35:0] want);
        begin
            if (got === want) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("dp16kd: FAIL %s: got %h, expected %h", what, got, want);
            end
        end
    endtask

    // True dual port, 18 bits, output register, chip select 0b101 on port A
    reg [13:0] dual_address_a = 0, dual_address_b = 0;
    reg [17:0] dual_data_a = 0, dual_data_b = 0;
    reg dual_write_a = 0, dual_write_b = 0, dual_enable_b = 1, dual_reset_b = 0;
    reg [2:0] dual_select_a = 3'b101;
    wire [17:0] dual_out_a, dual_out_b;

    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
             .CSDECODE_A("0b101"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("WRITETHROUGH"),
             .INITVAL_01(320'h00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_2bcde))
    dual (
        .DIA17(dual_data_a[17]), .DIA16(dual_data_a[16]), .DIA15(dual_data_a[15]), .DIA14(dual_data_a[14]),
        .DIA13(dual_data_a[13]), .DIA12(dual_data_a[12]), .DIA11(dual_data_a[11]), .DIA10(dual_data_a[10]),
        .DIA9(dual_data_a[9]), .DIA8(dual_data_a[8]), .DIA7(dual_data_a[7]), .DIA6(dual_data_a[6]),
        .DIA5(dual_data_a[5]), .DIA4(dual_data_a[4]), .DIA3(dual_data_a[3]), .DIA2(dual_data_a[2]),
        .DIA1(dual_data_a[1]), .DIA0(dual_data_a[0]),
        .ADA13(dual_address_a[13]), .ADA12(dual_address_a[12]), .ADA11(dual_address_a[11]),
        .ADA10(dual_address_a[10]), .ADA9(dual_address_a[9]), .ADA8(dual_address_a[8]),
        .ADA7(dual_address_a[7]), .ADA6(dual_address_a[6]), .ADA5(dual_address_a[5]),
        .ADA4(dual_address_a[4]), .ADA3(dual_address_a[3]), .ADA2(dual_address_a[2]),
        .ADA1(dual_address_a[1]), .ADA0(dual_address_a[0]),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(dual_write_a), .RSTA(1'b0),
        .CSA2(dual_select_a[2]), .CSA1(dual_select_a[1]), .CSA0(dual_select_a[0]),
        .DOA17(dual_out_a[17]), .DOA16(dual_out_a[16]), .DOA15(dual_out_a[15]), .DOA14(dual_out_a[14]),
        .DOA13(dual_out_a[13]), .DOA12(dual_out_a[12]), .DOA11(dual_out_a[11]), .DOA10(dual_out_a[10]),
        .DOA9(dual_out_a[9]), .DOA8(dual_out_a[8]), .DOA7(dual_out_a[7]), .DOA6(dual_out_a[6]),
        .DOA5(dual_out_a[5]), .DOA4(dual_out_a[4]), .DOA3(dual_out_a[3]), .DOA2(dual_out_a[2]),
        .DOA1(dual_out_a[1]), .DOA0(dual_out_a[0]),
        .DIB17(dual_data_b[17]), .DIB16(dual_data_b[16]), .DIB15(dual_data_b[15]), .DIB14(dual_data_b[14]),
        .DIB13(dual_data_b[13]), .DIB12(dual_data_b[12]), .DIB11(dual_data_b[11]), .DIB10(dual_data_b[10]),
        .DIB9(dual_data_b[9]), .DIB8(dual_data_b[8]), .DIB7(dual_data_b[7]), .DIB6(dual_data_b[6]),
        .DIB5(dual_data_b[5]), .DIB4(dual_data_b[4]), .DIB3(dual_data_b[3]), .DIB2(dual_data_b[2]),
        .DIB1(dual_data_b[1]), .DIB0(dual_data_b[0]),
        .ADB13(dual_address_b[13]), .ADB12(dual_address_b[12]), .ADB11(dual_address_b[11]),
        .ADB10(dual_address_b[10]), .ADB9(dual_address_b[9]), .ADB8(dual_address_b[8]),
        .ADB7(dual_address_b[7]), .ADB6(dual_address_b[6]), .ADB5(dual_address_b[5]),
        .ADB4(dual_address_b[4]), .ADB3(dual_address_b[3]), .ADB2(dual_address_b[2]),
        .ADB1(dual_address_b[1]), .ADB0(dual_address_b[0]),
        .CEB(dual_enable_b), .OCEB(1'b1), .CLKB(clk), .WEB(dual_write_b), .RSTB(dual_reset_b),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(dual_out_b[17]), .DOB16(dual_out_b[16]), .DOB15(dual_out_b[15]), .DOB14(dual_out_b[14]),
        .DOB13(dual_out_b[13]), .DOB12(dual_out_b[12]), .DOB11(dual_out_b[11]), .DOB10(dual_out_b[10]),
        .DOB9(dual_out_b[9]), .DOB8(dual_out_b[8]), .DOB7(dual_out_b[7]), .DOB6(dual_out_b[6]),
        .DOB5(dual_out_b[5]), .DOB4(dual_out_b[4]), .DOB3(dual_out_b[3]), .DOB2(dual_out_b[2]),
        .DOB1(dual_out_b[1]), .DOB0(dual_out_b[0])
    );

    // Pseudo dual port, 36-bit write and read
    reg [13:0] wide_address_a = 0, wide_address_b = 0;
    reg [35:0] wide_data = 0;
    reg wide_enable_a = 0, wide_write_a = 1;
    wire [17:0] wide_out_a, wide_out_b;

    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG")) wide (
        .DIA17(wide_data[17]), .DIA16(wide_data[16]), .DIA15(wide_data[15]), .DIA14(wide_data[14]),
        .DIA13(wide_data[13]), .DIA12(wide_data[12]), .DIA11(wide_data[11]), .DIA10(wide_data[10]),
        .DIA9(wide_data[9]), .DIA8(wide_data[8]), .DIA7(wide_data[7]), .DIA6(wide_data[6]),
        .DIA5(wide_data[5]), .DIA4(wide_data[4]), .DIA3(wide_data[3]), .DIA2(wide_data[2]),
        .DIA1(wide_data[1]), .DIA0(wide_data[0]),
        .ADA13(wide_address_a[13]), .ADA12(wide_address_a[12]), .ADA11(wide_address_a[11]),
        .ADA10(wide_address_a[10]), .ADA9(wide_address_a[9]), .ADA8(wide_address_a[8]),
        .ADA7(wide_address_a[7]), .ADA6(wide_address_a[6]), .ADA5(wide_address_a[5]),
        .ADA4(wide_address_a[4]), .ADA3(wide_address_a[3]), .ADA2(wide_address_a[2]),
        .ADA1(wide_address_a[1]), .ADA0(wide_address_a[0]),
        .CEA(wide_enable_a), .OCEA(1'b1), .CLKA(clk), .WEA(wide_write_a), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(wide_out_a[17]), .DOA16(wide_out_a[16]), .DOA15(wide_out_a[15]), .DOA14(wide_out_a[14]),
        .DOA13(wide_out_a[13]), .DOA12(wide_out_a[12]), .DOA11(wide_out_a[11]), .DOA10(wide_out_a[10]),
        .DOA9(wide_out_a[9]), .DOA8(wide_out_a[8]), .DOA7(wide_out_a[7]), .DOA6(wide_out_a[6]),
        .DOA5(wide_out_a[5]), .DOA4(wide_out_a[4]), .DOA3(wide_out_a[3]), .DOA2(wide_out_a[2]),
        .DOA1(wide_out_a[1]), .DOA0(wide_out_a[0]),
        .DIB17(wide_data[35]), .DIB16(wide_data[34]), .DIB15(wide_data[33]), .DIB14(wide_data[32]),
        .DIB13(wide_data[31]), .DIB12(wide_data[30]), .DIB11(wide_data[29]), .DIB10(wide_data[28]),
        .DIB9(wide_data[27]), .DIB8(wide_data[26]), .DIB7(wide_data[25]), .DIB6(wide_data[24]),
        .DIB5(wide_data[23]), .DIB4(wide_data[22]), .DIB3(wide_data[21]), .DIB2(wide_data[20]),
        .DIB1(wide_data[19]), .DIB0(wide_data[18]),
        .ADB13(wide_address_b[13]), .ADB12(wide_address_b[12]), .ADB11(wide_address_b[11]),
        .ADB10(wide_address_b[10]), .ADB9(wide_address_b[9]), .ADB8(wide_address_b[8]),
        .ADB7(wide_address_b[7]), .ADB6(wide_address_b[6]), .ADB5(wide_address_b[5]),
        .ADB4(wide_address_b[4]), .ADB3(wide_address_b[3]), .ADB2(wide_address_b[2]),
        .ADB1(wide_address_b[1]), .ADB0(wide_address_b[0]),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(wide_out_b[17]), .DOB16(wide_out_b[16]), .DOB15(wide_out_b[15]), .DOB14(wide_out_b[14]),
        .DOB13(wide_out_b[13]), .DOB12(wide_out_b[12]), .DOB11(wide_out_b[11]), .DOB10(wide_out_b[10]),
        .DOB9(wide_out_b[9]), .DOB8(wide_out_b[8]), .DOB7(wide_out_b[7]), .DOB6(wide_out_b[6]),
        .DOB5(wide_out_b[5]), .DOB4(wide_out_b[4]), .DOB3(wide_out_b[3]), .DOB2(wide_out_b[2]),
        .DOB1(wide_out_b[1]), .DOB0(wide_out_b[0])
    );

    function [13:0] unit18(input integer word, input [1:0] lanes);
        unit18 = {word[9:0], 2'b00, lanes};
    endfunction

    function [13:0] unit36(input integer word, input [3:0] lanes);
        unit36 = {word[8:0], 1'b0, lanes};
    endfunction

    task tick;
        @(negedge clk);
    endtask

    initial begin
        tick();

        // Read latency and initial contents
        $display("dp16kd: true dual port");
        dual_address_b = unit18(16, 2'b00);
        tick();
        tick();
        check("INITVAL word 16 after two edges", dual_out_b, 18'h2bcde);

        // Byte enables and read-before-output of NORMAL mode
        dual_address_a = unit18(5, 2'b11);
        dual_data_a = 18'h3ffff;
        dual_write_a = 1;
        tick();
        dual_address_a = unit18(5, 2'b01);
        dual_data_a = 18'h00000;
        tick();
        dual_write_a = 0;
        dual_address_b = unit18(5, 2'b00);
        tick();
        tick();
        check("byte enable 01 keeps the high byte", dual_out_b, 18'h3fe00);

        // Chip select mismatch blocks the write
        dual_select_a = 3'b000;
        dual_write_a = 1;
        dual_address_a = unit18(6, 2'b11);
        dual_data_a = 18'h12345;
        tick();
        dual_write_a = 0;
        dual_select_a = 3'b101;
        dual_address_b = unit18(6, 2'b00);
        tick();
        tick();
        check("write with chip select 000 against 0b101 is ignored", dual_out_b, 18'h00000);

        // Write-through on port B
        dual_write_b = 1;
        dual_address_b = unit18(7, 2'b11);
        dual_data_b = 18'h15555;
        tick();
        dual_write_b = 0;
        tick();
        check("WRITETHROUGH shows the written word", dual_out_b, 18'h15555);

        // Output reset
        dual_reset_b = 1;
        tick();
        dual_reset_b = 0;
        check("RSTB clears the output", dual_out_b, 18'h00000);

        // Read meeting a write of the other port
        dual_address_a = unit18(8, 2'b11);
        dual_data_a = 18'h0aaaa;
        dual_write_a = 1;
        dual_address_b = unit18(8, 2'b00);
        tick();
        dual_write_a = 0;
        dual_address_b = unit18(9, 2'b00);
        tick();
        check("read during a write of the other port is X", dual_out_b, 18'hxxxxx);
        tick();
        dual_address_b = unit18(8, 2'b00);
        tick();
        tick();
        check("the colliding write still lands", dual_out_b, 18'h0aaaa);

        // Pseudo dual port
        $display("dp16kd: pseudo dual port");
        wide_enable_a = 1;
        wide_address_a = unit36(3, 4'b1111);
        wide_data = 36'h9_8765_4321;
        tick();
        wide_address_a = unit36(4, 4'b0101);
        wide_data = 36'hf_ffff_ffff;
        tick();
        wide_write_a = 0;
        wide_address_a = unit36(5, 4'b1111);
        tick();
        wide_enable_a = 0;
        wide_write_a = 1;
        wide_address_b = unit36(3, 4'b0000);
        tick();
        wide_address_b = unit36(4, 4'b0000);
        tick();
        check("36-bit word, DOB high and DOA low", {wide_out_b, wide_out_a}, 36'h9_8765_4321);
        wide_address_b = unit36(5, 4'b0000);
        tick();
        check("byte enables 0101", {wide_out_b, wide_out_a}, 36'h0_07fc_01ff);
        tick();
        check("write with WEA low is X", {wide_out_b, wide_out_a}, 36'hx_xxxx_xxxx);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "dp16kd: model check failed");
        $finish;
    end
endmodule
