// Reduces the 24 gate pins to per-leg on-time counts once a step. Every pin
// passes an input register and a two-flop synchronizer, so the samples used in
// timebase cycles 0 to 124 are the pins 16 ns earlier, and they form the
// window of a step. window_end is the timebase's flag of cycle 124. At the
// edge that starts cycle 0
// the bank takes the counts and the gate states of the last sample and holds
// them for the whole step. After a reset, the first window banked is the first
// one that starts at cycle 0.

module gate_sampler (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            window_end,
  input  logic [23:0]                     gate_in,
  output lunette_pkg::leg_count_t [11:0]  bank
);

  localparam int LEGS = lunette_pkg::LEGS;

  (* async_reg = "true" *) logic [23:0] gate_pin;
  (* async_reg = "true" *) logic [23:0] gate_meta;
  (* async_reg = "true" *) logic [23:0] gate;
  logic primed;

  // pin synchronizer
  always_ff @(posedge clk) begin
    gate_pin  <= gate_in;
    gate_meta <= gate_pin;
    gate      <= gate_meta;
  end

  // The first window end after a reset only primes the bank, because that
  // window started before the reset ended.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      primed <= 1'b0;
    else if (window_end)
      primed <= 1'b1;
  end

  for (genvar j = 0; j < LEGS; j++) begin : leg
    logic                    upper, lower;
    logic [6:0]              count_up, count_lo, count_off;
    logic [6:0]              sum_up, sum_lo, sum_off;
    lunette_pkg::leg_count_t counts;

    assign upper   = gate[2*j];
    assign lower   = gate[2*j+1];
    assign sum_up  = count_up + 7'(upper && !lower);
    assign sum_lo  = count_lo + 7'(!upper && lower);
    assign sum_off = count_off + 7'(!upper && !lower);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        count_up  <= '0;
        count_lo  <= '0;
        count_off <= '0;
        counts    <= '0;
      end else if (window_end) begin
        count_up  <= '0;
        count_lo  <= '0;
        count_off <= '0;
        if (primed)
          counts <= {sum_up, sum_lo, sum_off, upper, lower};
      end else begin
        count_up  <= sum_up;
        count_lo  <= sum_lo;
        count_off <= sum_off;
      end
    end

    assign bank[j] = counts;
  end

endmodule
