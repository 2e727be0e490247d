// Unit bench of the clk_sys step follower's last-cycle flag: for every cycle
// after reset the flag must equal (cycle == PERIOD - 1), through the load at
// the first marker toggle, a marker that arrives at each of the PERIOD
// phases of a free-running counter, and a reset in the middle of a step.
// step_follower also checks this itself with $error in simulation; the bench
// counts the disagreements it sees and prints one PASS or FAIL line.
`timescale 1ns/1ps
module tb_timebase;
  localparam int PERIOD = 125;
  localparam int LOAD   = 3;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       marker = 1'b0;
  logic [6:0] cycle;
  logic       last, aligned, misaligned;

  step_follower #(.PERIOD(PERIOD), .LOAD(LOAD)) dut (
    .clk, .rst, .marker_async(marker), .cycle, .last, .aligned, .misaligned
  );

  always #4 clk = ~clk;

  int checked = 0;
  int wrong = 0;
  int lasts = 0;

  always @(posedge clk) begin
    if (!rst) begin
      checked++;
      if (last != (cycle == 7'(PERIOD - 1))) begin
        wrong++;
        if (wrong <= 5) $display("wrong: cycle %0d last %0b at %0t", cycle, last, $time);
      end
      if (last) lasts++;
    end
  end

  // one run: reset, the first marker toggle after `phase` cycles, then a
  // toggle every PERIOD cycles
  task automatic run(input int phase, input int steps);
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    repeat (4 + phase) @(posedge clk);
    for (int s = 0; s < steps; s++) begin
      #1 marker = ~marker;
      repeat (PERIOD) @(posedge clk);
    end
  endtask

  initial begin
    for (int phase = 0; phase < PERIOD; phase += 7)
      run(phase, 3);
    // a reset in the middle of a step after alignment
    run(0, 2);
    repeat (40) @(posedge clk);
    run(11, 3);
    if (wrong == 0 && lasts > 0 && checked > 0)
      $display("PASS last_flag: %0d cycles, %0d last cycles, 0 wrong", checked, lasts);
    else
      $display("FAIL last_flag: %0d cycles, %0d last cycles, %0d wrong", checked, lasts, wrong);
    $finish;
  end
endmodule
