// ECP5 primitives for simulation

`timescale 1ns / 1ps
`default_nettype none

module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    // Take 25 ps per step, the nominal figure used in the interface budgets
    assign #(DEL_VALUE * 0.025) Z = A;

endmodule

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output reg  CFLAG
);

    // Take 25 ps per tap, the nominal step of the interface budgets. The
    // port behaviour follows the primitive description, and neither the
    // step nor the behaviour was compared with the device.
    localparam real TAP_NS = 0.025;

    integer taps;
    real    move_rise;
    real    move_fall;

    initial begin
        taps = DEL_VALUE;
        CFLAG = 1'b0;
        Z = 1'b0;
        move_rise = -1000.0;
        move_fall = -1000.0;
    end

    // Reload the default while LOADN is low
    always @(LOADN)
        if (!LOADN) begin
            taps = DEL_VALUE;
            CFLAG = 1'b0;
        end

    // Step once per MOVE pulse, at its falling edge, and stop at the ends
    always @(posedge MOVE) begin
        if (LOADN && $realtime - move_fall < 30.0)
            $display("DELAYF %m: ERROR MOVE low for %0.3f ns between pulses", $realtime - move_fall);
        move_rise = $realtime;
    end

    always @(negedge MOVE) begin
        move_fall = $realtime;
        if (LOADN && move_rise >= 0.0 && $realtime - move_rise < 30.0)
            $display("DELAYF %m: ERROR MOVE high for %0.3f ns", $realtime - move_rise);
        if (LOADN && move_rise >= 0.0) begin
            if (!DIRECTION && taps < 127)
                taps = taps + 1;
            else if (DIRECTION && taps > 0)
                taps = taps - 1;
            CFLAG = DIRECTION ? taps == 0 : taps == 127;
        end
    end

    always @(DIRECTION)
        if (MOVE && LOADN)
            $display("DELAYF %m: ERROR DIRECTION changed while MOVE is high");

    // Carry every edge of A with the delay of the moment it arrived
    real    due [0:7];
    reg     value [0:7];
    integer head;
    integer tail;

    initial begin
        head = 0;
        tail = 0;
    end

    always @(A) begin
        due[tail] = $realtime + taps * TAP_NS;
        value[tail] = A;
        tail = (tail + 1) % 8;
    end

    always begin
        wait (head != tail);
        if (due[head] > $realtime)
            #(due[head] - $realtime);
        Z = value[head];
        head = (head + 1) % 8;
    end

endmodule

module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

module ecp5_sim_io_flop #(
    parameter [0:0] RESET_VALUE = 1'b0
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire LSR,
    output reg  Q
);

    initial Q = RESET_VALUE;

    always @(posedge SCLK)
        if (LSR)
            Q <= RESET_VALUE;
        else if (SP)
            Q <= D;

endmodule

module IFS1P3IX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, CD, output wire Q);
    ecp5_sim_io_flop #(.RESET_VALUE(1'b0)) flop (.D(D), .SP(SP), .SCLK(SCLK), .LSR(CD), .Q(Q));
endmodule

module IFS1P3JX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, PD, output wire Q);
    ecp5_sim_io_flop #(.RESET_VALUE(1'b1)) flop (.D(D), .SP(SP), .SCLK(SCLK), .LSR(PD), .Q(Q));
endmodule

module OFS1P3IX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, CD, output wire Q);
    ecp5_sim_io_flop #(.RESET_VALUE(1'b0)) flop (.D(D), .SP(SP), .SCLK(SCLK), .LSR(CD), .Q(Q));
endmodule

module OFS1P3JX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, PD, output wire Q);
    ecp5_sim_io_flop #(.RESET_VALUE(1'b1)) flop (.D(D), .SP(SP), .SCLK(SCLK), .LSR(PD), .Q(Q));
endmodule

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise;
    reg fall;

    // Capture on both edges, hand both over on the next rising edge
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise <= 1'b0;
            Q0   <= 1'b0;
            Q1   <= 1'b0;
        end else begin
            rise <= D;
            Q0   <= rise;
            Q1   <= fall;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall <= 1'b0;
        else
            fall <= D;

endmodule

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first;
    reg second;
    reg second_late;

    // Send D0 in the high half and D1 in the low half of the cycle
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            second_late <= 1'b0;
        else
            second_late <= second;

    assign Q = SCLK ? first : second_late;

endmodule

module ecp5_sim_pll_output #(
    parameter DIV = 8,
    parameter CPHASE = 7,
    parameter FPHASE = 0
) (
    input  wire        running,
    input  wire [31:0] vco_ps,
    input  wire [31:0] steps,
    output reg         clk
);

    real    period;
    real    offset;
    real    adjust;
    integer applied;

    initial clk = 1'b0;

    // Start at the phase offset, then toggle each half period. A dynamic
    // phase step lengthens or shortens the next low half by an eighth of the
    // VCO period.
    always @(posedge running) begin
        period = vco_ps * DIV / 1000.0;
        offset = vco_ps * ((CPHASE - (DIV - 1)) + FPHASE / 8.0) / 1000.0;

        // Start with the dynamic steps taken so far, which a lock loss keeps
        if ($signed(steps) != 0) begin
            offset = offset + $signed(steps) * vco_ps / 8000.0;
            while (offset >= period)
                offset = offset - period;
            while (offset < 0.0)
                offset = offset + period;
        end
        applied = steps;
        if (offset > 0.0)
            #(offset);
        while (running) begin
            clk = 1'b1;
            #(period / 2.0);
            clk = 1'b0;
            adjust = running ? ($signed(steps) - applied) * vco_ps / 8000.0 : 0.0;
            applied = steps;
            if (period / 2.0 + adjust < 0.001)
                adjust = 0.001 - period / 2.0;
            #(period / 2.0 + adjust);
        end
    end

endmodule

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter STDBY_ENABLE = "DISABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // Lock after 16 input cycles, with every output started together
    real      last_edge;
    integer   edges;
    reg       running;
    reg [31:0] vco_ps;

    initial begin
        last_edge = -1.0;
        edges = 0;
        running = 1'b0;
        LOCK = 1'b0;
        vco_ps = 32'd0;
    end

    // Let a testbench drop the lock without RST, as a disturbed input clock
    // does, so that the dynamic phase steps are kept
    wire unlock = 1'b0;

    always @(posedge CLKI or posedge RST or posedge unlock) begin
        if (RST || unlock) begin
            edges = 0;
            last_edge = -1.0;
            running = 1'b0;
            LOCK = 1'b0;
        end else begin
            if (last_edge >= 0.0)
                vco_ps = ($realtime - last_edge) * 1000.0 * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
            last_edge = $realtime;
            edges = edges + 1;
            if (edges == 8)
                running = 1'b1;
            if (edges == 16)
                LOCK = 1'b1;
        end
    end

    // Count dynamic phase steps per output, later for PHASEDIR 0. PHASESEL
    // 0 to 3 selects CLKOS, CLKOS2, CLKOS3 and CLKOP. RST restores the static
    // phases.
    reg [31:0] op_steps;
    reg [31:0] os_steps;
    reg [31:0] os2_steps;
    reg [31:0] os3_steps;
    real       step_fall;

    initial begin
        op_steps = 32'd0;
        os_steps = 32'd0;
        os2_steps = 32'd0;
        os3_steps = 32'd0;
        step_fall = -1000.0;
    end

    always @(posedge RST) begin
        op_steps = 32'd0;
        os_steps = 32'd0;
        os2_steps = 32'd0;
        os3_steps = 32'd0;
    end

    always @(negedge PHASESTEP)
        step_fall = $realtime;

    always @(posedge PHASESTEP)
        if (DPHASE_SOURCE == "ENABLED" && !RST && step_fall >= 0.0) begin
            if ($realtime - step_fall < 4.0 * vco_ps / 1000.0)
                $display("EHXPLLL %m: ERROR PHASESTEP low for %0.3f ns", $realtime - step_fall);
            case ({PHASESEL1, PHASESEL0})
                2'd0: os_steps = PHASEDIR ? os_steps - 1 : os_steps + 1;
                2'd1: os2_steps = PHASEDIR ? os2_steps - 1 : os2_steps + 1;
                2'd2: os3_steps = PHASEDIR ? os3_steps - 1 : os3_steps + 1;
                default: op_steps = PHASEDIR ? op_steps - 1 : op_steps + 1;
            endcase
        end

    ecp5_sim_pll_output #(.DIV(CLKOP_DIV), .CPHASE(CLKOP_CPHASE), .FPHASE(CLKOP_FPHASE))
        u_op (.running(running), .vco_ps(vco_ps), .steps(op_steps), .clk(CLKOP));
    ecp5_sim_pll_output #(.DIV(CLKOS_DIV), .CPHASE(CLKOS_CPHASE), .FPHASE(CLKOS_FPHASE))
        u_os (.running(running), .vco_ps(vco_ps), .steps(os_steps), .clk(CLKOS));
    ecp5_sim_pll_output #(.DIV(CLKOS2_DIV), .CPHASE(CLKOS2_CPHASE), .FPHASE(CLKOS2_FPHASE))
        u_os2 (.running(running), .vco_ps(vco_ps), .steps(os2_steps), .clk(CLKOS2));
    ecp5_sim_pll_output #(.DIV(CLKOS3_DIV), .CPHASE(CLKOS3_CPHASE), .FPHASE(CLKOS3_FPHASE))
        u_os3 (.running(running), .vco_ps(vco_ps), .steps(os3_steps), .clk(CLKOS3));

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

endmodule

`default_nettype wire
