`timescale 1ps/1ps
// Readout aborts in mid-packet (+abort) and the readout FIFO's room flag (+room)
module tb_capture_readout;

  // Readout FIFO depth of the build. The room test expects the flag to stay
  // high at 512 words and to hold bursts back below one packet.
  parameter int FIFO_WORDS = 512;

  localparam int RING_STEPS   = 640;
  localparam int FIRST_PACKET = 32;
  localparam int PACKETS      = 64;

  import lunette_pkg::*;

  // clocks, clk_mem_pin at 210 degrees
  // clk_sys runs 0.075 % slow, so its phase to clk_mem keeps moving.
  logic clk_sol = 0, clk_mem = 0, clk_mem_pin = 0, clk_sys = 0;
  always #6667 clk_sol = !clk_sol;
  always #5000 clk_mem = !clk_mem;
  always #4003 clk_sys = !clk_sys;
  initial begin
    #5833;
    forever #5000 clk_mem_pin = !clk_mem_pin;
  end

  // resets
  logic reset_sol_request = 1, reset_mem_request = 1, reset_sys_request = 1;
  logic rst_sol, rst_mem, rst_sys_side;
  reset_sync u_rst_sol (.clk(clk_sol), .rst_async(reset_sol_request), .rst(rst_sol));
  reset_sync u_rst_mem (.clk(clk_mem), .rst_async(reset_mem_request), .rst(rst_mem));
  reset_sync u_rst_sys (.clk(clk_sys), .rst_async(reset_sys_request), .rst(rst_sys_side));

  // One step per 75 clk_sol cycles. Capture writes them into packets 0 to
  // 19, so its step writes preempt the packet reads of the tests.
  logic [15:0][15:0] codes;
  logic              codes_valid = 0;
  logic              trip_sol = 0;
  int                source_step = 0;
  int                sol_cycle = 0;

  always @(posedge clk_sol) begin
    codes_valid <= 0;
    sol_cycle <= sol_cycle == 74 ? 0 : sol_cycle + 1;
    if (sol_cycle == 0) begin
      for (int n = 0; n < 16; n++) codes[n] <= {4'(n), source_step[11:0]};
      codes_valid <= 1;
      source_step <= source_step + 1;
    end
  end

  // unit under test
  reg_req_t    reg_req = '0;
  reg_rsp_t    reg_rsp;
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;
  logic        readout_req_valid = 0;
  logic [14:0] readout_req_packet = '0;
  logic        readout_req_ready;
  logic        readout_word_valid;
  logic [31:0] readout_word;
  logic        readout_word_ready = 0;
  logic        readout_available;

`ifdef READOUT_ROOM
  capture #(.RING_STEPS(RING_STEPS), .READOUT_ROOM(`READOUT_ROOM)) dut (.*);
`else
  capture #(.RING_STEPS(RING_STEPS)) dut (.*);
`endif

  // board and SDRAM
  logic sdram_clk;
  ODDRX1F u_sdram_clk (.D0(1'b1), .D1(1'b0), .SCLK(clk_mem_pin), .RST(1'b0), .Q(sdram_clk));

  logic [15:0] model_dq;
  logic        model_drive;
  int          violations, refreshes, writes, reads, reinitializations, masked;

  sdram_unit_model u_sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq_write(sdram_dq),
    .dq_read(model_dq), .dq_drive(model_drive), .violations, .refreshes, .writes, .reads,
    .reinitializations, .masked
  );

  assign sdram_dq = model_drive ? model_dq : 16'hzzzz;

  // Packet contents. Every column of packets 32 to 95 holds a different
  // 16-bit value, so a wrong word can be traced to its packet and column.
  function automatic logic [15:0] column_value(int packet, int column);
    return 16'(((packet - FIRST_PACKET) * 512 + column) * 40503) ^ 16'h5A5A;
  endfunction

  function automatic logic [31:0] expected_word(int packet, int index);
    return {column_value(packet, 2 * index), column_value(packet, 2 * index + 1)};
  endfunction

  int column_origin [65536];

  function automatic string half(logic [15:0] value);
    int origin = column_origin[value];
    if (origin < 0) return $sformatf("%04h", value);
    return $sformatf("packet %0d column %0d", FIRST_PACKET + origin / 512, origin % 512);
  endfunction

  function automatic string describe(logic [31:0] word);
    return $sformatf("0x%08h (%s, %s)", word, half(word[31:16]), half(word[15:0]));
  endfunction

  task automatic preload();
    foreach (column_origin[i]) column_origin[i] = -1;
    for (int p = FIRST_PACKET; p < FIRST_PACKET + PACKETS; p++)
      for (int c = 0; c < 512; c++) begin
        u_sdram.memory[{13'(p / 4), 2'(p % 4), 9'(c)}] = column_value(p, c);
        column_origin[column_value(p, c)] = (p - FIRST_PACKET) * 512 + c;
      end
  endtask

  // results
  int failures = 0;
  int checks = 0;

  task automatic check(bit ok, string name);
    checks++;
    if (ok) begin
      $display("PASS %s", name);
    end else begin
      failures++;
      $display("FAIL %s", name);
    end
  endtask

  // register access in clk_mem
  task automatic write_register(logic [19:0] address, logic [31:0] wdata);
    @(posedge clk_mem); #1;
    reg_req = '{valid: 1'b1, write: 1'b1, addr: address, wdata: wdata};
    do begin
      @(posedge clk_mem); #1;
    end while (!reg_rsp.ready);
    if (reg_rsp.error) check(0, $sformatf("write of 0x%05h", address));
    @(posedge clk_mem); #1;
    reg_req = '0;
  endtask

  localparam logic [19:0] CONTROL = 'h00, POST = 'h10;

  task automatic start_capture();
    write_register(POST, 100_000);
    write_register(CONTROL, 1);
  endtask

  // Port monitors. A request is taken on a clk_sys edge with valid and
  // ready, and a word on one with valid and ready.
  logic [31:0] delivered [$];
  int          takes = 0;
  longint      take_time;
  int          waiting_takes = 0;
  int          early_takes = 0;
  int          stream_start = -1;

  // stream_start is -1 while no packet is in flight, as after an abort
  always @(posedge clk_sys) begin
    if (readout_word_valid && readout_word_ready) delivered.push_back(readout_word);
    if (readout_req_valid && readout_req_ready) begin
      takes++;
      take_time = $time;
      // the packet before may still have two words in the output slice
      if (stream_start >= 0) waiting_takes++;
      if (stream_start >= 0 && delivered.size() - stream_start < 254) begin
        early_takes++;
        $display("%0t ps: packet %0d taken with %0d words of the one before delivered",
                 $time, readout_req_packet, delivered.size() - stream_start);
      end
      stream_start = delivered.size();
    end
  end

  // Hold the request until it is taken, as the bridge does. The request may
  // be raised while a packet streams, and must then wait for its end.
  task automatic request(int packet);
    int seen;
    @(posedge clk_sys); #1;
    seen = takes;
    readout_req_valid = 1;
    readout_req_packet = 15'(packet);
    while (takes == seen) begin
      @(posedge clk_sys); #1;
    end
    readout_req_valid = 0;
  endtask

  // Compare words from and including index first with a packet. A short
  // stream counts the missing words as wrong.
  function automatic int compare(int first, int packet, int count, string name);
    int wrong = 0;
    for (int i = 0; i < count; i++) begin
      if (first + i >= delivered.size()) begin
        wrong += count - i;
        if (wrong == count - i) $display("  %s: %0d of %0d words delivered", name, i, count);
        break;
      end
      if (delivered[first + i] !== expected_word(packet, i)) begin
        if (wrong < 4)
          $display("  %s: word %0d is %s, expected packet %0d word %0d", name, i, describe(delivered[first + i]), packet, i);
        wrong++;
      end
    end
    return wrong;
  endfunction

  // reader in clk_sys
  int sys_cycle = 0;
  always @(posedge clk_sys) sys_cycle++;

  task automatic wait_words(int count);
    while (delivered.size() < count) begin
      @(posedge clk_sys); #1;
    end
  endtask

  // SDRAM preparation
  task automatic bring_up();
    #100_000;
    reset_sol_request = 0;
    reset_mem_request = 0;
    reset_sys_request = 0;
    preload();
    wait (readout_available);
    start_capture();
  endtask

  // Abort of packet p at a given time after its request was taken, or after
  // its word k was delivered, then packet q requested in the first cycle
  // that readout is available again. The words of p before the abort must
  // be its first ones, no word may come until q is taken, q must come whole
  // and in order, and nothing may follow it.
  int aborts = 0;
  int abort_failures = 0;
  int abort_words_before = 0;
  int edge_words = 0;

  task automatic abort_case(int p, int q, int anchor_word, longint delay, longint length, bit capture_side, string name);
    int taken, next_first, wrong;
    longint quiet_end;

    delivered.delete();
    stream_start = -1;
    request(p);
    if (anchor_word > 0) begin
      wait_words(anchor_word);
      readout_word_ready = 0;
    end
    #(delay);

    // Abort. A capture reset clears the output slice on the next clk_sys
    // edge, so the word in it can still be taken on that edge. It must be
    // the next word of p, and it is counted apart.
    taken = delivered.size();
    if (capture_side) reset_mem_request = 1;
    else reset_sys_request = 1;
    fork
      begin
        #(length);
        reset_mem_request = 0;
        reset_sys_request = 0;
      end
      begin
        @(posedge clk_sys); #1;
      end
    join
    stream_start = -1;
    aborts++;
    edge_words += delivered.size() - taken;
    if (!capture_side && delivered.size() != taken)
      $display("  %s: %0d words on the clk_sys edge after a readout side reset", name, delivered.size() - taken);
    taken = capture_side ? delivered.size() : taken;
    abort_words_before += taken;

    // next packet
    wait (readout_available);
    readout_word_ready = 1;
    if (capture_side) start_capture();
    request(q);
    next_first = delivered.size();
    fork
      wait_words(next_first + 256);
      #60_000_000;
    join_any
    disable fork;

    // the port stays quiet once q is complete
    quiet_end = $time + 2_000_000;
    while ($time < quiet_end) @(posedge clk_sys);

    wrong = compare(0, p, taken, $sformatf("%s, packet %0d before the abort", name, p))
          + compare(next_first, q, 256, $sformatf("%s, packet %0d after the abort", name, q));
    if (next_first != taken) $display("  %s: %0d words between the abort and the next request", name, next_first - taken);
    if (delivered.size() > next_first + 256) $display("  %s: %0d words after packet %0d", name, delivered.size() - next_first - 256, q);
    if (wrong != 0 || next_first != taken || delivered.size() != next_first + 256) begin
      abort_failures++;
      $display("FAIL %s: abort %0d ps after %s, %0d words of packet %0d before it",
               name, delay, anchor_word > 0 ? $sformatf("word %0d", anchor_word) : "the take", taken, p);
    end
  endtask

  task automatic abort_test();
    int p, q, index, duration, sweep;
    longint length;

    // packet time with the reader always ready
    readout_word_ready = 1;
    delivered.delete();
    request(FIRST_PACKET);
    wait_words(256);
    duration = int'(($time - take_time) / 1000);
    check(compare(0, FIRST_PACKET, 256, "whole packet") == 0, $sformatf("whole packet in %0d ns from the take", duration));

    // Time sweep, reader always ready. A step of 13.171 ns moves the abort
    // across every phase of both clocks, from the take to 0.5 us past the
    // last word.
    sweep = (duration + 500) * 1000 / 13_171;
    index = 0;
    for (int i = 0; i < sweep; i++) begin
      p = FIRST_PACKET + (2 * index) % PACKETS;
      q = FIRST_PACKET + (2 * index + 1) % PACKETS;
      index++;
      length = i % 7 == 6 ? 1_000_000 : 1_000 + 3_000 * (i % 5);
      abort_case(p, q, 0, 13_171 * i, length, 0, $sformatf("time sweep %0d", i));
    end
    check(abort_failures == 0, $sformatf("readout side resets swept over the packet: %0d aborts, %0d failed", aborts, abort_failures));

    // Anchored to a word, the reader stalled from there, so the readout
    // FIFO holds up to the rest of the packet when the abort empties it.
    begin
      int anchors [16] = '{1, 2, 4, 5, 8, 31, 64, 127, 128, 129, 200, 252, 253, 254, 255, 256};
      longint stalls [3] = '{0, 300_000, 4_000_000};
      int sweep_before = aborts, failures_before = abort_failures;
      foreach (anchors[k])
        foreach (stalls[s])
          for (int phase = 0; phase < 5; phase++) begin
            p = FIRST_PACKET + (2 * index) % PACKETS;
            q = FIRST_PACKET + (2 * index + 1) % PACKETS;
            index++;
            readout_word_ready = 1;
            abort_case(p, q, anchors[k], stalls[s] + 1_733 * phase, 1_000 + 4_000 * phase, 0,
                       $sformatf("word %0d, stall %0d ps, phase %0d", anchors[k], stalls[s], phase));
          end
      check(abort_failures == failures_before,
            $sformatf("readout side resets after words 1 to 256 behind a stalled reader: %0d aborts, %0d failed",
                      aborts - sweep_before, abort_failures - failures_before));
    end

    // capture resets, which abort the readout as well
    begin
      int sweep_before = aborts, failures_before = abort_failures;
      readout_word_ready = 1;
      for (int i = 0; i < 6; i++) begin
        p = FIRST_PACKET + (2 * index) % PACKETS;
        q = FIRST_PACKET + (2 * index + 1) % PACKETS;
        index++;
        abort_case(p, q, 0, 400_000 + 997_123 * i, 20_000, 1, $sformatf("capture reset %0d", i));
      end
      check(abort_failures == failures_before,
            $sformatf("capture resets in a packet: %0d aborts, %0d failed", aborts - sweep_before, abort_failures - failures_before));
    end

    $display("%0d aborts, %0d words delivered ahead of them, %0d of them on the clk_sys edge after a capture reset",
             aborts, abort_words_before, edge_words);
  endtask

  // Room flag. The flag as the controller sees it is counted while the
  // controller is up, with the least room the FIFO reported.
  int room_low_cycles = 0;
  int room_holds = 0;
  int least_room = 1 << 30;
  bit room_before = 1;

  always @(posedge clk_mem) begin
    if (dut.u_core.initialized && !dut.u_core.read_abort) begin
      if (!dut.u_core.read_room) room_low_cycles++;
      if (room_before && !dut.u_core.read_room) room_holds++;
      if (int'(dut.u_core.readout_free) < least_room) least_room = int'(dut.u_core.readout_free);
    end
    room_before = dut.u_core.read_room;
  end

  // One reader pattern per packet: a long stall at a word, short stalls
  // every few words, a random or periodic ready, or bursts of ready.
  typedef struct {
    int odds;
    int period;
    int burst_on;
    int burst_off;
    int stall_at;
    int stall_every;
    int stall_cycles;
  } reader_t;

  reader_t patterns [$];

  function automatic reader_t steady(int odds, int period, int burst_on, int burst_off);
    return '{odds: odds, period: period, burst_on: burst_on, burst_off: burst_off,
             stall_at: -1, stall_every: 0, stall_cycles: 0};
  endfunction

  function automatic reader_t stalling(int stall_at, int stall_every, int stall_cycles);
    return '{odds: 0, period: 1, burst_on: 0, burst_off: 0,
             stall_at: stall_at, stall_every: stall_every, stall_cycles: stall_cycles};
  endfunction

  task automatic make_patterns();
    patterns.push_back(steady(0, 1, 0, 0));
    patterns.push_back(stalling(0, 0, 2_500));
    patterns.push_back(stalling(100, 0, 1_900));
    patterns.push_back(stalling(250, 0, 1_200));
    patterns.push_back(stalling(-1, 40, 400));
    for (int odds = 2; odds <= 16; odds *= 2) patterns.push_back(steady(odds, 1, 0, 0));
    for (int period = 2; period <= 13; period++) patterns.push_back(steady(0, period, 0, 0));
    for (int on = 1; on <= 4; on++)
      for (int off = 10; off <= 40; off += 30) patterns.push_back(steady(0, 1, on, off));
    for (int k = 0; k < 8; k++) patterns.push_back(stalling(7 + 31 * k, 0, 250 * (k + 1)));
    for (int k = 0; k < 8; k++) patterns.push_back(stalling(-1, 8 + 4 * k, 6 + 9 * k));
  endtask

  // Drive ready for one packet until its 256 words are in, or until the
  // reader has waited 20,000 ready cycles for a word.
  task automatic drain(reader_t pattern, int first, output bit complete);
    int stall = 0, starved = 0, burst_left = 0, gap_left = 0, words, words_before = -1;

    complete = 0;
    while (starved < 20_000) begin
      words = delivered.size() - first;
      if (words >= 256) begin
        complete = 1;
        break;
      end
      if (words != words_before) begin
        if (words == pattern.stall_at) stall = pattern.stall_cycles;
        if (pattern.stall_every != 0 && words != 0 && words % pattern.stall_every == 0) stall = pattern.stall_cycles;
        words_before = words;
      end

      if (stall != 0) begin
        stall--;
        readout_word_ready = 0;
      end else if (pattern.odds != 0) begin
        readout_word_ready = $urandom % pattern.odds == 0;
      end else if (pattern.burst_on != 0) begin
        if (burst_left == 0 && gap_left == 0) begin
          burst_left = pattern.burst_on;
          gap_left = 1 + $urandom % pattern.burst_off;
        end
        readout_word_ready = burst_left != 0;
        if (burst_left != 0) burst_left--;
        else gap_left--;
      end else begin
        readout_word_ready = sys_cycle % pattern.period == 0;
      end
      if (readout_word_ready && !readout_word_valid) starved++;

      @(posedge clk_sys); #1;
    end
    readout_word_ready = 0;
  endtask

  task automatic room_test();
    int first, wrong, incomplete, lost;
    int packets [$];
    bit complete;

    make_patterns();
    foreach (patterns[j]) packets.push_back(FIRST_PACKET + (5 * j) % PACKETS);

    // The next request is raised as soon as the one before is taken, so it
    // waits through the whole packet.
    delivered.delete();
    stream_start = -1;
    fork
      foreach (packets[j]) request(packets[j]);
    join_none

    first = 0;
    wrong = 0;
    incomplete = 0;
    lost = 0;
    foreach (packets[j]) begin
      int packet_wrong;
      drain(patterns[j], first, complete);
      packet_wrong = compare(first, packets[j], 256, $sformatf("packet %0d, reader pattern %0d", packets[j], j));
      wrong += packet_wrong;
      if (!complete) begin
        incomplete++;
        lost += 256 - (delivered.size() - first);
        $display("  packet %0d, reader pattern %0d: stream stopped after %0d words, readout side reset",
                 packets[j], j, delivered.size() - first);
        reset_sys_request = 1;
        #20_000;
        reset_sys_request = 0;
        stream_start = -1;
        wait (readout_available);
        first = delivered.size();
      end else begin
        first += 256;
      end
    end
    disable fork;

    // nothing after the last packet
    readout_word_ready = 1;
    repeat (500) @(posedge clk_sys);
    readout_word_ready = 0;

    check(incomplete == 0 && wrong == 0 && delivered.size() == first,
          $sformatf("stalled readers, %0d packets: %0d incomplete, %0d words missing, %0d words wrong, %0d words beyond the last packet",
                    packets.size(), incomplete, lost, wrong, delivered.size() - first));
    check(early_takes == 0, $sformatf("a request raised during a packet waits for its end: %0d such requests, %0d taken early",
                                      waiting_takes, early_takes));
    if (FIFO_WORDS >= 512)
      check(room_low_cycles == 0, $sformatf("%0d-word FIFO: room flag never low (%0d clk_mem cycles low, least room %0d words)",
                                            FIFO_WORDS, room_low_cycles, least_room));
    else
      check(room_low_cycles > 0, $sformatf("%0d-word FIFO: room flag held bursts back %0d times, %0d clk_mem cycles low, least room %0d words",
                                           FIFO_WORDS, room_holds, room_low_cycles, least_room));
  endtask

  initial begin
    bit run_abort, run_room;
    run_abort = $test$plusargs("abort");
    run_room  = $test$plusargs("room");
    if (!run_abort && !run_room) $fatal(1, "give +abort or +room");

    bring_up();
    if (run_abort) abort_test();
    if (run_room) room_test();

    check(violations == 0, $sformatf("SDRAM model rules, %0d violations, %0d refreshes, %0d read bursts", violations, refreshes, reads));
    $display("%s: %0d checks, %0d failed", failures == 0 ? "PASS" : "FAIL", checks, failures);
    if (failures != 0) $fatal(1, "capture readout test failed");
    $finish;
  end

  initial begin
    #200_000_000_000;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
