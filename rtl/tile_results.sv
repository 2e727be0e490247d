// Row results of a tile
//
// Each lane's slot 1 result is staged as it arrives and copied at the next
// step boundary to a completed register that only the column broadcast reads,
// because slot 2 of the same solve still reads the old slot 1 rows after the
// new ones arrive. The copy is taken at the boundary and not when slot 2
// ends, since with 30 columns the next solve reads its first column before
// the last slot 2 result is written. Every other reader (export, input rows,
// sense rows, DAC channels) reads the staged rows and the slot 2 rows
// directly, through one service port. Every port is an AND-OR tree under a
// registered one-hot select.
module tile_results
  import lunette_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   boundary,
  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0]       result_slot,
  input  logic [LANES-1:0][31:0] result,
  output logic                   slot1_written,
  output logic                   solve_done,

  input  logic [ROWS-1:0]        operand_select,
  output logic [31:0]            operand_value,
  input  logic [ROWS-1:0]        service_select,
  output logic [31:0]            service_value,
  input  logic [4:0]             out_row_a,
  input  logic [4:0]             out_row_b,
  output logic [31:0]            out_value_a,
  output logic [31:0]            out_value_b
);

  // result capture
  logic [LANES-1:0][31:0] staged, completed, second;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged    <= '0;
      completed <= '0;
      second    <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l] && !result_slot[l]) staged[l] <= result[l];
        if (result_valid[l] && result_slot[l])  second[l] <= result[l];
        if (boundary)                           completed[l] <= staged[l];
      end
    end
  end

  assign slot1_written = result_valid[0] && !result_slot[0];
  assign solve_done    = result_valid[0] && result_slot[0];

  function automatic logic [31:0] pick(input logic [ROWS-1:0] select,
                                       input logic [LANES-1:0][31:0] first_rows,
                                       input logic [LANES-1:0][31:0] second_rows);
    logic [31:0] value;
    value = '0;
    for (int l = 0; l < LANES; l++)
      value |= (first_rows[l] & {32{select[l]}}) | (second_rows[l] & {32{select[LANES + l]}});
    return value;
  endfunction

  // column broadcast and service port
  assign operand_value = pick(operand_select, completed, second);
  assign service_value = pick(service_select, staged, second);

  // output unit, rows given a cycle ahead of the value
  //
  // Each port is read in two registered stages, first across the four rows
  // of one lane pair and then across the pairs. A single 24-row tree under
  // one select register was the most congested logic of the routed design.
  localparam int PAIRS = (LANES + 1) / 2;

  logic [ROWS-1:0]           out_select_a, out_select_b;
  logic [PAIRS-1:0][31:0]    part_a, part_b;

  function automatic logic [31:0] pick_pair(input logic [ROWS-1:0] select,
                                            input logic [LANES-1:0][31:0] first_rows,
                                            input logic [LANES-1:0][31:0] second_rows,
                                            input int pair);
    logic [31:0] value;
    value = '0;
    for (int l = 2 * pair; l < 2 * pair + 2 && l < LANES; l++)
      value |= (first_rows[l] & {32{select[l]}}) | (second_rows[l] & {32{select[LANES + l]}});
    return value;
  endfunction

  function automatic logic [31:0] or_parts(input logic [PAIRS-1:0][31:0] parts);
    logic [31:0] value;
    value = '0;
    for (int p = 0; p < PAIRS; p++) value |= parts[p];
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_select_a <= '0;
      out_select_b <= '0;
      part_a       <= '0;
      part_b       <= '0;
      out_value_a  <= '0;
      out_value_b  <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        out_select_a[r] <= out_row_a == 5'(r);
        out_select_b[r] <= out_row_b == 5'(r);
      end
      for (int p = 0; p < PAIRS; p++) begin
        part_a[p] <= pick_pair(out_select_a, staged, second, p);
        part_b[p] <= pick_pair(out_select_b, staged, second, p);
      end
      out_value_a <= or_parts(part_a);
      out_value_b <= or_parts(part_b);
    end
  end

endmodule
