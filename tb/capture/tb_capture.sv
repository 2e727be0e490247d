`timescale 1ps/1ps
// Unit testbench of the capture unit with a small SDRAM model
module tb_capture;

  parameter int REFRESH_INTERVAL = 750;
  localparam int RING_STEPS = 640;
  localparam int PACKETS    = RING_STEPS / 32;

  import lunette_pkg::*;

  // clocks, clk_mem_pin at 210 degrees
  logic clk_sol = 0, clk_mem = 0, clk_mem_pin = 0, clk_sys = 0;
  always #6667 clk_sol = !clk_sol;
  always #5000 clk_mem = !clk_mem;
  always #4000 clk_sys = !clk_sys;
  initial begin
    #5833;
    forever #5000 clk_mem_pin = !clk_mem_pin;
  end

  // resets, asynchronous assertion, release on the domain clock
  logic reset_sol_request = 1, reset_mem_request = 1, reset_sys_request = 1;
  logic rst_sol, rst_mem, rst_sys_side;
  reset_sync u_rst_sol (.clk(clk_sol), .rst_async(reset_sol_request), .rst(rst_sol));
  reset_sync u_rst_mem (.clk(clk_mem), .rst_async(reset_mem_request), .rst(rst_mem));
  reset_sync u_rst_sys (.clk(clk_sys), .rst_async(reset_sys_request), .rst(rst_sys_side));

  // code source, one step per 75 clk_sol cycles
  logic [15:0][15:0] codes;
  logic              codes_valid = 0;
  logic              trip_sol = 0;
  int                source_step = 0;
  int                sol_cycle = 0;
  int                trip_at_step = -1;
  bit                fast_steps = 0;

  function automatic logic [15:0] pattern(int step, int channel);
    logic [31:0] mixed;
    if (channel == 0) return step[15:0];
    if (channel == 1) return step[31:16];
    if (channel == 5) return 16'(step * 1000);
    mixed = 32'(step) * 32'h9E37_79B1 + 32'(channel) * 32'h85EB_CA6B;
    return mixed[31:16] ^ mixed[15:0];
  endfunction

  always @(posedge clk_sol) begin
    codes_valid <= 0;
    sol_cycle <= sol_cycle == 74 || (fast_steps && sol_cycle == 3) ? 0 : sol_cycle + 1;
    if (sol_cycle == 0) begin
      for (int n = 0; n < 16; n++) codes[n] <= pattern(source_step, n);
      codes_valid <= 1;
      trip_sol    <= trip_at_step >= 0 && source_step >= trip_at_step;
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

  capture #(.REFRESH_INTERVAL(REFRESH_INTERVAL), .RING_STEPS(RING_STEPS)) dut (.*);

  // the FPGA drives DQ while its tri-state registers are clear
  logic sdram_dq_oe;
  assign sdram_dq_oe = !dut.u_pins.data_pad[0].release_q;

  // board: clock through an ODDRX1F as in the top level, no other delay
  logic sdram_clk;
  ODDRX1F u_sdram_clk (.D0(1'b1), .D1(1'b0), .SCLK(clk_mem_pin), .RST(1'b0), .Q(sdram_clk));

  logic [15:0] model_dq;
  logic        model_drive;
  int          violations, refreshes, writes, reads, reinitializations, masked;

`ifdef SHARED_MODEL
  // the top-level testbench's SDRAM model on the tri-state bus
  int unsigned shared_violations, shared_refreshes, commands;

  assign model_drive = 1'b0;
  assign violations  = int'(shared_violations);
  assign refreshes   = int'(shared_refreshes);
  assign writes      = 0;
  assign reads       = 0;

  sdram_model u_sdram (
    .sdram_clk, .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .violations(shared_violations), .refreshes(shared_refreshes), .commands
  );

  int cke_falls = 0;
  always @(negedge sdram_cke) if ($time > 0) cke_falls++;
  assign reinitializations = cke_falls;
  assign masked            = 0;
`else
  sdram_unit_model u_sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq_write(sdram_dq),
    .dq_read(model_dq), .dq_drive(model_drive), .violations, .refreshes, .writes, .reads,
    .reinitializations, .masked
  );

  assign sdram_dq = model_drive ? model_dq : 16'hzzzz;
`endif

  // The open row as the SDRAM sees it, and CKE sampled low with it open. A
  // PRECHARGE ALL is counted between a capture reset and the fall of CKE.
  bit row_open_at_pins = 0;
  bit cke_was_high = 0;
  bit reset_pending = 0;
  int cke_low_with_row = 0;
  int precharge_all_in_reset = 0;

  always @(posedge sdram_clk) begin
    if (cke_was_high && !sdram_cs_n) begin
      if ({sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b011) row_open_at_pins = 1;
      if ({sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b010) begin
        row_open_at_pins = 0;
        if (sdram_a[10] && reset_pending) precharge_all_in_reset++;
      end
    end
    if (!sdram_cke && row_open_at_pins) begin
      cke_low_with_row++;
      $display("%0t ps: CKE low with a row open", $time);
      row_open_at_pins = 0;
    end
    if (!sdram_cke) reset_pending = 0;
    cke_was_high = sdram_cke;
  end

  always @(posedge rst_mem) reset_pending = 1;

  task automatic wait_command(logic [3:0] code);
    do @(posedge sdram_clk);
    while (!(cke_was_high && {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} == code));
  endtask

  int contention = 0;
  always @(model_drive or sdram_dq_oe) begin
    if (model_drive && sdram_dq_oe) begin
      contention++;
      $display("%0t ps: both ends drive DQ", $time);
    end
  end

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

  // Register access in clk_mem. Like the region 4 crossing, valid stays up
  // for the cycle after the response, and every response must belong to an
  // access of its own.
  int accesses = 0;
  int responses = 0;

  always @(posedge clk_mem) if (reg_rsp.ready) responses++;

  task automatic access(bit write, logic [19:0] address, logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    @(posedge clk_mem); #1;
    reg_req = '{valid: 1'b1, write: write, addr: address, wdata: wdata};
    accesses++;
    do begin
      @(posedge clk_mem); #1;
    end while (!reg_rsp.ready);
    rdata = reg_rsp.rdata;
    error = reg_rsp.error;
    @(posedge clk_mem); #1;
    reg_req = '0;
  endtask

  task automatic write_register(logic [19:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    access(1, address, wdata, rdata, error);
    if (error) begin
      failures++;
      $display("FAIL write of 0x%05h ended with error", address);
    end
  endtask

  task automatic read_register(logic [19:0] address, output logic [31:0] value);
    bit error;
    access(0, address, 0, value, error);
    if (error) begin
      failures++;
      $display("FAIL read of 0x%05h ended with error", address);
    end
  endtask

  localparam logic [19:0] CONTROL = 'h00, STATUS = 'h04, MODE = 'h08, LEVEL = 'h0C, POST = 'h10,
                          POSITION = 'h14, TRIGGER = 'h18, WRITTEN = 'h1C, LOST = 'h20;

  task automatic wait_steps(int steps);
    int target = source_step + steps;
    while (source_step < target) @(posedge clk_sol);
  endtask

  // readout in clk_sys, with the word ready dropped now and then
  logic [31:0] packet_words [256];
  int          words_taken;

  task automatic read_packet(int packet, output bit complete);
    int idle;
    @(posedge clk_sys); #1;
    readout_req_valid = 1;
    readout_req_packet = 15'(packet);
    idle = 0;
    while (!readout_req_ready) begin
      @(posedge clk_sys); #1;
      if (++idle > 100_000) break;
    end
    @(posedge clk_sys); #1;
    readout_req_valid = 0;
    words_taken = 0;
    idle = 0;
    while (words_taken < 256 && idle < 5_000) begin
      readout_word_ready = ($urandom % 4) != 0;
      if (readout_word_valid && readout_word_ready) begin
        packet_words[words_taken] = readout_word;
        words_taken++;
        idle = 0;
      end else begin
        idle++;
      end
      @(posedge clk_sys); #1;
    end
    readout_word_ready = 0;
    complete = words_taken == 256;
  endtask

  // ring step r holds source step first + r + RING_STEPS * k, the latest one written
  function automatic int ring_source(int first, int written, int step);
    return first + step + RING_STEPS * ((written - 1 - step) / RING_STEPS);
  endfunction

  task automatic check_packets(int first, int written, int from, int to, string name);
    bit complete;
    int bad = 0;
    for (int p = from; p <= to; p++) begin
      read_packet(p, complete);
      if (!complete) begin
        bad++;
        $display("  packet %0d incomplete, %0d words", p, words_taken);
        continue;
      end
      for (int i = 0; i < 256; i++) begin
        int step = 32 * p + i / 8;
        int source = ring_source(first, written, step);
        logic [31:0] expected = {pattern(source, 2 * (i % 8)), pattern(source, 2 * (i % 8) + 1)};
        if (step >= written && written < RING_STEPS) continue;
        if (packet_words[i] !== expected) begin
          if (bad < 4) $display("  packet %0d word %0d: 0x%08h, expected 0x%08h", p, i, packet_words[i], expected);
          bad++;
        end
      end
    end
    check(bad == 0, name);
  endtask

  task automatic first_source(output int first);
    bit complete;
    read_packet(0, complete);
    first = {packet_words[0][15:0], packet_words[0][31:16]};
  endtask

  // scenario
  logic [31:0] value, position, trigger_position, written, status;
  int first, arm_step, expected;
  bit error, complete;

  initial begin
    #100_000;
    reset_sol_request = 0;
    reset_mem_request = 0;
    reset_sys_request = 0;

    // power-up
    read_register(STATUS, status);
    check(status == 0, "status after reset, SDRAM not initialized");
    check(!readout_available, "readout unavailable before initialization");
    #210_000_000;
    read_register(STATUS, status);
    check(status == 32'h20, "SDRAM initialized");
    check(readout_available, "readout available after initialization");
    access(1, STATUS, 1, value, error);
    check(error, "write to a read-only register ends with error");
    access(0, 'h24, 0, value, error);
    check(error, "unmapped offset ends with error");

    // free capture, readout while writing
    write_register(POST, 100_000);
    arm_step = source_step;
    write_register(CONTROL, 1);
    wait_steps(200);
    first_source(first);
    check(first >= arm_step - 1 && first <= arm_step + 3, $sformatf("first ring step follows the arm (%0d, arm at %0d)", first, arm_step));
    check_packets(first, 160, 0, 4, "readout during capture, packets 0 to 4");
    read_register(POST, value);
    check(value == RING_STEPS - 1, "POST_TRIGGER limited to the ring");

    // host trigger with 40 steps after it
    write_register(POST, 40);
    arm_step = source_step;
    write_register(CONTROL, 1);
    wait_steps(50);
    expected = source_step;
    write_register(CONTROL, 2);
    wait_steps(60);
    read_register(STATUS, status);
    read_register(TRIGGER, trigger_position);
    read_register(POSITION, position);
    read_register(WRITTEN, written);
    check(status[2:0] == 3'b110, "host trigger: triggered and done");
    check(position == trigger_position + 41 && written == position, "host trigger: 40 steps after the trigger step");
    first_source(first);
    check(first + int'(trigger_position) >= expected - 3 && first + int'(trigger_position) <= expected + 1,
          "host trigger: trigger step is the next step written");
    check_packets(first, written, 0, (written - 1) / 32, "host trigger: ring content");
    wait_steps(40);
    read_register(WRITTEN, value);
    check(value == written, "host trigger: writing stopped");

    // trip trigger
    write_register(MODE, 1);
    write_register(POST, 10);
    write_register(CONTROL, 1);
    wait_steps(20);
    trip_at_step = source_step + 30;
    wait_steps(50);
    read_register(STATUS, status);
    read_register(TRIGGER, trigger_position);
    read_register(WRITTEN, written);
    first_source(first);
    check(status[2:0] == 3'b110 && first + int'(trigger_position) == trip_at_step && written == trigger_position + 11,
          "trip trigger on the step where trip rises");
    trip_at_step = -1;

    // level trigger, rising then falling, on channel 5 (a ramp of 1,000 a step)
    write_register(MODE, 'h052);
    write_register(LEVEL, 'h8000);
    write_register(POST, 5);
    write_register(CONTROL, 1);
    wait_steps(80);
    read_register(STATUS, status);
    read_register(TRIGGER, trigger_position);
    first_source(first);
    expected = 1;
    while (!(pattern(first + expected - 1, 5) < 16'h8000 && pattern(first + expected, 5) >= 16'h8000)) expected++;
    check(status[2:0] == 3'b110 && trigger_position == expected, "level trigger rising");

    write_register(MODE, 'h152);
    write_register(CONTROL, 1);
    wait_steps(80);
    read_register(STATUS, status);
    read_register(TRIGGER, trigger_position);
    first_source(first);
    expected = 1;
    while (!(pattern(first + expected - 1, 5) >= 16'h8000 && pattern(first + expected, 5) < 16'h8000)) expected++;
    check(status[2:0] == 3'b110 && trigger_position == expected, "level trigger falling");
    write_register(MODE, 0);

    // wrap, then stop
    write_register(POST, 100_000);
    write_register(CONTROL, 1);
    wait_steps(RING_STEPS + 100);
    write_register(CONTROL, 4);
    wait_steps(3);
    read_register(STATUS, status);
    read_register(WRITTEN, written);
    read_register(POSITION, position);
    check(status[3] && !status[0] && !status[1] && position == written % RING_STEPS, "wrap and stop");
    // the oldest step left is at the write position
    first = 0;
    read_packet(0, complete);
    first = {packet_words[0][15:0], packet_words[0][31:16]};
    first = first - RING_STEPS * ((written - 1) / RING_STEPS);
    check_packets(first, written, 0, PACKETS - 1, "wrapped ring content, every packet");

    // capture reset during capture and readout
    write_register(CONTROL, 1);
    wait_steps(100);
    fork
      begin
        read_packet(1, complete);
      end
      begin
        repeat (40) @(posedge clk_sys);
        reset_mem_request = 1;
        repeat (10) @(posedge clk_sys);
        check(!readout_available && !readout_req_ready, "readout unavailable during capture reset");
        #1;
        reset_mem_request = 0;
        @(negedge rst_mem);
        access(0, STATUS, 0, status, error);
        check(!error && status == 0, "status in the first cycles after capture reset");
      end
    join
    check(!complete, "packet stream ends at a capture reset");
    check(reinitializations == 1 && cke_low_with_row == 0, "SDRAM power-up sequence runs again, no row left open");
    wait (readout_available);
    read_register(STATUS, status);
    check(status == 32'h20, "SDRAM initialized again after capture reset");
    read_packet(0, complete);
    check(complete, "readout in the first cycle after readout is available again");
    write_register(CONTROL, 1);
    arm_step = source_step;
    wait_steps(100);
    write_register(CONTROL, 4);
    first_source(first);
    read_register(WRITTEN, written);
    check(first >= arm_step - 1 && first <= arm_step + 3, "capture after capture reset starts at the arm");
    check_packets(first, written, 0, 2, "ring content after capture reset");

    // readout side reset in the middle of a packet
    fork
      read_packet(1, complete);
      begin
        repeat (30) @(posedge clk_sys);
        reset_sys_request = 1;
        repeat (4) @(posedge clk_sys);
        reset_sys_request = 0;
      end
    join
    check(!complete, "packet stream ends at a readout side reset");
    wait (readout_available);
    check_packets(first, written, 1, 1, "readout after a readout side reset");

    // Capture reset with a row open. The first reset comes straight after a
    // WRITE and lasts longer than tRAS max, the second comes during a packet
    // read and ends before the row is closed.
    write_register(CONTROL, 1);
    wait_steps(5);
    begin
      int violations_before, precharges_before;
      violations_before = violations;
      precharges_before = precharge_all_in_reset;
      wait_command(4'b0100);
      reset_mem_request = 1;
      #150_000_000;
      reset_mem_request = 0;
      wait (readout_available);
      check(precharge_all_in_reset - precharges_before == 1 && cke_low_with_row == 0 && violations == violations_before && masked <= 7,
            $sformatf("long capture reset after a WRITE: %0d PRECHARGE ALL, CKE low %0d times with the row open, %0d violations, %0d words masked",
                      precharge_all_in_reset - precharges_before, cke_low_with_row, violations - violations_before, masked));
      fork
        read_packet(2, complete);
        begin
          wait_command(4'b0101);
          repeat (2) @(posedge clk_sys);
          reset_mem_request = 1;
          repeat (2) @(posedge clk_sys);
          reset_mem_request = 0;
        end
      join
      wait (readout_available);
      read_register(STATUS, status);
      check(precharge_all_in_reset - precharges_before == 2 && cke_low_with_row == 0 && violations == violations_before && status == 32'h20,
            $sformatf("short capture reset in a packet read: %0d PRECHARGE ALL, CKE low %0d times with the row open, %0d violations, status %02h",
                      precharge_all_in_reset - precharges_before, cke_low_with_row, violations - violations_before, status));
    end

    // Steps lost while the code FIFO cannot take them. Each leaves a mark,
    // so ring step r still holds source step first + r.
    write_register(CONTROL, 1);
    wait_steps(5);
    fast_steps = 1;
    wait_steps(40);
    fast_steps = 0;
    wait_steps(5);
    write_register(CONTROL, 4);
    wait_steps(2);
    read_register(STATUS, status);
    read_register(LOST, value);
    read_register(WRITTEN, written);
    read_register(POSITION, position);
    check(status[4] && value > 0, $sformatf("samples lost counted (%0d)", value));
    first_source(first);
    begin
      int marks, bad;
      marks = 0;
      bad = 0;
      for (int p = 0; p <= (int'(written) - 1) / 32; p++) begin
        read_packet(p, complete);
        if (!complete) begin
          bad++;
          continue;
        end
        for (int i = 0; i < 256; i++) begin
          int step;
          logic [31:0] mark, expected;
          step = 32 * p + i / 8;
          mark = {16'hA5A0 | 16'(2 * (i % 8)), 16'hA5A0 | 16'(2 * (i % 8) + 1)};
          expected = {pattern(first + step, 2 * (i % 8)), pattern(first + step, 2 * (i % 8) + 1)};
          if (step >= written) continue;
          if (packet_words[i] == mark) begin
            if (i % 8 == 0) marks++;
          end else if (packet_words[i] !== expected) begin
            if (bad < 4) $display("  ring step %0d word %0d: 0x%08h, expected 0x%08h", step, i % 8, packet_words[i], expected);
            bad++;
          end
        end
      end
      check(bad == 0 && marks == value && written == position,
            $sformatf("lost steps marked in place: %0d marks, SAMPLES_LOST %0d, %0d steps written, %0d words wrong",
                      marks, value, written, bad));
    end

    check(violations == 0, $sformatf("SDRAM model rules, %0d violations, %0d refreshes, %0d write bursts, %0d read bursts",
                                     violations, refreshes, writes, reads));
    check(masked <= 7, $sformatf("%0d write words masked, all in the reset straight after a WRITE", masked));
    check(contention == 0, "no data bus contention");
    check(responses == accesses, $sformatf("one response per register access: %0d accesses, %0d responses",
                                           accesses, responses));
    $display("%s: %0d checks, %0d failed", failures == 0 ? "PASS" : "FAIL", checks, failures);
    if (failures != 0) $fatal(1, "capture unit test failed");
    $finish;
  end

  initial begin
    #20_000_000_000;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
