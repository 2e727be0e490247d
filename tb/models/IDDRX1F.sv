`timescale 1ps/1ps
// Behavioural ECP5 IDDRX1F for simulation only
//
// D is sampled on both edges of SCLK. The rising-edge sample and the
// falling-edge sample that follows it leave together on Q0 and Q1 at the next
// rising edge, so one SCLK cycle of data appears as a pair.
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_sample;
  logic fall_sample;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      Q0          <= 1'b0;
      Q1          <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0          <= rise_sample;
      Q1          <= fall_sample;
    end
  end

  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end

endmodule
