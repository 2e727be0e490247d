# Top-level testbench, short run

`make tb-short` at commit 6882299 ran every scenario of the self-checking
top-level testbench (Verilator 5.046, `--timing`, our own PLL, IDDRX1F and
ODDRX1F models) against the bit-exact C++ model. It ended with
`223 passed, 0 failed` and one listed miss, `register_rules.coefficient_read_refused`,
which cannot run because the board has no read path until the UDP bridge is
built (`tests/cases/tb_listed_misses.txt`). The build took about 2 minutes on
4 cores and the run about 2 minutes for 33 ms of simulated time.

| Scenario | Simulated | What it checks beyond every frame |
|---|---|---|
| buck, inverter_rl, back_to_back | 0.6 to 1.4 ms | three circuits, about 300 live steps each |
| ladder, ladder_exact | 0.5 ms | cancellation-heavy rows |
| full_tile, full_tile_link_sums | 6 ms each | 20 states, 8 inputs and all 24 rows per tile, 28 columns, 24 topologies |
| network_reset | 1.2 ms | network reset alone in mid-traffic, no trip, loading again afterwards |
| register_rules | 5.7 ms | COLUMNS outside 13 to 31 and coefficient writes to a running tile refused |
| control_in_reset | 0.4 ms | commit and clear refused while the solver domain is in reset |
| latency | 0.5 ms | a gate edge 1 ps after the first sample of 200 windows |
| commit | 1.2 ms | eight live values written across a step boundary |
| solver_reset | 0.8 ms | solver reset alone, access after release, latency after reset |
| rxc_stop | 0.4 ms | RXC stopped, trip and safe frame from the event |
| rxc_plus_100ppm, rxc_minus_100ppm | 0.6 ms each | no false PHY clock loss |
| faults | 0.4 ms | Inf live value and a parity flip trip within the step |

Figures from the log:

```
PASS latency.latency: 724 of 724 held, frame end 2.856 us after the window's first sample, 203 steps with a gate edge, worst edge 2.856 us
PASS latency.r4_worst_edge: 3 of 3 held, 200 steps, worst gate edge to frame end 2.856 us
PASS commit.r5_commit: 4 of 4 held, writes landed in steps 1163 to 1164 (cycles 29 to 44), commit in step 1165
PASS back_to_back.frames: 22977 of 22977 held, 4784 with live codes, 18128 tripped, 16 while the trip changed, 346 gate pin changes
PASS faults.arithmetic_trip: 4 of 4 held, fault in window 332, trip 160.0 ns into the solve step, safe frame ends 780.0 ns into it
PASS faults.parity_trip: 4 of 4 held, fault in window 360, trip 160.0 ns into the solve step, safe frame ends 780.0 ns into it
PASS full_tile.frames: 95345 of 95345 held, 4784 with live codes, 90496 tripped, 16 while the trip changed, 2146 gate pin changes
MISS register_rules.coefficient_read_refused: 0 of 1 held (listed: the board has no read path until the UDP bridge is built, so no coefficient read reaches a running tile)
```

The figures of the first lines are from the run at commit 8868208, the last
two from 6882299. Both runs gave the same latency figures.

The frame end lies 2,856 ns after the first sample of its window on every
step of every case, which is the specification's figure with the output
cell's register included. Every lane delivered its result exactly 14 cycles
after its last column.

## Fixes that led here

The first full run ended `105 passed, 64 failed`. Later scenarios found two
more: the RTL accepted a column count of 12, and the testbench expected every
CONTROL write to succeed, also during a solver reset, where the interface
refuses clear and commit. Both were fixed. The causes and fixes:

| Failure | Cause | Fix |
|---|---|---|
| frames off their slot by one clk_dac cycle | data and sync left from fabric flops while the clock went through ODDRX1F | all three through ODDRX1F, slot end at cycle 42 in the testbench and the specification |
| counts one sample early | two-flop synchronizer gave an 8 ns lead, the window needs 16 ns | input register added in front of the synchronizer |
| false overrun with one column | overrun checked after the next solve had started issuing | check moved to timebase cycle 3 |
| inputs used one step late | compiler placed inputs in columns read before input formation ends | inputs never below column 12, padding columns with zero coefficients |
| tiles started one step apart | two RUN writes could straddle a boundary | RUN is a shadow taken by the commit |
| frames safe one step longer than the model | trip judged only from 100 ns before the frame, codes are scaled from 20 ns into the step | trip window starts at scaling |

## Not covered by this run

Case events (the live load steps at step 50,000) are not replayed by the
testbench. The host watchdog's 10 ms runs only in `make tb-long`. The register
access in the first cycle after a solver reset is placed 27 ns after the
release, because the loader gives no finer control.
