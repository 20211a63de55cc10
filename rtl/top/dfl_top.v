// Prototype top level

`default_nettype none

module dfl_top #(
    parameter LOSS_CYCLES = 250,
    parameter STABLE_CYCLES = 25000,
    parameter USB_DATA_DELAY = 40
) (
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
    inout  wire        phy_mdio,
    output wire        phy_reset_n,
    input  wire        phy_int_n,

    // SDRAM
    output wire [1:0]  sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [7:0]  sdram_dqm,
    inout  wire [63:0] sdram_dq,

    // USB FIFO bridge
    input  wire        usb_clk,
    inout  wire [31:0] usb_data,
    inout  wire [3:0]  usb_be,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output wire        usb_wr_n,
    output wire        usb_rd_n,
    output wire        usb_oe_n,
    output wire        usb_reset_n,
    output wire        usb_wakeup_n,
    input  wire [1:0]  usb_gpio
);

    localparam CORE = 0;
    localparam MEM = 1;
    localparam TX = 2;
    localparam RX = 3;
    localparam USB = 4;

    // Clocks
    wire clk_core;
    wire clk_mem125;
    wire clk_sdram;
    wire clk_txc;
    wire clk_rx = rgmii_rxc;
    wire clk_usb = usb_clk;
    wire pll_lock;
    wire pll_reset;

    dfl_pll u_pll (
        .clk_ref    (clk_ref),
        .reset      (pll_reset),
        .clk_mem125 (clk_mem125),
        .clk_sdram  (clk_sdram),
        .clk_txc    (clk_txc),
        .clk_core   (clk_core),
        .locked     (pll_lock)
    );

    // Clock-loss watchdogs
    wire ref_rst;
    wire rx_lost;
    wire rx_stable;
    wire rx_lost_event;
    wire usb_lost;
    wire usb_stable;

    dfl_clock_watchdog #(.LOSS_CYCLES(LOSS_CYCLES), .STABLE_CYCLES(STABLE_CYCLES)) u_rx_watchdog (
        .clk_watched (clk_rx),
        .clk_ref     (clk_ref),
        .ref_rst     (ref_rst),
        .lost        (rx_lost),
        .stable      (rx_stable),
        .lost_event  (rx_lost_event)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    dfl_clock_watchdog #(.LOSS_CYCLES(LOSS_CYCLES), .STABLE_CYCLES(STABLE_CYCLES)) u_usb_watchdog (
        .clk_watched (clk_usb),
        .clk_ref     (clk_ref),
        .ref_rst     (ref_rst),
        .lost        (usb_lost),
        .stable      (usb_stable),
        .lost_event  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Reset sequencer
    wire [4:0] hold;
    wire [4:0] stopped;
    wire [4:0] request_toggle;
    wire       pll_locked;
    wire       rx_loss_toggle;
    wire       pll_loss_toggle;

    dfl_reset u_reset (
        .clk_ref          (clk_ref),
        .reset_pin_n      (reset_n),
        .ref_rst          (ref_rst),
        .pll_reset        (pll_reset),
        .pll_lock         (pll_lock),
        .rx_clock_lost    (rx_lost),
        .rx_clock_stable  (rx_stable),
        .usb_clock_lost   (usb_lost),
        .usb_clock_stable (usb_stable),
        .request_toggle   (request_toggle),
        .hold             (hold),
        .stopped          (stopped),
        .pll_locked       (pll_locked),
        .rx_lost_event    (rx_lost_event),
        .rx_loss_toggle   (rx_loss_toggle),
        .pll_loss_toggle  (pll_loss_toggle)
    );

    // Domain resets
    wire core_park;
    wire core_rst_n;
    wire mem_park;
    wire mem_rst_n;
    wire tx_park;
    wire tx_rst_n;
    wire rx_park;
    wire rx_rst_n;
    wire usb_park;
    wire usb_rst_n;

    dfl_reset_sync u_core_reset (
        .clk(clk_core), .hold(hold[CORE]), .stopped(stopped[CORE]), .park(core_park), .rst_n(core_rst_n)
    );
    dfl_reset_sync u_mem_reset (
        .clk(clk_mem125), .hold(hold[MEM]), .stopped(stopped[MEM]), .park(mem_park), .rst_n(mem_rst_n)
    );
    dfl_reset_sync u_tx_reset (
        .clk(clk_mem125), .hold(hold[TX]), .stopped(stopped[TX]), .park(tx_park), .rst_n(tx_rst_n)
    );
    dfl_reset_sync u_rx_reset (
        .clk(clk_rx), .hold(hold[RX]), .stopped(stopped[RX]), .park(rx_park), .rst_n(rx_rst_n)
    );
    dfl_reset_sync u_usb_reset (
        .clk(clk_usb), .hold(hold[USB]), .stopped(stopped[USB]), .park(usb_park), .rst_n(usb_rst_n)
    );

    // Real-time ticks
    wire microsecond_toggle;
    wire millisecond_toggle;

    dfl_clock_ticks u_ticks (
        .clk_ref            (clk_ref),
        .ref_rst            (ref_rst),
        .microsecond_toggle (microsecond_toggle),
        .millisecond_toggle (millisecond_toggle)
    );

    // Register-bus targets: engine, trace, SDRAM, MAC transmit, MAC receive
    wire [4:0]   target_clk = {clk_rx, clk_mem125, clk_mem125, clk_core, clk_core};
    wire [4:0]   target_rst_n = {rx_rst_n, tx_rst_n, mem_rst_n, core_rst_n, core_rst_n};
    wire [4:0]   target_req_valid;
    wire [4:0]   target_req_ready;
    wire [4:0]   target_req_write;
    wire [79:0]  target_req_addr;
    wire [159:0] target_req_wdata;
    wire [4:0]   target_rsp_valid;
    wire [159:0] target_rsp_rdata;
    wire [4:0]   target_rsp_error;

    // Trace offload port
    wire        offload_up;
    wire        offload_req_valid;
    wire        offload_req_ready;
    wire [20:0] offload_req_addr;
    wire        offload_rd_valid;
    wire        offload_rd_ready;
    wire [63:0] offload_rd_data;

    // USB bridge and host port
    dfl_usb #(.DATA_DELAY(USB_DATA_DELAY)) u_usb (
        .clk               (clk_usb),
        .rst_n             (usb_rst_n),
        .park              (usb_park),
        .usb_data          (usb_data),
        .usb_be            (usb_be),
        .usb_txe_n         (usb_txe_n),
        .usb_rxf_n         (usb_rxf_n),
        .usb_wr_n          (usb_wr_n),
        .usb_rd_n          (usb_rd_n),
        .usb_oe_n          (usb_oe_n),
        .usb_gpio          (usb_gpio),
        .domain_in_reset   (hold | stopped),
        .domain_stopped    (stopped),
        .pll_locked        (pll_locked),
        .rx_clock_stable   (rx_stable),
        .rx_loss_toggle    (rx_loss_toggle),
        .pll_loss_toggle   (pll_loss_toggle),
        .request_toggle    (request_toggle),
        .target_clk        (target_clk),
        .target_rst_n      (target_rst_n),
        .target_req_valid  (target_req_valid),
        .target_req_ready  (target_req_ready),
        .target_req_write  (target_req_write),
        .target_req_addr   (target_req_addr),
        .target_req_wdata  (target_req_wdata),
        .target_rsp_valid  (target_rsp_valid),
        .target_rsp_rdata  (target_rsp_rdata),
        .target_rsp_error  (target_rsp_error),
        .offload_up        (offload_up),
        .offload_req_valid (offload_req_valid),
        .offload_req_ready (offload_req_ready),
        .offload_req_addr  (offload_req_addr),
        .offload_rd_valid  (offload_rd_valid),
        .offload_rd_ready  (offload_rd_ready),
        .offload_rd_data   (offload_rd_data)
    );

    // Answer for units not yet in the top level: every access is an error
    assign target_req_ready = 5'h1F;
    assign target_rsp_valid = target_req_valid;
    assign target_rsp_rdata = 160'd0;
    assign target_rsp_error = 5'h1F;

    // Trace unit, not yet built
    assign offload_up = 1'b0;
    assign offload_req_ready = 1'b0;
    assign offload_rd_valid = 1'b0;
    assign offload_rd_data = 64'd0;

    // SDRAM pins held at deselect until the controller is in
    ODDRX1F u_sdram_clk0 (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk[0]));
    ODDRX1F u_sdram_clk1 (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk[1]));
    assign sdram_cke = 1'b0;
    assign sdram_cs_n = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;
    assign sdram_ba = 2'd0;
    assign sdram_a = 13'd0;
    assign sdram_dqm = 8'hFF;
    assign sdram_dq = {64{1'bz}};

    // RGMII pins idle until the MAC is in
    ODDRX1F u_rgmii_txc (.SCLK(clk_txc), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
    assign rgmii_txd = 4'd0;
    assign rgmii_tx_ctl = 1'b0;
    assign phy_mdc = 1'b0;
    assign phy_mdio = 1'bz;

    // Board outputs in ref
    reg [5:0] led_q;
    reg       phy_reset_q;
    reg       usb_reset_q;
    reg [8:0] blink;
    reg       tick_last;

    initial begin
        led_q = 6'd0;
        phy_reset_q = 1'b0;
        usb_reset_q = 1'b0;
        blink = 9'd0;
        tick_last = 1'b0;
    end

    always @(posedge clk_ref) begin
        tick_last <= millisecond_toggle;
        if (tick_last != millisecond_toggle)
            blink <= blink + 1'b1;
        led_q <= {blink[8], !hold[RX], !hold[CORE], usb_stable, rx_stable, pll_locked};
        phy_reset_q <= !ref_rst;
        usb_reset_q <= !ref_rst;
    end

    assign led = led_q;
    assign phy_reset_n = phy_reset_q;
    assign usb_reset_n = usb_reset_q;
    assign usb_wakeup_n = 1'b1;

endmodule

`default_nettype wire
