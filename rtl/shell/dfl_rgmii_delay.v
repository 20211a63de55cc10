// RGMII receive delay

`default_nettype none

module dfl_rgmii_delay #(
    parameter DELAY_RESET = 42
) (
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output wire [3:0] rxd_delayed,
    output wire       rx_ctl_delayed,

    input  wire       loadn,
    input  wire       move,
    input  wire       direction,
    output wire [4:0] flag
);

    wire [4:0] pin = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] delayed;

    // Delay every input by one shared setting, which the knobs step in ref.
    // 42 taps put the middle of the window at 1.0 ns of primary clock
    // network delay, the middle of its assumed range (External Interface
    // Timing, RGMII receive).
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_delay
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_RESET)) u_delay (
                .A         (pin[bit_index]),
                .LOADN     (loadn),
                .MOVE      (move),
                .DIRECTION (direction),
                .Z         (delayed[bit_index]),
                .CFLAG     (flag[bit_index])
            );
        end
    endgenerate

    assign rxd_delayed = delayed[3:0];
    assign rx_ctl_delayed = delayed[4];

endmodule

`default_nettype wire
