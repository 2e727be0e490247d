// Step sequencer and column broadcast
//
// At every step boundary the tile becomes halted, initial or normal from RUN.
// A running step issues the column of solve cycle j at timebase cycle j + 3,
// looks up its source in the column table, selects the row operand one cycle
// later and the input operand one cycle after that. The column then passes a
// register per group of up to four lanes and a register per lane, so that the
// lanes see it at timebase cycle j + 7. The topology enters at the lane
// registers, because the map is read only in the cycle before.
module tile_sequencer
  import lunette_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [6:0]              tb_cycle,
  input  logic                    run,
  input  logic                    run_rise,
  input  logic [5:0]              columns,

  output logic                    step_initial,
  output logic                    step_normal,
  output logic                    running,
  output logic                    status_clear,
  output logic                    overrun,
  input  logic                    solve_done,

  output logic [4:0]              column_index,
  input  logic [5:0]              column_source,
  output logic [ROWS-1:0]         row_select,
  input  logic [31:0]             row_value,
  output logic [2:0]              input_index,
  input  logic [31:0]             input_value,
  input  logic [4:0]              map_topology,
  output logic [4:0]              topology,

  (* keep *) output logic [LANES-1:0] col_valid,
  (* keep *) output logic [LANES-1:0] col_first,
  (* keep *) output logic [LANES-1:0] col_last,
  (* keep *) output logic [LANES-1:0] col_slot,
  (* keep *) output logic [LANES-1:0] col_init,
  (* keep *) output logic [LANES-1:0][10:0] coef_addr,
  (* keep *) output logic [LANES-1:0][31:0] operand
);

  localparam int ISSUE_CYCLE     = SOLVE_START - 4;
  localparam int CHECK_CYCLE     = OUT_START + 1;
  localparam int BOUNDARY        = 0;
  localparam int FANOUT_GROUPS   = 4;
  localparam int LANES_PER_GROUP = (LANES + FANOUT_GROUPS - 1) / FANOUT_GROUPS;
  localparam logic [4:0] INITIAL_COLUMN = 5'd31;

  // step mode
  typedef enum logic [1:0] {HALTED, INITIAL, NORMAL} mode_t;
  mode_t mode;
  logic  restart;

  wire start_initial = run && (restart || run_rise || mode == HALTED);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode         <= HALTED;
      restart      <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      status_clear <= 1'b0;
      if (tb_cycle == 7'(BOUNDARY)) begin
        if (!run)               mode <= HALTED;
        else if (start_initial) mode <= INITIAL;
        else                    mode <= NORMAL;
        restart      <= 1'b0;
        status_clear <= start_initial;
      end else if (run_rise) begin
        restart <= 1'b1;
      end
    end
  end

  assign step_initial = mode == INITIAL;
  assign step_normal  = mode == NORMAL;
  assign running      = mode != HALTED;

  // issue counters
  logic       issue_active, issue_slot;
  logic [4:0] issue_column, last_column;

  wire [5:0] step_columns = columns == 6'd0 ? 6'd1 : columns > 6'd32 ? 6'd32 : columns;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_slot   <= 1'b0;
      issue_column <= '0;
      last_column  <= '0;
    end else if (tb_cycle == 7'(ISSUE_CYCLE - 1)) begin
      issue_active <= mode != HALTED;
      issue_slot   <= 1'b0;
      issue_column <= '0;
      last_column  <= 5'(step_columns - 6'd1);
    end else if (issue_active) begin
      if (issue_column == last_column) begin
        issue_column <= '0;
        issue_slot   <= 1'b1;
        if (issue_slot) issue_active <= 1'b0;
      end else begin
        issue_column <= issue_column + 5'd1;
      end
    end
  end

  wire issue_last  = issue_column == last_column;
  wire issue_valid = issue_active && (mode == NORMAL || issue_last);

  assign column_index = issue_column;

  // source lookup
  logic            lookup_valid, lookup_first, lookup_last, lookup_slot, lookup_init;
  logic            lookup_input;
  logic [2:0]      lookup_input_index;
  logic [4:0]      lookup_column;
  logic [ROWS-1:0] lookup_rows;

  always_ff @(posedge clk) begin
    if (rst) lookup_valid <= 1'b0;
    else     lookup_valid <= issue_valid;
    lookup_first       <= mode == INITIAL || issue_column == '0;
    lookup_last        <= issue_last;
    lookup_slot        <= issue_slot;
    lookup_init        <= mode == INITIAL;
    lookup_column      <= mode == INITIAL ? INITIAL_COLUMN : issue_column;
    lookup_input       <= mode == NORMAL && column_source[5];
    lookup_input_index <= column_source[2:0];
    for (int r = 0; r < ROWS; r++)
      lookup_rows[r] <= mode == NORMAL && !column_source[5] && column_source[4:0] == 5'(r);
  end

  assign row_select = lookup_rows;

  // operand select, root of the fanout tree
  logic        root_valid, root_first, root_last, root_slot, root_init, root_input;
  logic [2:0]  root_input_index;
  logic [4:0]  root_column;
  logic [31:0] root_operand;

  always_ff @(posedge clk) begin
    if (rst) root_valid <= 1'b0;
    else     root_valid <= lookup_valid;
    root_first       <= lookup_first;
    root_last        <= lookup_last;
    root_slot        <= lookup_slot;
    root_init        <= lookup_init;
    root_input       <= lookup_input;
    root_input_index <= lookup_input_index;
    root_column      <= lookup_column;
    root_operand     <= lookup_init ? ONE_F32 : row_value;
  end

  assign input_index = root_input_index;

  // group registers, then one register set per lane
  wire [4:0]  topology_now = mode == INITIAL ? 5'd0 : map_topology;
  wire [31:0] operand_now  = root_input ? input_value : root_operand;

  // The copies are identical by design. The keep attribute goes onto their
  // flip-flops in synthesis (flow/keep_copies.ys), because opt_merge would
  // otherwise fold them into one register that drives lanes across the die.
  (* keep *) logic [FANOUT_GROUPS-1:0]       group_valid, group_first, group_last, group_slot, group_init;
  (* keep *) logic [FANOUT_GROUPS-1:0][4:0]  group_column;
  (* keep *) logic [FANOUT_GROUPS-1:0][31:0] group_operand;

  always_ff @(posedge clk) begin
    for (int g = 0; g < FANOUT_GROUPS; g++) begin
      if (rst) begin
        group_valid[g]   <= 1'b0;
        group_first[g]   <= 1'b0;
        group_last[g]    <= 1'b0;
        group_slot[g]    <= 1'b0;
        group_init[g]    <= 1'b0;
        group_column[g]  <= '0;
        group_operand[g] <= '0;
      end else begin
        group_valid[g] <= root_valid;
        if (root_valid) begin
          group_first[g]   <= root_first;
          group_last[g]    <= root_last;
          group_slot[g]    <= root_slot;
          group_init[g]    <= root_init;
          group_column[g]  <= root_column;
          group_operand[g] <= operand_now;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        col_valid[l] <= 1'b0;
        col_first[l] <= 1'b0;
        col_last[l]  <= 1'b0;
        col_slot[l]  <= 1'b0;
        col_init[l]  <= 1'b0;
        coef_addr[l] <= '0;
        operand[l]   <= '0;
      end else begin
        col_valid[l] <= group_valid[l / LANES_PER_GROUP];
        if (group_valid[l / LANES_PER_GROUP]) begin
          col_first[l] <= group_first[l / LANES_PER_GROUP];
          col_last[l]  <= group_last[l / LANES_PER_GROUP];
          col_slot[l]  <= group_slot[l / LANES_PER_GROUP];
          col_init[l]  <= group_init[l / LANES_PER_GROUP];
          coef_addr[l] <= {topology_now, group_slot[l / LANES_PER_GROUP],
                           group_column[l / LANES_PER_GROUP]};
          operand[l]   <= group_operand[l / LANES_PER_GROUP];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) topology <= '0;
    else if (tb_cycle == 7'(SOLVE_START - 1) && mode != HALTED) topology <= topology_now;
  end

  // overrun: this solve has more columns than a step holds, or the last
  // results of the previous solve are still missing
  logic pending;

  wire columns_over  = tb_cycle == 7'(ISSUE_CYCLE - 1) && mode != HALTED
                    && step_columns > 6'(C_MAX);
  wire results_late  = tb_cycle == 7'(CHECK_CYCLE) && mode == NORMAL && pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (solve_done) pending <= 1'b0;
      else if (issue_valid && issue_slot && issue_last) pending <= 1'b1;
      overrun <= columns_over || results_late;
    end
  end

endmodule
