// Both grown tiles, the output unit, the commit crossing and the fault latch on one timebase
module review_top
  import lunette_pkg::*;
(
  input  logic             clk_sys,
  input  logic             clk_sol,
  input  logic             clk_dac,
  input  logic             rst_por,
  input  logic             rst_sol,
  input  logic             commit_sys,
  input  logic             clear_trip,

  input  logic [2:0]       host_valid,
  input  logic             host_write,
  input  logic [19:0]      host_addr,
  input  logic [31:0]      host_wdata,
  output logic [2:0]       host_ready,
  output logic [2:0]       host_error,
  output logic [31:0]      host_rdata,

  output logic [6:0]       tb_sol,
  output logic [5:0]       tb_dac,
  output logic             commit,
  output logic             commit_arrived,
  output logic [1:0]       decode_write,
  output logic [1:0]       running,
  output logic [1:0]       fault_overrun,
  output logic [1:0]       fault_parity,
  output logic [1:0]       fault_arith,
  output logic             trip,
  output logic [9:0]       fault_sys,
  output logic [1:0][12:0] result_valid,
  output logic [1:0][12:0] result_slot,
  output logic [1:0][12:0][31:0] result,
  output logic [1:0][4:0]  topology,
  output logic [1:0][31:0] export_value,
  output logic [1:0][4:0]  out_row,
  output logic [15:0][15:0] codes,
  output logic             codes_valid,
  output logic [15:0]      dac_data,
  output logic [3:0]       dac_sync_n,
  output logic [3:0]       dac_sclk_en
);

  // timebase
  // Every clock rises at time 0, so the three counters start cycle 0 on one common edge.
  logic [6:0] tb_sys;

  initial begin
    tb_sys = 7'(STEP_SYS - 1);
    tb_sol = 7'(STEP_SOL - 1);
    tb_dac = 6'(STEP_DAC - 1);
  end

  always_ff @(posedge clk_sys) tb_sys <= tb_sys == 7'(STEP_SYS - 1) ? '0 : tb_sys + 7'd1;
  always_ff @(posedge clk_sol) tb_sol <= tb_sol == 7'(STEP_SOL - 1) ? '0 : tb_sol + 7'd1;
  always_ff @(posedge clk_dac) tb_dac <= tb_dac == 6'(STEP_DAC - 1) ? '0 : tb_dac + 6'd1;

  // gates idle, so the groups follow their sense rows
  leg_count_t [LEGS-1:0] counts;

  assign counts = '0;

  commit_crossing u_commit (
    .clk_sys, .rst_sys(rst_por), .commit_sys, .clk_sol, .rst_sol, .tb_sol, .commit
  );

  assign commit_arrived = u_commit.arrived;

  // host ports, one request at a time
  reg_req_t [2:0] request;
  reg_rsp_t [2:0] response;

  for (genvar p = 0; p < 3; p++) begin : g_port
    assign request[p].valid = host_valid[p];
    assign request[p].write = host_write;
    assign request[p].addr  = host_addr;
    assign request[p].wdata = host_wdata;
    assign host_ready[p]    = response[p].ready;
    assign host_error[p]    = response[p].error;
  end

  assign host_rdata = response[0].rdata | response[1].rdata | response[2].rdata;

  // tiles
  logic [4:0]  out_row_a, out_row_b;
  logic [31:0] value_a_t0, value_a_t1, value_b_t0, value_b_t1;

  tile #(.TILE(0)) u_tile0 (
    .clk(clk_sol), .rst(rst_sol), .tb_cycle(tb_sol), .counts, .commit,
    .reg_req(request[0]), .reg_rsp(response[0]),
    .export_value(export_value[0]), .exchange_value(export_value[1]),
    .out_row_a, .out_row_b, .out_value_a(value_a_t0), .out_value_b(value_b_t0),
    .running(running[0]), .fault_overrun(fault_overrun[0]), .fault_parity(fault_parity[0]),
    .fault_arith(fault_arith[0])
  );

  tile #(.TILE(1)) u_tile1 (
    .clk(clk_sol), .rst(rst_sol), .tb_cycle(tb_sol), .counts, .commit,
    .reg_req(request[1]), .reg_rsp(response[1]),
    .export_value(export_value[1]), .exchange_value(export_value[0]),
    .out_row_a, .out_row_b, .out_value_a(value_a_t1), .out_value_b(value_b_t1),
    .running(running[1]), .fault_overrun(fault_overrun[1]), .fault_parity(fault_parity[1]),
    .fault_arith(fault_arith[1])
  );

  assign out_row = {out_row_b, out_row_a};

  // probes
  assign decode_write    = {u_tile1.registers.decode && u_tile1.registers.req_write && !u_tile1.registers.access_error,
                            u_tile0.registers.decode && u_tile0.registers.req_write && !u_tile0.registers.access_error};
  assign result_valid    = {u_tile1.result_valid, u_tile0.result_valid};
  assign result_slot     = {u_tile1.result_slot, u_tile0.result_slot};
  assign result          = {u_tile1.result, u_tile0.result};
  assign topology        = {u_tile1.topology, u_tile0.topology};

  // output unit and fault latch
  logic output_nan;
  logic trip_sys;
  logic enc_a, enc_b, enc_z;

  output_unit u_output (
    .clk_sol, .rst_por_sol(rst_por), .tb_sol, .commit, .reg_req(request[2]), .reg_rsp(response[2]),
    .capture_codes(codes), .capture_valid(codes_valid), .enc_a, .enc_b, .enc_z,
    .rd_row_a(out_row_a), .rd_row_b(out_row_b),
    .value_a_t0, .value_a_t1, .value_b_t0, .value_b_t1,
    .trip_sol(trip), .fault_nan(output_nan),
    .clk_dac, .rst_dac(rst_por), .tb_dac, .trip_async(trip),
    .dac_data, .dac_sync_n, .dac_sclk_en
  );

  safety u_safety (
    .clk_sol, .rst_sol, .tile_overrun(fault_overrun), .tile_parity(fault_parity),
    .tile_arithmetic(fault_arith), .output_arithmetic(output_nan),
    .clk_sys, .rst_sys(rst_por), .phy_lost(1'b0), .host_silent(1'b0), .clear_trip,
    .trip, .trip_sys, .fault_sys
  );

endmodule
