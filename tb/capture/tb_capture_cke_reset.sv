`timescale 1ps/1ps
// CKE at a capture reset that comes during a refresh or after a precharge,
// long or short
module tb_capture_cke_reset;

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

  // One step per 75 clk_sol cycles. Channels 0 and 1 carry the step number.
  logic [15:0][15:0] codes;
  logic              codes_valid = 0;
  logic              trip_sol = 0;
  int                source_step = 0;
  int                sol_cycle = 0;

  always @(posedge clk_sol) begin
    codes_valid <= 0;
    sol_cycle <= sol_cycle == 74 ? 0 : sol_cycle + 1;
    if (sol_cycle == 0) begin
      for (int n = 0; n < 16; n++) codes[n] <= n == 0 ? source_step[15:0] : n == 1 ? source_step[31:16] : 16'(n);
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

  // Commands as the SDRAM samples them, the cycles from the last
  // AUTO REFRESH or PRECHARGE to CKE sampled low, and how long CKE stays low.
  longint cycle = 0;
  longint refresh_cycle = -100, precharge_cycle = -100, low_cycle = 0;
  bit     cke_before = 0;
  int     refresh_gap = -1, precharge_gap = -1, low_length = -1;

  always @(posedge sdram_clk) begin
    cycle++;
    if (cke_before && !sdram_cs_n) begin
      if ({sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b001) refresh_cycle = cycle;
      if ({sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b010) precharge_cycle = cycle;
    end
    if (cke_before && !sdram_cke) begin
      refresh_gap   = int'(cycle - refresh_cycle);
      precharge_gap = int'(cycle - precharge_cycle);
      low_cycle     = cycle;
    end
    if (!cke_before && sdram_cke) low_length = int'(cycle - low_cycle);
    cke_before = sdram_cke;
  end

  task automatic wait_command(logic [3:0] code);
    do @(posedge sdram_clk);
    while (!(cke_before && {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} == code));
  endtask

  // A reset of 200 ns, or of 16 ns (two clk_sys cycles), 1 ns after the command
  task automatic reset_after(logic [3:0] code, string name, longint length,
                             output int refresh, output int precharge, output int low);
    wait_command(code);
    #1_000;
    reset_mem_request = 1;
    #(length);
    reset_mem_request = 0;
    for (int n = 0; n < 200 && sdram_cke; n++) @(posedge sdram_clk);
    if (sdram_cke) begin
      refresh = -1;
      precharge = -1;
      low = 0;
      $display("%0d ns reset after %s: CKE never fell", length / 1000, name);
    end else begin
      @(negedge sdram_clk);
      refresh = refresh_gap;
      precharge = precharge_gap;
      wait (sdram_cke);
      @(negedge sdram_clk);
      low = low_length;
      $display("%0d ns reset after %s: CKE low %0d cycles after the AUTO REFRESH, %0d after the PRECHARGE, for %0d cycles",
               length / 1000, name, refresh, precharge, low);
    end
    wait (readout_available);
  endtask

  // capture armed, so that step writes open and close rows
  task automatic arm();
    @(posedge clk_mem); #1;
    reg_req = '{valid: 1'b1, write: 1'b1, addr: 20'h0, wdata: 32'h1};
    do begin
      @(posedge clk_mem); #1;
    end while (!reg_rsp.ready);
    reg_req = '0;
  endtask

  // CKE low for at least CKE_LOW_MIN cycles of the controller
  localparam int T_RP = 2, T_RFC = 7, CKE_LOW_MIN = 4;
  int refresh, precharge, low, failures = 0, short_failures = 0;

  initial begin
    #100_000;
    reset_sol_request = 0;
    reset_mem_request = 0;
    reset_sys_request = 0;
    wait (readout_available);

    // CKE must stay high until tRFC and tRP have passed
    reset_after(4'b0001, "an AUTO REFRESH", 200_000, refresh, precharge, low);
    if (refresh < T_RFC) failures++;
    arm();
    reset_after(4'b0010, "a PRECHARGE", 200_000, refresh, precharge, low);
    if (precharge < T_RP) failures++;
    arm();
    reset_after(4'b0100, "a WRITE, row closed by the reset", 200_000, refresh, precharge, low);
    if (precharge < T_RP) failures++;

    // A short reset must still take CKE low, after the same waits
    reset_after(4'b0001, "an AUTO REFRESH", 16_000, refresh, precharge, low);
    if (refresh < T_RFC) failures++;
    if (low < CKE_LOW_MIN) short_failures++;
    arm();
    reset_after(4'b0010, "a PRECHARGE", 16_000, refresh, precharge, low);
    if (precharge < T_RP) failures++;
    if (low < CKE_LOW_MIN) short_failures++;
    arm();
    reset_after(4'b0100, "a WRITE, row closed by the reset", 16_000, refresh, precharge, low);
    if (precharge < T_RP) failures++;
    if (low < CKE_LOW_MIN) short_failures++;

    $display("%s: %0d resets with CKE low inside tRFC or tRP", failures == 0 ? "PASS" : "FAIL", failures);
    $display("%s: %0d short resets with CKE low for less than %0d cycles", short_failures == 0 ? "PASS" : "FAIL",
             short_failures, CKE_LOW_MIN);
    $display("%s: %0d SDRAM model violations", violations == 0 ? "PASS" : "FAIL", violations);
    if (failures != 0) $fatal(1, "CKE low during a refresh or precharge");
    if (short_failures != 0 || violations != 0) $fatal(1, "short reset");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
