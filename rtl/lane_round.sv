// Row end of the dot-product lane
//
// A finished window is made positive, normalized in a coarse step of 16 bits
// and a fine step, and rounded once to nearest even. The result leaves six
// cycles after the window. One cycle later the preload of the slot's next row,
// which may carry the rounding residual, is stored here, one per slot, for the
// lane to read at the start of that row.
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
  logic [6:1]      valid;
  logic [6:1]      slot;
  logic [5:1][1:0] mode;
  logic [6:1][4:0] q;
  logic [5:1]      sign;

  always_ff @(posedge clk) begin
    valid <= {valid[5:1], row_valid};
    slot  <= {slot[5:1], row_slot};
    mode  <= {mode[4:1], row_mode};
    q     <= {q[5:1], window_q};
    sign  <= {sign[4:1], window[71]};
    if (rst) valid <= '0;
  end

  // 1: magnitude
  //
  // The magnitude keeps all 72 bits, because a row of 32 columns and a preload
  // can wrap the window to -2^71.
  logic [71:0] mag_1;

  always_ff @(posedge clk) begin
    mag_1 <= (window ^ {72{window[71]}}) + 72'(window[71]);
  end

  // 2: leading 16-bit chunk and coarse shift
  logic [4:0]  chunk_nonzero;
  logic [2:0]  chunk;
  logic [39:0] coarse;
  logic        low_sticky;
  logic [71:0] mag_2;
  logic [2:0]  chunk_2;
  logic [39:0] coarse_2;
  logic        low_sticky_2;
  logic        zero_2;

  assign chunk_nonzero = {|mag_1[71:64], |mag_1[63:48], |mag_1[47:32], |mag_1[31:16], |mag_1[15:0]};

  always_comb begin
    casez (chunk_nonzero)
      5'b1????: chunk = 3'd4;
      5'b01???: chunk = 3'd3;
      5'b001??: chunk = 3'd2;
      5'b0001?: chunk = 3'd1;
      default:  chunk = 3'd0;
    endcase

    case (chunk)
      3'd4:    coarse = {8'b0, mag_1[71:40]};
      3'd3:    coarse = mag_1[63:24];
      3'd2:    coarse = mag_1[47:8];
      3'd1:    coarse = {mag_1[31:0], 8'b0};
      default: coarse = {mag_1[15:0], 24'b0};
    endcase

    case (chunk)
      3'd4:    low_sticky = |mag_1[39:0];
      3'd3:    low_sticky = |mag_1[23:0];
      3'd2:    low_sticky = |mag_1[7:0];
      default: low_sticky = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    mag_2        <= mag_1;
    chunk_2      <= chunk;
    coarse_2     <= coarse;
    low_sticky_2 <= low_sticky;
    zero_2       <= chunk_nonzero == '0;
  end

  // 3: leading zeros of the top chunk
  function automatic logic [3:0] leading_zeros(logic [15:0] value);
    leading_zeros = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) leading_zeros = 4'(15 - i);
    end
  endfunction

  logic [71:0] mag_3;
  logic [2:0]  chunk_3;
  logic [39:0] coarse_3;
  logic        low_sticky_3;
  logic        zero_3;
  logic [3:0]  lead_3;

  always_ff @(posedge clk) begin
    mag_3        <= mag_2;
    chunk_3      <= chunk_2;
    coarse_3     <= coarse_2;
    low_sticky_3 <= low_sticky_2;
    zero_3       <= zero_2;
    lead_3       <= leading_zeros(coarse_2[39:24]);
  end

  // 4: fine shift, round and sticky bits, exponent
  logic [24:0]        fine;
  logic [6:0]         position;
  logic [5:0]         coarse_sum;
  logic signed [10:0] exponent;
  logic [71:0]        mag_4;
  logic               zero_4;
  logic [23:0]        significand_4;
  logic               round_4;
  logic               sticky_4;
  logic               ones_4;
  logic [5:0]         drop_4;
  logic [7:0]         exponent_4;
  logic [1:0]         over_4;
  logic [1:0]         under_4;

  // The fine shift is written as 2:1 steps, which yosys maps to fewer LUTs
  // than a shift by lead_3.
  logic [39:8]  shift_8;
  logic [39:12] shift_4;
  logic [39:14] shift_2;
  logic [39:15] shift_1;

  assign shift_8  = lead_3[3] ? coarse_3[31:0] : coarse_3[39:8];
  assign shift_4  = lead_3[2] ? shift_8[35:8]  : shift_8[39:12];
  assign shift_2  = lead_3[1] ? shift_4[37:12] : shift_4[39:14];
  assign shift_1  = lead_3[0] ? shift_2[38:14] : shift_2[39:15];
  assign fine     = shift_1;
  assign position = 7'({chunk_3, 4'b1111}) - 7'(lead_3);
  assign coarse_sum = 6'(chunk_3) + 6'(q[3]);
  assign exponent   = signed'(11'({coarse_sum, 4'b0000})) - signed'(11'(lead_3)) - 11'sd159;

  always_ff @(posedge clk) begin
    mag_4         <= mag_3;
    zero_4        <= zero_3;
    significand_4 <= fine[24:1];
    round_4       <= fine[0];
    sticky_4      <= low_sticky_3 | |(coarse_3[14:0] & (15'h7fff >> lead_3));
    ones_4        <= &fine[24:1];
    drop_4        <= position > 7'd23 ? 6'(position - 7'd23) : 6'd0;
    exponent_4    <= exponent[7:0];
    over_4        <= {exponent >= 11'sd254, exponent >= 11'sd255};
    under_4       <= {exponent <= -11'sd1, exponent <= 11'sd0};
  end

  // 5: round to nearest even, range, residual masks
  logic               round_up;
  logic               carry;
  logic               unused_hidden;
  logic [22:0]        fraction;
  logic [47:0]        below;
  logic [47:0]        unit;
  logic [71:0]        mag_5;
  logic               zero_5;
  logic               over_5;
  logic               under_5;
  logic               round_up_5;
  logic [7:0]         exponent_5;
  logic [22:0]        fraction_5;
  logic [47:0]        below_5;
  logic [47:0]        unit_5;

  // The range is checked for both outcomes of the rounding carry one stage
  // early, to keep the increment and the exponent compare out of one path.
  assign round_up = round_4 & (sticky_4 | significand_4[0]);
  assign carry    = round_up & ones_4;
  assign {unused_hidden, fraction} = significand_4 + 24'(round_up);

  // Masks below and at bit drop_4, decoded in 16-bit groups so that yosys
  // builds small LUTs instead of 48 comparators.
  logic [15:0] below_group;
  logic [15:0] at_group;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      below_group[b] = 4'(b) < drop_4[3:0];
      at_group[b]    = 4'(b) == drop_4[3:0];
    end
    for (int g = 0; g < 3; g++) begin
      for (int b = 0; b < 16; b++) begin
        below[16*g + b] = 2'(g) < drop_4[5:4] || (2'(g) == drop_4[5:4] && below_group[b]);
        unit[16*g + b]  = 2'(g) == drop_4[5:4] && at_group[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    mag_5      <= mag_4;
    zero_5     <= zero_4;
    over_5     <= !zero_4 && over_4[carry];
    under_5    <= !zero_4 && under_4[carry];
    round_up_5 <= round_up;
    exponent_5 <= exponent_4 + 8'(carry);
    fraction_5 <= fraction;
    below_5    <= below;
    unit_5     <= unit;
  end

  // 6: result
  always_ff @(posedge clk) begin
    result_valid <= valid[5];
    result_slot  <= slot[5];
    overflow     <= valid[5] && over_5;
    if (zero_5 || under_5) result <= '0;
    else if (over_5)       result <= {sign[5], 8'hff, 23'b0};
    else                   result <= {sign[5], exponent_5, fraction_5};
    if (rst) begin
      result_valid <= 1'b0;
      overflow     <= 1'b0;
    end
  end

  // 6: preload by row mode
  //
  // A preload is made of the magnitude bits above the rounding point (keep
  // state), below it (feedback) or both, plus or minus one unit at the rounding
  // point when the row rounded up and only one mode bit is set. With the sign
  // of the window applied, the unit becomes a one-hot or a run of ones, so a
  // single adder forms the signed preload.
  logic        keep;
  logic        feedback;
  logic        take_high;
  logic        take_low;
  logic        step;
  logic        step_up;
  logic        step_down;
  logic [72:0] kept;
  logic [72:0] unit_term;
  logic [72:0] preload;
  logic        unused_preload;
  logic [72:0] preload_6;

  always_comb begin
    keep      = mode[5][0];
    feedback  = mode[5][1];
    take_high = !over_5 && (under_5 ? feedback : keep);
    take_low  = !over_5 && feedback;
    step      = round_up_5 && !over_5 && !under_5 && keep != feedback;
    step_up   = step && (keep == !sign[5]);
    step_down = step && (keep == sign[5]);
    for (int i = 0; i < 72; i++) begin
      if (i < 48) kept[i] = mag_5[i] && (below_5[i] ? take_low : take_high);
      else        kept[i] = mag_5[i] && take_high;
    end
    kept[72] = 1'b0;
    if (step_up)        unit_term = 73'(unit_5);
    else if (step_down) unit_term = ~73'(below_5);
    else                unit_term = '0;
  end

  assign {preload, unused_preload} = {kept ^ {73{sign[5]}}, 1'b1} + {unit_term, sign[5]};

  always_ff @(posedge clk) begin
    preload_6 <= preload;
  end

  // 7: renormalize and store
  //
  // A preload of exactly -2^66 is shifted as well, because the rule is on
  // its magnitude.
  logic        big;
  logic        empty;
  logic [66:0] preload_shifted;

  always_comb begin
    if (preload_6[72]) big = preload_6[71:66] != '1 || preload_6[65:0] == '0;
    else               big = preload_6[71:66] != '0;
    empty = preload_6 == '0;
  end

  assign preload_shifted = 67'(signed'(preload_6) >>> 16);

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      preload_window[slot[6]] <= big ? preload_shifted : preload_6[66:0];
      preload_q[slot[6]]      <= empty ? 5'd0 : big ? q[6] + 5'd1 : q[6];
    end
    if (rst) begin
      preload_window <= '0;
      preload_q      <= '0;
    end
  end

endmodule
