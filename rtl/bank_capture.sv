// Capture register of a stable-bank crossing

module bank_capture #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             capture,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // d is held stable around capture by the timebase offsets
  always_ff @(posedge clk) begin
    if (capture)
      q <= d;
  end

endmodule
