// DP16KD block RAM simulation model
/* verilator lint_off MULTIDRIVEN */
module DP16KD (
    input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input CEA, OCEA, CLKA, WEA, RSTA,
    input CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input CEB, OCEB, CLKB, WEB, RSTB,
    input CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter WID = 0;
    parameter INIT_DATA = "STATIC";
    parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    // Port buses, A at index 0 and B at index 1
    wire [17:0] data_in [0:1];
    wire [13:0] address [0:1];
    wire [1:0] clock = {CLKBMUX == "INV" ? ~CLKB : CLKB, CLKAMUX == "INV" ? ~CLKA : CLKA};
    wire [1:0] clock_enable = {CEB, CEA};
    wire [1:0] output_enable = {OCEB, OCEA};
    wire [1:0] write_enable = {WEB, WEA};
    wire [1:0] reset = {RSTB, RSTA};
    wire [1:0] select = {{CSB2, CSB1, CSB0} == chip_select(CSDECODE_B), {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A)};
    wire [17:0] data_out [0:1];

    assign data_in[0] = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign data_in[1] = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out[0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out[1];

    reg [17:0] memory [0:1023];

    function [2:0] chip_select(input [8*5-1:0] code);
        chip_select = {code[23:16] == "1", code[15:8] == "1", code[7:0] == "1"};
    endfunction

    // Word, byte lanes and data of an access in 9- or 18-bit mode
    function [9:0] word_of(input [13:0] address);
        word_of = address[13:4];
    endfunction

    function [1:0] lanes_of(input integer width, input [13:0] address);
        if (width == 18)
            lanes_of = address[1:0];
        else
            lanes_of = address[3] ? 2'b10 : 2'b01;
    endfunction

    function [17:0] merge(input integer width, input [17:0] old, input [17:0] data, input [1:0] lanes);
        reg [17:0] placed;
        begin
            placed = width == 18 ? data : {data[8:0], data[8:0]};
            merge = {lanes[1] ? placed[17:9] : old[17:9], lanes[0] ? placed[8:0] : old[8:0]};
        end
    endfunction

    function [17:0] view(input integer width, input [17:0] word, input [13:0] address);
        if (width == 18)
            view = word;
        else
            view = address[3] ? {9'd0, word[17:9]} : {9'd0, word[8:0]};
    endfunction

    // Initial contents
    integer index;
    reg [319:0] slice;

    initial begin
        if (DATA_WIDTH_A == 36 ? DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36
                               : (DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18) || (DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18))
            $fatal(1, "DP16KD model: widths %0d and %0d are not modelled (%m)", DATA_WIDTH_A, DATA_WIDTH_B);
        if (DATA_WIDTH_A == 36 && REGMODE_A != REGMODE_B)
            $fatal(1, "DP16KD model: a 36-bit RAM needs one REGMODE on both ports (%m)");
        if (RESETMODE != "SYNC")
            $fatal(1, "DP16KD model: only RESETMODE SYNC is modelled (%m)");
        for (index = 0; index < 1024; index = index + 1) begin
            case (index / 16)
                0: slice = INITVAL_00; 1: slice = INITVAL_01; 2: slice = INITVAL_02; 3: slice = INITVAL_03;
                4: slice = INITVAL_04; 5: slice = INITVAL_05; 6: slice = INITVAL_06; 7: slice = INITVAL_07;
                8: slice = INITVAL_08; 9: slice = INITVAL_09; 10: slice = INITVAL_0A; 11: slice = INITVAL_0B;
                12: slice = INITVAL_0C; 13: slice = INITVAL_0D; 14: slice = INITVAL_0E; 15: slice = INITVAL_0F;
                16: slice = INITVAL_10; 17: slice = INITVAL_11; 18: slice = INITVAL_12; 19: slice = INITVAL_13;
                20: slice = INITVAL_14; 21: slice = INITVAL_15; 22: slice = INITVAL_16; 23: slice = INITVAL_17;
                24: slice = INITVAL_18; 25: slice = INITVAL_19; 26: slice = INITVAL_1A; 27: slice = INITVAL_1B;
                28: slice = INITVAL_1C; 29: slice = INITVAL_1D; 30: slice = INITVAL_1E; 31: slice = INITVAL_1F;
                32: slice = INITVAL_20; 33: slice = INITVAL_21; 34: slice = INITVAL_22; 35: slice = INITVAL_23;
                36: slice = INITVAL_24; 37: slice = INITVAL_25; 38: slice = INITVAL_26; 39: slice = INITVAL_27;
                40: slice = INITVAL_28; 41: slice = INITVAL_29; 42: slice = INITVAL_2A; 43: slice = INITVAL_2B;
                44: slice = INITVAL_2C; 45: slice = INITVAL_2D; 46: slice = INITVAL_2E; 47: slice = INITVAL_2F;
                48: slice = INITVAL_30; 49: slice = INITVAL_31; 50: slice = INITVAL_32; 51: slice = INITVAL_33;
                52: slice = INITVAL_34; 53: slice = INITVAL_35; 54: slice = INITVAL_36; 55: slice = INITVAL_37;
                56: slice = INITVAL_38; 57: slice = INITVAL_39; 58: slice = INITVAL_3A; 59: slice = INITVAL_3B;
                60: slice = INITVAL_3C; 61: slice = INITVAL_3D; 62: slice = INITVAL_3E; 63: slice = INITVAL_3F;
            endcase
            memory[index] = slice[(index % 16) * 20 +: 18];
        end
    end

    genvar port;
    generate
        if (DATA_WIDTH_A == 36) begin : pseudo_dual
            // Port A writes 36 bits (DIB high, DIA low) with byte enables on ADA3 to ADA0, port B reads
            wire [9:0] write_unit = {address[0][13:5], 1'b0};
            wire [3:0] write_bytes = address[0][3:0];
            wire write = clock_enable[0] && select[0] && write_bytes != 4'd0;
            wire [9:0] read_unit = DATA_WIDTH_B == 36 ? {address[1][13:5], 1'b0} : address[1][13:4];
            reg [8:0] last_write_word;
            reg [8:0] last_read_word;
            reg last_write = 1'b0;
            reg last_read = 1'b0;
            reg [35:0] latch = 36'd0;
            reg [35:0] register = 36'd0;
            wire [35:0] shown = REGMODE_B == "OUTREG" ? register : latch;

            assign data_out[0] = DATA_WIDTH_B == 36 ? shown[17:0] : 18'd0;
            assign data_out[1] = DATA_WIDTH_B == 36 ? shown[35:18] : shown[17:0];

            // Write X while WEA is low, because Yosys ties WEA high in this mode and its effect is not documented
            always @(posedge clock[0]) begin
                if (write) begin
                    memory[write_unit] <= merge(18, memory[write_unit], write_enable[0] ? data_in[0] : 18'bx,
                                                write_bytes[1:0]);
                    memory[write_unit + 1] <= merge(18, memory[write_unit + 1], write_enable[0] ? data_in[1] : 18'bx,
                                                    write_bytes[3:2]);
                end
                last_write_word <= address[0][13:5];
                last_write <= write;
            end

            always @(posedge clock[1]) begin
                if (reset[1]) begin
                    latch <= 36'd0;
                    register <= 36'd0;
                end else begin
                    if (output_enable[1])
                        register <= last_read && last_write && last_read_word == last_write_word ? 36'bx : latch;
                    if (clock_enable[1] && select[1])
                        latch <= DATA_WIDTH_B == 36 ? {memory[read_unit + 1], memory[read_unit]}
                                                    : {18'd0, memory[read_unit]};
                end
                last_read_word <= read_unit[9:1];
                last_read <= clock_enable[1] && select[1];
            end
        end else begin : true_dual
            // Last access of each port, for the collision check
            reg [9:0] last_word [0:1];
            reg [1:0] last_read = 2'b00;
            reg [1:0] last_write = 2'b00;

            for (port = 0; port < 2; port = port + 1) begin : ports
                localparam integer WIDTH = port == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
                localparam OUTREG = port == 0 ? REGMODE_A == "OUTREG" : REGMODE_B == "OUTREG";
                localparam THROUGH = port == 0 ? WRITEMODE_A == "WRITETHROUGH" : WRITEMODE_B == "WRITETHROUGH";
                localparam BEFORE = port == 0 ? WRITEMODE_A == "READBEFOREWRITE" : WRITEMODE_B == "READBEFOREWRITE";

                wire [9:0] word = word_of(address[port]);
                wire [17:0] written = merge(WIDTH, memory[word], data_in[port], lanes_of(WIDTH, address[port]));
                wire collided = last_read[port] && last_write[1 - port] && last_word[0] == last_word[1];
                reg [17:0] latch = 18'd0;
                reg [17:0] register = 18'd0;

                assign data_out[port] = OUTREG ? register : latch;

                always @(posedge clock[port]) begin
                    if (reset[port]) begin
                        latch <= 18'd0;
                        register <= 18'd0;
                    end else begin
                        // A read that met a write of the other port to its word returns X
                        if (output_enable[port])
                            register <= collided ? 18'bx : latch;
                        if (clock_enable[port] && select[port]) begin
                            if (write_enable[port])
                                memory[word] <= written;
                            if (!write_enable[port] || BEFORE)
                                latch <= view(WIDTH, memory[word], address[port]);
                            else if (THROUGH)
                                latch <= view(WIDTH, written, address[port]);
                        end
                    end
                    last_word[port] <= word;
                    last_read[port] <= clock_enable[port] && select[port] && !write_enable[port];
                    last_write[port] <= clock_enable[port] && select[port] && write_enable[port];
                    if (port == 0 && last_write == 2'b11 && last_word[0] == last_word[1])
                        memory[last_word[0]] <= 18'bx;
                end
            end
        end
    endgenerate
endmodule
