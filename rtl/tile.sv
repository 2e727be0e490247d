// Solver tile
//
// The lanes compute the rows of one converter every step, 24 rows on 12 lanes
// in the release and 26 on 13 when grown. The sequencer broadcasts one column
// per cycle from the previous rows and this step's inputs, the switch groups
// choose the topology part of the coefficient address, and input formation
// builds the inputs from live values, counts, the sine table and the other
// tile's export. Results of the latest completed solve are held for the
// output unit, the export and the next step.
module tile
  import lunette_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int TILE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [6:0]            tb_cycle,
  input  leg_count_t [LEGS-1:0] counts,
  input  logic                  commit,
  input  reg_req_t              reg_req,
  output reg_rsp_t              reg_rsp,
  output logic [31:0]           export_value,
  input  logic [31:0]           exchange_value,
  input  logic [4:0]            out_row_a,
  input  logic [4:0]            out_row_b,
  output logic [31:0]           out_value_a,
  output logic [31:0]           out_value_b,
  output logic                  running,
  output logic                  fault_overrun,
  output logic                  fault_parity,
  output logic                  fault_arith
);

  // the first cycle after the last result of a C_MAX-column solve is written
  localparam int EXPORT_CYCLE = SOLVE_START + 2 * C_MAX + LP - STEP_SOL;

  // register file
  logic                    run, run_rise, status_clear;
  logic [5:0]              columns;
  logic [4:0]              export_row;
  logic [ROWS-1:0][1:0]    row_mode;
  logic [GROUPS-1:0][28:0] group_config;
  logic [31:0]             phase_step;
  logic [4:0]              column_index;
  logic [5:0]              column_source;
  logic [2:0]              config_index;
  logic [19:0]             input_config;
  logic [3:0]              live_request_a, live_request_b;
  logic [31:0]             live_a, live_b;
  logic [2:0]              threshold_request;
  logic [31:0]             threshold;
  logic                    map_lookup;
  logic [7:0]              map_key;
  logic [4:0]              map_topology, topology;
  logic [GROUPS-1:0][1:0]  group_state;

  logic [LANES-1:0]        coef_we, coef_re, coef_rvalid;
  logic [10:0]             coef_host_addr;
  logic [31:0]             coef_wdata;
  logic [3:0]              coef_wparity;
  logic [LANES-1:0][31:0]  coef_rdata;

  tile_regs registers (
    .clk,
    .rst,
    .commit,
    .reg_req,
    .reg_rsp,
    .running,
    .topology,
    .group_state,
    .overrun      (fault_overrun),
    .parity       (fault_parity),
    .arith        (fault_arith),
    .status_clear,
    .run,
    .run_rise,
    .columns,
    .export_row,
    .row_mode,
    .group_config,
    .phase_step,
    .column_index,
    .column_source,
    .input_index  (config_index),
    .input_config,
    .live_request_a,
    .live_a,
    .live_request_b,
    .live_b,
    .threshold_request,
    .threshold,
    .map_lookup,
    .map_key,
    .map_topology,
    .coef_we,
    .coef_re,
    .coef_addr    (coef_host_addr),
    .coef_wdata,
    .coef_wparity,
    .coef_rvalid,
    .coef_rdata
  );

  // sequencer
  logic                   step_initial, step_normal, overrun, solve_done, slot1_written;
  logic [ROWS-1:0]        row_select;
  logic [31:0]            row_value;
  logic [2:0]             u_index;
  logic [31:0]            u_value;
  logic [LANES-1:0]       col_valid, col_first, col_last, col_slot, col_init;
  logic [LANES-1:0][10:0] coef_addr;
  logic [LANES-1:0][31:0] operand;

  tile_sequencer sequencer (
    .clk,
    .rst,
    .tb_cycle,
    .run,
    .run_rise,
    .columns,
    .step_initial,
    .step_normal,
    .running,
    .status_clear,
    .overrun,
    .solve_done,
    .column_index,
    .column_source,
    .row_select,
    .row_value,
    .input_index  (u_index),
    .input_value  (u_value),
    .map_topology,
    .topology,
    .col_valid,
    .col_first,
    .col_last,
    .col_slot,
    .col_init,
    .coef_addr,
    .operand
  );

  // row results
  logic [LANES-1:0]       result_valid, result_slot, parity_error, arith_fault;
  logic [LANES-1:0][31:0] result;
  logic [ROWS-1:0]        service_select;
  logic [31:0]            service_value;
  logic                   row_request, sense_request;
  logic [4:0]             row_request_index, sense_row;

  // One port reads the export row at EXPORT_CYCLE, input rows from the cycle
  // after COUNT_VALID and sense rows after the slot 1 results, never at once.
  always_ff @(posedge clk) begin
    if (rst) service_select <= '0;
    else begin
      for (int r = 0; r < ROWS; r++)
        service_select[r] <= (tb_cycle == 7'(EXPORT_CYCLE - 1) && export_row == 5'(r))
                          || (row_request && row_request_index == 5'(r))
                          || (r < LANES && sense_request && sense_row == 5'(r));
    end
  end

  tile_results results (
    .clk,
    .rst,
    .boundary       (tb_cycle == '0),
    .result_valid,
    .result_slot,
    .result,
    .slot1_written,
    .solve_done,
    .operand_select (row_select),
    .operand_value  (row_value),
    .service_select,
    .service_value,
    .out_row_a,
    .out_row_b,
    .out_value_a,
    .out_value_b
  );

  // export, only after a solve has completed
  logic export_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      export_value   <= '0;
      export_pending <= 1'b0;
    end else if (tb_cycle == 7'(EXPORT_CYCLE)) begin
      if (export_pending) export_value <= service_value;
      export_pending <= solve_done;
    end else if (solve_done) begin
      export_pending <= 1'b1;
    end
  end

  // topology
  logic [LEGS-1:0] leg_negative;

  switch_groups groups (
    .clk,
    .rst,
    .tb_cycle,
    .step_initial,
    .step_normal,
    .slot1_written,
    .counts,
    .group_config,
    .sense_request,
    .sense_row,
    .sense_value  (service_value),
    .threshold_request,
    .threshold,
    .state        (group_state),
    .key          (map_key),
    .map_lookup,
    .leg_negative
  );

  // inputs
  logic input_fault;

  input_former inputs (
    .clk,
    .rst,
    .tb_cycle,
    .step_initial,
    .step_normal,
    .counts,
    .leg_negative,
    .config_index,
    .input_config,
    .live_request_a,
    .live_a,
    .live_request_b,
    .live_b,
    .phase_step,
    .exchange_value,
    .row_request,
    .row_request_index,
    .row_value    (service_value),
    .u_index,
    .u_value,
    .fault        (input_fault)
  );

  // lanes, in pairs that share a row end, and a lone lane when LANES is odd
  for (genvar p = 0; p < LANES / 2; p++) begin : pairs
    lane_pair #(.INDEX(p)) pair_unit (
      .clk,
      .rst,
      .col_valid      (col_valid[2*p +: 2]),
      .col_first      (col_first[2*p +: 2]),
      .col_last       (col_last[2*p +: 2]),
      .col_slot       (col_slot[2*p +: 2]),
      .col_init       (col_init[2*p +: 2]),
      .coef_addr      (coef_addr[2*p +: 2]),
      .operand        (operand[2*p +: 2]),
      .mode_slot1     (row_mode[2*p +: 2]),
      .mode_slot2     (row_mode[LANES + 2*p +: 2]),
      .coef_we        (coef_we[2*p +: 2]),
      .coef_re        (coef_re[2*p +: 2]),
      .coef_host_addr,
      .coef_wdata,
      .coef_wparity,
      .coef_rvalid    (coef_rvalid[2*p +: 2]),
      .coef_rdata     (coef_rdata[2*p +: 2]),
      .result_valid   (result_valid[2*p +: 2]),
      .result_slot    (result_slot[2*p +: 2]),
      .result         (result[2*p +: 2]),
      .parity_error   (parity_error[2*p +: 2]),
      .arith_fault    (arith_fault[2*p +: 2])
    );
  end

  if (LANES % 2 == 1) begin : single
    localparam int L = LANES - 1;

    lane #(.INDEX(L)) lane_unit (
      .clk,
      .rst,
      .col_valid      (col_valid[L]),
      .col_first      (col_first[L]),
      .col_last       (col_last[L]),
      .col_slot       (col_slot[L]),
      .col_init       (col_init[L]),
      .coef_addr      (coef_addr[L]),
      .operand        (operand[L]),
      .mode_slot1     (row_mode[L]),
      .mode_slot2     (row_mode[LANES + L]),
      .coef_we        (coef_we[L]),
      .coef_re        (coef_re[L]),
      .coef_host_addr,
      .coef_wdata,
      .coef_wparity,
      .coef_rvalid    (coef_rvalid[L]),
      .coef_rdata     (coef_rdata[L]),
      .result_valid   (result_valid[L]),
      .result_slot    (result_slot[L]),
      .result         (result[L]),
      .parity_error   (parity_error[L]),
      .arith_fault    (arith_fault[L])
    );
  end

  // faults
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_overrun <= 1'b0;
      fault_parity  <= 1'b0;
      fault_arith   <= 1'b0;
    end else begin
      fault_overrun <= overrun;
      fault_parity  <= |parity_error;
      fault_arith   <= |arith_fault || input_fault;
    end
  end

endmodule
