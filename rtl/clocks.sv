// PLL0 and PLL1, both from the 25 MHz oscillator
/* verilator lint_off PINCONNECTEMPTY */
module clocks (
  input  logic clk_osc,
  input  logic txc_phase_step,
  input  logic txc_phase_direction,
  output logic clk_sys,
  output logic clk_sys90,
  output logic clk_sol,
  output logic clk_dac,
  output logic clk_mem,
  output logic clk_mem_pin,
  output logic pll0_locked,
  output logic pll1_locked
);

  // A CPHASE of DIV - 1 is zero phase. Each further CPHASE step delays the
  // output by one VCO period and each FPHASE step by an eighth of one.

  // PLL0, VCO 750 MHz, feedback from CLKOP. It is placed at the lower-left
  // PLL because the oscillator ball (LLC_GPLL0T_IN) feeds only that one
  // directly, and nextpnr would otherwise give the dedicated input to PLL1.
  // CLKOS starts at its static phase and is then stepped from clk_sys.
  // PHASESEL stays at CLKOS (00) so the feedback output is never stepped, and
  // PHASELOADREG is held low because only PHASESTEP is used.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("ENABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (6),
    .CLKOS_FPHASE    (4),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (10),
    .CLKOS2_CPHASE   (9),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (15),
    .CLKOS3_CPHASE   (14),
    .CLKOS3_FPHASE   (0)
  ) pll0 (
    .CLKI         (clk_osc),
    .CLKFB        (clk_sys),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (txc_phase_direction),
    .PHASESTEP    (txc_phase_step),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sys),
    .CLKOS        (clk_sys90),
    .CLKOS2       (clk_sol),
    .CLKOS3       (clk_dac),
    .LOCK         (pll0_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL1, VCO 600 MHz. The SDRAM interface budget puts the pin clock 5.0 to
  // 7.5 ns after clk_mem. CPHASE 8 and FPHASE 4 give 3.5 VCO periods, 5.83 ns
  // (210 degrees), inside that window.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (4),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (8),
    .CLKOS_FPHASE    (4),
    .CLKOS2_ENABLE   ("DISABLED"),
    .CLKOS3_ENABLE   ("DISABLED")
  ) pll1 (
    .CLKI         (clk_osc),
    .CLKFB        (clk_mem),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_mem),
    .CLKOS        (clk_mem_pin),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll1_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
