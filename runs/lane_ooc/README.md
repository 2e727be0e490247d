# Lane out of context

One dot-product lane (`rtl/lane.sv` with `lane_coef.sv` and `lane_round.sv`) was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with nextpnr-ecp5 out of context on the LFE5U-85F, speed grade 7, CABGA554, with a 100 MHz clock. That is a third above clk_sol, which leaves room for what the full device takes back. Three seeds ran side by side with the static placer.

```
flow/lane_ooc.sh                     # SEEDS="1 2 3" FREQ=100 OUT=build/lane/ooc by default
```

The script fails when a seed gives no routed Fmax, misses the target or runs past 20 minutes.

## Result

Every seed meets 100 MHz with the current RTL.

| Seed | Fmax (MHz) |
|---|---|
| 1 | 124.98 |
| 2 | 122.90 |
| 3 | 114.30 |

| Resource | Per lane | 24 lanes |
|---|---|---|
| LUT4 (158 CCU2C count as 316) | 1,840 | 44,160 |
| Flip-flops | 1,607 | 38,568 |
| DP16KD, as four 512x36 blocks | 4 | 96 |
| MULT18X18D | 4 | 96 |

| | LUT4 with CCU2C as two | Flip-flops | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|
| Before the area pass | 2,048 | 1,718 | 120.61, 125.47, 118.43 |
| After the area pass | 1,840 | 1,607 | 124.98, 122.90, 114.30 |

The plan's estimate was 1,570 LUTs per lane, so the lane is still about 270
above it, and 24 lanes take 44,160 instead of 37,680.

## Area pass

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

Every seed now ends in the preload incrementer, where the registered rounding
flags pick the mode bits of the preload and the 73-bit carry chain follows.

```
Info: clk-to-q 0.46 0.46 Source round.round_up_5_TRELLIS_FF_Q.Q
Info: logic 0.21 1.76 Source round.round_up_5_LUT4_D.F
Info: logic 0.21 3.05 Source round.round_up_5_LUT4_D_Z_LUT4_D.F
Info: logic 0.21 4.14 Source round.preload_CCU2C_S1_B0_LUT4_Z_D_LUT4_Z.F
Info: logic 0.21 4.79 Source round.preload_CCU2C_S1_B0_LUT4_Z.F
Info: logic 0.40 6.23 Source round.preload_CCU2C_S1$CCU2_COMB0.FCO
  ... carry chain at 0.06 ns a cell ...
Info: setup 0.00 8.75 Source round.preload_6_TRELLIS_FF_Q_72.DI
Info: 4.09 ns logic, 4.66 ns routing
```

That is seed 3. Seeds 1 and 2 have the same path at 8.00 ns and 8.14 ns. The
mode and range decode could move one stage earlier if margin is needed,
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

Not checked here: hold timing, which nextpnr-ecp5 does not report, the port paths, which are unconstrained out of context, clock routing on a global network, and the lane among 24 others in the full device. The reset-to-zero memory outputs are checked in the netlist (RESETMODE SYNC, RSTB driven) but not in a gate-level simulation. The top-level flow synthesizes without `-nowidelut`, so a lane there should look like the widelut row above.
