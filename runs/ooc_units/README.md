# Every unit out of context

`make ooc-units` (`flow/ooc_units.mk`) synthesizes each unit alone with
`synth_ecp5` and places and routes it with nextpnr-ecp5 out of context on the
LFE5U-85F, speed grade 7, seed 1, default placer, with every clock of the
unit constrained a third above its clock in the image: clk_sol units at
100 MHz, clk_sys and receive-clock units at 167, clk_mem at 133 and the DAC
links at 67. The tile runs with stand-in lanes (`flow/ooc_lane_stub.sv`), so
its row is the sequencer, switch groups, input formation, registers and row
results, and the lane pair has its own row. The network stack runs with our
simulation models of the DDR cells, because out of context a DDR output cell
has no pad to drive.

## Release 2.1 run, commit cc024f1

The `ooc-units` stage of the release run of cc024f1 (`runs/release`) exited
0 after 564 s: every unit passes a third above its clock. Against 703844c
the bridge's receive buffer holds its items in three slots whose enables are
flip-flops, the stream slices park on a flip-flop enable, a register
write's pair position moves on a launch decided from the execute state
alone, and the epoch's Gray to binary reduction takes two register steps
(`doc/spec.rst`, section Bridge, Timing). The bridge reaches 184.40 MHz
(10.4 % above 167) with 3,287 LUT4 and 4,300 flip-flops, against
163.19 MHz with 3,190 and 4,099. Its worst path runs from the hand-over
into an enable of the parser's registers (5.42 ns, 4.11 ns of it routing,
three LUTs) and no longer into a receive buffer entry. The capture unit,
whose readout slice (`u_word_output`) is a `stream_register`, gives 164.28,
171.23 and 213.17 MHz on clk_mem, clk_sol and clk_sys with 1,810 LUT4 and
1,621 flip-flops, against 162.18, 162.50 and 212.68 MHz with 1,831 and
1,620. Every other unit gives the figures and counts of 703844c.

| Unit | Clock | Target MHz | Achieved MHz | Result | LUT4 (CCU2C as two) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| lane_pair | clk | 100 | 121.34 | PASS | 2,853 | 2,331 | 8 | 8 |
| tile | clk | 100 | 110.96 | PASS | 5,839 | 5,560 | 7 | 4 |
| input_former | clk | 100 | 116.35 | PASS | 876 | 620 | 2 | 4 |
| switch_groups | clk | 100 | 180.70 | PASS | 656 | 130 | 0 | 0 |
| output_unit | clk_sol | 100 | 134.14 | PASS | 2,443 | 2,870 | 0 | 2 |
|  | clk_dac | 67 | 136.78 | PASS | | | | |
| encoder | clk | 100 | 138.52 | PASS | 834 | 281 | 0 | 0 |
| dac_link | clk | 67 | 165.67 | PASS | 194 | 146 | 0 | 0 |
| step_counter | clk | 100 | 268.74 | PASS | 31 | 15 | 0 | 0 |
| step_follower | clk | 167 | 234.80 | PASS | 32 | 15 | 0 | 0 |
| gate_sampler | clk | 167 | 231.64 | PASS | 577 | 601 | 0 | 0 |
| safety | clk_sol | 100 | 300.30 | PASS | 43 | 61 | 0 | 0 |
|  | clk_sys | 167 | 461.89 | PASS | | | | |
| system_regs | clk | 167 | 237.42 | PASS | 583 | 163 | 0 | 0 |
| bus_crossing | clk_src | 167 | 306.94 | PASS | 84 | 139 | 0 | 0 |
|  | clk_dst | 100 | 325.10 | PASS | | | | |
| commit_crossing | clk_sys | 167 | 478.93 | PASS | 13 | 19 | 0 | 0 |
|  | clk_sol | 100 | 729.93 | PASS | | | | |
| phy_clock_monitor | clk_rx | 167 | 654.02 | PASS | 18 | 13 | 0 | 0 |
|  | clk_sys | 167 | 311.14 | PASS | | | | |
| net_stack | clk_sys | 167 | 173.94 | PASS | 2,334 | 1,574 | 2 | 0 |
|  | clk_rx | 167 | 267.24 | PASS | | | | |
| udp_bridge | clk | 167 | 184.40 | PASS | 3,287 | 4,300 | 2 | 0 |
| phy_manager | clk | 167 | 200.60 | PASS | 304 | 146 | 0 | 0 |
| capture_core | clk_mem | 133 | 164.28 | PASS | 1,810 | 1,621 | 2 | 0 |
|  | clk_sol | 100 | 171.23 | PASS | | | | |
|  | clk_sys | 167 | 213.17 | PASS | | | | |
| sdram_ctrl | clk | 133 | 201.41 | PASS | 353 | 191 | 0 | 0 |

The stage `ooc-bridge-seeds` (276 s, exit 0) runs the bridge with the same
flow on seeds 1 to 8 and fails if one misses 167 MHz:

| Unit | Clock | Target MHz | Achieved MHz | Result | LUT4 (CCU2C as two) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| seed1/udp_bridge | clk | 167 | 184.40 | PASS | 3,287 | 4,300 | 2 | 0 |
| seed2/udp_bridge | clk | 167 | 194.29 | PASS | 3,287 | 4,300 | 2 | 0 |
| seed3/udp_bridge | clk | 167 | 177.84 | PASS | 3,287 | 4,300 | 2 | 0 |
| seed4/udp_bridge | clk | 167 | 177.30 | PASS | 3,287 | 4,300 | 2 | 0 |
| seed5/udp_bridge | clk | 167 | 179.73 | PASS | 3,287 | 4,300 | 2 | 0 |
| seed6/udp_bridge | clk | 167 | 182.25 | PASS | 3,287 | 4,300 | 2 | 0 |
| seed7/udp_bridge | clk | 167 | 181.06 | PASS | 3,287 | 4,300 | 2 | 0 |
| seed8/udp_bridge | clk | 167 | 170.33 | PASS | 3,287 | 4,300 | 2 | 0 |

| Seed | 703844c | 636294e | cc024f1 |
|---|---|---|---|
| 1 | 163.19 | 175.50 | 184.40 |
| 2 | 184.54 | 180.60 | 194.29 |
| 3 | 183.72 | 180.73 | 177.84 |
| 4 | 181.72 | 181.46 | 177.30 |
| 5 | 180.90 | 186.43 | 179.73 |
| 6 | 182.12 | 183.35 | 182.25 |
| 7 | 177.02 | 187.90 | 181.06 |
| 8 | 185.94 | 194.86 | 170.33 |

The figures of 703844c come from trial runs with the same flow outside the
release run, where the push into a receive buffer entry was the worst path
on seeds 1, 4 and 6. Those of 636294e, which has the stream and pair
changes but the epoch reduction in one step, come from its release run,
which was stopped in the seeds stage (`runs/pnr`). The least seed moved
from 163.19 to 175.50 and then 170.33 MHz with changes that touch none of
their worst paths, so the spread over seeds, not one figure, is the measure
of this unit. On seeds 6 and 8 the worst path is a grant into the
transmitter's registers (5.49 and 5.87 ns), whose enable is one LUT from two
flip-flops of the bridge.

## Release 2.1 run, commit 703844c

The `ooc-units` stage of the release run of 703844c exited 0, but its table
gives `udp_bridge` 163.19 MHz against its 167 MHz (2.3 % short). The stage
piped the table through `tee`, which kept the table's exit status from the
stage; `flow/ooc_units.mk` returns it since c1c5d39, and on this table it
fails. Every other unit has its figure of 0e76268. The bridge's worst path
out of context is not in the epoch logic. It runs from the receive input
buffer's count (`u_rx_input`) through its push decision into the enable of
an entry register, 6.13 ns with 5.25 ns of routing, because the push net
crosses from column 59 to column 20 and back to column 51. The bridge
gained the Gray-coded epoch copy (3,190 LUT4 with a CCU2C as two and 4,099
flip-flops, against 3,016 and 4,002 at 0e76268), and its placement out of
context changed with it. As the section below notes, this unit's figure
moves by up to 15 MHz with small changes of the RTL. In the whole image
the bridge meets clk_sys with 14 % or more on every seed (`runs/pnr`).

## Release 2.1 run, commit 0e76268

The `ooc-units` stage of the release 2.1 run at 0e76268 (`runs/release`)
took 253 s, and every unit passes a third above its clock. The units that
changed since e889c86 are these:

| Unit | Clock, target MHz | e889c86 | 0e76268 | Change |
|---|---|---|---|---|
| tile | clk_sol, 100 | 106.12 | 110.96 | register write strobes from flip-flops, table words of a host read looked up with the request, coefficient read word registered, switch group compare in two steps |
| switch_groups | clk_sol, 100 | 158.68 | 180.70 | compare in two register steps |
| system_regs | clk_sys, 167 | 242.42 | 237.42 | domain resets from a decode flop and four copies |
| net_stack | clk_sys, 167 | 182.45 | 173.94 | transmitter header lookup in three register steps, body positions from flags |
| udp_bridge | clk_sys, 167 | 169.18 | 174.95 | operand enables, response RAM address, grants and response header from flip-flops |
| capture_core | clk_mem, 133 | 150.08 | 162.18 | readout abort behind two transport registers, room threshold a parameter |
| capture_core | clk_sys, 167 | 230.36 | 212.68 | as above |

The UDP bridge still has the least room, 4.8 % above its 167 MHz. Its
figure moves with small changes of the RTL: a reordering of two statements
alone gave 181.5 or 166.7 MHz on seed 1 in a trial outside this run, so a
single seed says little about it. The network stack lost 8.5 MHz, although
its worst paths now lie in the receive parser and the delivery queue, which
did not change. The posted crossing and the tile registers have no row of
their own here; alone with `flow/ooc.sh` the posted crossing reached
200.68 MHz on clk_sys and the tile registers 120.42 MHz on clk_sol, a run
outside this release run.

| Unit | Clock | Target MHz | Achieved MHz | Result | LUT4 (CCU2C as two) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| lane_pair | clk | 100 | 121.34 | PASS | 2,853 | 2,331 | 8 | 8 |
| tile | clk | 100 | 110.96 | PASS | 5,839 | 5,560 | 7 | 4 |
| input_former | clk | 100 | 116.35 | PASS | 876 | 620 | 2 | 4 |
| switch_groups | clk | 100 | 180.70 | PASS | 656 | 130 | 0 | 0 |
| output_unit | clk_sol | 100 | 134.14 | PASS | 2,443 | 2,870 | 0 | 2 |
|  | clk_dac | 67 | 136.78 | PASS | | | | |
| encoder | clk | 100 | 138.52 | PASS | 834 | 281 | 0 | 0 |
| dac_link | clk | 67 | 165.67 | PASS | 194 | 146 | 0 | 0 |
| step_counter | clk | 100 | 268.74 | PASS | 31 | 15 | 0 | 0 |
| step_follower | clk | 167 | 234.80 | PASS | 32 | 15 | 0 | 0 |
| gate_sampler | clk | 167 | 231.64 | PASS | 577 | 601 | 0 | 0 |
| safety | clk_sol | 100 | 300.30 | PASS | 43 | 61 | 0 | 0 |
|  | clk_sys | 167 | 461.89 | PASS | | | | |
| system_regs | clk | 167 | 237.42 | PASS | 583 | 163 | 0 | 0 |
| bus_crossing | clk_src | 167 | 306.94 | PASS | 84 | 139 | 0 | 0 |
|  | clk_dst | 100 | 325.10 | PASS | | | | |
| commit_crossing | clk_sys | 167 | 478.93 | PASS | 13 | 19 | 0 | 0 |
|  | clk_sol | 100 | 729.93 | PASS | | | | |
| phy_clock_monitor | clk_rx | 167 | 654.02 | PASS | 18 | 13 | 0 | 0 |
|  | clk_sys | 167 | 311.14 | PASS | | | | |
| net_stack | clk_sys | 167 | 173.94 | PASS | 2,334 | 1,574 | 2 | 0 |
|  | clk_rx | 167 | 267.24 | PASS | | | | |
| udp_bridge | clk | 167 | 174.95 | PASS | 3,016 | 4,002 | 2 | 0 |
| phy_manager | clk | 167 | 200.60 | PASS | 304 | 146 | 0 | 0 |
| capture_core | clk_mem | 133 | 162.18 | PASS | 1,831 | 1,620 | 2 | 0 |
|  | clk_sol | 100 | 162.50 | PASS | | | | |
|  | clk_sys | 167 | 212.68 | PASS | | | | |
| sdram_ctrl | clk | 133 | 201.41 | PASS | 353 | 191 | 0 | 0 |

## Release 2.0 run, commit e889c86

The `ooc-units` stage of the release 2.0 run at e889c86 (`runs/release`)
took 135 s, and every unit passes a third above its clock. Only the capture
unit changed since 7671459. Every other unit gives the same figures and the
same synthesis counts as there, and the smallest margin is still the UDP
bridge's (169.18 MHz against 167, 1.3 %). The capture region of the
floorplan is not used out of context (`flow/ooc.sh` gives nextpnr only the
clocks), so the capture unit's row shows the RTL change alone.

In e889c86 the capture ring takes its region 4 accesses through two clk_mem
transport registers each way and marks each access served. The readout
words, the room flag and the packet number pass two transport registers
between the SDRAM controller and the readout side, and the code FIFO is a
block RAM instead of distributed RAM. The unit has 254 flip-flops more,
nearly all of them in the transport registers, 40 LUT4 fewer and a second
EBR, and its TRELLIS_DPR16X4 cells go from 30 to 10.

```
Clock    Target MHz  Constraint MHz  Achieved MHz  Margin  Result
clk_mem  133.00      133.01          150.08        +12.8%  PASS
clk_sol  100.00      100.00          159.92        +59.9%  PASS
clk_sys  167.00      167.00          230.36        +37.9%  PASS
```

On clk_sol the worst path at 7671459 started at the code FIFO's write
pointer (`write_bin`, 7.68 ns, seven levels). It now runs from a register
that nextpnr names after `codes_valid` through four LUTs of the code word
(`code_write_data`) into the data input of the FIFO's EBR (6.25 ns, 1.84 ns
of it the last route), so clk_sol rises from 130.29 to 159.92 MHz. clk_mem
falls from 158.50 to 150.08 MHz and keeps 12.8 % over its 133 MHz. Its
worst path starts at a controller register that nextpnr names after
`u_ctrl.writing`, passes a LUT named after the ring's `write_request_next`
and ends at the clock enable of an SDRAM address register (6.66 ns, six
levels, 1.71 ns of logic). At 7671459 it ended in the `dq_out` register
(6.31 ns, five levels). clk_sys goes from 208.77 to 230.36 MHz, and its
worst path still starts at the readout FIFO's flight count (4.34 ns, against
4.79 ns at 7671459). We did not trace why the clk_mem and clk_sys paths
moved.

| capture_core | 7671459 | e889c86 |
|---|---|---|
| clk_mem, MHz (target 133) | 158.50 | 150.08 |
| clk_sol, MHz (target 100) | 130.29 | 159.92 |
| clk_sys, MHz (target 167) | 208.77 | 230.36 |
| LUT4 (CCU2C as two) | 1,879 | 1,839 |
| Flip-flops | 1,364 | 1,618 |
| EBR | 1 | 2 |
| TRELLIS_DPR16X4 | 30 | 10 |

Hold is not checked out of context (`--hold` is not given), and the four
clock-domain pairs of the capture unit are reported without a bound
(1.17 to 1.35 ns).

| Unit | Clock | Target MHz | Achieved MHz | Result | LUT4 (CCU2C as two) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| lane_pair | clk | 100 | 121.34 | PASS | 2,853 | 2,331 | 8 | 8 |
| tile | clk | 100 | 106.12 | PASS | 5,826 | 5,426 | 7 | 4 |
| input_former | clk | 100 | 116.35 | PASS | 876 | 620 | 2 | 4 |
| switch_groups | clk | 100 | 158.68 | PASS | 669 | 119 | 0 | 0 |
| output_unit | clk_sol | 100 | 134.14 | PASS | 2,443 | 2,870 | 0 | 2 |
|  | clk_dac | 67 | 136.78 | PASS | | | | |
| encoder | clk | 100 | 138.52 | PASS | 834 | 281 | 0 | 0 |
| dac_link | clk | 67 | 165.67 | PASS | 194 | 146 | 0 | 0 |
| step_counter | clk | 100 | 268.74 | PASS | 31 | 15 | 0 | 0 |
| step_follower | clk | 167 | 234.80 | PASS | 32 | 15 | 0 | 0 |
| gate_sampler | clk | 167 | 231.64 | PASS | 577 | 601 | 0 | 0 |
| safety | clk_sol | 100 | 300.30 | PASS | 43 | 61 | 0 | 0 |
|  | clk_sys | 167 | 461.89 | PASS | | | | |
| system_regs | clk | 167 | 242.42 | PASS | 579 | 156 | 0 | 0 |
| bus_crossing | clk_src | 167 | 306.94 | PASS | 84 | 139 | 0 | 0 |
|  | clk_dst | 100 | 325.10 | PASS | | | | |
| commit_crossing | clk_sys | 167 | 478.93 | PASS | 13 | 19 | 0 | 0 |
|  | clk_sol | 100 | 729.93 | PASS | | | | |
| phy_clock_monitor | clk_rx | 167 | 654.02 | PASS | 18 | 13 | 0 | 0 |
|  | clk_sys | 167 | 311.14 | PASS | | | | |
| net_stack | clk_sys | 167 | 182.45 | PASS | 2,245 | 1,445 | 2 | 0 |
|  | clk_rx | 167 | 265.39 | PASS | | | | |
| udp_bridge | clk | 167 | 169.18 | PASS | 2,953 | 3,778 | 2 | 0 |
| phy_manager | clk | 167 | 200.60 | PASS | 304 | 146 | 0 | 0 |
| capture_core | clk_mem | 133 | 150.08 | PASS | 1,839 | 1,618 | 2 | 0 |
|  | clk_sol | 100 | 159.92 | PASS | | | | |
|  | clk_sys | 167 | 230.36 | PASS | | | | |
| sdram_ctrl | clk | 133 | 201.41 | PASS | 353 | 191 | 0 | 0 |

## Earlier release 2.0 run, commit 7671459

The `ooc-units` stage of the release 2.0 run at 7671459 (`runs/release`)
took 153 s, and every unit passes a third above its clock. Three units
changed since 6c601aa, and the others give the same figures as there. The
system registers decode a local access's error and wait flag from the held
request (220.36 to 242.42 MHz, 39 LUT4 fewer). The clk_sys step follower
gives the step's last cycle from a flip-flop (301.75 to 234.80 MHz, 6 LUT4
and one flip-flop more, still far above its 167 MHz), and the gate sampler
takes that flag instead of comparing the count itself (223.31 to
231.64 MHz).

| Unit | Clock | Target MHz | Achieved MHz | Result | LUT4 (CCU2C as two) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| lane_pair | clk | 100 | 121.34 | PASS | 2,853 | 2,331 | 8 | 8 |
| tile | clk | 100 | 106.12 | PASS | 5,826 | 5,426 | 7 | 4 |
| input_former | clk | 100 | 116.35 | PASS | 876 | 620 | 2 | 4 |
| switch_groups | clk | 100 | 158.68 | PASS | 669 | 119 | 0 | 0 |
| output_unit | clk_sol | 100 | 134.14 | PASS | 2,443 | 2,870 | 0 | 2 |
|  | clk_dac | 67 | 136.78 | PASS | | | | |
| encoder | clk | 100 | 138.52 | PASS | 834 | 281 | 0 | 0 |
| dac_link | clk | 67 | 165.67 | PASS | 194 | 146 | 0 | 0 |
| step_counter | clk | 100 | 268.74 | PASS | 31 | 15 | 0 | 0 |
| step_follower | clk | 167 | 234.80 | PASS | 32 | 15 | 0 | 0 |
| gate_sampler | clk | 167 | 231.64 | PASS | 577 | 601 | 0 | 0 |
| safety | clk_sol | 100 | 300.30 | PASS | 43 | 61 | 0 | 0 |
|  | clk_sys | 167 | 461.89 | PASS | | | | |
| system_regs | clk | 167 | 242.42 | PASS | 579 | 156 | 0 | 0 |
| bus_crossing | clk_src | 167 | 306.94 | PASS | 84 | 139 | 0 | 0 |
|  | clk_dst | 100 | 325.10 | PASS | | | | |
| commit_crossing | clk_sys | 167 | 478.93 | PASS | 13 | 19 | 0 | 0 |
|  | clk_sol | 100 | 729.93 | PASS | | | | |
| phy_clock_monitor | clk_rx | 167 | 654.02 | PASS | 18 | 13 | 0 | 0 |
|  | clk_sys | 167 | 311.14 | PASS | | | | |
| net_stack | clk_sys | 167 | 182.45 | PASS | 2,245 | 1,445 | 2 | 0 |
|  | clk_rx | 167 | 265.39 | PASS | | | | |
| udp_bridge | clk | 167 | 169.18 | PASS | 2,953 | 3,778 | 2 | 0 |
| phy_manager | clk | 167 | 200.60 | PASS | 304 | 146 | 0 | 0 |
| capture_core | clk_mem | 133 | 158.50 | PASS | 1,879 | 1,364 | 1 | 0 |
|  | clk_sol | 100 | 130.29 | PASS | | | | |
|  | clk_sys | 167 | 208.77 | PASS | | | | |
| sdram_ctrl | clk | 133 | 201.41 | PASS | 353 | 191 | 0 | 0 |

## Earlier release 2.0 run, commit 6c601aa

The `ooc-units` stage of the release 2.0 run (`runs/release`) took 138 s,
and every unit passes a third above its clock. Against the first full run
at 808ef6d (section below) only the network stack and the capture unit
changed, and both missed there.

The network stack had fallen to 161.08 MHz on clk_sys. nextpnr names that
path after `u_rx.close_kind`, but it starts at the receive parser's input
word register and ends at the frame start, which enables most of the
parser's registers (87 loads). Since the V5 fix the start also loads
`next_base`, which depends on the commit of the frame before, and synthesis
put two LUTs and a multiplexer in front of the loads where 2f373ef had one
LUT. The word register now holds `word_sfd`, a valid D5 byte without the
error flag, and the frame's registers are set from it and the state alone.
No register is added and the start and its base are the same cycle for
cycle, so the unit bench cases, `sfd_after_end_word` among them, pass
unchanged and the planted former start still fails. The stack reaches
182.45 MHz with 53 LUT4 fewer, and its worst path is now the UDP length
check (`ip_total - 20` against `udp_length`, 5.48 ns).

The capture unit had fallen to 129.43 MHz on clk_mem and 161.19 MHz on
clk_sys, in the readout FIFO: the write pointer through the free count and
its zero test into the EBR's write enable, and the read pointer's compare
into the fetch decision. Each FIFO now keeps Gray copies of its pointers one
word ahead and sets a room flag and a word-waiting flag in registers from
Gray compares, so the write enable and the fetch decision are one gate
after flip-flops. The room flag leaves the synchronized peer flag out, which
is ANDed in afterwards, so the first synchronizer stage still feeds nothing
but the second (`make cdc-check` passes with the same 70 entries). With
only the FIFO changed the unit swung between 126.74 and 147.04 MHz on
clk_mem over three seeds, on the ring's take into the code buffer's head
read and the readout's pop into its queue select. The code buffer now keeps
its next read pointer and counted-word flag in registers and picks between
two room limits, and each readout queue entry prepares its word for either
case of the pop. The unit reaches 158.50 MHz on clk_mem and 208.77 MHz on
clk_sys (161.84 and 161.42, 191.68 and 214.87 on seeds 2 and 3), for 32
flip-flops and about 150 LUT4 more.

| Unit | Clock | Target MHz | Achieved MHz | Result | LUT4 (CCU2C as two) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| lane_pair | clk | 100 | 121.34 | PASS | 2,853 | 2,331 | 8 | 8 |
| tile | clk | 100 | 106.12 | PASS | 5,826 | 5,426 | 7 | 4 |
| input_former | clk | 100 | 116.35 | PASS | 876 | 620 | 2 | 4 |
| switch_groups | clk | 100 | 158.68 | PASS | 669 | 119 | 0 | 0 |
| output_unit | clk_sol | 100 | 134.14 | PASS | 2,443 | 2,870 | 0 | 2 |
|  | clk_dac | 67 | 136.78 | PASS | | | | |
| encoder | clk | 100 | 138.52 | PASS | 834 | 281 | 0 | 0 |
| dac_link | clk | 67 | 165.67 | PASS | 194 | 146 | 0 | 0 |
| step_counter | clk | 100 | 268.74 | PASS | 31 | 15 | 0 | 0 |
| step_follower | clk | 167 | 301.75 | PASS | 26 | 14 | 0 | 0 |
| gate_sampler | clk | 167 | 223.31 | PASS | 579 | 601 | 0 | 0 |
| safety | clk_sol | 100 | 300.30 | PASS | 43 | 61 | 0 | 0 |
|  | clk_sys | 167 | 461.89 | PASS | | | | |
| system_regs | clk | 167 | 220.36 | PASS | 618 | 154 | 0 | 0 |
| bus_crossing | clk_src | 167 | 306.94 | PASS | 84 | 139 | 0 | 0 |
|  | clk_dst | 100 | 325.10 | PASS | | | | |
| commit_crossing | clk_sys | 167 | 478.93 | PASS | 13 | 19 | 0 | 0 |
|  | clk_sol | 100 | 729.93 | PASS | | | | |
| phy_clock_monitor | clk_rx | 167 | 654.02 | PASS | 18 | 13 | 0 | 0 |
|  | clk_sys | 167 | 311.14 | PASS | | | | |
| net_stack | clk_sys | 167 | 182.45 | PASS | 2,245 | 1,445 | 2 | 0 |
|  | clk_rx | 167 | 265.39 | PASS | | | | |
| udp_bridge | clk | 167 | 169.18 | PASS | 2,953 | 3,778 | 2 | 0 |
| phy_manager | clk | 167 | 200.60 | PASS | 304 | 146 | 0 | 0 |
| capture_core | clk_mem | 133 | 158.50 | PASS | 1,879 | 1,364 | 1 | 0 |
|  | clk_sol | 100 | 130.29 | PASS | | | | |
|  | clk_sys | 167 | 208.77 | PASS | | | | |
| sdram_ctrl | clk | 133 | 201.41 | PASS | 353 | 191 | 0 | 0 |

## First release 2.0 run, commit 808ef6d

The `ooc-units` stage of the first full run for release 2.0
(`runs/release`, RTL of c6ff75d) took 138 s. Every unit passes a third above its clock except two,
which had passed at 2f373ef and lost their margin to the design review
fixes merged after it. Both meet their clocks in the image on every seed
(`runs/pnr`, r151 to r154).

The network stack reaches 161.08 MHz on clk_sys against 167. nextpnr names
the path after `u_rx.close_kind`, but it starts at the receive parser's
input word register and ends at the frame start, which enables most of the
parser's registers. The V5 fix loads the next frame's base there from
`next_base`, which depends on the commit of the frame before, and synthesis
then put two LUTs and a multiplexer in front of those loads where 2f373ef
had one LUT. With that one line taken back the unit reaches 170.77 MHz.

The capture unit reaches 129.43 MHz on clk_mem against 133, from the
readout FIFO's write pointer through its free count into the EBR write
enable, and 161.19 MHz on clk_sys against 167, from the FIFO's read pointer
into its fetch decision. The only change inside the unit since 2f373ef is
the SDRAM controller's CKE counter (U5), and the readout FIFO did not
change, so the unit, which had 1 % to spare at 2f373ef, lost it to
placement.

Both units were brought back above their targets for 6c601aa, the release
commit (section above).

| Unit | Clock | Target MHz | Achieved MHz | Result | LUT4 (CCU2C as two) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| lane_pair | clk | 100 | 121.34 | PASS | 2,853 | 2,331 | 8 | 8 |
| tile | clk | 100 | 106.12 | PASS | 5,826 | 5,426 | 7 | 4 |
| input_former | clk | 100 | 116.35 | PASS | 876 | 620 | 2 | 4 |
| switch_groups | clk | 100 | 158.68 | PASS | 669 | 119 | 0 | 0 |
| output_unit | clk_sol | 100 | 134.14 | PASS | 2,443 | 2,870 | 0 | 2 |
|  | clk_dac | 67 | 136.78 | PASS | | | | |
| encoder | clk | 100 | 138.52 | PASS | 834 | 281 | 0 | 0 |
| dac_link | clk | 67 | 165.67 | PASS | 194 | 146 | 0 | 0 |
| step_counter | clk | 100 | 268.74 | PASS | 31 | 15 | 0 | 0 |
| step_follower | clk | 167 | 301.75 | PASS | 26 | 14 | 0 | 0 |
| gate_sampler | clk | 167 | 223.31 | PASS | 579 | 601 | 0 | 0 |
| safety | clk_sol | 100 | 300.30 | PASS | 43 | 61 | 0 | 0 |
|  | clk_sys | 167 | 461.89 | PASS | | | | |
| system_regs | clk | 167 | 220.36 | PASS | 618 | 154 | 0 | 0 |
| bus_crossing | clk_src | 167 | 306.94 | PASS | 84 | 139 | 0 | 0 |
|  | clk_dst | 100 | 325.10 | PASS | | | | |
| commit_crossing | clk_sys | 167 | 478.93 | PASS | 13 | 19 | 0 | 0 |
|  | clk_sol | 100 | 729.93 | PASS | | | | |
| phy_clock_monitor | clk_rx | 167 | 654.02 | PASS | 18 | 13 | 0 | 0 |
|  | clk_sys | 167 | 311.14 | PASS | | | | |
| net_stack | clk_sys | 167 | 161.08 | FAIL | 2,298 | 1,445 | 2 | 0 |
|  | clk_rx | 167 | 244.98 | PASS | | | | |
| udp_bridge | clk | 167 | 169.18 | PASS | 2,953 | 3,778 | 2 | 0 |
| phy_manager | clk | 167 | 200.60 | PASS | 304 | 146 | 0 | 0 |
| capture_core | clk_mem | 133 | 129.43 | FAIL | 1,731 | 1,332 | 1 | 0 |
|  | clk_sol | 100 | 133.90 | PASS | | | | |
|  | clk_sys | 167 | 161.19 | FAIL | | | | |
| sdram_ctrl | clk | 133 | 201.41 | PASS | 353 | 191 | 0 | 0 |

Against the last round, the output unit (134.14 MHz on clk_sol), the DAC
link, the safety unit, the system registers (220.36 MHz, with `TX_PHASE`)
and the PHY manager (200.60 MHz) changed with their design review and
`TX_PHASE` fixes, and all of them still pass.

## Grown image, commit 2f373ef

This is `make ooc-units` on the grown image (13 lanes a tile) at commit
2f373ef, the RTL of the last place-and-route round (`runs/pnr`). Every unit
passes a third above its clock, including the three that missed in the
release run. The tile runs with its stand-in lanes, six pairs and the lone
lane.

The first run of the grown tile at 9f0ae4f reached 94.14 MHz. Its worst
path went from the request data through the sense-row compare of a group
word into the write enable of the column table (10.62 ns, 12 levels). With
13 lanes that compare (a row number of 13 or more) needs a carry chain,
where 12 needed two bits. The tile registers now take the sense-row and
`COLUMNS` checks with the request, one cycle before the decode uses them,
and the tile reached 101.86 MHz at e4e23bd and 106.12 MHz here.

The network stack missed at 142.01 MHz in the release run on the word
rounding of the frame start, which sat on the fetch address behind the
consumer's ready. The reader now rounds the fetch address when it takes the
next descriptor and issues fetches on its queue count alone, which gave
154.13 MHz. The next path ran from the frame buffer's EBR output through the
byte select into the queue (6.49 ns), so the byte is now picked in a stage
of its own and the queue has a fifth entry. The stack reaches 175.01 MHz.

Both capture FIFOs now fetch into a four-entry queue that the reader sees,
so the reader's valid and data leave flip-flops and its read no longer
reaches the memory address. The readout FIFO reads its EBR through the
output register, which takes the 5.05 ns clock-to-output off the clk_sys
path. At e4e23bd the capture unit went from 126.28 to 136.07 MHz on clk_mem
and from 151.01 to 173.82 MHz on clk_sys. At aedfc40 it fell to 163.69 MHz
on clk_sys, on the FIFO's fetch decision, which added the queue and flight
counts in front of its compare. The FIFO now keeps that sum as a register of
its own, and the unit reaches 134.16 MHz on clk_mem and 168.98 MHz on
clk_sys, both with little to spare. Its worst clk_mem path is the readout
FIFO's free count into the EBR write enable (7.45 ns).

| Unit | Clock | Target MHz | Achieved MHz | Result | LUT4 (CCU2C as two) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| lane_pair | clk | 100 | 121.34 | PASS | 2,853 | 2,331 | 8 | 8 |
| tile | clk | 100 | 106.12 | PASS | 5,826 | 5,426 | 7 | 4 |
| input_former | clk | 100 | 116.35 | PASS | 876 | 620 | 2 | 4 |
| switch_groups | clk | 100 | 158.68 | PASS | 669 | 119 | 0 | 0 |
| output_unit | clk_sol | 100 | 140.69 | PASS | 2,402 | 2,866 | 0 | 2 |
|  | clk_dac | 67 | 146.09 | PASS | | | | |
| encoder | clk | 100 | 138.52 | PASS | 834 | 281 | 0 | 0 |
| dac_link | clk | 67 | 163.59 | PASS | 192 | 145 | 0 | 0 |
| step_counter | clk | 100 | 268.74 | PASS | 31 | 15 | 0 | 0 |
| step_follower | clk | 167 | 301.75 | PASS | 26 | 14 | 0 | 0 |
| gate_sampler | clk | 167 | 223.31 | PASS | 579 | 601 | 0 | 0 |
| safety | clk_sol | 100 | 335.91 | PASS | 28 | 54 | 0 | 0 |
|  | clk_sys | 167 | 455.17 | PASS | | | | |
| system_regs | clk | 167 | 236.85 | PASS | 553 | 132 | 0 | 0 |
| bus_crossing | clk_src | 167 | 306.94 | PASS | 84 | 139 | 0 | 0 |
|  | clk_dst | 100 | 325.10 | PASS | | | | |
| commit_crossing | clk_sys | 167 | 478.93 | PASS | 13 | 19 | 0 | 0 |
|  | clk_sol | 100 | 729.93 | PASS | | | | |
| phy_clock_monitor | clk_rx | 167 | 654.02 | PASS | 18 | 13 | 0 | 0 |
|  | clk_sys | 167 | 311.14 | PASS | | | | |
| net_stack | clk_sys | 167 | 175.01 | PASS | 2,256 | 1,443 | 2 | 0 |
|  | clk_rx | 167 | 256.61 | PASS | | | | |
| udp_bridge | clk | 167 | 169.18 | PASS | 2,953 | 3,778 | 2 | 0 |
| phy_manager | clk | 167 | 214.27 | PASS | 221 | 132 | 0 | 0 |
| capture_core | clk_mem | 133 | 134.16 | PASS | 1,714 | 1,325 | 1 | 0 |
|  | clk_sol | 100 | 135.78 | PASS | | | | |
|  | clk_sys | 167 | 168.98 | PASS | | | | |
| sdram_ctrl | clk | 133 | 207.08 | PASS | 291 | 184 | 0 | 0 |

The lane pair and the lone lane were also run on their own with
`make ooc-lane` (`runs/lane_ooc`).

## Release run, commit 77f600d

The stage took 150 s in the release run (`runs/release`, a clean checkout
of 77f600d, whose RTL is that of 7a374b2). Every unit passed a third above
its clock except two that this round's changes pushed below it, both of
which meet their clocks in the image (`runs/pnr`).

- The network stack reaches 142.01 MHz on clk_sys against 167 (167.22
  before). Its worst path runs from the descriptor queue through the
  consumer's ready into the fetch address, which now also takes the word
  rounding of design review U7 at the release of a frame.
- The capture unit reaches 126.28 MHz on clk_mem against 133 and 151.01 MHz
  on clk_sys against 167. On clk_mem the code FIFO's read side now answers
  the ring's buffer, whose read adds a gate to the FIFO's valid before the
  distributed RAM's read address. On clk_sys the new register slice after
  the readout FIFO takes the EBR's bare output, whose clock-to-output alone
  is 5.05 ns, so 167 MHz cannot be met there without the EBR's output
  register. In the image the same path has 8 ns.

A trial after the release run took the word rounding of the fetch address
at the descriptor take instead of the release and registered the code
FIFO's valid from its next pointers. Out of context it gave 163.45 MHz for
the network stack on clk_sys and 132.71 MHz for the capture unit on clk_mem
(140.77 MHz on clk_sys, the EBR path above), still short of the targets, so
it was not taken into the release and its RTL is not committed.

| Unit | Clock | Target MHz | Achieved MHz | Result | LUT4 (CCU2C as two) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| lane_pair | clk | 100 | 121.34 | PASS | 2,853 | 2,331 | 8 | 8 |
| tile | clk | 100 | 107.67 | PASS | 5,566 | 5,104 | 7 | 4 |
| input_former | clk | 100 | 118.71 | PASS | 875 | 620 | 2 | 4 |
| switch_groups | clk | 100 | 158.68 | PASS | 669 | 119 | 0 | 0 |
| output_unit | clk_sol | 100 | 149.41 | PASS | 2,382 | 2,866 | 0 | 2 |
|  | clk_dac | 67 | 142.35 | PASS | | | | |
| encoder | clk | 100 | 138.52 | PASS | 834 | 281 | 0 | 0 |
| dac_link | clk | 67 | 164.96 | PASS | 214 | 145 | 0 | 0 |
| step_counter | clk | 100 | 268.74 | PASS | 31 | 15 | 0 | 0 |
| step_follower | clk | 167 | 301.75 | PASS | 26 | 14 | 0 | 0 |
| gate_sampler | clk | 167 | 223.31 | PASS | 579 | 601 | 0 | 0 |
| safety | clk_sol | 100 | 335.91 | PASS | 28 | 54 | 0 | 0 |
|  | clk_sys | 167 | 455.17 | PASS | | | | |
| system_regs | clk | 167 | 236.85 | PASS | 553 | 132 | 0 | 0 |
| bus_crossing | clk_src | 167 | 306.94 | PASS | 84 | 139 | 0 | 0 |
|  | clk_dst | 100 | 325.10 | PASS | | | | |
| commit_crossing | clk_sys | 167 | 478.93 | PASS | 13 | 19 | 0 | 0 |
|  | clk_sol | 100 | 729.93 | PASS | | | | |
| phy_clock_monitor | clk_rx | 167 | 654.02 | PASS | 18 | 13 | 0 | 0 |
|  | clk_sys | 167 | 311.14 | PASS | | | | |
| net_stack | clk_sys | 167 | 142.01 | FAIL | 2,206 | 1,382 | 2 | 0 |
|  | clk_rx | 167 | 244.50 | PASS | | | | |
| udp_bridge | clk | 167 | 173.25 | PASS | 2,968 | 3,778 | 2 | 0 |
| phy_manager | clk | 167 | 214.27 | PASS | 221 | 132 | 0 | 0 |
| capture_core | clk_mem | 133 | 126.28 | FAIL | 1,430 | 1,128 | 1 | 0 |
|  | clk_sol | 100 | 144.07 | PASS | | | | |
|  | clk_sys | 167 | 151.01 | FAIL | | | | |
| sdram_ctrl | clk | 133 | 207.08 | PASS | 291 | 184 | 0 | 0 |

The units' LUT counts against the plan are in the specification (section
Area). The bridge and the network stack take 5,174 LUT4 together, against
3,000 planned.

## Previous release run, commit da7ad8a

The stage took 138 s in the release run (`runs/release`, a clean checkout
of da7ad8a, whose RTL is that of 8770bcf) and every unit passed a third above
its clock. The UDP bridge, which missed at 148.5 MHz
before, reaches 173.25 MHz with its block RAMs read through their output
registers and its deep decodes registered, and the network stack passes
with 0.2 MHz to spare. An earlier run at 8770bcf gave the same figures but
counted the PDPW16KD block RAMs of the bridge and the network stack as 0
EBR, which `tools/ooc_table.py` counts since 47ce3be.

| Unit | Clock | Target MHz | Achieved MHz | Result | LUT4 (CCU2C as two) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| lane_pair | clk | 100 | 122.68 | PASS | 2,867 | 2,331 | 8 | 8 |
| tile | clk | 100 | 107.56 | PASS | 5,539 | 5,100 | 7 | 4 |
| input_former | clk | 100 | 118.71 | PASS | 875 | 620 | 2 | 4 |
| switch_groups | clk | 100 | 158.68 | PASS | 669 | 119 | 0 | 0 |
| output_unit | clk_sol | 100 | 149.41 | PASS | 2,382 | 2,866 | 0 | 2 |
|  | clk_dac | 67 | 142.35 | PASS | | | | |
| encoder | clk | 100 | 138.52 | PASS | 834 | 281 | 0 | 0 |
| dac_link | clk | 67 | 164.96 | PASS | 214 | 145 | 0 | 0 |
| step_counter | clk | 100 | 268.74 | PASS | 31 | 15 | 0 | 0 |
| step_follower | clk | 167 | 301.75 | PASS | 26 | 14 | 0 | 0 |
| gate_sampler | clk | 167 | 223.31 | PASS | 579 | 601 | 0 | 0 |
| safety | clk_sol | 100 | 335.91 | PASS | 28 | 54 | 0 | 0 |
|  | clk_sys | 167 | 455.17 | PASS | | | | |
| system_regs | clk | 167 | 178.25 | PASS | 1,083 | 110 | 0 | 0 |
| bus_crossing | clk_src | 167 | 306.94 | PASS | 84 | 139 | 0 | 0 |
|  | clk_dst | 100 | 325.10 | PASS | | | | |
| commit_crossing | clk_sys | 167 | 478.93 | PASS | 13 | 19 | 0 | 0 |
|  | clk_sol | 100 | 729.93 | PASS | | | | |
| phy_clock_monitor | clk_rx | 167 | 654.02 | PASS | 18 | 13 | 0 | 0 |
|  | clk_sys | 167 | 311.14 | PASS | | | | |
| net_stack | clk_sys | 167 | 167.22 | PASS | 2,145 | 1,386 | 2 | 0 |
|  | clk_rx | 167 | 229.89 | PASS | | | | |
| udp_bridge | clk | 167 | 173.25 | PASS | 2,968 | 3,778 | 2 | 0 |
| phy_manager | clk | 167 | 176.34 | PASS | 244 | 125 | 0 | 0 |
| capture_core | clk_mem | 133 | 134.97 | PASS | 1,413 | 980 | 1 | 0 |
|  | clk_sol | 100 | 135.80 | PASS | | | | |
|  | clk_sys | 167 | 170.56 | PASS | | | | |
| sdram_ctrl | clk | 133 | 207.08 | PASS | 291 | 184 | 0 | 0 |

The units' LUT counts against the plan are in the specification (section
Area). The bridge and the network stack now take 5,113 LUT4 together,
against 3,000 planned.

## Earlier run, commit b732d7f

The run below is at commit b732d7f, except the network stack,
which was rerun after the flow learned to leave out the cell library for it
(same RTL). The whole run took 3 minutes 22 seconds, three units at a time.

| Unit | Clock | Target MHz | Achieved MHz | Result | LUT4 (CCU2C as two) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| lane_pair | clk | 100 | 120.60 | PASS | 2,875 | 2,331 | 8 | 8 |
| tile | clk | 100 | 111.37 | PASS | 5,274 | 4,527 | 7 | 4 |
| input_former | clk | 100 | 118.71 | PASS | 875 | 620 | 2 | 4 |
| switch_groups | clk | 100 | 158.68 | PASS | 669 | 119 | 0 | 0 |
| output_unit | clk_sol | 100 | 150.42 | PASS | 2,346 | 2,748 | 0 | 2 |
|  | clk_dac | 67 | 149.61 | PASS | | | | |
| encoder | clk | 100 | 138.52 | PASS | 834 | 281 | 0 | 0 |
| dac_link | clk | 67 | 164.96 | PASS | 214 | 145 | 0 | 0 |
| step_counter | clk | 100 | 268.74 | PASS | 31 | 15 | 0 | 0 |
| step_follower | clk | 167 | 301.75 | PASS | 26 | 14 | 0 | 0 |
| gate_sampler | clk | 167 | 223.31 | PASS | 579 | 601 | 0 | 0 |
| safety | clk_sol | 100 | 335.91 | PASS | 28 | 54 | 0 | 0 |
|  | clk_sys | 167 | 455.17 | PASS | | | | |
| system_regs | clk | 167 | 178.25 | PASS | 1,083 | 110 | 0 | 0 |
| bus_crossing | clk_src | 167 | 306.94 | PASS | 84 | 139 | 0 | 0 |
|  | clk_dst | 100 | 325.10 | PASS | | | | |
| commit_crossing | clk_sys | 167 | 478.93 | PASS | 13 | 19 | 0 | 0 |
|  | clk_sol | 100 | 729.93 | PASS | | | | |
| phy_clock_monitor | clk_rx | 167 | 701.26 | PASS | 18 | 12 | 0 | 0 |
|  | clk_sys | 167 | 312.30 | PASS | | | | |
| net_stack | clk_sys | 167 | 168.46 | PASS | 2,008 | 1,392 | 2 | 0 |
|  | clk_rx | 167 | 254.26 | PASS | | | | |
| udp_bridge | clk | 167 | 148.52 | FAIL | 2,873 | 3,352 | 2 | 0 |
| phy_manager | clk | 167 | 173.07 | PASS | 195 | 102 | 0 | 0 |
| capture_core | clk_mem | 133 | 140.49 | PASS | 1,337 | 924 | 1 | 0 |
|  | clk_sol | 100 | 151.31 | PASS | | | | |
|  | clk_sys | 167 | 171.47 | PASS | | | | |
| sdram_ctrl | clk | 133 | 194.33 | PASS | 260 | 175 | 0 | 0 |

Every unit meets its target except the UDP bridge, 148.5 MHz against 167.
Its worst path in this run is the transmit state into the header fetch
(6.73 ns, 4 levels, 5.44 ns of it routing). With the static placer the same
RTL reached 159.6 to 161.8 MHz on three seeds, where the worst path was the
clock-to-output of a block RAM (5.05 ns) into its first register, which only
the RAM's own output register would remove. The bridge meets its own clock,
125 MHz, in both runs. The network stack's 168.5 MHz is close to its target,
and it too ends on a block RAM output.

LUT4 counts a CCU2C carry cell as two. The tile's figure includes its
stand-in lanes (59 LUTs a pair, 354 a tile).
