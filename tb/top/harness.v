// Top-level testbench harness

`timescale 1ns / 1fs
`default_nettype none

module harness #(
    parameter LOSS_CYCLES = 250,
    parameter STABLE_CYCLES = 25000,
    parameter PARTIAL_TIMEOUT_MS = 101,
    parameter real BOARD_DELAY_NS = 0.5,
    parameter real SDRAM_POWER_NS = 100000.0,
    parameter SDRAM_HASH_BITS = 17
) (
    // Board
    input  wire        clk_ref,
    input  wire        reset_n,
    output wire [5:0]  led,

    // RGMII PHY
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        phy_mdc,
    input  wire        phy_mdio_drive,
    input  wire        phy_mdio_out,
    output wire        phy_mdio_in,
    output wire        phy_reset_n,
    input  wire        phy_int_n,

    // USB FIFO bridge
    input  wire        usb_clk,
    input  wire [31:0] usb_data_drive,
    input  wire        usb_data_oe,
    input  wire [3:0]  usb_be_drive,
    input  wire        usb_be_oe,
    output wire [31:0] usb_data_bus,
    output wire [3:0]  usb_be_bus,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output wire        usb_wr_n,
    output wire        usb_rd_n,
    output wire        usb_oe_n,
    output wire        usb_reset_n,
    output wire        usb_wakeup_n,
    input  wire [1:0]  usb_gpio,

    // PLL lock loss
    input  wire        pll_unlock,

    // SDRAM pins and model checks
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire [7:0]  sdram_dqm,
    output wire [31:0] sdram_errors,
    output wire [31:0] sdram_commands,

    // SDRAM controller hooks
    input  wire        sdram_hold_requests,
    input  wire        sdram_hold_refresh,

    // Trace crossing hook
    input  wire        trace_hold_events,

    // Acknowledge crossing hook
    input  wire        ack_hold
);

    wire [1:0]  sdram_clk;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [63:0] sdram_dq;
    wire        phy_mdio;
    wire [31:0] usb_data;
    wire [3:0]  usb_be;

    // Open-drain MDIO with the board pull-up
    assign phy_mdio = phy_mdio_drive ? phy_mdio_out : 1'bz;
    pullup (phy_mdio);
    assign phy_mdio_in = phy_mdio;

    // Bridge side of the FIFO data bus
    assign usb_data = usb_data_oe ? usb_data_drive : 32'bz;
    assign usb_be = usb_be_oe ? usb_be_drive : 4'bz;
    assign usb_data_bus = usb_data;
    assign usb_be_bus = usb_be;

    // A netlist carries the simulation values from synthesis
`ifdef NETLIST
    dfl_top u_top (
`else
    dfl_top #(
        .LOSS_CYCLES   (LOSS_CYCLES),
        .STABLE_CYCLES (STABLE_CYCLES),
        .PARTIAL_TIMEOUT_MS (PARTIAL_TIMEOUT_MS)
    ) u_top (
`endif
        .clk_ref      (clk_ref),
        .reset_n      (reset_n),
        .led          (led),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .phy_int_n    (phy_int_n),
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
        .usb_gpio     (usb_gpio)
    );

    // Drop the PLL's lock and stop its outputs while pll_unlock is high,
    // without its RST, so that its dynamic phase is kept as the knob
    // controller assumes. A netlist has no PLL instance of that name.
`ifndef NETLIST
    always @(pll_unlock)
        if (pll_unlock === 1'b1)
            force u_top.u_pll.u_pll.unlock = 1'b1;
        else
            release u_top.u_pll.u_pll.unlock;
`endif

    // Pads and board trace from the interface budget, with the read capture
    // checked against the FPGA's own clock
    sdram_board #(.BOARD(BOARD_DELAY_NS), .T_POWER(SDRAM_POWER_NS), .HASH_BITS(SDRAM_HASH_BITS)) u_sdram (
        .capture_clk (u_top.clk_mem125),
        .sdram_clk   (sdram_clk[0]),
        .cke         (sdram_cke),
        .cs_n        (sdram_cs_n),
        .ras_n       (sdram_ras_n),
        .cas_n       (sdram_cas_n),
        .we_n        (sdram_we_n),
        .ba          (sdram_ba),
        .a           (sdram_a),
        .dqm         (sdram_dqm),
        .dq          (sdram_dq)
    );

    assign sdram_errors = u_sdram.model.errors;
    assign sdram_commands = u_sdram.model.commands;

    // Stall the controller from the testbench. With req_ready held low every
    // burst waits in its port, and with refresh_due held low the refresh
    // debt grows. Traffic at the pins can do neither.
`ifndef NETLIST
    always @(sdram_hold_requests)
        if (sdram_hold_requests)
            force u_top.u_sdram.u_spool.u_ctrl.req_ready = 1'b0;
        else
            release u_top.u_sdram.u_spool.u_ctrl.req_ready;

    always @(sdram_hold_refresh)
        if (sdram_hold_refresh)
            force u_top.u_sdram.u_spool.u_ctrl.refresh_due = 1'b0;
        else
            release u_top.u_sdram.u_spool.u_ctrl.refresh_due;
`endif

    // Counts of the held-data crossing checks bound into every handshake
`ifdef HELD_DATA_CHECK
    integer held_data_errors = 0;
    integer held_data_taken = 0;
    integer held_transfer_errors = 0;
    integer held_transfer_taken = 0;
    integer held_transfer_late = 0;
`endif

    // Engine boundary record for the trace line-up test, off until enabled
`ifdef ENGINE_RECORDER
    engine_recorder u_recorder ();
`endif

    // Fill both MAC event crossings. Their read sides are held as if the
    // write side were in reset, so that they neither take nor show an entry.
    // The core side never stops on its own.
`ifndef NETLIST
    always @(trace_hold_events)
        if (trace_hold_events) begin
            force u_top.u_mac.u_core.u_rx_events.u_events.rd_up = 1'b0;
            force u_top.u_mac.u_core.u_tx_events.u_events.rd_up = 1'b0;
        end else begin
            release u_top.u_mac.u_core.u_rx_events.u_events.rd_up;
            release u_top.u_mac.u_core.u_tx_events.u_events.rd_up;
        end
`endif

    // Hold the receive side of the acknowledge crossing not ready, so that
    // acknowledges wait in the receive side's holders. Frames cannot arrive
    // close enough together for two to wait on their own.
`ifndef NETLIST
    always @(ack_hold)
        if (ack_hold === 1'b1)
            force u_top.u_mac.u_core.u_ack.src_req_ready = 1'b0;
        else
            release u_top.u_mac.u_core.u_ack.src_req_ready;
`endif

endmodule

`default_nettype wire
