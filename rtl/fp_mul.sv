// Pipelined binary32 multiplier of input formation
//
// One product per cycle, five register stages from the operands to the
// result. Operands follow the lane rules, so a zero exponent is zero and an
// Inf or NaN operand sets the fault and is taken as zero. The exact 48-bit
// significand product is rounded once to nearest even. A rounded result below
// the normal range becomes zero with the product's sign, and one above it
// becomes Inf with the fault set.
module fp_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [2:0]  in_tag,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [2:0]  out_tag,
  output logic [31:0] result,
  output logic        fault
);

  // unpack
  logic        unpack_valid, unpack_sign, unpack_zero, unpack_special;
  logic [2:0]  unpack_tag;
  logic [8:0]  unpack_exponent;
  logic [23:0] unpack_a, unpack_b;

  wire a_special = a[30:23] == 8'hFF;
  wire b_special = b[30:23] == 8'hFF;

  always_ff @(posedge clk) begin
    if (rst) unpack_valid <= 1'b0;
    else     unpack_valid <= in_valid;
    unpack_tag      <= in_tag;
    unpack_sign     <= a[31] ^ b[31];
    unpack_special  <= a_special || b_special;
    unpack_zero     <= a[30:23] == 8'd0 || b[30:23] == 8'd0 || a_special || b_special;
    unpack_exponent <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
    unpack_a        <= {1'b1, a[22:0]};
    unpack_b        <= {1'b1, b[22:0]};
  end

  // partial products, one MULT18X18D each
  logic        partial_valid, partial_sign, partial_zero, partial_special;
  logic [2:0]  partial_tag;
  logic [8:0]  partial_exponent;
  logic [23:0] high_high, high_low, low_high, low_low;

  always_ff @(posedge clk) begin
    if (rst) partial_valid <= 1'b0;
    else     partial_valid <= unpack_valid;
    partial_tag      <= unpack_tag;
    partial_sign     <= unpack_sign;
    partial_zero     <= unpack_zero;
    partial_special  <= unpack_special;
    partial_exponent <= unpack_exponent;
    high_high <= unpack_a[23:12] * unpack_b[23:12];
    high_low  <= unpack_a[23:12] * unpack_b[11:0];
    low_high  <= unpack_a[11:0]  * unpack_b[23:12];
    low_low   <= unpack_a[11:0]  * unpack_b[11:0];
  end

  // exact product
  logic        product_valid, product_sign, product_zero, product_special;
  logic [2:0]  product_tag;
  logic [8:0]  product_exponent;
  logic [47:0] product;

  wire [24:0] middle = {1'b0, high_low} + {1'b0, low_high};

  always_ff @(posedge clk) begin
    if (rst) product_valid <= 1'b0;
    else     product_valid <= partial_valid;
    product_tag      <= partial_tag;
    product_sign     <= partial_sign;
    product_zero     <= partial_zero;
    product_special  <= partial_special;
    product_exponent <= partial_exponent;
    product          <= {high_high, low_low} + {11'd0, middle, 12'd0};
  end

  // round decision and exponent
  // The carry of the rounding increment is known before the add, because it
  // happens only for an all-ones fraction, so the exponent and its range
  // checks are settled here and the last stage holds just the increment.
  logic        round_valid, round_sign, round_zero, round_special;
  logic        round_increment, round_overflow, round_underflow;
  logic [2:0]  round_tag;
  logic [7:0]  round_exponent;
  logic [22:0] round_fraction;

  logic [22:0] fraction;
  logic        round_bit, sticky, increment, carry;
  logic signed [10:0] exponent;

  always_comb begin
    if (product[47]) begin
      fraction  = product[46:24];
      round_bit = product[23];
      sticky    = |product[22:0];
    end else begin
      fraction  = product[45:23];
      round_bit = product[22];
      sticky    = |product[21:0];
    end
    increment = round_bit && (sticky || fraction[0]);
    // a carry out of the fraction makes the significand 2^24, which is 2^23 one step up
    carry    = increment && &fraction;
    exponent = $signed({2'b00, product_exponent}) - 11'sd127
               + $signed({10'd0, product[47]}) + $signed({10'd0, carry});
  end

  always_ff @(posedge clk) begin
    if (rst) round_valid <= 1'b0;
    else     round_valid <= product_valid;
    round_tag       <= product_tag;
    round_sign      <= product_sign;
    round_zero      <= product_zero;
    round_special   <= product_special;
    round_increment <= increment;
    round_fraction  <= fraction;
    round_exponent  <= exponent[7:0];
    round_overflow  <= !product_zero && exponent >= 11'sd255;
    round_underflow <= exponent <= 11'sd0;
  end

  // increment and pack
  wire [22:0] rounded = round_fraction + 23'(round_increment);

  logic [31:0] packed_result;

  always_comb begin
    if (round_zero || round_underflow)
      packed_result = {round_sign, 31'd0};
    else if (round_overflow)
      packed_result = {round_sign, 8'hFF, 23'd0};
    else
      packed_result = {round_sign, round_exponent, rounded};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      fault     <= 1'b0;
    end else begin
      out_valid <= round_valid;
      fault     <= round_valid && (round_special || round_overflow);
    end
    out_tag <= round_tag;
    result  <= packed_result;
  end

endmodule
