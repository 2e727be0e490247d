`timescale 1ps/1ps
// Behavioural ECP5 ODDRX1F for simulation only
//
// D0 and D1 are registered on the rising edge of SCLK. Q carries D0 while
// SCLK is high and D1 while it is low.
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic d0_held;
  logic d1_held;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      d0_held <= 1'b0;
      d1_held <= 1'b0;
    end else begin
      d0_held <= D0;
      d1_held <= D1;
    end
  end

  assign Q = SCLK ? d0_held : d1_held;

endmodule
