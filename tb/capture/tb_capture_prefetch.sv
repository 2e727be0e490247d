`timescale 1ps/1ps
// Code buffer alone, fed by a show-ahead FIFO and read by a random consumer
module tb_capture_prefetch #(
  parameter int ROOM_LIMIT = 24
);

  localparam int WIDTH         = 20;
  localparam int CAPACITY      = 32;
  localparam int SOURCE_DEPTH  = 64;
  localparam int ARRIVAL_LIMIT = 5;
  localparam int ROOM_DELAY    = 3;
  localparam int PHASES        = 400;

  logic clk = 0;
  always #5000 clk = !clk;

  logic rst = 1;

  // unit under test
  logic             source_valid;
  logic [WIDTH-1:0] source_data;
  logic             source_read;
  logic [6:0]       fill;
  logic [WIDTH-1:0] head;
  logic             read;

  capture_prefetch #(.WIDTH(WIDTH), .ROOM_LIMIT(ROOM_LIMIT)) dut (.*);

  // show-ahead source
  logic [WIDTH-1:0] source_memory [SOURCE_DEPTH];
  logic [6:0]       source_write_pointer;
  logic [6:0]       source_read_pointer;
  logic [6:0]       source_count;
  logic [WIDTH-1:0] next_word = '0;
  int               burst_left;
  int               gap_left;
  bit               feed_enable = 1;

  assign source_count = source_write_pointer - source_read_pointer;
  assign source_valid = source_count != 0;
  assign source_data  = source_memory[source_read_pointer[5:0]];

  // The first burst is set up in reset, so words reach the source in the
  // second cycle after every reset.
  always @(posedge clk or posedge rst) begin
    if (rst) begin
      source_write_pointer <= '0;
      source_read_pointer  <= '0;
      burst_left           <= 8;
      gap_left             <= 0;
    end else begin
      if (source_read) source_read_pointer <= source_read_pointer + 1'b1;

      if (feed_enable && burst_left != 0 && source_count != 7'(SOURCE_DEPTH)) begin
        source_memory[source_write_pointer[5:0]] <= next_word;
        source_write_pointer <= source_write_pointer + 1'b1;
        next_word  <= next_word + 1'b1;
        burst_left <= burst_left - 1;
      end else if (burst_left == 0) begin
        if (gap_left != 0) begin
          gap_left <= gap_left - 1;
        end else begin
          burst_left <= $urandom_range(48, 1);
          gap_left   <= $urandom_range(40, 0);
        end
      end
    end
  end

  // consumer
  typedef enum logic [1:0] {STALL, STREAM, STEP, RANDOM} consumer_mode_t;

  consumer_mode_t mode = STREAM;
  int             read_percent = 50;
  logic           random_read = 0;
  int             step_left;
  logic           mode_read;
  logic           reset_read = 0;

  always_comb begin
    case (mode)
      STALL:   mode_read = 1'b0;
      STREAM:  mode_read = 1'b1;
      STEP:    mode_read = step_left != 0 || fill >= 7'd16;
      default: mode_read = random_read;
    endcase
  end

  assign read = mode_read || reset_read;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      step_left <= 0;
    end else begin
      random_read <= $urandom_range(99, 0) < read_percent;
      if (mode == STEP && mode_read) step_left <= step_left != 0 ? step_left - 1 : 15;
    end
  end

  // scoreboard
  typedef struct {
    logic [WIDTH-1:0] word;
    longint           taken;
  } entry_t;

  entry_t expected [$];
  longint cycle = 0;
  int     checks = 0, failures = 0, shown = 0;
  int     words_out = 0, reads_empty = 0, steps_done = 0, resets = 0, peak_fill = 0;
  int     room_window = 0;
  bit     previous_known = 0;
  int     previous_fill;
  bit     previous_read;

  function automatic void check(bit condition, string name);
    checks++;
    if (!condition) begin
      failures++;
      shown++;
      if (shown <= 10)
        $display("FAIL: %s at cycle %0d (fill %0d, %0d words held or on their way)",
                 name, cycle, fill, expected.size());
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      check(fill == 0, "fill not zero in reset");
      check(!source_read, "source read in reset");
    end else begin
      int settled;

      // source side
      check(!source_read || source_valid, "read from an empty source");

      // fill against the words really taken
      settled = 0;
      while (settled < expected.size() && expected[settled].taken <= cycle - ARRIVAL_LIMIT) settled++;
      check(fill <= CAPACITY, "fill above 32");
      check(fill <= expected.size(), "fill above the words held");
      check(fill >= settled, "word not counted within 5 cycles");
      if (previous_known)
        check(int'(fill) >= previous_fill - int'(previous_read && previous_fill != 0), "fill fell without a read");
      if (fill > peak_fill) peak_fill = fill;

      // head is the oldest word whenever fill is nonzero
      if (fill != 0) check(expected.size() != 0 && head == expected[0].word, "head is not the oldest word");

      // Room must come back within three cycles of the held and incoming
      // words dropping to the limit, counted from the release of reset too.
      room_window = expected.size() > ROOM_LIMIT ? 0 : room_window + 1;
      if (room_window >= ROOM_DELAY && source_valid) check(source_read, "room withheld");

      // consumer side
      if (mode == STEP && mode_read) begin
        check(fill != 0, "step read found the buffer empty");
        if (step_left == 1) steps_done++;
      end
      if (read && fill == 0) reads_empty++;
      if (read && fill != 0 && expected.size() != 0) begin
        void'(expected.pop_front());
        words_out++;
      end

      if (source_read && source_valid) expected.push_back('{word: source_data, taken: cycle});

      previous_known = 1;
      previous_fill  = fill;
      previous_read  = read;
    end
  end

  // Reset is asserted between clock edges, so the scoreboard never sees an
  // edge with part of the old traffic.
  always @(posedge rst) begin
    expected.delete();
    room_window    = 0;
    previous_known = 0;
    #1000;
    check(fill == 0, "reset did not empty the buffer");
  end

  // A read is made in the first cycle after every reset, with the buffer empty
  task automatic release_reset;
    rst = 0;
    reset_read = 1;
    @(posedge clk);
    #1;
    reset_read = 0;
  endtask

  task automatic pulse_reset(int length);
    #2000;
    rst = 1;
    resets++;
    #length;
    release_reset();
  endtask

  // traffic
  initial begin
    #23000;
    release_reset();

    for (int phase = 0; phase < PHASES; phase++) begin
      consumer_mode_t next_mode;
      int length;

      next_mode = consumer_mode_t'($urandom_range(3, 0));

      // A step is always finished. The mode is changed 1 ps after an edge,
      // because Verilator let the logic at the same edge see a nonblocking
      // change made there, and a step then started on the old mode's read.
      do begin
        @(posedge clk);
        #1;
      end while (mode == STEP && (step_left != 0 || mode_read));

      mode = next_mode;
      case (next_mode)
        STALL:   length = $urandom_range(600, 150);
        STREAM:  length = $urandom_range(400, 50);
        STEP:    length = $urandom_range(1500, 200);
        default: begin
          length = $urandom_range(600, 100);
          read_percent = $urandom_range(95, 5);
        end
      endcase
      repeat (length) @(posedge clk);
    end

    // drain
    @(posedge clk);
    #1;
    mode = STREAM;
    feed_enable = 0;
    for (int wait_cycles = 0; wait_cycles < 1000; wait_cycles++) begin
      @(posedge clk);
      if (!source_valid && expected.size() == 0 && !rst) break;
    end
    #1;
    shown = 0;
    check(!source_valid && expected.size() == 0 && fill == 0, "words left after the drain");

    // coverage
    check(resets == 3, "three resets in traffic");
    check(peak_fill > ROOM_LIMIT, "buffer filled past the room limit");
    check(steps_done >= 50, "steps of 16 reads");
    check(reads_empty >= 100, "reads while empty");
    check(words_out >= 20000, "words through the buffer");

    $display("%0d words through, %0d steps of 16, %0d reads while empty, %0d resets, peak fill %0d, %0d cycles",
             words_out, steps_done, reads_empty, resets, peak_fill, cycle);
    if (failures == 0) begin
      $display("PASS: %0d checks, 0 failed", checks);
    end else begin
      $display("FAIL: %0d checks, %0d failed", checks, failures);
      $fatal(1, "capture_prefetch checks failed");
    end
    $finish;
  end

  // Resets in traffic, each placed by the state it must catch: the buffer
  // at its limit in a stall, words on their way while the consumer reads,
  // and the middle of a step.
  initial begin
    wait (cycle > 30_000);
    do begin
      @(posedge clk);
      #1;
    end while (!(mode == STALL && fill > ROOM_LIMIT));
    pulse_reset(20_000);

    wait (cycle > 70_000);
    do begin
      @(posedge clk);
      #1;
    end while (!(read && fill != 0 && expected.size() > fill));
    pulse_reset(1_000);

    wait (cycle > 110_000);
    do begin
      @(posedge clk);
      #1;
    end while (!(mode == STEP && step_left > 4));
    pulse_reset(50_000);
  end

  initial begin
    repeat (1_000_000) @(posedge clk);
    $display("FAIL: time-out at cycle %0d", cycle);
    $fatal(1, "time-out");
  end

endmodule
