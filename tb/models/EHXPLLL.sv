`timescale 1ps/1ps
// Behavioural ECP5 EHXPLLL for simulation only. The VCO runs from the measured
// reference period in eighths of a VCO period (the FPHASE step), and because
// these are not whole picoseconds at 750 MHz, tick k of a reference period is
// placed at floor(k * P / N). Every output counts ticks, so the outputs of one
// PLL keep their common edges exactly (125, 75 and 50 MHz every 40 ns). The
// model wakes only at output edges, and with dynamic phase enabled also one
// tick before each edge, so that a step that advances an edge is honoured.
//
// Dynamic phase follows the port notes of Project Trellis's ecppll: PHASESEL
// 00, 01, 10 and 11 select CLKOS, CLKOS2, CLKOS3 and CLKOP, PHASEDIR 0 delays
// and 1 advances, and each falling edge of PHASESTEP moves the selected output
// by one eighth of a VCO period. Steps count only while LOCK is high. Stepping
// the feedback output and PHASELOADREG are not modelled and stop the run, as
// do standby and reset.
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
  localparam longint TICKS = 8 * CLKFB_DIV * FEEDBACK_OUT_DIV;
  localparam bit     DYNAMIC = DPHASE_SOURCE == "ENABLED";

  // output phase in ticks, 0 to 8 DIV - 1
  function automatic int tick_offset(int div, int cphase, int fphase);
    int offset = 8 * (cphase - div + 1) + fphase;
    return ((offset % (8 * div)) + 8 * div) % (8 * div);
  endfunction

  // outputs by index: CLKOP, CLKOS, CLKOS2, CLKOS3
  function automatic int div_of(int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic bit enabled_of(int index);
    case (index)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  int offset [4];

  initial begin
    offset[0] = tick_offset(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE);
    offset[1] = tick_offset(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
    offset[2] = tick_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    offset[3] = tick_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
  end

  function automatic longint wrap(longint value, longint span);
    return ((value % span) + span) % span;
  endfunction

  function automatic logic divided(longint count, int index);
    longint span = 64'(8 * div_of(index));
    return wrap(count - 64'(offset[index]), span) < 64'(4 * div_of(index));
  endfunction

  // first tick after count at which some output may change
  function automatic longint next_wake(longint count);
    longint best = count + TICKS;
    for (int index = 0; index < 4; index++) begin
      longint half, edge_tick;
      if (enabled_of(index)) begin
        half      = 64'(4 * div_of(index));
        edge_tick = count + wrap(64'(offset[index]) - count - 1, half) + 1;
        if (edge_tick < best) best = edge_tick;
        if (DYNAMIC && edge_tick - 1 > count && edge_tick - 1 < best) best = edge_tick - 1;
      end
    end
    return best;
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
  longint tick;
  bit     running;

  task automatic set_outputs();
    CLKOP  = running && enabled_of(0) && divided(tick, 0);
    CLKOS  = running && enabled_of(1) && divided(tick, 1);
    CLKOS2 = running && enabled_of(2) && divided(tick, 2);
    CLKOS3 = running && enabled_of(3) && divided(tick, 3);
  endtask

  initial begin
    longint period, start, lock_time, step_time, previous, position, target;
    LOCK = 1'b0;
    set_outputs();
    forever begin
      // acquire two reference edges
      @(posedge CLKI);
      start = $time;
      @(posedge CLKI);
      period = ($time - start) * CLKI_DIV;
      lock_time = $time + LOCK_DELAY_PS;
      tick = 0;
      running = 1'b1;
      set_outputs();

      // one reference period per pass, stop when the reference goes quiet
      while (running) begin
        previous = 0;
        position = 0;
        while (position < TICKS) begin
          target = next_wake(tick) - tick + position;
          if (target > TICKS) target = TICKS;
          step_time = target * period / TICKS;
          #(step_time - previous);
          previous = step_time;
          tick = tick + target - position;
          position = target;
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

  // dynamic phase
  always @(negedge PHASESTEP) begin
    if (DYNAMIC && LOCK) begin
      int index;
      case ({PHASESEL1, PHASESEL0})
        2'b00:   index = 1;
        2'b01:   index = 2;
        2'b10:   index = 3;
        default: index = 0;
      endcase
      if (index == 0 && FEEDBK_PATH == "CLKOP")
        $fatal(1, "EHXPLLL model: a phase step of the feedback output is not modelled");
      offset[index] = int'(wrap(64'(offset[index] + (PHASEDIR ? -1 : 1)), 64'(8 * div_of(index))));
    end
  end

  always @(negedge PHASELOADREG) begin
    if (DYNAMIC && LOCK) $fatal(1, "EHXPLLL model: PHASELOADREG is not modelled");
  end

  initial begin
    #1;
    if (STDBY_ENABLE == "ENABLED" || PLLRST_ENA == "ENABLED")
      $fatal(1, "EHXPLLL model: standby and reset are not modelled");
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

endmodule
