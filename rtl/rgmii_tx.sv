// RGMII transmit pins at 1 Gb/s
module rgmii_tx (
  input  logic       clk_sys,
  input  logic       clk_sys90,
  input  logic       rst,
  input  logic       line_enable,
  input  logic [7:0] line_data,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  // TXC is a copy of clk_sys90, so its edges fall in the middle of each
  // data nibble and the PHY must not add a transmit clock delay of its own.
  // It keeps running through a network reset, which is released on clk_sys.
  ODDRX1F clock_ddr (.SCLK(clk_sys90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

  // low nibble on the rising edge, high nibble on the falling edge
  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F data_ddr (.SCLK(clk_sys), .RST(rst), .D0(line_data[i]), .D1(line_data[i + 4]), .Q(txd[i]));
  end

  // TX_EN, then TX_EN xor TX_ER with no error ever sent
  ODDRX1F ctl_ddr (.SCLK(clk_sys), .RST(rst), .D0(line_enable), .D1(line_enable), .Q(tx_ctl));

endmodule
