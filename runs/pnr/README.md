# Whole design, place and route

The whole image (`lunette_top`, both tiles with 24 lanes, the gate sampler,
the output unit, the receive path and loader, clocks, resets and safety) was
synthesized with `synth_ecp5 -nowidelut` and placed and routed with
nextpnr-ecp5 0.11 for the LFE5U-85F, speed grade 7, CABGA554, with the
committed LPF. No run used `--timing-allow-fail` or an allow-unconstrained
option.

## Result

Run r8 routed the whole design at the RTL of commit a42b989 (seed 1, default
placer, router1, the floorplan of `flow/floorplan.py`, which dac17f2 commits)
in 41 minutes: 15 for placement and 25 for routing. clk_sol, clk_dac and the
RGMII receive clock meet their targets. clk_sys missed by 167 ps, so this is
a routed design that does not meet timing on every clock.

| Clock | Target MHz | Achieved MHz | Margin |
|---|---|---|---|
| clk_sol | 75 | 80.63 | +7.5 % |
| clk_sys | 125 | 122.44 | -2.0 %, missed |
| clk_dac | 50 | 134.28 | +169 % |
| clk_rx (RGMII RXC) | 125 | 190.29 | +52 % |
| clk_sys90, clk_mem_pin | 125, 100 | no internal paths, they only clock output cells | |

nextpnr reported no hold violations. The report excerpt is in
`r8_timing.txt` (`tools/timing_report.py` over the run's report and log).

The worst clk_sol path is the rounding of the input-formation multiplier of
tile 1 (12.40 ns, 4.85 ns of logic and 7.55 ns of routing, 40 levels, most of
them carry cells):

```
Info:   clk-to-q  0.46  0.46 Source u_tile1.inputs.multiplier.product_TRELLIS_FF_Q_47.Q
Info:      setup  0.36  12.40 Source u_tile1.inputs.multiplier.result_TRELLIS_FF_Q_22.LSR
Info: 4.85 ns logic, 7.55 ns routing
```

The clk_sys miss is a loop of handshake logic: the receive FIFO's read
pointer, through the loader, which the placer put next to its RAM 19 columns
away, and back to a register by the FIFO (8.17 ns, 6.25 ns of it routing).
The loader takes every byte the FIFO offers, so commit 99b790e makes the FIFO
read on its own valid and passes the bytes to the loader through one
register. A rerun at that commit (r11, seed 1, same floorplan) placed with a
clk_sys estimate of 119.2 MHz against 99.9 before, and was still routing when
this record was written (109,000 of 255,000 arcs left after 19 minutes), so
its routed figures are not recorded here.

The crossings between clocks are not timed by nextpnr. Their worst routed
delays stay inside the bounds that the timebase and the crossings need:

| From | To | Worst routed delay ns | Bound ns | What needs the bound |
|---|---|---|---|---|
| clk_dac | clk_sol | 0.90 | 6.0 | the clk_sol start detector samples a clk_dac toggle directly |
| clk_sol | clk_sys | 2.80 | 7.0 | the step marker must arrive within one clk_sys period |
| clk_sol | clk_dac | 2.10 | 13.0 | code bank and trip synchronizer |
| clk_sys | clk_sol | 7.91 | 13.0 | held data of the register crossing |
| clk_rx | clk_sys | 4.59 | 8.0 | Gray pointers and the RXC monitor |
| clk_sys | clk_rx | 4.22 | 8.0 | Gray pointers |

### Utilization

After packing, r8 used 57,009 of 83,640 LUT cells (68 %), 48,472 flip-flops
(58 %), 107 of 208 block RAMs, 106 of 156 multipliers, 2 of 4 PLLs and 107 I/O
pins. Per unit, from `make units` (each unit synthesized alone at commit
6882299, whose RTL is that of r8):

| Unit | Count | Measured as | LUTs planned | LUTs | Ratio | DPR16X4 | FFs | EBR planned | EBR | MULT18 planned | MULT18 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Dot-product lane | 24 | lane x 24 | 37,700 | 44,160 | 1.17 | 0 | 38,568 | 96 | 96 | 96 | 96 |
| Tile sequencer, topology select, input formation, coupling | 2 | (tile - 12 lane) x 2 | 4,100 | 9,592 | 2.34 | 84 | 6,214 | 16 | 14 | 8 | 8 |
| Gate sampler and duty averaging | 1 | gate_sampler | 1,500 | 579 | 0.39 | 0 | 601 | 0 | 0 | 0 | 0 |
| DAC links, scaling, encoder emulation, trip | 1 | output_unit | 1,500 | 1,434 | 0.96 | 52 | 2,418 | 0 | 0 | 2 | 2 |
| Gigabit MAC and UDP bridge | 1 | rgmii_rx + async_fifo + frame_loader | 3,000 | 535 | 0.18 | 3 | 525 | 4 | 1 | 0 | 0 |
| SDRAM controller, trigger, capture ring | 1 | not built | 2,500 | 0 | n/a | 0 | 0 | 4 | 0 | 0 | 0 |
| Register bus, clocks, resets, health | 1 | lunette_top - rows above | 1,200 | -1,880 | -1.57 | -52 | 146 | 0 | -4 | 0 | 0 |
| Total | | lunette_top flat | 51,500 | 54,420 | 1.06 | 87 | 48,472 | 120 | 107 | 106 | 106 |
| Device share | | | 62 % | 65 % | | | | 58 % | 51 % | 68 % | 68 % |

The negative row is the difference between the flat synthesis and the sum of
the units alone. The flat run removes the read-back multiplexers, because no
register can be read from outside the board until a transmit path exists.


## How it got here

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
| r11 | commit 99b790e with the floorplan | HeAP, router1 | 392,000 | still routing when this record was written |
| r10 | r4 with the floorplan, seed 2 | HeAP, router1 | 391,000 | placed, but router1 still had 220,000 of 255,000 arcs after 23 minutes of routing and slowed to 3 minutes per 1,000 iterations, stopped |

The placement estimates before routing, in MHz:

| Clock | Target | r4, no floorplan | r8, floorplan |
|---|---|---|---|
| clk_sol | 75 | 44.6 | 68.7 |
| clk_sys | 125 | 44.8 | 99.9 |
| clk_dac | 50 | 161.8 | 128.1 |
| clk_rx | 125 | 195.5 | 160.0 |

![placement of seed 1](placement.png)

The picture (`tools/placement_picture.py` over r7's `--placed-svg`, whose
placement r8 shares, because the netlist, seed and floorplan are the same)
shows the occupancy of every tile (darker is fuller). The white
bands are the multiplier and RAM rows. The lane blocks are visible in the
upper rows, eight to a band.

## Not checked

Only seed 1 has routed at the time of writing, so the release rule of the
committed seed and one of three others meeting every clock is not met yet.
The pin paths (`<async>` in the report) have no timing budget, because the
external interfaces' budgets are not worked out and nextpnr gives no pad
timing on this device. Hold is only what nextpnr reports, with zero clock
skew on the global network. No gate-level simulation of the routed design
was run. `ecppack --compress` packed r8's configuration into a 1,488,782-byte
bitstream, which is not committed.
