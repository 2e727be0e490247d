# Whole design, place and route

The whole image (`lunette_top`, both tiles with 24 lanes, the gate sampler,
the output unit, the receive path and loader, clocks, resets and safety) was
synthesized with `synth_ecp5 -nowidelut` and placed and routed with
nextpnr-ecp5 0.11 for the LFE5U-85F, speed grade 7, CABGA554, with the
committed LPF. No run used `--timing-allow-fail` or an allow-unconstrained
option.

RESULT_SECTION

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
| r8 | r4 with the floorplan | HeAP, router1 | 415,000 | R8_OUTCOME |
| r10 | r4 with the floorplan, seed 2 | HeAP, router1 | | R10_OUTCOME |

The placement estimates before routing, in MHz:

| Clock | Target | r4, no floorplan | r8, floorplan |
|---|---|---|---|
| clk_sol | 75 | 44.6 | 68.7 |
| clk_sys | 125 | 44.8 | 99.9 |
| clk_dac | 50 | 161.8 | 128.1 |
| clk_rx | 125 | 195.5 | 160.0 |

![placement of r8](placement.png)

The picture shows the occupancy of every tile (darker is fuller). The white
bands are the multiplier and RAM rows. The lane blocks are visible in the
upper rows, eight to a band.

## Not checked

UNCHECKED_SECTION
