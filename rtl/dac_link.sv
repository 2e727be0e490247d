// Serial link of one group of four DAC channels. Once a step the link captures
// its channels' codes and safe codes from the clk_sol bank and sends one
// 24-bit frame per channel in the fixed slot. A trip or a held reset makes the
// frames safe. A normal frame in flight is then aborted with one bit period of
// frame sync high and a safe frame follows at once, and a trip between frames
// starts a safe frame at once instead of waiting for the slot.

module dac_link (
  input  logic             clk,
  input  logic             hold,
  input  logic             trip,
  input  logic [5:0]       tb,
  input  logic [3:0][15:0] bank_code,
  input  logic [3:0][15:0] bank_safe,
  output logic [3:0]       data,
  output logic             sync_n,
  output logic             sclk_en
);

  // positions in a frame: 0 lead-in, 1 to 24 data bits, 25 trail
  localparam logic [4:0] TRAIL = 5'd25;

  typedef struct packed {
    logic       active;
    logic       gap;
    logic       safe;
    logic       safe_sent;
    logic [4:0] position;
  } link_state_t;

  // command 0011 and channel in group, first bit at index 7
  localparam logic [3:0][7:0] HEADER = {8'h33, 8'h32, 8'h31, 8'h30};

  localparam link_state_t ABORT = '{active: 1'b0, gap: 1'b1, safe: 1'b1,
                                    safe_sent: 1'b0, position: 5'd0};
  localparam link_state_t START_SAFE = '{active: 1'b1, gap: 1'b0, safe: 1'b1,
                                         safe_sent: 1'b0, position: 5'd0};

  link_state_t      state, next;
  logic             hold_last;
  logic             force_safe;
  logic             capture;
  logic [3:0][15:0] code, safe;
  logic             bit_time;
  logic             header;
  logic [2:0]       header_index;
  logic [3:0]       code_index;

  assign force_safe = trip || hold;

  // bank capture
  // A safe frame that started off the slot may still run at the capture
  // cycle. We skip the capture then, so its code cannot change mid-frame.
  assign capture = tb == 6'(lunette_pkg::DAC_CAPTURE - 1) && !state.active;

  bank_capture #(.WIDTH(128)) bank (
    .clk     (clk),
    .capture (capture),
    .d       ({bank_code, bank_safe}),
    .q       ({code, safe})
  );

  // frame sequence
  // The pins follow the state one cycle later, so a slot frame starts two
  // cycles before its frame sync falls. The first cycle of a hold forces a
  // known state, which also clears the unknown power-up state in simulation
  // without stopping the frames.
  always_comb begin
    next = state;
    if (hold && !hold_last) begin
      next = ABORT;
    end else if (state.gap) begin
      next = START_SAFE;
    end else if (state.active) begin
      if (force_safe && !state.safe) begin
        next = ABORT;
      end else if (state.position == TRAIL) begin
        next.active    = 1'b0;
        next.safe_sent = state.safe;
      end else begin
        next.position = state.position + 5'd1;
      end
    end else if (tb == 6'(lunette_pkg::DAC_SYNC_FALL - 2) ||
                 (force_safe && !state.safe_sent)) begin
      next.active   = 1'b1;
      next.safe     = force_safe;
      next.position = '0;
    end
    if (!force_safe)
      next.safe_sent = 1'b0;
  end

  always_ff @(posedge clk) begin
    state     <= next;
    hold_last <= hold;
  end

  // output registers
  assign bit_time     = state.active && state.position != '0 && state.position != TRAIL;
  assign header       = state.position <= 5'd8;
  assign header_index = 3'(5'd8 - state.position);
  assign code_index   = 4'(5'd24 - state.position);

  always_ff @(posedge clk) begin
    sync_n  <= !state.active;
    sclk_en <= bit_time;
    for (int i = 0; i < 4; i++) begin
      if (!bit_time)
        data[i] <= 1'b0;
      else if (header)
        data[i] <= HEADER[i][header_index];
      else
        data[i] <= state.safe ? safe[i][code_index] : code[i][code_index];
    end
  end

endmodule
