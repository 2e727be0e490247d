// Lunette HIL image, board top level
module lunette_top
  import lunette_pkg::*;
#(
  parameter int          PHY_RESET_CYCLES = 1_250_000,
  parameter logic [47:0] MAC_ADDRESS      = 48'h02_4C_4E_54_00_01
) (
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
  logic txc_phase_step, txc_phase_direction;

  clocks u_clocks (
    .clk_osc, .txc_phase_step, .txc_phase_direction,
    .clk_sys, .clk_sys90, .clk_sol, .clk_dac, .clk_mem, .clk_mem_pin,
    .pll0_locked, .pll1_locked
  );

  assign clk_rx = rgmii_rxc;

  // resets
  logic reset_sol_request, reset_mem_request, reset_net_request, reset_rx_request;
  logic rst_tb_sys, rst_tb_sol, rst_tb_dac;
  logic rst_sys, rst_sol, rst_mem, rst_net_sys, rst_rx, rst_rx_por;

  reset_sync u_rst_tb_sys (.clk(clk_sys), .rst_async(!pll0_locked), .rst(rst_tb_sys));
  reset_sync u_rst_tb_sol (.clk(clk_sol), .rst_async(!pll0_locked), .rst(rst_tb_sol));
  reset_sync u_rst_tb_dac (.clk(clk_dac), .rst_async(!pll0_locked), .rst(rst_tb_dac));
  reset_sync u_rst_sys    (.clk(clk_sys), .rst_async(!pll0_locked), .rst(rst_sys));
  logic rst_sol_local;
  reset_sync u_rst_sol    (.clk(clk_sol), .rst_async(!pll0_locked || reset_sol_request), .rst(rst_sol_local));
  reset_sync u_rst_net    (.clk(clk_sys), .rst_async(!pll0_locked || reset_net_request), .rst(rst_net_sys));
  reset_sync u_rst_rx     (.clk(clk_rx),  .rst_async(!pll0_locked || reset_rx_request), .rst(rst_rx));
  reset_sync u_rst_rx_por (.clk(clk_rx),  .rst_async(!pll0_locked), .rst(rst_rx_por));
  reset_sync u_rst_mem    (.clk(clk_mem), .rst_async(!pll1_locked || reset_mem_request), .rst(rst_mem));

  // The solver reset reaches about 8,700 flip-flops of both tiles, and in
  // general routing it was the most congested net of the design, so it goes
  // out on a global buffer like the clocks. Its release is still timed as a
  // clk_sol path through the buffer.
  DCCA u_rst_sol_global (.CLKI(rst_sol_local), .CE(1'b1), .CLKO(rst_sol));

  // timebase
  logic [6:0] tb_sol, tb_sys, tb_dac_wide;
  logic       tb_sys_last, tb_dac_last;  // tb_sys is read by the testbench, tb_dac_last unused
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
    .clk(clk_sys), .rst(rst_tb_sys), .marker_async(marker), .cycle(tb_sys), .last(tb_sys_last),
    .aligned(sys_aligned), .misaligned(sys_misaligned)
  );

  step_follower #(.PERIOD(STEP_DAC), .LOAD(3)) u_tb_dac (
    .clk(clk_dac), .rst(rst_tb_dac), .marker_async(marker), .cycle(tb_dac_wide), .last(tb_dac_last),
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
    else if (tb_sys_last)
      step_count <= step_count + 32'd1;

  // gate sampler and count hand-off
  leg_count_t [LEGS-1:0] counts_sys, counts_sol;

  gate_sampler u_sampler (
    .clk(clk_sys), .rst(rst_tb_sys), .window_end(tb_sys_last), .gate_in, .bank(counts_sys)
  );

  bank_capture #(.WIDTH($bits(counts_sys))) u_counts_capture (
    .clk(clk_sol), .capture(tb_sol == 7'(COUNT_VALID - 1)), .d(counts_sys), .q(counts_sol)
  );

  // network stack and bridge
  logic        rx_valid, rx_last, rx_ready, tx_valid, tx_last, tx_ready;
  logic [7:0]  rx_data, tx_data;
  logic [47:0] rx_src_mac, tx_dst_mac;
  logic [31:0] rx_src_ip, tx_dst_ip;
  logic [15:0] rx_src_port, rx_length, tx_dst_port, tx_length;
  logic [31:0] ip_address;
  logic [31:0] frames_received, frames_dropped, frames_bad, frames_sent;
  logic [31:0] epoch, requests_executed, rejected_stale, rejected_number, rejected_malformed;
  logic [31:0] responses_cached;
  bus_req_t    bus_req;
  bus_decode_t bus_decode;
  bus_rsp_t    bus_rsp;
  logic        host_request;

  logic        readout_req_valid, readout_req_ready, readout_word_valid, readout_word_ready;
  logic        readout_available;
  logic [14:0] readout_req_packet;
  logic [31:0] readout_word;

  net_stack #(.MAC_ADDRESS(MAC_ADDRESS)) u_net (
    .clk_rx, .rst_rx, .rgmii_rxd, .rgmii_rx_ctl,
    .clk_sys, .clk_sys90, .rst_net(rst_net_sys),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .ip_address,
    .rx_valid, .rx_data, .rx_last, .rx_ready, .rx_src_mac, .rx_src_ip, .rx_src_port, .rx_length,
    .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_dst_mac, .tx_dst_ip, .tx_dst_port, .tx_length,
    .frames_received, .frames_dropped, .frames_bad, .frames_sent
  );

  // The bridge is placed away from the stack, so every stream between them
  // passes a register slice at the stack's end and another inside the bridge,
  // and the bus request a register stage at the system registers.
  localparam int RX_WIDTH = 1 + 8 + 48 + 32 + 16 + 16;

  logic        bridge_rx_valid, bridge_rx_last, bridge_rx_ready;
  logic [7:0]  bridge_rx_data;
  logic [47:0] bridge_rx_src_mac;
  logic [31:0] bridge_rx_src_ip;
  logic [15:0] bridge_rx_src_port, bridge_rx_length;

  stream_register #(.WIDTH(RX_WIDTH)) u_rx_slice (
    .clk(clk_sys), .rst(rst_net_sys), .clear(1'b0),
    .in_valid(rx_valid), .in_ready(rx_ready),
    .in_data({rx_last, rx_data, rx_src_mac, rx_src_ip, rx_src_port, rx_length}),
    .out_valid(bridge_rx_valid), .out_ready(bridge_rx_ready),
    .out_data({bridge_rx_last, bridge_rx_data, bridge_rx_src_mac, bridge_rx_src_ip, bridge_rx_src_port,
               bridge_rx_length})
  );

  logic       bridge_tx_valid, bridge_tx_last, bridge_tx_ready;
  logic [7:0] bridge_tx_data;

  stream_register #(.WIDTH(9)) u_tx_slice (
    .clk(clk_sys), .rst(rst_net_sys), .clear(1'b0),
    .in_valid(bridge_tx_valid), .in_ready(bridge_tx_ready), .in_data({bridge_tx_last, bridge_tx_data}),
    .out_valid(tx_valid), .out_ready(tx_ready), .out_data({tx_last, tx_data})
  );

  bus_req_t bridge_bus_req;
  bus_rsp_t bridge_bus_rsp;

  bus_register u_bus_stage (
    .clk(clk_sys), .rst(rst_net_sys), .up_req(bridge_bus_req), .up_rsp(bridge_bus_rsp),
    .down_req(bus_req), .down_decode(bus_decode), .down_rsp(bus_rsp)
  );

  udp_bridge u_bridge (
    .clk(clk_sys), .rst(rst_net_sys),
    .rx_in_valid(bridge_rx_valid), .rx_in_data(bridge_rx_data), .rx_in_last(bridge_rx_last),
    .rx_in_ready(bridge_rx_ready), .rx_in_src_mac(bridge_rx_src_mac), .rx_in_src_ip(bridge_rx_src_ip),
    .rx_in_src_port(bridge_rx_src_port), .rx_in_length(bridge_rx_length),
    .tx_valid(bridge_tx_valid), .tx_data(bridge_tx_data), .tx_last(bridge_tx_last),
    .tx_ready(bridge_tx_ready), .tx_dst_mac, .tx_dst_ip, .tx_dst_port, .tx_length,
    .bus_req(bridge_bus_req), .bus_rsp_in(bridge_bus_rsp), .step_count,
    .readout_req_valid, .readout_req_packet, .readout_req_ready,
    .readout_word_valid, .readout_word, .readout_word_ready, .capture_available(readout_available),
    .request_seen(host_request), .epoch, .requests_executed, .rejected_stale, .rejected_number,
    .rejected_malformed, .responses_cached
  );

  // PHY reset and management
  logic       mdio_out, mdio_oe, link_up, phy_status_valid;
  logic [1:0] link_speed;

  phy_manager #(.RESET_CYCLES(PHY_RESET_CYCLES)) u_phy (
    .clk(clk_sys), .rst(rst_sys), .phy_reset_n, .mdc(phy_mdc), .mdio_out, .mdio_oe,
    .mdio_in(phy_mdio), .link_up, .link_speed, .status_valid(phy_status_valid)
  );

  assign phy_mdio = mdio_oe ? mdio_out : 1'bz;

  // system registers and the crossing into clk_sol
  reg_req_t   sys_sol_req, sol_req, sys_mem_req, mem_req;
  reg_rsp_t   sys_sol_rsp, sol_rsp, sys_mem_rsp, mem_rsp;
  logic [1:0] sys_sol_region, sol_region;
  logic       sys_sol_fence, sys_sol_drained, sys_sol_failed;
  logic [8:0] sys_sol_index;
  logic       clear_trip, commit_sys, commit, watchdog_enable;
  logic       trip, trip_sys;
  logic [9:0] fault_sys;

  system_regs #(.MAC_ADDRESS(MAC_ADDRESS)) u_sysregs (
    .clk(clk_sys), .rst(rst_sys), .bus_req, .bus_decode, .bus_rsp,
    .sol_req(sys_sol_req), .sol_region(sys_sol_region), .sol_rsp(sys_sol_rsp),
    .sol_fence(sys_sol_fence), .sol_index(sys_sol_index), .sol_drained(sys_sol_drained),
    .sol_failed(sys_sol_failed),
    .pll0_locked, .pll1_locked, .timebase_aligned(sys_aligned && dac_aligned && !sys_slip && !sol_slip_sync[1] && !dac_slip_sync[1]),
    .sol_in_reset(rst_sol), .mem_in_reset(rst_mem), .net_in_reset(rst_net_sys),
    .trip(trip_sys), .fault(fault_sys), .step_count,
    .clear_trip, .commit(commit_sys), .reset_sol(reset_sol_request),
    .reset_mem(reset_mem_request), .reset_net(reset_net_request), .reset_rx(reset_rx_request),
    .watchdog_enable,
    .txc_phase_step, .txc_phase_direction,
    .mem_req(sys_mem_req), .mem_rsp(sys_mem_rsp), .ip_address,
    .link_up, .link_speed, .phy_status_valid, .phy_reset_released(phy_reset_n),
    .frames_received, .frames_dropped, .frames_bad, .frames_sent,
    .epoch, .requests_executed, .rejected_stale, .rejected_number, .rejected_malformed,
    .responses_cached
  );

  posted_crossing u_sol_crossing (
    .clk_src(clk_sys), .rst_src(rst_sys), .src_req(sys_sol_req), .src_region(sys_sol_region),
    .src_fence(sys_sol_fence), .src_index(sys_sol_index), .src_rsp(sys_sol_rsp),
    .src_drained(sys_sol_drained), .src_failed(sys_sol_failed),
    .clk_dst(clk_sol), .rst_dst(rst_sol), .dst_req(sol_req), .dst_region(sol_region),
    .dst_rsp(sol_rsp)
  );

  // region 4 goes to the capture domain
  logic [1:0] mem_region_unused;

  bus_crossing u_mem_crossing (
    .clk_src(clk_sys), .rst_src(rst_sys), .src_req(sys_mem_req), .src_rsp(sys_mem_rsp),
    .src_region(2'd0),
    .clk_dst(clk_mem), .rst_dst(rst_mem), .dst_req(mem_req), .dst_region(mem_region_unused),
    .dst_rsp(mem_rsp)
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

  logic [15:0][15:0] capture_codes;
  logic              capture_valid;

  output_unit u_output (
    .clk_sol, .rst_por_sol(rst_tb_sol), .tb_sol, .commit, .reg_req(output_req), .reg_rsp(output_rsp),
    .capture_codes, .capture_valid, .enc_a, .enc_b, .enc_z,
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

  // capture and SDRAM
  capture u_capture (
    .clk_sol, .rst_sol(rst_tb_sol), .codes(capture_codes), .codes_valid(capture_valid),
    .trip_sol(trip),
    .clk_mem, .rst_mem, .reg_req(mem_req), .reg_rsp(mem_rsp),
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq,
    .clk_sys, .rst_sys_side(rst_net_sys),
    .readout_req_valid, .readout_req_packet, .readout_req_ready,
    .readout_word_valid, .readout_word, .readout_word_ready, .readout_available
  );

  ODDRX1F u_sdram_clk (.D0(1'b1), .D1(1'b0), .SCLK(clk_mem_pin), .RST(1'b0), .Q(sdram_clk));

endmodule
