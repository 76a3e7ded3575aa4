module clock_reset #(
  parameter int SDRAM_SHIFT_CPHASE = 4,
  parameter int SDRAM_SHIFT_FPHASE = 6,
  parameter int USB_CPHASE         = 18,
  parameter int USB_FPHASE         = 3,
  parameter int SOFT_RESET_CYCLES  = 64,
  parameter int CORE_COPIES        = 1,
  parameter int SDRAM_COPIES       = 1
) (
  input  logic       osc_25m,
  input  logic       usb_clk_pad,

  output logic       clk_core,
  output logic       clk_cpu,
  output logic       clk_sdram,
  output logic       clk_sdram_shift,
  output logic       clk_usb,

  output logic       rst_por,
  output logic [CORE_COPIES-1:0]  rst_core,
  output logic       rst_cpu,
  output logic [SDRAM_COPIES-1:0] rst_sdram,
  output logic       rst_usb,
  output logic [2:0] pll_locked,

  // cpu domain pulses: 0 link, 1 core, 2 sdram, 3 usb
  input  logic [3:0] soft_reset,
  output logic       link_soft_reset
);

  logic lock_a, lock_b, lock_c;
  logic feedback_a, feedback_b, feedback_c;

  // pll a: core 90 MHz and cpu 50 MHz from a 450 MHz vco
  // the feedback comes from the cpu output to keep the phase detector at 25 MHz
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "90" *)
  (* FREQUENCY_PIN_CLKOS = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOS"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(9), .CLKOS_CPHASE(8), .CLKOS_FPHASE(0)
  ) u_pll_a (
    .CLKI(osc_25m), .CLKFB(feedback_a),
    .CLKOP(clk_core), .CLKOS(feedback_a), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_a), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  assign clk_cpu = feedback_a;

  // pll b: sdram 125 MHz and its shifted copy from a 500 MHz vco
  // the oscillator pin reaches only pll a directly, so pll b takes it from a
  // primary clock; each cphase step is one vco period of 2 ns and each fphase
  // step an eighth of one
  logic osc_global;

  DCCA u_osc_buffer (.CLKI(osc_25m), .CE(1'b1), .CLKO(osc_global));

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4),
    .CLKOS_CPHASE(SDRAM_SHIFT_CPHASE), .CLKOS_FPHASE(SDRAM_SHIFT_FPHASE)
  ) u_pll_b (
    .CLKI(osc_global), .CLKFB(feedback_b),
    .CLKOP(feedback_b), .CLKOS(clk_sdram_shift), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_b), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  assign clk_sdram = feedback_b;

  // pll c: the bridge clock has no dedicated clock pin in bank 4, so it is
  // re-timed here and CLKOS is advanced 1.04 ns against the pin to win back the fabric
  // insertion delay; internal feedback keeps the advance independent of routing
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* FREQUENCY_PIN_CLKI = "60" *)
  (* FREQUENCY_PIN_CLKOP = "60" *)
  (* FREQUENCY_PIN_CLKOS = "60" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(10),
    .CLKOS_CPHASE(USB_CPHASE), .CLKOS_FPHASE(USB_FPHASE)
  ) u_pll_c (
    .CLKI(usb_clk_pad), .CLKFB(feedback_c),
    .CLKOP(), .CLKOS(clk_usb), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_c), .INTLOCK(), .REFCLK(), .CLKINTFB(feedback_c),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  assign pll_locked = {lock_c, lock_b, lock_a};

  // power-on reset
  assign rst_por = ~(lock_a & lock_b);

  // soft resets
  // the stretcher of each domain is cleared only by the power-on reset, never
  // by the reset it drives, so a soft reset always ends
  logic por_core, por_sdram, por_usb;
  logic stretch_core, stretch_sdram, stretch_usb;
  logic usb_arst;

  reset_sync u_por_core  (.clk(clk_core),  .arst(rst_por),  .rst(por_core));
  reset_sync u_por_sdram (.clk(clk_sdram), .arst(rst_por),  .rst(por_sdram));
  reset_sync u_por_usb   (.clk(clk_usb),   .arst(usb_arst), .rst(por_usb));

  assign usb_arst = rst_por | ~lock_c;

  soft_reset_stretch #(.CYCLES(SOFT_RESET_CYCLES)) u_stretch_core (
    .clk_cpu(clk_cpu), .rst_cpu(rst_cpu), .request(soft_reset[1]),
    .clk(clk_core), .por(por_core), .active(stretch_core)
  );

  soft_reset_stretch #(.CYCLES(SOFT_RESET_CYCLES)) u_stretch_sdram (
    .clk_cpu(clk_cpu), .rst_cpu(rst_cpu), .request(soft_reset[2]),
    .clk(clk_sdram), .por(por_sdram), .active(stretch_sdram)
  );

  soft_reset_stretch #(.CYCLES(SOFT_RESET_CYCLES)) u_stretch_usb (
    .clk_cpu(clk_cpu), .rst_cpu(rst_cpu), .request(soft_reset[3]),
    .clk(clk_usb), .por(por_usb), .active(stretch_usb)
  );

  pulse_sync u_link_soft (
    .src_clk(clk_cpu), .src_rst(rst_cpu), .src_pulse(soft_reset[0]),
    .dst_clk(clk_core), .dst_rst(por_core), .dst_pulse(link_soft_reset)
  );

  // domain resets
  reset_sync u_rst_cpu   (.clk(clk_cpu),   .arst(rst_por),                  .rst(rst_cpu));
  reset_sync #(.COPIES(CORE_COPIES))  u_rst_core  (.clk(clk_core),  .arst(rst_por | stretch_core),  .rst(rst_core));
  reset_sync #(.COPIES(SDRAM_COPIES)) u_rst_sdram (.clk(clk_sdram), .arst(rst_por | stretch_sdram), .rst(rst_sdram));
  reset_sync u_rst_usb   (.clk(clk_usb),   .arst(usb_arst | stretch_usb),   .rst(rst_usb));

endmodule
