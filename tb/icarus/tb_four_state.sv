`timescale 1ps/1ps
// Four-state run of the top level: no unknown output once the resets are released
module tb_four_state;

  localparam longint RUN_END = 20_000_000;

  // board
  logic        clk_osc = 1'b0;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic [23:0] gate_in = '0;

  wire         rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n;
  wire  [3:0]  rgmii_txd;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba, sdram_dqm;
  wire  [12:0] sdram_a;
  wire  [15:0] dac_data;
  wire  [3:0]  dac_sclk, dac_sync_n;
  wire         enc_a, enc_b, enc_z, trip_n;

  // The board pulls MDIO up, and the SDRAM data lines float while nobody drives them.
  tri1         phy_mdio;
  wire  [15:0] sdram_dq;

  always #20000 clk_osc = !clk_osc;
  always #4000  rgmii_rxc = !rgmii_rxc;

  lunette_top dut (.*);

  // checked outputs, every bidirectional pin left out
  localparam int COUNT = 21;

  function automatic string name_of(input int index);
    case (index)
      0:  return "trip_n";
      1:  return "enc_a";
      2:  return "enc_b";
      3:  return "enc_z";
      4:  return "dac_data";
      5:  return "dac_sclk";
      6:  return "dac_sync_n";
      7:  return "rgmii_txc";
      8:  return "rgmii_tx_ctl";
      9:  return "rgmii_txd";
      10: return "phy_mdc";
      11: return "phy_reset_n";
      12: return "sdram_clk";
      13: return "sdram_cke";
      14: return "sdram_cs_n";
      15: return "sdram_ras_n";
      16: return "sdram_cas_n";
      17: return "sdram_we_n";
      18: return "sdram_ba";
      19: return "sdram_a";
      default: return "sdram_dqm";
    endcase
  endfunction

  logic [COUNT-1:0] unknown_now;

  always_comb begin
    unknown_now = '0;
    unknown_now[0]  = $isunknown(trip_n);
    unknown_now[1]  = $isunknown(enc_a);
    unknown_now[2]  = $isunknown(enc_b);
    unknown_now[3]  = $isunknown(enc_z);
    unknown_now[4]  = $isunknown(dac_data);
    unknown_now[5]  = $isunknown(dac_sclk);
    unknown_now[6]  = $isunknown(dac_sync_n);
    unknown_now[7]  = $isunknown(rgmii_txc);
    unknown_now[8]  = $isunknown(rgmii_tx_ctl);
    unknown_now[9]  = $isunknown(rgmii_txd);
    unknown_now[10] = $isunknown(phy_mdc);
    unknown_now[11] = $isunknown(phy_reset_n);
    unknown_now[12] = $isunknown(sdram_clk);
    unknown_now[13] = $isunknown(sdram_cke);
    unknown_now[14] = $isunknown(sdram_cs_n);
    unknown_now[15] = $isunknown(sdram_ras_n);
    unknown_now[16] = $isunknown(sdram_cas_n);
    unknown_now[17] = $isunknown(sdram_we_n);
    unknown_now[18] = $isunknown(sdram_ba);
    unknown_now[19] = $isunknown(sdram_a);
    unknown_now[20] = $isunknown(sdram_dqm);
  end

  // released when every reset of the clocked domains has gone low
  wire released = dut.pll0_locked && dut.pll1_locked
               && !dut.rst_sys && !dut.rst_sol && !dut.rst_tb_sol && !dut.rst_tb_sys
               && !dut.rst_tb_dac && !dut.rst_net_sys && !dut.rst_rx && !dut.rst_mem;

  longint released_at = -1;
  int     samples = 0;
  int     unknown = 0;
  logic [COUNT-1:0] seen = '0;

  always @(posedge released) if (released_at < 0) released_at = $time;

  // sampled every nanosecond, which is finer than any clock of the image
  initial begin
    while ($time < RUN_END) begin
      #1000;
      if (released_at >= 0) begin
        samples++;
        if (|unknown_now) begin
          for (int i = 0; i < COUNT; i++)
            if (unknown_now[i] && !seen[i])
              $display("four-state: %s unknown at %0t ps", name_of(i), $time);
          seen |= unknown_now;
          unknown++;
        end
      end
    end

    if (released_at < 0)
      $display("FAIL four-state: the resets were never released within %0d ns", RUN_END / 1000);
    else if (unknown > 0)
      $display("FAIL four-state: %0d of %0d samples had an unknown output after the release at %0t ps",
               unknown, samples, released_at);
    else
      $display("PASS four-state: %0d outputs known in %0d samples from %0t ps to %0t ps",
               COUNT, samples, released_at, $time);
    $finish;
  end

endmodule
