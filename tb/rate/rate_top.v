// Line-rate run top level

`timescale 1ns / 1fs
`default_nettype none

module rate_top #(
    parameter LOSS_CYCLES = 250,
    parameter STABLE_CYCLES = 500,
    parameter real BOARD_DELAY_NS = 0.5
) (
    input  wire        clk_ref,
    input  wire        reset_n,
    input  wire        pll_unlock,

    // RGMII PHY
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,

    // USB FIFO bridge
    input  wire        usb_clk,
    input  wire [31:0] usb_data_drive,
    input  wire        usb_data_oe,
    output wire [31:0] usb_data_bus,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output wire        usb_wr_n,
    output wire        usb_rd_n,
    output wire        usb_oe_n,

    // SDRAM model pins and checks
    output wire        sdram_model_clk,
    output wire [3:0]  sdram_model_command,
    output wire [31:0] sdram_errors,
    output wire [31:0] sdram_commands,

    // Ring pointers in core, for the occupancy table only
    output wire        clk_core,
    output wire [19:0] in_commit,
    output wire [19:0] in_free,
    output wire [19:0] out_reserve,
    output wire [19:0] out_done,
    output wire [19:0] out_free
);

    /* verilator lint_off PINCONNECTEMPTY */
    harness #(
        .LOSS_CYCLES     (LOSS_CYCLES),
        .STABLE_CYCLES   (STABLE_CYCLES),
        .BOARD_DELAY_NS  (BOARD_DELAY_NS),
        .SDRAM_HASH_BITS (24)
    ) u_harness (
        .clk_ref        (clk_ref),
        .reset_n        (reset_n),
        .led            (),
        .rgmii_txc      (rgmii_txc),
        .rgmii_txd      (rgmii_txd),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_rxc      (rgmii_rxc),
        .rgmii_rxd      (rgmii_rxd),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .phy_mdc        (),
        .phy_mdio_drive (1'b0),
        .phy_mdio_out   (1'b0),
        .phy_mdio_in    (),
        .phy_reset_n    (),
        .phy_int_n      (1'b1),
        .usb_clk        (usb_clk),
        .usb_data_drive (usb_data_drive),
        .usb_data_oe    (usb_data_oe),
        .usb_be_drive   (4'hF),
        .usb_be_oe      (usb_data_oe),
        .usb_data_bus   (usb_data_bus),
        .usb_be_bus     (),
        .usb_txe_n      (usb_txe_n),
        .usb_rxf_n      (usb_rxf_n),
        .usb_wr_n       (usb_wr_n),
        .usb_rd_n       (usb_rd_n),
        .usb_oe_n       (usb_oe_n),
        .usb_reset_n    (),
        .usb_wakeup_n   (),
        .usb_gpio       (2'b00),
        .pll_unlock     (pll_unlock),
        .sdram_cke      (),
        .sdram_cs_n     (),
        .sdram_dqm      (),
        .sdram_errors   (sdram_errors),
        .sdram_commands (sdram_commands),
        .sdram_hold_requests (1'b0),
        .sdram_hold_refresh  (1'b0),
        .trace_hold_events   (1'b0),
        .ack_hold            (1'b0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Observe the model's own pins and the core ring pointers
    assign sdram_model_clk = u_harness.u_sdram.model.clk;
    assign sdram_model_command = {u_harness.u_sdram.model.cs_n, u_harness.u_sdram.model.ras_n,
                                  u_harness.u_sdram.model.cas_n, u_harness.u_sdram.model.we_n};
    assign clk_core = u_harness.u_top.clk_core;
    assign in_commit = u_harness.u_top.in_commit_core;
    assign in_free = u_harness.u_top.in_free_core;
    assign out_reserve = u_harness.u_top.u_engine.out_reserve;
    assign out_done = u_harness.u_top.out_done_core;
    assign out_free = u_harness.u_top.out_free_core;

endmodule

`default_nettype wire
