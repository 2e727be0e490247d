// Small design for the bitstream check's own test: both kinds of PLL
// setting, a DCCA, DDR input and output cells and a block RAM, placed on the
// image's device and package.
module bitstream_case (
  input  logic       clk_osc,
  input  logic       din,
  output logic       dout,
  output logic [3:0] led
);
  logic clk, locked, rst;

  (* FREQUENCY_PIN_CLKI = "25" *) (* FREQUENCY_PIN_CLKOP = "125" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP")
  ) u_pll (
    .CLKI(clk_osc), .CLKFB(clk), .CLKOP(clk), .LOCK(locked), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0)
  );

  DCCA u_rst_global (.CLKI(!locked), .CE(1'b1), .CLKO(rst));

  logic rise, fall;
  IDDRX1F u_iddr (.D(din), .SCLK(clk), .RST(rst), .Q0(rise), .Q1(fall));
  ODDRX1F u_oddr (.D0(rise), .D1(fall), .SCLK(clk), .RST(rst), .Q(dout));

  logic [7:0]  address;
  logic [15:0] memory [0:255];
  logic [15:0] word;
  always_ff @(posedge clk) begin
    memory[address] <= {8'h00, address};
    word <= memory[address ^ 8'h55];
  end

  logic [27:0] count;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) count <= '0;
    else     count <= count + 28'd1;
  end
  always_ff @(posedge clk) address <= count[7:0];
  assign led = count[27:24] ^ word[3:0];
endmodule
