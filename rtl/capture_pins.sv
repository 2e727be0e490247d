// SDRAM pin registers: ODDRX1F with both halves equal on every output, IDDRX1F
// on every data input, rising-edge sample only
module capture_pins (
  input  logic        clk,
  input  logic        cke_d, cs_n_d, ras_n_d, cas_n_d, we_n_d,
  input  logic [1:0]  ba_d,
  input  logic [12:0] a_d,
  input  logic [1:0]  dqm_d,
  input  logic [15:0] dq_out_d,
  output logic        cke, cs_n, ras_n, cas_n, we_n,
  output logic [1:0]  ba,
  output logic [12:0] a,
  output logic [1:0]  dqm,
  output logic [15:0] dq_out,
  input  logic [15:0] dq_pin,
  output logic [15:0] dq_in
);

  // outputs
  localparam int OUTPUTS = 1 + 4 + 2 + 13 + 2 + 16;

  logic [OUTPUTS-1:0] out_d;
  logic [OUTPUTS-1:0] out_q;

  assign out_d = {cke_d, cs_n_d, ras_n_d, cas_n_d, we_n_d, ba_d, a_d, dqm_d, dq_out_d};
  assign {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm, dq_out} = out_q;

  for (genvar i = 0; i < OUTPUTS; i++) begin : output_register
    ODDRX1F u_oddr (.SCLK(clk), .RST(1'b0), .D0(out_d[i]), .D1(out_d[i]), .Q(out_q[i]));
  end

  // data inputs
  logic [15:0] fall_unused;

  for (genvar i = 0; i < 16; i++) begin : input_register
    IDDRX1F u_iddr (.D(dq_pin[i]), .SCLK(clk), .RST(1'b0), .Q0(dq_in[i]), .Q1(fall_unused[i]));
  end

endmodule
