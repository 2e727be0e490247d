// Fault latch and trip in clk_sol. Every cause latches its FAULT bit, and the
// trip register takes the OR of the next FAULT value, so the trip rises at
// the same edge as the latch, and a solver domain reset sets bit 8 and the
// trip asynchronously. A clear request clears every bit whose cause has gone,
// where tile and output faults are single-cycle events and the PHY and host
// causes are levels that keep their bits set while present. The trip is held
// after a clear until the codes of every solve that ran before it are banked,
// so that an event that comes back every step latches again before the trip
// could fall, and no faulty solve's codes are scaled live.
module safety (
  input  logic       clk_sol,
  input  logic       rst_sol,
  input  logic [1:0] tile_overrun,
  input  logic [1:0] tile_parity,
  input  logic [1:0] tile_arithmetic,
  input  logic       output_arithmetic,
  input  logic       clk_sys,
  input  logic       rst_sys,
  input  logic       phy_lost,
  input  logic       host_silent,
  input  logic       clear_trip,
  output logic       trip,
  output logic       trip_sys,
  output logic [9:0] fault_sys
);

  localparam logic [9:0] RESET_FAULT = 10'h100;

  // clk_sys causes and clear request
  logic [1:0][1:0] cause_sync;
  logic            clear;

  always_ff @(posedge clk_sol or posedge rst_sol) begin
    if (rst_sol) cause_sync <= '0;
    else         cause_sync <= {cause_sync[0], {host_silent, phy_lost}};
  end

  pulse_crossing clear_crossing (
    .clk_src   (clk_sys),
    .rst_src   (rst_sys),
    .pulse_src (clear_trip),
    .clk_dst   (clk_sol),
    .rst_dst   (rst_sol),
    .pulse_dst (clear)
  );

  // latch
  logic [9:0] cause;
  logic [9:0] fault;
  logic [9:0] fault_next;

  assign cause = {output_arithmetic, 1'b0, cause_sync[1], tile_arithmetic, tile_parity, tile_overrun};
  assign fault_next = (clear ? '0 : fault) | cause;

  // Hold after a clear. An event whose cause is still there comes back
  // within one step, and the solve that raised the last event has its codes
  // banked at OUT_BANK of the next step at the latest. Without the hold the
  // trip fell in between and those codes could leave live.
  localparam int CLEAR_HOLD = lunette_pkg::STEP_SOL + lunette_pkg::OUT_BANK + 1;
  localparam int HOLD_BITS  = $clog2(CLEAR_HOLD + 1);

  logic [HOLD_BITS-1:0] hold_count;

  always_ff @(posedge clk_sol or posedge rst_sol) begin
    if (rst_sol) begin
      fault      <= RESET_FAULT;
      trip       <= 1'b1;
      hold_count <= '0;
    end else begin
      fault <= fault_next;
      trip  <= |fault_next || clear || hold_count != 0;
      if (clear)                hold_count <= HOLD_BITS'(CLEAR_HOLD);
      else if (hold_count != 0) hold_count <= hold_count - 1'b1;
    end
  end

  // view from clk_sys, reset to the tripped state
  logic [1:0][10:0] view_sync;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) view_sync <= {2{1'b1, RESET_FAULT}};
    else         view_sync <= {view_sync[0], {trip, fault}};
  end

  assign {trip_sys, fault_sys} = view_sync[1];

endmodule
