// Row end of the dot-product lane
//
// The finished window is normalized in its two's-complement form, in a coarse
// step of 16 bits and a fine step, and rounded once to nearest even. Because
// that rounding is symmetric, we round the signed window by its floor and
// negate only the 24-bit significand, never the window. The result leaves six
// cycles after the window. One cycle later the preload of the slot's next
// row, which may carry the rounding residual, is stored here, one per slot,
// for the lane to read at the start of that row. With two users the row
// end serves two lanes, and each user has its own result register and
// preload store.
module lane_round #(
  parameter int USERS = 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        row_valid,
  input  logic                        row_lane,
  input  logic                        row_slot,
  input  logic [1:0]                  row_mode,        // {feedback, keep_state}
  input  logic [71:0]                 window,
  input  logic [4:0]                  window_q,
  output logic [USERS-1:0]            result_valid,
  output logic [USERS-1:0]            result_slot,
  output logic [USERS-1:0][31:0]      result,
  output logic [USERS-1:0]            overflow,
  output logic [USERS-1:0][1:0][66:0] preload_window,
  output logic [USERS-1:0][1:0][4:0]  preload_q
);

  // row control, one entry per stage
  logic [6:1]      valid;
  logic [6:1]      user;
  logic [6:1]      slot;
  logic [5:1][1:0] mode;
  logic [6:1][4:0] q;
  logic [5:1]      sign;

  always_ff @(posedge clk) begin
    valid <= {valid[5:1], row_valid};
    user  <= {user[5:1], USERS > 1 && row_lane};
    slot  <= {slot[5:1], row_slot};
    mode  <= {mode[4:1], row_mode};
    q     <= {q[5:1], window_q};
    sign  <= {sign[4:1], window[71]};
    if (rst) valid <= '0;
  end

  // 1: leading 16-bit chunk
  //
  // A chunk counts when one of its bits differs from the sign.
  logic [71:0] flipped;
  logic [4:0]  chunk_nonzero;
  logic [71:0] window_1;
  logic [2:0]  chunk_1;
  logic        zero_1;

  assign flipped = window ^ {72{window[71]}};
  assign chunk_nonzero = {|flipped[71:64], |flipped[63:48], |flipped[47:32], |flipped[31:16],
                          |flipped[15:0]};

  always_ff @(posedge clk) begin
    window_1 <= window;
    casez (chunk_nonzero)
      5'b1????: chunk_1 <= 3'd4;
      5'b01???: chunk_1 <= 3'd3;
      5'b001??: chunk_1 <= 3'd2;
      5'b0001?: chunk_1 <= 3'd1;
      default:  chunk_1 <= 3'd0;
    endcase
    zero_1 <= chunk_nonzero == '0 && !window[71];
  end

  // 2: coarse shift
  //
  // A negative window is shifted as it is, so the shifted-in zeros keep its
  // floor.
  logic [39:0] coarse;
  logic        low_sticky;
  logic [71:0] window_2;
  logic [2:0]  chunk_2;
  logic [39:0] coarse_2;
  logic        low_sticky_2;
  logic        zero_2;

  always_comb begin
    case (chunk_1)
      3'd4:    coarse = {{8{window_1[71]}}, window_1[71:40]};
      3'd3:    coarse = window_1[63:24];
      3'd2:    coarse = window_1[47:8];
      3'd1:    coarse = {window_1[31:0], 8'b0};
      default: coarse = {window_1[15:0], 24'b0};
    endcase

    case (chunk_1)
      3'd4:    low_sticky = |window_1[39:0];
      3'd3:    low_sticky = |window_1[23:0];
      3'd2:    low_sticky = |window_1[7:0];
      default: low_sticky = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    window_2     <= window_1;
    chunk_2      <= chunk_1;
    coarse_2     <= coarse;
    low_sticky_2 <= low_sticky;
    zero_2       <= zero_1;
  end

  // 3: leading zeros of the top chunk
  //
  // A window of -1 has no bit that differs from its sign. The count of 15
  // then places its lowest bit as the leading one, which is its magnitude.
  function automatic logic [3:0] leading_zeros(logic [15:0] value);
    leading_zeros = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) leading_zeros = 4'(15 - i);
    end
  endfunction

  logic [71:0] window_3;
  logic [2:0]  chunk_3;
  logic [39:0] coarse_3;
  logic        low_sticky_3;
  logic        zero_3;
  logic [3:0]  lead_3;

  always_ff @(posedge clk) begin
    window_3     <= window_2;
    chunk_3      <= chunk_2;
    coarse_3     <= coarse_2;
    low_sticky_3 <= low_sticky_2;
    zero_3       <= zero_2;
    lead_3       <= leading_zeros(coarse_2[39:24] ^ {16{sign[2]}});
  end

  // 4: fine shift, round and sticky bits, exponent
  //
  // For a negative window the leading one found here can sit one place below
  // that of the magnitude, when the magnitude is a power of two. The low bits
  // are then zero and the negated significand carries out to 2^24, which the
  // rounding carry already handles.
  logic [24:0]        fine;
  logic [6:0]         position;
  logic [5:0]         coarse_sum;
  logic signed [10:0] exponent;
  logic [71:0]        window_4;
  logic               zero_4;
  logic [23:0]        floor_4;
  logic               round_4;
  logic               sticky_4;
  logic               ones_4;
  logic [5:0]         drop_4;
  logic [7:0]         exponent_4;
  logic [1:0]         over_4;
  logic [1:0]         under_4;
  logic [1:0]         high_4;

  // The fine shift is written as 2:1 steps, which yosys maps to fewer LUTs
  // than a shift by lead_3.
  logic [39:8]  shift_8;
  logic [39:12] shift_4;
  logic [39:14] shift_2;
  logic [39:15] shift_1;

  assign shift_8    = lead_3[3] ? coarse_3[31:0] : coarse_3[39:8];
  assign shift_4    = lead_3[2] ? shift_8[35:8]  : shift_8[39:12];
  assign shift_2    = lead_3[1] ? shift_4[37:12] : shift_4[39:14];
  assign shift_1    = lead_3[0] ? shift_2[38:14] : shift_2[39:15];
  assign fine       = shift_1;
  assign position   = 7'({chunk_3, 4'b1111}) - 7'(lead_3);
  assign coarse_sum = 6'(chunk_3) + 6'(q[3]);
  assign exponent   = signed'(11'({coarse_sum, 4'b0000})) - signed'(11'(lead_3)) - 11'sd159;

  always_ff @(posedge clk) begin
    window_4   <= window_3;
    zero_4     <= zero_3;
    floor_4    <= fine[24:1];
    round_4    <= fine[0];
    sticky_4   <= low_sticky_3 | |(coarse_3[14:0] & (15'h7fff >> lead_3));
    ones_4     <= &(fine[24:1] ^ {24{sign[3]}});
    drop_4     <= position > 7'd23 ? 6'(position - 7'd23) : 6'd0;
    exponent_4 <= exponent[7:0];
    over_4     <= {exponent >= 11'sd254, exponent >= 11'sd255};
    under_4    <= {exponent <= -11'sd1, exponent <= 11'sd0};
    high_4     <= {chunk_3 == 3'd4 && lead_3 <= 4'd14, chunk_3 == 3'd4 && lead_3 <= 4'd13};
  end

  // 5: round to nearest even, range, residual mask
  //
  // The floor of the signed window rounds up under the same rule as an
  // unsigned one. The significand of a negative window is the ones'
  // complement of that floor plus one, less the rounding step.
  logic        round_up;
  logic        increment;
  logic        carry;
  logic        unused_hidden;
  logic [22:0] fraction;
  logic [47:0] below;
  logic [71:0] window_5;
  logic        zero_5;
  logic        over_5;
  logic        under_5;
  logic        round_up_5;
  logic        big_5;
  logic        empty_5;
  logic [7:0]  exponent_5;
  logic [22:0] fraction_5;
  logic [47:0] below_5;

  assign round_up  = round_4 & (sticky_4 | floor_4[0]);
  assign increment = round_up ^ sign[4];
  assign carry     = increment & ones_4;
  assign {unused_hidden, fraction} = (floor_4 ^ {24{sign[4]}}) + 24'(increment);

  // Mask below bit drop_4, decoded in 16-bit groups so that yosys builds
  // small LUTs instead of 48 comparators.
  logic [15:0] below_group;

  always_comb begin
    for (int b = 0; b < 16; b++) below_group[b] = 4'(b) < drop_4[3:0];
    for (int g = 0; g < 3; g++) begin
      for (int b = 0; b < 16; b++) begin
        below[16*g + b] = 2'(g) < drop_4[5:4] || (2'(g) == drop_4[5:4] && below_group[b]);
      end
    end
  end

  // Only a preload that holds the window or the rounded result can reach
  // 2^66, and the leading-one position tells which, so the preload itself is
  // never compared. A negative power of two carries with nothing rounded.
  logic exact;
  logic keep_4;
  logic feedback_4;
  logic over;
  logic under;
  logic window_high;
  logic result_high;

  assign exact       = !round_4 && !sticky_4;
  assign keep_4      = mode[4][0];
  assign feedback_4  = mode[4][1];
  assign over        = !zero_4 && over_4[carry];
  assign under       = !zero_4 && under_4[carry];
  assign window_high = high_4[carry && exact];
  assign result_high = high_4[carry];

  always_ff @(posedge clk) begin
    window_5   <= window_4;
    zero_5     <= zero_4;
    over_5     <= over;
    under_5    <= under;
    round_up_5 <= round_up;
    exponent_5 <= exponent_4 + 8'(carry);
    fraction_5 <= fraction;
    below_5    <= below;
    big_5      <= !zero_4 && !over && (feedback_4 && (keep_4 || under) ? window_high :
                                       keep_4 && !feedback_4 && !under && result_high);
    empty_5    <= zero_4 || over || !(keep_4 || feedback_4) || (keep_4 && !feedback_4 && under) ||
                  (!keep_4 && feedback_4 && !under && exact);
  end

  // 6: result
  logic [31:0] rounded;

  always_comb begin
    if (zero_5 || under_5) rounded = '0;
    else if (over_5)       rounded = {sign[5], 8'hff, 23'b0};
    else                   rounded = {sign[5], exponent_5, fraction_5};
  end

  // A user's result stays until its next row, so a pair can read it late.
  always_ff @(posedge clk) begin
    for (int u = 0; u < USERS; u++) begin
      result_valid[u] <= valid[5] && user[5] == u[0];
      overflow[u]     <= valid[5] && user[5] == u[0] && over_5;
      if (valid[5] && user[5] == u[0]) begin
        result_slot[u] <= slot[5];
        result[u]      <= rounded;
      end
    end
    if (rst) begin
      result_valid <= '0;
      overflow     <= '0;
    end
  end

  // 6: preload by row mode
  //
  // Below the rounding point the residual is the window's own bits, and above
  // it the residual is all ones when the row rounded up. The rounded result
  // is the window with its low bits cleared, plus one unit when it rounded up,
  // which we form as low bits set and a carry in. So one incrementer forms
  // every preload.
  logic        keep;
  logic        feedback;
  logic        stepped;
  logic        take_high;
  logic        take_low;
  logic        fill_high;
  logic        fill_low;
  logic [72:0] kept;
  logic [72:0] preload;
  logic [72:0] preload_6;
  logic        big_6;
  logic        empty_6;

  always_comb begin
    keep      = mode[5][0];
    feedback  = mode[5][1];
    stepped   = round_up_5 && !over_5 && !under_5;
    take_high = !over_5 && (under_5 ? feedback : keep);
    take_low  = !over_5 && feedback;
    fill_high = stepped && feedback && !keep;
    fill_low  = stepped && keep && !feedback;
    for (int i = 0; i < 73; i++) begin
      if (i < 48 && below_5[i]) kept[i] = (window_5[i] && take_low) || fill_low;
      else                      kept[i] = (window_5[i < 72 ? i : 71] && take_high) || fill_high;
    end
  end

  assign preload = kept + 73'(fill_low);

  always_ff @(posedge clk) begin
    preload_6 <= preload;
    big_6     <= big_5;
    empty_6   <= empty_5;
  end

  // 7: renormalize and store
  //
  // A preload of exactly -2^66 is shifted as well, because the rule is on
  // its magnitude.
  logic [66:0] preload_shifted;

  assign preload_shifted = 67'(signed'(preload_6) >>> 16);

  // one process per store, so that every index is a constant
  for (genvar u = 0; u < USERS; u++) begin : g_user
    for (genvar s = 0; s < 2; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (rst) begin
          preload_window[u][s] <= '0;
          preload_q[u][s]      <= '0;
        end else if (valid[6] && user[6] == 1'(u) && slot[6] == 1'(s)) begin
          preload_window[u][s] <= big_6 ? preload_shifted : preload_6[66:0];
          preload_q[u][s]      <= empty_6 ? 5'd0 : big_6 ? q[6] + 5'd1 : q[6];
        end
      end
    end
  end

endmodule
