# Lane out of context

A lane pair (`rtl/lane_pair.sv`, two lanes of `rtl/lane.sv` with `lane_coef.sv` and one shared `lane_round.sv`) was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with nextpnr-ecp5 out of context on the LFE5U-85F, speed grade 7, CABGA554, with a 100 MHz clock. That is a third above clk_sol, which leaves room for what the full device takes back. Three seeds ran side by side with the static placer. `TOP=lane` runs a lone lane with its own row end instead.

```
flow/lane_ooc.sh                     # TOP=lane_pair SEEDS="1 2 3" FREQ=100 OUT=build/lane/ooc by default
TOP=lane flow/lane_ooc.sh
```

The script fails when a seed gives no routed Fmax, misses the target or runs past 20 minutes.

## Release 2.1 run, commit 703844c

The lane RTL did not change. The `ooc-lane` stage of the release run of
703844c passed with 119.27, 114.25 and 119.22 MHz on seeds 1 to 3 against
100 MHz, the figures of 0e76268.

## Release 2.1 run, commit 0e76268

The `ooc-lane` stage of the release 2.1 run at 0e76268 (`runs/release`) ran `flow/lane_ooc.sh` with its defaults in 53 s, and every seed meets 100 MHz with the figures of release 2.0. The lane files have not changed since e4e23bd.

```
seed 1: 119.27 MHz
seed 2: 114.25 MHz
seed 3: 119.22 MHz
```

## Release 2.0 run, commit e889c86

The `ooc-lane` stage of the release 2.0 run at e889c86 (`runs/release`) ran `flow/lane_ooc.sh` with its defaults, the lane pair on seeds 1 to 3 at 100 MHz, in 48 s, and every seed meets 100 MHz. The lane files have not changed since e4e23bd, and the figures equal those of the grown tile below and of the release 2.0 run at 7671459.

```
seed 1: 119.27 MHz
seed 2: 114.25 MHz
seed 3: 119.22 MHz
```

| Top | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 (CCU2C as two) | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| lane_pair | 119.27 | 114.25 | 119.22 | 2,796 | 2,331 | 8 | 8 |

The lone lane (`TOP=lane`) is not part of the stage and was not run.

## Result

The figures of this section are from the lane RTL of the commit that adds `rtl/lane_pair.sv`.

Every seed meets 100 MHz for both tops.

| Top | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| lane_pair | 118.02 | 117.08 | 115.69 |
| lane | 119.23 | 122.65 | 124.05 |

| Resource | lane_pair | Per lane in a pair | 24 lanes as 12 pairs | Lone lane |
|---|---|---|---|---|
| LUT4 (CCU2C count as two) | 2,804 | 1,402 | 33,648 | 1,803 |
| Flip-flops | 2,331 | 1,166 | 27,972 | 1,552 |
| DP16KD, as 2048x9 blocks | 8 | 4 | 96 | 4 |
| MULT18X18D | 8 | 4 | 96 | 4 |

| Per lane | LUT4 | FF | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|
| Lone lane before the shared row end | 1,840 | 1,607 | 124.98, 122.90, 114.30 |
| Pair, shared row end | 1,448 | 1,257 | 114.47, 117.87, 117.43 |
| Pair, 2048x9 coefficient blocks | 1,401 | 1,257 | 105.37, 106.50, 116.84 |
| Pair, product adds in one stage | 1,406 | 1,166 | 105.14, 117.77, 109.77 |
| Pair, window select from a flip-flop | 1,402 | 1,166 | 118.02, 117.08, 115.69 |

A lane in a pair is now below the plan's 1,570 LUTs, and 24 lanes take 33,648
instead of 44,160.

## Grown tile, commit e4e23bd

The growth does not change the lane RTL, which is that of the release
commit 77f600d. `make ooc-lane` and `TOP=lane flow/lane_ooc.sh` were run
again at e4e23bd, and both tops meet 100 MHz on every seed. The figures
differ from the table above because the lane has changed since the pair was
first built.

| Top | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 (CCU2C as two) | FF |
|---|---|---|---|---|---|
| lane_pair | 119.27 | 114.25 | 119.22 | 2,796 | 2,331 |
| lane (the lone lane of a tile) | 127.19 | 117.30 | 125.28 | 1,792 | 1,552 |

26 lanes as 12 pairs and two lone lanes take 12 x 2,796 + 2 x 1,792 =
37,136 LUT4 and 31,076 flip-flops.

## Shared row end

The row end (normalize, round, residual and preload) was 891 LUTs and 894
flip-flops of the 1,840 and 1,607 of a lane, and a lane uses it twice a step.
A pair now shares one. Both lanes run the same columns, so their rows end in
the same cycle. The first lane's window goes into the row end at once, and
the second lane's window one cycle later from its own final-window register,
which holds until that lane's next row ends. The row end keeps a result
register and a preload store for each lane, and the first lane's result is
read one cycle late from its register. The rows of a lane must therefore end
at least two cycles apart, which the tile's rows of C columns always do.

The stagger costs one cycle, which we took back in the multiplier. The two
partial-product adds (middle sum, then the 48-bit product) now share one
stage, so a lane's window is final one stage earlier and 91 flip-flops per
lane are gone. Both lanes of a pair deliver at Lp = 14, like before. A lone
lane holds its result one extra cycle to stay at 14.

Each coefficient block now holds one byte of every word with its parity bit
(2048x9) instead of 512 whole words (512x36), so the word needs no block
select. That removed the 36-bit OR and the per-block output resets, 43 LUTs
per lane.

The first placement of the pair ran at 105 MHz on two seeds. Its worst path
went from the first lane's row-end flag through the window select into the
leading-chunk detection (9.49 ns on seed 1 of the 2048x9 step, eleven LUT
levels and 6.80 ns of routing). The select is now the registered flag of the
second lane, which leaves a flip-flop, and the first lane's row end goes in
whenever that flag is low.

## Earlier area pass

This pass and the ones below were measured on a lone lane with its own row end.

The row end used to take the magnitude of the window with a 72-bit adder and
carried that magnitude through five pipeline registers. Rounding to nearest
even is symmetric, so we now normalize the two's-complement window itself. A
chunk counts when one of its bits differs from the sign, and the bits that
the fine shift takes out of a negative window are its floor. Only the 24-bit
significand is negated, in the adder that already adds the rounding step
(ones' complement of the floor, plus one, less the rounding step). A negative
power of two is found one place low, and its significand then carries out to
2^24, which the existing rounding carry handles. The residual needs no
magnitude either. Below the rounding point it is the window's own bits, and
above it all ones when the row rounded up. The rounded result is the window
with its low bits set and a carry in. So one 73-bit incrementer forms every
preload mode.

The preload range check no longer compares the 73-bit preload. Only a preload
that holds the window or the rounded result can reach 2^66, and whether it
does follows from the leading chunk, the leading-zero count and the rounding
carry. The zero preload follows from the mode, the range flags and the round
and sticky bits.

Each coefficient block now resets its output register when the read address
points to another block (the read port's synchronous reset, which yosys maps
to RESETMODE SYNC and RSTB of the DP16KD). The block select is then an OR of
four words instead of a 4:1 multiplexer. The preload register in front of the
window load is gone, because the window now loads the selected slot's preload
directly.

Splitting the leading-chunk detection from the coarse shift added a stage at
the front of the row end, and the extra result register at the back went
away, so the result still leaves six cycles after the window.

| Step | Change | LUT4 with CCU2C as two | FF | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|
| before | as recorded above | 2,048 | 1,718 | 120.61, 125.47, 118.43 |
| E | row end on the signed window, no 72-bit magnitude | 1,936 | 1,619 | see failures |
| F | block select as an OR of reset memory outputs | 1,873 | 1,617 | synthesis only |
| G | preload register before the window load removed | 1,861 | 1,551 | synthesis only |
| H | preload range and zero taken from the row-end flags | 1,852 | 1,557 | 111.25, 116.67, 118.93 |
| I | leading chunk registered before the coarse shift | 1,840 | 1,607 | 124.98, 122.90, 114.30 |

In H the worst path on seed 1 ran from the window through the chunk
detection and the 40-bit coarse select in one stage (8.99 ns, nine LUT
levels), which step I removes.

Several other changes gave nothing and were not kept:

| Change | LUT4 with CCU2C as two | FF | Reason |
|---|---|---|---|
| product adder limited to bits 47 to 18 | 1,936 | 1,619 | yosys already drops the zero bits |
| term negation folded into the fine shift | 1,935 | 1,620 | ABC had merged it already |
| overflow forced into the exponent and fraction registers | 1,850 to 1,853 | 1,557 | within the spread that any small edit gives |
| big preload stored unshifted and shifted by one more step in the first column | 1,823 | 1,623 | 17 LUTs for a 73-bit window and a sixth select in the loop |

An iterative row end, sharing a narrow datapath over several cycles, was not
built. The lane testbench issues rows of 1 to 32 columns and the initial
step's two rows in consecutive cycles, so two row ends can be one cycle apart
and a shared row end would fail it. With row ends at least 13 cycles apart,
the preload could be formed 16 bits a cycle straight from the held window,
which we estimate saves about 100 LUTs and 220 flip-flops more. The
normalization and rounding have to give the result in six cycles, so they
stay at about 560 LUTs either way, and the lane would still be near 1,740.

## Critical path

Seeds 1 and 2 of the pair end in the preload incrementer of the shared row
end, as the lone lane did. Seed 3 ends in the coarse exponent loop of the
first lane.

```
Info: clk-to-q 0.46 0.46 Source round.round_up_5_TRELLIS_FF_Q.Q
Info: setup 0.00 8.54 Source round.preload_6_TRELLIS_FF_Q_55.DI
Info: 4.28 ns logic, 4.26 ns routing
Info: clk-to-q 0.46 0.46 Source g_lane[0].lane_unit.init_TRELLIS_FF_Q.Q
Info: logic 0.40 4.24 Source g_lane[0].lane_unit.q_diff_CCU2C_S1$CCU2_COMB1.FCO
Info: setup 0.36 8.64 Source g_lane[0].lane_unit.window_shift_5_TRELLIS_FF_Q_1.LSR
Info: 3.12 ns logic, 5.52 ns routing
```

The merged product adds are not on any seed's worst path. The mode and range
decode of the preload could move one stage earlier if margin is needed,
because the preload is read no earlier than 44 cycles after it is formed.

## Earlier iterations

| Step | Change | LUT4 | FF | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|
| 0 | first full-width version, synthesis only | 2,626 | 1,894 | not placed |
| A | memory without collision bypass, residual masks decoded per 16-bit group, one adder for the signed preload | 2,183 | 1,641 | stalled, 115.07, 109.28 |
| B | preload loaded into the window before the first column, exponent range checked before the rounding carry | 2,073 | 1,712 | 125.17, 124.56, 126.86 |
| C | fine normalizing shift written as 2:1 steps | 2,052 | 1,712 | 126.81, 121.57, 124.52 |
| C | the same without `-nowidelut` | 2,081 | 1,712 | 127.32, 124.53, 114.05 |
| D | control pipelines as plain vectors so that Icarus accepts them | 2,047 | 1,712 | 119.95, 120.29, 126.33 |
| before | magnitude and preload one bit wider, so that a window wrapped to -2^71 or a row rounded up to 2^71 is exact | 2,048 | 1,718 | 120.61, 125.47, 118.43 |

The first synthesis added a read-during-write bypass around each memory block, because PDPW16KD does not promise old data on a collision. A read and a write never meet in the lane, so the memories carry `no_rw_check`, which removed 89 flip-flops and about 100 LUTs. The 48 thermometer comparisons of the residual masks had become carry chains (88 CCU2C) and are now decoded from two small groups.

In A the worst path ran through the rounding increment, the exponent add and the overflow compare, three carry chains in one stage (8.69 ns on seed 2). B checks the range for both outcomes of the rounding carry one stage earlier. B also writes the preload into the window in the cycle before a row's first column, so the first column shifts it like any other window. This removed the preload's own shifter and one input of the loop select, and moved the critical path into the accumulator loop.

PFU muxes (`-widelut`) gave more LUTs and a worse third seed, so the flow keeps `-nowidelut`.

The last of these changes follows the model, which wraps the window to 72 bits after every column. A row of 32 columns on top of a large preload can reach a window of exactly -2^71 or round up to 2^71, and both lost their top bit before.

## Failures and gaps

Seed 1 of step A never finished placement. The static placer kept one EBR overlapped (25 % RAM overlap for over 40,000 iterations) and the run was stopped. The same seed placed normally in every later step, and the flow now stops a run after 20 minutes and counts it as failed.

The first signed row end (E) filled the top of the coarse window with zeros instead of the sign when the leading chunk was the top one, so large negative windows got the wrong exponent. The lane testbench found it (1,883 of 43,075 checks failed), and E was measured and placed before the fix, so its Fmax is not listed. The unshifted-preload variant first cleared a window that had to move by exactly five steps, which the testbench also found.

The final RTL passes the lane testbench against the bit-exact model: 20,000 steps (42,952 checks) through `make lane-test`, and 100,000 steps (202,952 checks) for each of seeds 1, 2 and 3. The row end alone was also driven with every power of two from 2^0 to 2^71 and the values up to two either side, both signs, all four modes and 13 coarse exponents, and with 300,000 random windows, and it matched the model's row end and preload in all 337,440 cases.

The pair testbench found nothing on the final RTL. To see that it can fail,
two faults were planted in copies of the RTL: the first lane's result not
held (81,806 of 126,806 checks failed, exit status 2 from make) and the two
lanes' preload exponents swapped (32,342 of 86,034 failed).

The lone lane and the pair pass `make lane-test`, which now runs both: 20,000
steps give 42,952 checks for the lane and 85,902 for the pair, and 100,000
steps give 202,952 and 405,902 for each of seeds 1, 2 and 3. The pair bench
drives both lanes with the same columns and operands, gives the second lane
its own coefficients and the next row mode, and adds an idle cycle after a
one-column row. The row-end sweep of powers of two and random windows was not
rerun, because the row end's arithmetic did not change.

Not checked here: hold timing, which nextpnr-ecp5 does not report, the port paths, which are unconstrained out of context, clock routing on a global network, and the pair in the tile or among 12 others in the full device. The top-level flow synthesizes without `-nowidelut`, so a lane there should look like the widelut row above.
