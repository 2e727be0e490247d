// Two dot-product lanes with one row end
//
// Both lanes run the same column schedule, so their rows end in the same
// cycle. The first lane's window goes into the row end at once and the
// second lane's window, which its lane holds until its next row ends, one
// cycle later. The first lane's result is then held for one cycle, so both
// lanes deliver LATENCY cycles after the column, like a lane with its own
// row end.
// Rows of a lane must therefore end at least two cycles apart (two columns,
// or one idle cycle after a one-column row).
module lane_pair #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0]       col_valid,
  input  logic [1:0]       col_first,
  input  logic [1:0]       col_last,
  input  logic [1:0]       col_slot,
  input  logic [1:0]       col_init,
  input  logic [1:0][10:0] coef_addr,
  input  logic [1:0][31:0] operand,
  input  logic [1:0][1:0]  mode_slot1,
  input  logic [1:0][1:0]  mode_slot2,

  input  logic [1:0]       coef_we,
  input  logic [1:0]       coef_re,
  input  logic [10:0]      coef_host_addr,
  input  logic [31:0]      coef_wdata,
  input  logic [3:0]       coef_wparity,
  output logic [1:0]       coef_rvalid,
  output logic [1:0][31:0] coef_rdata,

  output logic [1:0]       result_valid,
  output logic [1:0]       result_slot,
  output logic [1:0][31:0] result,
  output logic [1:0]       parity_error,
  output logic [1:0]       arith_fault
);

  localparam int LATENCY = 14;

  if (LATENCY != lunette_pkg::LP) begin : g_latency_check
    $error("lane pair latency %0d differs from LP %0d", LATENCY, lunette_pkg::LP);
  end

  // lanes without their own row end
  logic [1:0]            lane_valid;
  logic [1:0]            lane_slot;
  logic [1:0][1:0]       lane_mode;
  logic [1:0][71:0]      lane_window;
  logic [1:0][4:0]       lane_q;
  logic [1:0]            lane_fault;
  logic [1:0][1:0][66:0] preload_window;
  logic [1:0][1:0][4:0]  preload_q;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    /* verilator lint_off PINCONNECTEMPTY */
    lane #(.INDEX(2 * INDEX + l), .ROW_END(1'b0)) lane_unit (
      .clk,
      .rst,
      .col_valid      (col_valid[l]),
      .col_first      (col_first[l]),
      .col_last       (col_last[l]),
      .col_slot       (col_slot[l]),
      .col_init       (col_init[l]),
      .coef_addr      (coef_addr[l]),
      .operand        (operand[l]),
      .mode_slot1     (mode_slot1[l]),
      .mode_slot2     (mode_slot2[l]),
      .coef_we        (coef_we[l]),
      .coef_re        (coef_re[l]),
      .coef_host_addr,
      .coef_wdata,
      .coef_wparity,
      .coef_rvalid    (coef_rvalid[l]),
      .coef_rdata     (coef_rdata[l]),
      .result_valid   (),
      .result_slot    (),
      .result         (),
      .parity_error   (parity_error[l]),
      .arith_fault    (lane_fault[l]),
      .row_valid      (lane_valid[l]),
      .row_slot       (lane_slot[l]),
      .row_mode       (lane_mode[l]),
      .row_window     (lane_window[l]),
      .row_q          (lane_q[l]),
      .preload_window (preload_window[l]),
      .preload_q      (preload_q[l])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // second lane one cycle late
  (* keep *) logic       second_valid;
  (* keep *) logic       second_slot;
  (* keep *) logic [1:0] second_mode;

  always_ff @(posedge clk) begin
    second_valid <= lane_valid[1];
    second_slot  <= lane_slot[1];
    second_mode  <= lane_mode[1];
    if (rst) second_valid <= 1'b0;
  end

  // shared row end
  //
  // The window select is the registered second-lane flag, not the first
  // lane's row end, so the select leaves a flip-flop. The two never overlap.
  logic [1:0] round_valid;
  logic [1:0] round_overflow;

  lane_round #(.USERS(2)) round (
    .clk,
    .rst,
    .row_valid      (lane_valid[0] || second_valid),
    .row_lane       (second_valid),
    .row_slot       (second_valid ? second_slot : lane_slot[0]),
    .row_mode       (second_valid ? second_mode : lane_mode[0]),
    .window         (second_valid ? lane_window[1] : lane_window[0]),
    .window_q       (second_valid ? lane_q[1] : lane_q[0]),
    .result_valid   (round_valid),
    .result_slot,
    .result,
    .overflow       (round_overflow),
    .preload_window,
    .preload_q
  );

  // first lane's result one cycle late
  logic first_valid;
  logic first_overflow;

  always_ff @(posedge clk) begin
    first_valid    <= round_valid[0];
    first_overflow <= round_overflow[0];
    if (rst) begin
      first_valid    <= 1'b0;
      first_overflow <= 1'b0;
    end
  end

  assign result_valid = {round_valid[1], first_valid};
  assign arith_fault  = lane_fault | {round_overflow[1], first_overflow};

endmodule
