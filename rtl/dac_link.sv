// Serial link of one group of four DAC channels. Once a step the link captures
// its channels' codes and safe codes from the clk_sol bank and sends one
// 24-bit frame per channel in the fixed slot. A trip or a held reset makes the
// frames safe. A normal frame in flight is then aborted with two bit periods
// of frame sync high and a safe frame follows at once, and a trip between
// frames starts a safe frame at once instead of waiting for the slot.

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
  localparam int SLOT_START = lunette_pkg::DAC_SYNC_FALL - 2;

  // The abort holds the frame sync high for two bit periods, so the DAC's
  // assumed 20 ns minimum keeps a whole bit period of margin.
  localparam logic [1:0] ABORT_PERIODS = 2'd2;

  logic             active, safe_frame, safe_sent;
  logic [1:0]       gap, gap_next;
  logic [4:0]       position;
  logic             active_next, safe_frame_next, safe_sent_next;
  logic [4:0]       position_next;
  logic             hold_last;
  logic             loaded;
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
  assign capture = tb == 6'(lunette_pkg::DAC_CAPTURE - 1) && !active;

  bank_capture #(.WIDTH(128)) bank (
    .clk     (clk),
    .capture (capture),
    .d       ({bank_code, bank_safe}),
    .q       ({code, safe})
  );

  // frame sequence
  // The pins follow the state one cycle later, so a slot frame starts two
  // cycles before its frame sync falls. A hold first raises the frame sync
  // for one bit period and then sets the state from the timebase alone, which
  // also clears the unknown power-up state in simulation. A frame waits for
  // the first capture after power-up, so it never carries the power-up
  // content of the capture register.
  always_comb begin
    active_next     = active;
    gap_next        = gap;
    safe_frame_next = safe_frame;
    safe_sent_next  = safe_sent;
    position_next   = position;
    if (hold) begin
      gap_next        = '0;
      safe_frame_next = 1'b1;
      safe_sent_next  = 1'b0;
      if (!hold_last) begin
        active_next   = 1'b0;
        position_next = '0;
      end else begin
        active_next   = tb >= 6'(SLOT_START) && tb <= 6'(SLOT_START + 25);
        position_next = 5'(tb - 6'(SLOT_START));
      end
    end else if (gap != 0) begin
      active_next     = gap == 2'd1;
      gap_next        = gap - 2'd1;
      position_next   = '0;
    end else if (active && force_safe && !safe_frame) begin
      active_next     = 1'b0;
      gap_next        = ABORT_PERIODS;
      safe_frame_next = 1'b1;
      position_next   = '0;
    end else if (active) begin
      if (position == TRAIL) begin
        active_next    = 1'b0;
        safe_sent_next = safe_frame;
      end else begin
        position_next = position + 5'd1;
      end
    end else if ((tb == 6'(SLOT_START) || (force_safe && !safe_sent)) &&
                 (loaded || capture)) begin
      active_next     = 1'b1;
      safe_frame_next = force_safe;
      position_next   = '0;
    end
    if (!force_safe)
      safe_sent_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    loaded     <= loaded || capture;
    active     <= active_next;
    gap        <= gap_next;
    safe_frame <= safe_frame_next;
    safe_sent  <= safe_sent_next;
    position   <= position_next;
    hold_last  <= hold;
  end

  // output registers
  assign bit_time     = active && position != '0 && position != TRAIL;
  assign header       = position <= 5'd8;
  assign header_index = 3'(5'd8 - position);
  assign code_index   = 4'(5'd24 - position);

  always_ff @(posedge clk) begin
    sync_n  <= !active;
    sclk_en <= bit_time;
  end

  for (genvar i = 0; i < 4; i++) begin : channel
    // command 0011 and channel in group, first bit at index 7
    localparam logic [7:0] HEADER = {6'b001100, 2'(i)};

    always_ff @(posedge clk) begin
      if (!bit_time)
        data[i] <= 1'b0;
      else if (header)
        data[i] <= HEADER[header_index];
      else
        data[i] <= safe_frame ? safe[i][code_index] : code[i][code_index];
    end
  end

endmodule
