`timescale 1ps/1ps
// Testbench shell of the synthesized netlist, with the ports of the RTL shell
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

  // fault injection and holds of the RTL shell, left open here
  input  logic         inject,
  input  logic [3:0]   inject_lane,
  input  logic [10:0]  inject_word,
  input  logic [5:0]   inject_bit,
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

  // not observable in the flattened netlist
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
  assign posted_decisions = '0;
  assign posted_stale     = '0;

  // unused board pins
  logic        enc_a, enc_b, enc_z;

  // The netlist was synthesized with PHY_RESET_CYCLES at 2,000, the value of
  // the RTL shell, because its parameters are fixed.
  lunette_top dut (.*);

  // Probes on the nets that keep their RTL names after synthesis. The
  // packed request and response structs keep their bit order, valid or
  // ready in the top bit.
  assign clk_sys     = dut.clk_sys;
  assign clk_sol     = dut.clk_sol;
  assign clk_dac     = dut.clk_dac;
  assign pll0_locked = dut.pll0_locked;
  assign aligned     = dut.sys_aligned && dut.dac_aligned;
  assign tb_sys      = dut.tb_sys;
  assign tb_sol      = dut.tb_sol;
  assign tb_dac      = dut.tb_dac;

  assign count_bank = dut.counts_sys;
  assign code_bank  = {dut.\u_output.bank_safe , dut.\u_output.bank_code };

  assign bus_valid  = dut.bus_req[57];
  assign bus_write  = dut.bus_req[56];
  assign bus_addr   = dut.bus_req[55:32];
  assign bus_wdata  = dut.bus_req[31:0];
  assign bus_ready  = dut.bus_rsp[33];
  assign bus_error  = dut.bus_rsp[32];
  assign sol_valid  = dut.sol_req[53];
  assign sol_write  = dut.sol_req[52];
  assign sol_region = dut.sol_region;
  assign sol_addr   = dut.sol_req[51:32];
  assign sol_wdata  = dut.sol_req[31:0];
  assign sol_ready  = dut.sol_rsp[33];
  assign sol_error  = dut.sol_rsp[32];
  assign commit     = dut.commit;
  assign rst_sol    = dut.rst_sol;
  assign rst_sys    = dut.rst_sys;

  assign rst_net  = dut.rst_net_sys;
  assign phy_lost = dut.phy_lost;
  assign trip     = dut.trip;
  assign fault    = dut.fault_sys;

  // The netlist has no lanes to bind the lane latency check into, so the
  // bench does not register that check.
  assign lane_checks = 1'b0;

endmodule
