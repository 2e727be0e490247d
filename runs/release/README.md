# Release runs

A release run is `make -k -j4 full` from a clean clone of the release commit,
with an empty `build/`, on one machine of 15 cores. Each stage's wall time and
exit status below come from the run's `build/full_times.txt`. The stages ran
four at a time, so the times overlap, and the reports of each run stay
outside the repository while these records carry their figures.

## Release 2.1, commit cc024f1

Release 2.1 is now cc024f1. Against 703844c its bridge forms no data enable
from a stream's valid or ready: the receive buffer holds its items in three
slots whose enables are flip-flops, the slices park on a flip-flop enable,
and a register write's pair position moves on a launch decided from the
execute state alone. The epoch copy's Gray to binary reduction takes two
register steps, and the next epoch's Gray code is registered. Every output
of the bridge equals that of 703844c in every cycle of the bridge bench
(`runs/bridge`). The release target gains the stage `ooc-bridge-seeds`, and
`make test` the bridge's enable check. The run started at
2026-12-24T07:31:57Z on a clean clone with an empty `build/`, beside a CI
run for its first 35 minutes, and ended at 2026-12-24T10:06:34Z with exit
status 0, 155 minutes.

| Stage | Wall time, s | Exit | Result |
|---|---|---|---|
| `tb-top-build` | 449 | 0 | the top-level testbench binary, for `tb-long` and `tb-wrap` |
| `accuracy` | 237 | 0 | 21 cases over 100,000 steps, the figures of 0e76268, three listed misses (`runs/accuracy`) |
| `ooc-units` | 564 | 0 | every unit a third above its clock, the bridge at 184.40 MHz against 167 (`runs/ooc_units`) |
| `ooc-bridge-seeds` | 276 | 0 | the bridge on seeds 1 to 8, 170.33 to 194.29 MHz against 167 (`runs/ooc_units`) |
| `ooc-lane` | 125 | 0 | 119.27, 114.25 and 119.22 MHz against 100 (`runs/lane_ooc`) |
| `coverage` | 1,867 | 0 | 98.6 % of 3,887 counted RTL lines (`runs/coverage`) |
| `tb-long` | 482 | 0 | 74 scenarios at ten times the steps, 1,423 passed, 0 failed |
| `netlist-smoke` | 3,466 | 0 | 15 passed, 0 failed (`runs/netlist_smoke`) |
| `seeds` | 5,714 | 0 | r359 to r362: every seed meets every clock with 6.6 % or more, hold and every crossing bound (`runs/pnr`) |
| `bitstream` | 35 | 0 | `ecppack` exit status 0 on r359, 1,620,002 bytes, read back and packed again to the same bytes |
| `tb-wrap` | 7,624 | 0 | the one-second ring past its wrap, 18 passed, 0 failed (`runs/capture`) |

```
ecppack exit status: 0
bitstream: 1620002 bytes, sha256 82cce0a569e753c2262076007b1c69e67ffee1bcdee8c5c26056eacc90540efc
read back and packed again: the same bytes
setting                routed read back  netlist
PLL (EHXPLLL)               2         2        2
DCCA                        1         1        1
I/O logic                  74        74        -
block RAM                 124       124        -
block RAM contents        124       124        -
PLL words with a bit set: 28 in 2 PLLs, 0 not read back with the same bits
PASS bitstream build/flow/bitstream/lunette_top.bit
```

No bitstream is committed.

| Figure | Value | Record |
|---|---|---|
| clk_sol (75 MHz, aim 78.75), seeds 1 to 4 | 85.93, 80.90, 79.99, 86.66 MHz | `runs/pnr` |
| clk_sys and clk_sys90 (125 MHz, aim 131.25) | 136.78, 147.30, 135.56, 135.35 MHz | `runs/pnr` |
| clk_mem and clk_mem_pin (100 MHz, aim 105) | 125.03, 119.77, 124.24, 135.57 MHz | `runs/pnr` |
| clk_dac (50 MHz, aim 52.5) | 134.16, 136.59, 130.17, 127.70 MHz | `runs/pnr` |
| RGMII receive clock (125 MHz, aim 131.25) | 176.80, 200.96, 174.25, 167.36 MHz | `runs/pnr` |
| worst hold slack | +0.237, +0.237, +0.464, +0.464 ns | `runs/pnr` |
| crossing paths over their own bound | none on any seed, 4.85 ns the smallest margin (gate pins, r361) | `runs/pnr` |
| packed image | 62,912 LUT cells (75.2 %), 52,033 flip-flops (62.2 %), 124 block RAMs, 114 multipliers, 8 global buffers, 107 pins | `runs/pnr` |
| synthesis | 59,235 LUT4 with a CCU2C as two (49,435 LUT4 and 4,900 CCU2C), 52,049 flip-flops | the run's synthesis |
| bitstream | 1,620,002 bytes, `ecppack` exit status 0 | `make bitstream` on r359 |
| one-second capture ring | 1,001,892 steps, 672 steps around the wrap against the pins, 0 SDRAM violations in 4,143,968 commands | `runs/capture` |

The accuracy figures equal those of 0e76268. The long testbench and the
netlist smoke test give the figures of 703844c.

### Stopped run of 636294e

The release run of 636294e (the bridge's stream and pair changes without
the two-step epoch reduction) started at 2026-12-24T05:36:22Z. Its
`ooc-units`, `ooc-bridge-seeds`, `ooc-lane`, `coverage`, `tb-long` and
`netlist-smoke` stages passed, and the bridge reached 175.50 MHz out of
context on seed 1. In the `seeds` stage r356 missed clk_sys (121.83 MHz) on
the epoch copy's Gray to binary reduction, which was also the worst clk_sys
path of r357 and r358 (`runs/pnr`). The run was stopped with seed 1 still
routing and `tb-wrap` running, so it has no bitstream and no wrap figures.

### The new check on the former RTL

| Check | On 703844c | On cc024f1 |
|---|---|---|
| `make enable-check`, no enable of 16 or more flip-flops of the bridge formed from its input ports | fails on three: the two entry enables of `u_rx_input` (121 flip-flops each, from `rx_in_valid`) and the parking register of `u_word_input` (32, from `readout_word_valid`), by hand on the out-of-context netlist of the bridge | passes, 42 enables, none from a port |
| the bridge out of context on seed 1 at 167 MHz | 163.19 MHz, the push into a receive buffer entry | 184.40 MHz |

### Not run or not met

The run does not include the protocol models (`make model`), the short
testbench or the other CI checks, which CI runs on every commit. `.ci/run`
passed in 2,061 s on a clean clone of cc024f1 with an empty HOME, beside
this run: the short testbench passed 1,329 checks, the bridge bench 98, the
enable check passed and failed on its planted buffer, the crossing check
found 1,380 paths against 70 entries, the reset check 8,546 asynchronous
inputs with 54 through argued cones, and the planted faults were killed as
listed. The lockstep comparison of the bridge against 703844c
(`tb/bridge/lockstep.sh`) needs the git history and ran by hand. The DAC
link cases of 20 ns sync high (design review E4) rest on a sweep outside the
repository.

## Release 2.1, commit 703844c

Release 2.1 is now 703844c. Against 0e76268 its RTL keeps the UDP bridge's
epoch through every reset of the bridge, a PLL0 lock loss included, and
restarts it from a Gray-coded copy at the end of each reset, so a request
of a session from before a lock loss is stale after it (design review E1 to
E3, `runs/bridge`). The release target gains the `bitstream` stage, and the
Verilator builds no longer use precompiled headers. The run started at
2026-12-23T22:52:36Z and ended at 2026-12-24T01:35:29Z, 163 minutes, with
exit status 2, because the bitstream stage failed on a fault of its own
check. For part of its time the machine also ran a CI run and two runs of
earlier commits that were then stopped, so the wall times are two to three
times those of the run of 0e76268.

| Stage | Wall time, s | Exit | Result |
|---|---|---|---|
| `tb-top-build` | 379 | 0 | the top-level testbench binary, for `tb-long` and `tb-wrap` |
| `accuracy` | 268 | 0 | 21 cases over 100,000 steps, the figures of 0e76268, three listed misses (`runs/accuracy`) |
| `ooc-units` | 758 | 0 | every unit a third above its clock but the bridge, 163.19 MHz against 167; the stage's exit status was lost in a pipe (`runs/ooc_units`) |
| `ooc-lane` | 227 | 0 | 119.27, 114.25 and 119.22 MHz against 100 (`runs/lane_ooc`) |
| `coverage` | 2,029 | 0 | 98.5 % of 3,855 counted RTL lines (`runs/coverage`) |
| `tb-long` | 715 | 0 | 74 scenarios at ten times the steps, 1,423 passed, 0 failed |
| `netlist-smoke` | 4,583 | 0 | 15 passed, 0 failed (`runs/netlist_smoke`) |
| `seeds` | 7,326 | 0 | r351 to r354: every seed meets every clock with 8.2 % or more, hold and every crossing bound (`runs/pnr`) |
| `bitstream` | 28 | 2 | `ecppack` exit status 0, 1,626,306 bytes, read back and packed again to the same bytes, but the check counted 127 block RAM sites in the read-back against 124 routed |
| `tb-wrap` | 8,136 | 0 | the one-second ring past its wrap, 18 passed, 0 failed (`runs/capture`) |

The bitstream itself was sound. ecpunpack gives a tile group's settings
tile by tile, and the groups of neighbouring block RAMs share tiles, so
three tiles showed a mode of a site of the next group, which the check's
count took for sites of their own. c650294 makes the check require each
routed site to keep its mode in one of its own tiles instead. `make
bitstream FLOW_DIR=build/flow` from a clean clone of c650294, on the routed
configuration of r351 from this run, then passed in 32 s:

```
ecppack exit status: 0
bitstream: 1626306 bytes, sha256 3e1948119c884340d02ca205cacd804b65beed5a9655b211c0d4a442a0835613
read back and packed again: the same bytes
setting                routed read back  netlist
PLL (EHXPLLL)               2         2        2
DCCA                        1         1        1
I/O logic                  74        74        -
block RAM                 124       124        -
block RAM contents        124       124        -
PLL words with a bit set: 28 in 2 PLLs, 0 not read back with the same bits
PASS bitstream build/flow/bitstream/lunette_top.bit
```

No bitstream is committed. The figures below are those of this run where
they changed from 0e76268.

| Figure | Value | Record |
|---|---|---|
| clk_sol (75 MHz, aim 78.75), seeds 1 to 4 | 83.88, 91.26, 86.12, 81.18 MHz | `runs/pnr` |
| clk_sys and clk_sys90 (125 MHz, aim 131.25) | 142.69, 143.10, 144.70, 146.35 MHz | `runs/pnr` |
| clk_mem and clk_mem_pin (100 MHz, aim 105) | 135.81, 121.67, 135.98, 132.07 MHz | `runs/pnr` |
| clk_dac (50 MHz, aim 52.5) | 132.63, 128.39, 129.20, 117.90 MHz | `runs/pnr` |
| RGMII receive clock (125 MHz, aim 131.25) | 185.63, 199.92, 176.62, 192.23 MHz | `runs/pnr` |
| worst hold slack | +0.471, +0.471, +0.462, +0.464 ns | `runs/pnr` |
| crossing paths over their own bound | none on any seed, 4.70 ns the smallest margin (clk_dac aligned status, r352) | `runs/pnr` |
| packed image | 62,798 LUT cells (75.1 %), 51,830 flip-flops (62 %), 124 block RAMs, 114 multipliers, 8 global buffers, 107 pins | `runs/pnr` |
| synthesis | 59,121 LUT4 with a CCU2C as two (49,325 LUT4 and 4,898 CCU2C), 51,846 flip-flops | CI synthesis of 703844c |
| bitstream | 1,626,306 bytes, `ecppack` exit status 0 | `make bitstream` at c650294 on r351 |
| one-second capture ring | 1,001,892 steps, 672 steps around the wrap against the pins, 0 SDRAM violations in 4,143,968 commands | `runs/capture` |

The accuracy, long testbench, netlist smoke and lane figures equal those of
0e76268 below.

### The new checks on the former RTL

| Check | On 0e76268 | On 703844c |
|---|---|---|
| the bridge bench's `lock_loss` cases, by hand with the former `rst_por` driven as the top drove it | 11 checks fail: the open after the lock loss repeats epoch 2, a held write of the earlier session executes, the host's write is answered from the cache and `LIVE[5]` reads the earlier value | pass, 98 checks, both planted faults caught |
| `power_on.epoch_one` | passes | passes; a copy with `was_in_reset` starting high fails (EPOCH 2) |

### Not run or not met

The run does not include the protocol models (`make model`), the short
testbench or the other CI checks, which CI runs on every commit. `.ci/run`
passed in 2,470 s on a clean clone of 703844c with an empty HOME, on the
machine shared with this run: the short testbench passed 1,329 checks, the
bridge bench 98, the crossing check found 1,380 paths against 70 entries,
the reset check 8,523 asynchronous inputs with 54 through argued cones, and
the planted faults were killed as listed. The bridge misses its third above
clk_sys out of context (163.19 MHz against 167), which the stage did not
report as a failure; the README lists it. The bitstream stage was run again
after the release run, on its routed configuration, with the corrected
check. The DAC link cases of 20 ns sync high (design review E4) rest on a
sweep outside the repository.

## Release 2.1, commit 0e76268

Release 2.1 keeps the grown image of release 2.0 on the pins of release 1.0.
Against e889c86 its RTL drives every domain reset from a flip-flop, passes
the capture readout's abort through two clk_mem transport registers, makes
the fence report the first posted write that a solver reset lost, registers
the tile's write strobes and the posted queue's ready flag, shortens the
bridge's and the transmitter's clk_sys paths, decides the switch group
comparisons in two register steps and reads `VERSION` 2.1. The model
compiler keeps the row sums by default, and every load image was compiled
again. The run started at 2026-12-23T06:56:58Z and ended at 2026-12-23T08:09:23Z, 72 minutes, with exit
status 0, and rebuilt every result from the committed files.

| Stage | Wall time, s | Exit | Result |
|---|---|---|---|
| `tb-top-build` | 157 | 0 | the top-level testbench binary, for `tb-long` and `tb-wrap` |
| `accuracy` | 127 | 0 | 21 cases over 100,000 steps, every case within 1e-4 of full scale but the three listed on purpose, the same figures as at 35e4bbf (`runs/accuracy`) |
| `ooc-units` | 253 | 0 | every unit a third above its clock out of context, the bridge at 174.95 MHz the least (`runs/ooc_units`) |
| `ooc-lane` | 53 | 0 | the lane pair out of context on three seeds, 119.27, 114.25 and 119.22 MHz against 100 (`runs/lane_ooc`) |
| `coverage` | 728 | 0 | 98.5 % of 3,844 counted RTL lines, short and long runs 1,329 and 1,423 passed (`runs/coverage`) |
| `tb-long` | 266 | 0 | 74 scenarios at ten times the steps, 1,423 passed, 0 failed, no listed miss |
| `netlist-smoke` | 1,605 | 0 | the synthesized netlist, 15 passed, 0 failed (`runs/netlist_smoke`) |
| `seeds` | 2,742 | 0 | r341 to r344: every seed meets every clock with 5.6 % or more, hold and every crossing bound (`runs/pnr`) |
| `tb-wrap` | 3,617 | 0 | the one-second ring past its wrap, 18 passed, 0 failed (`runs/capture`) |

### Figures

| Figure | Value | Record |
|---|---|---|
| clk_sol (75 MHz, aim 78.75), seeds 1 to 4 | 82.95, 81.83, 79.18, 85.62 MHz | `runs/pnr` |
| clk_sys and clk_sys90 (125 MHz, aim 131.25) | 143.14, 148.65, 148.02, 139.47 MHz | `runs/pnr` |
| clk_mem and clk_mem_pin (100 MHz, aim 105) | 135.72, 128.34, 127.24, 140.29 MHz | `runs/pnr` |
| clk_dac (50 MHz, aim 52.5) | 133.48, 127.52, 129.32, 120.18 MHz | `runs/pnr` |
| RGMII receive clock (125 MHz, aim 131.25) | 177.97, 191.09, 168.38, 179.05 MHz | `runs/pnr` |
| worst hold slack | +0.464, +0.471, +0.462, +0.471 ns | `runs/pnr` |
| crossing paths over their own bound | none on any seed, 4.91 ns the smallest margin (clk_dac phase samples, r343) | `runs/pnr` |
| packed image | 62,674 LUT cells (74.9 %), 51,733 flip-flops (61.9 %), 124 block RAMs, 114 multipliers, 8 global buffers, 107 pins | `runs/pnr` |
| synthesis against the plan | 59,001 LUT4 with a CCU2C as two (49,237 LUT4 and 4,882 CCU2C), about 54,600 planned; 51,749 flip-flops; 118 DP16KD and 6 PDPW16KD | `runs/netlist_smoke` |
| units out of context | every unit a third above its clock, the bridge at 174.95 MHz, the network stack at 173.94 MHz on clk_sys, the tile at 110.96 MHz on clk_sol | `runs/ooc_units` |
| accuracy, 100,000 steps | buck 2.97e-7, inverter_rl 6.45e-7, back_to_back 1.58e-6, lcl_drive 6.17e-5, grown_tile_link 6.85e-5, full_tile_link 7.60e-5, ladder 2.31e-5; listed misses ladder_nearest 7.00e-4 and the two cases without feedback 1.84e-3 and 9.84e-4 | `runs/accuracy` |
| steps and clocks in the long run | 75 clk_sol cycles in every step (`timebase`), longest solve 74 of 75 cycles at C = 30 (`solve_74`) | `tb-long` log |
| gate edge to frame end | 2,916 ns from the window's first sample on every step of every scenario, worst gate edge 2,924 ns | `tb-long` log |
| capture and readout | 32.000 MB/s each, 20,480 ring steps against the pins, 0 SDRAM violations in 141,055 commands | `tb-long` log |
| host watchdog | trip 403.0 ns after the 10 ms limit | `tb-long` log |
| all 32 topologies at 30 columns | 32 of 32 read from `TILE_STATUS`, 7,437 reads against the model | `tb-long` log |
| overrun | trip pin 26.7 ns and last safe frame end 640.0 ns after the check | `overrun_in_step` |
| line coverage | 98.5 %, 3,788 of 3,844 lines, 21 uncovered blocks listed | `runs/coverage` |
| netlist smoke test | 28,625 frames against the model, ID and VERSION read, 0 SDRAM violations | `runs/netlist_smoke` |
| one-second capture ring | 1,001,892 steps in 1.004 s simulated, 672 steps around the wrap against the pins, 0 SDRAM violations in 4,143,968 commands | `runs/capture` |

Accuracy of every case in the run, the worst state of each over 100,000 steps as a fraction of its full scale:

| Case | Worst state | Error | Verdict |
|---|---|---|---|
| all_topologies | i_charger | 1.66e-07 | pass |
| back_to_back | i_gc | 1.58e-06 | pass |
| buck | i_L | 2.97e-07 | pass |
| buck_dcm | i_L | 2.47e-07 | pass |
| buck_load_step | i_L | 3.47e-07 | pass |
| full_tile | i_b0 | 2.58e-06 | pass |
| full_tile_link | i_u1 | 7.60e-05 | pass |
| full_tile_link_sums | i_u1 | 7.60e-05 | pass |
| grown_tile_link | i_u1 | 6.85e-05 | pass |
| grown_tile_link_sums | i_u1 | 6.85e-05 | pass |
| inverter_load_step | i_c | 3.59e-06 | pass |
| inverter_rl | i_c | 6.45e-07 | pass |
| ladder | v_0 | 2.31e-05 | pass |
| ladder_exact | v_0 | 6.21e-08 | pass |
| ladder_nearest | v_0 | 7.00e-04 | listed miss |
| lcl_drive | v_1c | 6.17e-05 | pass |
| link_bled | v_dc | 3.06e-08 | pass |
| link_bled_no_feedback | v_dc | 1.84e-03 | listed miss |
| link_charging | v_dc | 3.23e-08 | pass |
| link_charging_no_feedback | v_dc | 9.84e-04 | listed miss |
| precharge | i_ga | 4.15e-07 | pass |

### The new checks on the release 2.0 RTL

Each fix of release 2.1 comes with a check, and we ran the checks that can
run there against the RTL or the netlist of e889c86. The runs were made on
the work branches before the merge, not by this release run.

| Check | On e889c86 | On 0e76268 |
|---|---|---|
| `make reset-check`, asynchronous inputs from flip-flops or argued cones | fails: the solver, capture and network requests reach their synchronizers through the hold-counter decode (7 problems) | passes, 54 inputs through argued cones |
| `reset_fence` and the posted crossing bench's reset cases, the fence after a solver reset | fail: the former crossing reports index 0 whatever ran | pass |
| the capture readout's abort path, r312's worst clk_mem path (8.90 ns, 3.71 ns in one net) | a routed path from the readout by the bridge into the controller | no such path; clk_mem has 27.2 % or more on every seed |
| clk_sol on every seed with 5 % | r313 75.98 MHz on tile 0's column table write | 79.18 MHz or more |
| clk_sys on every seed with 5 % | r312 128.06 MHz on the posted queue into the response register | 139.47 MHz or more |
| `make accuracy` with the compiler's default | `ladder`, `full_tile_link` and `grown_tile_link` over the bar | pass |
| `make -C tb/tile_regs run` | passes with the former 6-cycle coefficient read; the behaviour at the port is unchanged | passes |
| `make -C tb/capture abort` | passes (827 aborts) | passes |

The late-solve and column table scenarios and the reset scenarios other
than the fence also pass on the release 2.0 behaviour; they cover cases
that had not been run, not faults. `tb-slot2-planted`, the room bench and
the decode proof are checks of the tests themselves, each seen to fail on
its planted fault.

### Not run or not met

The run does not include the protocol models (`make model`), the short
testbench or the other CI checks, which CI runs on every commit. `.ci/run`
passed in 665 s on a clean clone of ac26b8e, which carries the first of
these records, with an empty HOME: the short testbench passed 1,329 checks,
the crossing check found 1,380 paths against 70 entries, the reset check
8,555 asynchronous inputs with 54 through argued cones, and the planted
faults were killed as listed. The Python lane model was not run on the
recompiled images. Every clock of every seed has its 5 % of margin, so no
clock is left under the aim.

## Release 2.0, commit e889c86

Release 2.0 is the grown image, 13 lanes and 22 states a tile, on the pins
of release 1.0. The release commit e889c86 adds to 7671459 the capture
placement of `runs/pnr` (r251 to r304): clk_mem transport registers on the
capture unit's links to its left-hand neighbours, the code FIFO in a block
RAM by the SDRAM pins, and a floorplan region that keeps the capture ring,
the SDRAM controller and the code buffer by those pins. The run started at
2026-12-23T02:43:52Z and ended at 2026-12-23T03:53:04Z, 69 minutes, with exit
status 0, and rebuilt every result from the committed files.

| Stage | Wall time, s | Exit | Result |
|---|---|---|---|
| `tb-top-build` | 136 | 0 | the top-level testbench binary, for `tb-long` and `tb-wrap` |
| `accuracy` | 115 | 0 | 21 cases over 100,000 steps, every case within 1e-4 of full scale but the five listed misses, the same figures as at 7671459 (`runs/accuracy`) |
| `ooc-units` | 135 | 0 | every unit a third above its clock out of context, the capture unit at 150.08 MHz on clk_mem (`runs/ooc_units`) |
| `ooc-lane` | 48 | 0 | the lane pair out of context on three seeds, 119.27, 114.25 and 119.22 MHz against 100 (`runs/lane_ooc`) |
| `coverage` | 594 | 0 | 98.0 % of 3,697 counted RTL lines, short and long runs 1,163 and 1,257 passed (`runs/coverage`) |
| `tb-long` | 196 | 0 | 66 scenarios at ten times the steps, 1,257 passed, 0 failed, no listed miss |
| `netlist-smoke` | 1,419 | 0 | the synthesized grown netlist, 15 passed, 0 failed (`runs/netlist_smoke`) |
| `seeds` | 2,535 | 0 | r311 to r314: every seed meets every clock, hold and crossing bound, the same reports as the round before the release commit (`runs/pnr`) |
| `tb-wrap` | 3,611 | 0 | the one-second ring past its wrap, 18 passed, 0 failed (`runs/capture`) |

### Figures

| Figure | Value | Record |
|---|---|---|
| clk_sol (75 MHz), seeds 1 to 4 | 87.46, 85.46, 75.98, 80.35 MHz | `runs/pnr` |
| clk_sys and clk_sys90 (125 MHz) | 132.14, 128.06, 135.92, 139.57 MHz | `runs/pnr` |
| clk_mem and clk_mem_pin (100 MHz) | 134.17, 112.36, 114.30, 127.62 MHz | `runs/pnr` |
| clk_dac (50 MHz) | 126.68, 134.05, 131.01, 130.28 MHz | `runs/pnr` |
| RGMII receive clock (125 MHz) | 221.53, 209.42, 184.77, 198.49 MHz | `runs/pnr` |
| worst hold slack | +0.237, +0.237, +0.471, +0.471 ns | `runs/pnr` |
| crossing paths over their own bound | none on any seed, 4.71 ns the smallest margin (clk_dac aligned status, r312) | `doc/spec.rst` (section Clock-domain crossings) |
| capture unit placement | clk_mem side (ring, controller, code buffer and code FIFO, 2,011 cells) centred at column 96, row 41, by the SDRAM pins; clk_sys readout side by the bridge; whole unit at column 68 (r311) | `runs/pnr` |
| packed image | 62,301 LUT cells (74.5 %), 51,041 flip-flops (61.0 %), 124 block RAMs, 114 multipliers, 8 global buffers, 107 pins | `runs/pnr` |
| synthesis against the plan | 58,650 LUT4 with a CCU2C as two (48,938 LUT4 and 4,856 CCU2C), about 54,600 planned; 118 DP16KD and 6 PDPW16KD | `doc/spec.rst` (section Area), `runs/netlist_smoke` |
| units out of context | every unit a third above its clock, the capture unit at 150.08 MHz on clk_mem, 159.92 on clk_sol and 230.36 on clk_sys, the other units as at 7671459 | `runs/ooc_units` |
| accuracy, 100,000 steps | every case as at 7671459: buck 3.09e-7, inverter_rl 6.45e-7, back_to_back 1.58e-6, lcl_drive 8.53e-6, grown_tile_link_sums 6.85e-5 of full scale; listed misses ladder 7.00e-4, full_tile_link 1.16e-4, grown_tile_link 1.05e-4, the two cases without feedback 1.84e-3 and 9.84e-4 | `runs/accuracy` |
| steps and clocks in the long run | 75 clk_sol cycles in every step (`timebase`), longest solve 74 of 75 cycles at C = 30 (`solve_74`) | `tb-long` log |
| gate edge to frame end | 2,916 ns from the window's first sample on every step of every scenario, worst gate edge 2,924 ns | `tb-long` log |
| capture and readout | 32.000 MB/s each, 20,480 ring steps against the pins, 0 SDRAM violations in 141,055 commands | `runs/capture` |
| host watchdog | trip 403.0 ns after the 10 ms limit | `tb-long` log |
| all 32 topologies at 30 columns | 32 of 32 read from `TILE_STATUS`, 7,437 reads against the model | `tb-long` log |
| overrun | trip pin 26.7 ns and last safe frame end 640.0 ns after the check | `overrun_in_step` |
| line coverage | 98.0 %, 3,622 of 3,697 lines, 29 uncovered blocks listed | `runs/coverage` |
| netlist smoke test | 28,625 frames against the model, ID and VERSION read, 0 SDRAM violations | `runs/netlist_smoke` |
| one-second capture ring | 1,001,892 steps in 1.004 s simulated, 672 steps around the wrap against the pins, 0 SDRAM violations in 4,143,968 commands | `runs/capture` |

Against the run at 7671459 every `tb-long` check passes with the same
figures, except the step, frame and SDRAM command counts of about a dozen
scenarios with capture register accesses or readout (141,055 SDRAM commands
in `capture_long` instead of 140,941, and 1,001,892 ring steps with
4,143,968 commands in `capture_wrap` instead of 1,001,828 and 4,143,703),
and the drained-flag count of the `registers` check, which 7671459 did not
have. The counts depend on the cycles in which the host's accesses land,
which the four clk_mem cycles of the region 4 transport move; we have not
traced the differences to single accesses.

### Not run or not met

Seed 2 has 2.4 % of margin on clk_sys and seed 3 1.3 % on clk_sol, short of
the 5 % aim that the committed seed meets (README, known issue 1). The run
does not include the protocol models (`make model`), the short testbench or
the other CI checks, which CI runs on every commit. `make test` passed on
the branch before the merge, and `.ci/run` passed in 759 s on a clean clone
of 8702f76, which carries these records, with an empty HOME. Its short
testbench passed 1,163 checks.

## Earlier release 2.0 run, commit 7671459

This run made release 2.0 until the run at e889c86. Commit 7671459 adds to 6c601aa the timebase's
flag of the step's last clk_sys cycle, the posted crossing's registered
flags with the system registers' decode from the held request, and the
multiplier anchors of the floorplan (`runs/pnr`, design review Y1 and Y2).
The run started at 2026-12-22T22:16:24Z and ended at 2026-12-22T23:27:23Z, 71 minutes, with exit
status 0, and rebuilt every result from the committed files.

| Stage | Wall time, s | Exit | Result |
|---|---|---|---|
| `tb-top-build` | 145 | 0 | the top-level testbench binary, for `tb-long` and `tb-wrap` |
| `accuracy` | 107 | 0 | 21 cases over 100,000 steps, every case within 1e-4 of full scale but the five listed misses (`runs/accuracy`) |
| `ooc-units` | 153 | 0 | every unit a third above its clock out of context (`runs/ooc_units`) |
| `ooc-lane` | 48 | 0 | the lane pair out of context on three seeds, 119.27, 114.25 and 119.22 MHz against 100 (`runs/lane_ooc`) |
| `coverage` | 654 | 0 | 98.0 % of 3,680 counted RTL lines, short and long runs 1,163 and 1,257 passed (`runs/coverage`) |
| `tb-long` | 264 | 0 | 66 scenarios at ten times the steps, 1,257 passed, 0 failed, no listed miss |
| `netlist-smoke` | 1,512 | 0 | the synthesized grown netlist, 15 passed, 0 failed (`runs/netlist_smoke`) |
| `seeds` | 2,456 | 0 | r241 to r244: every seed meets every clock, hold and crossing bound, the same figures as the round before the release commit (`runs/pnr`) |
| `tb-wrap` | 3,682 | 0 | the one-second ring past its wrap, 18 passed, 0 failed (`runs/capture`) |

### Figures

| Figure | Value | Record |
|---|---|---|
| clk_sol (75 MHz), seeds 1 to 4 | 89.04, 86.40, 86.72, 87.87 MHz | `runs/pnr` |
| clk_sys and clk_sys90 (125 MHz) | 137.48, 127.70, 140.33, 133.08 MHz | `runs/pnr` |
| clk_mem and clk_mem_pin (100 MHz) | 128.04, 136.35, 128.40, 124.25 MHz | `runs/pnr` |
| clk_dac (50 MHz) | 129.35, 132.57, 129.08, 125.30 MHz | `runs/pnr` |
| RGMII receive clock (125 MHz) | 203.42, 175.78, 214.41, 211.06 MHz | `runs/pnr` |
| worst hold slack | +0.462, +0.462, +0.237, +0.237 ns | `runs/pnr` |
| crossing paths over their own bound | none on any seed, 4.10 ns the smallest margin (gate pins, r242) | `doc/spec.rst` (section Clock-domain crossings) |
| packed image | 62,523 LUT cells (74.8 %), 50,787 flip-flops (60.7 %), 123 block RAMs, 114 multipliers, 8 global buffers, 107 pins | `runs/pnr` |
| synthesis against the plan | 58,752 LUT4 with a CCU2C as two, about 54,600 planned | `doc/spec.rst` (section Area) |
| units out of context | every unit a third above its clock, the system registers at 242.42 MHz, the gate sampler at 231.64 MHz and the clk_sys step follower at 234.80 MHz against 167 | `runs/ooc_units` |
| accuracy, 100,000 steps | buck 3.09e-7, inverter_rl 6.45e-7, back_to_back 1.58e-6, lcl_drive 8.53e-6, grown_tile_link_sums 6.85e-5 of full scale; listed misses ladder 7.00e-4, full_tile_link 1.16e-4, grown_tile_link 1.05e-4, the two cases without feedback 1.84e-3 and 9.84e-4 | `runs/accuracy` |
| steps and clocks in the long run | 75 clk_sol cycles in every step (`timebase`), longest solve 74 of 75 cycles at C = 30 (`solve_74`) | `tb-long` log |
| gate edge to frame end | 2,916 ns from the window's first sample on every step of every scenario, worst gate edge 2,924 ns | `tb-long` log |
| capture and readout | 32.000 MB/s each, 20,480 ring steps against the pins, 0 SDRAM violations in 140,941 commands | `runs/capture` |
| host watchdog | trip 403.0 ns after the 10 ms limit, no trip over 16 ms of requests 2 ms apart | `tb-long` log |
| all 32 topologies at 30 columns | 32 of 32 read from `TILE_STATUS`, 7,437 reads against the model | `tb-long` log |
| overrun | trip pin 26.7 ns and last safe frame end 640.0 ns after the check | `overrun_in_step` |
| line coverage | 98.0 %, 3,605 of 3,680 lines, 29 uncovered blocks listed | `runs/coverage` |
| netlist smoke test | 28,625 frames against the model, ID and VERSION read, 0 SDRAM violations | `runs/netlist_smoke` |
| one-second capture ring | 1,001,828 steps in 1.004 s simulated, 672 steps around the wrap against the pins, 0 SDRAM violations in 4,143,703 commands | `runs/capture` |

Against the run at 6c601aa below, the host watchdog's trip came 403.0 ns
after its limit instead of 405.7 ns and the capture run gave 140,941 SDRAM
commands instead of 140,897, and the one-second ring wrote 1,001,828 steps
with 4,143,703 commands instead of 1,001,825 and 4,143,672. All depend on the cycles in which the host's
register accesses land, which the changes of the system registers and the
posted crossing can move, but we have not traced the difference to one
access. Every other figure of `tb-long` and the accuracy runs is the same.

### Not run or not met

Seed 2 had 2.2 % of margin on clk_sys, short of the 5 % aim that the
committed seed met, and the capture unit was not by the right bank; the run
at e889c86 above places it there. The run does not include the protocol models
(`make model`), the short testbench or the other CI checks, which CI runs
on every commit. `.ci/run` passed on a clean clone of 7671459 with an empty
HOME before the run ended, and its short testbench passed 1,163 checks. The
machine also ran that CI job during the run.

## Earlier release 2.0 run, commit 6c601aa

This run made release 2.0 until the run at 7671459. Commit 6c601aa adds to 808ef6d the network
stack's frame start and the capture unit's registered FIFO flags, which
bring both units back above their out-of-context targets (`runs/ooc_units`).
The run started at 2026-12-22T16:26:06Z and ended at 2026-12-22T17:34:20Z,
68 minutes, with exit status 0, and rebuilt every result from the
committed files.

| Stage | Wall time, s | Exit | Result |
|---|---|---|---|
| `tb-top-build` | 139 | 0 | the top-level testbench binary, for `tb-long` and `tb-wrap` |
| `accuracy` | 116 | 0 | 21 cases over 100,000 steps, every case within 1e-4 of full scale but the five listed misses (`runs/accuracy`) |
| `ooc-units` | 138 | 0 | every unit a third above its clock out of context (`runs/ooc_units`) |
| `ooc-lane` | 47 | 0 | the lane pair out of context on three seeds, 119.27, 114.25 and 119.22 MHz against 100 (`runs/lane_ooc`) |
| `coverage` | 644 | 0 | 97.9 % of 3,670 counted RTL lines, short and long runs 1,163 and 1,257 passed (`runs/coverage`) |
| `tb-long` | 185 | 0 | 66 scenarios at ten times the steps, 1,257 passed, 0 failed, no listed miss |
| `netlist-smoke` | 1,418 | 0 | the synthesized grown netlist, 15 passed, 0 failed (`runs/netlist_smoke`) |
| `seeds` | 2,218 | 0 | r171 to r174: every seed meets every clock, hold and crossing bound, the same figures as the round before the release commit (`runs/pnr`) |
| `tb-wrap` | 3,511 | 0 | the one-second ring past its wrap, 18 passed, 0 failed (`runs/capture`) |

### Figures

| Figure | Value | Record |
|---|---|---|
| clk_sol (75 MHz), seeds 1 to 4 | 86.57, 87.12, 85.57, 86.16 MHz | `runs/pnr` |
| clk_sys and clk_sys90 (125 MHz) | 128.97, 131.49, 131.06, 133.26 MHz | `runs/pnr` |
| clk_mem and clk_mem_pin (100 MHz) | 126.79, 142.33, 113.90, 130.28 MHz | `runs/pnr` |
| clk_dac (50 MHz) | 120.93, 124.56, 117.74, 127.32 MHz | `runs/pnr` |
| RGMII receive clock (125 MHz) | 177.18, 200.08, 215.24, 206.53 MHz | `runs/pnr` |
| worst hold slack | +0.471, +0.471, +0.462, +0.462 ns | `runs/pnr` |
| crossing paths over their own bound | none on any seed, 4.42 ns the smallest margin (posted read results, r173) | `doc/spec.rst` (section Clock-domain crossings) |
| packed image | 62,569 LUT cells (74.8 %), 50,782 flip-flops (60.7 %), 123 block RAMs, 114 multipliers, 8 global buffers, 107 pins | `runs/pnr` |
| synthesis against the plan | 58,798 LUT4 with a CCU2C as two, about 54,600 planned | `doc/spec.rst` (section Area) |
| units out of context | every unit a third above its clock, the network stack at 182.45 MHz and the capture unit at 158.50 and 208.77 MHz | `runs/ooc_units` |
| accuracy, 100,000 steps | buck 3.09e-7, inverter_rl 6.45e-7, back_to_back 1.58e-6, lcl_drive 8.53e-6, grown_tile_link_sums 6.85e-5 of full scale; listed misses ladder 7.00e-4, full_tile_link 1.16e-4, grown_tile_link 1.05e-4, the two cases without feedback 1.84e-3 and 9.84e-4 | `runs/accuracy` |
| steps and clocks in the long run | 75 clk_sol cycles in every step (`timebase`), longest solve 74 of 75 cycles at C = 30 with its last result at the edge ending cycle 5 of the next step (`solve_74`, `all_topologies`) | `tb-long` log |
| gate edge to frame end | 2,916 ns from the window's first sample on every step of every scenario, worst gate edge 2,924 ns | `tb-long` log |
| capture and readout | 32.000 MB/s each, 20,480 ring steps against the pins, 0 SDRAM violations in 140,897 commands | `runs/capture` |
| host watchdog | trip 405.7 ns after the 10 ms limit, no trip over 16 ms of requests 2 ms apart | `tb-long` log |
| all 32 topologies at 30 columns | 32 of 32 read from `TILE_STATUS`, 7,437 reads against the model | `tb-long` log |
| overrun | trip pin 26.7 ns and last safe frame end 640.0 ns after the check | `overrun_in_step` |
| line coverage | 97.9 %, 3,592 of 3,670 lines, 30 uncovered blocks listed | `runs/coverage` |
| netlist smoke test | 28,625 frames against the model, ID and VERSION read, 0 SDRAM violations | `runs/netlist_smoke` |
| one-second capture ring | 1,001,825 steps in 1.003 s simulated, 672 steps around the wrap against the pins, 0 SDRAM violations in 4,143,672 commands | `runs/capture` |

Every check of `tb-long`, `tb-wrap` and the netlist smoke test printed the
same line as in the first full run at 808ef6d below, and every accuracy
figure is the same.

### Not run or not met

The committed seed has 3.2 % of margin on clk_sys, short of the 5 % aim
(README, known issue 1). The run does not include the protocol models
(`make model`), the short testbench or the other CI checks, which CI runs
on every commit; the short testbench passed 1,163 checks on this RTL before
the run. The machine was shared with other jobs during the run.

## Release 2.0, first full run at 808ef6d


This run was made first, at 808ef6d, whose RTL and flow are those of
c6ff75d (0c8dbd0 changed one RTL comment, 808ef6d the README). The run
started at 2026-12-22T12:55:48Z and ended at
2026-12-22T13:57:03Z, 61 minutes, with exit status 0, and rebuilt every
result from the committed files. Other jobs shared the machine during the
run, so the wall times are longer than on an idle machine.

| Stage | Wall time, s | Exit | Result |
|---|---|---|---|
| `tb-top-build` | 125 | 0 | the top-level testbench binary, for `tb-long` and `tb-wrap` |
| `accuracy` | 104 | 0 | 21 cases over 100,000 steps, every case within 1e-4 of full scale but the five listed misses (`runs/accuracy`) |
| `ooc-units` | 138 | 0 | every unit a third above its clock out of context except the network stack (clk_sys) and the capture unit (clk_mem and clk_sys) (`runs/ooc_units`) |
| `ooc-lane` | 55 | 0 | the lane pair out of context on three seeds, 119.27, 114.25 and 119.22 MHz against 100 (`runs/lane_ooc`) |
| `coverage` | 607 | 0 | 97.8 % of 3,659 counted RTL lines, short and long runs 1,163 and 1,257 passed (`runs/coverage`) |
| `tb-long` | 174 | 0 | 66 scenarios at ten times the steps, 1,257 passed, 0 failed, no listed miss |
| `netlist-smoke` | 1,354 | 0 | the synthesized grown netlist, 15 passed, 0 failed (`runs/netlist_smoke`) |
| `seeds` | 1,789 | 0 | r151 to r154: every seed meets every clock, hold and crossing bound (`runs/pnr`) |
| `tb-wrap` | 3,125 | 0 | the one-second ring past its wrap, 18 passed, 0 failed (`runs/capture`) |

### Figures

| Figure | Value | Record |
|---|---|---|
| clk_sol (75 MHz), seeds 1 to 4 | 86.80, 84.67, 79.87, 82.46 MHz | `runs/pnr` |
| clk_sys and clk_sys90 (125 MHz) | 129.77, 140.55, 130.72, 129.75 MHz | `runs/pnr` |
| clk_mem and clk_mem_pin (100 MHz) | 123.55, 115.38, 111.97, 125.02 MHz | `runs/pnr` |
| clk_dac (50 MHz) | 128.40, 123.26, 125.66, 124.61 MHz | `runs/pnr` |
| RGMII receive clock (125 MHz) | 168.49, 170.88, 181.88, 183.25 MHz | `runs/pnr` |
| worst hold slack | +0.471, +0.437, +0.462, +0.237 ns | `runs/pnr` |
| crossing paths over their own bound | none on any seed, 4.50 ns the smallest margin (gate pins, r152) | `doc/spec.rst` (section Clock-domain crossings) |
| packed image | 62,320 LUT cells (74.5 %), 50,750 flip-flops (60.7 %), 123 block RAMs, 114 multipliers, 8 global buffers, 107 pins | `runs/pnr` |
| synthesis against the plan | 58,571 LUT4 with a CCU2C as two, about 54,600 planned | `doc/spec.rst` (section Area) |
| accuracy, 100,000 steps | buck 3.09e-7, inverter_rl 6.45e-7, back_to_back 1.58e-6, lcl_drive 8.53e-6, grown_tile_link_sums 6.85e-5 of full scale; listed misses ladder 7.00e-4, full_tile_link 1.16e-4, grown_tile_link 1.05e-4, the two cases without feedback 1.84e-3 and 9.84e-4 | `runs/accuracy` |
| steps and clocks in the long run | 75 clk_sol cycles in every step (`timebase`), longest solve 74 of 75 cycles at C = 30 with its last result at the edge ending cycle 5 of the next step (`solve_74`, `all_topologies`) | `tb-long` log |
| gate edge to frame end | 2,916 ns from the window's first sample on every step of every scenario, worst gate edge 2,924 ns | `tb-long` log |
| capture and readout | 32.000 MB/s each, 20,480 ring steps against the pins, 0 SDRAM violations in 140,897 commands | `runs/capture` |
| host watchdog | trip 405.7 ns after the 10 ms limit, no trip over 16 ms of requests 2 ms apart | `tb-long` log |
| all 32 topologies at 30 columns | 32 of 32 read from `TILE_STATUS`, 7,437 reads against the model | `tb-long` log |
| overrun | trip pin 26.7 ns and last safe frame end 640.0 ns after the check | `overrun_in_step` |
| line coverage | 97.8 %, 3,580 of 3,659 lines, 30 uncovered blocks listed | `runs/coverage` |
| netlist smoke test | 28,625 frames against the model, ID and VERSION read, 0 SDRAM violations | `runs/netlist_smoke` |
| one-second capture ring | 1,001,825 steps in 1.003 s simulated, 672 steps around the wrap against the pins, 0 SDRAM violations in 4,143,672 commands | `runs/capture` |

### Not run or not met

The committed seed had 3.8 % of margin on clk_sys, short of the 5 % aim.
The network stack and the capture unit were below a third above their clocks out of context, although both meet their clocks in
the image (`runs/ooc_units`). The run does not include the protocol models
(`make model`), the short testbench or the other CI checks, which CI runs on
every commit. The short testbench passed 1,163 checks in CI at 0c8dbd0.
After this run a placement round with five changes for margin (`runs/pnr`,
r161 to r164) lost clk_sol and clk_sys on two seeds, and two of its changes
alone became 6c601aa, the release commit.

## Release 1.0, commit 77f600d

The release 1.0 run was made from a clean clone of 77f600d, whose RTL and
flow are those of 7a374b2. It started at 2026-12-22T00:14:45Z, ended at
2026-12-22T01:29:48Z and rebuilt every result from the committed files.

### Stages

| Stage | Wall time, s | Exit | Result |
|---|---|---|---|
| `tb-top-build` | 119 | 0 | the top-level testbench binary, for `tb-long` and `tb-wrap` |
| `accuracy` | 91 | 0 | every case within 1e-4 of full scale over 100,000 steps but the four listed misses (`runs/accuracy`) |
| `ooc-units` | 150 | 0 | every unit a third above its clock out of context except the network stack (clk_sys) and the capture unit (clk_mem and clk_sys), listed with their causes (`runs/ooc_units`) |
| `ooc-lane` | 45 | 0 | the lane out of context |
| `coverage` | 493 | 0 | 98.0 % of 3,559 counted RTL lines, short and long runs 923 and 1,014 passed (`runs/coverage`) |
| `grown` | 313 | 0 | the grown configuration synthesized and packed |
| `tb-long` | 188 | 0 | 57 scenarios at ten times the steps, 1,014 passed, 0 failed, no listed miss |
| `netlist-smoke` | 1,441 | 0 | the synthesized netlist: 15 checks passed and the expected `lane_latency: did not run` (`runs/netlist_smoke`) |
| `seeds` | 2,133 | 0 | seeds 1, 3 and 4 meet every clock, hold and crossing bound; seed 2 misses clk_sys by 2.7 % (`runs/pnr`) |
| `tb-wrap` | 4,010 | 0 | the one-second ring: 1,001,805 steps written, the 672 steps around the wrap against the pins, 0 SDRAM violations in 4,143,601 commands, every check passed (`runs/capture`) |

The run ended with exit status 0: every stage passed.

### Figures

| Figure | Value | Record |
|---|---|---|
| clk_sol (75 MHz), four seeds | 90.22, 97.02, 85.79, 92.82 MHz | `runs/pnr` |
| clk_sys (125 MHz) | 126.09, 121.57 (missed), 126.18, 135.34 MHz | `runs/pnr` |
| clk_mem (100 MHz) | 112.51, 117.21, 116.24, 113.95 MHz | `runs/pnr` |
| clk_dac (50 MHz) | 122.97, 136.46, 129.87, 126.21 MHz | `runs/pnr` |
| RGMII receive clock (125 MHz) | 201.01, 150.88, 171.73, 165.73 MHz | `runs/pnr` |
| worst hold slack, every clock | +0.464 ns or more on every seed | `runs/pnr` |
| crossing paths over their own bound | none on any seed | `runs/pnr`, `doc/spec.rst` (section Clock-domain crossings) |
| packed image | 57,629 LUT cells (69 %), 46,881 flip-flops (56 %), 115 block RAMs, 106 multipliers, 8 global buffers, 107 pins | `runs/pnr` |
| grown image, packed | 61,899 LUT cells (74 %), 50,403 flip-flops (60 %), 123 block RAMs, 114 multipliers | `doc/spec.rst` (section Grown configuration) |
| units against the plan | lanes 1,402 LUT4 each against 1,570, each tile's own logic about 5,200 against 2,050, network stack and bridge 5,174 against 3,000 | `runs/ooc_units`, `doc/spec.rst` (section Area) |
| accuracy, 100,000 steps | worst 7.60e-05 of full scale outside the listed misses (`full_tile_link_sums`), 2.13e-07 on the 32-topology case | `runs/accuracy` |
| steps and clocks in the long run | 75 clk_sol cycles in every step and every counter on its grid (`timebase`), every 24-bit frame of every channel in its slot at 50 MHz (`frame_structure`), every gate count against the pins sampled every 8 ns (`counts`) | `tb-long` log |
| gate edge to frame end | 2,856 ns from the window's first sample on every step of every scenario, worst gate edge 2,862 ns | `tb-long` log |
| capture and readout | 32.000 MB/s each over 20 ms, 20,480 ring steps against the pins, 0 SDRAM violations in 140,922 commands | `runs/capture` |
| host watchdog | trip 400.3 ns after the 10 ms limit; no trip over 16 ms of requests 2 ms apart | `tb-long` log |
| line coverage | 98.0 %, 29 uncovered blocks listed | `runs/coverage` |
| netlist smoke test | 28,289 frames of 300 steps against the model, ID and VERSION read | `runs/netlist_smoke` |
| one-second capture ring | 1,001,805 steps in 1.003 s simulated, 672 steps around the wrap against the pins, 0 SDRAM violations | `runs/capture` |

### Not run or not met

Seed 2 misses clk_sys at 121.57 MHz, so three seeds of four meet every
clock. The network stack and the capture unit are
below a third above their clocks out of context (`runs/ooc_units`). The run
does not include the protocol models (`make model`), the short testbench or
the other CI checks, which CI runs on every commit; the short testbench
passed 923 checks at 7a374b2. The reports of the run stay outside the
repository, and the records carry their figures.

### Previous release run

The previous release run, from a clean clone of da7ad8a (RTL of 8770bcf),
met every clock on seed 4 only, with clk_sys at 122.80, 121.83, 122.35 and
130.36 MHz and clk_mem at 98.53, 96.92, 105.97 and 114.97 MHz. Its
`tb-wrap` stage failed one check on a race of the testbench, which the
check allows since 03273a6. The changes since are in `runs/pnr` and in the
design review rows V1 to V6.
