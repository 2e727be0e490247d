// Switch groups and topology key
//
// Once the slot 1 results of a solve are written, we read the twelve sense
// rows of the four groups, one per cycle, and keep five comparison bits per
// group, decided in two register steps. At COUNT_VALID of the next step every group takes its new state from
// these bits, the gate states and counts of its leg and its previous state,
// and the states form the key that is looked up in the following cycle. Sense
// rows must be slot 1 rows (slot 2 ends too late for the key), and the
// register file refuses a group word that names any other row.
module switch_groups
  import lunette_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [6:0]               tb_cycle,
  input  logic                     step_initial,
  input  logic                     step_normal,
  input  logic                     slot1_written,
  input  leg_count_t [LEGS-1:0]    counts,
  input  logic [GROUPS-1:0][28:0]  group_config,

  output logic                     sense_request,
  output logic [4:0]               sense_row,
  input  logic [31:0]              sense_value,
  output logic [2:0]               threshold_request,
  input  logic [31:0]              threshold,

  output logic [GROUPS-1:0][1:0]   state,
  output logic [7:0]               key,
  output logic                     map_lookup,
  output logic [LEGS-1:0]          leg_negative
);

  localparam logic [1:0] BLOCKED = 2'd0;
  localparam logic [1:0] UPPER   = 2'd1;
  localparam logic [1:0] LOWER   = 2'd2;
  localparam logic [1:0] KIND_LEG   = 2'd1;
  localparam logic [1:0] KIND_DIODE = 2'd2;

  logic [GROUPS-1:0][1:0] kind, initial_state;
  logic [GROUPS-1:0][3:0] leg;
  logic [4:0]             sense_rows [GROUPS][3];

  for (genvar g = 0; g < GROUPS; g++) begin : fields
    assign kind[g]          = group_config[g][1:0];
    assign leg[g]           = group_config[g][5:2];
    assign initial_state[g] = group_config[g][7:6];
    assign sense_rows[g][0] = group_config[g][12:8];
    assign sense_rows[g][1] = group_config[g][20:16];
    assign sense_rows[g][2] = group_config[g][28:24];
  end

  // sense scan, sense 0 current, 1 low-side voltage, 2 high-side voltage
  logic       scan_active;
  logic [1:0] scan_group, scan_sense;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_group  <= '0;
      scan_sense  <= '0;
    end else if (slot1_written) begin
      scan_active <= 1'b1;
      scan_group  <= '0;
      scan_sense  <= '0;
    end else if (scan_active) begin
      if (scan_sense == 2'd2) begin
        scan_sense <= '0;
        scan_group <= scan_group + 2'd1;
        if (scan_group == 2'(GROUPS - 1)) scan_active <= 1'b0;
      end else begin
        scan_sense <= scan_sense + 2'd1;
      end
    end
  end

  wire [4:0] scan_row = scan_sense == 2'd0 ? sense_rows[scan_group][0]
                      : scan_sense == 2'd1 ? sense_rows[scan_group][1] : sense_rows[scan_group][2];

  // row request, select registered in the tile, then row read
  logic       select_valid;
  logic [1:0] select_group, select_sense;

  assign sense_request = scan_active;
  assign sense_row     = scan_row;

  always_ff @(posedge clk) begin
    if (rst) select_valid <= 1'b0;
    else     select_valid <= scan_active;
    select_group <= scan_group;
    select_sense <= scan_sense;
  end

  assign threshold_request = {scan_group, scan_sense != 2'd0};

  logic        compare_valid;
  logic [1:0]  compare_group, compare_sense;
  logic [31:0] compare_value, compare_threshold;

  always_ff @(posedge clk) begin
    if (rst) compare_valid <= 1'b0;
    else     compare_valid <= select_valid;
    compare_group     <= select_group;
    compare_sense     <= select_sense;
    compare_value     <= sense_value;
    compare_threshold <= threshold;
  end

  // exact binary32 comparisons, where NaN compares false and the two zeros
  // are equal. The magnitude compare and the NaN and zero tests are
  // registered before the signs pick the result, because the whole compare in
  // one cycle was a 12.8 ns clk_sol path. The bits are used only at
  // COUNT_VALID of the next step, well after the last sense row, so the
  // extra cycle costs nothing.
  wire value_zero      = compare_value[30:0] == '0;
  wire value_nan       = compare_value[30:23] == 8'hFF && compare_value[22:0] != '0;
  wire threshold_nan   = compare_threshold[30:23] == 8'hFF && compare_threshold[22:0] != '0;

  logic       decide_valid;
  logic [1:0] decide_group, decide_sense;
  logic       ordered, value_sign, threshold_sign, magnitude_above, magnitude_equal, below_zero;

  always_ff @(posedge clk) begin
    if (rst) decide_valid <= 1'b0;
    else     decide_valid <= compare_valid;
    decide_group    <= compare_group;
    decide_sense    <= compare_sense;
    ordered         <= !value_nan && !threshold_nan && !(value_zero && compare_threshold[30:0] == '0);
    value_sign      <= compare_value[31];
    threshold_sign  <= compare_threshold[31];
    magnitude_above <= compare_value[30:0] > compare_threshold[30:0];
    magnitude_equal <= compare_value[30:0] == compare_threshold[30:0];
    below_zero      <= compare_value[31] && !value_zero && !value_nan;
  end

  wire magnitude_below = !magnitude_above && !magnitude_equal;

  // value > threshold, value < -threshold, value < 0
  wire above = ordered && (value_sign != threshold_sign ? threshold_sign
                         : value_sign ? magnitude_below : magnitude_above);
  wire below = ordered && (value_sign == threshold_sign ? value_sign
                         : value_sign ? magnitude_above : magnitude_below);

  logic [GROUPS-1:0] current_above, current_below, current_negative, low_below, high_above;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_above    <= '0;
      current_below    <= '0;
      current_negative <= '0;
      low_below        <= '0;
      high_above       <= '0;
    end else if (decide_valid) begin
      unique case (decide_sense)
        2'd0: begin
          current_above[decide_group]    <= above;
          current_below[decide_group]    <= below;
          current_negative[decide_group] <= below_zero;
        end
        2'd1:    low_below[decide_group]  <= below;
        default: high_above[decide_group] <= above;
      endcase
    end
  end

  // state update
  function automatic logic [1:0] next_state(input logic [1:0] group_kind, input logic [1:0] previous,
                                            input logic upper_on, input logic lower_on,
                                            input logic upper_pulse, input logic lower_pulse,
                                            input logic above_i, input logic below_i,
                                            input logic below_v, input logic above_v);
    logic conducting;
    conducting = previous != BLOCKED;
    if (group_kind == KIND_LEG) begin
      if (upper_on) return UPPER;
      if (lower_on) return LOWER;
      if (conducting) return above_i ? LOWER : below_i ? UPPER : BLOCKED;
      if (below_v) return LOWER;
      if (above_v) return UPPER;
      if (upper_pulse) return LOWER;
      if (lower_pulse) return UPPER;
      return BLOCKED;
    end
    if (group_kind == KIND_DIODE) return (conducting ? above_i : above_v) ? UPPER : BLOCKED;
    return BLOCKED;
  endfunction

  // reduce the counts of every leg before selecting the leg of a group
  logic [15:0]       leg_upper_on, leg_lower_on, leg_upper_pulse, leg_lower_pulse;
  logic [GROUPS-1:0] upper_on, lower_on, upper_pulse, lower_pulse;

  always_comb begin
    leg_upper_on    = '0;
    leg_lower_on    = '0;
    leg_upper_pulse = '0;
    leg_lower_pulse = '0;
    for (int l = 0; l < LEGS; l++) begin
      leg_upper_on[l]    = counts[l].up_end;
      leg_lower_on[l]    = counts[l].lo_end;
      leg_upper_pulse[l] = counts[l].n_up != '0;
      leg_lower_pulse[l] = counts[l].n_lo != '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      upper_on[g]    = leg_upper_on[leg[g]];
      lower_on[g]    = leg_lower_on[leg[g]];
      upper_pulse[g] = leg_upper_pulse[leg[g]];
      lower_pulse[g] = leg_lower_pulse[leg[g]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) state <= '0;
    else if (tb_cycle == 7'(COUNT_VALID)) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (step_initial)
          state[g] <= initial_state[g];
        else if (step_normal)
          state[g] <= next_state(kind[g], state[g], upper_on[g], lower_on[g], upper_pulse[g],
                                 lower_pulse[g], current_above[g], current_below[g],
                                 low_below[g], high_above[g]);
      end
    end
  end

  always_comb
    for (int g = 0; g < GROUPS; g++) key[2*g +: 2] = state[g];

  assign map_lookup = tb_cycle == 7'(COUNT_VALID + 1) && step_normal;

  // dead-time correction sign, from the first leg group of each leg
  always_ff @(posedge clk) begin
    if (rst) leg_negative <= '0;
    else begin
      for (int l = 0; l < LEGS; l++) begin
        logic found, negative;
        found    = 1'b0;
        negative = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
          if (!found && kind[g] == KIND_LEG && leg[g] == 4'(l)) begin
            found    = 1'b1;
            negative = current_negative[g];
          end
        end
        leg_negative[l] <= negative;
      end
    end
  end

endmodule
