// RGMII I/O cells

`default_nettype none

module dfl_rgmii_pins (
    input  wire       clk_rx,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output wire [4:0] rx_rise,
    output wire [4:0] rx_fall,

    input  wire       clk_mem125,
    input  wire [3:0] txd_rise,
    input  wire [3:0] txd_fall,
    input  wire       tx_ctl,
    input  wire       clk_txc,
    input  wire       txc_rise,
    input  wire       txc_fall,
    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl
);

    wire [4:0] pin = {rgmii_rx_ctl, rgmii_rxd};

    // Capture both receive edges
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : capture
`ifdef FPGA
            // The pins arrive through the DELAYF cells of dfl_rgmii_delay
            IDDRX1F u_iddr (.D(pin[bit_index]), .SCLK(clk_rx), .RST(1'b0), .Q0(rx_rise[bit_index]), .Q1(rx_fall[bit_index]));
`else
            reg rise_edge;
            reg fall_edge;
            reg rise_q;
            reg fall_q;

            always @(posedge clk_rx) rise_edge <= pin[bit_index];
            always @(negedge clk_rx) fall_edge <= pin[bit_index];
            always @(posedge clk_rx) begin
                rise_q <= rise_edge;
                fall_q <= fall_edge;
            end

            assign rx_rise[bit_index] = rise_q;
            assign rx_fall[bit_index] = fall_q;
`endif
        end
    endgenerate

    // Drive the transmit pins and the forwarded clock
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : data_pins
            dfl_rgmii_oddr u_txd (.clk(clk_mem125), .d_rise(txd_rise[bit_index]), .d_fall(txd_fall[bit_index]),
                                  .q(rgmii_txd[bit_index]));
        end
    endgenerate

    dfl_rgmii_oddr u_tx_ctl (.clk(clk_mem125), .d_rise(tx_ctl), .d_fall(tx_ctl), .q(rgmii_tx_ctl));
    dfl_rgmii_oddr u_txc (.clk(clk_txc), .d_rise(txc_rise), .d_fall(txc_fall), .q(rgmii_txc));

endmodule

`default_nettype wire
