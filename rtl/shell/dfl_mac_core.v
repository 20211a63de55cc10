// MAC logic without I/O cells

`default_nettype none

module dfl_mac_core #(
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

    // PHY pins through the I/O cells
    input  wire [4:0]   rx_rise,
    input  wire [4:0]   rx_fall,
    output wire         txc_rise,
    output wire         txc_fall,
    output wire [3:0]   txd_rise,
    output wire [3:0]   txd_fall,
    output wire         tx_ctl,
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

    // Receive domain

    wire        inband_off;
    wire [1:0]  forced_speed;
    wire [47:0] device_mac;
    wire        byte_valid;
    wire [7:0]  byte_data;
    wire        frame_end;
    wire        frame_error;
    wire        status_link;
    wire [1:0]  status_speed;
    wire        status_duplex;
    wire [1:0]  rx_speed = inband_off ? forced_speed : status_speed;

    dfl_rgmii_rx u_rgmii_rx (
        .clk           (clk_rx),
        .rst_n         (rx_rst_n),
        .rise          (rx_rise),
        .fall          (rx_fall),
        .nibble_mode   (rx_speed != 2'd2),
        .byte_valid    (byte_valid),
        .byte_data     (byte_data),
        .frame_end     (frame_end),
        .frame_error   (frame_error),
        .status_link   (status_link),
        .status_speed  (status_speed),
        .status_duplex (status_duplex)
    );

    // Take the millisecond tick and the MDIO link view
    wire rx_tick_level;
    reg  rx_tick_last;
    wire mdio_down_tx;
    wire mdio_down_rx;

    dfl_cdc_sync u_rx_tick (.clk(clk_rx), .rst_n(rx_rst_n), .d(millisecond_toggle), .q(rx_tick_level));
    dfl_cdc_sync u_rx_mdio (.clk(clk_rx), .rst_n(rx_rst_n), .d(mdio_down_tx), .q(mdio_down_rx));

    always @(posedge clk_rx or negedge rx_rst_n) begin
        if (!rx_rst_n)
            rx_tick_last <= 1'b0;
        else
            rx_tick_last <= rx_tick_level;
    end

    wire        link_down = (!inband_off && !status_link) || mdio_down_rx;

    // Register the input-ring port flags on arrival, because the port sits
    // by the SDRAM pins. Both take the same delay, so an acknowledge is
    // always counted before the port is seen down.
    reg         in_port_up;
    reg         in_port_ack;

    always @(posedge clk_rx or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            in_port_up  <= 1'b0;
            in_port_ack <= 1'b0;
        end else begin
            in_port_up  <= in_wr_port_up;
            in_port_ack <= in_wr_wr_ack;
        end
    end
    wire [19:0] in_free_rx;
    wire [19:0] in_commit;
    wire [31:0] committed_block;
    wire        commit_pulse;
    wire        buf_we;
    wire [8:0]  buf_offset;
    wire [63:0] buf_data;
    wire [7:0]  buf_mask;
    wire [9:0]  space;
    wire        record_full;
    wire        frame_commit;
    wire [19:0] frame_end_unit;
    wire [4:0]  frame_bursts;
    wire        frame_block_last;
    wire [31:0] frame_block;
    wire        writer_flush;
    wire        writer_idle;
    wire        ack_valid_rx;
    wire [31:0] ack_block_rx;
    wire        ack_resend_rx;
    wire        ack_skip_rx;
    wire [16:0] ack_length_rx;
    wire [47:0] host_mac_rx;
    wire        host_mac_known;
    wire [15:0] stream;
    wire        stream_open;
    wire [19:0] in_write;
    wire [31:0] credit_total;
    wire [7:0]  abort_code;
    wire [7:0]  abort_count;
    wire        abort_pulse;
    wire        draining;
    wire        abort_ahead;
    wire        count_frame;
    wire        count_fcs_error;
    wire        count_drop;
    wire        count_ack;
    wire        record_request;
    wire [19:0] record_request_unit;
    wire [31:0] record_request_block;
    wire        rewind;
    wire [19:0] rewind_unit;
    wire [31:0] rewind_block;

    // Send each rise of the engine's bad-record flag with its unit and
    // block through a handshake. The request waits while rx is in reset.
    // A reset of either side drops a request that has not arrived, so it is
    // sent again once the crossing is back up, until rx shows that it has
    // taken the rise's serial. rx keeps the serial of the last request that
    // it took and ignores a request that carries it again.
    reg         record_numbered;
    reg         record_number_now;
    reg         record_sent;
    reg         record_serial;
    wire        record_serial_seen;
    wire        record_src_up;
    wire        record_src_ready;
    wire        record_src_busy;
    wire        record_delivered = record_serial_seen == record_serial;
    wire        record_send = record_abort_core && record_numbered && !record_number_now && !record_sent
                              && !record_delivered;

    // Number a rise only with the crossing idle, so that no request of an
    // earlier rise can still reach rx and change the serial it has taken.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            record_numbered   <= 1'b0;
            record_number_now <= 1'b0;
            record_sent       <= 1'b0;
        end else if (!record_abort_core) begin
            record_numbered   <= 1'b0;
            record_number_now <= 1'b0;
            record_sent       <= 1'b0;
        end else begin
            record_number_now <= !record_numbered && !record_src_busy;
            if (!record_src_busy)
                record_numbered <= 1'b1;
            if (record_send && record_src_ready)
                record_sent <= 1'b1;
            else if (!record_src_up)
                record_sent <= 1'b0;
        end
    end

    // Give each rise the serial that rx has not taken last. The serial
    // survives core and rx resets, and it loads only from a flop that the
    // core reset clears, so that the first edge after a reset-pin press
    // cannot move it.
    always @(posedge clk_core or negedge ring_rst_n) begin
        if (!ring_rst_n)
            record_serial <= 1'b0;
        else if (record_number_now)
            record_serial <= !record_serial_seen;
    end

    wire        record_arrived;
    wire        record_request_serial;
    reg         record_serial_rx;

    /* verilator lint_off PINCONNECTEMPTY */
    dfl_cdc_handshake #(.REQ_WIDTH(53), .RSP_WIDTH(1)) u_record (
        .src_clk       (clk_core),
        .src_rst_n     (core_rst_n),
        .src_up        (record_src_up),
        .src_req_valid (record_send),
        .src_req_ready (record_src_ready),
        .src_req_data  ({record_serial, record_unit_core, record_block_core}),
        .src_cancel    (1'b0),
        .src_busy      (record_src_busy),
        .src_rsp_valid (),
        .src_rsp_data  (),
        .dst_clk       (clk_rx),
        .dst_rst_n     (rx_rst_n),
        .dst_up        (),
        .dst_req_valid (record_arrived),
        .dst_req_ready (1'b1),
        .dst_req_data  ({record_request_serial, record_request_unit, record_request_block}),
        .dst_rsp_valid (record_arrived),
        .dst_rsp_data  (1'b0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Drop a request sent again after rx had taken it
    always @(posedge clk_rx or negedge ring_rst_n) begin
        if (!ring_rst_n)
            record_serial_rx <= 1'b0;
        else if (record_arrived)
            record_serial_rx <= record_request_serial;
    end

    assign record_request = record_arrived && record_request_serial != record_serial_rx;

    dfl_cdc_sync u_record_seen (.clk(clk_core), .rst_n(ring_rst_n), .d(record_serial_rx), .q(record_serial_seen));

    // Take the transmit report. It carries the contents loss count, because
    // the receive clock can be stopped for as long as sdram_cold is high.
    reg         tx_report_valid;
    reg  [56:0] tx_report;
    wire        tx_report_dst_valid;
    wire [56:0] tx_report_dst_data;
    wire [7:0]  loss_seen;

    always @(posedge clk_rx or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            tx_report_valid <= 1'b0;
            tx_report       <= 57'd0;
        end else if (tx_report_dst_valid) begin
            tx_report_valid <= 1'b1;
            tx_report       <= tx_report_dst_data;
        end
    end

    dfl_mac_rx #(.TIMEOUT_MS(TIMEOUT_MS)) u_rx (
        .clk              (clk_rx),
        .rst_n            (rx_rst_n),
        .ring_rst_n       (ring_rst_n),
        .byte_valid       (byte_valid),
        .byte_data        (byte_data),
        .frame_end        (frame_end),
        .frame_error      (frame_error),
        .device_mac       (device_mac),
        .link_down        (link_down),
        .tick_ms          (rx_tick_level != rx_tick_last),
        .port_up          (in_port_up),
        .in_free          (in_free_rx),
        .buf_we           (buf_we),
        .buf_offset       (buf_offset),
        .buf_data         (buf_data),
        .buf_mask         (buf_mask),
        .space            (space),
        .record_full      (record_full),
        .frame_commit     (frame_commit),
        .frame_end_unit   (frame_end_unit),
        .frame_bursts     (frame_bursts),
        .frame_block_last (frame_block_last),
        .frame_block      (frame_block),
        .writer_flush     (writer_flush),
        .writer_idle      (writer_idle),
        .in_commit        (in_commit),
        .committed_block  (committed_block),
        .record_request   (record_request),
        .record_request_unit (record_request_unit),
        .record_request_block (record_request_block),
        .loss_count       (tx_report[56:49]),
        .loss_seen        (loss_seen),
        .tx_report_valid  (tx_report_valid),
        .slot_errors      (tx_report[48:33]),
        .done_valid       (tx_report[32]),
        .done_block       (tx_report[31:0]),
        .rewind           (rewind),
        .rewind_unit      (rewind_unit),
        .rewind_block     (rewind_block),
        .ack_valid        (ack_valid_rx),
        .ack_block        (ack_block_rx),
        .ack_resend       (ack_resend_rx),
        .ack_skip         (ack_skip_rx),
        .ack_length       (ack_length_rx),
        .host_mac         (host_mac_rx),
        .host_mac_known   (host_mac_known),
        .stream           (stream),
        .stream_open      (stream_open),
        .in_write         (in_write),
        .credit_total     (credit_total),
        .abort_code       (abort_code),
        .abort_count      (abort_count),
        .abort_pulse      (abort_pulse),
        .draining         (draining),
        .abort_ahead      (abort_ahead),
        .count_frame      (count_frame),
        .count_fcs_error  (count_fcs_error),
        .count_drop       (count_drop),
        .count_ack        (count_ack)
    );

    dfl_ring_writer u_writer (
        .clk              (clk_rx),
        .rst_n            (rx_rst_n),
        .ring_rst_n       (ring_rst_n),
        .flush            (writer_flush),
        .hold             (draining),
        .buf_we           (buf_we),
        .buf_offset       (buf_offset),
        .buf_data         (buf_data),
        .buf_mask         (buf_mask),
        .space            (space),
        .record_full      (record_full),
        .frame_commit     (frame_commit),
        .frame_end        (frame_end_unit),
        .frame_bursts     (frame_bursts),
        .frame_block_last (frame_block_last),
        .frame_block      (frame_block),
        .rewind           (rewind),
        .rewind_unit      (rewind_unit),
        .rewind_block     (rewind_block),
        .in_commit        (in_commit),
        .committed_block  (committed_block),
        .commit_pulse     (commit_pulse),
        .idle             (writer_idle),
        .port_up          (in_port_up),
        .req_valid        (in_wr_req_valid),
        .req_ready        (in_wr_req_ready),
        .req_addr         (in_wr_req_addr),
        .wd_valid         (in_wr_wd_valid),
        .wd_ready         (in_wr_wd_ready),
        .wd_data          (in_wr_wd_data),
        .wd_mask          (in_wr_wd_mask),
        .wr_ack           (in_port_ack)
    );

    dfl_mac_rx_regs u_rx_regs (
        .clk             (clk_rx),
        .rst_n           (rx_rst_n),
        .rb_req_valid    (rb_rx_req_valid),
        .rb_req_ready    (rb_rx_req_ready),
        .rb_req_write    (rb_rx_req_write),
        .rb_req_addr     (rb_rx_req_addr),
        .rb_req_wdata    (rb_rx_req_wdata),
        .rb_rsp_valid    (rb_rx_rsp_valid),
        .rb_rsp_rdata    (rb_rx_rsp_rdata),
        .rb_rsp_error    (rb_rx_rsp_error),
        .inband_off      (inband_off),
        .forced_speed    (forced_speed),
        .device_mac      (device_mac),
        .link_status     ({mdio_down_rx, rx_speed, link_down, status_duplex, status_speed, status_link}),
        .stream          (stream),
        .stream_open     (stream_open),
        .draining        (draining),
        .committed_block (committed_block),
        .abort_code      (abort_code),
        .abort_count     (abort_count),
        .in_write        (in_write),
        .in_commit       (in_commit),
        .credit_total    (credit_total),
        .host_mac        (host_mac_rx),
        .host_mac_known  (host_mac_known),
        .count_frame     (count_frame),
        .count_fcs_error (count_fcs_error),
        .count_drop      (count_drop),
        .count_ack       (count_ack)
    );

    // Hold the latest skip and the latest acknowledge until the crossing
    // takes them, each in its own holder, so that neither drops the other.
    // A waiting skip crosses first.
    reg         skip_pending;
    reg  [31:0] skip_pending_block;
    reg         skip_pending_resend;
    reg  [16:0] skip_pending_length;
    reg         ack_pending;
    reg  [31:0] ack_pending_block;
    reg         ack_pending_resend;
    wire        ack_src_ready;
    wire        skip_launch = skip_pending && ack_src_ready;
    wire        ack_launch = ack_pending && !skip_pending && ack_src_ready;
    wire        skip_arrival = ack_valid_rx && ack_skip_rx;
    wire        ack_arrival = ack_valid_rx && !ack_skip_rx;

    always @(posedge clk_rx or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            skip_pending        <= 1'b0;
            skip_pending_block  <= 32'd0;
            skip_pending_resend <= 1'b0;
            skip_pending_length <= 17'd0;
            ack_pending         <= 1'b0;
            ack_pending_block   <= 32'd0;
            ack_pending_resend  <= 1'b0;
        end else begin
            if (skip_arrival) begin
                skip_pending        <= 1'b1;
                skip_pending_block  <= ack_block_rx;
                skip_pending_resend <= ack_resend_rx || (skip_pending && !skip_launch && skip_pending_resend);
                skip_pending_length <= ack_length_rx;
            end else if (skip_launch) begin
                skip_pending        <= 1'b0;
                skip_pending_resend <= 1'b0;
            end

            if (ack_arrival) begin
                ack_pending        <= 1'b1;
                ack_pending_block  <= ack_block_rx;
                ack_pending_resend <= ack_resend_rx || (ack_pending && !ack_launch && ack_pending_resend);
            end else if (ack_launch) begin
                ack_pending        <= 1'b0;
                ack_pending_resend <= 1'b0;
            end
        end
    end

    wire [50:0] ack_request = skip_pending ? {1'b1, skip_pending_length, skip_pending_resend, skip_pending_block}
                                           : {1'b0, 17'd0, ack_pending_resend, ack_pending_block};

    // Crossings between rx and tx

    localparam REPORT_WIDTH = 205;

    wire [REPORT_WIDTH-1:0] report_fields = {loss_seen, abort_ahead, !link_down, rx_speed, device_mac, host_mac_known, host_mac_rx,
                                             abort_count, abort_code, committed_block, credit_total, stream};
    reg  [REPORT_WIDTH-1:0] report_rx;

    // Copy the report into flops beside its crossing every cycle. The
    // fields come from the register block and the receive side, which the
    // placer spreads apart, and the crossing's load enable fans out to every
    // bit, so a direct path missed rgmii_rxc on the full device.
    always @(posedge clk_rx or negedge rx_rst_n) begin
        if (!rx_rst_n)
            report_rx <= {REPORT_WIDTH{1'b0}};
        else
            report_rx <= report_fields;
    end
    wire                    report_dst_valid;
    wire [REPORT_WIDTH-1:0] report_dst_data;
    wire                    rx_alive;
    wire                    ack_dst_valid;
    wire [50:0]             ack_dst_data;

    /* verilator lint_off PINCONNECTEMPTY */
    dfl_cdc_handshake #(.REQ_WIDTH(REPORT_WIDTH), .RSP_WIDTH(1)) u_report (
        .src_clk       (clk_rx),
        .src_rst_n     (rx_rst_n),
        .src_up        (),
        .src_req_valid (1'b1),
        .src_req_ready (),
        .src_req_data  (report_rx),
        .src_cancel    (1'b0),
        .src_busy      (),
        .src_rsp_valid (),
        .src_rsp_data  (),
        .dst_clk       (clk_mem125),
        .dst_rst_n     (tx_rst_n),
        .dst_up        (rx_alive),
        .dst_req_valid (report_dst_valid),
        .dst_req_ready (1'b1),
        .dst_req_data  (report_dst_data),
        .dst_rsp_valid (report_dst_valid),
        .dst_rsp_data  (1'b0)
    );

    dfl_cdc_handshake #(.REQ_WIDTH(51), .RSP_WIDTH(1)) u_ack (
        .src_clk       (clk_rx),
        .src_rst_n     (rx_rst_n),
        .src_up        (),
        .src_req_valid (skip_pending || ack_pending),
        .src_req_ready (ack_src_ready),
        .src_req_data  (ack_request),
        .src_cancel    (1'b0),
        .src_busy      (),
        .src_rsp_valid (),
        .src_rsp_data  (),
        .dst_clk       (clk_mem125),
        .dst_rst_n     (tx_rst_n),
        .dst_up        (),
        .dst_req_valid (ack_dst_valid),
        .dst_req_ready (1'b1),
        .dst_req_data  (ack_dst_data),
        .dst_rsp_valid (ack_dst_valid),
        .dst_rsp_data  (1'b0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Transmit domain

    // Latch the receive report. Drop it while the crossing is down, so
    // that after an rx reset the link returns only on a report that shows
    // the coming abort.
    reg                     report_valid;
    reg  [REPORT_WIDTH-1:0] report;
    reg                     report_fresh;

    always @(posedge clk_mem125 or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            report_valid <= 1'b0;
            report       <= {8'd0, 2'b00, 2'd2, 193'd0};
            report_fresh <= 1'b0;
        end else if (!rx_alive) begin
            report_valid <= 1'b0;
            report_fresh <= 1'b0;
        end else begin
            report_fresh <= report_dst_valid;
            if (report_dst_valid) begin
                report_valid <= 1'b1;
                report       <= report_dst_data;
            end
        end
    end

    wire [7:0]  report_loss = report[204:197];
    wire        report_draining = report[196];
    wire        report_link = report[195];
    wire [1:0]  report_speed = report[194:193];
    wire [47:0] report_device_mac = report[192:145];
    wire        report_host_known = report[144];
    wire [47:0] report_host_mac = report[143:96];
    wire [7:0]  report_aborts = report[95:88];
    wire [7:0]  report_code = report[87:80];
    wire [31:0] report_block = report[79:48];
    wire [31:0] report_credit = report[47:16];
    wire [15:0] report_stream = report[15:0];

    // Take the tick, the clock-loss flag and the port state
    wire tx_tick_level;
    reg  tx_tick_last;
    wire clock_lost_tx;
    reg  link_last;
    reg  port_last;

    dfl_cdc_sync u_tx_tick (.clk(clk_mem125), .rst_n(tx_rst_n), .d(millisecond_toggle), .q(tx_tick_level));
    dfl_cdc_sync u_tx_lost (.clk(clk_mem125), .rst_n(tx_rst_n), .d(rx_clock_lost), .q(clock_lost_tx));

    reg  link_up;
    reg  out_port_up;
    wire tick_ms_tx = tx_tick_level != tx_tick_last;

    always @(posedge clk_mem125 or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            tx_tick_last <= 1'b0;
            link_up      <= 1'b0;
            link_last    <= 1'b0;
            port_last    <= 1'b0;
            out_port_up  <= 1'b0;
        end else begin
            tx_tick_last <= tx_tick_level;
            link_up      <= report_valid && report_link && rx_alive && !clock_lost_tx;
            link_last    <= link_up;
            port_last    <= out_port_up;

            // Register the output-ring port flag on arrival
            out_port_up  <= out_rd_port_up;
        end
    end

    wire        host_override;
    wire        poll_enable;
    wire [4:0]  phy_address;
    wire [47:0] host_mac_set;
    wire [47:0] host_mac_tx = host_override || !report_host_known ? host_mac_set : report_host_mac;
    wire        ack_skip = ack_dst_valid && ack_dst_data[50];
    wire        restart = (ack_dst_valid && ack_dst_data[32]) || (link_up && !link_last)
                          || (out_port_up && !port_last);

    // Count each SDRAM contents loss and drop the output ring once for it.
    // The drop waits for a receive report that echoes the count, because
    // the report's last committed block is final only once rx has taken the
    // loss. Count and owed flag are kept through tx resets.
    wire        cold_tx;
    reg  [1:0]  cold_settle;
    reg         cold_armed;
    reg  [7:0]  loss_count;
    reg         flush_owed;
    reg         loss_echoed;
    reg         reader_port_up;
    wire        loss_new = cold_settle[1] && cold_tx && cold_armed;
    wire        cold_flush = report_valid && flush_owed && loss_echoed;

    dfl_cdc_sync u_tx_cold (.clk(clk_mem125), .rst_n(tx_rst_n), .d(sdram_cold), .q(cold_tx));

    // Arm only once the flag has been seen low, and clear every kept
    // register to 0. ring_rst_n starts low while mem125 can still be
    // stopped, and the flops then start at 0 whatever their reset value.
    always @(posedge clk_mem125 or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cold_armed <= 1'b0;
            loss_count <= 8'd0;
            flush_owed <= 1'b0;
        end else begin
            if (loss_new) begin
                cold_armed <= 1'b0;
                loss_count <= loss_count + 8'd1;
            end else if (cold_settle[1] && !cold_tx) begin
                cold_armed <= 1'b1;
            end

            if (loss_new)
                flush_owed <= 1'b1;
            else if (cold_flush)
                flush_owed <= 1'b0;
        end
    end

    // Show the read port down to the reader from a tx reset until the
    // synchronized contents flag is valid, and while a drop is owed. The
    // port comes up with mem and tx, long before the SDRAM power-up ends,
    // and a read that it accepts meanwhile waits in the controller and then
    // returns a slot of the lost ring. The port flag is taken from its
    // register here, so that the spool's flag lands in a register.
    always @(posedge clk_mem125 or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            cold_settle    <= 2'b00;
            loss_echoed    <= 1'b0;
            reader_port_up <= 1'b0;
        end else begin
            cold_settle    <= {cold_settle[0], 1'b1};
            loss_echoed    <= report_loss == loss_count && !loss_new;
            reader_port_up <= out_port_up && cold_settle[1] && !flush_owed && !loss_new;
        end
    end

    wire [19:0]  out_done_tx;
    wire [19:0]  out_free;
    wire [31:0]  unacked_block;
    wire [19:0]  send_unit;
    wire         slot_error;
    wire [15:0]  slot_errors;
    wire [31:0]  error_block;
    wire         done_valid;
    wire [31:0]  done_block;
    wire         framer_idle;
    wire         line_idle;
    wire         restarting;
    wire         restart_done;
    wire         frame_valid;
    wire         frame_ready;
    wire [113:0] frame_info;
    wire [8:0]   beat_address;
    wire [63:0]  beat_data;
    wire [9:0]   beats_present;
    wire         release_valid;
    wire [4:0]   release_bursts;

    dfl_ring_reader u_reader (
        .clk            (clk_mem125),
        .rst_n          (tx_rst_n),
        .ring_rst_n     (ring_rst_n),
        .out_done       (out_done_tx),
        .out_free       (out_free),
        .unacked_block  (unacked_block),
        .send_unit      (send_unit),
        .slot_error     (slot_error),
        .slot_errors    (slot_errors),
        .error_block    (error_block),
        .done_valid     (done_valid),
        .done_block     (done_block),
        .ack_valid      (ack_dst_valid && !ack_dst_data[50]),
        .ack_block      (ack_dst_data[31:0]),
        .skip_valid     (ack_skip),
        .skip_block     (ack_dst_data[31:0]),
        .skip_length    (ack_dst_data[49:33]),
        .flush          (cold_flush),
        .flush_block    (report_block + 32'd1),
        .restart        (restart),
        .framer_idle    (framer_idle),
        .restarting     (restarting),
        .restart_done   (restart_done),
        .frame_valid    (frame_valid),
        .frame_ready    (frame_ready),
        .frame_info     (frame_info),
        .beat_address   (beat_address),
        .beat_data      (beat_data),
        .beats_present  (beats_present),
        .release_valid  (release_valid),
        .release_bursts (release_bursts),
        .port_up        (reader_port_up),
        .req_valid      (out_rd_req_valid),
        .req_ready      (out_rd_req_ready),
        .req_addr       (out_rd_req_addr),
        .rd_valid       (out_rd_rd_valid),
        .rd_ready       (out_rd_rd_ready),
        .rd_data        (out_rd_rd_data)
    );

    wire       tx_byte_ready;
    wire       tx_byte_enable;
    wire [7:0] tx_byte_data;
    wire       sent_output;
    wire       sent_credit;
    wire       sent_status;
    wire [15:0] sent_block;

    dfl_mac_tx u_tx (
        .clk            (clk_mem125),
        .rst_n          (tx_rst_n),
        .link_up        (link_up),
        .tick_ms        (tick_ms_tx),
        .report_valid   (report_valid),
        .report_stream  (report_stream),
        .report_credit  (report_credit),
        .report_block   (report_block),
        .report_code    (report_code),
        .report_aborts  (report_aborts),
        .report_draining (report_draining),
        .report_fresh   (report_fresh),
        .error_block    (error_block),
        .host_mac       (host_mac_tx),
        .device_mac     (report_device_mac),
        .frame_valid    (frame_valid),
        .frame_ready    (frame_ready),
        .frame_info     (frame_info),
        .beat_address   (beat_address),
        .beat_data      (beat_data),
        .beats_present  (beats_present),
        .release_valid  (release_valid),
        .release_bursts (release_bursts),
        .framer_idle    (framer_idle),
        .line_idle      (line_idle),
        .byte_ready     (tx_byte_ready),
        .byte_enable    (tx_byte_enable),
        .byte_data      (tx_byte_data),
        .sent_output    (sent_output),
        .sent_credit    (sent_credit),
        .sent_status    (sent_status),
        .sent_block     (sent_block)
    );

    // Take a new speed only between frames
    reg  [1:0] tx_speed;

    always @(posedge clk_mem125 or negedge tx_rst_n) begin
        if (!tx_rst_n)
            tx_speed <= 2'd2;
        else if (line_idle)
            tx_speed <= report_speed;
    end

    dfl_rgmii_tx u_rgmii_tx (
        .clk          (clk_mem125),
        .rst_n        (tx_rst_n),
        .park         (tx_park),
        .clk_txc      (clk_txc),
        .speed        (tx_speed),
        .byte_ready   (tx_byte_ready),
        .byte_enable  (tx_byte_enable),
        .byte_data    (tx_byte_data),
        .txc_rise     (txc_rise),
        .txc_fall     (txc_fall),
        .txd_rise     (txd_rise),
        .txd_fall     (txd_fall),
        .ctl_q        (tx_ctl)
    );

    // MDIO and the transmit registers
    wire        mdio_start;
    wire        mdio_write;
    wire [4:0]  mdio_register;
    wire [15:0] mdio_data;
    wire        mdio_busy;
    wire [15:0] mdio_read_data;
    wire        mdio_link;
    wire        mdio_link_valid;

    reg mdio_down_q;

    // Take the PHY interrupt pin and poll on its falling edge
    wire interrupt_pin;
    reg  interrupt_last;

    dfl_cdc_sync u_tx_interrupt (.clk(clk_mem125), .rst_n(tx_rst_n), .d(phy_int_n), .q(interrupt_pin));

    always @(posedge clk_mem125 or negedge tx_rst_n) begin
        if (!tx_rst_n)
            interrupt_last <= 1'b0;
        else
            interrupt_last <= interrupt_pin;
    end

    always @(posedge clk_mem125 or negedge tx_rst_n) begin
        if (!tx_rst_n)
            mdio_down_q <= 1'b0;
        else
            mdio_down_q <= poll_enable && mdio_link_valid && !mdio_link;
    end

    assign mdio_down_tx = mdio_down_q;

    dfl_mdio u_mdio (
        .clk              (clk_mem125),
        .rst_n            (tx_rst_n),
        .park             (tx_park),
        .start            (mdio_start),
        .write            (mdio_write),
        .phy              (phy_address),
        .register_address (mdio_register),
        .write_data       (mdio_data),
        .busy             (mdio_busy),
        .read_data        (mdio_read_data),
        .poll_enable      (poll_enable),
        .tick_ms          (tick_ms_tx),
        .interrupt        (interrupt_last && !interrupt_pin),
        .poll_link        (mdio_link),
        .poll_valid       (mdio_link_valid),
        .mdc              (phy_mdc),
        .mdio_out         (phy_mdio_out),
        .mdio_enable      (phy_mdio_enable),
        .mdio_in          (phy_mdio_in)
    );

    dfl_mac_tx_regs u_tx_regs (
        .clk             (clk_mem125),
        .rst_n           (tx_rst_n),
        .rb_req_valid    (rb_tx_req_valid),
        .rb_req_ready    (rb_tx_req_ready),
        .rb_req_write    (rb_tx_req_write),
        .rb_req_addr     (rb_tx_req_addr),
        .rb_req_wdata    (rb_tx_req_wdata),
        .rb_rsp_valid    (rb_tx_rsp_valid),
        .rb_rsp_rdata    (rb_tx_rsp_rdata),
        .rb_rsp_error    (rb_tx_rsp_error),
        .host_override   (host_override),
        .poll_enable     (poll_enable),
        .phy_address     (phy_address),
        .host_mac_set    (host_mac_set),
        .mdio_start      (mdio_start),
        .mdio_write      (mdio_write),
        .mdio_register   (mdio_register),
        .mdio_data       (mdio_data),
        .mdio_busy       (mdio_busy),
        .mdio_read_data  (mdio_read_data),
        .mdio_link       (mdio_link),
        .mdio_link_valid (mdio_link_valid),
        .slot_errors     (slot_errors),
        .error_block     (error_block),
        .status          ({report_speed, restarting, slot_error, out_port_up, !rx_alive, clock_lost_tx, link_up}),
        .out_free        (out_free),
        .send_unit       (send_unit),
        .out_done        (out_done_tx),
        .unacked_block   (unacked_block),
        .count_output    (sent_output),
        .count_credit    (sent_credit),
        .count_status    (sent_status),
        .count_restart   (restart_done)
    );

    // Transmit report to rx
    /* verilator lint_off PINCONNECTEMPTY */
    dfl_cdc_handshake #(.REQ_WIDTH(57), .RSP_WIDTH(1)) u_tx_report (
        .src_clk       (clk_mem125),
        .src_rst_n     (tx_rst_n),
        .src_up        (),
        .src_req_valid (1'b1),
        .src_req_ready (),
        .src_req_data  ({loss_count, slot_errors, done_valid, done_block}),
        .src_cancel    (1'b0),
        .src_busy      (),
        .src_rsp_valid (),
        .src_rsp_data  (),
        .dst_clk       (clk_rx),
        .dst_rst_n     (rx_rst_n),
        .dst_up        (),
        .dst_req_valid (tx_report_dst_valid),
        .dst_req_ready (1'b1),
        .dst_req_data  (tx_report_dst_data),
        .dst_rsp_valid (tx_report_dst_valid),
        .dst_rsp_data  (1'b0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Ring pointers to and from core

    // The pointer crossings reset only with the rings, so that a domain
    // reset on either side never shows the other side a pointer of zero
    wire [19:0] in_commit_crossed;

    dfl_cdc_gray #(.WIDTH(20)) u_in_commit (
        .src_clk (clk_rx), .src_rst_n (ring_rst_n), .src_value (in_commit),
        .dst_clk (clk_core), .dst_rst_n (ring_rst_n), .dst_value (in_commit_crossed)
    );

    // Show the engine an empty input ring while a contents loss waits for
    // the receive side's rewind, which a stopped receive clock can put off
    // past the end of the SDRAM power-up. The owed flag falls at least one
    // rx, three tx and two core cycles after the rewind, and four more core
    // cycles cover the Gray crossing of the rewound in_commit.
    wire       flush_owed_core;
    reg        commit_hold;
    reg  [2:0] hold_count;

    dfl_cdc_sync #(.RESET_VALUE(1'b1)) u_core_owed (
        .clk (clk_core), .rst_n (core_rst_n), .d (flush_owed), .q (flush_owed_core)
    );

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            commit_hold <= 1'b1;
            hold_count  <= 3'd0;
        end else if (flush_owed_core) begin
            commit_hold <= 1'b1;
            hold_count  <= 3'd0;
        end else if (hold_count != 3'd4) begin
            hold_count  <= hold_count + 3'd1;
        end else begin
            commit_hold <= 1'b0;
        end
    end

    assign in_commit_core = commit_hold ? in_free_core : in_commit_crossed;
    dfl_cdc_gray #(.WIDTH(20), .SPLIT_DECODE(1)) u_in_free (
        .src_clk (clk_core), .src_rst_n (ring_rst_n), .src_value (in_free_core),
        .dst_clk (clk_rx), .dst_rst_n (ring_rst_n), .dst_value (in_free_rx)
    );
    dfl_cdc_gray #(.WIDTH(20), .SPLIT_DECODE(1)) u_out_done (
        .src_clk (clk_core), .src_rst_n (ring_rst_n), .src_value (out_done_core),
        .dst_clk (clk_mem125), .dst_rst_n (ring_rst_n), .dst_value (out_done_tx)
    );
    dfl_cdc_gray #(.WIDTH(20)) u_out_free (
        .src_clk (clk_mem125), .src_rst_n (ring_rst_n), .src_value (out_free),
        .dst_clk (clk_core), .dst_rst_n (ring_rst_n), .dst_value (out_free_core)
    );

    // Trace events into core
    // Each side picks one event per cycle in table order and registers it
    // in its crossing, so the MAC paths only gain the load of that flop.
    wire        rx_event_valid = abort_pulse || commit_pulse || count_frame || count_ack ||
                                 count_fcs_error || count_drop;
    wire [19:0] rx_event = abort_pulse  ? {4'h1, abort_code, stream[7:0]} :
                           commit_pulse ? {4'h2, committed_block[15:0]} :
                           count_frame  ? {4'h5, frame_block[15:0]} :
                           count_ack    ? {4'h6, ack_block_rx[15:0]} :
                                          {4'h7, 14'd0, count_drop, count_fcs_error};
    wire        tx_event_valid = restart_done || (link_up != link_last) || sent_output || sent_credit ||
                                 sent_status;
    wire [19:0] tx_event = restart_done ? {4'h3, unacked_block[15:0]} :
                           link_up != link_last ? {4'h4, 15'd0, link_up} :
                           sent_output ? {4'h8, sent_block} :
                           sent_credit ? {4'h9, report_credit[15:0]} :
                                         {4'hA, report_code, report_stream[7:0]};

    // Count the events of a side that the select leaves out
    wire [2:0]  rx_event_kinds = {2'd0, abort_pulse} + {2'd0, commit_pulse} + {2'd0, count_frame} +
                                 {2'd0, count_ack} + {2'd0, count_fcs_error || count_drop};
    wire [2:0]  tx_event_kinds = {2'd0, restart_done} + {2'd0, link_up != link_last} + {2'd0, sent_output} +
                                 {2'd0, sent_credit} + {2'd0, sent_status};
    wire [2:0]  rx_event_lost = rx_event_valid ? rx_event_kinds - 3'd1 : 3'd0;
    wire [2:0]  tx_event_lost = tx_event_valid ? tx_event_kinds - 3'd1 : 3'd0;

    wire        rx_event_core_valid;
    wire [19:0] rx_event_core;
    wire        tx_event_core_valid;
    wire [19:0] tx_event_core;

    dfl_trace_cross #(.COUNT_AHEAD(1)) u_rx_events (
        .src_clk    (clk_rx),
        .src_rst_n  (rx_rst_n),
        .src_valid  (rx_event_valid),
        .src_lost   (rx_event_lost),
        .src_code   (rx_event[19:16]),
        .src_data   (rx_event[15:0]),
        .core_clk   (clk_core),
        .core_rst_n (core_rst_n),
        .core_ready (1'b1),
        .core_valid (rx_event_core_valid),
        .core_code  (rx_event_core[19:16]),
        .core_data  (rx_event_core[15:0])
    );

    dfl_trace_cross #(.COUNT_AHEAD(1)) u_tx_events (
        .src_clk    (clk_mem125),
        .src_rst_n  (tx_rst_n),
        .src_valid  (tx_event_valid),
        .src_lost   (tx_event_lost),
        .src_code   (tx_event[19:16]),
        .src_data   (tx_event[15:0]),
        .core_clk   (clk_core),
        .core_rst_n (core_rst_n),
        .core_ready (!rx_event_core_valid),
        .core_valid (tx_event_core_valid),
        .core_code  (tx_event_core[19:16]),
        .core_data  (tx_event_core[15:0])
    );

    assign ev_valid = rx_event_core_valid || tx_event_core_valid;
    assign ev_code  = rx_event_core_valid ? rx_event_core[19:16] : tx_event_core[19:16];
    assign ev_data  = rx_event_core_valid ? rx_event_core[15:0] : tx_event_core[15:0];

endmodule

`default_nettype wire
