// System registers and the posted crossing, with the clk_sol region port open
module posted_bench (
  input  logic                  clk_sys,
  input  logic                  rst_sys,
  input  logic                  clk_sol,
  input  logic                  rst_sol,
  input  lunette_pkg::bus_req_t bus_req,
  output lunette_pkg::bus_rsp_t bus_rsp,
  output lunette_pkg::reg_req_t sol_req,
  output logic [1:0]            sol_region,
  input  lunette_pkg::reg_rsp_t sol_rsp,
  output logic                  mem_valid
);

  lunette_pkg::reg_req_t sys_sol_req;
  /* verilator lint_off UNUSEDSIGNAL */
  lunette_pkg::reg_req_t mem_req;
  /* verilator lint_on UNUSEDSIGNAL */
  lunette_pkg::reg_rsp_t sys_sol_rsp, mem_rsp;
  logic [1:0]            sys_sol_region;
  logic                  sol_fence, sol_drained, sol_failed;
  logic [8:0]            sol_index;

  // region 4 answers at once without a crossing
  always_ff @(posedge clk_sys) begin
    mem_rsp       <= '0;
    mem_rsp.ready <= mem_req.valid && !mem_rsp.ready;
    mem_rsp.rdata <= 32'h4D45_4D00;
  end

  assign mem_valid = mem_req.valid;

  /* verilator lint_off PINCONNECTEMPTY */
  system_regs u_sysregs (
    .clk(clk_sys), .rst(rst_sys), .bus_req, .bus_decode(lunette_pkg::decode_bus(bus_req.addr, bus_req.write)),
    .bus_rsp,
    .sol_req(sys_sol_req), .sol_region(sys_sol_region), .sol_fence, .sol_index,
    .sol_rsp(sys_sol_rsp), .sol_drained, .sol_failed,
    .mem_req, .mem_rsp,
    .pll0_locked(1'b1), .pll1_locked(1'b1), .timebase_aligned(1'b1),
    .sol_in_reset(rst_sol), .mem_in_reset(1'b0), .net_in_reset(1'b0),
    .trip(1'b0), .fault('0), .step_count('0),
    .clear_trip(), .commit(), .reset_sol(), .reset_mem(), .reset_net(), .reset_rx(),
    .watchdog_enable(),
    .txc_phase_step(), .txc_phase_direction(),
    .ip_address(), .link_up(1'b1), .link_speed(2'd2), .phy_status_valid(1'b1),
    .phy_reset_released(1'b1), .frames_received('0), .frames_dropped('0), .frames_bad('0),
    .frames_sent('0), .epoch('0), .requests_executed('0), .rejected_stale('0),
    .rejected_number('0), .rejected_malformed('0), .responses_cached('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  posted_crossing u_sol_crossing (
    .clk_src(clk_sys), .rst_src(rst_sys), .src_req(sys_sol_req), .src_region(sys_sol_region),
    .src_fence(sol_fence), .src_index(sol_index), .src_rsp(sys_sol_rsp),
    .src_drained(sol_drained), .src_failed(sol_failed),
    .clk_dst(clk_sol), .rst_dst(rst_sol), .dst_req(sol_req), .dst_region(sol_region),
    .dst_rsp(sol_rsp)
  );

endmodule
