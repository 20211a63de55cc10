// USB FIFO bridge and register-bus host

`default_nettype none

module dfl_usb #(
    parameter DATA_DELAY = 80,
    parameter TIMEOUT_CYCLES = 1024,
    parameter [31:0] SOURCE_HASH = 32'd0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         park,

    inout  wire [31:0]  usb_data,
    inout  wire [3:0]   usb_be,
    input  wire         usb_txe_n,
    input  wire         usb_rxf_n,
    output wire         usb_wr_n,
    output wire         usb_rd_n,
    output wire         usb_oe_n,
    input  wire [1:0]   usb_gpio,
    input  wire         phy_int_n,

    input  wire [4:0]   domain_in_reset,
    input  wire [4:0]   domain_stopped,
    input  wire         pll_locked,
    input  wire         rx_clock_stable,
    input  wire         rx_loss_toggle,
    input  wire         pll_loss_toggle,
    output wire [4:0]   request_toggle,

    input  wire [5:0]   target_clk,
    input  wire [5:0]   target_rst_n,
    output wire [5:0]   target_req_valid,
    input  wire [5:0]   target_req_ready,
    output wire [5:0]   target_req_write,
    output wire [95:0]  target_req_addr,
    output wire [191:0] target_req_wdata,
    input  wire [5:0]   target_rsp_valid,
    input  wire [191:0] target_rsp_rdata,
    input  wire [5:0]   target_rsp_error,

    input  wire         offload_up,
    output wire         offload_req_valid,
    input  wire         offload_req_ready,
    output wire [20:0]  offload_req_addr,
    input  wire         offload_rd_valid,
    output wire         offload_rd_ready,
    input  wire [63:0]  offload_rd_data,

    output wire         ev_valid,
    output wire [3:0]   ev_code,
    output wire [15:0]  ev_data
);

    wire [35:0] out_word;
    wire        out_drive;
    wire        wr_n;
    wire        rd_n;
    wire        oe_n;
    wire [35:0] in_word;
    wire        txe_n;
    wire        rxf_n;

    wire        rx_valid;
    wire        rx_ready;
    wire [31:0] rx_data;
    wire        tx_valid;
    wire        tx_ready;
    wire [31:0] tx_data;
    wire [15:0] partial_words;

    wire        bus_req_valid;
    wire        bus_req_ready;
    wire        bus_req_write;
    wire [15:0] bus_req_addr;
    wire [31:0] bus_req_wdata;
    wire        bus_rsp_valid;
    wire [31:0] bus_rsp_rdata;
    wire [7:0]  bus_rsp_status;

    dfl_usb_pins #(.DATA_DELAY(DATA_DELAY)) u_pins (
        .clk       (clk),
        .park      (park),
        .usb_data  (usb_data),
        .usb_be    (usb_be),
        .usb_txe_n (usb_txe_n),
        .usb_rxf_n (usb_rxf_n),
        .usb_wr_n  (usb_wr_n),
        .usb_rd_n  (usb_rd_n),
        .usb_oe_n  (usb_oe_n),
        .out_word  (out_word),
        .out_drive (out_drive),
        .wr_n      (wr_n),
        .rd_n      (rd_n),
        .oe_n      (oe_n),
        .in_word   (in_word),
        .txe_n     (txe_n),
        .rxf_n     (rxf_n)
    );

    dfl_usb_fifo u_fifo (
        .clk           (clk),
        .rst_n         (rst_n),
        .park          (park),
        .out_word      (out_word),
        .out_drive     (out_drive),
        .wr_n          (wr_n),
        .rd_n          (rd_n),
        .oe_n          (oe_n),
        .in_word       (in_word),
        .txe_n         (txe_n),
        .rxf_n         (rxf_n),
        .rx_valid      (rx_valid),
        .rx_ready      (rx_ready),
        .rx_data       (rx_data),
        .tx_valid      (tx_valid),
        .tx_ready      (tx_ready),
        .tx_data       (tx_data),
        .partial_words (partial_words)
    );

    // Register the offload port flag on arrival, because the spool port
    // sits by the SDRAM pins
    reg offload_port_up;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            offload_port_up <= 1'b0;
        else
            offload_port_up <= offload_up;

    dfl_usb_command u_command (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx_valid       (rx_valid),
        .rx_ready       (rx_ready),
        .rx_data        (rx_data),
        .tx_valid       (tx_valid),
        .tx_ready       (tx_ready),
        .tx_data        (tx_data),
        .bus_req_valid  (bus_req_valid),
        .bus_req_ready  (bus_req_ready),
        .bus_req_write  (bus_req_write),
        .bus_req_addr   (bus_req_addr),
        .bus_req_wdata  (bus_req_wdata),
        .bus_rsp_valid  (bus_rsp_valid),
        .bus_rsp_rdata  (bus_rsp_rdata),
        .bus_rsp_status (bus_rsp_status),
        .port_up        (offload_port_up),
        .req_valid      (offload_req_valid),
        .req_ready      (offload_req_ready),
        .req_addr       (offload_req_addr),
        .rd_valid       (offload_rd_valid),
        .rd_ready       (offload_rd_ready),
        .rd_data        (offload_rd_data),
        .ev_valid       (ev_valid),
        .ev_code        (ev_code),
        .ev_data        (ev_data)
    );

    dfl_regbus_host #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES), .SOURCE_HASH(SOURCE_HASH)) u_host (
        .clk                  (clk),
        .rst_n                (rst_n),
        .req_valid            (bus_req_valid),
        .req_ready            (bus_req_ready),
        .req_write            (bus_req_write),
        .req_addr             (bus_req_addr),
        .req_wdata            (bus_req_wdata),
        .rsp_valid            (bus_rsp_valid),
        .rsp_rdata            (bus_rsp_rdata),
        .rsp_status           (bus_rsp_status),
        .domain_in_reset      (domain_in_reset),
        .domain_stopped       (domain_stopped),
        .pll_locked           (pll_locked),
        .rx_clock_stable      (rx_clock_stable),
        .rx_loss_toggle       (rx_loss_toggle),
        .pll_loss_toggle      (pll_loss_toggle),
        .request_toggle       (request_toggle),
        .bridge_gpio          (usb_gpio),
        .phy_interrupt_n      (phy_int_n),
        .bridge_partial_words (partial_words),
        .target_clk           (target_clk),
        .target_rst_n         (target_rst_n),
        .target_req_valid     (target_req_valid),
        .target_req_ready     (target_req_ready),
        .target_req_write     (target_req_write),
        .target_req_addr      (target_req_addr),
        .target_req_wdata     (target_req_wdata),
        .target_rsp_valid     (target_rsp_valid),
        .target_rsp_rdata     (target_rsp_rdata),
        .target_rsp_error     (target_rsp_error)
    );

endmodule

`default_nettype wire
