// Stand-ins for the dot-product lanes in out-of-context runs of the tile
//
// They keep every lane port of the tile alive with a few registers, so that
// synthesis keeps the sequencer, the fanout and the result paths while the
// lanes themselves are left out. Neither enters the image (rtl/files.f), and only the tile run of flow/ooc_units.mk reads them.
module lane #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        col_valid,
  input  logic        col_first,
  input  logic        col_last,
  input  logic        col_slot,
  input  logic        col_init,
  input  logic [10:0] coef_addr,
  input  logic [31:0] operand,
  input  logic [1:0]  mode_slot1,
  input  logic [1:0]  mode_slot2,

  input  logic        coef_we,
  input  logic        coef_re,
  input  logic [10:0] coef_host_addr,
  input  logic [31:0] coef_wdata,
  input  logic [3:0]  coef_wparity,
  output logic        coef_rvalid,
  output logic [31:0] coef_rdata,

  output logic        result_valid,
  output logic        result_slot,
  output logic [31:0] result,
  output logic        parity_error,
  output logic        arith_fault
);

  // row end after the lane latency
  logic [lunette_pkg::LP-1:0] valid_line, slot_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
      slot_line  <= '0;
    end else begin
      valid_line <= {valid_line[lunette_pkg::LP-2:0], col_valid && col_last};
      slot_line  <= {slot_line[lunette_pkg::LP-2:0], col_slot};
    end
  end

  assign result_valid = valid_line[lunette_pkg::LP-1];
  assign result_slot  = slot_line[lunette_pkg::LP-1];

  // operand and address folded into the result
  always_ff @(posedge clk) begin
    if (col_valid)
      result <= operand ^ {col_first, col_init, mode_slot1, mode_slot2, coef_addr, 15'd0};
    parity_error <= col_valid && &coef_addr && !operand[31];
    arith_fault  <= col_valid && &coef_addr && operand[31];
  end

  // host port
  logic read_pending;

  always_ff @(posedge clk) begin
    read_pending <= coef_re;
    coef_rvalid  <= read_pending;
    if (coef_we) coef_rdata <= coef_wdata ^ {21'd0, coef_host_addr} ^ {28'd0, coef_wparity};
  end

endmodule

// Stand-in for a lane pair, two stand-in lanes side by side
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

  for (genvar k = 0; k < 2; k++) begin : lanes
    lane #(.INDEX(2 * INDEX + k)) lane_unit (
      .clk,
      .rst,
      .col_valid      (col_valid[k]),
      .col_first      (col_first[k]),
      .col_last       (col_last[k]),
      .col_slot       (col_slot[k]),
      .col_init       (col_init[k]),
      .coef_addr      (coef_addr[k]),
      .operand        (operand[k]),
      .mode_slot1     (mode_slot1[k]),
      .mode_slot2     (mode_slot2[k]),
      .coef_we        (coef_we[k]),
      .coef_re        (coef_re[k]),
      .coef_host_addr,
      .coef_wdata,
      .coef_wparity,
      .coef_rvalid    (coef_rvalid[k]),
      .coef_rdata     (coef_rdata[k]),
      .result_valid   (result_valid[k]),
      .result_slot    (result_slot[k]),
      .result         (result[k]),
      .parity_error   (parity_error[k]),
      .arith_fault    (arith_fault[k])
    );
  end

endmodule
