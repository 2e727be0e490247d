`timescale 1ps/1ps
// Trip to the end of the safe frame at the pins, stage by stage
module tb_trip_path;

  import lunette_pkg::*;

  // Largest time from the trip register to the end of the safe frame at the
  // frame sync pin that the specification allows, in ps
  parameter longint LIMIT = 660_000;

  // clocks, both rising at T0 + k * 1 us
  localparam longint T0 = 100_000;

  logic clk_sol = 0, clk_dac = 0;

  initial begin : sol_clock
    longint k = 0;
    forever begin
      #(T0 + (k * 40_000) / 3 - $time) clk_sol = 1;
      #(T0 + (k * 40_000 + 20_000) / 3 - $time) clk_sol = 0;
      k++;
    end
  end

  initial begin : dac_clock
    longint k = 0;
    forever begin
      #(T0 + k * 20_000 - $time) clk_dac = 1;
      #(T0 + k * 20_000 + 10_000 - $time) clk_dac = 0;
      k++;
    end
  end

  // timebase, cycle k of the step after the edge at T0 + k periods
  logic [6:0] tb_sol = 7'(STEP_SOL - 1);
  logic [5:0] tb_dac = 6'(STEP_DAC - 1);

  always @(posedge clk_sol) tb_sol <= tb_sol == 7'(STEP_SOL - 1) ? '0 : tb_sol + 1'b1;
  always @(posedge clk_dac) tb_dac <= tb_dac == 6'(STEP_DAC - 1) ? '0 : tb_dac + 1'b1;

  // unit under test, with the frame sync pins behind their output cells
  logic        rst_por_sol = 1, rst_dac = 1;
  logic        trip = 1;
  reg_req_t    reg_req = '0;
  reg_rsp_t    reg_rsp;
  logic [4:0]  rd_row_a, rd_row_b;
  logic        fault_nan, capture_valid, enc_a, enc_b, enc_z;
  logic [15:0][15:0] capture_codes;
  logic [15:0] dac_data;
  logic [3:0]  dac_sync_q, dac_sclk_en, dac_sync_n;

  output_unit dut (
    .clk_sol, .rst_por_sol, .tb_sol, .commit(1'b0), .reg_req, .reg_rsp, .rd_row_a, .rd_row_b,
    .value_a_t0(32'h3F80_0000), .value_a_t1(32'h3F80_0000), .value_b_t0(32'h3F80_0000),
    .value_b_t1(32'h3F80_0000), .trip_sol(trip), .fault_nan, .capture_codes, .capture_valid,
    .enc_a, .enc_b, .enc_z, .clk_dac, .rst_dac, .tb_dac, .trip_async(trip), .dac_data,
    .dac_sync_n(dac_sync_q), .dac_sclk_en
  );

  for (genvar g = 0; g < 4; g++) begin : g_sync
    ODDRX1F u_sync (.D0(dac_sync_q[g]), .D1(dac_sync_q[g]), .SCLK(clk_dac), .RST(1'b0), .Q(dac_sync_n[g]));
  end

  // Stage times of group 0, each the clk_dac edge at which the stage first
  // shows the trip, sampled 1 ps after the edge
  longint trip_time;
  longint first_flop, second_flop, link_state, sync_register, sync_pin, safe_start, safe_end;
  bit     tracing = 0;
  bit     aborted;

  always @(posedge clk_dac) begin
    #1;
    if (tracing) begin
      if (dut.group[0].link.gap != 0) aborted = 1;
      if (first_flop < 0 && dut.trip_sync[0]) first_flop = $time - 1;
      if (second_flop < 0 && dut.trip_sync[1]) second_flop = $time - 1;
      if (link_state < 0 && dut.group[0].link.safe_frame) link_state = $time - 1;
      if (sync_register < 0 && link_state >= 0 && dac_sync_q[0]) sync_register = $time - 1;
      if (sync_pin < 0 && sync_register >= 0 && dac_sync_n[0]) sync_pin = $time - 1;
      if (safe_start < 0 && sync_pin >= 0 && !dac_sync_n[0]) safe_start = $time - 1;
      if (safe_end < 0 && safe_start >= 0 && dac_sync_n[0]) safe_end = $time - 1;
    end
  end

  // Trip set 1 ps after a clk_sol edge, as from the trip register, at every
  // clk_sol cycle of a step, held for two steps and then cleared for three
  longint worst [7];
  longint best [7];
  int     offset_worst;
  int     failures = 0;
  int     aborts = 0;

  function automatic string ns(longint ps);
    return $sformatf("%0.1f", real'(ps) / 1000.0);
  endfunction

  initial begin
    for (int s = 0; s < 7; s++) begin
      worst[s] = 0;
      best[s] = 64'h7FFF_FFFF_FFFF;
    end

    #(T0 + 3 * 1_000_000);
    rst_por_sol = 0;
    rst_dac = 0;
    #(5 * 1_000_000);
    @(posedge clk_sol) #1 trip = 0;
    #(3 * 1_000_000);

    for (int offset = 0; offset < STEP_SOL; offset++) begin
      longint stage [7];
      wait (tb_sol == 7'(offset) && !clk_sol);
      @(posedge clk_sol);
      #1;
      trip_time = $time - 1;
      {first_flop, second_flop, link_state, sync_register, sync_pin, safe_start, safe_end} = {7{-64'sd1}};
      aborted = 0;
      tracing = 1;
      trip = 1;
      #(2 * 1_000_000);
      tracing = 0;

      stage = '{first_flop, second_flop, link_state, sync_register, sync_pin, safe_start, safe_end};
      for (int s = 0; s < 7; s++) begin
        if (stage[s] < 0) begin
          $display("FAIL trip at clk_sol cycle %0d: stage %0d never seen", offset, s);
          failures++;
          continue;
        end
        if (stage[s] - trip_time > worst[s]) begin
          worst[s] = stage[s] - trip_time;
          if (s == 6) offset_worst = offset;
        end
        if (stage[s] - trip_time < best[s]) best[s] = stage[s] - trip_time;
      end
      // the DAC's assumed minimum frame sync high time is one bit period
      if (aborted) begin
        aborts++;
        if (safe_start - sync_pin != 2 * 20_000) begin
          $display("FAIL trip at clk_sol cycle %0d: abort holds the frame sync high for %s ns", offset,
                   ns(safe_start - sync_pin));
          failures++;
        end
      end
      if (safe_end >= 0 && safe_end - safe_start != 26 * 20_000) begin
        $display("FAIL trip at clk_sol cycle %0d: safe frame sync low for %s ns", offset, ns(safe_end - safe_start));
        failures++;
      end

      @(posedge clk_sol) #1 trip = 0;
      #(3 * 1_000_000);
    end

    $display("stage                                   from the trip, ns");
    $display("first synchronizer flop                 %s to %s", ns(best[0]), ns(worst[0]));
    $display("second synchronizer flop                %s to %s", ns(best[1]), ns(worst[1]));
    $display("link state (safe_frame)                 %s to %s", ns(best[2]), ns(worst[2]));
    $display("frame sync register in the fabric       %s to %s", ns(best[3]), ns(worst[3]));
    $display("frame sync at the pin, after ODDRX1F    %s to %s", ns(best[4]), ns(worst[4]));
    $display("safe frame starts at the pin            %s to %s", ns(best[5]), ns(worst[5]));
    $display("safe frame ends at the pin              %s to %s (worst with the trip in clk_sol cycle %0d)",
             ns(best[6]), ns(worst[6]), offset_worst);
    $display("%0d of %0d trips aborted a frame in flight", aborts, STEP_SOL);
    if (worst[6] > LIMIT) begin
      $display("FAIL safe frame ends %s ns after the trip, above the limit of %s ns", ns(worst[6]), ns(LIMIT));
      failures++;
    end
    $display("%s: %0d failure(s)", failures == 0 ? "PASS" : "FAIL", failures);
    if (failures != 0) $fatal(1, "trip path");
    $finish;
  end

endmodule
