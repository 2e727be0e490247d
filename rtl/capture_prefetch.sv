// Buffer of code words beside the capture ring. The ring compares the fill
// and takes words in the same cycle that it decides, so it reads this
// buffer rather than the clock-crossing code FIFO, whose block RAM may sit
// apart from the ring. Words come over through a register at each end and
// the room flag goes back through two, so no path between the two places
// holds logic.
module capture_prefetch #(
  parameter int WIDTH      = 20,
  parameter int ROOM_LIMIT = 24
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_read,
  output logic [6:0]       fill,
  output logic [WIDTH-1:0] head,
  input  logic             read
);

  // Room is given while at most ROOM_LIMIT words are held. Up to five more
  // are then on their way (two room registers, two data registers and the
  // write), so with 24 the buffer never holds more than 29 of its 32 words.
  localparam int DEPTH = 32;

  // transfer
  logic             room_near;
  logic             room_far;
  logic             send_valid;
  logic [WIDTH-1:0] send_data;
  logic             arrive_valid;
  logic [WIDTH-1:0] arrive_data;

  assign source_read = source_valid && room_far;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      room_far     <= 1'b0;
      send_valid   <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      room_far     <= room_near;
      send_valid   <= source_read;
      arrive_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    send_data   <= source_data;
    arrive_data <= send_data;
  end

  // buffer
  // A word is counted one cycle after its write, so a head word read in the
  // cycle of its write is never used.
  logic [WIDTH-1:0] memory [DEPTH];
  logic [5:0]       write_pointer;
  logic [5:0]       counted_pointer;
  logic [5:0]       read_pointer;
  logic [5:0]       read_ahead;
  logic             counted_any;
  logic             read_step;
  logic [5:0]       read_next;
  logic [5:0]       held;

  // The ring's read arrives late, so it only picks between values prepared
  // in registers: the next read pointer, whether a counted word waits, and
  // the room for either case.
  assign fill      = {1'b0, 6'(counted_pointer - read_pointer)};
  assign read_step = read && counted_any;
  assign read_next = read_step ? read_ahead : read_pointer;
  assign held      = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (arrive_valid) memory[write_pointer[4:0]] <= arrive_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer   <= '0;
      counted_pointer <= '0;
      read_pointer    <= '0;
      read_ahead      <= 6'd1;
      counted_any     <= 1'b0;
      room_near       <= 1'b0;
    end else begin
      if (arrive_valid) write_pointer <= write_pointer + 1'b1;
      counted_pointer <= write_pointer;
      counted_any     <= read_step ? write_pointer != read_ahead : write_pointer != read_pointer;
      read_pointer    <= read_next;
      if (read_step) read_ahead <= read_ahead + 1'b1;
      room_near       <= read_step ? held <= 6'(ROOM_LIMIT + 1) : held <= 6'(ROOM_LIMIT);
    end
  end

  always_ff @(posedge clk) head <= memory[read_next[4:0]];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (arrive_valid && 6'(write_pointer - read_pointer) >= 6'(DEPTH))
      $error("capture_prefetch: word arrived with the buffer full");
  end
`endif

endmodule
