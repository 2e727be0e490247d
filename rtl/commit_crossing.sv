// Commit from clk_sys to the step boundary of clk_sol. A commit that reaches
// clk_sol in the last cycle of a step is issued at that boundary, otherwise
// it waits for the next one. The commit output is high during timebase
// cycle 0.
module commit_crossing (
  input  logic       clk_sys,
  input  logic       rst_sys,
  input  logic       commit_sys,
  input  logic       clk_sol,
  input  logic       rst_sol,
  input  logic [6:0] tb_sol,
  output logic       commit
);

  logic arrived;
  logic pending;

  pulse_crossing crossing (
    .clk_src   (clk_sys),
    .rst_src   (rst_sys),
    .pulse_src (commit_sys),
    .clk_dst   (clk_sol),
    .rst_dst   (rst_sol),
    .pulse_dst (arrived)
  );

  always_ff @(posedge clk_sol or posedge rst_sol) begin
    if (rst_sol) begin
      pending <= 1'b0;
      commit  <= 1'b0;
    end else if (tb_sol == 7'(lunette_pkg::STEP_SOL - 1)) begin
      pending <= 1'b0;
      commit  <= pending || arrived;
    end else begin
      pending <= pending || arrived;
      commit  <= 1'b0;
    end
  end

endmodule
