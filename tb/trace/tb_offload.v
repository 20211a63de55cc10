// Trace offload testbench of the bridge's command decoder

`timescale 1ns / 1ps

module tb_offload;

    localparam RING  = 8388608;
    localparam CASES = 400;

    integer seed = 1;
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5.0 clk = ~clk;

    // Command decoder alone
    reg         rx_valid = 1'b0;
    wire        rx_ready;
    reg  [31:0] rx_data = 32'd0;
    wire        tx_valid;
    reg         tx_ready = 1'b0;
    wire [31:0] tx_data;
    wire        bus_req_valid;
    reg         bus_req_ready = 1'b0;
    wire        bus_req_write;
    wire [15:0] bus_req_addr;
    wire [31:0] bus_req_wdata;
    reg         bus_rsp_valid = 1'b0;
    reg  [31:0] bus_rsp_rdata = 32'd0;
    reg  [7:0]  bus_rsp_status = 8'd0;
    reg         port_up = 1'b1;
    wire        req_valid;
    reg         req_ready = 1'b0;
    wire [20:0] req_addr;
    reg         rd_valid = 1'b0;
    wire        rd_ready;
    reg  [63:0] rd_data = 64'd0;
    wire        ev_valid;
    wire [3:0]  ev_code;
    wire [15:0] ev_data;

    dfl_usb_command dut (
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
        .port_up        (port_up),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_addr       (req_addr),
        .rd_valid       (rd_valid),
        .rd_ready       (rd_ready),
        .rd_data        (rd_data),
        .ev_valid       (ev_valid),
        .ev_code        (ev_code),
        .ev_data        (ev_data)
    );

    function integer draw(input integer range);
        draw = $unsigned($random(seed)) % range;
    endfunction

    // Trace registers as the register bus would answer them
    reg [31:0] control;
    integer    written;
    integer    issued;
    reg [7:0]  fail_read;
    integer    reads;
    reg [15:0] read_order [0:3];

    always @(posedge clk) begin
        bus_rsp_valid <= 1'b0;
        bus_req_ready <= draw(3) != 0;
        if (bus_req_valid && bus_req_ready) begin
            if (reads < 4)
                read_order[reads] = bus_req_addr;
            reads = reads + 1;
            bus_rsp_valid <= 1'b1;
            bus_rsp_status <= reads == fail_read ? 8'h03 : 8'h00;
            case (bus_req_addr)
                16'h2000: bus_rsp_rdata <= control;
                16'h2014: bus_rsp_rdata <= issued;
                16'h2020: bus_rsp_rdata <= written;
                default: bus_rsp_rdata <= 32'hDEAD_BEEF;
            endcase
            if (bus_req_write) begin
                errors = errors + 1;
                $display("tb: FAIL the offload wrote register %h", bus_req_addr);
            end
        end
    end

    // Offload port: eight beats per burst, each word naming its position
    reg [20:0] burst_queue [0:15];
    integer    burst_head = 0;
    integer    burst_tail = 0;
    integer    beat = 0;
    integer    position;

    always @(posedge clk) begin
        req_ready <= draw(4) != 0;
        if (req_valid && req_ready) begin
            burst_queue[burst_tail % 16] = req_addr;
            burst_tail = burst_tail + 1;
        end
        if (rd_valid && rd_ready) begin
            beat = beat + 1;
            if (beat == 8) begin
                beat = 0;
                burst_head = burst_head + 1;
            end
        end
        if (burst_tail > burst_head && draw(5) != 0) begin
            position = (burst_queue[burst_head % 16] - 21'h10_0000) * 8 + beat;
            rd_valid <= 1'b1;
            rd_data <= {8'hA5, position[23:0], 8'h5A, position[23:0]};
        end else
            rd_valid <= 1'b0;
    end

    // Reply words
    reg [31:0] reply [0:2047];
    integer    reply_count = 0;

    always @(posedge clk) begin
        tx_ready <= draw(4) != 0;
        if (tx_valid && tx_ready) begin
            if (reply_count < 2048)
                reply[reply_count] = tx_data;
            reply_count = reply_count + 1;
        end
    end

    // Expected rule of a beat at ring position p
    function shown(input integer p, input reg [31:0] flags, input integer w, input integer i);
        begin
            if (!flags[5])
                shown = p < w;
            else if (!flags[0] || flags[2])
                shown = w <= i ? (p < w || p >= i) : (p < w && p >= i);
            else
                shown = p < w && w <= i;
        end
    endfunction

    // Run one offload command and check its reply
    integer returned_total = 0;
    integer hidden_total = 0;
    integer wrapped_cases = 0;

    task offload(input integer start_burst, input integer bursts, input reg [7:0] tag);
        integer k;
        integer waited;
        integer expected_words;
        integer p;
        reg [31:0] high;
        reg [31:0] low;
        reg [7:0]  status;
        begin
            reply_count = 0;
            reads = 0;
            expected_words = fail_read != 0 ? 4 : 4 + 16 * bursts;
            @(posedge clk);
            #1 rx_valid = 1'b1;
            rx_data = {8'h03, tag, bursts[15:0]};
            @(posedge clk);
            while (!rx_ready) @(posedge clk);
            #1 rx_data = 32'h0010_0000 | start_burst;
            @(posedge clk);
            while (!rx_ready) @(posedge clk);
            #1 rx_valid = 1'b0;
            waited = 0;
            while (reply_count < expected_words && waited < 20000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            repeat (20) @(posedge clk);
            if (reply_count != expected_words) begin
                errors = errors + 1;
                $display("tb: FAIL %0d reply words, expected %0d", reply_count, expected_words);
            end else begin
                status = fail_read != 0 ? 8'h03 : 8'h00;
                if (reply[0] !== {8'h83, tag, status, 8'h00}) begin
                    errors = errors + 1;
                    $display("tb: FAIL reply header %h", reply[0]);
                end
                if (fail_read == 0 && (read_order[0] !== 16'h2000 || read_order[1] !== 16'h2020 ||
                                       read_order[2] !== 16'h2014 || reads != 3)) begin
                    errors = errors + 1;
                    $display("tb: FAIL register reads %h %h %h, %0d in all", read_order[0], read_order[1],
                             read_order[2], reads);
                end
                for (k = 0; fail_read == 0 && k < 8 * bursts; k = k + 1) begin
                    p = (start_burst * 8 + k) % RING;
                    high = reply[2 + 2 * k + 1];
                    low = reply[2 + 2 * k];
                    if (shown(p, control, written, issued)) begin
                        returned_total = returned_total + 1;
                        if (high !== {8'hA5, p[23:0]} || low !== {8'h5A, p[23:0]}) begin
                            errors = errors + 1;
                            if (errors <= 8)
                                $display("tb: FAIL position %0d returned %h %h (CONTROL %h WRITTEN %0d ISSUED %0d)",
                                         p, high, low, control, written, issued);
                        end
                    end else begin
                        hidden_total = hidden_total + 1;
                        if (high !== 32'd0 || low !== 32'd0) begin
                            errors = errors + 1;
                            if (errors <= 8)
                                $display("tb: FAIL position %0d returned %h %h, expected zero words (CONTROL %h WRITTEN %0d ISSUED %0d)",
                                         p, high, low, control, written, issued);
                        end
                    end
                end
                if (reply[expected_words - 2] !== {8'h84, tag, status, 8'h00} ||
                    reply[expected_words - 1] !== (fail_read != 0 ? 0 : 8 * bursts)) begin
                    errors = errors + 1;
                    $display("tb: FAIL trailer %h %h", reply[expected_words - 2], reply[expected_words - 1]);
                end
            end
        end
    endtask

    // Pick a position near one of the edges that the rule has
    function integer near(input integer anchor);
        near = (anchor + RING + draw(48) - 24) % RING;
    endfunction

    integer n;
    integer start_burst;
    integer bursts;
    integer kind;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("tb: offload seed %0d", seed);
        fail_read = 0;
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // Random captures against the rule, with starts near its edges
        errors = 0;
        for (n = 0; n < CASES; n = n + 1) begin
            kind = draw(6);
            control = 32'd0;
            control[0] = draw(2);
            control[2] = draw(2);
            control[5] = kind != 0;
            issued = draw(4) == 0 ? draw(64) : draw(4) == 0 ? RING - 1 - draw(64) : draw(RING);
            case (kind)
                0: written = issued - draw(issued < 80 ? issued + 1 : 80);
                1: written = issued;
                2: written = (issued + RING - draw(100)) % RING;
                3: written = (issued + RING - draw(RING)) % RING;
                4: written = (issued + 1 + draw(40)) % RING;
                default: written = draw(2) == 0 ? 0 : (issued + RING - draw(3000)) % RING;
            endcase
            if (kind != 0)
                wrapped_cases = wrapped_cases + 1;
            case (draw(5))
                0: start_burst = near(written) / 8;
                1: start_burst = near(issued) / 8;
                2: start_burst = near(0) / 8;
                3: start_burst = draw(RING / 8);
                default: start_burst = near(draw(2) == 0 ? written : issued) / 8;
            endcase
            bursts = 1 + draw(12);
            offload(start_burst, bursts, n[7:0]);
        end
        $display("tb: %0d offloads, %0d of wrapped captures, %0d beats returned, %0d sent as zero words",
                 CASES, wrapped_cases, returned_total, hidden_total);
        if (returned_total == 0 || hidden_total == 0)
            errors = errors + 1;
        if (errors == 0) begin
            passed = passed + 1;
            $display("check offload positions against the rule: pass");
        end else begin
            failed = failed + 1;
            $display("check offload positions against the rule: FAIL, %0d error(s)", errors);
        end

        // A failed register read ends the command with its status and no data
        errors = 0;
        for (n = 1; n <= 3; n = n + 1) begin
            fail_read = n;
            control = 32'h25;
            written = 100;
            issued = 200;
            offload(draw(RING / 8), 4, 8'hF0 + n[7:0]);
        end
        fail_read = 0;
        if (errors == 0) begin
            passed = passed + 1;
            $display("check offload with a failed register read: pass");
        end else begin
            failed = failed + 1;
            $display("check offload with a failed register read: FAIL, %0d error(s)", errors);
        end

        $display("trace-tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200_000_000;
        $display("tb: FAIL time-out");
        $display("trace-tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
