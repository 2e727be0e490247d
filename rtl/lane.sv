// Dot-product lane
//
// Each cycle the lane multiplies one coefficient from its own memory by the
// broadcast operand and adds the exact product to a 72-bit window whose coarse
// exponent Q counts steps of 16 bits. Q is the running maximum of the product
// exponents and is formed two cycles ahead of the mantissa loop, so the loop
// holds only a registered one-hot select of the shifted window, one carry
// chain and the preload load. At the row end lane_round rounds the window and
// forms the preload of the slot's next row.
module lane #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        col_valid,
  input  logic        col_first,
  input  logic        col_last,
  input  logic        col_slot,
  input  logic        col_init,
  input  logic [10:0] coef_addr,
  input  logic [31:0] operand,
  input  logic [1:0]  mode_slot1,
  input  logic [1:0]  mode_slot2,

  input  logic        coef_we,
  input  logic        coef_re,
  input  logic [10:0] coef_host_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_rvalid,
  output logic [31:0] coef_rdata,

  output logic        result_valid,
  output logic        result_slot,
  output logic [31:0] result,
  output logic        parity_error,
  output logic        arith_fault
);

  // The window of a column is final in stage WINDOW_STAGE and lane_round adds
  // ROUND_STAGES more.
  localparam int WINDOW_STAGE = 8;
  localparam int ROUND_STAGES = 6;

  if (WINDOW_STAGE + ROUND_STAGES != lunette_pkg::LP) begin : g_latency_check
    $error("lane latency %0d differs from LP %0d", WINDOW_STAGE + ROUND_STAGES, lunette_pkg::LP);
  end

  // column control, one bit per stage
  logic [WINDOW_STAGE:1]      valid;
  logic [6:1]                 first;
  logic [WINDOW_STAGE:1]      last;
  logic [WINDOW_STAGE:1]      slot;
  logic [6:1]                 init;
  logic [WINDOW_STAGE:1][1:0] mode;

  always_ff @(posedge clk) begin
    valid <= {valid[WINDOW_STAGE-1:1], col_valid};
    first <= {first[5:1], col_first};
    last  <= {last[WINDOW_STAGE-1:1], col_last};
    slot  <= {slot[WINDOW_STAGE-1:1], col_slot};
    init  <= {init[5:1], col_init};
    mode  <= {mode[WINDOW_STAGE-1:1], col_slot ? mode_slot2 : mode_slot1};
    if (rst) valid <= '0;
  end

  // coefficient memory
  logic [35:0] word_2;
  logic [1:0]  host_read;

  lane_coef coef (
    .clk,
    .sched_addr (coef_addr),
    .host_write (coef_we),
    .host_read  (coef_re),
    .host_addr  (coef_host_addr),
    .host_wdata (coef_wdata),
    .word       (word_2)
  );

  always_ff @(posedge clk) begin
    host_read <= {host_read[0], coef_re};
    if (rst) host_read <= '0;
  end

  assign coef_rvalid = host_read[1];
  assign coef_rdata  = word_2[31:0];

  // operand delay to the memory word
  logic [31:0] operand_1;
  logic [31:0] operand_2;

  always_ff @(posedge clk) begin
    operand_1 <= operand;
    operand_2 <= operand_1;
  end

  // 2: operand classes, partial products, parity
  logic [7:0]  exp_a;
  logic [7:0]  exp_x;
  logic [23:0] mant_a;
  logic [23:0] mant_x;
  logic        special;
  logic [3:0]  byte_bad;
  logic [35:0] part_ll_3;
  logic [23:0] part_lh_3;
  logic [23:0] part_hl_3;
  logic [11:0] part_hh_3;
  logic [8:0]  exp_sum_3;
  logic        sign_3;
  logic        zero_3;

  assign exp_a   = word_2[30:23];
  assign exp_x   = operand_2[30:23];
  assign mant_a  = {1'b1, word_2[22:0]};
  assign mant_x  = {1'b1, operand_2[22:0]};
  assign special = &exp_a || &exp_x;

  for (genvar i = 0; i < 4; i++) begin : g_parity
    assign byte_bad[i] = ^{word_2[32+i], word_2[8*i +: 8]};
  end

  always_ff @(posedge clk) begin
    part_ll_3 <= 36'(mant_a[17:0]) * 36'(mant_x[17:0]);
    part_lh_3 <= 24'(mant_a[17:0]) * 24'(mant_x[23:18]);
    part_hl_3 <= 24'(mant_a[23:18]) * 24'(mant_x[17:0]);
    part_hh_3 <= 12'(mant_a[23:18]) * 12'(mant_x[23:18]);
    exp_sum_3 <= 9'(exp_a) + 9'(exp_x);
    sign_3    <= word_2[31] ^ operand_2[31];
    zero_3    <= exp_a == '0 || exp_x == '0 || special;
  end

  always_ff @(posedge clk) begin
    parity_error <= valid[2] && |byte_bad;
    if (rst) parity_error <= 1'b0;
  end

  // 3: middle partial sum, coarse exponent
  logic [8:0]  exp_bias;
  logic [24:0] part_mid_4;
  logic [47:0] part_outer_4;
  logic [4:0]  q_4;
  logic [3:0]  r_4;
  logic        sign_4;
  logic        zero_4;

  assign exp_bias = exp_sum_3 - 9'd2;

  always_ff @(posedge clk) begin
    part_mid_4   <= 25'(part_lh_3) + 25'(part_hl_3);
    part_outer_4 <= {part_hh_3, part_ll_3};
    q_4          <= zero_3 ? 5'd0 : exp_bias[8:4];
    r_4          <= exp_bias[3:0];
    sign_4       <= sign_3 && !zero_3;
    zero_4       <= zero_3;
  end

  // 4: exact product
  logic [47:0] product_5;
  logic [4:0]  q_5;
  logic [3:0]  r_5;
  logic        sign_5;
  logic        zero_5;

  always_ff @(posedge clk) begin
    product_5 <= part_outer_4 + 48'({part_mid_4, 18'b0});
    q_5       <= q_4;
    r_5       <= r_4;
    sign_5    <= sign_4;
    zero_5    <= zero_4;
  end

  // 5: fine shift and the exponent loop
  logic [1:0][66:0] preload_window;
  logic [1:0][4:0]  preload_q;
  logic [4:0]       q_run;
  logic [4:0]       q_prev;
  logic [5:0]       q_diff;
  logic             q_rises;
  logic [4:0]       q_next;
  logic [4:0]       q_fall;
  logic [65:0]      term_6;
  logic             sign_6;
  logic [2:0]       window_shift_6;
  logic [2:0]       term_shift_6;
  logic [4:0]       q_6;

  function automatic logic [2:0] clamp_shift(logic [4:0] steps);
    return steps > 5'd4 ? 3'd5 : steps[2:0];
  endfunction

  always_comb begin
    if (!first[5])    q_prev = q_run;
    else if (init[5]) q_prev = '0;
    else                     q_prev = preload_q[slot[5]];
    q_diff  = {1'b0, q_5} - {1'b0, q_prev};
    q_rises = !q_diff[5] && q_diff != '0;
    q_next  = q_rises ? q_5 : q_prev;
    q_fall  = q_prev - q_5;
  end

  always_ff @(posedge clk) begin
    if (valid[5]) q_run <= q_next;
    term_6         <= zero_5 ? '0 : {15'b0, product_5, 3'b000} << r_5;
    sign_6         <= sign_5;
    window_shift_6 <= q_rises ? clamp_shift(q_diff[4:0]) : 3'd0;
    term_shift_6   <= q_rises ? 3'd0 : clamp_shift(q_fall);
    q_6            <= q_next;
  end

  // 6: coarse alignment of the term, loop select
  logic [71:0]        aligned;
  logic               exact;
  logic               negate;
  logic [71:0]        addend_7;
  logic               carry_7;
  logic [4:0]         select_7;
  logic [4:0]         q_7;

  always_comb begin
    case (term_shift_6)
      3'd0:    aligned = 72'(term_6);
      3'd1:    aligned = 72'(term_6[65:16]);
      3'd2:    aligned = 72'(term_6[65:32]);
      3'd3:    aligned = 72'(term_6[65:48]);
      3'd4:    aligned = 72'(term_6[65:64]);
      default: aligned = '0;
    endcase

    case (term_shift_6)
      3'd0:    exact = 1'b1;
      3'd1:    exact = term_6[15:0] == '0;
      3'd2:    exact = term_6[31:0] == '0;
      3'd3:    exact = term_6[47:0] == '0;
      default: exact = term_6[63:0] == '0;
    endcase

    negate = sign_6 && term_shift_6 <= 3'd4;
  end

  // A negative term enters the loop as its ones' complement. The missing one
  // goes in as the carry when no set bit was shifted out, which gives the
  // floor of the arithmetic shift.
  always_ff @(posedge clk) begin
    addend_7 <= aligned ^ {72{negate}};
    carry_7  <= negate && exact;
    select_7 <= '0;
    if (window_shift_6 <= 4) select_7[window_shift_6] <= 1'b1;
    q_7      <= q_6;
  end

  // 7: accumulator loop
  //
  // The preload is written into the window in the cycle before the row's
  // first column, so the first column shifts it like any other window. The
  // last column's sum goes to a separate register for the row end, because
  // the window may already hold the next row's preload.
  logic signed [71:0] window;
  logic [71:0]        held;
  logic [71:0]        sum;
  logic               unused_carry;
  logic               load;
  logic [71:0]        final_window;
  logic [4:0]         q_8;

  always_comb begin
    held = '0;
    for (int k = 0; k < 5; k++) begin
      held |= {72{select_7[k]}} & 72'(window >>> (16 * k));
    end
  end

  assign {sum, unused_carry} = {held, 1'b1} + {addend_7, carry_7};
  assign load = valid[6] && first[6];

  always_ff @(posedge clk) begin
    if (load)          window <= init[6] ? '0 : 72'(signed'(preload_window[slot[6]]));
    else if (valid[7]) window <= sum;
    if (valid[7] && last[7]) final_window <= sum;
    q_8 <= q_7;
  end

  // 8: row end
  logic round_overflow;

  lane_round round (
    .clk,
    .rst,
    .row_valid      (valid[8] && last[8]),
    .row_slot       (slot[8]),
    .row_mode       (mode[8]),
    .window         (final_window),
    .window_q       (q_8),
    .result_valid,
    .result_slot,
    .result,
    .overflow       (round_overflow),
    .preload_window,
    .preload_q
  );

  // faults
  logic operand_fault;

  always_ff @(posedge clk) begin
    operand_fault <= valid[2] && special;
    if (rst) operand_fault <= 1'b0;
  end

  assign arith_fault = operand_fault || round_overflow;

endmodule
