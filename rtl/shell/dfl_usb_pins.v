// USB FIFO bridge I/O cells

`default_nettype none

module dfl_usb_pins #(
    parameter DATA_DELAY = 80
) (
    input  wire        clk,
    input  wire        park,

    inout  wire [31:0] usb_data,
    inout  wire [3:0]  usb_be,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output wire        usb_wr_n,
    output wire        usb_rd_n,
    output wire        usb_oe_n,

    input  wire [35:0] out_word,
    input  wire        out_drive,
    input  wire        wr_n,
    input  wire        rd_n,
    input  wire        oe_n,
    output wire [35:0] in_word,
    output wire        txe_n,
    output wire        rxf_n
);

    wire [35:0] pad_out;
    wire [35:0] pad_release;
    wire [35:0] pad_in;
    wire [35:0] pad_delayed;

    // Data and byte enables: output, release and input flip-flops share
    // park as their synchronous reset because an I/O cell has one LSR.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : g_data
            OFS1P3IX data_out (
                .D(out_word[bit_index]), .SP(1'b1), .SCLK(clk), .CD(park), .Q(pad_out[bit_index])
            );
            OFS1P3JX data_release (
                .D(!out_drive), .SP(1'b1), .SCLK(clk), .PD(park), .Q(pad_release[bit_index])
            );
            if (bit_index < 32) begin : g_word
                BB data_pad (
                    .I(pad_out[bit_index]), .T(pad_release[bit_index]),
                    .O(pad_in[bit_index]), .B(usb_data[bit_index])
                );
            end else begin : g_enable
                BB enable_pad (
                    .I(pad_out[bit_index]), .T(pad_release[bit_index]),
                    .O(pad_in[bit_index]), .B(usb_be[bit_index - 32])
                );
            end
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY)) data_delay (
                .A(pad_in[bit_index]), .Z(pad_delayed[bit_index])
            );
            IFS1P3IX data_in (
                .D(pad_delayed[bit_index]), .SP(1'b1), .SCLK(clk), .CD(park), .Q(in_word[bit_index])
            );
        end
    endgenerate

    // Strobes go inactive while parked
    OFS1P3JX wr_out (.D(wr_n), .SP(1'b1), .SCLK(clk), .PD(park), .Q(usb_wr_n));
    OFS1P3JX rd_out (.D(rd_n), .SP(1'b1), .SCLK(clk), .PD(park), .Q(usb_rd_n));
    OFS1P3JX oe_out (.D(oe_n), .SP(1'b1), .SCLK(clk), .PD(park), .Q(usb_oe_n));

    // Flags read as not ready while parked, delayed like the data
    wire txe_delayed;
    wire rxf_delayed;

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY)) txe_delay (.A(usb_txe_n), .Z(txe_delayed));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY)) rxf_delay (.A(usb_rxf_n), .Z(rxf_delayed));

    IFS1P3JX txe_in (.D(txe_delayed), .SP(1'b1), .SCLK(clk), .PD(park), .Q(txe_n));
    IFS1P3JX rxf_in (.D(rxf_delayed), .SP(1'b1), .SCLK(clk), .PD(park), .Q(rxf_n));

endmodule

`default_nettype wire
