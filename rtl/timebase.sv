// Step counters of the timebase
/* verilator lint_off DECLFILENAME */

module step_counter #(
  parameter int PERIOD = 75,
  parameter int START  = 0
) (
  input  logic       clk,
  input  logic       rst,
  output logic [6:0] cycle,
  output logic       marker
);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cycle  <= 7'(START);
      marker <= 1'b0;
    end else if (cycle == 7'(PERIOD - 1)) begin
      cycle  <= '0;
      marker <= ~marker;
    end else begin
      cycle <= cycle + 7'd1;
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

module step_follower #(
  parameter int PERIOD = 125,
  parameter int LOAD   = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       marker_async,
  output logic [6:0] cycle,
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
      aligned    <= 1'b0;
      misaligned <= 1'b0;
      settle     <= '0;
    end else begin
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      misaligned <= toggle && aligned && cycle_next != 7'(LOAD);
      if (toggle && !aligned) begin
        cycle   <= 7'(LOAD);
        aligned <= 1'b1;
      end else begin
        cycle <= cycle_next;
      end
    end
  end

endmodule
