// ============================================================================
// fmi_clocks.v : PLLs for core, SRAM, control, transmit and receive
// ============================================================================

module fmi_clocks #(
    // capture phase per bank in eighths of a VCO cycle (1.875 ns / 8)
    parameter CAPTURE_STEPS_A = 7,
    parameter CAPTURE_STEPS_B = 7,
    // receive clock phase in eighths of a VCO cycle (1.6 ns / 8)
    parameter RX_STEPS        = 0
) (
    input  wire clk_25m,
    input  wire rxc_pin,
    input  wire rx_pll_reset,

    output wire clk_core,
    output wire clk_sram,
    output wire clk_capture_a,
    output wire clk_capture_b,
    output wire clk_ctrl,
    output wire clk_tx,
    output wire clk_rx,

    output wire lock_core,
    output wire lock_ctrl,
    output wire lock_rx
);

    // ------------------------------------------------------------- core ----
    // VCO 533.33 MHz from 25 MHz / 3 x 16 with feedback on the 133.33 MHz output
    localparam CORE_DIV = 8;

    (* BEL = "X2/Y94/EHXPLL_LL" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "133.333333" *)
    (* FREQUENCY_PIN_CLKOS = "66.666667" *)
    (* FREQUENCY_PIN_CLKOS2 = "66.666667" *)
    (* FREQUENCY_PIN_CLKOS3 = "66.666667" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV       (3),
        .CLKFB_DIV      (16),
        .FEEDBK_PATH    ("CLKOP"),
        .CLKOP_ENABLE   ("ENABLED"),
        .CLKOP_DIV      (4),
        .CLKOP_CPHASE   (3),
        .CLKOP_FPHASE   (0),
        .CLKOS_ENABLE   ("ENABLED"),
        .CLKOS_DIV      (CORE_DIV),
        .CLKOS_CPHASE   (CORE_DIV - 1),
        .CLKOS_FPHASE   (0),
        .CLKOS2_ENABLE  ("ENABLED"),
        .CLKOS2_DIV     (CORE_DIV),
        .CLKOS2_CPHASE  (CORE_DIV - 1 + CAPTURE_STEPS_A / 8),
        .CLKOS2_FPHASE  (CAPTURE_STEPS_A % 8),
        .CLKOS3_ENABLE  ("ENABLED"),
        .CLKOS3_DIV     (CORE_DIV),
        .CLKOS3_CPHASE  (CORE_DIV - 1 + CAPTURE_STEPS_B / 8),
        .CLKOS3_FPHASE  (CAPTURE_STEPS_B % 8)
    ) core_pll (
        .CLKI         (clk_25m),
        .CLKFB        (clk_sram),
        .CLKOP        (clk_sram),
        .CLKOS        (clk_core),
        .CLKOS2       (clk_capture_a),
        .CLKOS3       (clk_capture_b),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (lock_core),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------ ctrl and tx ----
    // VCO 500 MHz from 25 MHz x 5 with feedback on the 125 MHz output
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "50" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV       (1),
        .CLKFB_DIV      (5),
        .FEEDBK_PATH    ("CLKOP"),
        .CLKOP_ENABLE   ("ENABLED"),
        .CLKOP_DIV      (4),
        .CLKOP_CPHASE   (3),
        .CLKOP_FPHASE   (0),
        .CLKOS_ENABLE   ("ENABLED"),
        .CLKOS_DIV      (10),
        .CLKOS_CPHASE   (9),
        .CLKOS_FPHASE   (0)
    ) ctrl_pll (
        .CLKI         (clk_25m),
        .CLKFB        (clk_tx),
        .CLKOP        (clk_tx),
        .CLKOS        (clk_ctrl),
        .CLKOS2       (),
        .CLKOS3       (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (lock_ctrl),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // --------------------------------------------------------------- rx ----
    // RXC reaches this PLL through fabric routing, no bottom ball being
    // clock-capable. VCO 625 MHz, output 125 MHz.
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* FREQUENCY_PIN_CLKI = "125" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV       (1),
        .CLKFB_DIV      (1),
        .FEEDBK_PATH    ("CLKOP"),
        .CLKOP_ENABLE   ("ENABLED"),
        .CLKOP_DIV      (5),
        .CLKOP_CPHASE   (4 + RX_STEPS / 8),
        .CLKOP_FPHASE   (RX_STEPS % 8),
        .PLLRST_ENA     ("DISABLED")
    ) rx_pll (
        .CLKI         (rxc_pin),
        .CLKFB        (clk_rx),
        .CLKOP        (clk_rx),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .RST          (rx_pll_reset),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (lock_rx),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

endmodule
