// Prototype top level

`default_nettype none

// The synthesis flow and the simulation builds define the source hash,
// which becomes the default of the parameter
`ifndef DFL_SOURCE_HASH
`define DFL_SOURCE_HASH 32'd0
`endif

module dfl_top #(
    parameter [31:0] SOURCE_HASH = `DFL_SOURCE_HASH,
    parameter LOSS_CYCLES = 250,
    parameter STABLE_CYCLES = 25000,
    parameter PARTIAL_TIMEOUT_MS = 101,
    parameter USB_DATA_DELAY = 80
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
    wire phase_step;

    dfl_pll u_pll (
        .clk_ref    (clk_ref),
        .reset      (pll_reset),
        .phase_step (phase_step),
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
    wire [4:0] in_reset;
    wire [4:0] request_toggle;
    wire       pll_locked;
    wire       rx_loss_toggle;
    wire       pll_loss_toggle;
    wire       sdram_cold;
    wire       power_wait;
    wire       sdram_initialized;
    wire       initialized_ref;
    wire       maintenance;
    wire       mem_hold;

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
        .in_reset         (in_reset),
        .pll_locked       (pll_locked),
        .sdram_cold       (sdram_cold),
        .power_wait       (power_wait),
        .sdram_initialized (sdram_initialized),
        .initialized_ref  (initialized_ref),
        .maintenance      (maintenance),
        .mem_hold         (mem_hold),
        .rx_lost_event    (rx_lost_event),
        .rx_loss_toggle   (rx_loss_toggle),
        .pll_loss_toggle  (pll_loss_toggle)
    );

    // Domain resets, one flop per unit that takes them
    wire       core_park;
    wire [4:0] core_resets;
    wire       mem_park;
    wire [2:0] mem_resets;
    wire       tx_park;
    wire [2:0] tx_resets;
    wire       rx_park;
    wire [2:0] rx_resets;
    wire       usb_park;
    wire [1:0] usb_resets;

    dfl_reset_sync #(.COPIES(5)) u_core_reset (
        .clk(clk_core), .hold(hold[CORE]), .stopped(stopped[CORE]), .park(core_park), .rst_n(core_resets)
    );
    dfl_reset_sync #(.COPIES(3)) u_mem_reset (
        .clk(clk_mem125), .hold(hold[MEM]), .stopped(stopped[MEM]), .park(mem_park), .rst_n(mem_resets)
    );
    dfl_reset_sync #(.COPIES(3)) u_tx_reset (
        .clk(clk_mem125), .hold(hold[TX]), .stopped(stopped[TX]), .park(tx_park), .rst_n(tx_resets)
    );
    dfl_reset_sync #(.COPIES(3)) u_rx_reset (
        .clk(clk_rx), .hold(hold[RX]), .stopped(stopped[RX]), .park(rx_park), .rst_n(rx_resets)
    );
    dfl_reset_sync #(.COPIES(2)) u_usb_reset (
        .clk(clk_usb), .hold(hold[USB]), .stopped(stopped[USB]), .park(usb_park), .rst_n(usb_resets)
    );

    // Name each copy by its unit
    wire engine_rst_n = core_resets[0];
    wire trace_core_rst_n = core_resets[1];
    wire mac_core_rst_n = core_resets[2];
    wire sdram_core_rst_n = core_resets[3];
    wire host_core_rst_n = core_resets[4];
    wire trace_mem_rst_n = mem_resets[0];
    wire sdram_mem_rst_n = mem_resets[1];
    wire host_mem_rst_n = mem_resets[2];
    wire mac_tx_rst_n = tx_resets[0];
    wire sdram_tx_rst_n = tx_resets[1];
    wire host_tx_rst_n = tx_resets[2];
    wire mac_rx_rst_n = rx_resets[0];
    wire sdram_rx_rst_n = rx_resets[1];
    wire host_rx_rst_n = rx_resets[2];
    wire usb_rst_n = usb_resets[0];
    wire sdram_usb_rst_n = usb_resets[1];

    // Real-time ticks
    wire microsecond_toggle;
    wire millisecond_toggle;

    dfl_clock_ticks u_ticks (
        .clk_ref            (clk_ref),
        .ref_rst            (ref_rst),
        .microsecond_toggle (microsecond_toggle),
        .millisecond_toggle (millisecond_toggle)
    );

    // Register-bus targets: engine, trace, SDRAM, MAC transmit, MAC receive,
    // knobs
    localparam ENGINE_TARGET = 0;
    localparam TRACE_TARGET = 1;
    localparam SDRAM_TARGET = 2;
    localparam MAC_TX_TARGET = 3;
    localparam MAC_RX_TARGET = 4;
    localparam KNOBS_TARGET = 5;

    wire [5:0]   target_clk = {clk_ref, clk_rx, clk_mem125, clk_mem125, clk_core, clk_core};
    wire [5:0]   target_rst_n = {!ref_rst, host_rx_rst_n, host_tx_rst_n, host_mem_rst_n,
                                 host_core_rst_n, host_core_rst_n};
    wire [5:0]   target_req_valid;
    wire [5:0]   target_req_ready;
    wire [5:0]   target_req_write;
    wire [95:0]  target_req_addr;
    wire [191:0] target_req_wdata;
    wire [5:0]   target_rsp_valid;
    wire [191:0] target_rsp_rdata;
    wire [5:0]   target_rsp_error;

    // Run-time knobs in ref
    wire delay_loadn;
    wire delay_move;
    wire delay_direction;
    wire [4:0] delay_flag;
    wire       capture_late;
    wire       sdram_cold_late;
    wire ports_held;

    dfl_knobs u_knobs (
        .clk               (clk_ref),
        .rst               (ref_rst),
        .rb_req_valid      (target_req_valid[KNOBS_TARGET]),
        .rb_req_ready      (target_req_ready[KNOBS_TARGET]),
        .rb_req_write      (target_req_write[KNOBS_TARGET]),
        .rb_req_addr       (target_req_addr[16*KNOBS_TARGET +: 16]),
        .rb_req_wdata      (target_req_wdata[32*KNOBS_TARGET +: 32]),
        .rb_rsp_valid      (target_rsp_valid[KNOBS_TARGET]),
        .rb_rsp_rdata      (target_rsp_rdata[32*KNOBS_TARGET +: 32]),
        .rb_rsp_error      (target_rsp_error[KNOBS_TARGET]),
        .delay_loadn       (delay_loadn),
        .delay_move        (delay_move),
        .delay_direction   (delay_direction),
        .delay_flag        (delay_flag),
        .phase_step        (phase_step),
        .capture_late      (capture_late),
        .pll_locked        (pll_locked),
        .sdram_cold        (sdram_cold),
        .sdram_initialized (initialized_ref),
        .maintenance       (maintenance),
        .mem_hold          (mem_hold),
        .sdram_cold_late   (sdram_cold_late),
        .ports_held        (ports_held)
    );

    // Receive delay cells between the pins and the MAC
    wire [3:0] rxd_delayed;
    wire       rx_ctl_delayed;

    dfl_rgmii_delay u_rx_delay (
        .rgmii_rxd      (rgmii_rxd),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .rxd_delayed    (rxd_delayed),
        .rx_ctl_delayed (rx_ctl_delayed),
        .loadn          (delay_loadn),
        .move           (delay_move),
        .direction      (delay_direction),
        .flag           (delay_flag)
    );

    // Trace offload port
    wire        offload_up;
    wire        offload_req_valid;
    wire        offload_req_ready;
    wire [20:0] offload_req_addr;
    wire        offload_rd_valid;
    wire        offload_rd_ready;
    wire [63:0] offload_rd_data;

    // Trace events of the bridge, usb domain
    wire        usb_ev_valid;
    wire [3:0]  usb_ev_code;
    wire [15:0] usb_ev_data;

    // USB bridge and host port
    dfl_usb #(.DATA_DELAY(USB_DATA_DELAY), .SOURCE_HASH(SOURCE_HASH)) u_usb (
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
        .phy_int_n         (phy_int_n),
        .domain_in_reset   (in_reset),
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
        .offload_rd_data   (offload_rd_data),
        .ev_valid          (usb_ev_valid),
        .ev_code           (usb_ev_code),
        .ev_data           (usb_ev_data)
    );

    // Trace write port
    wire        trace_wr_up;
    wire        trace_wr_req_valid;
    wire        trace_wr_req_ready;
    wire [20:0] trace_wr_req_addr;
    wire        trace_wr_wd_valid;
    wire        trace_wr_wd_ready;
    wire [63:0] trace_wr_wd_data;
    wire [7:0]  trace_wr_wd_mask;
    wire        trace_wr_ack;
    wire [39:0] trace_timestamp;

    // Trace events, one slot per unit and lane
    // Slot 0 engine (source 1), 1 MAC (2), 2 SDRAM (3), 3 bridge (4), 4 to 7
    // lanes 0 to 3 with their encoders (8 to 11). The MAC, SDRAM and bridge
    // events cross into core before the front end stamps them.
    wire        engine_ev_valid;
    wire [3:0]  engine_ev_source;
    wire [3:0]  engine_ev_code;
    wire [15:0] engine_ev_data;
    wire [3:0]  lane_ev_valid;
    wire [15:0] lane_ev_code;
    wire [63:0] lane_ev_data;
    wire        mac_ev_valid;
    wire [3:0]  mac_ev_code;
    wire [15:0] mac_ev_data;
    wire        sdram_ev_refresh;
    wire [6:0]  sdram_ev_grants;
    wire [6:0]  sdram_ev_waiting;
    wire        sdram_ev_valid;
    wire [3:0]  sdram_ev_code;
    wire [15:0] sdram_ev_data;
    wire        bridge_ev_valid;
    wire [3:0]  bridge_ev_code;
    wire [15:0] bridge_ev_data;

    localparam [11:0] UNIT_SOURCES  = {4'd4, 4'd3, 4'd2};
    localparam [15:0] LANE_SOURCES  = {4'd11, 4'd10, 4'd9, 4'd8};

    dfl_trace_sdram u_trace_sdram (
        .mem_clk     (clk_mem125),
        .mem_rst_n   (trace_mem_rst_n),
        .mem_refresh (sdram_ev_refresh),
        .mem_grants  (sdram_ev_grants),
        .mem_waiting (sdram_ev_waiting),
        .core_clk    (clk_core),
        .core_rst_n  (trace_core_rst_n),
        .ev_valid    (sdram_ev_valid),
        .ev_code     (sdram_ev_code),
        .ev_data     (sdram_ev_data)
    );

    dfl_trace_cross u_trace_bridge (
        .src_clk    (clk_usb),
        .src_rst_n  (usb_rst_n),
        .src_valid  (usb_ev_valid),
        .src_lost   (3'd0),
        .src_code   (usb_ev_code),
        .src_data   (usb_ev_data),
        .core_clk   (clk_core),
        .core_rst_n (trace_core_rst_n),
        .core_ready (1'b1),
        .core_valid (bridge_ev_valid),
        .core_code  (bridge_ev_code),
        .core_data  (bridge_ev_data)
    );

    // Only the engine, MAC and SDRAM sources can send two events closer
    // than a round of the arbiter, so only they get a second queue entry.
    dfl_trace_unit #(.SOURCES(8), .QUEUED(8'b0000_0111), .CROSSED(8'b0000_1010)) u_trace (
        .core_clk     (clk_core),
        .core_rst_n   (trace_core_rst_n),
        .mem_clk      (clk_mem125),
        .mem_rst_n    (trace_mem_rst_n),
        .ev_valid     ({lane_ev_valid, bridge_ev_valid, sdram_ev_valid, mac_ev_valid, engine_ev_valid}),
        .ev_source    ({LANE_SOURCES, UNIT_SOURCES, engine_ev_source}),
        .ev_code      ({lane_ev_code, bridge_ev_code, sdram_ev_code, mac_ev_code, engine_ev_code}),
        .ev_data      ({lane_ev_data, bridge_ev_data, sdram_ev_data, mac_ev_data, engine_ev_data}),
        .rb_req_valid (target_req_valid[TRACE_TARGET]),
        .rb_req_ready (target_req_ready[TRACE_TARGET]),
        .rb_req_write (target_req_write[TRACE_TARGET]),
        .rb_req_addr  (target_req_addr[16*TRACE_TARGET +: 16]),
        .rb_req_wdata (target_req_wdata[32*TRACE_TARGET +: 32]),
        .rb_rsp_valid (target_rsp_valid[TRACE_TARGET]),
        .rb_rsp_rdata (target_rsp_rdata[32*TRACE_TARGET +: 32]),
        .rb_rsp_error (target_rsp_error[TRACE_TARGET]),
        .port_up      (trace_wr_up),
        .req_valid    (trace_wr_req_valid),
        .req_ready    (trace_wr_req_ready),
        .req_addr     (trace_wr_req_addr),
        .wd_valid     (trace_wr_wd_valid),
        .wd_ready     (trace_wr_wd_ready),
        .wd_data      (trace_wr_wd_data),
        .wd_mask      (trace_wr_wd_mask),
        .wr_ack       (trace_wr_ack),
        .sdram_cold   (sdram_cold),
        .timestamp    (trace_timestamp)
    );

    // Spool ports of the MAC (rx and tx) and of the engine (core)
    wire        in_wr_up;
    wire        in_wr_req_valid;
    wire        in_wr_req_ready;
    wire [20:0] in_wr_req_addr;
    wire        in_wr_wd_valid;
    wire        in_wr_wd_ready;
    wire [63:0] in_wr_wd_data;
    wire [7:0]  in_wr_wd_mask;
    wire        in_wr_ack;

    wire        out_rd_up;
    wire        out_rd_req_valid;
    wire        out_rd_req_ready;
    wire [20:0] out_rd_req_addr;
    wire        out_rd_valid;
    wire        out_rd_ready;
    wire [63:0] out_rd_data;

    wire        in_rd_up;
    wire        in_rd_req_valid;
    wire        in_rd_req_ready;
    wire [20:0] in_rd_req_addr;
    wire        in_rd_valid;
    wire        in_rd_ready;
    wire [63:0] in_rd_data;

    wire        out_wr_up;
    wire        out_wr_req_valid;
    wire        out_wr_req_ready;
    wire [20:0] out_wr_req_addr;
    wire        out_wr_wd_valid;
    wire        out_wr_wd_ready;
    wire [63:0] out_wr_wd_data;
    wire [7:0]  out_wr_wd_mask;
    wire        out_wr_ack;

    // Hold the engine's two spool ports down while the SDRAM contents are
    // lost. One flop resets the core side of both, so they go down in the
    // same cycle and the engine's data path restarts from in_free. The same
    // flop drops a waiting record abort, whose rewind the loss replaces. The MAC
    // sees the loss only through sdram_cold_late, 65 ref cycles later, so
    // the engine never runs while its view of in_commit falls back. The
    // synchronizer reads as set in the core reset, which it thereby passes on.
    wire cold_core;

    dfl_cdc_sync #(.RESET_VALUE(1'b1)) u_cold_core (
        .clk (clk_core), .rst_n (sdram_core_rst_n), .d (sdram_cold), .q (cold_core)
    );

    wire engine_ports_rst_n = !cold_core;

    // SDRAM controller and spool ports
    dfl_sdram u_sdram (
        .mem_clk            (clk_mem125),
        .mem_rst_n          (sdram_mem_rst_n),
        .mem_park           (mem_park),
        .clk_sdram          (clk_sdram),
        .tx_rst_n           (sdram_tx_rst_n),
        .rx_clk             (clk_rx),
        .rx_rst_n           (sdram_rx_rst_n),
        .core_clk           (clk_core),
        .core_rst_n         (engine_ports_rst_n),
        .usb_clk            (clk_usb),
        .usb_rst_n          (sdram_usb_rst_n),
        .sdram_cold         (power_wait),
        .sdram_initialized  (sdram_initialized),
        .ports_held         (ports_held),
        .capture_late       (capture_late),

        .in_wr_port_up      (in_wr_up),
        .in_wr_req_valid    (in_wr_req_valid),
        .in_wr_req_ready    (in_wr_req_ready),
        .in_wr_req_addr     (in_wr_req_addr),
        .in_wr_wd_valid     (in_wr_wd_valid),
        .in_wr_wd_ready     (in_wr_wd_ready),
        .in_wr_wd_data      (in_wr_wd_data),
        .in_wr_wd_mask      (in_wr_wd_mask),
        .in_wr_wr_ack       (in_wr_ack),

        .out_rd_port_up     (out_rd_up),
        .out_rd_req_valid   (out_rd_req_valid),
        .out_rd_req_ready   (out_rd_req_ready),
        .out_rd_req_addr    (out_rd_req_addr),
        .out_rd_rd_valid    (out_rd_valid),
        .out_rd_rd_ready    (out_rd_ready),
        .out_rd_rd_data     (out_rd_data),

        .trace_wr_port_up   (trace_wr_up),
        .trace_wr_req_valid (trace_wr_req_valid),
        .trace_wr_req_ready (trace_wr_req_ready),
        .trace_wr_req_addr  (trace_wr_req_addr),
        .trace_wr_wd_valid  (trace_wr_wd_valid),
        .trace_wr_wd_ready  (trace_wr_wd_ready),
        .trace_wr_wd_data   (trace_wr_wd_data),
        .trace_wr_wd_mask   (trace_wr_wd_mask),
        .trace_wr_wr_ack    (trace_wr_ack),

        .in_rd_port_up      (in_rd_up),
        .in_rd_req_valid    (in_rd_req_valid),
        .in_rd_req_ready    (in_rd_req_ready),
        .in_rd_req_addr     (in_rd_req_addr),
        .in_rd_rd_valid     (in_rd_valid),
        .in_rd_rd_ready     (in_rd_ready),
        .in_rd_rd_data      (in_rd_data),

        .out_wr_port_up     (out_wr_up),
        .out_wr_req_valid   (out_wr_req_valid),
        .out_wr_req_ready   (out_wr_req_ready),
        .out_wr_req_addr    (out_wr_req_addr),
        .out_wr_wd_valid    (out_wr_wd_valid),
        .out_wr_wd_ready    (out_wr_wd_ready),
        .out_wr_wd_data     (out_wr_wd_data),
        .out_wr_wd_mask     (out_wr_wd_mask),
        .out_wr_wr_ack      (out_wr_ack),

        .trace_rd_port_up   (offload_up),
        .trace_rd_req_valid (offload_req_valid),
        .trace_rd_req_ready (offload_req_ready),
        .trace_rd_req_addr  (offload_req_addr),
        .trace_rd_rd_valid  (offload_rd_valid),
        .trace_rd_rd_ready  (offload_rd_ready),
        .trace_rd_rd_data   (offload_rd_data),

        .rb_req_valid       (target_req_valid[SDRAM_TARGET]),
        .rb_req_ready       (target_req_ready[SDRAM_TARGET]),
        .rb_req_write       (target_req_write[SDRAM_TARGET]),
        .rb_req_addr        (target_req_addr[16*SDRAM_TARGET +: 16]),
        .rb_req_wdata       (target_req_wdata[32*SDRAM_TARGET +: 32]),
        .rb_rsp_valid       (target_rsp_valid[SDRAM_TARGET]),
        .rb_rsp_rdata       (target_rsp_rdata[32*SDRAM_TARGET +: 32]),
        .rb_rsp_error       (target_rsp_error[SDRAM_TARGET]),

        .sdram_clk          (sdram_clk),
        .sdram_cke          (sdram_cke),
        .sdram_cs_n         (sdram_cs_n),
        .sdram_ras_n        (sdram_ras_n),
        .sdram_cas_n        (sdram_cas_n),
        .sdram_we_n         (sdram_we_n),
        .sdram_ba           (sdram_ba),
        .sdram_a            (sdram_a),
        .sdram_dqm          (sdram_dqm),
        .sdram_dq           (sdram_dq),

        .ev_refresh         (sdram_ev_refresh),
        .ev_grants          (sdram_ev_grants),
        .ev_waiting         (sdram_ev_waiting)
    );

    // Ring pointers in core. The engine restarts from the last valid copy of
    // its own pointers, so the copies live outside the core reset and clear
    // only with the rings.
    wire [19:0] in_commit_core;
    wire [19:0] in_free_core;
    wire        record_abort;
    wire [19:0] record_unit;
    wire [31:0] record_block;
    wire [19:0] out_done_core;
    wire [19:0] out_free_core;
    wire        pointers_valid;
    reg  [19:0] in_free_held;
    reg  [19:0] out_done_held;
    reg         ring_rst_q;

    initial ring_rst_q = 1'b0;

    always @(posedge clk_ref)
        ring_rst_q <= !ref_rst;

    wire ring_rst_n = ring_rst_q;

    always @(posedge clk_core or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_free_held  <= 20'd0;
            out_done_held <= 20'd0;
        end else if (pointers_valid) begin
            in_free_held  <= in_free_core;
            out_done_held <= out_done_core;
        end
    end

    // Compression engine
    dfl_engine u_engine (
        .clk            (clk_core),
        .rst_n          (engine_rst_n),
        .in_commit      (in_commit_core),
        .in_free_start  (in_free_held),
        .in_free        (in_free_core),
        .record_abort   (record_abort),
        .record_unit    (record_unit),
        .record_block   (record_block),
        .out_free       (out_free_core),
        .out_done_start (out_done_held),
        .out_done       (out_done_core),
        .pointers_valid (pointers_valid),
        .ring_lost      (cold_core),
        .in_port_up     (in_rd_up),
        .in_req_valid   (in_rd_req_valid),
        .in_req_ready   (in_rd_req_ready),
        .in_req_write   (),
        .in_req_addr    (in_rd_req_addr),
        .in_rd_valid    (in_rd_valid),
        .in_rd_ready    (in_rd_ready),
        .in_rd_data     (in_rd_data),
        .out_port_up    (out_wr_up),
        .out_req_valid  (out_wr_req_valid),
        .out_req_ready  (out_wr_req_ready),
        .out_req_write  (),
        .out_req_addr   (out_wr_req_addr),
        .out_wd_valid   (out_wr_wd_valid),
        .out_wd_ready   (out_wr_wd_ready),
        .out_wd_data    (out_wr_wd_data),
        .out_wd_mask    (out_wr_wd_mask),
        .out_wr_ack     (out_wr_ack),
        .rb_req_valid   (target_req_valid[ENGINE_TARGET]),
        .rb_req_ready   (target_req_ready[ENGINE_TARGET]),
        .rb_req_write   (target_req_write[ENGINE_TARGET]),
        .rb_req_addr    (target_req_addr[16*ENGINE_TARGET +: 16]),
        .rb_req_wdata   (target_req_wdata[32*ENGINE_TARGET +: 32]),
        .rb_rsp_valid   (target_rsp_valid[ENGINE_TARGET]),
        .rb_rsp_rdata   (target_rsp_rdata[32*ENGINE_TARGET +: 32]),
        .rb_rsp_error   (target_rsp_error[ENGINE_TARGET]),
        .ev_valid       (engine_ev_valid),
        .ev_source      (engine_ev_source),
        .ev_code        (engine_ev_code),
        .ev_data        (engine_ev_data),
        .lane_ev_valid  (lane_ev_valid),
        .lane_ev_code   (lane_ev_code),
        .lane_ev_data   (lane_ev_data)
    );

    // RGMII MAC, framing and ring pointers
    wire phy_mdio_out;
    wire phy_mdio_enable;

    dfl_mac_top #(.TIMEOUT_MS(PARTIAL_TIMEOUT_MS)) u_mac (
        .clk_rx             (clk_rx),
        .rx_rst_n           (mac_rx_rst_n),
        .clk_mem125         (clk_mem125),
        .tx_rst_n           (mac_tx_rst_n),
        .tx_park            (tx_park),
        .clk_txc            (clk_txc),
        .clk_core           (clk_core),
        .core_rst_n         (mac_core_rst_n),
        .ring_rst_n         (ring_rst_n),
        .rx_clock_lost      (rx_lost),
        .millisecond_toggle (millisecond_toggle),
        .sdram_cold         (sdram_cold_late),
        .phy_int_n          (phy_int_n),
        .rgmii_rxd          (rxd_delayed),
        .rgmii_rx_ctl       (rx_ctl_delayed),
        .rgmii_txc          (rgmii_txc),
        .rgmii_txd          (rgmii_txd),
        .rgmii_tx_ctl       (rgmii_tx_ctl),
        .phy_mdc            (phy_mdc),
        .phy_mdio_out       (phy_mdio_out),
        .phy_mdio_enable    (phy_mdio_enable),
        .phy_mdio_in        (phy_mdio),
        .in_wr_port_up      (in_wr_up),
        .in_wr_req_valid    (in_wr_req_valid),
        .in_wr_req_ready    (in_wr_req_ready),
        .in_wr_req_addr     (in_wr_req_addr),
        .in_wr_wd_valid     (in_wr_wd_valid),
        .in_wr_wd_ready     (in_wr_wd_ready),
        .in_wr_wd_data      (in_wr_wd_data),
        .in_wr_wd_mask      (in_wr_wd_mask),
        .in_wr_wr_ack       (in_wr_ack),
        .out_rd_port_up     (out_rd_up),
        .out_rd_req_valid   (out_rd_req_valid),
        .out_rd_req_ready   (out_rd_req_ready),
        .out_rd_req_addr    (out_rd_req_addr),
        .out_rd_rd_valid    (out_rd_valid),
        .out_rd_rd_ready    (out_rd_ready),
        .out_rd_rd_data     (out_rd_data),
        .in_commit_core     (in_commit_core),
        .in_free_core       (in_free_core),
        .record_abort_core  (record_abort),
        .record_unit_core   (record_unit),
        .record_block_core  (record_block),
        .out_done_core      (out_done_core),
        .out_free_core      (out_free_core),
        .rb_rx_req_valid    (target_req_valid[MAC_RX_TARGET]),
        .rb_rx_req_ready    (target_req_ready[MAC_RX_TARGET]),
        .rb_rx_req_write    (target_req_write[MAC_RX_TARGET]),
        .rb_rx_req_addr     (target_req_addr[16*MAC_RX_TARGET +: 16]),
        .rb_rx_req_wdata    (target_req_wdata[32*MAC_RX_TARGET +: 32]),
        .rb_rx_rsp_valid    (target_rsp_valid[MAC_RX_TARGET]),
        .rb_rx_rsp_rdata    (target_rsp_rdata[32*MAC_RX_TARGET +: 32]),
        .rb_rx_rsp_error    (target_rsp_error[MAC_RX_TARGET]),
        .rb_tx_req_valid    (target_req_valid[MAC_TX_TARGET]),
        .rb_tx_req_ready    (target_req_ready[MAC_TX_TARGET]),
        .rb_tx_req_write    (target_req_write[MAC_TX_TARGET]),
        .rb_tx_req_addr     (target_req_addr[16*MAC_TX_TARGET +: 16]),
        .rb_tx_req_wdata    (target_req_wdata[32*MAC_TX_TARGET +: 32]),
        .rb_tx_rsp_valid    (target_rsp_valid[MAC_TX_TARGET]),
        .rb_tx_rsp_rdata    (target_rsp_rdata[32*MAC_TX_TARGET +: 32]),
        .rb_tx_rsp_error    (target_rsp_error[MAC_TX_TARGET]),
        .ev_valid           (mac_ev_valid),
        .ev_code            (mac_ev_code),
        .ev_data            (mac_ev_data)
    );

    assign phy_mdio = phy_mdio_enable ? phy_mdio_out : 1'bz;

`ifndef SYNTHESIS
    // Stop if the engine's view of in_commit falls back while its data path
    // runs, other than to a bad record that the engine itself reported.
    // pointers_valid has no asynchronous reset and keeps its last value
    // while the core clock is stopped, so the core reset is checked too.
    reg [19:0] commit_last;
    reg        running_last;

    initial running_last = 1'b0;

    wire [19:0] commit_step = in_commit_core - commit_last;

    always @(posedge clk_core) begin
        commit_last  <= in_commit_core;
        running_last <= pointers_valid;
        if (engine_rst_n && running_last && pointers_valid && !record_abort && commit_step[19]) begin
            $display("dfl_top: in_commit_core fell from 0x%05X to 0x%05X while the engine ran", commit_last,
                     in_commit_core);
            $stop;
        end
    end
`endif

    // Board outputs in ref
    reg [5:0] led_q;
    reg       phy_reset_q;
    reg       usb_reset_q;
    reg [9:0] blink;
    reg       tick_last;

    initial begin
        led_q = 6'd0;
        phy_reset_q = 1'b0;
        usb_reset_q = 1'b0;
        blink = 10'd0;
        tick_last = 1'b0;
    end

    always @(posedge clk_ref) begin
        tick_last <= millisecond_toggle;
        if (tick_last != millisecond_toggle)
            blink <= blink + 1'b1;
        led_q <= {blink[9], !hold[RX], !hold[CORE], usb_stable, rx_stable, pll_locked};
        phy_reset_q <= !ref_rst;
        usb_reset_q <= !ref_rst;
    end

    assign led = led_q;
    assign phy_reset_n = phy_reset_q;
    assign usb_reset_n = usb_reset_q;
    assign usb_wakeup_n = 1'b1;

endmodule

`default_nettype wire
