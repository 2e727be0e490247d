`timescale 1ps/1ps
// Resets of either side of the code FIFO at phases spread over a step
module tb_capture_reset_phases;

  localparam int RING_STEPS = 640;

  import lunette_pkg::*;

  // clocks
  logic clk_sol = 0, clk_mem = 0, clk_mem_pin = 0, clk_sys = 0;
  always #6667 clk_sol = !clk_sol;
  always #5000 clk_mem = !clk_mem;
  always #4000 clk_sys = !clk_sys;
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

  // One step per 75 clk_sol cycles. Channel n carries n in its top four bits
  // and the step number below, so a word left from another step shows.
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

  capture #(.RING_STEPS(RING_STEPS)) dut (.*);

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

  // register access in clk_mem
  task automatic access(bit write, logic [19:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge clk_mem); #1;
    reg_req = '{valid: 1'b1, write: write, addr: address, wdata: wdata};
    do begin
      @(posedge clk_mem); #1;
    end while (!reg_rsp.ready);
    rdata = reg_rsp.rdata;
    if (reg_rsp.error) $display("access to 0x%05h ended with error", address);
    reg_req = '0;
  endtask

  localparam logic [19:0] CONTROL = 'h00, WRITTEN = 'h1C;

  // packet readout in clk_sys
  logic [31:0] packet_words [256];

  task automatic read_packet(int packet, output bit complete);
    int taken, idle;
    @(posedge clk_sys); #1;
    readout_req_valid = 1;
    readout_req_packet = 15'(packet);
    while (!readout_req_ready) begin
      @(posedge clk_sys); #1;
    end
    @(posedge clk_sys); #1;
    readout_req_valid = 0;
    readout_word_ready = 1;
    taken = 0;
    idle = 0;
    while (taken < 256 && idle < 5_000) begin
      if (readout_word_valid) begin
        packet_words[taken] = readout_word;
        taken++;
        idle = 0;
      end else begin
        idle++;
      end
      @(posedge clk_sys); #1;
    end
    readout_word_ready = 0;
    complete = taken == 256;
  endtask

  // Ring steps 0 to written - 1, each a mark, a whole step or a torn one. A
  // torn step has words of another step after its first word. Whole steps
  // must come in order, and a torn step counts for the reset nearest to it.
  int resets_at [$];
  int torn_per_reset [$];
  int failures = 0;

  task automatic check_ring(int written, string name);
    int previous = -1, torn = 0, marks = 0, whole = 0, unplaced = 0, disorder = 0;
    bit complete;
    for (int r = 0; r < written; r++) begin
      logic [15:0] word [16];
      int step, nearest;
      bit is_mark, is_whole;
      if (r % 32 == 0) begin
        read_packet(r / 32, complete);
        if (!complete) begin
          $display("FAIL %s: packet %0d incomplete", name, r / 32);
          failures++;
          return;
        end
      end
      for (int j = 0; j < 8; j++) begin
        word[2 * j]     = packet_words[8 * (r % 32) + j][31:16];
        word[2 * j + 1] = packet_words[8 * (r % 32) + j][15:0];
      end
      is_mark = 1;
      is_whole = 1;
      for (int n = 0; n < 16; n++) begin
        is_mark  = is_mark && word[n] == (16'hA5A0 | 16'(n));
        is_whole = is_whole && word[n] == {4'(n), word[0][11:0]};
      end
      if (is_mark) begin
        marks++;
        continue;
      end
      step = int'(word[0][11:0]);
      if (is_whole) begin
        whole++;
        if (previous >= 0 && (((step - previous) & 12'hFFF) == 0 || ((step - previous) & 12'hFFF) > 64))
          disorder++;
        previous = step;
        continue;
      end
      torn++;
      nearest = -1;
      foreach (resets_at[i])
        if (((step - resets_at[i]) & 12'hFFF) <= 3 || ((resets_at[i] - step) & 12'hFFF) <= 3) nearest = i;
      if (nearest < 0) unplaced++;
      else torn_per_reset[nearest]++;
      if (torn <= 4) begin
        string text = "";
        for (int n = 0; n < 16; n++) text = {text, $sformatf(" %04h", word[n])};
        $display("  %s: ring step %0d torn:%s", name, r, text);
      end
      previous = step;
    end
    $display("%s: %0d ring steps, %0d whole, %0d marks, %0d torn, %0d torn away from every reset, %0d out of order",
             name, written, whole, marks, torn, unplaced, disorder);
    if (unplaced != 0 || disorder != 0) failures++;
    foreach (torn_per_reset[i])
      if (torn_per_reset[i] > 1) begin
        $display("FAIL %s: %0d torn steps at the reset in source step %0d", name, torn_per_reset[i], resets_at[i]);
        failures++;
      end
  endtask

  logic [31:0] value, written;

  initial begin
    #100_000;
    reset_sol_request = 0;
    reset_mem_request = 0;
    reset_sys_request = 0;
    wait (readout_available);
    access(1, CONTROL, 1, value);

    // clk_sol side, 38 phases two cycles apart, four steps between resets
    for (int phase = 0; phase < 38; phase++) begin
      wait (sol_cycle == 2 * phase);
      @(posedge clk_sol); #1;
      resets_at.push_back(source_step & 12'hFFF);
      torn_per_reset.push_back(0);
      reset_sol_request = 1;
      @(posedge clk_sol); #1;
      reset_sol_request = 0;
      repeat (4 * 75) @(posedge clk_sol);
    end
    repeat (3 * 75) @(posedge clk_sol);
    access(1, CONTROL, 4, value);
    access(0, WRITTEN, 0, written);
    check_ring(int'(written), "clk_sol side");

    // clk_mem side, 11 phases nine clk_mem cycles apart, each followed by
    // the power-up sequence, a new arm and ten steps
    for (int phase = 0; phase < 11; phase++) begin
      resets_at.delete();
      torn_per_reset.delete();
      access(1, CONTROL, 1, value);
      repeat (5 * 75) @(posedge clk_sol);
      wait (sol_cycle == 0);
      @(posedge clk_sol);
      repeat (9 * phase) @(posedge clk_mem);
      #1;
      resets_at.push_back(source_step & 12'hFFF);
      torn_per_reset.push_back(0);
      reset_mem_request = 1;
      repeat (2) @(posedge clk_mem);
      #1;
      reset_mem_request = 0;
      wait (!readout_available);
      wait (readout_available);
      access(1, CONTROL, 1, value);
      repeat (10 * 75) @(posedge clk_sol);
      access(1, CONTROL, 4, value);
      access(0, WRITTEN, 0, written);
      check_ring(int'(written), $sformatf("clk_mem side, phase %0d", phase));
    end

    if (violations != 0) begin
      $display("FAIL %0d SDRAM model violations", violations);
      failures++;
    end
    $display("%s: %0d failure(s)", failures == 0 ? "PASS" : "FAIL", failures);
    if (failures != 0) $fatal(1, "capture reset phases");
    $finish;
  end

  initial begin
    #20_000_000_000;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
