// Four-state check of the top-level outputs

`timescale 1ns / 1ps
`default_nettype none

module four_state;

    parameter real CHECK_FROM_US = 50.0;
    parameter real CHECK_UNTIL_US = 400.0;
    parameter LOSS_CYCLES = 250;
    parameter STABLE_CYCLES = 25000;
    parameter PARTIAL_TIMEOUT_MS = 101;
    parameter real BOARD_DELAY_NS = 0.5;

    reg clk_ref = 1'b0;
    reg usb_clk = 1'b0;
    reg rgmii_rxc = 1'b0;
    reg reset_n = 1'b0;

    wire [5:0]  led;
    wire        rgmii_txc;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;
    wire        phy_mdc;
    wire        phy_mdio_in;
    wire        phy_reset_n;
    wire [31:0] usb_data_in;
    wire [3:0]  usb_be_in;
    wire        usb_wr_n;
    wire        usb_rd_n;
    wire        usb_oe_n;
    wire        usb_reset_n;
    wire        usb_wakeup_n;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire [7:0]  sdram_dqm;
    wire [31:0] sdram_errors;
    wire [31:0] sdram_commands;

    // Board clocks, each a little off its nominal frequency
    always #20.0004 clk_ref = !clk_ref;
    always #5.0003 usb_clk = !usb_clk;
    always #3.9998 rgmii_rxc = !rgmii_rxc;

    harness #(
        .LOSS_CYCLES    (LOSS_CYCLES),
        .STABLE_CYCLES  (STABLE_CYCLES),
        .PARTIAL_TIMEOUT_MS (PARTIAL_TIMEOUT_MS),
        .BOARD_DELAY_NS (BOARD_DELAY_NS)
    ) u_harness (
        .clk_ref        (clk_ref),
        .reset_n        (reset_n),
        .led            (led),
        .rgmii_txc      (rgmii_txc),
        .rgmii_txd      (rgmii_txd),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_rxc      (rgmii_rxc),
        .rgmii_rxd      (4'd0),
        .rgmii_rx_ctl   (1'b0),
        .phy_mdc        (phy_mdc),
        .phy_mdio_drive (1'b0),
        .phy_mdio_out   (1'b0),
        .phy_mdio_in    (phy_mdio_in),
        .phy_reset_n    (phy_reset_n),
        .phy_int_n      (1'b1),
        .usb_clk        (usb_clk),
        .usb_data_drive (32'd0),
        .usb_data_oe    (1'b0),
        .usb_be_drive   (4'd0),
        .usb_be_oe      (1'b0),
        .usb_data_bus   (usb_data_in),
        .usb_be_bus     (usb_be_in),
        .usb_txe_n      (1'b0),
        .usb_rxf_n      (1'b1),
        .usb_wr_n       (usb_wr_n),
        .usb_rd_n       (usb_rd_n),
        .usb_oe_n       (usb_oe_n),
        .usb_reset_n    (usb_reset_n),
        .usb_wakeup_n   (usb_wakeup_n),
        .usb_gpio       (2'b00),
        .sdram_cke      (sdram_cke),
        .sdram_cs_n     (sdram_cs_n),
        .sdram_dqm      (sdram_dqm),
        .sdram_errors   (sdram_errors),
        .sdram_commands (sdram_commands)
    );

    // Every output pin of the top that is never released to Z
    wire [5:0]  top_led = u_harness.u_top.led;
    wire [1:0]  top_sdram_clk = u_harness.u_top.sdram_clk;
    wire [12:0] top_sdram_a = u_harness.u_top.sdram_a;
    wire [1:0]  top_sdram_ba = u_harness.u_top.sdram_ba;
    wire [3:0]  top_sdram_command = {u_harness.u_top.sdram_cs_n, u_harness.u_top.sdram_ras_n,
                                     u_harness.u_top.sdram_cas_n, u_harness.u_top.sdram_we_n};

    localparam COUNT = 19;
    reg [8*16-1:0] names [0:COUNT-1];
    reg [15:0]     values [0:COUNT-1];
    reg [15:0]     masks [0:COUNT-1];
    integer        bad [0:COUNT-1];
    integer        index;
    integer        samples;
    integer        failures;

    initial begin
        names[0] = "led";            masks[0] = 16'h003F;
        names[1] = "rgmii_txc";      masks[1] = 16'h0001;
        names[2] = "rgmii_txd";      masks[2] = 16'h000F;
        names[3] = "rgmii_tx_ctl";   masks[3] = 16'h0001;
        names[4] = "phy_mdc";        masks[4] = 16'h0001;
        names[5] = "phy_reset_n";    masks[5] = 16'h0001;
        names[6] = "sdram_clk";      masks[6] = 16'h0003;
        names[7] = "sdram_cke";      masks[7] = 16'h0001;
        names[8] = "sdram_command";  masks[8] = 16'h000F;
        names[9] = "sdram_ba";       masks[9] = 16'h0003;
        names[10] = "sdram_a";       masks[10] = 16'h1FFF;
        names[11] = "sdram_dqm";     masks[11] = 16'h00FF;
        names[12] = "usb_wr_n";      masks[12] = 16'h0001;
        names[13] = "usb_rd_n";      masks[13] = 16'h0001;
        names[14] = "usb_oe_n";      masks[14] = 16'h0001;
        names[15] = "usb_reset_n";   masks[15] = 16'h0001;
        names[16] = "usb_wakeup_n";  masks[16] = 16'h0001;
        names[17] = "phy_mdio";      masks[17] = 16'h0001;
        names[18] = "usb_be";        masks[18] = 16'h000F;
        for (index = 0; index < COUNT; index = index + 1)
            bad[index] = 0;
        samples = 0;
        failures = 0;
    end

    // Gather the outputs; MDIO and the bridge byte enables are only read
    // while nobody drives them, so Z there is a fault too
    always @(*) begin
        values[0] = top_led;
        values[1] = rgmii_txc;
        values[2] = rgmii_txd;
        values[3] = rgmii_tx_ctl;
        values[4] = phy_mdc;
        values[5] = phy_reset_n;
        values[6] = top_sdram_clk;
        values[7] = sdram_cke;
        values[8] = top_sdram_command;
        values[9] = top_sdram_ba;
        values[10] = top_sdram_a;
        values[11] = sdram_dqm;
        values[12] = usb_wr_n;
        values[13] = usb_rd_n;
        values[14] = usb_oe_n;
        values[15] = usb_reset_n;
        values[16] = usb_wakeup_n;
        values[17] = phy_mdio_in;
        values[18] = usb_oe_n === 1'b1 ? 16'd0 : {12'd0, usb_be_in};
    end

    // Plant an unknown on one pin to show that the check can fail
    initial begin
        if ($test$plusargs("plant")) begin
            #(CHECK_FROM_US * 1000.0 + 5000.0);
            $display("four_state: planting X on usb_wr_n");
            force u_harness.u_top.usb_wr_n = 1'bx;
        end
    end

    // Sample both edges of the slowest clock and the fastest
    task sample;
        begin
            samples = samples + 1;
            for (index = 0; index < COUNT; index = index + 1)
                if (^(values[index] & masks[index]) === 1'bx) begin
                    if (bad[index] == 0)
                        $display("four_state: ERROR %0s is %b at %0t", names[index],
                                 values[index] & masks[index], $realtime);
                    bad[index] = bad[index] + 1;
                end
        end
    endtask

    reg checking = 1'b0;
    always @(posedge rgmii_rxc) if (checking) sample;
    always @(negedge rgmii_rxc) if (checking) sample;

    initial begin
        $timeformat(-9, 0, " ns", 0);
        $display("four_state: reset pin low for 2 us");
        #2000;
        reset_n = 1'b1;
        #(CHECK_FROM_US * 1000.0 - 2000.0);
        $display("four_state: checking outputs from %0t, led %b", $realtime, led);
        checking = 1'b1;
        #((CHECK_UNTIL_US - CHECK_FROM_US) * 1000.0);
        checking = 1'b0;
        for (index = 0; index < COUNT; index = index + 1)
            if (bad[index] != 0) begin
                failures = failures + 1;
                $display("four_state: %0s unknown in %0d of %0d samples", names[index], bad[index], samples);
            end
        $display("four_state: %0d samples up to %0t, led %b, %0d SDRAM commands, %0d model errors",
                 samples, $realtime, led, sdram_commands, sdram_errors);
        $display("%0d passed, %0d failed", COUNT - failures, failures);
        if (failures != 0)
            $fatal(1, "four_state: unknown outputs after reset");
        $finish;
    end

endmodule

`default_nettype wire
