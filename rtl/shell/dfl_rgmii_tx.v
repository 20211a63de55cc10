// RGMII transmit and speed bridge

`default_nettype none

module dfl_rgmii_tx (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       park,
    input  wire       clk_txc,

    input  wire [1:0] speed,

    output wire       byte_ready,
    input  wire       byte_enable,
    input  wire [7:0] byte_data,

    output reg        txc_rise,
    output reg        txc_fall,
    output reg  [3:0] txd_rise,
    output reg  [3:0] txd_fall,
    output reg        ctl_q
);

    localparam [1:0] SPEED_1000 = 2'd2;
    localparam [1:0] SPEED_100 = 2'd1;

    // Forwarded clock in the shifted domain
    wire [1:0] txc_speed;
    reg  [5:0] txc_count;
    reg        txc_toggle;
    wire [5:0] txc_period = txc_speed == SPEED_100 ? 6'd5 : 6'd50;
    wire [5:0] txc_strobe_at = txc_speed == SPEED_100 ? 6'd0 : 6'd34;
    wire [6:0] txc_half = {txc_count, 1'b0};

    initial begin
        txc_count = 6'd0;
        txc_rise = 1'b0;
        txc_fall = 1'b0;
        txc_toggle = 1'b0;
    end

    dfl_cdc_sync #(.WIDTH(2)) u_txc_speed (.clk(clk_txc), .rst_n(1'b1), .d(speed), .q(txc_speed));

    // Make TXC at 25 or 2.5 MHz from the shifted clock. TXC rises two
    // cycles after count 0, and a nibble reaches the pins 4.75 cycles after
    // the toggle, so toggles at count 0 (or 34) put each change in the
    // middle of TXC low, 10 ns from either edge at 100 Mb/s. The toggle
    // meets the synchronizer at a fixed phase, 6 ns before its edge.
    always @(posedge clk_txc) begin
        if (txc_speed == SPEED_1000) begin
            txc_count <= 6'd0;
            txc_rise  <= 1'b1;
            txc_fall  <= 1'b0;
        end else begin
            txc_count <= txc_count + 1'b1 == txc_period ? 6'd0 : txc_count + 1'b1;
            txc_rise  <= txc_half < {1'b0, txc_period};
            txc_fall  <= txc_half + 1'b1 < {1'b0, txc_period};
            if (txc_count == txc_strobe_at)
                txc_toggle <= !txc_toggle;
        end
    end

    // Bring the nibble strobe over to the data side
    wire strobe_sync;
    reg  strobe_last;

    // Register the mode and the strobe so that byte_ready leaves a flop
    reg  byte_mode;
    reg  nibble_strobe;

    dfl_cdc_sync #(.STAGES(2)) u_strobe (.clk(clk), .rst_n(rst_n), .d(txc_toggle), .q(strobe_sync));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_last   <= 1'b0;
            byte_mode     <= 1'b1;
            nibble_strobe <= 1'b0;
        end else begin
            strobe_last   <= strobe_sync;
            byte_mode     <= speed == SPEED_1000;
            nibble_strobe <= strobe_sync != strobe_last;
        end
    end


    // Send a byte per cycle at 1000 Mb/s and a nibble per strobe below
    reg       second_nibble;
    reg [3:0] held_nibble;
    reg       held_enable;

    // Take park through a register of its own, because the framer that
    // reads byte_ready is placed away from the pin cells that park drives.
    // park rises a cycle ahead of the reset, so the byte accepted in that
    // cycle belongs to a frame that the reset cuts anyway.
    reg park_seen;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            park_seen <= 1'b1;
        else
            park_seen <= park;

    assign byte_ready = !park_seen && (byte_mode || (nibble_strobe && !second_nibble));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_nibble <= 1'b0;
            held_nibble   <= 4'd0;
            held_enable   <= 1'b0;
        end else if (byte_mode) begin
            second_nibble <= 1'b0;
        end else if (nibble_strobe) begin
            second_nibble <= !second_nibble;
            if (!second_nibble) begin
                held_nibble <= byte_data[7:4];
                held_enable <= byte_enable;
            end
        end
    end

    // Pin registers, idle on park

    always @(posedge clk) begin
        if (park) begin
            txd_rise <= 4'd0;
            txd_fall <= 4'd0;
            ctl_q    <= 1'b0;
        end else if (byte_mode) begin
            txd_rise <= byte_enable ? byte_data[3:0] : 4'd0;
            txd_fall <= byte_enable ? byte_data[7:4] : 4'd0;
            ctl_q    <= byte_enable;
        end else if (nibble_strobe) begin
            txd_rise <= second_nibble ? held_nibble : (byte_enable ? byte_data[3:0] : 4'd0);
            txd_fall <= second_nibble ? held_nibble : (byte_enable ? byte_data[3:0] : 4'd0);
            ctl_q    <= second_nibble ? held_enable : byte_enable;
        end
    end

endmodule

`default_nettype wire
