# Top-level testbench, short run

## Release 2.1, commit 0e76268

`make tb-short` on the RTL of 0e76268 ran 71 scenarios and ended with
`1329 passed, 0 failed` and no listed miss, against 63 scenarios and 1,163
checks at e889c86. The long run of the release 2.1 run ran 74 scenarios and
ended with `1423 passed, 0 failed` (`runs/release`). The new scenarios are
these:

| Scenario | Checks |
|---|---|
| `late_slot1_export`, `late_halt`, `late_after_release` | late 31-column solves with a slot-1 export row, a halt after a late solve, and a late initial step after a solver reset and after a halt, every frame and every read of the other tile's export (`export_values`) against the model |
| `column_table` | both tiles' column tables against the register map, bulk and pair writes landing back to back at the tile |
| `reset_requests`, `reset_release_access`, `pll1_lock_loss`, `reset_fence` | the design review rows Z1 to Z10: domain reset requests at their synchronizers, accesses around a held release, PLL1 lock losses against a capture reset, and the fence after a solver reset that took queued writes |

`slot2_early` runs only by name, from `make tb-slot2-planted`, which passes
when `slot2_margin` fails on the planted early slot-2 read (104 of 208
held) and no check but it and `frames` fails. Every scenario of e889c86
gives the same verdict with the recompiled images, whose coefficients keep
the row sums.

## Grown image, commit 3448add

The grown image (13 lanes, 26 rows, C_max = 30) ran under the top-level
testbench for the first time at 3448add, with the model at 13 lanes and the
cases regenerated for 26 rows. `make tb-short` ran 59 scenarios and ended with
`1084 passed, 0 failed`. `make tb-long` at e34c99b, which changes only the
testbench README, ran 62 scenarios and ended with `1176 passed, 2 failed`.

The bench had assumed the release schedule in four places: the slot frame end
at clk_dac 42, the code bank capture at clk_dac 14, the window of the output
register writes around cycle 2 and the code bank edge of the capture check.
All of them now follow `OUT_START` as `lunette_pkg` derives it from C_max, so
the frames end at clk_dac 45 at the pins. The fault injection reaches the
lone lane (lane 12) too.

| Figure | Release (7a374b2) | Grown |
|---|---|---|
| clk_sol cycles a step | 75 | 75, every step of every scenario (`timebase`) |
| longest solve, `2C + Lp` | 70 of 75 | 74 of 75 (C = 30), last result at the edge that ends cycle 5 of the next step (`solve`) |
| window's first sample to frame end | 2,856 ns | 2,916 ns on every step (`latency`) |
| latest gate edge to frame end | | 2,924 ns (`full_tile`, `full_tile_link_sums`) |
| other tile's export to input 0 | 3 edges | 1 edge (`export_margin`) |
| slot-2 row at column n1 = 2 | | 1 edge (`slot2_column_two`) |
| capture and readout, `tb-long` | 32.000 MB/s | 32.000 MB/s, 31,250 packets a second |
| host watchdog trip after 10 ms, `tb-long` | 400.3 ns | 400.3 ns |
| overrun check to trip pin, to last safe frame end | | 26.7 ns, 640.0 ns (`overrun_in_step`) |

The two failures of that long run were the frames of `overrun_in_step` after
its overrun is cleared. After two solves of C = 31 on tile 1 of back_to_back
the codes of channels 3, 8 and 9 differed from the model by one, 13 frames in
the 300 steps after the restore, from step 73 of the run on:

```
FAIL overrun_in_step.frames: 44175 of 44193 held
    window 2404 (model step 73) channel 3: expected 33D998, got 33D999
    window 2405 (model step 74) channel 8: expected 302668, got 302667
```

The short run checked only 40 steps after the restore and missed them, so the
scenario now runs 300 steps in both runs. The cause was in the model. After a
31-column solve the tile keeps its late slot-2 rows and writes them two edges
later. Slot-1 columns 0 to 3 and input 0 of the next solve therefore still
see the rows of the solve before the late one, and the export is taken a step
later, where the model had given both the late rows at once. The model
now follows the RTL, the specification states the rule (section Late results),
and the check left `tests/cases/tb_listed_misses.txt`. In the release 2.0 run
`make tb-long` ended with `1257 passed, 0 failed` and no listed miss
(`runs/release`).

`commit_at_switch` meets the topology switch with 10 of its 12 commits in the
short run. The two others land in a solve whose topology does not change,
because a switch group that follows its sense rows can switch some steps
after its gates. `solve_74` and `slot2_column_two` raise the full tile to 30
columns themselves, because the regenerated `full_tile` case has 28.


At 7a374b2, the RTL of the release, `make tb-short` ran 54 scenarios and
ended with `923 passed, 0 failed` and no listed miss, the same count as at
the previous release commit 8770bcf. The changes between them (the bus
stage's registered response, the system registers' select, the MDIO strobes,
the capture buffer and readout slice, the frame layout and the registered
coefficient parity) added no scenario and changed three figures: a load
takes a little longer (below), the latest refused commit of
`commit_across_reset` is answered 133 ns after the release instead of 117 ns,
and `rxc_stop` ends the safe frame at most 838.0 ns after the last RXC edge
(design review V6). The long run of the release (`make tb-long`,
`runs/release`) passed 1,014 checks.

## Earlier run, commit cb0c57c

`make tb-short` at commit cb0c57c ran the 42 scenarios of the self-checking
top-level testbench (Verilator 5.046, `--timing`, our own PLL, IDDRX1F,
ODDRX1F and SDR SDRAM models) against the bit-exact C++ model. The board is
driven only through its pins: PWM on the gate inputs, and Ethernet frames on
the RGMII receive pins carrying the UDP protocol, with every frame the board
sends decoded from the RGMII transmit pins and checked. It ended with
`720 passed, 0 failed` and no listed miss (`tests/cases/tb_listed_misses.txt`
is empty). The run took 80 s of wall time on four processes for 55 ms of
simulated time, after a build of about 2 minutes. The same run at commit
c89b77c, after the posted queue's staging register, the solver reset's
global buffer and the DAC row reads in two stages, ended the same way,
`720 passed, 0 failed`, with the same latency figures.

| Scenario | What it checks beyond every frame, every count and the SDRAM rules |
|---|---|
| buck, inverter_rl, back_to_back, full_tile, full_tile_link_sums, ladder, ladder_exact | the circuits, loaded through bulk writes, live frames the majority |
| buck_load_step, inverter_load_step | the case's live load step replayed through the bridge, moved from step 50,000 to step 100 of the run |
| latency, commit, solver_reset, rxc_stop, rxc_plus_100ppm, rxc_minus_100ppm, faults, control_in_reset | as before the bridge, now over UDP |
| register_rules | COLUMNS and coefficient rules, and coefficient reads refused on a running tile |
| network_reset, network_reset_load, network_reset_readout | a network reset alone, in a bulk load and in a readout |
| arp_icmp, foreign_frames, session_rules, health, identity | ARP and ICMP answers, frames not for the board counted, the session rules, the health registers |
| cx_* (eight) | every counterexample of the protocol models |
| capture_ring, capture_triggers, capture_reset, capture_reset_load, capture_across_resets | the ring against the DAC pins, each trigger kind, capture resets and the other domains' resets during capture |
| encoder | the encoder lines at every clk_sol cycle against the model |
| phy_100 | link at 100 Mb/s: trip and PHY clock lost |
| reset_boundaries | an access taken in the first cycle after each domain's release |

Figures from the log:

```
PASS full_tile.load: 1 of 1 held, 33064 words in 1171 requests, 4871.0 us, 147 ns per word
PASS full_tile.frames: 156897 of 156897 held, 78608 with live codes, 77936 tripped, 16 while the trip changed, 3525 gate pin changes
PASS latency.r4_worst_edge: 3 of 3 held, 200 steps, worst gate edge to frame end 2.856 us
PASS commit.r5_commit: 4 of 4 held, writes landed in steps 1148 to 1149 (cycles 64 to 18), commit in step 1150
PASS buck_load_step.events: 2 of 2 held, 1 events moved from step 50000 to step 100 of the run
PASS register_rules.coefficient_read_refused: 2 of 2 held, 6 of 6 reads refused with status 3, 480 channel frames after them match the model
PASS network_reset_readout.network_reset_in_readout: 8 of 8 held, 2 packets before the reset, none after, epoch 2 to 4
PASS capture_ring.capture_ring: 12 of 12 held, 316 steps written from step 349, 316 match the pins, 16 packets read, 57 refreshes
PASS encoder.encoder: 261 of 261 held, 256 steps (19200 clk_sol cycles) compared, 0 differ, 840 A or B edges, 6 index pulses, up to 8 moves a step, edges at least 9 cycles apart
PASS phy_100.phy_100: 6 of 6 held, trip 172.0 ns after the switch, NET_STATUS 1B, FAULT 040
PASS reset_boundaries.boundary_capture: 66 of 66 held, 62 attempts, 0 refused, 62 taken, one taken in the first cycle after the release at request phase 0 and reset shift 21
PASS reset_boundaries.boundary_solver: 224 of 224 held, 111 attempts, 1 refused, 110 taken and landed in clk_sol, one taken in the first cycle after the release at request phase 1 and reset shift 14
PASS faults.arithmetic_trip: 4 of 4 held, fault in window 355, trip 186.7 ns into the solve step, safe frame ends 800.0 ns into it
```

The frame end lies 2,856 ns after the first sample of its window on every
step of every case, as before the network units joined. The arithmetic trip
comes 26.7 ns later in the step than before, because the input multiplier
now rounds in two stages, and its safe frame still ends inside the step.

## Load time

Loading goes through bulk writes of up to 256 words and the posted path into
clk_sol. The full-size image of 33,064 words loads in 4.90 ms (148 ns a
word, 4,903.6 µs at 7a374b2 against 4,871.0 µs at 8770bcf, because every bus
access now takes one cycle more),
against about 240 ns a word through the register crossing alone. Most of
the time is the round trip of each request, because the image breaks into
runs of 28 coefficients, one request each. The converter runs are lengthened
until live frames are the majority (`live_majority` check).

## Failures on the way, and the fixes

| Failure | Cause | Fix |
|---|---|---|
| `health.status_register`: STATUS 07 with the trip clear | the trip and the timebase bits of STATUS were swapped in the RTL | bit 2 trip, bit 3 timebase aligned, as documented |
| `capture_across_resets.sdram`: tRAS 20 ns | a packet read given up at once after its ACTIVE precharged two cycles later | the read opening waits for tRAS |
| `reset_boundaries.boundary_capture`: nearest +8 ns in 80 attempts | the posted path leaves no access of a request slower than another by less than a whole write | the capture reset is held from the bench and moved a clk_sys cycle at a time |
| `health.registers`: a clk_sol access at 0x58 without a request | the fence read of the posted path was not known to the bench | the bench expects the fence |

## Not covered by this run

The host watchdog's 10 ms, `watchdog_fed` and the 20 ms `capture_long` run only
in `make tb-long`, which was not rerun for this record. The capture ring's
wrap after one second is not simulated. The PHY model keeps RXC running while
the PHY is in reset, and at 100 Mb/s it still sends whole bytes. The first
access after the solver and capture releases comes from a reset request
forced from the bench, and the cover points sit on the sending side of each
crossing, because a valid on the destination side in the first cycle after
the release cannot happen with toggle synchronizers.
