// Reduces the 24 gate pins to per-leg on-time counts once a step. Every pin
// passes a two-flop synchronizer, and the synchronized samples of timebase
// cycles 0 to 124 form the window of a step. At the edge that starts cycle 0
// the bank takes the counts and the gate states of the last sample and holds
// them for the whole step. After a reset, the first window banked is the first
// one that starts at cycle 0.

module gate_sampler (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [6:0]                      tb_cycle,
  input  logic [23:0]                     gate_in,
  output lunette_pkg::leg_count_t [11:0]  bank
);

  localparam int LEGS = lunette_pkg::LEGS;

  (* async_reg = "true" *) logic [23:0] gate_meta;
  (* async_reg = "true" *) logic [23:0] gate;
  logic [LEGS-1:0]       upper_only, lower_only, both_off;
  logic [LEGS-1:0][6:0]  count_up, count_lo, count_off;
  logic [LEGS-1:0][6:0]  sum_up, sum_lo, sum_off;
  logic                  window_end;
  logic                  primed;

  // pin synchronizer
  always_ff @(posedge clk) begin
    gate_meta <= gate_in;
    gate      <= gate_meta;
  end

  // sample classes
  always_comb begin
    for (int j = 0; j < LEGS; j++) begin
      upper_only[j] = gate[2*j] && !gate[2*j+1];
      lower_only[j] = !gate[2*j] && gate[2*j+1];
      both_off[j]   = !gate[2*j] && !gate[2*j+1];
      sum_up[j]     = count_up[j] + 7'(upper_only[j]);
      sum_lo[j]     = count_lo[j] + 7'(lower_only[j]);
      sum_off[j]    = count_off[j] + 7'(both_off[j]);
    end
  end

  assign window_end = tb_cycle == 7'(lunette_pkg::STEP_SYS - 1);

  // counters and bank
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count_up  <= '0;
      count_lo  <= '0;
      count_off <= '0;
      bank      <= '0;
      primed    <= 1'b0;
    end else if (window_end) begin
      count_up  <= '0;
      count_lo  <= '0;
      count_off <= '0;
      primed    <= 1'b1;
      if (primed) begin
        for (int j = 0; j < LEGS; j++) begin
          bank[j].n_up   <= sum_up[j];
          bank[j].n_lo   <= sum_lo[j];
          bank[j].n_off  <= sum_off[j];
          bank[j].up_end <= gate[2*j];
          bank[j].lo_end <= gate[2*j+1];
        end
      end
    end else begin
      count_up  <= sum_up;
      count_lo  <= sum_lo;
      count_off <= sum_off;
    end
  end

endmodule
