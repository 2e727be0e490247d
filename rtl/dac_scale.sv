// Scales one row result by its gain and adds its offset to give a DAC code.
// Both significands are cut to 18 bits for one MULT18X18D, and the product is
// shifted right and rounded half up according to the exponent sum, then added
// to or taken from the offset and clamped. One channel enters per cycle and
// its code leaves six cycles later.

module dac_scale (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] gain,
  input  logic [15:0] offset,
  input  logic [15:0] safe,
  input  logic        force_safe,
  output logic [15:0] code,
  output logic [15:0] code_safe,
  output logic        nan
);

  // stage 1, operands
  logic [31:6] x_1, gain_1;
  logic [15:0] offset_1, safe_1;
  logic        force_1;

  always_ff @(posedge clk) begin
    x_1      <= x[31:6];
    gain_1   <= gain[31:6];
    offset_1 <= offset;
    safe_1   <= safe;
    force_1  <= force_safe;
  end

  // stage 2, product and exponent class
  logic [7:0]  exponent_x, exponent_g;
  logic [9:0]  distance;
  logic [35:18] product_2;
  logic [35:0]  product;
  logic [4:0]  shift_2;
  logic        zero_2, saturate_2, negative_2, nan_2, force_2;
  logic [15:0] offset_2, safe_2;

  assign exponent_x   = x_1[30:23];
  assign exponent_g   = gain_1[30:23];
  assign distance     = 10'd269 - 10'(exponent_x) - 10'(exponent_g);
  assign product      = {1'b1, x_1[22:6]} * {1'b1, gain_1[22:6]};

  // the cut significands drop these bits
  logic unused_bits;
  assign unused_bits = ^{x[5:0], gain[5:0], product[17:0]};

  // With k = 288 - (e_x + e_g) the code needs (P + 2^(k-1)) >> k. P is at
  // least 2^34, so k <= 18 saturates and k >= 37 gives zero. For the rest we
  // take (P >> (k-1) + 1) >> 1, which rounds the same way. The distance
  // k - 19 is negative for saturation and above 17 for zero.
  always_ff @(posedge clk) begin
    product_2  <= product[35:18];
    shift_2    <= distance[4:0];
    zero_2     <= exponent_x == '0 || exponent_g == '0 ||
                  (!distance[9] && (distance[8:5] != '0 || distance[4:0] >= 5'd18));
    saturate_2 <= distance[9];
    negative_2 <= x_1[31] ^ gain_1[31];
    nan_2      <= exponent_x == 8'hFF || exponent_g == 8'hFF;
    force_2    <= force_1;
    offset_2   <= offset_1;
    safe_2     <= safe_1;
  end

  // stage 3, coarse shift
  logic [17:0] shifted_3;
  logic        zero_3, saturate_3, negative_3, nan_3, force_3;
  logic [15:0] offset_3, safe_3;

  always_ff @(posedge clk) begin
    shifted_3  <= product_2[35:18] >> shift_2;
    zero_3     <= zero_2;
    saturate_3 <= saturate_2;
    negative_3 <= negative_2;
    nan_3      <= nan_2;
    force_3    <= force_2;
    offset_3   <= offset_2;
    safe_3     <= safe_2;
  end

  // stage 4, rounding
  logic [17:0] magnitude_4;
  logic        negative_4, nan_4, force_4;
  logic [15:0] offset_4, safe_4;

  always_ff @(posedge clk) begin
    if (zero_3)
      magnitude_4 <= '0;
    else if (saturate_3)
      magnitude_4 <= 18'd65535;
    else
      magnitude_4 <= 18'((19'(shifted_3) + 19'd1) >> 1);
    negative_4 <= negative_3;
    nan_4      <= nan_3;
    force_4    <= force_3;
    offset_4   <= offset_3;
    safe_4     <= safe_3;
  end

  // stage 5, offset
  logic signed [19:0] value_5;
  logic               nan_5, force_5;
  logic [15:0]        safe_5;

  always_ff @(posedge clk) begin
    if (negative_4)
      value_5 <= signed'({4'b0, offset_4}) - signed'({2'b0, magnitude_4});
    else
      value_5 <= signed'({4'b0, offset_4}) + signed'({2'b0, magnitude_4});
    nan_5   <= nan_4;
    force_5 <= force_4;
    safe_5  <= safe_4;
  end

  // stage 6, clamp and safe code
  always_ff @(posedge clk) begin
    if (nan_5 || force_5)
      code <= safe_5;
    else if (value_5[19])
      code <= '0;
    else if (value_5[18:16] != '0)
      code <= 16'hFFFF;
    else
      code <= value_5[15:0];
    code_safe <= safe_5;
    nan       <= nan_5;
  end

endmodule
