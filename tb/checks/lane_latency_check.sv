// Lane latency check, bound into every lane
module lane_latency_check #(
  parameter int INDEX = 0
) (
  input logic clk,
  input logic rst,
  input logic enable,
  input logic col_valid,
  input logic col_last,
  input logic result_valid
);

  import "DPI-C" function void tb_lane_latency(input int lane, input int ok);

  // column read to result written
  localparam int LATENCY = 14;

  logic [LATENCY:1] last_read;
  logic [4:0]       warm;

  always_ff @(posedge clk) begin
    last_read <= {last_read[LATENCY-1:1], col_valid && col_last};
    if (rst) begin
      last_read <= '0;
      warm      <= '0;
    end else if (warm != 5'(LATENCY + 1)) begin
      warm <= warm + 5'd1;
    end
    if (enable && !rst && warm == 5'(LATENCY + 1) && (result_valid || last_read[LATENCY]))
      tb_lane_latency(INDEX, int'(result_valid == last_read[LATENCY]));
  end

endmodule

// Lanes of a pair deliver through the pair's row end, so the check is
// bound into the pair for them and into the lane only when it has its own.
module lane_pair_latency_check #(
  parameter int INDEX = 0
) (
  input logic       clk,
  input logic       rst,
  input logic [1:0] col_valid,
  input logic [1:0] col_last,
  input logic [1:0] result_valid
);

  for (genvar l = 0; l < 2; l++) begin : g_lane
    lane_latency_check #(.INDEX(2 * INDEX + l)) check (
      .clk, .rst, .enable(1'b1), .col_valid(col_valid[l]), .col_last(col_last[l]),
      .result_valid(result_valid[l])
    );
  end

endmodule

bind lane lane_latency_check #(.INDEX(INDEX)) u_latency_check (
  .clk, .rst, .enable(ROW_END), .col_valid, .col_last, .result_valid
);

bind lane_pair lane_pair_latency_check #(.INDEX(INDEX)) u_latency_check (
  .clk, .rst, .col_valid, .col_last, .result_valid
);
