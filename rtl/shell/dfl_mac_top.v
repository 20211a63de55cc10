// RGMII MAC, framing and ring access

`default_nettype none

module dfl_mac_top #(
    parameter TIMEOUT_MS = 101
) (
    // Clocks and resets
    input  wire         clk_rx,
    input  wire         rx_rst_n,
    input  wire         clk_mem125,
    input  wire         tx_rst_n,
    input  wire         tx_park,
    input  wire         clk_txc,
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,
    input  wire         rx_clock_lost,
    input  wire         millisecond_toggle,
    input  wire         sdram_cold,
    input  wire         phy_int_n,

    // PHY pins
    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,
    output wire         rgmii_txc,
    output wire [3:0]   rgmii_txd,
    output wire         rgmii_tx_ctl,
    output wire         phy_mdc,
    output wire         phy_mdio_out,
    output wire         phy_mdio_enable,
    input  wire         phy_mdio_in,

    // Input ring write port, rx domain
    input  wire         in_wr_port_up,
    output wire         in_wr_req_valid,
    input  wire         in_wr_req_ready,
    output wire [20:0]  in_wr_req_addr,
    output wire         in_wr_wd_valid,
    input  wire         in_wr_wd_ready,
    output wire [63:0]  in_wr_wd_data,
    output wire [7:0]   in_wr_wd_mask,
    input  wire         in_wr_wr_ack,

    // Output ring read port, tx domain
    input  wire         out_rd_port_up,
    output wire         out_rd_req_valid,
    input  wire         out_rd_req_ready,
    output wire [20:0]  out_rd_req_addr,
    input  wire         out_rd_rd_valid,
    output wire         out_rd_rd_ready,
    input  wire [63:0]  out_rd_rd_data,

    // Ring pointers, core domain
    output wire [19:0]  in_commit_core,
    input  wire [19:0]  in_free_core,
    input  wire         record_abort_core,
    input  wire [19:0]  record_unit_core,
    input  wire [31:0]  record_block_core,
    input  wire [19:0]  out_done_core,
    output wire [19:0]  out_free_core,

    // Register-bus target, rx domain (0x5000)
    input  wire         rb_rx_req_valid,
    output wire         rb_rx_req_ready,
    input  wire         rb_rx_req_write,
    input  wire [15:0]  rb_rx_req_addr,
    input  wire [31:0]  rb_rx_req_wdata,
    output wire         rb_rx_rsp_valid,
    output wire [31:0]  rb_rx_rsp_rdata,
    output wire         rb_rx_rsp_error,

    // Register-bus target, tx domain (0x4000)
    input  wire         rb_tx_req_valid,
    output wire         rb_tx_req_ready,
    input  wire         rb_tx_req_write,
    input  wire [15:0]  rb_tx_req_addr,
    input  wire [31:0]  rb_tx_req_wdata,
    output wire         rb_tx_rsp_valid,
    output wire [31:0]  rb_tx_rsp_rdata,
    output wire         rb_tx_rsp_error,

    // Trace events, core domain
    output wire         ev_valid,
    output wire [3:0]   ev_code,
    output wire [15:0]  ev_data
);

    wire [4:0] rx_rise;
    wire [4:0] rx_fall;
    wire       txc_rise;
    wire       txc_fall;
    wire [3:0] txd_rise;
    wire [3:0] txd_fall;
    wire       tx_ctl;

    dfl_rgmii_pins u_pins (
        .clk_rx       (clk_rx),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rx_rise      (rx_rise),
        .rx_fall      (rx_fall),
        .clk_mem125   (clk_mem125),
        .txd_rise     (txd_rise),
        .txd_fall     (txd_fall),
        .tx_ctl       (tx_ctl),
        .clk_txc      (clk_txc),
        .txc_rise     (txc_rise),
        .txc_fall     (txc_fall),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );

    dfl_mac_core #(.TIMEOUT_MS(TIMEOUT_MS)) u_core (
        .clk_rx             (clk_rx),
        .rx_rst_n           (rx_rst_n),
        .clk_mem125         (clk_mem125),
        .tx_rst_n           (tx_rst_n),
        .tx_park            (tx_park),
        .clk_txc            (clk_txc),
        .clk_core           (clk_core),
        .core_rst_n         (core_rst_n),
        .ring_rst_n         (ring_rst_n),
        .rx_clock_lost      (rx_clock_lost),
        .millisecond_toggle (millisecond_toggle),
        .sdram_cold         (sdram_cold),
        .phy_int_n          (phy_int_n),
        .rx_rise            (rx_rise),
        .rx_fall            (rx_fall),
        .txc_rise           (txc_rise),
        .txc_fall           (txc_fall),
        .txd_rise           (txd_rise),
        .txd_fall           (txd_fall),
        .tx_ctl             (tx_ctl),
        .phy_mdc            (phy_mdc),
        .phy_mdio_out       (phy_mdio_out),
        .phy_mdio_enable    (phy_mdio_enable),
        .phy_mdio_in        (phy_mdio_in),
        .in_wr_port_up      (in_wr_port_up),
        .in_wr_req_valid    (in_wr_req_valid),
        .in_wr_req_ready    (in_wr_req_ready),
        .in_wr_req_addr     (in_wr_req_addr),
        .in_wr_wd_valid     (in_wr_wd_valid),
        .in_wr_wd_ready     (in_wr_wd_ready),
        .in_wr_wd_data      (in_wr_wd_data),
        .in_wr_wd_mask      (in_wr_wd_mask),
        .in_wr_wr_ack       (in_wr_wr_ack),
        .out_rd_port_up     (out_rd_port_up),
        .out_rd_req_valid   (out_rd_req_valid),
        .out_rd_req_ready   (out_rd_req_ready),
        .out_rd_req_addr    (out_rd_req_addr),
        .out_rd_rd_valid    (out_rd_rd_valid),
        .out_rd_rd_ready    (out_rd_rd_ready),
        .out_rd_rd_data     (out_rd_rd_data),
        .in_commit_core     (in_commit_core),
        .in_free_core       (in_free_core),
        .record_abort_core  (record_abort_core),
        .record_unit_core   (record_unit_core),
        .record_block_core  (record_block_core),
        .out_done_core      (out_done_core),
        .out_free_core      (out_free_core),
        .rb_rx_req_valid    (rb_rx_req_valid),
        .rb_rx_req_ready    (rb_rx_req_ready),
        .rb_rx_req_write    (rb_rx_req_write),
        .rb_rx_req_addr     (rb_rx_req_addr),
        .rb_rx_req_wdata    (rb_rx_req_wdata),
        .rb_rx_rsp_valid    (rb_rx_rsp_valid),
        .rb_rx_rsp_rdata    (rb_rx_rsp_rdata),
        .rb_rx_rsp_error    (rb_rx_rsp_error),
        .rb_tx_req_valid    (rb_tx_req_valid),
        .rb_tx_req_ready    (rb_tx_req_ready),
        .rb_tx_req_write    (rb_tx_req_write),
        .rb_tx_req_addr     (rb_tx_req_addr),
        .rb_tx_req_wdata    (rb_tx_req_wdata),
        .rb_tx_rsp_valid    (rb_tx_rsp_valid),
        .rb_tx_rsp_rdata    (rb_tx_rsp_rdata),
        .rb_tx_rsp_error    (rb_tx_rsp_error),
        .ev_valid           (ev_valid),
        .ev_code            (ev_code),
        .ev_data            (ev_data)
    );

endmodule

`default_nettype wire
