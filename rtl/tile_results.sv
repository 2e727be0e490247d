// Row results of a tile
//
// Slot 1 results of a solve are staged until slot 2 of the same solve ends.
// Both slots then move into the completed set in one cycle, so that every
// reader sees the rows of the latest completed solve while the next solve
// already writes its slot 1 results. This is the double buffer of the state
// vector, with the bank switch done by a copy instead of a pointer.
module tile_results
  import lunette_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0]       result_slot,
  input  logic [LANES-1:0][31:0] result,
  output logic                   slot1_written,
  output logic                   solve_done,

  input  logic [ROWS-1:0]        operand_select,
  output logic [31:0]            operand_value,
  input  logic [ROWS-1:0]        service_select,
  output logic [31:0]            service_value,
  input  logic [LANES-1:0]       sense_select,
  output logic [31:0]            sense_value,
  input  logic [4:0]             out_row_a,
  input  logic [4:0]             out_row_b,
  output logic [31:0]            out_value_a,
  output logic [31:0]            out_value_b
);

  logic [LANES-1:0][31:0] staged;
  logic [ROWS-1:0][31:0]  completed;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged    <= '0;
      completed <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l] && !result_slot[l]) staged[l] <= result[l];
        if (result_valid[l] && result_slot[l]) begin
          completed[l]         <= staged[l];
          completed[LANES + l] <= result[l];
        end
      end
    end
  end

  assign slot1_written = result_valid[0] && !result_slot[0];
  assign solve_done    = result_valid[0] && result_slot[0];

  // Selects are registered one-hot vectors, which map to far fewer LUTs than a binary index.
  always_comb begin
    operand_value = '0;
    service_value = '0;
    sense_value   = '0;
    for (int r = 0; r < ROWS; r++) begin
      operand_value |= completed[r] & {32{operand_select[r]}};
      service_value |= completed[r] & {32{service_select[r]}};
    end
    for (int l = 0; l < LANES; l++)
      sense_value |= staged[l] & {32{sense_select[l]}};
  end

  // output unit
  always_ff @(posedge clk) begin
    if (rst) begin
      out_value_a <= '0;
      out_value_b <= '0;
    end else begin
      out_value_a <= out_row_a < 5'(ROWS) ? completed[out_row_a] : '0;
      out_value_b <= out_row_b < 5'(ROWS) ? completed[out_row_b] : '0;
    end
  end

endmodule
