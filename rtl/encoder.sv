// Quadrature encoder emulation. Each step the shaft angle advances by the
// committed ENCODER_STEP, and a shift-add multiply turns it into a target
// count of 4 * ENCODER_LINES per turn. During the next step the lines walk
// toward that target one quadrature state at a time, at most eight moves
// spread evenly over the 75 cycles by a rate accumulator. Counts that do not
// fit wait in a backlog of at most 64 counts and are shown in later steps,
// and counts beyond it are dropped, counted and flagged as overspeed.
module encoder (
  input  logic        clk,
  input  logic        rst,
  input  logic [6:0]  tb_cycle,
  input  logic        commit,
  input  logic [31:0] step_shadow,
  input  logic [15:0] lines,
  input  logic        lines_written,
  output logic        enc_a,
  output logic        enc_b,
  output logic        enc_z,
  output logic        overspeed,
  output logic [31:0] dropped
);

  localparam int STEP_SOL = lunette_pkg::STEP_SOL;

  // schedule within the step
  localparam logic [6:0] ADVANCE       = 7'd1;
  localparam logic [6:0] MULTIPLY      = 7'd2;
  localparam logic [6:0] MULTIPLY_LAST = 7'd17;
  localparam logic [6:0] DIFFERENCE    = 7'd18;
  localparam logic [6:0] MODULO        = 7'd19;
  localparam logic [6:0] NEAREST       = 7'd20;
  localparam logic [6:0] ACCUMULATE    = 7'd21;
  localparam logic [6:0] LIMIT         = 7'd22;
  localparam logic [6:0] SPLIT         = 7'd23;
  localparam logic [6:0] START         = 7'(STEP_SOL - 2);

  localparam int MOVES_MAX     = 8;
  localparam int BACKLOG_LIMIT = 64;

  // boundary samples
  logic [31:0] step_live;
  logic [15:0] lines_next;
  logic        restart_pending, restart_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step_live       <= '0;
      lines_next      <= 16'd1024;
      restart_pending <= 1'b0;
      restart_next    <= 1'b0;
    end else if (tb_cycle == '0) begin
      if (commit) step_live <= step_shadow;
      lines_next      <= lines;
      restart_next    <= restart_pending || lines == '0;
      restart_pending <= lines_written;
    end else if (lines_written) begin
      restart_pending <= 1'b1;
    end
  end

  // angle and target count
  // We multiply by shift and add, one bit of ENCODER_LINES per cycle, because
  // the step has cycles to spare and the unit's multipliers serve the scaling.
  // angle * lines is exact in {high, multiplier}, and bits [47:30] are the
  // count angle * 4 * lines / 2^32.
  logic [31:0] angle;
  logic [31:0] high;
  logic [15:0] multiplier;
  logic [32:0] partial;
  logic [17:0] target, target_new;

  assign partial    = {1'b0, high} + (multiplier[0] ? {1'b0, angle} : 33'd0);
  assign target_new = high[31:14];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      angle      <= '0;
      high       <= '0;
      multiplier <= '0;
    end else if (tb_cycle == ADVANCE) begin
      angle      <= angle + step_live;
      high       <= '0;
      multiplier <= lines_next;
    end else if (tb_cycle >= MULTIPLY && tb_cycle <= MULTIPLY_LAST) begin
      {high, multiplier} <= {partial, multiplier[15:1]};
    end
  end

  // count difference, nearest way round the turn
  // The difference is first taken modulo 4 * lines into [0, 4 * lines), and
  // anything above half a turn counts backward.
  logic signed [19:0] delta, modulus, half;

  assign modulus = signed'({2'b00, lines_next, 2'b00});
  assign half    = signed'({3'b000, lines_next, 1'b0});

  // backlog and moves of the next step
  // The backlog is added to delta in place, and the sum is limited to
  // BACKLOG_LIMIT either way. What lies beyond is the step's excess.
  logic signed [7:0] backlog;
  logic [16:0]       excess;
  logic              backlog_large;
  logic [3:0]        moves_next;
  logic              reverse_next;

  assign backlog_large = backlog > 8'sd8 || backlog < -8'sd8;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      target       <= '0;
      delta        <= '0;
      backlog      <= '0;
      excess       <= '0;
      moves_next   <= '0;
      reverse_next <= 1'b0;
    end else begin
      if (tb_cycle == DIFFERENCE) begin
        target <= target_new;
        delta  <= signed'({2'b00, target_new}) - signed'({2'b00, target});
      end
      if (tb_cycle == MODULO && delta < 0)
        delta <= delta + modulus;
      if (tb_cycle == NEAREST && delta > half)
        delta <= delta - modulus;
      if (tb_cycle == ACCUMULATE)
        delta <= delta + 20'(backlog);
      if (tb_cycle == LIMIT) begin
        if (restart_next) begin
          backlog <= '0;
          excess  <= '0;
        end else if (delta > 20'(BACKLOG_LIMIT)) begin
          backlog <= 8'(BACKLOG_LIMIT);
          excess  <= 17'(delta - 20'(BACKLOG_LIMIT));
        end else if (delta < -20'(BACKLOG_LIMIT)) begin
          backlog <= -8'(BACKLOG_LIMIT);
          excess  <= 17'(-delta - 20'(BACKLOG_LIMIT));
        end else begin
          backlog <= 8'(delta);
          excess  <= '0;
        end
      end
      if (tb_cycle == SPLIT) begin
        reverse_next <= backlog < 0;
        if (backlog_large) begin
          moves_next <= 4'(MOVES_MAX);
          backlog    <= backlog < 0 ? backlog + 8'(MOVES_MAX) : backlog - 8'(MOVES_MAX);
        end else begin
          moves_next <= backlog < 0 ? 4'(-backlog) : 4'(backlog);
          backlog    <= '0;
        end
      end
    end
  end

  // dropped counts
  // A write of ENCODER_LINES clears both. The excess of a step in which that
  // write has already landed is not counted, because it belongs to the old
  // line count and would otherwise show up after the clear.
  logic [32:0] dropped_sum;

  assign dropped_sum = {1'b0, dropped} + 33'(excess);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      overspeed <= 1'b0;
      dropped   <= '0;
    end else if (lines_written) begin
      overspeed <= 1'b0;
      dropped   <= '0;
    end else if (tb_cycle == SPLIT && !restart_pending && excess != '0) begin
      overspeed <= 1'b1;
      dropped   <= dropped_sum[32] ? '1 : dropped_sum[31:0];
    end
  end

  // Moves are spread by adding the move count every cycle and stepping the
  // position whenever the sum passes 75. The position runs one cycle ahead
  // of the output registers, so the register written in cycle c holds the
  // position of cycle c + 2, and the step's work starts in cycle 73.
  logic [3:0]  moves;
  logic        reverse;
  logic        lines_on;
  logic [6:0]  accumulator;
  logic [7:0]  accumulated;
  logic        move;
  logic [17:0] position, position_next, last_count, position_moved;
  logic        wrap;

  assign accumulated    = 8'(accumulator) + 8'(moves);
  assign move           = tb_cycle != START && accumulated >= 8'(STEP_SOL);
  assign wrap           = reverse ? position == '0 : position == last_count;
  assign position_moved = position + (reverse ? '1 : 18'd1);

  always_comb begin
    position_next = position;
    if (tb_cycle == START && restart_next)
      position_next = target;
    else if (move && wrap)
      position_next = reverse ? last_count : '0;
    else if (move)
      position_next = position_moved;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      moves       <= '0;
      reverse     <= 1'b0;
      lines_on    <= 1'b1;
      last_count  <= 18'd4095;
      accumulator <= '0;
      position    <= '0;
      enc_a       <= 1'b0;
      enc_b       <= 1'b0;
      enc_z       <= 1'b0;
    end else begin
      if (tb_cycle == START) begin
        moves       <= moves_next;
        reverse     <= reverse_next;
        lines_on    <= lines_next != '0;
        last_count  <= {lines_next - 16'd1, 2'b11};
        accumulator <= 7'(moves_next);
      end else begin
        accumulator <= 7'(move ? accumulated - 8'(STEP_SOL) : accumulated);
      end
      position <= position_next;
      enc_a    <= lines_on && (position[1] ^ position[0]);
      enc_b    <= lines_on && position[1];
      enc_z    <= lines_on && position == '0;
    end
  end

endmodule
