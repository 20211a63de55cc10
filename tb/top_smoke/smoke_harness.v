// Top-level smoke harness

`timescale 1ns / 1ps
`default_nettype none

module smoke_harness;

    reg         clk_ref;
    reg         reset_n;
    reg         rgmii_rxc;
    reg         usb_clk;
    reg         usb_txe_n;
    reg         usb_rxf_n;
    reg  [31:0] chip_data_drive;
    reg         chip_data_oe;
    reg  [3:0]  chip_be_drive;
    reg         chip_be_oe;

    wire [31:0] usb_data = chip_data_oe ? chip_data_drive : 32'bz;
    wire [3:0]  usb_be = chip_be_oe ? chip_be_drive : 4'bz;
    wire        usb_wr_n;
    wire        usb_rd_n;
    wire        usb_oe_n;
    wire        usb_reset_n;
    wire        usb_wakeup_n;
    wire [5:0]  led;
    wire        rgmii_txc;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;
    wire        phy_mdc;
    wire        phy_mdio;
    wire        phy_reset_n;
    wire [1:0]  sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [7:0]  sdram_dqm;
    wire [63:0] sdram_dq;

    // Shorten the clock-stability wait from 1 ms to 20 us
    dfl_top #(.STABLE_CYCLES(500)) dut (
        .clk_ref      (clk_ref),
        .reset_n      (reset_n),
        .led          (led),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (4'd0),
        .rgmii_rx_ctl (1'b0),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .phy_int_n    (1'b1),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq     (sdram_dq),
        .usb_clk      (usb_clk),
        .usb_data     (usb_data),
        .usb_be       (usb_be),
        .usb_txe_n    (usb_txe_n),
        .usb_rxf_n    (usb_rxf_n),
        .usb_wr_n     (usb_wr_n),
        .usb_rd_n     (usb_rd_n),
        .usb_oe_n     (usb_oe_n),
        .usb_reset_n  (usb_reset_n),
        .usb_wakeup_n (usb_wakeup_n),
        .usb_gpio     (2'b01)
    );

endmodule

`default_nettype wire
