# Whole design, place and route

The whole image with every unit (`lunette_top`: both tiles, the gate
sampler, the output unit with the encoder, the network stack, the UDP bridge
with its posted path into clk_sol, the capture unit with the SDRAM
controller, clocks, resets and safety) is synthesized with
`synth_ecp5 -nowidelut` and placed and routed with nextpnr-ecp5 0.11 for the
LFE5U-85F, speed grade 7, CABGA554, with the committed LPF, the default
placer, router1 and the floorplan of `flow/floorplan.py`, four seeds side
by side with two threads each (`make -j4 seeds`). No run used
`--timing-allow-fail` or an allow-unconstrained option.
`tools/timing_report.py` checked every report against the clock targets,
hold and the crossing bounds of `flow/crossings.toml`. The reports stay
outside the repository, and this record carries their figures and a few
lines of each.

Release 2.0 grows each tile to 13 lanes, six pairs and a lone lane, so the
image holds 26 lanes, and places the capture unit's clk_mem side by the
SDRAM pins. Release 2.1 keeps that image and closes it with margin on every
seed. The rounds of release 2.1 come first, then those of release 2.0, the
latest on top. The rounds of release 1.0, with 12 lanes a tile in six pairs,
follow from the release round on.

Since release 2.1 the flow runs `flow/reset_copies.py` after placement. It
moves each domain reset request's copy flop and its OR with the PLL lock
beside the reset synchronizer that they feed, so the timed clk_sys path into
the asynchronous inputs stays short.


## Release 2.1 run (r359 to r362), commit cc024f1

Release 2.1 is now cc024f1. Against 703844c its bridge forms no data enable
from a stream's valid or ready, and the epoch copy's Gray to binary
reduction takes two register steps (`runs/ooc_units`, `runs/bridge`). The
`seeds` stage of the release run (`runs/release`) placed and routed the
four seeds with the same flow, floorplan and reset copy step in 5,714 s.
Every seed meets every clock, hold and every crossing bound, and every clock
of every seed has at least 6.6 % of margin.

| Clock | Target MHz | 5 % aim | Seed 1 (r359, committed) | Seed 2 (r360) | Seed 3 (r361) | Seed 4 (r362) |
|---|---|---|---|---|---|---|
| clk_sol | 75 | 78.75 | 85.93 (+14.6 %) | 80.90 (+7.9 %) | 79.99 (+6.6 %) | 86.66 (+15.6 %) |
| clk_sys and clk_sys90 | 125 | 131.25 | 136.78 (+9.4 %) | 147.30 (+17.8 %) | 135.56 (+8.4 %) | 135.35 (+8.3 %) |
| clk_mem and clk_mem_pin | 100 | 105 | 125.03 (+25.0 %) | 119.77 (+19.8 %) | 124.24 (+24.2 %) | 135.57 (+35.6 %) |
| clk_dac | 50 | 52.5 | 134.16 | 136.59 | 130.17 | 127.70 |
| clk_rx (RGMII RXC) | 125 | 131.25 | 176.80 | 200.96 | 174.25 | 167.36 |
| worst hold slack, ns | | | +0.237 | +0.237 | +0.464 | +0.464 |
| smallest crossing margin, ns | | | 4.94 | 5.10 | 4.85 | 4.94 |
| verdict | | | pass | pass | pass | pass |

Against r351 to r354 the lowest clk_sol figure fell from 81.18 to
79.99 MHz (r361), the lowest clk_sys figure fell from 142.69 to 135.35 MHz
(r362), the lowest clk_mem figure fell from 121.67 to 119.77 MHz (r360),
and the smallest crossing margin rose from 4.70 to 4.85 ns (the gate pins
on r361). The worst hold slack is +0.237 ns on r359 and r360, at the data
input of a block RAM (the readout FIFO's on r359, a tile's live memory on
r360), where r351 to r354 had +0.462 ns or more at flip-flops. Each of the
105,525 routed endpoints of every report matched its crossing entry or its
own clock.

```
r361 clk_sol 12.50 ns u_tile1.registers.req_addr -> u_tile1.pairs[1].pair_unit.g_lane[1].lane_unit.coef.host_write
r362 clk_sys  7.39 ns u_net.u_rx.is_08 -> u_net.u_rx.is_08 (clock enable)
r360 clk_mem  8.35 ns u_capture.u_core.abort_near -> u_capture.u_core.room_far
r362 clk_dac  7.83 ns u_output.group[2].link.position -> u_output.group[2].link.data
```

The worst clk_sol path of every seed still runs from a tile register's
host address into a coefficient strobe of the tile registers (11.54 to
12.50 ns). The worst clk_sys path of r360 to r362 lies in the network
stack's receive parser (6.79 to 7.39 ns) and that of r359 in the capture
readout (7.31 ns). No seed's worst clk_sys path lies in the bridge.
`flow/reset_copies.py` found a site beside its synchronizer for every reset
request copy and OR on every seed, so no copy was kept where the placer put
it. The specification gives the worst paths of each clock and every routed figure
from this round (sections Interface timing, Clock-domain crossings and
Floorplan).

After packing the image uses 62,912 of 83,640 LUT cells (75.2 %), 52,033
flip-flops (62.2 %), 124 block RAMs, 114 multipliers and 8 global buffers.

![placement of r359 by unit](placement.png)

The picture (`tools/placement_picture.py --units` over the placement dump of
r359, the committed seed) gives each tile of the die the colour of the unit
with most cells in it: lanes dark blue, tile logic light blue, network stack
and bridge green, posted crossing light green, capture orange, output unit
with the encoder purple, gate sampler red, clocks, resets, system registers
and safety grey. The white rows are the multiplier and block RAM rows. The
sides of release 2.0 hold: the network stack and the bridge at the left edge
by the RGMII pins (bridge centred at column 19, row 77), the capture unit's
clk_mem side by the SDRAM pins at the right, the output unit at the right on
the lower multiplier rows and the gate sampler by the gate pins at the
bottom. `runs/pnr/r359_timing.txt` holds the first lines of the report of
r359.

## Stopped release run (r355 to r358), commit 636294e

The release run of 636294e, whose bridge no longer forms a data enable from
a stream's valid or ready, was stopped in its `seeds` stage after three
seeds had finished. Seed 2 missed clk_sys:

| Clock | Seed 1 (r355) | Seed 2 (r356) | Seed 3 (r357) | Seed 4 (r358) |
|---|---|---|---|---|
| clk_sol | stopped in routing | 93.81 | 83.90 | 88.82 |
| clk_sys and clk_sys90 | | 121.83 (-2.5 %) | 131.41 (+5.1 %) | 135.24 (+8.2 %) |
| clk_mem and clk_mem_pin | | 135.96 | 130.28 | 132.05 |
| clk_dac | | 136.30 | 132.84 | 138.06 |
| clk_rx (RGMII RXC) | | 169.55 | 188.39 | 193.50 |
| worst hold slack, ns | | +0.237 | +0.464 | +0.464 |
| smallest crossing margin, ns | | 4.94 | 4.37 | 4.94 |
| verdict | | fail | pass | pass |

```
r356 clk_sys 8.21 ns u_bridge.epoch_gray -> u_bridge.gray_binary   (10 levels, 2.54 ns logic)
r357 clk_sys 7.61 ns u_bridge.epoch_gray -> u_bridge.gray_binary
r358 clk_sys 7.39 ns u_bridge.epoch_gray -> u_bridge.gray_binary
```

On all three the worst clk_sys path was the bridge's 32-bit Gray to binary
reduction of the epoch copy, which 703844c added and which the placements
of r351 to r354 had kept under 7.01 ns. On r356 it stayed within columns 27
to 33 and rows 75 to 77, so the depth of the reduction and not its spread
made it miss. The reduction now takes two register steps of 8-bit groups,
and the next epoch's Gray code is registered (cc024f1). Seed 1 still had
about 51,000 overused wires after 2,694 s of routing when the run was
stopped, against 12,000 to 16,000 on the other seeds at that point, and
gave no figures.

## Release 2.1 run (r351 to r354), commit 703844c

Release 2.1 is now 703844c. Against 0e76268 its RTL keeps the UDP bridge's
epoch through every reset of the bridge, a PLL0 lock loss included, with a
Gray-coded copy of the epoch that the end of each reset restarts from (about
100 flip-flops more in `u_bridge`). The `seeds` stage of the release run
(`runs/release`) placed and routed the four seeds with the same flow,
floorplan and reset copy step. Every seed meets every clock, hold and every
crossing bound, and every clock of every seed has at least 8.2 % of margin.

| Clock | Target MHz | 5 % aim | Seed 1 (r351, committed) | Seed 2 (r352) | Seed 3 (r353) | Seed 4 (r354) |
|---|---|---|---|---|---|---|
| clk_sol | 75 | 78.75 | 83.88 (+11.8 %) | 91.26 (+21.7 %) | 86.12 (+14.8 %) | 81.18 (+8.2 %) |
| clk_sys and clk_sys90 | 125 | 131.25 | 142.69 (+14.2 %) | 143.10 (+14.5 %) | 144.70 (+15.8 %) | 146.35 (+17.1 %) |
| clk_mem and clk_mem_pin | 100 | 105 | 135.81 (+35.8 %) | 121.67 (+21.7 %) | 135.98 (+36.0 %) | 132.07 (+32.1 %) |
| clk_dac | 50 | 52.5 | 132.63 | 128.39 | 129.20 | 117.90 |
| clk_rx (RGMII RXC) | 125 | 131.25 | 185.63 | 199.92 | 176.62 | 192.23 |
| worst hold slack, ns | | | +0.471 | +0.471 | +0.462 | +0.464 |
| smallest crossing margin, ns | | | 4.91 | 4.70 | 4.91 | 5.10 |
| verdict | | | pass | pass | pass | pass |

Against r341 to r344 the lowest clk_sol figure rose from 79.18 to 81.18 MHz
and the lowest clk_sys figure from 139.47 to 142.69 MHz, while the lowest
clk_mem figure fell from 127.24 to 121.67 MHz (r352) and the smallest
crossing margin from 4.91 to 4.70 ns (the clk_dac aligned status on r352).
Each of the 105,186 routed endpoints of every report matched its crossing
entry or its own clock.

```
r354 clk_sol 12.32 ns u_tile0.registers.req_addr -> u_tile0.pairs[4].pair_unit.g_lane[1].lane_unit.coef.host_write
r351 clk_sys  7.01 ns u_net.u_rx.queue_pop -> u_net.u_rx.queue_pop
r352 clk_mem  8.22 ns rst_mem -> u_capture.u_core.u_code_fifo.read_link.stages
r354 clk_dac  8.48 ns u_output.group[0].link.position -> u_output.group[0].link.data
```

The worst clk_sol path of every seed now runs from a tile register's host
address into a coefficient strobe of the tile registers (nextpnr names it
after the lane's `host_write` or `host_read`), 10.96 to 12.32 ns. The input
former's `config_index` is on no seed's worst path, though synthesis still
feeds the input tables of both tiles from index bits of both. On r352 the
worst clk_mem path is the capture reset from its synchronizer at column 22
across the die to the code FIFO's read link at column 109 (8.22 ns, 7.20 of
it in routing). `flow/reset_copies.py` moved every copy on r351, r353 and
r354. On r352 it found no free site within 12 tiles of the solver reset
synchronizer and kept that copy where the placer put it, 12 rows from its
OR; the request path took 3.31 ns, inside its clk_sys period. The
specification took its routed figures from this round until release 2.1
moved to cc024f1.

After packing the image uses 62,798 of 83,640 LUT cells (75.1 %), 51,830
flip-flops (62 %), 124 block RAMs, 114 multipliers and 8 global buffers.

The placement picture of r351 was replaced by that of r359 above. On r351
the network stack and the bridge lay at the left edge by the RGMII pins
(bridge centred at column 18), the capture ring and the SDRAM controller in
their region by the SDRAM pins (columns 89 and 94, row 47) with the
readout's clk_sys side by the bridge (column 20), the output unit at the
right on the lowest multiplier rows (column 99, row 58) and the gate sampler
by the gate pins at the bottom (column 37, row 85).

Two runs before this one were stopped and gave no figures: one of 7d338b4
(the epoch without its reset) in synthesis, when the bridge's start value
of `was_in_reset` changed, and one of b645077 in routing, when the
Gray-coded copy was added. The release run's stages ran beside a CI run and
the stopped runs for part of their time, so its wall times are two to three
times those of the run of 0e76268.

## Release 2.1 run (r341 to r344), commit 0e76268

Release 2.1 is 0e76268. It adds to 412e363, the RTL of r331 to r334, the
transmitter's header lookup in three register steps and its body positions
from flags, the bridge's parse hand-over and operand counts outside its
state machine, the tile's table words of a host read looked up with the
request, the posted crossing's loss record from registered inputs, and the
switch group compare in two register steps. The `seeds` stage of the
release 2.1 run (`runs/release`) placed and routed the four seeds. Every
seed meets every clock, hold and every crossing bound, and every clock of
every seed has at least 5.6 % of margin, so the 5 % aim is met on all four
seeds. The lowest figure is r343's clk_sol, 79.18 MHz.

| Clock | Target MHz | 5 % aim | Seed 1 (r341, committed) | Seed 2 (r342) | Seed 3 (r343) | Seed 4 (r344) |
|---|---|---|---|---|---|---|
| clk_sol | 75 | 78.75 | 82.95 (+10.6 %) | 81.83 (+9.1 %) | 79.18 (+5.6 %) | 85.62 (+14.2 %) |
| clk_sys and clk_sys90 | 125 | 131.25 | 143.14 (+14.5 %) | 148.65 (+18.9 %) | 148.02 (+18.4 %) | 139.47 (+11.6 %) |
| clk_mem and clk_mem_pin | 100 | 105 | 135.72 (+35.7 %) | 128.34 (+28.3 %) | 127.24 (+27.2 %) | 140.29 (+40.3 %) |
| clk_dac | 50 | 52.5 | 133.48 | 127.52 | 129.32 | 120.18 |
| clk_rx (RGMII RXC) | 125 | 131.25 | 177.97 | 191.09 | 168.38 | 179.05 |
| worst hold slack, ns | | | +0.464 | +0.471 | +0.462 | +0.471 |
| smallest crossing margin, ns | | | 5.12 | 5.10 | 4.91 | 5.02 |
| verdict | | | pass | pass | pass | pass |

Against release 2.0 (r311 to r314) the lowest clk_sys figure rose from
128.06 to 139.47 MHz and the lowest clk_sol figure from 75.98 to 79.18 MHz.
The committed seed lost 4.51 MHz on clk_sol (87.46 to 82.95) and gained
11.00 MHz on clk_sys. No crossing path was over its bound on any seed, the
smallest margin being the clk_dac phase samples of r343 (4.91 ns), and each
of the 105,088 routed endpoints of every report matched its crossing entry
or its own clock. `flow/reset_copies.py` found a site for every copy on every
seed.

```
r341 clk_sol 12.06 ns u_tile1.registers.req_addr -> u_tile1.pairs[3].pair_unit.g_lane[0].lane_unit.coef.host_write
r342 clk_sol 12.22 ns u_tile0.registers.req_addr -> u_tile0.pairs[5].pair_unit.g_lane[1].lane_unit.coef.host_write
r343 clk_sol 12.63 ns u_tile0.inputs.config_index -> u_tile0.registers.live_memory_b (live value read for the input multiplier)
r344 clk_sys  7.17 ns u_bridge.u_response_ram.write_address -> u_bridge.bus_req
r343 clk_mem  7.86 ns u_capture.u_core.u_readout.request_sync -> u_capture.u_core.u_ctrl.ba
```

The cell names are nextpnr's, which follow a nearby net. The clk_sol paths
now left are a tile register's host address into the coefficient strobe of
a lane (12.06 and 12.22 ns), and the input former's
live value index into the live-value RAM of its tile (12.63 ns on r343, the
same path as r322 and r332). Neither was changed in this release, and both
have 5.6 % or more. clk_sys is led by the bridge's response RAM address
into its bus request (7.17 ns) and the system registers' local access
decode (6.99 ns on r341), 11.6 % or more.

After packing the image uses 62,674 of 83,640 LUT cells (74.9 %), 51,733
flip-flops (61.9 %), 124 block RAMs, 114 multipliers and 8 global buffers.

On r341 the bridge was centred at column 19, the capture ring and the SDRAM
controller at columns 90 and 95, the output unit at column 99, row 57, and
the gate sampler at column 42, row 88.

## Release 2.1 rounds (r321 to r334)

Release 2.1 keeps the image and the pins of release 2.0 and aims at 5 % of
margin on every clock of every seed: clk_sol 78.75 MHz, clk_sys and the RGMII
receive clock 131.25 MHz, clk_mem 105 MHz and clk_dac 52.5 MHz. Two rounds
of four seeds were placed from the integration branch before the release
commit, with the flow of release 2.0 and the reset copy step below. No run
used `--timing-allow-fail` or an allow-unconstrained option.

| Round | RTL | clk_sys, seeds 1 to 4 (MHz) | clk_sol | clk_mem | Verdicts |
|---|---|---|---|---|---|
| r321 to r324 | 70b3a40: domain resets from flip-flops with their copies moved by their synchronizers, the capture abort behind two transport registers, tile register write strobes from flip-flops, the posted queue's ready flag registered | 133.53, 144.65, not routed, 137.14 | 89.81, 82.61, -, 83.91 | 136.54, 110.45, -, 124.22 | seeds 1, 2 and 4 pass, seed 3 stopped |
| r331 to r334 | 412e363: r321 with the fence report, the first bridge paths, the capture request copy without a reset and the new default of the compiler (no RTL) | 138.72, 129.53, 138.93, 137.06 | 78.04, 84.16, 85.01, 87.83 | 133.98, 128.52, 137.19, 148.96 | all pass |

Hold was met on every routed seed (+0.237 ns or more), and no crossing path
was over its bound (3.91 ns the smallest margin, the gate pins of r332).

What the reports showed:

* r323 stopped in `flow/reset_copies.py` before routing. No clk_sys flop site
  was legal within four tiles of the capture reset synchronizer at column 23,
  row 42, because a slice takes a flop only beside flops of the same clock
  and reset. The step now searches twelve tiles and keeps the placer's site
  when none is free. On every seed of r331 each copy found a site.
* The posted crossing's pointer path of release 2.0 (7.16 to 7.81 ns) and
  tile 0's column table write (13.16 ns on r313) are gone from every report.
  The worst clk_sys paths of r321 to r334 are the transmitter's header
  lookahead (7.21 to 7.72 ns) and, on r324, the bridge's response header
  (7.29 ns). Both were shortened on the bridge branch (d4f8494, 59aa08d) after
  r331 had started.
* r331 missed the 5 % aim on clk_sol at 78.04 MHz (4.1 %) on tile 0's switch
  group compare, a 31-bit magnitude compare and the sign selection in one
  cycle (12.81 ns, 9 levels). The release commit decides the comparison bits
  in two register steps. The bits are used 14 cycles later, at the group
  update of the next step.
* r332 missed the aim on clk_sys at 129.53 MHz (3.6 %) on the transmitter's
  lookahead (7.72 ns), fixed as above. Its next paths were the capture
  readout's request ready (7.31 ns) and the posted crossing's loss record
  (7.14 ns), whose inputs the release commit registers (83d6785).

```
r321 clk_sys  7.49 ns u_net.u_tx.lookahead -> u_net.u_tx.lookahead (header byte lookup)
r322 clk_mem  9.05 ns rst_mem -> u_capture.u_core.u_code_fifo.read_link (reset OR of the code FIFO link)
r324 clk_sys  7.29 ns u_bridge.u_response_ram -> u_bridge.fetch_header
r331 clk_sol 12.81 ns u_tile0.groups.compare_value -> u_tile0.groups.current_below
r332 clk_sys  7.72 ns u_net.u_tx.lookahead -> u_net.u_tx.lookahead
r334 clk_sol 11.39 ns u_tile0.registers.req_addr -> u_tile0.pairs[4].pair_unit.g_lane[1].lane_unit.coef.host_read
```

## Release 2.0 run (r311 to r314), commit e889c86

Release 2.0 is e889c86. It adds to 7671459 the capture placement of the
rounds below (r251 to r304): transport registers on every link between the
capture unit's clk_mem side and its left-hand neighbours, the code FIFO in a
block RAM by the SDRAM pins, and a region that keeps the capture ring, the
SDRAM controller and the code buffer by those pins. No other unit changed.

The `seeds` stage of the release 2.0 run (`runs/release`) placed and routed
the four seeds in 2,535 s. Their timing reports equal line for line those of
r301 to r304, placed from the branch before the merge. Every seed meets
every clock, hold and every crossing bound, and the committed seed has at
least 5.7 % on every clock, so the 5 % aim is met there. Seed 4 has 7.1 %
or more on every clock, seed 2 falls short of 5 % on clk_sys (2.4 %) and
seed 3 on clk_sol (1.3 %).

| Clock | Target MHz | Seed 1 (r311, committed) | Seed 2 (r312) | Seed 3 (r313) | Seed 4 (r314) |
|---|---|---|---|---|---|
| clk_sol | 75 | 87.46 (+16.6 %) | 85.46 | 75.98 | 80.35 |
| clk_sys and clk_sys90 | 125 | 132.14 (+5.7 %) | 128.06 | 135.92 | 139.57 |
| clk_mem and clk_mem_pin | 100 | 134.17 (+34.2 %) | 112.36 | 114.30 | 127.62 |
| clk_dac | 50 | 126.68 | 134.05 | 131.01 | 130.28 |
| clk_rx (RGMII RXC) | 125 | 221.53 | 209.42 | 184.77 | 198.49 |
| worst hold slack, ns | | +0.237 | +0.237 | +0.471 | +0.471 |
| crossing paths over their bound | | 0 | 0 | 0 | 0 |
| verdict | | pass | pass | pass | pass |

Against r241 to r244 the committed seed lost 5.34 MHz on clk_sys and
1.58 MHz on clk_sol and gained 6.13 MHz on clk_mem. The lowest clk_sys
figure of the four seeds rose from 127.70 MHz (r242) to 128.06 MHz (r312),
and the lowest clk_sol figure fell from 86.40 MHz (r242) to 75.98 MHz
(r313), 1.3 % above its target.

```
r311 clk_sys  7.57 ns u_safety.clear_crossing.dst_up_sync -> u_bus_stage.down_rsp (posted queue pointer -> posted crossing response, by the netlist)
r311 clk_sol 11.43 ns u_tile0.registers.coef_lane -> u_tile0.registers.reg_rsp
r311 clk_mem  7.45 ns u_capture.u_core.u_ring.step_above -> u_capture.u_core.u_ring.step_trip
r312 clk_mem  8.90 ns u_capture.u_core.room_far (readout read_abort, column 27, by the netlist) -> controller (column 96)
r313 clk_sol 13.16 ns u_tile0.registers.req_addr (42,29) -> (48,8) -> (48,48) -> (51,21) -> column_memory write enable (51,11)
r314 clk_sol 12.45 ns u_tile0.registers.req_addr -> u_tile0.registers.column_memory write enable
```

The cell names are nextpnr's, which follow a nearby net. By the netlist the
worst clk_sys paths of all four seeds run from the posted queue's pointers
into the posted crossing's response register, 7.16 to 7.81 ns. The two low
clk_sol figures are one path inside tile 0, from the host request's address
through its register decode into the column table's write enable, whose
logic r313 spread over rows 8 to 48. The same path was the worst of r242 at
11.57 ns. On r312 the worst clk_mem path starts, by the netlist, at the readout's
`read_abort` flip-flop, which sits on the clk_mem side of the readout by the
bridge (column 27) and reaches the controller at column 96 with no
transport register, 3.71 ns of routing in one net (README, known issue 4).

After packing the image uses 62,301 of 83,640 LUT cells (74.5 %), 51,041
flip-flops (61.0 %), 124 block RAMs, 114 multipliers and 8 global buffers,
and every one of the 103,626 routed endpoints of r311 matches its crossing
entry or its own clock.

The placement picture of r311 (`tools/placement_picture.py --units` over the placement dump of
r311, the committed seed), which this record no longer carries, gives each tile of the die the colour of the unit
with most cells in it: lanes dark blue, tile logic light blue, network stack
and bridge green, posted crossing light green, capture orange, output unit
with the encoder purple, gate sampler red, clocks, resets, system registers
and safety grey. The white rows are the multiplier and block RAM rows. The
network side holds the left edge by the RGMII pins, the sampler sits by the
gate pins at the bottom left (column 45, row 90), and the output unit lies
right of the centre on the lowest multiplier row (column 95, row 57). The
capture unit shows in two places. Its clk_mem side (ring, controller, code
buffer and code FIFO, 2,011 cells) lies by the SDRAM pins, centred at
column 96, row 41, and its clk_sys readout side with the readout FIFO lies
by the bridge (columns 17 to 20), so the whole unit's centroid is at
column 68, row 54.

## Capture rounds after the release run at 7671459 (r251 to r304)

After the release run at 7671459 every clock had its margin, but the capture
unit still sat beside the bridge (centroid at column 45 of r241), not by the
SDRAM pins on the right edge. Six rounds of four seeds, all from 7671459,
moved it there. From r281 on the placement dump also writes the mean
position of every instance up to three levels deep (`parts.tsv`), which
gives the ring's and the controller's places apart from the rest of the
unit; for r251 the same netlist and seed was placed once more with that
dump. Every round used
the flow of the release, none used `--timing-allow-fail`, and the timing
reports of every seed were read for this record. The reports of r271 to
r274 and r291 to r294 were checked against the crossing list before its
code FIFO entry became a block RAM entry; the code FIFO words have no routed
path there, and r301 to r304 were checked against the new list.

| Round | Change | clk_sys, seeds 1 to 4 (MHz) | clk_sol | clk_mem | Capture centroid, column | Verdicts |
|---|---|---|---|---|---|---|
| r251 to r254 | the capture ring takes region 4 accesses through two clk_mem transport registers each way | 139.16, 139.82, 137.32, 142.55 | 89.20, 87.97, 84.70, 92.89 | 123.98, 137.04, 135.74, 126.37 | 50 to 59 | all pass |
| r261 to r264 | r251 with the readout FIFO's block RAM by the SDRAM pins, the readout request into flip-flops first and the bridge's copy of its ready two registers deep | 124.70 (missed), 116.43 (missed), 127.32, 120.77 (missed) | 89.21, 80.08, 81.69, 90.48 | 118.81, 118.34, 127.62, 126.68 | 68 to 72 | seed 3 passes |
| r271 to r274 | r251 with the code FIFO in a block RAM by the SDRAM pins, the readout FIFO by the RGMII pins | 128.87, 138.52, 143.70, 136.59 | 87.24, 81.06, 80.84, 88.98 | 117.21, 121.12, 109.95, 112.54 | 48 to 54 | all pass |
| r281 to r284 | r251 with two transport registers for the readout words and the packet number between the controller and the readout side | 136.39, 131.34, 137.49, 128.92 | 89.37, 77.08, 85.62, 79.90 | 129.52, 122.99, 127.44, 130.07 | 45 to 52 | all pass |
| r291 to r294 | r281 with r271's code FIFO | 129.32, 125.71, 138.41, 137.93 | 81.18, 82.56, 81.24, 88.11 | 100.82, 120.74, 102.98, 112.92 | 51 to 53 | all pass |
| r301 to r304 | r291 with a region for the ring, the controller and the code buffer by the SDRAM pins | 132.14, 128.06, 135.92, 139.57 | 87.46, 85.46, 75.98, 80.35 | 134.17, 112.36, 114.30, 127.62 | 68 (clk_mem side 94 to 96) | all pass |

Hold met on every seed of every round (+0.237 ns or more), and no crossing
path was over its bound.

What the reports showed:

* r251 to r254. With the region 4 transport registers the clk_sys margin
  grew on every seed (137.32 MHz the lowest), but the capture unit hardly
  moved. The dump of r251 put the ring at column 41, the controller at 56,
  the code buffer at 67 and the code FIFO's distributed RAM at 78, while the
  readout and its FIFO sat by the bridge (columns 13 and 25). The region 4
  crossing was not what held the ring.
* r261 to r264. This is the capture floorplan of r231 again with the
  region 4 transport. The capture centroid reached column 68 to 72, because the
  readout's clk_sys side followed its FIFO to the right edge, and three
  seeds missed clk_sys: r262 on the readout's own ready logic, spread from
  column 65 to 103 (8.59 ns), r261 and r263 on the bridge's grant into its
  view logic with the bridge spread over rows 72 to 90, and r264 on the
  network domain reset into the readout's reset synchronizer across the die
  (6.51 ns of routing to an LSR pin).
* r271 to r274. The code FIFO's block RAM by the pins drew the code FIFO and
  the code buffer to the right, but not the ring, and the ring's step end
  into the code buffer became the worst clk_mem path (9.10 ns on r273).
* r281 to r284. Transport registers on the readout words and the packet
  number left the controller at columns 54 to 59 and the ring at 41 to 54,
  so they were not what held the controller either.
* r291 to r294. With every link to the left side behind transport
  registers and the code FIFO at the right edge (column 117), the ring
  still settled at column 31 and the controller at 46, and clk_mem fell to
  100.82 MHz on the ring's step end into the code buffer (9.92 ns). Why the
  placer keeps these 1,300 cells left of the centre was not found.
* r301 to r304. A region of columns 88 to 125 and rows 4 to 56 for the
  ring, the controller and the code buffer (1,394 cells, their transport
  registers left free) placed them by the SDRAM pins on every seed: ring at
  column 87, controller at 94 to 95, code buffer at 99 to 105, code FIFO at
  106 to 115, and the clk_mem side's 2,011 cells centred at column 94 to 96,
  rows 37 to 41. The readout's clk_sys side and its FIFO stay by the bridge
  (columns 16 to 20), which puts the whole unit's centroid at column 68.
  Placement took the same time as without the region. Every seed met every
  clock, and the committed seed kept 5.7 % on clk_sys and 16.6 % on clk_sol.
  The thinnest figures are r303's clk_sol, 75.98 MHz, on tile 0's register
  decode into its column table (13.16 ns), and r302's clk_mem, 112.36 MHz.

```
r262 clk_sys  8.59 ns u_capture.u_core.u_readout.request_ready logic (65,44) -> (103,27)
r264 clk_sys  8.28 ns rst_net_sys (4,53) -> u_capture.u_core.u_readout.sys_link reset (97,12)
r291 clk_mem  9.92 ns u_capture.u_core.u_ring.step_end -> u_capture.u_core.u_code_buffer.head
r301 clk_sys  7.57 ns u_safety.clear_crossing.dst_up_sync -> u_bus_stage.down_rsp (posted queue pointer -> posted crossing response, by the netlist)
r301 clk_sol 11.43 ns u_tile0.registers.coef_lane -> u_tile0.registers.reg_rsp
r301 clk_mem  7.45 ns u_capture.u_core.u_ring.step_above -> u_capture.u_core.u_ring.step_trip
r303 clk_sol 13.16 ns u_tile0.registers.req_addr -> u_tile0.registers.column_memory write enable
```

The transport registers of r251 and r281, the code FIFO of r271 and the
region of r301 became the release commit e889c86. The region 4 transport
adds four clk_mem cycles to a capture register access (`doc/interface.rst`,
122 ns), and the capture unit bench now holds valid for the cycle after the
response, as the crossing does, and counts one response per access; a copy
of the ring without its served flag answered 52 accesses with 204
responses and failed it.

## Earlier release 2.0 run (r241 to r244), commit 7671459

Release 2.0 is 7671459. It adds to 6c601aa three changes of clk_sys logic
and a floorplan of the multipliers, each taken from the reports of the
trials below:

* The timebase gives the step's last clk_sys cycle from a flip-flop, and the
  gate sampler's window end and the step count take it. Before, both
  compared the count with 124, and synthesis shared that compare with the
  timebase's own. In r211 to r214 this path ran from the timebase by the
  output unit to the sampler by the gate pins and back, and three seeds
  missed clk_sys on it (design review Y1).
* The posted crossing gives its drained and failed flags from flip-flops,
  and the system registers decode a local access's error and wait flag from
  the held request, which shortened the committed seed's worst path of
  r171 (design review Y2).
* Each tile's input multiplier goes to the free multiplier sites nearest
  its tile's RAMs, tile 1's own RAMs go to the bottom RAM row under its
  lanes, and the output unit's two scaling multipliers go to the free sites
  nearest the DAC pins. The first removed r184's clk_sol miss. The last
  moves the output unit from the middle of the die to its lower right.

The `seeds` stage of the release 2.0 run (`runs/release`) placed and routed
the four seeds in 2,456 s. Their timing reports equal line for line
those of the same round placed from the branch before the merge. Every seed
meets every clock, hold and every crossing bound, and the committed seed has
at least 10.0 % on every clock, so the 5 % aim is met there. Seed 2 has
2.2 % on clk_sys.

| Clock | Target MHz | Seed 1 (r241, committed) | Seed 2 (r242) | Seed 3 (r243) | Seed 4 (r244) |
|---|---|---|---|---|---|
| clk_sol | 75 | 89.04 (+18.7 %) | 86.40 | 86.72 | 87.87 |
| clk_sys and clk_sys90 | 125 | 137.48 (+10.0 %) | 127.70 | 140.33 | 133.08 |
| clk_mem and clk_mem_pin | 100 | 128.04 (+28.0 %) | 136.35 | 128.40 | 124.25 |
| clk_dac | 50 | 129.35 | 132.57 | 129.08 | 125.30 |
| clk_rx (RGMII RXC) | 125 | 203.42 | 175.78 | 214.41 | 211.06 |
| worst hold slack, ns | | +0.462 | +0.462 | +0.237 | +0.237 |
| crossing paths over their bound | | 0 | 0 | 0 | 0 |
| verdict | | pass | pass | pass | pass |

Against r171 to r174 the committed seed gained 8.51 MHz on clk_sys and
2.47 MHz on clk_sol. The lowest clk_sys figure of the four seeds fell from
128.97 MHz (r171) to 127.70 MHz (r242), so the spread between seeds grew.

```
r241 clk_sys  7.27 ns u_net.u_deliver.queue_kind -> u_net.u_deliver.queue_kind
r241 clk_sol 11.23 ns u_tile0.groups.compare_value -> u_tile0.groups.current_below
r241 clk_mem  7.81 ns u_capture SDRAM address output register -> u_capture.u_core.u_ctrl.dq_out enable
r242 clk_sys  7.83 ns u_net.u_deliver.issued -> u_net.u_rx (receive side)
r242 clk_sol 11.57 ns u_tile0.registers.req_addr -> u_tile0.registers.column_memory write enable
```

The cell names are nextpnr's, which follow a nearby net. By the netlist's
source attributes, r241's clk_sys path runs between registers of the
transmitter (`net_tx`). No worst path of any seed runs through the gate
sampler, the system registers' local decode or a tile's input multiplier any
more. The worst clk_sys paths lie inside the network stack, inside the
bridge, or from the bridge into the bus stage, and the worst clk_sol paths
inside one tile, in its switch groups or from its registers into the column
table.
After packing the image uses 62,523 of 83,640 LUT cells (74.8 %), 50,787
flip-flops (60.7 %), 123 block RAMs, 114 multipliers and 8 global buffers,
and every one of the 103,738 routed endpoints matches its crossing entry or
its own clock.

The placement of r241 put the network side at the left edge, the capture
unit beside it (centroid at column 45, row 60), the sampler by the gate pins
(column 39, row 87) and the output unit in the lower right on the lowest
multiplier row (column 98, row 58).

## Trials after the release run at 6c601aa (r181 to r234), not taken

After the release run at 6c601aa, six rounds of four seeds each tried to
raise the committed seed's clk_sys margin to the 5 % aim and to place the
capture unit by the SDRAM pins and the output unit by the DAC pins. All six
started from 6c601aa. The reports of r181 to r204 were lost with the machine
that ran them before this record was written, so their rows carry only the
figures taken from the reports at the time; the reports of r211 to r234 and
r241 to r244 were read for this record. Every round used the flow of the
release, and none used `--timing-allow-fail`.

| Round | Change from 6c601aa | clk_sys, seeds 1 to 4 (MHz) | clk_sol | clk_mem | Verdicts |
|---|---|---|---|---|---|
| r181 to r184 | system registers' local decode from the held request, posted crossing's drained and failed flags from flip-flops | 130.46, 131.37, 131.70, not kept | 88.58, 83.40, 77.08, 73.77 (missed) | not kept | seeds 1 to 3 pass |
| (not placed) | readout FIFO's block RAM by the SDRAM pins, output multipliers by the DAC pins | - | - | - | the floorplan script stopped on a cell map walk, fixed and folded into the next round |
| r191 to r194 | the round above with the capture code FIFO in a block RAM, both capture FIFOs by the SDRAM pins | 122.10 (missed), 131.63, 121.57 (missed), 111.57 (missed) | not kept | 102 to 107 | seed 2 passes |
| r201 to r204 | r191 with r181's RTL, tile input multipliers by their tiles, tile 1 RAMs in the bottom RAM row | 127.67, 126.52, 120.99 (missed), 132.54 | 86.21, 85.48, not kept, 85.41 | 114.81, 114.53, not kept, 111.76 | seeds 1, 2 and 4 pass |
| r211 to r214 | r201 with both capture FIFOs back by the RGMII pins (code FIFO in distributed RAM again) | 100.50 (missed), 102.46 (missed), 137.23, 95.61 (missed) | 90.12, 84.72, 89.04, 89.29 | 139.74, 136.20, 133.23, 135.12 | seed 3 passes |
| r221 to r224 | r201 with the capture readout taking the bridge's request into flip-flops first | 127.60, 117.10 (missed), 132.21, 122.26 (missed) | 86.59, 85.29, 87.54, 90.79 | 118.04, 119.82, 116.69, 105.17 | seeds 1 and 3 pass |
| r231 to r234 | r221 with the timebase's last-cycle flag of r241 | 124.01 (missed), 125.99, 131.79, 135.87 | 80.59, 87.60, 86.04, 79.57 | 108.44, 109.27, 107.75, 119.66 | seeds 2 to 4 pass |

Hold met on every seed of every round whose report was read (+0.237 ns or
more), and no crossing path was over its bound in any of them.

What the reports showed:

* r181 to r184. The system register change raised the committed seed's
  clk_sys from 128.97 to 130.46 MHz. Seed 4 missed clk_sol because tile 1's
  input multiplier, which nothing anchored, was placed in the top multiplier
  row while its logic sat 66 rows lower. The worst clk_sys path moved to the
  bridge's grant into its header fetch (7.67 ns, six levels, mostly
  routing).
* r191 to r194. With both capture FIFOs by the SDRAM pins the controller and
  the FIFOs moved to the right edge, but the ring's register side stayed by
  the system registers, held there by the region 4 crossing. The readout's
  ready logic was then split between the bridge's request on the left and
  the FIFO on the right (3.1 ns and 3.15 ns of routing in one clk_sys
  cycle), and clk_mem fell to 102 to 107 MHz.
* r201 to r204. Anchoring the tile input multipliers removed r184's clk_sol
  miss. Seed 3 missed clk_sys on the capture readout's available flag into
  the bridge's view logic, with the bridge spread over rows 52 to 79.
* r211 to r214. Three seeds missed clk_sys on one path: the gate sampler's
  window end, `tb_cycle == 124`, which synthesis had shared with the clk_sys
  timebase's own count compare. The timebase followed the output unit to the
  right half (x 95) while the sampler stayed by the gate pins (x 45 to 50,
  rows 81 to 84), so the path ran across the die and back (3.6 ns and 3.5 ns
  of routing, 9.76 to 10.46 ns).
* r221 to r224. Registering the readout request let the capture unit's
  centroid move to x 69 to 73, but seed 2 missed clk_sys on the same window
  end path and seed 4 on the posted queue's write pointer into the bus
  stage's response. The ring's register side still sat left of the middle,
  and clk_mem fell to 105 to 120 MHz.
* r231 to r234. With the window end from a flip-flop the capture unit sat
  further right (centroid x 77 to 79, rows 39 to 40), but every seed's worst
  clk_mem path was the ring's step end into the code buffer beside the FIFO
  (8.36 to 9.28 ns), and the committed seed missed clk_sys on the system
  registers' local access into the bus stage's response (8.06 ns).

```
r212 clk_sys  9.76 ns u_sampler.window_end (95,62) -> (49,81) -> u_tb_sys compare (95,63) -> u_sampler.window_end flop
r224 clk_sys  8.18 ns u_sol_crossing.u_queue.write_gray -> u_bus_stage.down_rsp
r231 clk_sys  8.06 ns u_sysregs.local_access -> u_bus_stage.down_rsp
r231 clk_mem  9.22 ns u_capture.u_core.u_ring.step_end -> u_capture.u_core.u_code_buffer.head
```

Three placements of the capture unit by the SDRAM pins (the second grown
round r111 to r114, r191 to r194, and r221 to r234) each left the committed
seed or most seeds short of clk_sys, or cut clk_mem's margin, so the
readout FIFO stays by the RGMII pins (README, known issue 4). The timebase
flag of r231 and the multiplier anchors of r201, without the capture moves,
became the next round.

## Earlier release 2.0 run (r171 to r174), commit 6c601aa

This run made release 2.0 at 6c601aa until 7671459 replaced it. 6c601aa adds two changes to 808ef6d, both inside their
units and with the same behaviour at the ports: the receive parser decodes
the frame start from its input word and state alone, and the capture FIFOs
keep their room and word flags in registers, with the queue words of the
readout and the code buffer's next read prepared a cycle ahead
(`runs/ooc_units`). They are the first two changes of the trial r161 to
r164 below, without the three that lost clocks there.

The `seeds` stage of the release 2.0 run (`runs/release`) placed and routed
the four seeds in 2,218 s. Their timing reports equal line for line those
of a round placed from the same RTL before the release commit was made. Every seed meets every clock, hold and every crossing
bound, and `tools/timing_report.py` passes on each. clk_sol, which had
6.5 % on seed 3 of the previous netlist, has at least 14.1 % on every seed.
The committed seed has 3.2 % on clk_sys, still short of the 5 % aim (README,
known issue 1).

| Clock | Target MHz | Seed 1 (r171, committed) | Seed 2 (r172) | Seed 3 (r173) | Seed 4 (r174) |
|---|---|---|---|---|---|
| clk_sol | 75 | 86.57 (+15.4 %) | 87.12 | 85.57 | 86.16 |
| clk_sys and clk_sys90 | 125 | 128.97 (+3.2 %) | 131.49 | 131.06 | 133.26 |
| clk_mem and clk_mem_pin | 100 | 126.79 (+26.8 %) | 142.33 | 113.90 | 130.28 |
| clk_dac | 50 | 120.93 | 124.56 | 117.74 | 127.32 |
| clk_rx (RGMII RXC) | 125 | 177.18 | 200.08 | 215.24 | 206.53 |
| worst hold slack, ns | | +0.471 | +0.471 | +0.462 | +0.462 |
| crossing paths over their bound | | 0 | 0 | 0 | 0 |
| verdict | | pass | pass | pass | pass |

```
r171 clk_sys 7.75 ns  u_safety.clear_crossing.dst_up_sync -> u_sysregs.local_access decode (7 levels)
r171 clk_sol 11.55 ns u_tile0.inputs.config_index -> u_tile1.registers.live_memory_b address
r172 clk_sol 11.48 ns u_tile1.registers.live_memory_host (EBR output, 6.31 ns of logic) -> u_tile1.registers.read_data
r174 clk_sys 7.50 ns  u_net.u_deliver.queue_kind -> u_net.u_deliver.queue_kind
```

The committed seed's clk_sys path is the local access decode of the
previous round, and its clk_sol path is still the live-value request, again
from tile 0's index into a RAM of tile 1. On the other seeds the worst
clk_sol path is the host read of a live value, which starts at the block
RAM's output without its output register. After packing the image uses
62,569 of 83,640 LUT cells (74.8 %), 50,782 flip-flops (60.7 %), 123 block
RAMs, 114 multipliers and 8 global buffers, and every one of the 103,728
routed endpoints matches its crossing entry or its own clock.

The placement of r171 had the capture unit beside the bridge, the sampler by
the gate pins at the bottom and the output unit in the lower middle between
the two tiles (centroid at column 59, row 64). Its picture was replaced by
that of r241.

## Release candidate run (r151 to r154), commit 808ef6d


A first full run for release 2.0, from a clean clone of 808ef6d (RTL and
flow of c6ff75d), passed every stage (`runs/release`), and its `seeds`
stage placed and routed the four seeds in 1,789 s. Every seed meets every clock, hold and every crossing
bound, and `tools/timing_report.py` passes on each. Every figure equals
that of the fourth round below to the last digit, so placement and routing
repeat exactly from the same netlist and seed. The worst paths are those of
the fourth round.

| Clock | Target MHz | Seed 1 (r151, committed) | Seed 2 (r152) | Seed 3 (r153) | Seed 4 (r154) |
|---|---|---|---|---|---|
| clk_sol | 75 | 86.80 (+15.7 %) | 84.67 | 79.87 | 82.46 |
| clk_sys and clk_sys90 | 125 | 129.77 (+3.8 %) | 140.55 | 130.72 | 129.75 |
| clk_mem and clk_mem_pin | 100 | 123.55 (+23.5 %) | 115.38 | 111.97 | 125.02 |
| clk_dac | 50 | 128.40 | 123.26 | 125.66 | 124.61 |
| clk_rx (RGMII RXC) | 125 | 168.49 | 170.88 | 181.88 | 183.25 |
| worst hold slack, ns | | +0.471 | +0.437 | +0.462 | +0.237 |
| crossing paths over their bound | | 0 | 0 | 0 | 0 |
| verdict | | pass | pass | pass | pass |

The smallest crossing margin was 4.50 ns, on the gate pins of r152, and the
committed seed had 3.8 % on clk_sys. The release moved on to 6c601aa, whose
unit changes had been placed only inside the trial below, and whose own
seeds r171 to r174 are the release figures. The placement picture of r151
is replaced by that of r171.

## Trial, five changes for margin (r161 to r164), not taken

After the first full run we placed one more round with five changes on
808ef6d. The combined image passed the short testbench (1,163 passed, 0
failed) and the unit testbenches, its crossing check failed as described
below, and the four-state run and the lane cross-check were not run on it.
The changes were:

* the receive parser's frame start decoded from the input word and the
  state alone (network stack out of context 161.08 to 182.45 MHz)
* the capture FIFO's write ready and read-side word flag from registers
  (capture unit 129.43 to 139.96 MHz on clk_mem and 161.19 to 181.13 MHz on
  clk_sys)
* the system registers' local error and wait flag decoded from the held
  request, with the posted crossing's drained and failed flags registered
  (system registers 220.36 to 242.42 MHz)
* the domain resets from flip-flops loaded with the next request-or-hold
  value, proved equal at the ports to the former decode (yosys
  `equiv_simple -seq 4`, and unproven on a planted `hold_sol > 2`)
* the operand copies of the live values in distributed RAM, to take the
  live-value request of the fourth round off its block RAM

clk_sys gained on three seeds, but seed 2 missed clk_sol and seed 4 missed
clk_sys, and every verdict also failed because the capture FIFO's changed
synchronizer left two crossing endpoints that match no entry of
`flow/crossings.toml`.

| Clock | Seed 1 (r161) | Seed 2 (r162) | Seed 3 (r163) | Seed 4 (r164) |
|---|---|---|---|---|
| clk_sol | 78.11 | 74.55, missed | 79.11 | 80.32 |
| clk_sys | 139.06 | 139.78 | 131.58 | 121.29, missed |
| clk_mem | 131.84 | 126.18 | 117.05 | 123.18 |
| clk_dac | 135.85 | 136.31 | 132.40 | 132.63 |

```
r162 clk_sol 13.41 ns  u_tile1.registers.req_addr -> u_tile1.registers.live_memory_a write port (distributed RAM)
r164 clk_sol 12.45 ns  u_tile1.registers.req_addr -> u_tile1.registers.column_memory write port
r164 clk_sys  8.25 ns  u_sysregs reset flop -> u_rst_sol.rst_async
```

The live-value read left the worst paths, but the write side of the tile
registers took its place: the host request's address now reaches the
distributed RAMs of the live values and the column table placed by the
input former, 12.45 to 13.41 ns. The registered solver reset was placed
between the system registers and the solver reset synchronizer, so its
decode and its output both became long, as in the variant of the third
round. The round was not taken. The first two changes, with the capture
unit's queue and code buffer reads prepared a cycle ahead as well, were then
placed without the other three and became release 2.0 (r171 to r174 above).
The system registers' change was not placed alone, so its effect on the
whole image is not known.

## Grown image, fourth round with every change (r131 to r134), commit c6ff75d

The third round placed the timing changes alone. This round placed the
image as it is released: the timing changes with the system registers'
`CONTROL` path and `TX_PHASE` (PLL0 with dynamic phase), the PHY manager,
SDRAM controller, frame writer, trip clear and frame-abort changes of the
design review rows, all at c6ff75d. A trial of the same combination before
it was merged had missed clk_sys on seeds 1 and 2 (112.5 and 105.6 MHz)
through the `CONTROL` decision into the solver reset hold register. In this
netlist no worst path runs there, and every seed meets every clock, hold and
every crossing bound.

| Clock | Target MHz | Seed 1 (r131) | Seed 2 (r132) | Seed 3 (r133) | Seed 4 (r134) |
|---|---|---|---|---|---|
| clk_sol | 75 | 86.80 | 84.67 | 79.87 | 82.46 |
| clk_sys and clk_sys90 | 125 | 129.77 | 140.55 | 130.72 | 129.75 |
| clk_mem and clk_mem_pin | 100 | 123.55 | 115.38 | 111.97 | 125.02 |
| clk_dac | 50 | 128.40 | 123.26 | 125.66 | 124.61 |
| clk_rx (RGMII RXC) | 125 | 168.49 | 170.88 | 181.88 | 183.25 |
| worst hold slack, ns | | +0.471 | +0.437 | +0.462 | +0.237 |
| crossing paths over their bound | | 0 | 0 | 0 | 0 |
| verdict of `tools/timing_report.py` | | pass | pass | pass | pass |

The committed seed has 15.7 % on clk_sol, 23.5 % on clk_mem and 3.8 % on
clk_sys, so clk_sys is the one clock below the 5 % aim. Its worst path is
the system registers' local access decode, fed by the posted crossing's
synchronized failure flag and the capture crossing's handshake (nine LUTs,
5.79 ns of routing). The other seeds' worst clk_sys paths are the posted
queue's write pointer into the bus response (seed 2), the bridge's response
grant (seed 3) and the capture readout's request flag into the bridge
(seed 4). The worst clk_sol path of every seed is still the live-value
request of the third round, and on seed 4 it runs from tile 0's input table
index to a live-value RAM of tile 1, so synthesis still shares part of that
path between the tiles despite the kept copy of the index.

```
r131 clk_sys 7.71 ns (5.79 routing)  u_safety.clear_crossing.dst_up_sync -> u_sol_crossing failed flag -> u_sysregs.local_access -> local response
r131 clk_sol 11.52 ns (9.00 routing) u_tile0.inputs.config_index -> u_tile0.registers.live_memory_a address
r134 clk_sol 12.13 ns (10.02 routing) u_tile0.inputs.config_index -> u_tile1.registers.live_memory_b address
r133 clk_mem 8.93 ns (6.47 routing)  u_capture.u_core.u_ctrl.writing -> u_code_buffer.room_near
```

After packing the image uses 62,320 of 83,640 LUT cells (74.5 %), 50,750
flip-flops (60.7 %), 123 block RAMs, 114 multipliers and 8 global buffers.

## Trial, domain resets from flip-flops (r141 to r144), not taken

The domain reset requests leave the system registers as a combinational OR
of the request register and the hold counter, which drives asynchronous
resets. This trial, on c6ff75d and not merged, registered that OR,
so the reset decision stays in the unit and the output cannot glitch while
a counter steps, at the cost of one clk_sys cycle before each reset. The
short testbench passed on it (1,161 checks). Seed 2 missed clk_sys at
116.08 MHz and clk_sol at 72.47 MHz, and the committed seed fell to
127.08 MHz on clk_sys and 76.83 MHz on clk_sol, so the trial was not taken.

| Clock | Seed 1 (r141) | Seed 2 (r142) | Seed 3 (r143) | Seed 4 (r144) |
|---|---|---|---|---|
| clk_sol | 76.83 | 72.47, missed | 79.67 | 84.09 |
| clk_sys | 127.08 | 116.08, missed | 140.17 | 138.18 |
| clk_mem | 122.80 | 106.83 | 111.58 | 115.47 |

The worst clk_sys path of seeds 1 and 2 is the posted queue's write pointer
into the bus response and into the clear crossing, and seed 2's clk_sol path
is a tile register's address into the column table's write enable (13.80
ns, 11.35 of routing). Neither touches the registered resets, so the trial
moved placement rather than removing a path.

## Grown image, third round (r121 to r124), commit 2f373ef

The readout FIFO's EBR is back by the RGMII pins, so the floorplan is that
of the first round again. The capture readout side gives the bridge its
ready and available flags from flip-flops, the bridge steps its packet count
from precomputed copies, and the capture FIFO keeps its reserved count as a
register (`runs/ooc_units`). The second round's RTL changes stay. A third
round at aedfc40 was stopped during synthesis to take the FIFO change, and
never placed.

Every seed met every clock, hold and every crossing bound, so the committed
seed and the three others pass. The committed seed has 6.5 % on clk_sys and
26 % on clk_mem, but only 2.0 % on clk_sol, short of the 5 % aim.

| Clock | Target MHz | Seed 1 (r121) | Seed 2 (r122) | Seed 3 (r123) | Seed 4 (r124) |
|---|---|---|---|---|---|
| clk_sol | 75 | 76.52 | 80.63 | 82.49 | 84.20 |
| clk_sys and clk_sys90 | 125 | 133.07 | 135.54 | 133.62 | 134.55 |
| clk_mem and clk_mem_pin | 100 | 126.31 | 122.00 | 126.86 | 126.49 |
| clk_dac | 50 | 122.93 | 116.21 | 123.61 | 133.56 |
| clk_rx (RGMII RXC) | 125 | 193.87 | 188.57 | 169.52 | 184.57 |
| worst hold slack, ns | | +0.464 | +0.471 | +0.237 | +0.471 |
| crossing paths over their bound | | 0 | 0 | 0 | 0 |
| verdict of `tools/timing_report.py` | | pass | pass | pass | pass |

The committed seed against the first round and the release round:

| Clock | Release, r91 | First round, r101 | Third round, r121 |
|---|---|---|---|
| clk_sol | 90.22 | 85.03 | 76.52 |
| clk_sys | 126.09 | 130.94 | 133.07 |
| clk_mem | 112.51 | 103.97 | 126.31 |
| clk_dac | 122.97 | 124.67 | 122.93 |
| clk_rx | 201.01 | 198.97 | 193.87 |

clk_mem rose from 104 to 120 MHz in the first round to 122 to 127 MHz,
from the decoded capture registers, and clk_sys now lies between 133 and 136
MHz on every seed. After packing the image
uses 62,173 of 83,640 LUT cells (74 %), 50,694 flip-flops (61 %), 123
block RAMs, 114 multipliers and 8 global buffers. The worst clk_sol path of
every seed is still the live-value request: from the input table index
through the tile's input table and the live slot lookup into the address of
a live-value RAM, nine LUTs with 10.55 ns of routing on the committed seed,
whose last hop goes to a RAM 16 rows from the logic. Each tile now has its own index register, so
the path stays in one tile. On clk_sys the leading paths are the `CONTROL`
refusal into the reset hold counters and into the bus response (seeds 1 and
3), the posted crossing's failure flag into the bus response (seed 2) and a
bridge fence into its response RAM (seed 4).

```
r121 clk_sol 13.07 ns (10.55 routing) u_tile0.inputs.config_index (58,50) -> input table (51,47) -> live slot (40,30) -> u_tile0.registers.live_memory_a (53,46)
r121 clk_sys 7.52 ns (5.39 routing)  u_safety.clear_crossing.dst_up_sync (37,67) -> u_bus_stage.down_rsp (33,66)
r123 clk_sys 7.48 ns (5.57 routing)  u_safety.clear_crossing.dst_up_sync (35,69) -> CONTROL refusal -> u_rst_mem hold counter (32,55)
r122 clk_mem 8.20 ns (5.80 routing)  u_capture.u_core.u_readout_fifo.write_bin (25,52) -> EBR write enable (13,46)
```

The `CONTROL` refusal path is the one that the release round named. Its fix
belongs to the system registers and is not in this netlist. The clk_sol
margin of the committed seed moved from 13.4 % in the first round to 2.0 %
here on the same path, so it is placement noise on a path that ends at a
RAM away from its logic, and the live slot lookup in front of the RAM
address is what a fix would take off. No round with that fix was run.

The third round's picture of r121 was replaced by that of r151 above. In
r121 tile 0's logic sat in the middle of the upper half, tile 1's to the
right of the lower half, the capture unit beside the bridge and the sampler
by the gate pins at the bottom.

## Grown image, second round (r111 to r114), commit ea10a65

This round made the changes that the first round's paths named. The capture
registers decode the copied request address into one flag per register in
the cycle after the copy, and an access starts a cycle later, so the
response is an AND-OR of flags. The tile registers keep `COLUMNS` below 13
as a flag that a reset sets and a `COLUMNS` write clears. Each tile keeps
its own input table index (a keep attribute, and the netlist now has
`u_tile0.inputs.config_index` and `u_tile1.inputs.config_index`). The
floorplan also tried the capture unit by the right edge: the readout FIFO's
EBR took the last two RAM sites of the middle band, level with the centre of
the SDRAM pins.

clk_mem rose to 111 to 117 MHz, and the capture register path left the
worst paths. clk_sys failed on every seed, so no seed of this round passes.

| Clock | Target MHz | Seed 1 (r111) | Seed 2 (r112) | Seed 3 (r113) | Seed 4 (r114) |
|---|---|---|---|---|---|
| clk_sol | 75 | 84.35 | 81.08 | 83.95 | 83.64 |
| clk_sys and clk_sys90 | 125 | 104.33, missed | 100.83, missed | 109.76, missed | 117.05, missed |
| clk_mem and clk_mem_pin | 100 | 116.52 | 114.09 | 110.99 | 115.11 |
| clk_dac | 50 | 136.69 | 128.44 | 126.02 | 132.80 |
| clk_rx (RGMII RXC) | 125 | 169.38 | 189.90 | 177.71 | 184.50 |
| worst hold slack, ns | | +0.237 | +0.237 | +0.237 | +0.464 |
| crossing paths over their bound | | 0 | 0 | 0 | 0 |
| verdict of `tools/timing_report.py` | | fail | fail | fail | fail |

Only the EBR and the FIFO's clk_sys read side went to the right edge. The
ring, the buffer and most of the SDRAM controller stayed by the bridge,
held there by the code FIFO and the register crossing. The worst clk_sys
path of every seed runs from a bridge register to a LUT of the readout side
by the EBR and back into the bridge, where synthesis had merged the
readout request handshake of the two sides.

```
r111 clk_sys 9.59 ns (8.71 routing)  u_bridge (36,51) -> readout request LUT (105,54) -> u_bridge (30,53)
r112 clk_sys 9.92 ns (9.04 routing)  u_bridge (31,47) -> readout request LUT (101,55) -> u_bridge (23,49)
r111 clk_mem 8.58 ns (6.87 routing)  u_capture.u_core.u_ctrl.first_word (122,50) -> (51,50)
r112 clk_sol 12.33 ns (10.00 routing) u_tile1.registers.req_addr (65,91) -> access_error (61,57) -> live_dirty (68,92)
```

The third round puts the readout FIFO's EBR back by the RGMII pins and
keeps the other changes. The capture readout side now gives the bridge its
ready and available flags from flip-flops, so that a handshake between the
two sides cannot cross the die twice, wherever they are placed.

## Grown image, first round (r101 to r104), RTL of e4e23bd

A baseline round of the grown image at 9f0ae4f (r100) stopped after
synthesis. `tools/check_copies.py` still counted 12 lanes a tile, so it
failed the netlist on the thirteenth column control copy and no seed was
placed. The check now reads the lane count from `rtl/lunette_pkg.sv`
(bed76fa), and this round is the first placement of the grown image. It
keeps the floorplan of 9f0ae4f, which locks the 26 lanes in the three bands
(9, 9 and 8 lanes) with the lone lane of tile 0 at the right end of the
upper band and that of tile 1 between the two tiles in the middle band.

The netlist also carries the fixes that the release round and the
out-of-context runs named (`runs/ooc_units`). The network transmitter takes
its own copy of `IP_ADDRESS` at the start of a frame, so the header
multiplexer no longer reaches into the system registers (seed 2's path in
the release round). The frame buffer reader rounds a frame start at the
descriptor take and issues its fetches on the queue count. Both capture
FIFOs are read through a fetch queue, the readout FIFO from its EBR output
register. The tile registers take their data checks with the request.

Every seed met every clock, hold and every crossing bound, so the committed
seed and the three others pass. The committed seed misses the 5 % aim on
clk_sys (4.8 %) and clk_mem (4.0 %).

| Clock | Target MHz | Seed 1 (r101) | Seed 2 (r102) | Seed 3 (r103) | Seed 4 (r104) |
|---|---|---|---|---|---|
| clk_sol | 75 | 85.03 | 84.12 | 78.65 | 82.58 |
| clk_sys and clk_sys90 | 125 | 130.94 | 133.51 | 134.26 | 127.21 |
| clk_mem and clk_mem_pin | 100 | 103.97 | 107.91 | 119.73 | 105.94 |
| clk_dac | 50 | 124.67 | 114.47 | 125.44 | 121.27 |
| clk_rx (RGMII RXC) | 125 | 198.97 | 187.83 | 200.12 | 182.08 |
| worst hold slack, ns | | +0.237 | +0.237 | +0.462 | +0.462 |
| crossing paths over their bound | | 0 | 0 | 0 | 0 |
| verdict of `tools/timing_report.py` | | pass | pass | pass | pass |

Against the release round on the committed seed, clk_sol fell from 90.22 to
85.03 MHz with two more lanes, clk_sys rose from 126.09 to 130.94 MHz, and
clk_mem went from 112.51 to 103.97 MHz. After packing the image uses 62,239
of 83,640 LUT cells (74 %), 50,647 flip-flops (61 %), 123 block RAMs, 114
multipliers and 8 global buffers, the same on every seed.

The worst clk_sol path of seeds 1, 2 and 3 runs from the input table index
of the input former through the tile's input table and the live-value
request into the address of a live-value block RAM. On seeds 1 and 2 the
index register is tile 1's, and the RAM is tile 0's. Both tiles compute the
same index from the timebase, and synthesis merged the two registers, so
one register drives the input tables of both tiles. On seed 3 the path
stays in tile 1, but the RAM was given a site in row 46 while the tile's
logic sat by row 80. Seed 4's path is the `COLUMNS` compare in front of the
refusal of a `RUN` write.

```
r101 clk_sol 11.76 ns (9.24 routing) u_tile1.inputs.config_index (57,61) -> (51,37) -> u_tile0.registers.live_memory_b (69,22)
r103 clk_sol 12.72 ns (10.61 routing) u_tile1.inputs.config_index (63,53) -> (87,83) -> u_tile1.registers.live_memory_b (78,46)
r104 clk_sol 12.11 ns (9.14 routing) u_tile1.registers.columns (86,72) -> access_error -> live_dirty (89,87)
r101 clk_mem 9.62 ns (7.08 routing)  u_capture.u_core.u_ring.request_address (29,60) -> u_ring.reg_rsp (42,51)
r101 clk_sys 7.64 ns (5.20 routing)  u_bridge.word_is_last (11,77) -> u_bridge.packet_read_address (9,68)
r102 clk_sys 7.49 ns (5.57 routing)  status synchronizer (32,50) -> CONTROL refusal -> u_rst_net hold counter (22,45)
```

The worst clk_mem path of every seed is the capture registers' read
multiplexer, ten levels from the copied request address to the response.
On clk_sys the bridge's packet read address (seeds 1 and 3) and the
`CONTROL` refusal into the reset hold counters (seed 2) lead, each with
margin. The second round takes the capture address decode a cycle ahead,
keeps a config index in each tile, keeps the `COLUMNS` floor as a flag, and
moves the capture readout FIFO's EBR to the SDRAM side.

## Release round, RTL of 7a374b2 (r91 to r94)

These are the four seeds of the release run (`runs/release`), `make -k -j4
full` from a clean checkout of 77f600d, whose RTL and flow are those of
7a374b2. The same netlist had been placed and routed from the working tree
before the release run, and the release run gave the same report on every
seed, to the last figure of `tools/timing_report.py`. This round made the
three changes that the sixth round's paths pointed to.
The tile registers send the four coefficient parity bits from registers
with the write data, so no shared parity tree sits between a register and
the lane RAMs. The system registers select their own register from
flip-flops decoded in the first cycle of a request, so their read
multiplexer is three LUTs deep instead of eight, and a local register
answers one cycle later. A register slice beside the capture readout FIFO
keeps the FIFO's read handshake local, and the words reach the bridge from
its output register. Seeds 1, 3 and 4 met every clock, hold and every
crossing bound. Seed 2 missed clk_sys by 2.7 %.

| Clock | Target MHz | Seed 1 (r91) | Seed 2 (r92) | Seed 3 (r93) | Seed 4 (r94) |
|---|---|---|---|---|---|
| clk_sol | 75 | 90.22 | 97.02 | 85.79 | 92.82 |
| clk_sys and clk_sys90 | 125 | 126.09 | 121.57, missed | 126.18 | 135.34 |
| clk_mem and clk_mem_pin | 100 | 112.51 | 117.21 | 116.24 | 113.95 |
| clk_dac | 50 | 122.97 | 136.46 | 129.87 | 126.21 |
| clk_rx (RGMII RXC) | 125 | 201.01 | 150.88 | 171.73 | 165.73 |
| worst hold slack, ns | | +0.464 | +0.471 | +0.471 | +0.471 |
| crossing paths over their bound | | 0 | 0 | 0 | 0 |
| verdict of `tools/timing_report.py` | | pass | fail | pass | pass |

Against the sixth round clk_sys gained 6 to 13 MHz on every seed, clk_sol
came back to 86 to 97 MHz, and clk_mem kept its margin. The worst clk_sys
path of seeds 1, 3 and 4 is now the refusal logic of a `CONTROL` write into
the domain reset hold counters (7.4 to 7.9 ns, 7 cells). Seed 2's runs
through the network transmitter's header multiplexer, whose LUTs for the
IP address bits were placed 20 rows away by the system registers that hold
`IP_ADDRESS`, so the path leaves the stack and comes back (two 2.0 ns hops).

```
r92  clk_sys 8.23 ns (6.52 routing, 6 cells)  u_net.u_tx header word (19,47) -> (9,69) -> u_net.u_tx.lookahead (21,52)
r91  clk_sys 7.93 ns (6.02 routing, 7 cells)  status synchronizer (34,45) -> CONTROL refusal -> hold counter (33,45)
r93  clk_sol 11.66 ns (9.53 routing, 8 cells) u_tile1.registers.req_addr (91,36) -> u_tile1.registers.row_mode (77,55)
r91  clk_mem 8.89 ns (6.64 routing, 7 cells)  u_ring.step_end (43,47) -> u_code_buffer.room_near (67,41)
```

A registered copy of `IP_ADDRESS` inside the transmitter would keep the
header multiplexer in the stack. It is not made, because the committed seed
and two others meet every clock at this RTL.

The release round's picture of r91 is replaced by that of r121 above.

## Sixth round, registered bus response, MDIO strobes, capture buffer (r81 to r84)

The release round's worst paths pointed at three structures, and this round
changed each of them. The bus stage now registers the response as well as the
request, and decodes the target of a request as it takes it, so the path
from the system registers to the bridge starts and ends at flip-flops. The
MDIO master's bit strobes and bit-index compares come from flip-flops. The
capture ring reads a 32-word buffer beside it instead of the code FIFO by
the output unit (``capture_prefetch``). The netlist also has the frame buffer
fix of design review U7 (frames on word boundaries). It is the RTL of 7a374b2
without three changes that this round led to (below), and was not committed
on its own.

| Clock | Target MHz | Seed 1 (r81) | Seed 2 (r82) | Seed 3 (r83) | Seed 4 (r84) |
|---|---|---|---|---|---|
| clk_sol | 75 | 85.97 | 85.33 | 73.84, missed | 87.54 |
| clk_sys and clk_sys90 | 125 | 119.93, missed | 112.92, missed | 114.90, missed | 122.00, missed |
| clk_mem and clk_mem_pin | 100 | 106.17 | 111.97 | 107.00 | 104.78 |
| clk_dac | 50 | 124.47 | 130.50 | 135.81 | 130.91 |
| clk_rx (RGMII RXC) | 125 | 188.22 | 172.29 | 194.40 | 179.15 |
| worst hold slack, ns | | +0.471 | +0.462 | +0.471 | +0.237 |
| crossing paths over their bound | | 0 | 0 | 0 | 0 |

clk_mem now meets on every seed, with 4.8 to 12.0 % to spare, against two
misses in the release round. clk_sys got worse. With the response and the
decode registered, the placer spread the stage's registers along the line
from the system registers to the bridge, and the deepest logic left is the
system registers' own read multiplexer, eight LUTs from the 20-bit offset
compares to the response register (seeds 2 and 3). Seed 1's worst path runs
from the readout FIFO's read pointer through the valid and ready of the
capture readout to a LUT by the bridge's word input and back, and seed 4's
through the refusal logic of a ``CONTROL`` write into the hold counters.

```
r82  clk_sys 8.86 ns (6.73 routing, 8 cells)  u_bus_stage.down_req (30,67) -> system register read data (20,53)
r81  clk_sys 8.34 ns (6.09 routing, 7 cells)  u_readout_fifo read pointer (12,44) -> (13,61) -> u_readout_fifo.read_gray (12,45)
r83  clk_sol 13.54 ns (12.47 routing)         u_tile1.registers.coef_wdata (100,50) -> parity LUT (7,68) -> lane RAM DIA8 (114,46)
```

Seed 3 missed clk_sol on the coefficient write of tile 1. Each lane forms
the parity bit of each byte from the write data, synthesis merged the 12
identical parity trees of the tile into one, and the placer put that tree
by the lane at the left end of the band, so the write data crossed the die
twice. The next round takes the parity from a register in the tile
registers, selects the system registers' local register from flip-flops
decoded in the first cycle of a request, and puts a register slice beside
the readout FIFO, so that its read handshake stays local.

## Previous release round, RTL of 8770bcf (r71 to r74)

These are the four seeds of the release run (`runs/release`), `make -k -j4
full` from a clean checkout of da7ad8a, whose RTL and flow are those of
8770bcf. A first run from a clean checkout of 8770bcf itself gave the same
report on every seed, to the last figure of `tools/timing_report.py`. Against the fifth round the netlist
adds the registered links around the bridge (a register stage at the system
registers, registered responses, readout words and flags), the bridge's and
the frame buffer's block RAMs read through their output registers, the
32-entry descriptor queue, the gigabit-only PHY management and the
registered PHY-lost and host-silent levels. Seed 4 met every clock, hold
and every crossing bound. Seeds 1 to 3 missed clk_sys by 1.8 to 2.6 % and
seeds 1 and 2 missed clk_mem by 1.5 and 3.1 %, so the committed seed,
seed 1, does not meet every clock.

| Clock | Target MHz | Seed 1 (r71) | Seed 2 (r72) | Seed 3 (r73) | Seed 4 (r74) |
|---|---|---|---|---|---|
| clk_sol | 75 | 88.79 | 84.90 | 88.43 | 86.52 |
| clk_sys and clk_sys90 | 125 | 122.80, missed | 121.83, missed | 122.35, missed | 130.36 |
| clk_mem and clk_mem_pin | 100 | 98.53, missed | 96.92, missed | 105.97 | 114.97 |
| clk_dac | 50 | 128.09 | 126.74 | 116.77 | 128.12 |
| clk_rx (RGMII RXC) | 125 | 191.09 | 161.76 | 176.37 | 194.36 |
| worst hold slack, ns | | +0.471 | +0.464 | +0.462 | +0.462 |
| crossing paths over their bound | | 0 | 0 | 0 | 0 |
| placement, routing, s (first run) | | 356, 1,846 | 322, 1,714 | 307, 1,625 | 301, 1,435 |
| verdict of `tools/timing_report.py` | | fail | fail | fail | pass |

clk_sys90 and clk_mem_pin drive only output registers with constant data,
so nextpnr finds no interior path on them and checks their derived
constraint. After packing the image uses 57,445 of 83,640 LUT cells (69 %),
46,663 flip-flops (56 %), 115 block RAMs, 106 multipliers, 8 global buffers,
107 I/O pins and 62 I/O logic cells, the same on every seed.

The worst clk_sys paths are no longer between the bridge and the stack.
They run from the new bus register stage into the bridge's view of the
response, 20 rows apart (seeds 1 and 3), and through the MDIO master's bit
timer, a compare on a carry chain 12 logic cells deep (seed 2):

```
r71  clk_sys 8.14 ns (6.44 routing)  u_bus_stage.down_req (29,68) -> u_bridge.view (19,49)
r72  clk_sys 8.21 ns (5.22 routing)  u_phy.u_mdio.bit_start, 12 logic cells, (9,44) -> (8,43)
r73  clk_sys 8.17 ns (6.26 routing)  u_bus_stage.down_req (33,67) -> bus_rsp (41,62)
```

The worst clk_mem paths run between the capture code FIFO's read side and
the capture ring, 40 to 50 columns apart: the readout FIFO's RAM, anchored
by the RGMII pins since the fifth round, draws the ring and the SDRAM
controller to the left, while the code FIFO's distributed RAM stays by the
output unit that writes it.

```
r71  clk_mem 10.15 ns (7.77 routing)  u_capture.u_core.u_code_fifo.read_next (87,38) -> u_capture.u_core.u_ring.write_mark (46,57)
r72  clk_mem 10.32 ns (8.61 routing)  u_capture.u_core.u_ring.step_end (38,50) -> u_capture.u_core.u_code_fifo.read_data (85,40)
```

The next fixes follow from these paths and are not made: the bus register
stage placed by the bridge, whose side of the response it registers, or a
second register on the response; the MDIO bit timer as a down-counter with
a registered terminal count; and a register on each side of the code FIFO's
read handshake, or the code FIFO anchored with the ring. clk_sys was
attempted three times with a reason from the reports each time: the
register slice between the stack and the bridge (third round, 101.7 to
110.6 MHz), the block RAM anchors by the RGMII pins (fifth round, 104.2 to
112.9 MHz) and the registered links with the RAM output registers (this
round, 121.8 to 130.4 MHz).

## Fifth round, netlist of 93f60f5 with the floorplan of 839f803 (r61 to r64)

The fourth round showed two causes, both in block RAMs that the floorplan
left free. The RAMs of each tile's own logic (register, map and live-value
memories) landed up to 50 rows from the logic around them, and the worst
clk_sol path of every seed ran into or out of one of them:

```
r54  clk_sol 12.09 ns  u_tile0.registers.map_memory.1.0 (33,70) -> u_tile0.sequencer.coef_addr (104,20)
r52  clk_sol 12.71 ns  u_tile1.inputs.config_index (66,62) -> u_tile1.registers.live_memory_a (75,22)
```

The capture readout FIFO, which the fourth round placed by the SDRAM pins,
took its clk_sys read side across the die from the bridge, and their
combinational handshake became the worst clk_sys path of every seed (11.3
to 12.1 ns, three quarters routing). The floorplan now places each tile's
RAMs at the free sites nearest the centre of its lane blocks, and the RAMs
of the network stack, the bridge and the readout FIFO by the RGMII pins,
with the first eight RAM sites of the middle band kept free for them. The
netlist is that of 93f60f5 (the lane control copies and the capture unit
with its held register fields and the output enables in the I/O cells).

| Clock | Target MHz | Seed 1 (r61) | Seed 2 (r62) | Seed 3 (r63) | Seed 4 (r64) |
|---|---|---|---|---|---|
| clk_sol | 75 | 86.60 | 88.94 | 92.11 | 90.84 |
| clk_sys | 125 | 104.18, missed | 110.27, missed | 112.91, missed | 107.19, missed |
| clk_mem | 100 | 118.41 | 116.96 | 119.43 | 108.90 |
| clk_dac | 50 | 134.34 | 122.43 | 135.61 | 129.13 |
| clk_rx (RGMII RXC) | 125 | 178.51 | 172.47 | 167.93 | 187.41 |
| worst hold slack, ns | | +0.462 | +0.462 | +0.462 | +0.462 |
| routing, s | | 1,514 | 2,351 | 1,580 | 1,693 |

clk_sol met its target on every seed with 15 to 23 % to spare, above the
80 MHz aim, and clk_mem and clk_dac met theirs. Every crossing path stayed
inside its own bound (the timing report now checks each of the 94,000
endpoints of nextpnr's detailed timing against its entry of
`flow/crossings.toml`); the one endpoint the report could not match, the
PHY-lost level into clk_sol, came through logic in this netlist and is
registered in clk_sys from 941845d on. Hold passed on every clock. The worst
clk_sys paths now run from the bridge's bus request into its response RAM
or the posted queue's staging register, 9.1 to 9.6 ns with 6.7 to 7.3 ns of
routing, and on r63 inside the readout FIFO's read pointer logic (8.86 ns):

```
r61  clk_sys 9.60 ns (7.28 routing)  u_bridge.bus_req (31,64) -> u_bridge.response_ram (10,46)
r64  clk_sys 9.33 ns (7.20 routing)  u_bridge.bus_req (26,64) -> u_sol_crossing.stage (35,44)
```

Those links are registered at both ends and the bridge's RAMs read through
their output registers from 8770bcf on, which the release round places.

## Fourth round, netlist of 29b2736 (r51 to r54)

With a copy of the column control in every lane (the netlist check of
`tools/check_copies.py` now shows every lane with its own registers) the
clk_sol path from one lane's first-column flag to another lane's alignment
reset is gone, and clk_sol rose on seeds 2 and 4 from 72.0 and 69.4 to 78.7
and 82.7 MHz. The same round tried the first block RAM anchors: the
network stack and bridge by the RGMII pins and the capture readout FIFO by
the SDRAM pins. The second was a mistake, described above, and clk_sys fell
to 82.6 to 88.3 MHz.

| Clock | Target MHz | Seed 1 (r51) | Seed 2 (r52) | Seed 3 (r53) | Seed 4 (r54) |
|---|---|---|---|---|---|
| clk_sol | 75 | 82.65 | 78.71 | 78.66 | 82.72 |
| clk_sys | 125 | 88.32, missed | 86.39, missed | 85.95, missed | 82.62, missed |
| clk_mem | 100 | 108.01 | 116.46 | 107.97 | 111.35 |
| clk_dac | 50 | 125.98 | 119.26 | 135.35 | 123.21 |
| clk_rx (RGMII RXC) | 125 | 176.21 | 175.78 | 171.50 | 177.30 |

This round predates the detailed timing report, so its hold was not
analysed and its crossings were checked per pair of clocks. The SDRAM data
output enable still sat in the fabric and reached its pads in 8.5 to 9.4 ns
against the 9 ns pad bound of the time.

Region constraints for the network and capture units were not tried again.
The first attempt (r35) hung in the placer, and reading the strict
legaliser of nextpnr 0.11 shows why: it searches for a site in a window
around the cell's solved position and only clamps that window to the
region, so a cell solved far outside its region is tried many thousands of
times before the window reaches the region, and 10,000 such cells did not
place. The block RAM anchors pull the same units into place without it.

## Third round, commit 03cd7f9

With the register slice between the network stack and the bridge, all four
seeds routed again, in 14 to 19 minutes of routing. clk_sys rose by 7 to 13
MHz on every seed but still missed, clk_sol met its target on seeds 1 and 3
and missed on seeds 2 and 4, and seed 4 went 0.25 ns over the bound of the
clk_sys to clk_mem crossing. This is the last run of the session, so
neither the committed seed nor any other meets every clock.

| Clock | Target MHz | Seed 1 (r41) | Seed 2 (r42) | Seed 3 (r43) | Seed 4 (r44) |
|---|---|---|---|---|---|
| clk_sol | 75 | 76.11 | 72.04, missed | 79.26 | 69.41, missed |
| clk_sys | 125 | 110.63, missed | 104.65, missed | 110.02, missed | 101.74, missed |
| clk_mem | 100 | 130.11 | 134.48 | 139.51 | 128.62 |
| clk_dac | 50 | 121.77 | 132.77 | 126.33 | 122.84 |
| clk_rx (RGMII RXC) | 125 | 172.92 | 173.07 | 193.50 | 175.53 |
| clk_sys to clk_mem crossing, bound 8.0 ns | | 7.56 | 7.45 | 7.00 | 8.25, over |

No routed seed had a hold violation, and every other crossing stayed inside
its bound. After packing the image used 56,795 of 83,640 LUT cells (67 %),
45,565 flip-flops (54 %), 115 block RAMs, 106 multipliers and 8 global
buffers.

The worst clk_sys paths moved into the bridge and the slice's own control:
the bridge's transmit state into its packet read address (r41, 9.04 ns), the
slice's free flag into the stack's read-ahead (r42, 9.56 ns), the bridge's
bus request into the posted queue's staging register (r43, 9.09 ns) and the
bridge's parse hand-over into the slice's enable (r44, 9.83 ns), each with
three quarters of it routing between the bridge in the middle of the die
and the stack by the RGMII pins.

The worst clk_sol path on three seeds runs from the first-column flag of one
lane to the synchronous reset of the alignment registers of another lane of
the same tile:

```
Info:   clk-to-q  0.46  0.46 Source u_tile1.pairs[2].pair_unit.g_lane[1].lane_unit.first_TRELLIS_FF_Q.Q
Info:      setup  0.36 14.41 Source u_tile1.pairs[1].pair_unit.g_lane[1].lane_unit.term_shift_5_TRELLIS_FF_Q_1.LSR
Info: 3.06 ns logic, 11.35 ns routing
```

The lanes of a tile get identical column control, so synthesis merged their
identical control registers into one, which then drives lanes on both sides
of a band. Keeping a copy per lane pair (a keep attribute on the control
stages, or the flag registered next to its loads) is the next fix, not yet
made. In the second round the same family of paths limited clk_sol to 82.3
to 85.4 MHz, so the loss in this round is the placement of seeds 2 and 4,
not the slice.


## Second round, commit c89b77c

With the three fixes of the first round, all four seeds routed, in 18 to 37
minutes of routing each, against one of four before. clk_sol,
clk_mem, clk_dac and clk_rx met their targets on every routed seed, and
every crossing stayed inside its bound. clk_sys missed 125 MHz on all of them.

| Clock | Target MHz | Seed 1 (r31) | Seed 2 (r32) | Seed 3 (r33) | Seed 4 (r34) |
|---|---|---|---|---|---|
| clk_sol | 75 | 84.22 | 82.33 | 85.37 | 84.03 |
| clk_sys | 125 | 98.09, missed | 97.64, missed | 95.30, missed | 91.84, missed |
| clk_mem | 100 | 116.31 | 138.05 | 127.65 | 134.34 |
| clk_dac | 50 | 133.01 | 125.02 | 126.55 | 133.28 |
| clk_rx (RGMII RXC) | 125 | 182.02 | 167.93 | 172.44 | 163.61 |

nextpnr reported no hold violations on any routed seed. The worst clk_sys
path on every seed ran from the network stack's delivery state through the
bridge's ready and back into the stack's read-ahead, 23 rows up the die and
back:

```
Info:   clk-to-q  0.46  0.46 Source u_net.u_deliver.issue_LUT4_Z_A_TRELLIS_FF_DI_Q_LUT4_Z_B_TRELLIS_FF_Q.Q
Info:    routing  1.99  4.09 Net u_bridge.pair_read_LUT4_D_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C_Z[3] (58,60) -> (59,37)
Info:    routing  1.61  5.91 Net u_bridge.header_good_LUT4_A_C_LUT4_D_Z[3] (59,37) -> (59,60)
Info:      setup  0.00 10.49 Source u_net.u_deliver.issue_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q_1.DI
Info: 2.54 ns logic, 7.95 ns routing
```

The fix is a register slice between the two (`rtl/stream_register.sv`,
commit 03cd7f9), so both directions of the handshake leave from
flip-flops. The worst clk_sol paths were a switch-group comparison of tile 0
(12.15 ns, 9.81 ns of it routing) and the reset of a lane's alignment
register (11.71 ns), both passing.

| Crossing | r31 | r32 | r33 | r34 | Bound ns |
|---|---|---|---|---|---|
| clk_dac to clk_sol | 1.05 | 1.12 | 1.53 | 1.08 | 6.0 |
| clk_sol to clk_sys | 2.79 | 3.09 | 2.69 | 2.76 | 7.0 |
| clk_sol to clk_dac | 2.90 | 2.65 | 2.57 | 2.73 | 13.0 |
| clk_sys to clk_sol | 5.24 | 4.92 | 5.00 | 4.63 | 13.0 |
| clk_sol to clk_mem | 6.98 | 5.08 | 6.26 | 4.88 | 10.0 |
| clk_mem to clk_sys | 4.01 | 3.80 | 4.16 | 5.22 | 8.0 |
| clk_sys to clk_mem | 7.20 | 7.50 | 7.27 | 7.24 | 8.0 |
| clk_rx to clk_sys | 3.56 | 3.69 | 3.48 | 4.00 | 8.0 |
| clk_sys to clk_rx | 3.97 | 4.63 | 4.06 | 3.38 | 8.0 |

A fifth run of seed 1 (r35) added region constraints that kept the network
stack and bridge (10,183 cells) in columns 0 to 40 by the RGMII pins and the
capture unit (2,305 cells) in columns 86 to 125 by the SDRAM pins. Its first
analytical placement iteration did not finish in 16 minutes, where the
other runs take 17 seconds, so it was stopped and the floorplan keeps
locking only the lane blocks.


## First round, commit f508381

Only seed 3 routed (r23, 40 minutes of routing). clk_sys missed 125 MHz by
20 %, every other clock passed.

| Clock | Target MHz | r23 routed MHz | Margin |
|---|---|---|---|
| clk_sol | 75 | 80.80 | +7.7 % |
| clk_sys | 125 | 100.16 | -19.9 %, missed |
| clk_mem | 100 | 122.91 | +22.9 % |
| clk_dac | 50 | 123.92 | +148 % |
| clk_rx (RGMII RXC) | 125 | 189.79 | +52 % |

| Seed | Run | Outcome |
|---|---|---|
| 1 | r21 | 64,765 of 255,254 arcs left after 959 s of routing and 64,856 after 1,523 s, stopped |
| 2 | r22 | 166,851 arcs left after 901 s and 167,428 after 1,841 s, stopped |
| 3 | r23 | routed, clk_sys missed |
| 4 | r24 | 234,566 arcs left after 211 s and 224,569 after 1,906 s, stopped |

The worst clk_sys path ran from the bridge's bus request through the bus
decode and the posted crossing's entry mux into the queue's distributed RAM:

```
Info:   clk-to-q  0.46  0.46 Source u_bridge.bus_req_TRELLIS_FF_Q_40.Q
Info:      setup  0.00  9.98 Source u_sol_crossing.u_queue.memory.0.13$DPRAM_COMB0.WD
Info: 2.33 ns logic, 7.65 ns routing
```

The worst clk_sol path was the topology map's block RAM output to the
coefficient address register of the sequencer (12.38 ns, 5.05 ns of it the
RAM's clock-to-output), which passes. The input multiplier's rounding, the
worst clk_sol path of the first routed run without the new units (12.40 ns),
is no longer among the worst after its two rounding stages.

A router2 run on the same netlist with its congestion heatmap (r25h,
iteration 8, 8,236 wires overused) put 3,285 of 16,684 congestion counts in
the row results of tile 0 and 1,028 in those of tile 1, on the select
registers of the output unit's two read ports (`out_select_a`, `out_select_b`),
and the solver reset was the most congested net outside them.

Three fixes followed, each in the next netlist: a register in front of the
posted queue (3e01c04), the solver reset on a global buffer (8815a14), and
the output unit's row reads in two stages, per lane pair and then across
pairs (c89b77c).

Crossings of r23, the worst routed delay per pair of clocks against its
bound:

| From | To | Worst routed delay ns | Bound ns | Result |
|---|---|---|---|---|
| clk_dac | clk_sol | 0.90 | 6.0 | pass |
| clk_sol | clk_sys | 2.63 | 7.0 | pass |
| clk_sol | clk_dac | 2.93 | 13.0 | pass |
| clk_sys | clk_sol | 4.18 | 13.0 | pass |
| clk_sol | clk_mem | 6.82 | 10.0 | pass |
| clk_mem | clk_sys | 3.72 | 8.0 | pass |
| clk_sys | clk_mem | 7.41 | 8.0 | pass |
| clk_rx | clk_sys | 2.00 | 8.0 | pass |
| clk_sys | clk_rx | 3.99 | 8.0 | pass |
| clk_mem | clk_sol | 3.80 | none | the reset link of the capture code FIFO, not bounded |
| clk_dac | clk_sys | 2.39 | none | not bounded |

### Utilization

After packing the image used 56,279 of 83,640 LUT cells (67 %), 44,414
flip-flops (53 %), 115 of 208 block RAMs, 106 of 156 multipliers, 7 global
buffers and 107 I/O pins. Per unit against the plan, from the out-of-context
syntheses of `runs/ooc_units` (LUT4 with a CCU2C as two):

| Unit | Count | Measured as | LUTs planned | LUTs | EBR planned | EBR | MULT18 planned | MULT18 |
|---|---|---|---|---|---|---|---|---|
| Dot-product lane | 24 | lane pair x 12 | 37,700 | 34,500 | 96 | 96 | 96 | 96 |
| Tile sequencer, topology select, input formation, coupling | 2 | (tile with stand-in lanes - 354) x 2 | 4,100 | 9,840 | 16 | 14 | 8 | 8 |
| Gate sampler and duty averaging | 1 | gate_sampler | 1,500 | 579 | 0 | 0 | 0 | 0 |
| DAC links, scaling, encoder emulation, trip | 1 | output_unit | 1,500 | 2,346 | 0 | 0 | 2 | 2 |
| Gigabit MAC and UDP bridge | 1 | net_stack + udp_bridge | 3,000 | 4,881 | 4 | 4 | 0 | 0 |
| SDRAM controller, trigger, capture ring | 1 | capture_core | 2,500 | 1,337 | 4 | 1 | 0 | 0 |
| Register bus, clocks, resets, health | 1 | system_regs and the crossings | 1,200 | about 1,300 | 0 | 0 | 0 | 0 |
| Whole image | | lunette_top flat | 51,500 | 52,924 | 120 | 115 | 106 | 106 |

The flat figure is smaller than the sum of the rows, because the flat run
optimizes across the unit boundaries. The tile row figure is from the tile
before its row reads were split in two stages.

The floorplan was not changed for the new units. The worst paths show
where the placer put them: the receive path by the RGMII pins on the left
(x about 25 of 126), the bridge by the register path in the middle of the die
(x 76 to 79), and the capture core's code FIFO at x 83 to 87, about 40
columns from the SDRAM pins on the right. Constraining the bridge or the
capture unit to a region was not tried.



## Before the new units

The first attempts did not route. The placer spread the four multipliers of
a lane over the whole width of the die (one lane had them at columns 5, 9, 74
and 110), so the partial-product nets of every lane crossed the die, and the
placed half-perimeter wirelength was about 870,000. Neither router converged:
router1 still had 255,000 of 280,000 arcs to route after 19 minutes, and
router2 still had 75,000 overused wires after five iterations, at 79 % and
again at 68 % of the LUTs.

We then locked each lane's multipliers and RAMs to four neighbouring sites of
one multiplier row and of the RAM row below it, eight lanes to a row
(`flow/floorplan.py`, run before placement). The lane logic follows its
blocks. The placed wirelength halved to about 415,000, and the placement
estimate of clk_sol rose from 45 to 69 MHz.

| Run | Netlist | Placer, router | Placed wirelength | Outcome |
|---|---|---|---|---|
| r0 | first RTL, wide LUTs, 66,600 LUT cells (79 %) | static | | RAM overlap stuck at 33 % after 2,400 iterations, stopped |
| heap | first RTL, `-nowidelut` | HeAP, router1 | 914,000 | 255,000 arcs left after 19 minutes, stopped |
| static | first RTL, `-nowidelut` | static | | RAM overlap stuck at 40 %, stopped |
| nolutram | first RTL, `-nolutram` | static | | RAM overlap stuck at 34 %: the block RAMs, not distributed RAM, stop the static placer |
| heap_r2 | first RTL | HeAP, router2 | 913,000 | 71,000 overused wires after 5 iterations, stopped |
| r3 | lane at 1,840 LUTs, 57,900 LUT cells (69 %) | HeAP, router2 | 872,000 | 77,000 overused wires after 5 iterations, stopped |
| r4 | and the smaller tile, 57,000 LUT cells (68 %) | HeAP, router2 | 917,000 | 76,000 overused wires after 4 iterations, stopped |
| r7 | r4 with the floorplan | HeAP, router2 | 415,000 | overuse fell to 8,800 and then rose again, stopped after 24 iterations |
| r8 | r4 with the floorplan | HeAP, router1 | 415,000 | routed in 25 minutes, clk_sys 122.4 MHz of 125, the other clocks met |
| r11 | commit 99b790e with the floorplan | HeAP, router1 | 392,000 | 84,000 arcs left after 28 minutes of routing and slowing, stopped |
| r12 | r11's netlist, seed 2, `--placer-heap-beta 0.75` | HeAP, router1 | 394,000 | 87,000 of 255,000 arcs left after 36 minutes of routing, stopped |
| r13 | r11's netlist, seed 1, `--placer-heap-beta 0.75` | HeAP | | the placer printed the same figures as r11 at every iteration, so the option changed nothing here, stopped |
| r13h | r11's netlist, seed 1 | HeAP, router2 with heatmap | 392,000 | 8,400 overused wires at iteration 11, 14,700 at iteration 28, stopped. The heatmap put the congestion in the row results of the tiles |
| r10 | r4 with the floorplan, seed 2 | HeAP, router1 | 391,000 | placed, but router1 still had 220,000 of 255,000 arcs after 23 minutes of routing and slowed to 3 minutes per 1,000 iterations, stopped |

The placement estimates before routing, in MHz:

| Clock | Target | r4, no floorplan | r8, floorplan |
|---|---|---|---|
| clk_sol | 75 | 44.6 | 68.7 |
| clk_sys | 125 | 44.8 | 99.9 |
| clk_dac | 50 | 161.8 | 128.1 |
| clk_rx | 125 | 195.5 | 160.0 |

## Not checked

The `CONTROL` refusal path that the release round named is not changed in
the netlists of the grown rounds, so the effect of its fix on timing is not
measured here.

nextpnr gives no pad timing on this device, so the pin paths are covered by
the interface budgets of the specification (section Interface timing), whose
device and board figures are assumed. Hold is checked from nextpnr's minimum
arrivals with zero clock skew on the global network. The word crossings
through distributed RAM and the PLL lock inputs have no routed figure,
because nextpnr has no timing arc through them. No gate-level simulation of
a routed design was run; the netlist smoke test simulates the synthesized
netlist. The bitstreams are not committed.
