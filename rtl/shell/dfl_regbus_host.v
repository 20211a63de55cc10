// Register-bus host port

`default_nettype none

module dfl_regbus_host #(
    parameter TIMEOUT_CYCLES = 1024,
    parameter [31:0] SOURCE_HASH = 32'd0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_write,
    input  wire [15:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output reg          rsp_valid,
    output reg  [31:0]  rsp_rdata,
    output reg  [7:0]   rsp_status,

    // Reset and clock status from ref, one bit per domain: core, mem, tx, rx, usb
    input  wire [4:0]   domain_in_reset,
    input  wire [4:0]   domain_stopped,
    input  wire         pll_locked,
    input  wire         rx_clock_stable,
    input  wire         rx_loss_toggle,
    input  wire         pll_loss_toggle,
    output reg  [4:0]   request_toggle,

    input  wire [1:0]   bridge_gpio,
    input  wire         phy_interrupt_n,
    input  wire [15:0]  bridge_partial_words,

    // Targets 1 to 6: engine, trace, SDRAM, MAC transmit, MAC receive, knobs
    input  wire [5:0]   target_clk,
    input  wire [5:0]   target_rst_n,
    output wire [5:0]   target_req_valid,
    input  wire [5:0]   target_req_ready,
    output wire [5:0]   target_req_write,
    output wire [95:0]  target_req_addr,
    output wire [191:0] target_req_wdata,
    input  wire [5:0]   target_rsp_valid,
    input  wire [191:0] target_rsp_rdata,
    input  wire [5:0]   target_rsp_error
);

    localparam [31:0] IDENTITY = 32'h4446_4C00;
    localparam [31:0] VERSION = 32'h0001_0104;

    localparam [7:0] STATUS_OK = 8'h00;
    localparam [7:0] STATUS_NOT_DECODED = 8'h01;
    localparam [7:0] STATUS_IN_RESET = 8'h02;
    localparam [7:0] STATUS_CLOCK_STOPPED = 8'h03;
    localparam [7:0] STATUS_TIMEOUT = 8'h04;

    localparam TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

    // Bring the ref status into usb
    wire [4:0] in_reset;
    wire [4:0] stopped;
    wire       locked;
    wire       rx_stable;
    wire       rx_loss;
    wire       pll_loss;
    wire [1:0] gpio;
    wire       phy_interrupt;

    dfl_cdc_sync #(.WIDTH(15), .RESET_VALUE(15'h7FE1)) u_status_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({domain_in_reset, domain_stopped, pll_locked, rx_clock_stable, bridge_gpio, phy_interrupt_n}),
        .q     ({in_reset, stopped, locked, rx_stable, gpio, phy_interrupt})
    );

    reg rx_loss_last;
    reg pll_loss_last;
    wire rx_loss_seen;
    wire pll_loss_seen;

    dfl_cdc_sync #(.WIDTH(2)) u_event_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({rx_loss_toggle, pll_loss_toggle}),
        .q     ({rx_loss_seen, pll_loss_seen})
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rx_loss_last  <= 1'b0;
            pll_loss_last <= 1'b0;
        end else begin
            rx_loss_last  <= rx_loss_seen;
            pll_loss_last <= pll_loss_seen;
        end

    // The first sample after a usb reset can show an old toggle as an event
    reg events_armed;
    assign rx_loss = events_armed && (rx_loss_seen ^ rx_loss_last);
    assign pll_loss = events_armed && (pll_loss_seen ^ pll_loss_last);

    // Decode the target
    wire [3:0] target = req_addr[15:12];
    wire local_access = target == 4'd0;
    wire mapped = target >= 4'd1 && target <= 4'd6;
    wire [2:0] index = target[2:0] - 3'd1;

    // Crossings to the targets
    wire [5:0]   src_up;
    wire [5:0]   src_ready;
    wire [5:0]   src_rsp_valid;
    wire [197:0] src_rsp_data;
    reg  [5:0]   src_valid;
    reg  [5:0]   src_cancel;
    reg  [48:0]  request;

    genvar target_index;
    generate
        for (target_index = 0; target_index < 6; target_index = target_index + 1) begin : g_target
            wire [48:0] dst_data;

            /* verilator lint_off PINCONNECTEMPTY */
            dfl_cdc_handshake #(.REQ_WIDTH(49), .RSP_WIDTH(33)) u_crossing (
                .src_clk       (clk),
                .src_rst_n     (rst_n),
                .src_up        (src_up[target_index]),
                .src_req_valid (src_valid[target_index]),
                .src_req_ready (src_ready[target_index]),
                .src_req_data  (request),
                .src_cancel    (src_cancel[target_index]),
                .src_busy      (),
                .src_rsp_valid (src_rsp_valid[target_index]),
                .src_rsp_data  (src_rsp_data[33*target_index +: 33]),
                .dst_clk       (target_clk[target_index]),
                .dst_rst_n     (target_rst_n[target_index]),
                .dst_up        (),
                .dst_req_valid (target_req_valid[target_index]),
                .dst_req_ready (target_req_ready[target_index]),
                .dst_req_data  (dst_data),
                .dst_rsp_valid (target_rsp_valid[target_index]),
                .dst_rsp_data  ({target_rsp_error[target_index],
                                 target_rsp_rdata[32*target_index +: 32]})
            );
            /* verilator lint_on PINCONNECTEMPTY */

            assign target_req_write[target_index] = dst_data[48];
            assign target_req_addr[16*target_index +: 16] = dst_data[47:32];
            assign target_req_wdata[32*target_index +: 32] = dst_data[31:0];
        end
    endgenerate

    // Count a domain in reset until its crossings are up again, so that the
    // first access after RESET_STATUS clears is served
    wire [4:0] crossing_down = {1'b0, !src_up[4], !src_up[3], !src_up[2], !(src_up[1] && src_up[0])};
    wire [4:0] held = in_reset | crossing_down;

    // Keep the state of each target's domain in a register, one cycle late,
    // so that the decision on a request is a short path. The knobs live in
    // ref, which is never down while this port runs.
    reg  [5:0] target_stopped;
    reg  [5:0] target_down;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            target_stopped <= 6'h3F;
            target_down    <= 6'h3F;
        end else begin
            target_stopped <= {1'b0, stopped[3], stopped[2], stopped[1], stopped[0], stopped[0]};
            target_down    <= {1'b0, held[3], held[2], held[1], held[0], held[0]} | ~src_up;
        end

    // Local registers
    reg  [31:0] scratch;
    reg  [15:0] timeouts;
    reg  [15:0] rx_losses;
    reg  [15:0] pll_losses;
    reg  [31:0] local_rdata;
    reg         local_hit;

    always @(*) begin
        local_hit = 1'b1;
        case (req_addr[11:0])
            12'h000: local_rdata = IDENTITY;
            12'h004: local_rdata = VERSION;
            12'h008: local_rdata = scratch;
            12'h010: local_rdata = 32'd0;
            12'h014: local_rdata = {27'd0, held};
            12'h018: local_rdata = {19'd0, stopped, 5'd0, rx_stable, !stopped[3], locked};
            12'h01C: local_rdata = {16'd0, rx_losses};
            12'h020: local_rdata = {16'd0, pll_losses};
            12'h024: local_rdata = {16'd0, timeouts};
            12'h028: local_rdata = {13'd0, phy_interrupt, gpio, bridge_partial_words};
            12'h02C: local_rdata = SOURCE_HASH;
            default: begin
                local_rdata = 32'd0;
                local_hit = 1'b0;
            end
        endcase
    end

    // Request toggles survive a usb reset, so that the reset of usb itself
    // and every later request is seen once by ref.
    initial request_toggle = 5'd0;

    always @(posedge clk)
        if (req_valid && req_ready && local_access && req_write && req_addr[11:0] == 12'h010)
            request_toggle <= request_toggle ^ req_wdata[4:0];

    // Serve one access at a time
    reg                  busy;
    reg  [2:0]           busy_index;
    reg  [TIMER_BITS-1:0] timer;

    assign req_ready = !busy && !rsp_valid;

    wire [32:0] answer = src_rsp_data[33*busy_index +: 33];
    wire [31:0] error_word = {16'hDEAD, 12'd0, target};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            busy_index   <= 3'd0;
            timer        <= {TIMER_BITS{1'b0}};
            src_valid    <= 6'd0;
            src_cancel   <= 6'd0;
            request      <= 49'd0;
            rsp_valid    <= 1'b0;
            rsp_rdata    <= 32'd0;
            rsp_status   <= STATUS_OK;
            scratch      <= 32'd0;
            timeouts     <= 16'd0;
            rx_losses    <= 16'd0;
            pll_losses   <= 16'd0;
            events_armed <= 1'b0;
        end else begin
            events_armed <= 1'b1;
            rsp_valid  <= 1'b0;
            src_cancel <= 6'd0;

            if (rx_loss && rx_losses != 16'hFFFF)
                rx_losses <= rx_losses + 1'b1;
            if (pll_loss && pll_losses != 16'hFFFF)
                pll_losses <= pll_losses + 1'b1;

            if (req_valid && req_ready) begin
                rsp_rdata  <= error_word;
                rsp_status <= STATUS_OK;
                if (local_access) begin
                    rsp_valid <= 1'b1;
                    rsp_rdata <= req_write ? 32'd0 : local_rdata;

                    // Refuse a write that no register takes
                    if (!local_hit || (req_write && req_addr[11:0] != 12'h008 && req_addr[11:0] != 12'h010))
                        rsp_status <= STATUS_NOT_DECODED;
                    if (req_write && req_addr[11:0] == 12'h008)
                        scratch <= req_wdata;
                end else if (!mapped) begin
                    rsp_valid  <= 1'b1;
                    rsp_status <= STATUS_NOT_DECODED;
                end else if (target_stopped[index]) begin
                    rsp_valid  <= 1'b1;
                    rsp_status <= STATUS_CLOCK_STOPPED;
                end else if (target_down[index] || !src_up[index]) begin
                    rsp_valid  <= 1'b1;
                    rsp_status <= STATUS_IN_RESET;
                end else begin
                    busy       <= 1'b1;
                    busy_index <= index;
                    timer      <= {TIMER_BITS{1'b0}};
                    request    <= {req_write, req_addr, req_wdata};
                    src_valid[index] <= 1'b1;
                end
            end

            // Wait for the answer or give up
            if (busy) begin
                timer <= timer + 1'b1;
                if (src_valid[busy_index] && src_ready[busy_index])
                    src_valid[busy_index] <= 1'b0;
                if (!src_up[busy_index]) begin
                    busy       <= 1'b0;
                    rsp_valid  <= 1'b1;
                    rsp_status <= STATUS_IN_RESET;
                    src_valid  <= 6'd0;
                end else if (src_rsp_valid[busy_index]) begin
                    busy      <= 1'b0;
                    rsp_valid <= 1'b1;
                    if (answer[32]) begin
                        rsp_status <= STATUS_NOT_DECODED;
                    end else begin
                        rsp_rdata <= request[48] ? 32'd0 : answer[31:0];
                    end
                end else if (timer == TIMEOUT_CYCLES[TIMER_BITS-1:0] - 1'b1) begin
                    busy       <= 1'b0;
                    rsp_valid  <= 1'b1;
                    rsp_status <= STATUS_TIMEOUT;
                    src_valid  <= 6'd0;
                    src_cancel[busy_index] <= 1'b1;
                    if (timeouts != 16'hFFFF)
                        timeouts <= timeouts + 1'b1;
                end
            end
        end
    end

endmodule

`default_nettype wire
