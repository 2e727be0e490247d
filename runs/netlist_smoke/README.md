# Netlist smoke test

The netlist smoke test runs the synthesized `lunette_top` in Verilator with
the top-level bench, to show that synthesis kept the behaviour that the RTL
runs have. `make netlist-smoke` synthesizes the design with the flow's
`synth_ecp5` command, writes a Verilog copy of the JSON netlist, and builds
it with the ECP5 cell models and a second testbench shell. The bench then
loads the buck image over UDP, reads ID and VERSION, and runs 300 live steps
with every DAC frame compared with the bit-exact model.

## Release 2.1 run, commit cc024f1

In the release run of cc024f1 `make netlist-smoke` passed in 3,466 s of
wall time, beside the seeds and for half an hour a CI run, with
`15 passed, 0 failed` and the figures of 703844c: the buck image loaded in
343.6 µs (180 ns a word), 28,625 frames against the model, frame end
2.916 µs after the window's first sample, 100 protocol requests with none
sent again, and 0 SDRAM violations in 221 commands. The stopped run of
636294e had passed it with the same figures.

## Release 2.1 run, commit 703844c

In the release run of 703844c `make netlist-smoke` passed in 4,583 s of
wall time, on a machine shared with the seeds and a CI run, with
`15 passed, 0 failed`: the buck image loaded in 343.6 µs (180 ns a word),
28,625 frames against the model, frame end 2.916 µs after the window's
first sample, and 0 SDRAM violations in 221 commands. The figures are those
of 0e76268.

## Release 2.1 run, commit 0e76268

In the release 2.1 run at 0e76268 (`runs/release`) `make netlist-smoke`
passed in 1,605 s with `15 passed, 0 failed` on the netlist of the release
commit: the buck image loaded over UDP in 343.6 µs (180 ns a word), ID and
VERSION (now 0x00020001) read back, all 28,625 frames of 1.79 ms matched the
model (4,816 with live codes), the frame end came 2,916 ns after the
window's first sample, and the SDRAM model saw 221 commands with no
violation, as at e889c86. The `registers` check saw no access on the posted
crossing's drained flag, because the flattened netlist has no names for it
(README, known issues).

| Cell | `make synth` | smoke netlist |
|---|---|---|
| LUT4 | 49,237 | 49,147 |
| TRELLIS_FF | 51,749 | 51,747 |
| CCU2C | 4,882 | 4,880 |
| DP16KD, PDPW16KD | 118, 6 | 118, 6 |
| MULT18X18D | 114 | 114 |
| TRELLIS_DPR16X4 | 222 | 222 |

## Release 2.0 run, commit e889c86

In the release 2.0 run at e889c86 (`runs/release`) `make netlist-smoke`
passed in 1,419 s with `15 passed, 0 failed` on the netlist of the release
commit. The buck image loaded over UDP in 343.6 µs (180 ns a word), ID and
VERSION read back, all 28,625 frames of 1.79 ms matched the model (4,816
with live codes), the frame end came 2,916 ns after the window's first
sample, and the SDRAM model saw 221 commands with no violation, as at
7671459. The capture unit's code FIFO is now a block RAM, so the netlist has
one more PDPW16KD and 20 fewer TRELLIS_DPR16X4 cells, and the transport
registers add about 250 flip-flops.

| Cell | `make synth` | smoke netlist |
|---|---|---|
| LUT4 | 48,938 | 48,918 |
| TRELLIS_FF | 51,057 | 51,055 |
| CCU2C | 4,856 | 4,854 |
| DP16KD, PDPW16KD | 118, 6 | 118, 6 |
| MULT18X18D | 114 | 114 |
| TRELLIS_DPR16X4 | 222 | 222 |

## Earlier release 2.0 run, commit 7671459

In the release 2.0 run at 7671459 (`runs/release`) `make netlist-smoke`
passed in 1,512 s with `15 passed, 0 failed` on the netlist of the release
commit. The figures of the run at 6c601aa below repeat: the buck image
loaded over UDP in 343.6 µs (180 ns a word), ID and VERSION read back, all
28,625 frames of 1.79 ms matched the model (4,816 with live codes), the
frame end came 2,916 ns after the window's first sample, and the SDRAM model
saw 221 commands with no violation.

| Cell | `make synth` | smoke netlist |
|---|---|---|
| LUT4 | 49,040 | 49,041 |
| TRELLIS_FF | 50,803 | 50,801 |
| CCU2C | 4,856 | 4,854 |
| DP16KD, PDPW16KD | 118, 5 | 118, 5 |
| MULT18X18D | 114 | 114 |
| TRELLIS_DPR16X4 | 242 | 242 |

## Earlier release 2.0 run, commit 6c601aa

In the release 2.0 run (`runs/release`) `make netlist-smoke` passed in
1,418 s with `15 passed, 0 failed` on the grown netlist of the release
commit. Every figure of the first full run at 808ef6d below repeats: the
buck image loaded over UDP in 343.6 µs (180 ns a word), ID and VERSION read
back, all 28,625 frames of 1.79 ms matched the model (4,816 with live
codes), the frame end came 2,916 ns after the window's first sample, and
the SDRAM model saw 221 commands with no violation.

| Cell | `make synth` | smoke netlist |
|---|---|---|
| LUT4 | 49,086 | 49,073 |
| TRELLIS_FF | 50,798 | 50,796 |
| CCU2C | 4,856 | 4,854 |
| DP16KD, PDPW16KD | 118, 5 | 118, 5 |
| MULT18X18D | 114 | 114 |
| TRELLIS_DPR16X4 | 242 | 242 |

## First release 2.0 run, commit 808ef6d

In the first full run for release 2.0 (`runs/release`, RTL of c6ff75d)
`make netlist-smoke` passed in 1,354 s with `15 passed, 0 failed` on the grown netlist. The buck
image loaded over UDP in 343.6 µs (180 ns a word), ID and VERSION read
back, and all 28,625 frames of 1.79 ms matched the model (4,816 with live
codes), with the frame end 2,916 ns after the window's first sample, as in
the RTL runs. The SDRAM model saw 221 commands with no violation.

| Cell | `make synth` | smoke netlist |
|---|---|---|
| LUT4 | 48,895 | 48,945 |
| TRELLIS_FF | 50,766 | 50,764 |
| CCU2C | 4,838 | 4,835 |
| DP16KD, PDPW16KD | 118, 5 | 118, 5 |
| MULT18X18D | 114 | 114 |
| TRELLIS_DPR16X4 | 242 | 242 |

## Grown image, commit 2d66d65

`make netlist-smoke TB_TOP_JOBS=1` at 2d66d65 ran the grown netlist (13 lanes
a tile) in about 35 minutes, most of it the Verilator build on one job. The
bench no longer registers `lane_latency` when the shell says it has no
lanes, so the summary reads `15 passed, 0 failed` and the make rule takes it
as it is, with the exit status. The buck image loaded over UDP in 342.6 µs
(180 ns a word), ID and VERSION read back, and all 28,593 frames of 1.79 ms
matched the model (4,832 with live codes), with the frame end 2,916 ns after
the window's first sample, as in the RTL runs. The smoke netlist holds
48,411 LUT4, 50,417 TRELLIS_FF, 4,835 CCU2C, 119 DP16KD with 4 PDPW16KD and
114 MULT18X18D.

## Release 1.0 run

In the release 1.0 run (`runs/release`, a clean checkout of 77f600d, whose RTL
is that of 7a374b2) `make netlist-smoke` passed in 1,441 s: 15 checks passed
and the one expected failure, `lane_latency: did not run`, because that check
is bound into RTL lanes that the netlist does not have. The buck image loaded
over UDP in 323.6 µs (179 ns a word), ID and VERSION read back, and all
28,289 frames of 1.77 ms matched the model (4,832 live codes, about 300
steps of 16 channels), with the gate-to-frame latency at 2,856 ns as in the
RTL runs. Our PDPW16KD model now returns a word inverted when a read meets a
write of it, and no frame changed, so the netlist uses no such word in this
run. The previous release run, at 8770bcf, had 28,273 frames with the same
result.

| Cell | `make synth` | smoke netlist |
|---|---|---|
| LUT4 | 45,020 | 44,988 |
| TRELLIS_FF | 46,897 | 46,895 |
| CCU2C | 4,503 | 4,501 |
| DP16KD, PDPW16KD | 111, 4 | 111, 4 |
| MULT18X18D | 106 | 106 |
| TRELLIS_DPR16X4 | 242 | 242 |

The first measurement follows.

## How the netlist is simulated

The synthesis differs from `make synth` in two ways. `PHY_RESET_CYCLES` is
set to 2,000, the value of the RTL shell, because the netlist keeps its
parameters and the production value would hold the PHY in reset for 10 ms.
The nets that the bench probes (the clocks, the timebase counters, the count
and code banks, the register buses, the resets, the trip and the fault
register) get the `keep` attribute, so that they leave synthesis with their
RTL names. A `select -assert-count` stops the run if one of them is missing.
The cell counts show what the two changes cost.

| Cell | `make synth` | smoke netlist |
|---|---|---|
| LUT4 | 44,484 | 44,483 |
| TRELLIS_FF | 45,565 | 45,561 |
| CCU2C | 4,476 | 4,474 |
| DP16KD | 115 | 115 |
| MULT18X18D | 106 | 106 |
| TRELLIS_DPR16X4 | 204 | 204 |
| EHXPLLL, DCCA, IDDRX1F, ODDRX1F | 2, 1, 21, 69 | 2, 1, 21, 69 |

The four flip-flops and three carry and LUT cells are the narrower PHY reset
counter. The cell models come from three places:

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | yosys, `common_sim.vh` and `ccu2c_sim.vh` read from its install path through `tb/netlist/cells.sv` |
| `$_TBUF_` (MDIO and SDRAM data pins) | yosys, `simcells.v` |
| EHXPLLL, DCCA, IDDRX1F, ODDRX1F | ours, `tb/models`, as in the RTL runs |
| DP16KD, MULT18X18D | ours, `tb/netlist`, because yosys has only blackboxes for them |

The DP16KD model covers what the yosys memory mapping writes: widths 1 to 18
on each port, the 36-bit mode in which port A only writes and port B only
reads, no output register, chip select decode 0b000, and both reset modes.
Any other setting stops the simulation with `$fatal`. The netlist uses 102
blocks at 9 bits with read-before-write (96 of them the lane coefficients),
9 at 36 bits (the live value memories, the bridge's packet and response RAMs
and the capture readout FIFO) and 4 at 18 bits with an initial content (the
sine tables). Reads and writes of the same word from both ports in one cycle
give the old word. The MULT18X18D model is the combinational multiplier
without its registers, which is the only form the mapping writes. The PLL
parameters that our model lacks (trim, lock mode and delay, sticky lock,
reference and sync resets) are removed from the Verilog copy with `setparam
-unset`. The netlist holds them at the library defaults, and the model does
not simulate what they set.

The shell `tb/netlist/tb_top.sv` has the ports of the RTL shell, so the same
C++ bench drives it. It leaves out the unit probes, the forced holds and
resets, the coefficient fault injection and the lane latency check, which
all name internal RTL signals. The scenario `netlist_smoke` lives in
`tb/netlist/scenarios_netlist.cpp` and is compiled only into this build.

## Result

Run at commit fbc84b4 with yosys 0.69 and Verilator 5.046.

```
# netlist_smoke: 0.649 ms simulated in 76.1 s
PASS netlist_smoke.load: 1 of 1 held, 1812 words in 91 requests, 322.0 us, 178 ns per word
PASS netlist_smoke.frames: 10337 of 10337 held, 4832 with live codes, 5152 tripped, 16 while the trip changed, 26 gate pin changes
PASS netlist_smoke.latency: 655 of 655 held, frame end 2.856 us after the window's first sample, 12 steps with a gate edge, worst edge 2.606 us
PASS netlist_smoke.protocol: 94 of 94 held, 94 requests, 0 sent again
PASS netlist_smoke.identity: 1 of 1 held
FAIL netlist_smoke.lane_latency: did not run
15 passed, 1 failed
```

| Check | Result |
|---|---|
| flow, load, protocol, board_frames, identity | pass, the image loaded and ID and VERSION read back over UDP |
| frames, frame_structure, latency | pass, 10,337 frames against the model, frame end 2.856 us after the window's first sample as in the RTL runs |
| timebase, counts, count_bank, code_bank, registers | pass, on the kept nets |
| mdio, sdram | pass, 69 SDRAM commands with no timing violation |
| lane_latency | did not run, the netlist has no lanes to bind it into |

The make target accepts exactly that one line as failed and requires every
other check to pass, with `frames` and `identity` among them.

## Planted fault

To see the test fail, we inverted one LUT of the netlist by hand, the clamp
stage of code bit 3 in the first DAC scaling pipe
(`u_output.pipe[0].scale`, INIT 0x0c5c to 0xf3a3), and built and ran that
copy the same way.

The frames check caught it, and the make target's tests reject the log:

```
FAIL netlist_smoke.frames: 7921 of 10337 held, 4832 with live codes, 5152 tripped, 16 while the trip changed, 26 gate pin changes
    window 342 (model step 5) channel 0: expected 308000, got 308008
    window 342 (model step 5) channel 1: expected 318000, got 318008
14 passed, 2 failed
```

Every DAC channel of the first pipe carries bit 3 wrong, so 2,416 frames
differ. The copy was thrown away afterwards, and `make netlist-smoke` does
not repeat this step.

## Time

`make netlist-smoke` passed in 20.7 minutes of wall time on 2 jobs of a
shared machine, after a synthesis of 9 minutes run just before it.

| Step | Time |
|---|---|
| synthesis | 9 minutes |
| JSON to Verilog | 7 s |
| Verilator front end | 6 minutes, 4.6 GB |
| C++ compile, 223 MB of generated code | 12 minutes on 2 jobs |
| simulation | 61 to 76 s for 0.649 ms |

So the target is far over the 4 minutes that CI can give it, and it runs in
`make full` only. A second run after an RTL change pays for everything again,
because the netlist changes. When the netlist is unchanged, the Verilog copy
keeps its date, the build takes 8 s and only the simulation runs.

## Not checked

The netlist is simulated without delays, so it shows the behaviour of the RTL on
this stimulus and says nothing about timing. Only the buck image and its 300
steps run. The buck case has no sine input, so the sine tables and their
initial content in the DP16KD model are not exercised, and the encoder
lines, the capture ring and the resets that the unit probes watch are not
compared. The first PHY status poll comes 1 ms after reset, later than the
end of the run, so no MDIO read is made. The DP16KD and MULT18X18D models
are ours and are checked only through this run. The reset of every flip-flop
at time zero follows the `initial` of the yosys TRELLIS_FF model, not the
device's global set and reset.
