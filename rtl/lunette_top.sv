// Lunette HIL image, board top level
module lunette_top
  import lunette_pkg::*;
(
  input  logic        clk_osc,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [15:0] sdram_dq,
  output logic [1:0]  sdram_dqm,

  input  logic [23:0] gate_in,
  output logic [15:0] dac_data,
  output logic [3:0]  dac_sclk,
  output logic [3:0]  dac_sync_n,
  output logic        enc_a,
  output logic        enc_b,
  output logic        enc_z,
  output logic        trip_n
);

  // clocks
  logic clk_sys, clk_sys90, clk_sol, clk_dac, clk_mem, clk_mem_pin, clk_rx;
  logic pll0_locked, pll1_locked;

  clocks u_clocks (
    .clk_osc, .clk_sys, .clk_sys90, .clk_sol, .clk_dac, .clk_mem, .clk_mem_pin,
    .pll0_locked, .pll1_locked
  );

  assign clk_rx = rgmii_rxc;

  // resets
  logic reset_sol_request, reset_mem_request, reset_net_request;
  logic rst_tb_sys, rst_tb_sol, rst_tb_dac;
  logic rst_sys, rst_sol, rst_mem, rst_net_sys, rst_rx, rst_rx_por;

  reset_sync u_rst_tb_sys (.clk(clk_sys), .rst_async(!pll0_locked), .rst(rst_tb_sys));
  reset_sync u_rst_tb_sol (.clk(clk_sol), .rst_async(!pll0_locked), .rst(rst_tb_sol));
  reset_sync u_rst_tb_dac (.clk(clk_dac), .rst_async(!pll0_locked), .rst(rst_tb_dac));
  reset_sync u_rst_sys    (.clk(clk_sys), .rst_async(!pll0_locked), .rst(rst_sys));
  reset_sync u_rst_sol    (.clk(clk_sol), .rst_async(!pll0_locked || reset_sol_request), .rst(rst_sol));
  reset_sync u_rst_net    (.clk(clk_sys), .rst_async(!pll0_locked || reset_net_request), .rst(rst_net_sys));
  reset_sync u_rst_rx     (.clk(clk_rx),  .rst_async(!pll0_locked || reset_net_request), .rst(rst_rx));
  reset_sync u_rst_rx_por (.clk(clk_rx),  .rst_async(!pll0_locked), .rst(rst_rx_por));
  reset_sync u_rst_mem    (.clk(clk_mem), .rst_async(!pll1_locked || reset_mem_request), .rst(rst_mem));

  // timebase
  logic [6:0] tb_sol, tb_sys, tb_dac_wide;
  logic [5:0] tb_dac;
  logic       marker;
  logic       sys_aligned, dac_aligned, sys_misaligned, dac_misaligned;
  logic [31:0] step_count;

  logic dac_phase = 1'b0;
  logic sol_started, sol_misaligned;

  always_ff @(posedge clk_dac)
    dac_phase <= !dac_phase;

  step_counter #(.PERIOD(STEP_SOL)) u_tb_sol (
    .clk(clk_sol), .rst(rst_tb_sol), .dac_phase, .cycle(tb_sol), .marker,
    .started(sol_started), .misaligned(sol_misaligned)
  );

  step_follower #(.PERIOD(STEP_SYS), .LOAD(3)) u_tb_sys (
    .clk(clk_sys), .rst(rst_tb_sys), .marker_async(marker), .cycle(tb_sys),
    .aligned(sys_aligned), .misaligned(sys_misaligned)
  );

  step_follower #(.PERIOD(STEP_DAC), .LOAD(3)) u_tb_dac (
    .clk(clk_dac), .rst(rst_tb_dac), .marker_async(marker), .cycle(tb_dac_wide),
    .aligned(dac_aligned), .misaligned(dac_misaligned)
  );

  assign tb_dac = tb_dac_wide[5:0];

  // sticky timebase errors, shown as not aligned in STATUS
  logic sol_slip, dac_slip, sys_slip;
  logic [1:0] sol_slip_sync, dac_slip_sync;

  always_ff @(posedge clk_sol)
    if (rst_tb_sol) sol_slip <= 1'b0;
    else if (sol_misaligned) sol_slip <= 1'b1;

  always_ff @(posedge clk_dac)
    if (rst_tb_dac) dac_slip <= 1'b0;
    else if (dac_misaligned) dac_slip <= 1'b1;

  always_ff @(posedge clk_sys) begin
    sol_slip_sync <= {sol_slip_sync[0], sol_slip};
    dac_slip_sync <= {dac_slip_sync[0], dac_slip};
    if (rst_tb_sys) sys_slip <= 1'b0;
    else if (sys_misaligned) sys_slip <= 1'b1;
  end

  always_ff @(posedge clk_sys)
    if (rst_tb_sys)
      step_count <= '0;
    else if (tb_sys == 7'(STEP_SYS - 1))
      step_count <= step_count + 32'd1;

  // gate sampler and count hand-off
  leg_count_t [LEGS-1:0] counts_sys, counts_sol;

  gate_sampler u_sampler (
    .clk(clk_sys), .rst(rst_tb_sys), .tb_cycle(tb_sys), .gate_in, .bank(counts_sys)
  );

  bank_capture #(.WIDTH($bits(counts_sys))) u_counts_capture (
    .clk(clk_sol), .capture(tb_sol == 7'(COUNT_VALID - 1)), .d(counts_sys), .q(counts_sol)
  );

  // receive path and loader
  logic [9:0] rx_fifo_in, rx_fifo_out;
  logic       rx_fifo_write, rx_fifo_ready, rx_fifo_read, rx_fifo_valid;
  bus_req_t   bus_req;
  bus_rsp_t   bus_rsp;
  logic       host_request;
  logic [15:0] frames_loaded, frames_rejected, frames_dropped, write_errors;

  rgmii_rx u_rgmii_rx (
    .clk_rx, .rst_rx, .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl),
    .fifo_data(rx_fifo_in), .fifo_write(rx_fifo_write), .fifo_ready(rx_fifo_ready)
  );

  async_fifo #(.WIDTH(10), .ADDR_BITS(4)) u_rx_fifo (
    .clk_write(clk_rx), .rst_write(rst_rx), .write(rx_fifo_write), .write_data(rx_fifo_in),
    .write_ready(rx_fifo_ready),
    .clk_read(clk_sys), .rst_read(rst_net_sys), .read(rx_fifo_read), .read_data(rx_fifo_out),
    .read_valid(rx_fifo_valid)
  );

  // The loader takes every byte the FIFO offers, so the FIFO reads on its own
  // valid and the bytes reach the loader through one register. This keeps the
  // FIFO's pointer logic and the loader, which sits by its RAM, out of one path.
  logic [9:0] rx_byte;
  logic       rx_byte_valid, loader_read;

  assign rx_fifo_read = rx_fifo_valid;

  always_ff @(posedge clk_sys) begin
    rx_byte <= rx_fifo_out;
    if (rst_net_sys) rx_byte_valid <= 1'b0;
    else             rx_byte_valid <= rx_fifo_valid;
  end

  frame_loader u_loader (
    .clk(clk_sys), .rst(rst_net_sys),
    .fifo_data(rx_byte), .fifo_valid(rx_byte_valid), .fifo_read(loader_read),
    .bus_req, .bus_rsp, .request_seen(host_request),
    .frames_loaded, .frames_rejected, .frames_dropped, .write_errors
  );

  // system registers and the crossing into clk_sol
  reg_req_t   sys_sol_req, sol_req;
  reg_rsp_t   sys_sol_rsp, sol_rsp;
  logic [1:0] sys_sol_region, sol_region;
  logic       clear_trip, commit_sys, commit, watchdog_enable;
  logic       trip, trip_sys;
  logic [9:0] fault_sys;

  system_regs u_sysregs (
    .clk(clk_sys), .rst(rst_sys), .bus_req, .bus_rsp,
    .sol_req(sys_sol_req), .sol_region(sys_sol_region), .sol_rsp(sys_sol_rsp),
    .pll0_locked, .pll1_locked, .timebase_aligned(sys_aligned && dac_aligned && !sys_slip && !sol_slip_sync[1] && !dac_slip_sync[1]),
    .sol_in_reset(rst_sol), .mem_in_reset(rst_mem), .net_in_reset(rst_net_sys),
    .trip(trip_sys), .fault(fault_sys), .step_count,
    .clear_trip, .commit(commit_sys), .reset_sol(reset_sol_request),
    .reset_mem(reset_mem_request), .reset_net(reset_net_request), .watchdog_enable
  );

  bus_crossing u_sol_crossing (
    .clk_src(clk_sys), .rst_src(rst_sys), .src_req(sys_sol_req), .src_rsp(sys_sol_rsp),
    .src_region(sys_sol_region),
    .clk_dst(clk_sol), .rst_dst(rst_sol), .dst_req(sol_req), .dst_region(sol_region),
    .dst_rsp(sol_rsp)
  );

  commit_crossing u_commit (
    .clk_sys, .rst_sys, .commit_sys, .clk_sol, .rst_sol, .tb_sol, .commit
  );

  reg_req_t tile0_req, tile1_req, output_req;
  reg_rsp_t tile0_rsp, tile1_rsp, output_rsp;

  sol_decode u_sol_decode (
    .req(sol_req), .region(sol_region), .rsp(sol_rsp),
    .tile0_req, .tile0_rsp, .tile1_req, .tile1_rsp, .output_req, .output_rsp
  );

  // solver tiles
  logic [31:0] export0, export1;
  logic [4:0]  out_row_a, out_row_b;
  logic [31:0] value_a_t0, value_a_t1, value_b_t0, value_b_t1;
  logic [1:0]  running, overrun, parity, arith;

  tile #(.TILE(0)) u_tile0 (
    .clk(clk_sol), .rst(rst_sol), .tb_cycle(tb_sol), .counts(counts_sol), .commit,
    .reg_req(tile0_req), .reg_rsp(tile0_rsp),
    .export_value(export0), .exchange_value(export1),
    .out_row_a, .out_row_b, .out_value_a(value_a_t0), .out_value_b(value_b_t0),
    .running(running[0]), .fault_overrun(overrun[0]), .fault_parity(parity[0]),
    .fault_arith(arith[0])
  );

  tile #(.TILE(1)) u_tile1 (
    .clk(clk_sol), .rst(rst_sol), .tb_cycle(tb_sol), .counts(counts_sol), .commit,
    .reg_req(tile1_req), .reg_rsp(tile1_rsp),
    .export_value(export1), .exchange_value(export0),
    .out_row_a, .out_row_b, .out_value_a(value_a_t1), .out_value_b(value_b_t1),
    .running(running[1]), .fault_overrun(overrun[1]), .fault_parity(parity[1]),
    .fault_arith(arith[1])
  );

  // output unit and DAC links
  logic        output_nan;
  logic [15:0] dac_data_q;
  logic [3:0]  dac_sync_q, dac_sclk_en;

  output_unit u_output (
    .clk_sol, .rst_por_sol(rst_tb_sol), .tb_sol, .reg_req(output_req), .reg_rsp(output_rsp),
    .rd_row_a(out_row_a), .rd_row_b(out_row_b),
    .value_a_t0, .value_a_t1, .value_b_t0, .value_b_t1,
    .trip_sol(trip), .fault_nan(output_nan),
    .clk_dac, .rst_dac(rst_tb_dac), .tb_dac, .trip_async(trip),
    .dac_data(dac_data_q), .dac_sync_n(dac_sync_q), .dac_sclk_en
  );

  // Data and sync leave through the same I/O cell as the clock, so all three
  // see the same output latency whatever the cell's internal register stages.
  for (genvar g = 0; g < 4; g++) begin : g_dac_clock
    ODDRX1F u_sclk (.D0(dac_sclk_en[g]), .D1(1'b0), .SCLK(clk_dac), .RST(1'b0), .Q(dac_sclk[g]));
    ODDRX1F u_sync (.D0(dac_sync_q[g]), .D1(dac_sync_q[g]), .SCLK(clk_dac), .RST(1'b0),
                    .Q(dac_sync_n[g]));
  end

  for (genvar n = 0; n < 16; n++) begin : g_dac_data
    ODDRX1F u_data (.D0(dac_data_q[n]), .D1(dac_data_q[n]), .SCLK(clk_dac), .RST(1'b0),
                    .Q(dac_data[n]));
  end

  // safety
  logic phy_lost, host_silent;

  // the monitor is not part of the network domain, so a network reset does not trip
  phy_clock_monitor u_phy_monitor (
    .clk_rx, .rst_rx(rst_rx_por), .clk_sys, .rst_sys, .lost(phy_lost)
  );

  host_watchdog u_watchdog (
    .clk(clk_sys), .rst(rst_sys), .enable(watchdog_enable), .trip(trip_sys),
    .request(host_request), .silent(host_silent)
  );

  safety u_safety (
    .clk_sol, .rst_sol, .tile_overrun(overrun), .tile_parity(parity),
    .tile_arithmetic(arith), .output_arithmetic(output_nan),
    .clk_sys, .rst_sys, .phy_lost, .host_silent, .clear_trip,
    .trip, .trip_sys, .fault_sys
  );

  assign trip_n = !trip;

  // idle network transmit and management
  ODDRX1F u_txc (.D0(1'b1), .D1(1'b0), .SCLK(clk_sys90), .RST(1'b0), .Q(rgmii_txc));
  ODDRX1F u_tx_ctl (.D0(1'b0), .D1(1'b0), .SCLK(clk_sys), .RST(1'b0), .Q(rgmii_tx_ctl));
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (.D0(1'b0), .D1(1'b0), .SCLK(clk_sys), .RST(1'b0), .Q(rgmii_txd[i]));
  end

  logic mdio_drive;
  assign mdio_drive = 1'b0;
  assign phy_mdc    = 1'b0;
  assign phy_mdio   = mdio_drive ? 1'b0 : 1'bz;

  // PHY reset released 10 ms after lock
  logic [20:0] phy_reset_count;

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      phy_reset_count <= '0;
      phy_reset_n     <= 1'b0;
    end else if (phy_reset_count != 21'd1_250_000) begin
      phy_reset_count <= phy_reset_count + 21'd1;
    end else begin
      phy_reset_n <= 1'b1;
    end

  // idle SDRAM: deselected with CKE low
  logic dq_drive;
  assign dq_drive = 1'b0;
  assign sdram_dq = dq_drive ? 16'h0000 : 16'hzzzz;

  ODDRX1F u_sdram_clk (.D0(1'b1), .D1(1'b0), .SCLK(clk_mem_pin), .RST(1'b0), .Q(sdram_clk));

  always_ff @(posedge clk_mem) begin
    sdram_cke   <= 1'b0 && !rst_mem;
    sdram_cs_n  <= 1'b1;
    sdram_ras_n <= 1'b1;
    sdram_cas_n <= 1'b1;
    sdram_we_n  <= 1'b1;
    sdram_ba    <= '0;
    sdram_a     <= '0;
    sdram_dqm   <= 2'b11;
  end

  // encoder emulation is not built
  assign enc_a = 1'b0;
  assign enc_b = 1'b0;
  assign enc_z = 1'b0;

endmodule
