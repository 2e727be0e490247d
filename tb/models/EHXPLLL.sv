`timescale 1ps/1ps
// Behavioural ECP5 EHXPLLL for simulation only. The VCO runs from the measured
// reference period, and because its period at 750 MHz (4/3 ns) is not a whole
// number of picoseconds, every VCO half period is placed on the exact grid
// floor(k * P / N) of the reference period. Each output counts VCO half
// periods, so the outputs of one PLL keep their common edges exactly (125, 75
// and 50 MHz every 40 ns). Phases must be whole VCO half periods (FPHASE 0 or
// 4), and the dynamic phase, standby and reset inputs are not modelled.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter int     CLKI_DIV         = 1,
  parameter int     CLKFB_DIV        = 1,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter int     CLKOP_DIV        = 8,
  parameter int     CLKOP_CPHASE     = 0,
  parameter int     CLKOP_FPHASE     = 0,
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter int     CLKOS_DIV        = 8,
  parameter int     CLKOS_CPHASE     = 0,
  parameter int     CLKOS_FPHASE     = 0,
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter int     CLKOS2_DIV       = 8,
  parameter int     CLKOS2_CPHASE    = 0,
  parameter int     CLKOS2_FPHASE    = 0,
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter int     CLKOS3_DIV       = 8,
  parameter int     CLKOS3_CPHASE    = 0,
  parameter int     CLKOS3_FPHASE    = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED",
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter longint LOCK_DELAY_PS    = 2_000_000
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // feedback ratio
  localparam int FEEDBACK_OUT_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam longint HALF_STEPS = 2 * CLKFB_DIV * FEEDBACK_OUT_DIV;

  // output phase in VCO half periods, 0 to 2 DIV - 1
  function automatic int half_offset(int div, int cphase, int fphase);
    int offset = 2 * (cphase - div + 1) + fphase / 4;
    return ((offset % (2 * div)) + 2 * div) % (2 * div);
  endfunction

  localparam int OFFSET_OP  = half_offset(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE);
  localparam int OFFSET_OS  = half_offset(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
  localparam int OFFSET_OS2 = half_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
  localparam int OFFSET_OS3 = half_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

  initial begin
    if (CLKOP_FPHASE % 4 != 0 || CLKOS_FPHASE % 4 != 0 || CLKOS2_FPHASE % 4 != 0 || CLKOS3_FPHASE % 4 != 0)
      $fatal(1, "EHXPLLL model: FPHASE must be 0 or 4");
  end

  function automatic logic divided(longint count, int div, int offset);
    longint span = 64'(2 * div);
    return ((count + span - 64'(offset)) % span) < 64'(div);
  endfunction

  // reference edges
  longint last_edge;
  longint ref_period;
  bit     ref_seen;

  always @(posedge CLKI) begin
    if (ref_seen) ref_period = $time - last_edge;
    last_edge = $time;
    ref_seen = 1'b1;
  end

  // VCO and output dividers
  longint half;
  bit     running;

  task automatic set_outputs();
    CLKOP  = running && CLKOP_ENABLE  == "ENABLED" && divided(half, CLKOP_DIV,  OFFSET_OP);
    CLKOS  = running && CLKOS_ENABLE  == "ENABLED" && divided(half, CLKOS_DIV,  OFFSET_OS);
    CLKOS2 = running && CLKOS2_ENABLE == "ENABLED" && divided(half, CLKOS2_DIV, OFFSET_OS2);
    CLKOS3 = running && CLKOS3_ENABLE == "ENABLED" && divided(half, CLKOS3_DIV, OFFSET_OS3);
  endtask

  initial begin
    longint period, start, lock_time, step_time, previous;
    LOCK = 1'b0;
    set_outputs();
    forever begin
      // acquire two reference edges
      @(posedge CLKI);
      start = $time;
      @(posedge CLKI);
      period = ($time - start) * CLKI_DIV;
      lock_time = $time + LOCK_DELAY_PS;
      half = 0;
      running = 1'b1;
      set_outputs();

      // one reference period per pass, stop when the reference goes quiet
      while (running) begin
        previous = 0;
        for (longint k = 1; k <= HALF_STEPS; k++) begin
          step_time = k * period / HALF_STEPS;
          #(step_time - previous);
          previous = step_time;
          half = half + 1;
          set_outputs();
        end
        if ($time - last_edge > ref_period + ref_period / 4) begin
          running = 1'b0;
          LOCK = 1'b0;
          set_outputs();
        end else begin
          period = ref_period * CLKI_DIV;
          if ($time >= lock_time) LOCK = 1'b1;
        end
      end
    end
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

endmodule
