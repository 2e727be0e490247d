// Ethernet CRC-32, one byte per call, reflected and without the final inversion
module crc32 (
  input  logic [31:0] state,
  input  logic [7:0]  data,
  output logic [31:0] next
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  always_comb begin
    next = state ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ POLY : next >> 1;
  end

endmodule
