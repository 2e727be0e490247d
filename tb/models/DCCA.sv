`timescale 1ps/1ps
// Behavioural ECP5 DCCA for simulation only: the global buffer with its enable
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule
