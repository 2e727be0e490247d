// Domain reset outputs against the former decode of request and hold counter
module reset_decode_check (
  input logic       clk,
  input logic       rst,
  input logic [2:0] reset_request,
  input logic [3:0] hold_sol,
  input logic [3:0] hold_mem,
  input logic [3:0] hold_net,
  input logic       reset_sol,
  input logic       reset_mem,
  input logic       reset_net,
  input logic       reset_rx
);

  // former outputs, one cycle late. The capture copy has no reset, so it
  // is compared only outside the cycles of the system registers' reset.
  logic [2:0] former;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) former <= '0;
    else     former <= reset_request | {hold_net != 0, hold_mem != 0, hold_sol != 0};
  end

  always_comb begin
    assert (reset_sol == former[0]);
    assert (rst || reset_mem == former[1]);
    assert (reset_net == former[2]);
    assert (reset_rx == former[2]);
  end

endmodule

bind system_regs reset_decode_check u_reset_decode_check (.*);
