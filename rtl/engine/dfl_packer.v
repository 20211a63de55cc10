// Deflate bit packer
module dfl_packer (
    input  wire        clk_half,
    input  wire        phase,
    input  wire        rst_n,

    input  wire        pair_valid,
    input  wire [61:0] pair_bits,
    input  wire [5:0]  pair_count,
    input  wire        pair_last,

    output reg         word_valid,
    output reg  [63:0] word_data,
    output reg         word_last,
    output reg  [2:0]  word_bytes_m1
);

    reg  [62:0]  acc;
    reg  [5:0]   fill;
    reg          flush_pending;

    wire [6:0]   total    = {1'b0, fill} + {1'b0, pair_count};
    wire [5:0]   flush_bits_m1 = fill - 6'd1;
    wire [5:0]   last_bits_m1  = total[5:0] - 6'd1;
    wire [124:0] combined = {62'd0, acc} | ({63'd0, pair_bits} << fill);

    always @(posedge clk_half) begin
        if (!rst_n) begin
            acc           <= 63'd0;
            fill          <= 6'd0;
            flush_pending <= 1'b0;
            word_valid    <= 1'b0;
            word_data     <= 64'd0;
            word_last     <= 1'b0;
            word_bytes_m1 <= 3'd0;
        end else if (phase) begin
            word_valid <= 1'b0;

            if (flush_pending) begin
                // Send the partial word that the last pair left behind
                word_valid    <= 1'b1;
                word_data     <= {1'b0, acc};
                word_last     <= 1'b1;
                word_bytes_m1 <= flush_bits_m1[5:3];
                acc           <= 63'd0;
                fill          <= 6'd0;
                flush_pending <= 1'b0;
            end else if (pair_valid) begin
                if (total[6]) begin
                    // Emit a full word and keep the rest
                    word_valid    <= 1'b1;
                    word_data     <= combined[63:0];
                    word_bytes_m1 <= 3'd7;
                    acc           <= {2'd0, combined[124:64]};
                    fill          <= total[5:0];
                    word_last     <= pair_last && total[5:0] == 6'd0;
                    flush_pending <= pair_last && total[5:0] != 6'd0;
                end else if (pair_last) begin
                    // Close a block that ends inside this word
                    word_valid    <= 1'b1;
                    word_data     <= combined[63:0];
                    word_last     <= 1'b1;
                    word_bytes_m1 <= last_bits_m1[5:3];
                    acc           <= 63'd0;
                    fill          <= 6'd0;
                end else begin
                    acc  <= combined[62:0];
                    fill <= total[5:0];
                end
            end
        end
    end

endmodule
