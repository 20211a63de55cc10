// System PLL

`default_nettype none

module dfl_pll #(
    parameter SDRAM_CPHASE = 5,
    parameter SDRAM_FPHASE = 0
) (
    input  wire clk_ref,
    input  wire reset,
    input  wire phase_step,
    output wire clk_mem125,
    output wire clk_sdram,
    output wire clk_txc,
    output wire clk_core,
    output wire locked
);

    // Multiply 25 MHz by 20 into a 500 MHz VCO. Each output divides it, and
    // one CPHASE step is one VCO period (2 ns, 90 degrees at 125 MHz). The
    // loop-filter attributes are the values the Trellis PLL calculator
    // gives for this VCO range. Dynamic phase steps move CLKOS alone, one
    // eighth of a VCO period later per PHASESTEP pulse, so the feedback from
    // CLKOP and the lock never move.
    /* verilator lint_off PINCONNECTEMPTY */
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* FREQUENCY_PIN_CLKOS3 = "50" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("ENABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("ENABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (4),
        .CLKOS_CPHASE     (SDRAM_CPHASE),
        .CLKOS_FPHASE     (SDRAM_FPHASE),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (4),
        .CLKOS2_CPHASE    (4),
        .CLKOS2_FPHASE    (0),
        .CLKOS3_ENABLE    ("ENABLED"),
        .CLKOS3_DIV       (10),
        .CLKOS3_CPHASE    (9),
        .CLKOS3_FPHASE    (0)
    ) u_pll (
        .CLKI         (clk_ref),
        .CLKFB        (clk_mem125),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (phase_step),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (reset),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_mem125),
        .CLKOS        (clk_sdram),
        .CLKOS2       (clk_txc),
        .CLKOS3       (clk_core),
        .LOCK         (locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
