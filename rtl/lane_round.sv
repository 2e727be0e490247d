// Row end of the dot-product lane
//
// The finished window is normalized in its two's-complement form, in a coarse
// step of 16 bits and a fine step, and rounded once to nearest even. Because
// that rounding is symmetric, we round the signed window by its floor and
// negate only the 24-bit significand, never the window. The result leaves six
// cycles after the window, and in the same cycle the preload of the slot's
// next row is stored here, one per slot, for the lane to read at the start of
// that row.
module lane_round (
  input  logic             clk,
  input  logic             rst,
  input  logic             row_valid,
  input  logic             row_slot,
  input  logic [1:0]       row_mode,        // {feedback, keep_state}
  input  logic [71:0]      window,
  input  logic [4:0]       window_q,
  output logic             result_valid,
  output logic             result_slot,
  output logic [31:0]      result,
  output logic             overflow,
  output logic [1:0][66:0] preload_window,
  output logic [1:0][4:0]  preload_q
);

  // row control, one entry per stage
  logic [5:1]      valid;
  logic [5:1]      slot;
  logic [4:1][1:0] mode;
  logic [5:1][4:0] q;
  logic [4:1]      sign;

  always_ff @(posedge clk) begin
    valid <= {valid[4:1], row_valid};
    slot  <= {slot[4:1], row_slot};
    mode  <= {mode[3:1], row_mode};
    q     <= {q[4:1], window_q};
    sign  <= {sign[3:1], window[71]};
    if (rst) valid <= '0;
  end

  // 1: leading 16-bit chunk and coarse shift
  //
  // A chunk counts when one of its bits differs from the sign. A negative
  // window is shifted as it is, so the shifted-in zeros keep its floor.
  logic [71:0] flipped;
  logic [4:0]  chunk_nonzero;
  logic [2:0]  chunk;
  logic [39:0] coarse;
  logic        low_sticky;
  logic [71:0] window_1;
  logic [2:0]  chunk_1;
  logic [39:0] coarse_1;
  logic        low_sticky_1;
  logic        zero_1;

  assign flipped = window ^ {72{window[71]}};
  assign chunk_nonzero = {|flipped[71:64], |flipped[63:48], |flipped[47:32], |flipped[31:16],
                          |flipped[15:0]};

  always_comb begin
    casez (chunk_nonzero)
      5'b1????: chunk = 3'd4;
      5'b01???: chunk = 3'd3;
      5'b001??: chunk = 3'd2;
      5'b0001?: chunk = 3'd1;
      default:  chunk = 3'd0;
    endcase

    case (chunk)
      3'd4:    coarse = {8'b0, window[71:40]};
      3'd3:    coarse = window[63:24];
      3'd2:    coarse = window[47:8];
      3'd1:    coarse = {window[31:0], 8'b0};
      default: coarse = {window[15:0], 24'b0};
    endcase

    case (chunk)
      3'd4:    low_sticky = |window[39:0];
      3'd3:    low_sticky = |window[23:0];
      3'd2:    low_sticky = |window[7:0];
      default: low_sticky = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    window_1     <= window;
    chunk_1      <= chunk;
    coarse_1     <= coarse;
    low_sticky_1 <= low_sticky;
    zero_1       <= chunk_nonzero == '0 && !window[71];
  end

  // 2: leading zeros of the top chunk
  //
  // A window of -1 has no bit that differs from its sign. The count of 15
  // then places its lowest bit as the leading one, which is its magnitude.
  function automatic logic [3:0] leading_zeros(logic [15:0] value);
    leading_zeros = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) leading_zeros = 4'(15 - i);
    end
  endfunction

  logic [71:0] window_2;
  logic [2:0]  chunk_2;
  logic [39:0] coarse_2;
  logic        low_sticky_2;
  logic        zero_2;
  logic [3:0]  lead_2;

  always_ff @(posedge clk) begin
    window_2     <= window_1;
    chunk_2      <= chunk_1;
    coarse_2     <= coarse_1;
    low_sticky_2 <= low_sticky_1;
    zero_2       <= zero_1;
    lead_2       <= leading_zeros(coarse_1[39:24] ^ {16{sign[1]}});
  end

  // 3: fine shift, round and sticky bits, exponent
  //
  // For a negative window the leading one found here can sit one place below
  // that of the magnitude, when the magnitude is a power of two. The low bits
  // are then zero and the negated significand carries out to 2^24, which the
  // rounding carry already handles.
  logic [24:0]        fine;
  logic [6:0]         position;
  logic [5:0]         coarse_sum;
  logic signed [10:0] exponent;
  logic [71:0]        window_3;
  logic               zero_3;
  logic [23:0]        floor_3;
  logic               round_3;
  logic               sticky_3;
  logic               ones_3;
  logic [5:0]         drop_3;
  logic [7:0]         exponent_3;
  logic [1:0]         over_3;
  logic [1:0]         under_3;

  // The fine shift is written as 2:1 steps, which yosys maps to fewer LUTs
  // than a shift by lead_2.
  logic [39:8]  shift_8;
  logic [39:12] shift_4;
  logic [39:14] shift_2;
  logic [39:15] shift_1;

  assign shift_8    = lead_2[3] ? coarse_2[31:0] : coarse_2[39:8];
  assign shift_4    = lead_2[2] ? shift_8[35:8]  : shift_8[39:12];
  assign shift_2    = lead_2[1] ? shift_4[37:12] : shift_4[39:14];
  assign shift_1    = lead_2[0] ? shift_2[38:14] : shift_2[39:15];
  assign fine       = shift_1;
  assign position   = 7'({chunk_2, 4'b1111}) - 7'(lead_2);
  assign coarse_sum = 6'(chunk_2) + 6'(q[2]);
  assign exponent   = signed'(11'({coarse_sum, 4'b0000})) - signed'(11'(lead_2)) - 11'sd159;

  always_ff @(posedge clk) begin
    window_3   <= window_2;
    zero_3     <= zero_2;
    floor_3    <= fine[24:1];
    round_3    <= fine[0];
    sticky_3   <= low_sticky_2 | |(coarse_2[14:0] & (15'h7fff >> lead_2));
    ones_3     <= &(fine[24:1] ^ {24{sign[2]}});
    drop_3     <= position > 7'd23 ? 6'(position - 7'd23) : 6'd0;
    exponent_3 <= exponent[7:0];
    over_3     <= {exponent >= 11'sd254, exponent >= 11'sd255};
    under_3    <= {exponent <= -11'sd1, exponent <= 11'sd0};
  end

  // 4: round to nearest even, range, residual mask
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
  logic [71:0] window_4;
  logic        zero_4;
  logic        over_4;
  logic        under_4;
  logic        round_up_4;
  logic [7:0]  exponent_4;
  logic [22:0] fraction_4;
  logic [47:0] below_4;

  assign round_up  = round_3 & (sticky_3 | floor_3[0]);
  assign increment = round_up ^ sign[3];
  assign carry     = increment & ones_3;
  assign {unused_hidden, fraction} = (floor_3 ^ {24{sign[3]}}) + 24'(increment);

  // Mask below bit drop_3, decoded in 16-bit groups so that yosys builds
  // small LUTs instead of 48 comparators.
  logic [15:0] below_group;

  always_comb begin
    for (int b = 0; b < 16; b++) below_group[b] = 4'(b) < drop_3[3:0];
    for (int g = 0; g < 3; g++) begin
      for (int b = 0; b < 16; b++) begin
        below[16*g + b] = 2'(g) < drop_3[5:4] || (2'(g) == drop_3[5:4] && below_group[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    window_4   <= window_3;
    zero_4     <= zero_3;
    over_4     <= !zero_3 && over_3[carry];
    under_4    <= !zero_3 && under_3[carry];
    round_up_4 <= round_up;
    exponent_4 <= exponent_3 + 8'(carry);
    fraction_4 <= fraction;
    below_4    <= below;
  end

  // 5: result, preload by row mode
  //
  // Below the rounding point the residual is the window's own bits, and above
  // it the residual is all ones when the row rounded up. The rounded result
  // is the window with its low bits cleared, plus one unit when it rounded up,
  // which we form as low bits set and a carry in. So one incrementer forms
  // every preload.
  logic        result_valid_5;
  logic        result_slot_5;
  logic        overflow_5;
  logic [31:0] result_5;

  always_ff @(posedge clk) begin
    result_valid_5 <= valid[4];
    result_slot_5  <= slot[4];
    overflow_5     <= valid[4] && over_4;
    if (zero_4 || under_4) result_5 <= '0;
    else if (over_4)       result_5 <= {sign[4], 8'hff, 23'b0};
    else                   result_5 <= {sign[4], exponent_4, fraction_4};
    if (rst) begin
      result_valid_5 <= 1'b0;
      overflow_5     <= 1'b0;
    end
  end

  logic        keep;
  logic        feedback;
  logic        stepped;
  logic        take_high;
  logic        take_low;
  logic        fill_high;
  logic        fill_low;
  logic [72:0] kept;
  logic [72:0] preload;
  logic [72:0] preload_5;

  always_comb begin
    keep      = mode[4][0];
    feedback  = mode[4][1];
    stepped   = round_up_4 && !over_4 && !under_4;
    take_high = !over_4 && (under_4 ? feedback : keep);
    take_low  = !over_4 && feedback;
    fill_high = stepped && feedback && !keep;
    fill_low  = stepped && keep && !feedback;
    for (int i = 0; i < 73; i++) begin
      if (i < 48 && below_4[i]) kept[i] = (window_4[i] && take_low) || fill_low;
      else                      kept[i] = (window_4[i < 72 ? i : 71] && take_high) || fill_high;
    end
  end

  assign preload = kept + 73'(fill_low);

  always_ff @(posedge clk) begin
    preload_5 <= preload;
  end

  // 6: result out, renormalize and store the preload
  //
  // A preload of exactly -2^66 is shifted as well, because the rule is on
  // its magnitude.
  logic        big;
  logic        empty;
  logic [66:0] preload_shifted;

  always_comb begin
    if (preload_5[72]) big = preload_5[71:66] != '1 || preload_5[65:0] == '0;
    else               big = preload_5[71:66] != '0;
    empty = preload_5 == '0;
  end

  assign preload_shifted = 67'(signed'(preload_5) >>> 16);

  always_ff @(posedge clk) begin
    result_valid <= result_valid_5;
    result_slot  <= result_slot_5;
    overflow     <= overflow_5;
    result       <= result_5;
    if (valid[5]) begin
      preload_window[slot[5]] <= big ? preload_shifted : preload_5[66:0];
      preload_q[slot[5]]      <= empty ? 5'd0 : big ? q[5] + 5'd1 : q[5];
    end
    if (rst) begin
      result_valid   <= 1'b0;
      overflow       <= 1'b0;
      preload_window <= '0;
      preload_q      <= '0;
    end
  end

endmodule
