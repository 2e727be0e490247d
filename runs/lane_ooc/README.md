# Lane out of context

One dot-product lane (`rtl/lane.sv` with `lane_coef.sv` and `lane_round.sv`) was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with nextpnr-ecp5 out of context on the LFE5U-85F, speed grade 7, CABGA554, with a 100 MHz clock. That is a third above clk_sol, which leaves room for what the full device takes back. Three seeds ran side by side with the static placer.

```
flow/lane_ooc.sh                     # SEEDS="1 2 3" FREQ=100 OUT=build/lane/ooc by default
```

The script fails when a seed gives no routed Fmax, misses the target or runs past 20 minutes.

## Result

Every seed meets 100 MHz.

| Seed | Fmax (MHz) |
|---|---|
| 1 | 120.61 |
| 2 | 125.47 |
| 3 | 118.43 |

| Resource | Per lane | 24 lanes |
|---|---|---|
| LUT4 (194 CCU2C count as 388) | 2,048 | 49,152 |
| Flip-flops | 1,718 | 41,232 |
| DP16KD, as four 512x36 blocks | 4 | 96 |
| MULT18X18D | 4 | 96 |

The yosys log shows the four coefficient blocks mapped through `$__PDPW16KD_` and four MULT18X18D, one for each partial product of the 24x24 multiply.

The LUT count is above the plan's estimate of 1,570 per lane and the customer's 1,300. Most of it is in the row end (about 1,000 LUTs for the magnitude, the two normalizing shifts, the residual masks and the preload adder) and in the three shifters of the column path (fine shift of the product, coarse alignment of the term and the select in front of the accumulator). Sharing the row end between two lanes would save roughly half of the first figure per lane.

## Critical path

Seed 3 ends in the row end, where the rounding flags pick the unit term of the preload and the 73-bit preload adder follows.

```
Info: clk-to-q 0.46 0.46 Source round.under_5_TRELLIS_FF_Q.Q
Info: logic 0.21 1.23 Source round.zero_5_LUT4_C_D_LUT4_Z.F
Info: logic 0.21 2.89 Source round.round_up_5_LUT4_C.F
Info: logic 0.21 4.02 Source round.round_up_5_LUT4_C_Z_LUT4_D.F
Info: logic 0.21 4.69 Source round.preload_CCU2C_S1_30_B0_LUT4_Z.F
Info: logic 0.40 6.27 Source round.preload_CCU2C_S1_30$CCU2_COMB0.FCO
  ... carry chain at 0.06 ns a cell ...
Info: setup 0.00 8.44 Source round.preload_6_TRELLIS_FF_Q_70.DI
Info: 3.74 ns logic, 4.70 ns routing
```

Seed 1 has the same path (8.29 ns) and seed 2 ends in the preload renormalization (7.97 ns). In the run before the last change, seed 1 ended in the accumulator loop at 8.34 ns: the registered select, two LUT levels of the window select, the 73-bit carry chain and the preload load in front of the window register. The worst paths of the lane are therefore within half a nanosecond of each other, and the preload path could take one more register if margin is needed, since the schedule reads it no earlier than 44 cycles after it is formed.

## Iterations

| Step | Change | LUT4 | FF | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|
| 0 | first full-width version, synthesis only | 2,626 | 1,894 | not placed |
| A | memory without collision bypass, residual masks decoded per 16-bit group, one adder for the signed preload | 2,183 | 1,641 | stalled, 115.07, 109.28 |
| B | preload loaded into the window before the first column, exponent range checked before the rounding carry | 2,073 | 1,712 | 125.17, 124.56, 126.86 |
| C | fine normalizing shift written as 2:1 steps | 2,052 | 1,712 | 126.81, 121.57, 124.52 |
| C | the same without `-nowidelut` | 2,081 | 1,712 | 127.32, 124.53, 114.05 |
| D | control pipelines as plain vectors so that Icarus accepts them | 2,047 | 1,712 | 119.95, 120.29, 126.33 |
| final | magnitude and preload one bit wider, so that a window wrapped to -2^71 or a row rounded up to 2^71 is exact | 2,048 | 1,718 | 120.61, 125.47, 118.43 |

The first synthesis added a read-during-write bypass around each memory block, because PDPW16KD does not promise old data on a collision. A read and a write never meet in the lane, so the memories carry `no_rw_check`, which removed 89 flip-flops and about 100 LUTs. The 48 thermometer comparisons of the residual masks had become carry chains (88 CCU2C) and are now decoded from two small groups.

In A the worst path ran through the rounding increment, the exponent add and the overflow compare, three carry chains in one stage (8.69 ns on seed 2). B checks the range for both outcomes of the rounding carry one stage earlier. B also writes the preload into the window in the cycle before a row's first column, so the first column shifts it like any other window. This removed the preload's own shifter and one input of the loop select, and moved the critical path into the accumulator loop.

PFU muxes (`-widelut`) gave more LUTs and a worse third seed, so the flow keeps `-nowidelut`.

The last change follows the model, which wraps the window to 72 bits after every column. A row of 32 columns on top of a large preload can reach a window of exactly -2^71 or round up to 2^71, and both lost their top bit before.

## Failures and gaps

Seed 1 of step A never finished placement. The static placer kept one EBR overlapped (25 % RAM overlap for over 40,000 iterations) and the run was stopped. The same seed placed normally in every later step, and the flow now stops a run after 20 minutes and counts it as failed.

The final RTL passes the lane testbench against the bit-exact model (`tb/lane`, 20,000 steps for each of seeds 1 to 4, 42,952 checks each).

Not checked here: hold timing, which nextpnr-ecp5 does not report, the port paths, which are unconstrained out of context, clock routing on a global network, and the lane among 24 others in the full device. The top-level flow synthesizes without `-nowidelut`, so a lane there should look like the widelut row above.
