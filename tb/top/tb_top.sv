`timescale 1ps/1ps
// Top-level testbench shell: oscillator, board pins and probes for the C++ bench
/* verilator lint_off UNUSEDSIGNAL */
module tb_top (
  input  logic [23:0]  gate_in,
  input  logic         rgmii_rxc,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,

  output logic [15:0]  dac_data,
  output logic [3:0]   dac_sclk,
  output logic [3:0]   dac_sync_n,
  output logic         trip_n,

  // network PHY side
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,
  output logic         phy_mdc,
  output logic         phy_reset_n,
  output logic         mdio_line,
  input  logic         mdio_phy_drive,
  input  logic         mdio_phy_level,

  // fault injection into the coefficient memory of tile 0
  input  logic         inject,
  input  logic [3:0]   inject_lane,
  input  logic [10:0]  inject_word,
  input  logic [5:0]   inject_bit,

  // hold accesses at the clk_sol side of the register crossing, and a
  // network domain reset that does not need the bridge
  input  logic         hold_sol,
  input  logic         force_network_reset,

  // clocks and timebase
  output logic         clk_sys,
  output logic         clk_sol,
  output logic         clk_dac,
  output logic         pll0_locked,
  output logic         aligned,
  output logic [6:0]   tb_sys,
  output logic [6:0]   tb_sol,
  output logic [5:0]   tb_dac,

  // stable banks
  output logic [275:0] count_bank,
  output logic [511:0] code_bank,

  // register traffic
  output logic         bus_valid,
  output logic         bus_write,
  output logic [23:0]  bus_addr,
  output logic [31:0]  bus_wdata,
  output logic         bus_ready,
  output logic         bus_error,
  output logic         sol_valid,
  output logic         sol_write,
  output logic [1:0]   sol_region,
  output logic [19:0]  sol_addr,
  output logic [31:0]  sol_wdata,
  output logic         sol_ready,
  output logic         sol_error,
  output logic         commit,
  output logic         rst_sol,
  output logic         rst_sys,

  // SDRAM model
  output logic [31:0]  sdram_violations,
  output logic [31:0]  sdram_commands,

  // system register decisions on the posted crossing's drained flag
  output logic [31:0]  posted_decisions,
  output logic [31:0]  posted_stale,

  // network domain and safety
  output logic         rst_net,
  output logic         phy_lost,
  output logic         trip,
  output logic [9:0]   fault,
  output logic         lane_checks
);

  // 25 MHz oscillator
  logic clk_osc;
  initial clk_osc = 1'b0;
  always #20000 clk_osc = !clk_osc;

  // MDIO with the board's pull-up
  wire phy_mdio;

  pullup (phy_mdio);
  assign phy_mdio  = mdio_phy_drive ? mdio_phy_level : 1'bz;
  assign mdio_line = phy_mdio;

  // SDRAM with its timing checks
  wire  [15:0] sdram_dq;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  int unsigned violations, refreshes, commands;

  sdram_model u_sdram (
    .sdram_clk, .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .violations, .refreshes, .commands
  );

  assign sdram_violations = violations;
  assign sdram_commands   = commands;

  // The posted crossing's drained flag reaches the system registers a cycle
  // late. Every cycle in which they let a local or capture-region access go
  // on that flag, the crossing itself must be drained, which holds while the
  // bus stage leaves at least two cycles between a posted write and the next
  // access.
  logic [31:0] decisions = '0;
  logic [31:0] stale = '0;

  always @(posedge dut.clk_sys) begin
    if (dut.u_sysregs.mem_req.valid || dut.u_sysregs.local_access) begin
      decisions <= decisions + 32'd1;
      if (!(dut.u_sol_crossing.drained && dut.u_sol_crossing.source_state == 2'd0))
        stale <= stale + 32'd1;
    end
  end

  assign posted_decisions = decisions;
  assign posted_stale     = stale;

  // unused board pins
  logic        enc_a, enc_b, enc_z;

  lunette_top #(.PHY_RESET_CYCLES(2000)) dut (.*);

  // probes
  assign clk_sys     = dut.clk_sys;
  assign clk_sol     = dut.clk_sol;
  assign clk_dac     = dut.clk_dac;
  assign pll0_locked = dut.pll0_locked;
  assign aligned     = dut.sys_aligned && dut.dac_aligned;
  assign tb_sys      = dut.tb_sys;
  assign tb_sol      = dut.tb_sol;
  assign tb_dac      = dut.tb_dac;

  assign count_bank = dut.counts_sys;
  assign code_bank  = {dut.u_output.bank_safe, dut.u_output.bank_code};

  assign bus_valid  = dut.bus_req.valid;
  assign bus_write  = dut.bus_req.write;
  assign bus_addr   = dut.bus_req.addr;
  assign bus_wdata  = dut.bus_req.wdata;
  assign bus_ready  = dut.bus_rsp.ready;
  assign bus_error  = dut.bus_rsp.error;
  assign sol_valid  = dut.sol_req.valid;
  assign sol_write  = dut.sol_req.write;
  assign sol_region = dut.sol_region;
  assign sol_addr   = dut.sol_req.addr;
  assign sol_wdata  = dut.sol_req.wdata;
  assign sol_ready  = dut.sol_rsp.ready;
  assign sol_error  = dut.sol_rsp.error;
  assign commit     = dut.commit;
  assign rst_sol    = dut.rst_sol;
  assign rst_sys    = dut.rst_sys;

  assign rst_net         = dut.rst_net_sys;
  assign phy_lost        = dut.phy_lost;
  assign trip            = dut.trip;
  assign fault           = dut.fault_sys;

  // The regions see no access while hold_sol is high, so the crossing waits
  // for its acknowledge as long as the test needs. The valid of each region
  // is forced to the decode of sol_decode gated by the hold, from the first
  // hold on, because a released variable would keep the forced value until
  // its process runs again.
  logic held, tile0_valid, tile1_valid, output_valid;

  initial held = 1'b0;
  always @(posedge hold_sol) held = 1'b1;

  assign tile0_valid  = dut.sol_req.valid && dut.sol_region == 2'd1 && !hold_sol;
  assign tile1_valid  = dut.sol_req.valid && dut.sol_region == 2'd2 && !hold_sol;
  assign output_valid = dut.sol_req.valid && dut.sol_region == 2'd3 && !hold_sol;

  always @(held or tile0_valid)  if (held) force dut.tile0_req.valid = tile0_valid;
  always @(held or tile1_valid)  if (held) force dut.tile1_req.valid = tile1_valid;
  always @(held or output_valid) if (held) force dut.output_req.valid = output_valid;

  always @(force_network_reset)
    if (force_network_reset) begin
      force dut.reset_net_request = 1'b1;
      force dut.reset_rx_request  = 1'b1;
    end else begin
      release dut.reset_net_request;
      release dut.reset_rx_request;
    end

  // One bit of a stored coefficient word is flipped on each rising edge of
  // inject. Each lane keeps a byte and its parity bit per block, so bit n of
  // the word is bit n % 8 of block n / 8, and the parity stays, so the next
  // scheduled read of the word sees a parity error.
  logic [3:0] inject_position;

  assign inject_position = {1'b0, inject_bit[2:0]};

  for (genvar l = 0; l < lunette_pkg::LANES - 1; l++) begin : g_inject
    for (genvar b = 0; b < 4; b++) begin : g_block
      always @(posedge inject) begin
        if (inject_lane == 4'(l) && inject_bit[5:3] == 3'(b))
          dut.u_tile0.pairs[l / 2].pair_unit.g_lane[l % 2].lane_unit.coef.g_block[b].memory[inject_word][inject_position] =
            !dut.u_tile0.pairs[l / 2].pair_unit.g_lane[l % 2].lane_unit.coef.g_block[b].memory[inject_word][inject_position];
      end
    end
  end

  // the lone lane of an odd lane count
  for (genvar b = 0; b < 4; b++) begin : g_inject_single
    always @(posedge inject) begin
      if (inject_lane == 4'(lunette_pkg::LANES - 1) && inject_bit[5:3] == 3'(b))
        dut.u_tile0.single.lane_unit.coef.g_block[b].memory[inject_word][inject_position] =
          !dut.u_tile0.single.lane_unit.coef.g_block[b].memory[inject_word][inject_position];
    end
  end

  // lane latency checks bound into the lanes
  assign lane_checks = 1'b1;

endmodule
