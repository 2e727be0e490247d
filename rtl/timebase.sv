// Step counters of the timebase
/* verilator lint_off DECLFILENAME */

module step_counter #(
  parameter int PERIOD = 75
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       dac_phase,
  output logic [6:0] cycle,
  output logic       marker,
  output logic       started,
  output logic       misaligned
);

  // Only every third clk_sol edge is also an edge of clk_sys and clk_dac, so
  // the first step must start on one of them. We sample dac_phase, which
  // toggles on every clk_dac edge, with plain flops: the sample taken one
  // clk_sol edge after a common edge is the only one of three that differs
  // from the sample before it. These flops rely on the fixed phase of the PLL0
  // outputs, and their routed delay must stay under 6.6 ns.
  logic [2:0] phase_sample;
  logic       lone_sample;

  always_ff @(posedge clk)
    phase_sample <= {phase_sample[1:0], dac_phase};

  assign lone_sample = phase_sample[0] != phase_sample[1] && phase_sample[1] == phase_sample[2];

  // cycle modulo 3, kept apart so that the check is not a divider
  logic [1:0] third;

  if (PERIOD % 3 != 0) begin : g_period_check
    $error("step period %0d is not a multiple of 3", PERIOD);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cycle      <= '0;
      third      <= '0;
      marker     <= 1'b0;
      started    <= 1'b0;
      misaligned <= 1'b0;
    end else if (!started) begin
      // the common edge is two edges after the lone sample
      if (lone_sample) begin
        cycle   <= 7'(PERIOD - 1);
        third   <= 2'((PERIOD - 1) % 3);
        started <= 1'b1;
      end
    end else begin
      misaligned <= lone_sample && third != 2'd1;
      third      <= third == 2'd2 ? 2'd0 : third + 2'd1;
      if (cycle == 7'(PERIOD - 1)) begin
        cycle  <= '0;
        marker <= ~marker;
      end else begin
        cycle <= cycle + 7'd1;
      end
    end
  end

endmodule


// Step counter of a domain that follows the clk_sol marker. The marker passes
// a two-flop synchronizer, and a third flop keeps its previous level so that a
// toggle shows as a difference. The first toggle after reset loads the counter
// with LOAD and sets aligned. Later toggles only check the count and pulse
// misaligned when it disagrees, because all clocks divide one VCO and the
// count cannot drift.
//
// The marker toggles just after the clk_sol edge that starts cycle 0, and that
// edge is also an edge of this clock, which therefore still samples the old
// level. The first flop takes the new level at the next edge, the second flop
// one edge later, and the load happens on the third edge after the step
// boundary, which starts cycle 3 of this domain. LOAD = 3 makes cycle 0 of
// clk_sys (8 ns) and clk_dac (20 ns) coincide with cycle 0 of clk_sol. This
// holds while the routed marker path is shorter than one period of this clock
// minus setup.
//
// last marks the step's last cycle (cycle == PERIOD - 1) from a flip-flop,
// loaded from the same next value as the counter, so the users of that cycle
// (the gate sampler's window end, the step count) take one flop output and
// no comparator that synthesis could share with the misalignment check.

module step_follower #(
  parameter int PERIOD = 125,
  parameter int LOAD   = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       marker_async,
  output logic [6:0] cycle,
  output logic       last,
  output logic       aligned,
  output logic       misaligned
);

  (* async_reg = "true" *) logic [1:0] marker_sync;
  logic       marker_seen;
  logic [1:0] settle;
  logic       toggle;
  logic [6:0] cycle_next;

  // marker synchronizer
  always_ff @(posedge clk) begin
    marker_sync <= {marker_sync[0], marker_async};
    marker_seen <= marker_sync[1];
  end

  assign toggle     = settle == 2'd3 && marker_sync[1] != marker_seen;
  assign cycle_next = cycle == 7'(PERIOD - 1) ? '0 : cycle + 7'd1;

  // The synchronizer runs through reset, so we ignore the first three
  // cycles after it to avoid taking a stale level for a toggle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cycle      <= '0;
      last       <= 1'b0;
      aligned    <= 1'b0;
      misaligned <= 1'b0;
      settle     <= '0;
    end else begin
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      misaligned <= toggle && aligned && cycle_next != 7'(LOAD);
      if (toggle && !aligned) begin
        cycle   <= 7'(LOAD);
        last    <= LOAD == PERIOD - 1;
        aligned <= 1'b1;
      end else begin
        cycle <= cycle_next;
        last  <= cycle_next == 7'(PERIOD - 1);
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && last != (cycle == 7'(PERIOD - 1)))
      $error("step_follower: last flag disagrees with cycle %0d", cycle);
  end
`endif

endmodule
