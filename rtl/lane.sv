// Dot-product lane
//
// Each cycle the lane multiplies one coefficient from its own memory by the
// broadcast operand and adds the exact product to a 72-bit window whose coarse
// exponent Q counts steps of 16 bits. Q is the running maximum of the product
// exponents and is formed two cycles ahead of the mantissa loop, so the loop
// holds only a registered one-hot select of the shifted window, one carry
// chain and the preload load. At the row end lane_round rounds the window and
// forms the preload of the slot's next row. Without ROW_END the finished
// window leaves on the row ports and the preload comes back from a row end
// shared with another lane (lane_pair).
module lane #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter bit ROW_END = 1'b1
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
  input  logic [3:0]  coef_wparity,
  output logic        coef_rvalid,
  output logic [31:0] coef_rdata,

  output logic        result_valid,
  output logic        result_slot,
  output logic [31:0] result,
  output logic        parity_error,
  output logic        arith_fault,

  // shared row end, only without ROW_END
  output logic             row_valid,
  output logic             row_slot,
  output logic [1:0]       row_mode,
  output logic [71:0]      row_window,   // held until the next row ends
  output logic [4:0]       row_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][66:0] preload_window,
  input  logic [1:0][4:0]  preload_q
  /* verilator lint_on UNUSEDSIGNAL */
);

  // The window of a column is final in stage WINDOW_STAGE, lane_round adds
  // ROUND_STAGES more, and the result is held one cycle, as in a lane pair.
  localparam int WINDOW_STAGE = 7;
  localparam int ROUND_STAGES = 6;

  if (ROW_END && WINDOW_STAGE + ROUND_STAGES + 1 != lunette_pkg::LP) begin : g_latency_check
    $error("lane latency %0d differs from LP %0d", WINDOW_STAGE + ROUND_STAGES + 1, lunette_pkg::LP);
  end

  // column control, one bit per stage
  //
  // Every lane keeps its own copy (flow/keep_copies.ys), because a copy
  // shared by merged lanes drove lanes on both sides of a band.
  (* keep *) logic [WINDOW_STAGE:1]      valid;
  (* keep *) logic [5:1]                 first;
  (* keep *) logic [WINDOW_STAGE:1]      last;
  (* keep *) logic [WINDOW_STAGE:1]      slot;
  (* keep *) logic [5:1]                 init;
  (* keep *) logic [WINDOW_STAGE:1][1:0] mode;

  always_ff @(posedge clk) begin
    valid <= {valid[WINDOW_STAGE-1:1], col_valid};
    first <= {first[4:1], col_first};
    last  <= {last[WINDOW_STAGE-1:1], col_last};
    slot  <= {slot[WINDOW_STAGE-1:1], col_slot};
    init  <= {init[4:1], col_init};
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
    .host_wparity (coef_wparity),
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

  // 3: exact product, coarse exponent
  //
  // Both partial-product adds share one stage, which keeps a lane pair at the
  // latency of a lone lane. The middle sum enters the second adder at bit 18,
  // so the two carry chains mostly overlap.
  logic [8:0]  exp_bias;
  logic [47:0] product_4;
  logic [4:0]  q_4;
  logic [3:0]  r_4;
  logic        sign_4;
  logic        zero_4;

  assign exp_bias = exp_sum_3 - 9'd2;

  always_ff @(posedge clk) begin
    product_4 <= {part_hh_3, part_ll_3} + 48'({25'(part_lh_3) + 25'(part_hl_3), 18'b0});
    q_4       <= zero_3 ? 5'd0 : exp_bias[8:4];
    r_4       <= exp_bias[3:0];
    sign_4    <= sign_3 && !zero_3;
    zero_4    <= zero_3;
  end

  // 4: fine shift and the exponent loop
  logic [1:0][66:0] stored_window;
  logic [1:0][4:0]  stored_q;
  logic [4:0]       q_run;
  logic [4:0]       q_prev;
  logic [5:0]       q_diff;
  logic             q_rises;
  logic [4:0]       q_next;
  logic [4:0]       q_fall;
  logic [65:0]      term_5;
  logic             sign_5;
  logic [2:0]       window_shift_5;
  logic [2:0]       term_shift_5;
  logic [4:0]       q_5;

  function automatic logic [2:0] clamp_shift(logic [4:0] steps);
    return steps > 5'd4 ? 3'd5 : steps[2:0];
  endfunction

  always_comb begin
    if (!first[4])    q_prev = q_run;
    else if (init[4]) q_prev = '0;
    else              q_prev = stored_q[slot[4]];
    q_diff  = {1'b0, q_4} - {1'b0, q_prev};
    q_rises = !q_diff[5] && q_diff != '0;
    q_next  = q_rises ? q_4 : q_prev;
    q_fall  = q_prev - q_4;
  end

  always_ff @(posedge clk) begin
    if (valid[4]) q_run <= q_next;
    term_5         <= zero_4 ? '0 : {15'b0, product_4, 3'b000} << r_4;
    sign_5         <= sign_4;
    window_shift_5 <= q_rises ? clamp_shift(q_diff[4:0]) : 3'd0;
    term_shift_5   <= q_rises ? 3'd0 : clamp_shift(q_fall);
    q_5            <= q_next;
  end

  // 5: coarse alignment of the term, loop select
  logic [71:0]        aligned;
  logic               exact;
  logic               negate;
  logic [71:0]        addend_6;
  logic               carry_6;
  logic [4:0]         select_6;
  logic [4:0]         q_6;

  always_comb begin
    case (term_shift_5)
      3'd0:    aligned = 72'(term_5);
      3'd1:    aligned = 72'(term_5[65:16]);
      3'd2:    aligned = 72'(term_5[65:32]);
      3'd3:    aligned = 72'(term_5[65:48]);
      3'd4:    aligned = 72'(term_5[65:64]);
      default: aligned = '0;
    endcase

    case (term_shift_5)
      3'd0:    exact = 1'b1;
      3'd1:    exact = term_5[15:0] == '0;
      3'd2:    exact = term_5[31:0] == '0;
      3'd3:    exact = term_5[47:0] == '0;
      default: exact = term_5[63:0] == '0;
    endcase

    negate = sign_5 && term_shift_5 <= 3'd4;
  end

  // A negative term enters the loop as its ones' complement. The missing one
  // goes in as the carry when no set bit was shifted out, which gives the
  // floor of the arithmetic shift.
  always_ff @(posedge clk) begin
    addend_6 <= aligned ^ {72{negate}};
    carry_6  <= negate && exact;
    select_6 <= '0;
    if (window_shift_5 <= 4) select_6[window_shift_5] <= 1'b1;
    q_6      <= q_5;
  end

  // 6: accumulator loop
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
  logic [4:0]         final_q;

  always_comb begin
    held = '0;
    for (int k = 0; k < 5; k++) begin
      held |= {72{select_6[k]}} & 72'(window >>> (16 * k));
    end
  end

  assign {sum, unused_carry} = {held, 1'b1} + {addend_6, carry_6};
  assign load = valid[5] && first[5];

  always_ff @(posedge clk) begin
    if (load)          window <= init[5] ? '0 : 72'(signed'(stored_window[slot[5]]));
    else if (valid[6]) window <= sum;
    if (valid[6] && last[6]) begin
      final_window <= sum;
      final_q      <= q_6;
    end
  end

  // 7: row end
  logic operand_fault;
  logic round_overflow;

  assign row_valid  = valid[7] && last[7];
  assign row_slot   = slot[7];
  assign row_mode   = mode[7];
  assign row_window = final_window;
  assign row_q      = final_q;

  if (ROW_END) begin : g_row_end
    logic        round_valid;
    logic        round_slot;
    logic [31:0] round_result;
    logic        round_fault;

    lane_round round (
      .clk,
      .rst,
      .row_valid,
      .row_lane       (1'b0),
      .row_slot,
      .row_mode,
      .window         (final_window),
      .window_q       (final_q),
      .result_valid   (round_valid),
      .result_slot    (round_slot),
      .result         (round_result),
      .overflow       (round_fault),
      .preload_window (stored_window),
      .preload_q      (stored_q)
    );

    always_ff @(posedge clk) begin
      result_valid   <= round_valid;
      result_slot    <= round_slot;
      result         <= round_result;
      round_overflow <= round_fault;
      if (rst) begin
        result_valid   <= 1'b0;
        round_overflow <= 1'b0;
      end
    end
  end else begin : g_shared_row_end
    assign result_valid   = 1'b0;
    assign result_slot    = 1'b0;
    assign result         = '0;
    assign round_overflow = 1'b0;
    assign stored_window  = preload_window;
    assign stored_q       = preload_q;
  end

  // faults
  always_ff @(posedge clk) begin
    operand_fault <= valid[2] && special;
    if (rst) operand_fault <= 1'b0;
  end

  assign arith_fault = operand_fault || round_overflow;

endmodule
