# Line coverage of the RTL

We measure line coverage with a second build of the top-level testbench,
made with Verilator's `--coverage-line`. Each scenario runs in its own forked
process that leaves through `_Exit`, so a small module bound into `tb_top`
writes that process's counts from its `final` block into a file named by the
process id. `verilator_coverage` merges the files of the short run and the
long run (`--scale 10`), and `tools/coverage_report.py` turns the merged file
into the tables below. It counts only the files of `rtl/files.f`, so the
shell, the probes and the simulation models stay out.

A line is covered when at least one coverage point that contains it was hit,
whichever instance or parameter set hit it. Verilator places points on
procedural blocks and on the branches of `if`, `case` and `?:`. Continuous
assignments and port connections get none, so `clocks.sv`, `rgmii_tx.sv`,
`capture_pins.sv`, `capture.sv` and the two packages have no lines to count.
A branch that shares its line with a hit statement does not count against
the line. The report fails below 90 % of the counted lines, when a run's
exit status is not 0, and when its input is missing, unparsed or stale (a
point past the end of its file, or a waiver that matches nothing).

## Release 2.1 run, commit cc024f1

In the release run of cc024f1 (`runs/release`) the `coverage` stage passed
in 1,867 s: `PASS coverage: 98.6 % of RTL lines`, 3,831 of 3,887 counted
lines. Against 703844c the stream modules count 31 and 26 lines (20 and 13
before), all covered, and `udp_bridge.sv` 707 lines with 695 covered, the
pair position's block and the epoch's reduction steps included. The
uncovered blocks of the bridge are the four parse blocks and the
outside-the-region operand check of before, at new line numbers. The
stopped run of 636294e gave 3,828 of 3,884 lines with the same uncovered
blocks. The tables below are the report of the run of cc024f1.

| File | Lines | Covered | Waived | Coverage |
|---|---|---|---|---|
| lane_coef.sv | 9 | 9 | 0 | 100.0 % |
| lane_round.sv | 116 | 116 | 0 | 100.0 % |
| lane.sv | 90 | 90 | 0 | 100.0 % |
| lane_pair.sv | 11 | 11 | 0 | 100.0 % |
| fp_mul.sv | 71 | 71 | 0 | 100.0 % |
| input_former.sv | 74 | 74 | 0 | 100.0 % |
| switch_groups.sv | 109 | 108 | 0 | 99.1 % |
| tile_regs.sv | 207 | 207 | 4 | 100.0 % |
| tile_results.sv | 44 | 44 | 0 | 100.0 % |
| tile_sequencer.sv | 108 | 108 | 1 | 100.0 % |
| tile.sv | 24 | 24 | 0 | 100.0 % |
| timebase.sv | 46 | 46 | 0 | 100.0 % |
| gate_sampler.sv | 25 | 25 | 0 | 100.0 % |
| bank_capture.sv | 3 | 3 | 0 | 100.0 % |
| dac_scale.sv | 53 | 53 | 0 | 100.0 % |
| dac_link.sv | 56 | 56 | 0 | 100.0 % |
| output_unit.sv | 91 | 91 | 0 | 100.0 % |
| reset_sync.sv | 3 | 3 | 0 | 100.0 % |
| pulse_crossing.sv | 27 | 26 | 0 | 96.3 % |
| bus_crossing.sv | 51 | 51 | 0 | 100.0 % |
| commit_crossing.sv | 10 | 10 | 0 | 100.0 % |
| sol_decode.sv | 15 | 15 | 0 | 100.0 % |
| system_regs.sv | 159 | 159 | 0 | 100.0 % |
| crc32.sv | 4 | 4 | 0 | 100.0 % |
| async_fifo.sv | 28 | 28 | 0 | 100.0 % |
| posted_crossing.sv | 183 | 179 | 1 | 97.8 % |
| rgmii_rx.sv | 34 | 34 | 0 | 100.0 % |
| phy_clock_monitor.sv | 14 | 14 | 0 | 100.0 % |
| host_watchdog.sv | 7 | 7 | 0 | 100.0 % |
| safety.sv | 16 | 16 | 0 | 100.0 % |
| encoder.sv | 106 | 103 | 0 | 97.2 % |
| mdio_master.sv | 71 | 71 | 0 | 100.0 % |
| phy_manager.sv | 106 | 78 | 1 | 73.6 % |
| net_rx.sv | 295 | 294 | 1 | 99.7 % |
| net_deliver.sv | 71 | 71 | 1 | 100.0 % |
| net_tx.sv | 245 | 244 | 2 | 99.6 % |
| stream_register.sv | 31 | 31 | 0 | 100.0 % |
| stream_buffer.sv | 26 | 26 | 0 | 100.0 % |
| block_ram.sv | 6 | 6 | 0 | 100.0 % |
| bus_register.sv | 18 | 18 | 0 | 100.0 % |
| udp_bridge.sv | 707 | 695 | 2 | 98.3 % |
| capture_fifo.sv | 57 | 57 | 0 | 100.0 % |
| capture_prefetch.sv | 33 | 33 | 0 | 100.0 % |
| capture_codes.sv | 23 | 23 | 0 | 100.0 % |
| capture_ring.sv | 151 | 146 | 0 | 96.7 % |
| capture_readout.sv | 31 | 31 | 0 | 100.0 % |
| sdram_ctrl.sv | 185 | 185 | 1 | 100.0 % |
| capture_core.sv | 15 | 15 | 0 | 100.0 % |
| capture_pins.sv | 2 | 2 | 0 | 100.0 % |
| lunette_top.sv | 20 | 20 | 0 | 100.0 % |
| total | 3887 | 3831 | | 98.6 % |

| File | Lines | Code |
|---|---|---|
| switch_groups.sv | 182 | `return BLOCKED;` |
| pulse_crossing.sv | 47 | `pending <= 1'b1;` |
| posted_crossing.sv | 393-396 | `end else if (drop_now) begin` |
| encoder.sv | 134-136 | `end else if (delta < -20'(BACKLOG_LIMIT)) begin` |
| phy_manager.sv | 43-45 | `2'd0:    return 5'd9;` |
| phy_manager.sv | 51-54 | `2'd0:    return GIGABIT_CONTROL;` |
| phy_manager.sv | 61-65 | `3'd0, 3'd1: return 5'd1;` |
| phy_manager.sv | 122-123 | `else if (\|common[4:2])           resolved = 2'd1;` |
| phy_manager.sv | 167-170 | `if (power_down_due) begin` |
| phy_manager.sv | 220-225 | `if (link_status && resolved != 2'd2) begin` |
| phy_manager.sv | 229 | `if (written) hold_off <= HOLD_OFF_BITS'(HOLD_OFF_POLLS);` |
| phy_manager.sv | 233-235 | `end else begin` |
| net_rx.sv | 523 | `if (!room) overflow <= 1'b1;` |
| net_tx.sv | 358 | `else if (source_done \|\| !tx_valid)         body_byte <= 8'h00;` |
| udp_bridge.sv | 453-455 | `if (rx_last) begin` |
| udp_bridge.sv | 470-471 | `parse_state    <= P_IDLE;` |
| udp_bridge.sv | 509-510 | `parse_malformed <= 1'b1;` |
| udp_bridge.sv | 529-530 | `parse_malformed <= 1'b1;` |
| udp_bridge.sv | 893-895 | `if (operand_outside) begin` |
| capture_ring.sv | 317-319 | `if (position == 20'(RING_STEPS - 1)) begin` |
| capture_ring.sv | 330-331 | `armed <= 1'b0;` |

| File | Code | Reason |
|---|---|---|
| tile_regs.sv | `default:   access <= IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the 3 spare encodings of the 3-bit register never occur. |
| tile_regs.sv | `reg_rsp.ready <= 1'b1;` | The lane timeout branch. hit_coef admits only lanes below LANES, the lane raises coef_rvalid two cycles after coef_re, and LANE_WAIT is 5. The registers and the lanes share the tile reset, so a wait is never cut short. |
| tile_sequencer.sv | `restart <= 1'b1;` | run_rise follows commit, which the commit crossing raises only in clk_sol cycle 0, and the branch above takes cycle 0 first. |
| posted_crossing.sv | `default: source_state <= S_IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the one spare encoding of the 2-bit register never occurs. |
| phy_manager.sv | `default: state <= P_RESET;` | Every state of the enum has its own case item and every assignment names a state, and the 4 states fill the 2-bit register. |
| net_rx.sv | `default: state <= S_IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the one spare encoding of the 2-bit register never occurs. |
| net_deliver.sv | `default: state <= D_IDLE;` | Every state of the enum has its own case item and every assignment names a state, and the 4 states fill the 2-bit register. |
| net_tx.sv | `default: ;` | The case on lookahead[2:0] lists all eight values. |
| net_tx.sv | `default: state <= T_IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the 2 spare encodings of the 3-bit register never occur. |
| udp_bridge.sv | `default: parse_state <= P_IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the 4 spare encodings of the 4-bit register never occur. |
| udp_bridge.sv | `default: execute_state <= X_DONE;` | Every state of the enum has its own case item and every assignment names a state, so the 8 spare encodings of the 4-bit register never occur. |
| sdram_ctrl.sv | `default: state <= IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the 8 spare encodings of the 4-bit register never occur. |

## Release 2.1 run, commit 703844c

In the release run of 703844c (`runs/release`) the `coverage` stage passed
in 2,029 s: `PASS coverage: 98.5 % of RTL lines`, 3,799 of 3,855 counted
lines. The 11 lines more than at 0e76268 are the bridge's Gray-coded epoch
copy and its restart, all covered; `udp_bridge.sv` has 687 of 699 lines, and
its uncovered blocks are those listed below.

## Release 2.1 run, commit 0e76268

The `coverage` stage of the release 2.1 run at 0e76268 (`runs/release`)
built the coverage binary, ran the short scenarios (1,329 passed, 0 failed)
and the long ones (`--scale 10`, 1,423 passed, 0 failed), and its report
passed in 728 s: 3,788 of 3,844 counted lines, 98.5 %, with 21 uncovered
blocks and 14 waived lines. The files that count differently from e889c86
are these:

| File | Lines at e889c86 | Covered | Lines at 0e76268 | Covered |
|---|---|---|---|---|
| switch_groups.sv | 98 | 97 | 109 | 108 |
| tile_regs.sv | 176 | 176 | 207 | 207 |
| system_regs.sv | 147 | 146 | 159 | 159 |
| posted_crossing.sv | 150 | 143 | 183 | 179 |
| net_rx.sv | 295 | 286 | 295 | 294 |
| net_tx.sv | 224 | 223 | 245 | 244 |
| udp_bridge.sv | 654 | 635 | 688 | 676 |
| capture_core.sv | 10 | 10 | 15 | 15 |
| total | 3,697 | 3,622 | 3,844 | 3,788 |

The unreachable default line of the `TX_PHASE` stepper is gone from
`system_regs.sv`. The new reset scenarios reach the posted crossing's loss
record (`reset_fence`), and the new late-solve, reset and column table
scenarios reach the receive parser's preamble error and skip state, which no
scenario of e889c86 reached. The bridge's former `P_DECIDE` state is gone,
and of its blocks that no scenario reaches, only the outside-the-region
operand check (lines 868-870, formerly 799-801) and the four parse blocks
remain. The uncovered blocks below are those of this run. The waiver
reasons were read against the RTL after the run, and the parse state's now
reads 4 spare encodings instead of 3, since `P_DECIDE` left its enum.

## Release 2.0 run, commit e889c86

The `coverage` stage of the release 2.0 run at e889c86 (`runs/release`)
built the coverage binary, ran the short scenarios (1,163 passed, 0 failed)
and the long ones (`--scale 10`, 1,257 passed, 0 failed), each with
`--jobs 8`, and its report passed in 594 s: 3,622 of 3,697 counted lines,
98.0 %, with 29 uncovered blocks and 14 waived lines. Against 7671459 only
the capture files count differently, and every line they gained is covered.

| File | Lines at 7671459 | Covered | Lines at e889c86 | Covered |
|---|---|---|---|---|
| capture_fifo.sv | 59 | 59 | 57 | 57 |
| capture_ring.sv | 140 | 135 | 151 | 146 |
| capture_readout.sv | 30 | 30 | 31 | 31 |
| capture_core.sv | 3 | 3 | 10 | 10 |
| total | 3,680 | 3,605 | 3,697 | 3,622 |

The ring's transport registers and served flag add 11 lines, the transport
and room flag registers of `capture_core.sv` 7, and the packet number's
transport register in `capture_readout.sv` 1. Both FIFOs of the unit are
now block RAMs, so no instance elaborates the distributed-RAM branch of
`capture_fifo.sv` and its 2 lines leave the count. The uncovered blocks are
those of 7671459, with the ring's two moved from lines 275-277 and 288-289
to 317-319 and 330-331, and are listed below. The room flag's compare has no
branch of its own, so line coverage cannot show whether the flag ever fell
below its 24 words.

## Earlier release 2.0 run, commit 7671459

The `coverage` stage of the release 2.0 run at 7671459 (`runs/release`)
built the coverage binary, ran the short scenarios (1,163 passed, 0 failed)
and the long ones (`--scale 10`, 1,257 passed, 0 failed) on 4 jobs, and its
report passed in 654 s: 3,605 of 3,680 counted lines, 98.0 %, with 29
uncovered blocks and 14 waived lines. Against 6c601aa the changed timebase,
gate sampler, system registers and posted crossing count 10 lines more, all
covered. The capture register access refused at once while the capture
domain is in reset (`bus_crossing.sv`) is now reached by the scenarios,
whose access timing moved with the system registers' change. We did not
trace which access reaches it. The other uncovered blocks are those of
6c601aa, two at new line numbers.

## Earlier release 2.0 run, commit 6c601aa

The `coverage` stage of the release 2.0 run (`runs/release`) built the
coverage binary, ran the short scenarios (1,163 passed, 0 failed) and the
long ones (`--scale 10`, 1,257 passed, 0 failed) on 4 jobs, and its report
passed in 644 s: 3,592 of 3,670 counted lines, 97.9 %, with 30 uncovered
blocks and 14 waived lines. Against the first full run at 808ef6d below, the
capture FIFO and the code buffer count 11 lines more, all covered, and the
receive parser counts the same lines with one more covered. The uncovered
blocks are the same, with the parser's three at new line numbers, and are
listed below.

## First release 2.0 run, commit 808ef6d

The `coverage` stage of the first full run for release 2.0 (`runs/release`,
RTL of c6ff75d) built the coverage binary, ran the short scenarios (1,163 passed,
0 failed) and the long ones (`--scale 10`, 1,257 passed, 0 failed) on 4
jobs, and its report passed in 607 s: 3,580 of 3,659 counted lines, 97.8 %,
with 30 uncovered blocks and 14 waived lines. The counted lines grew by 92
with the design review fixes and `TX_PHASE`. Most of the new uncovered
lines are the PHY manager's power-down and hold-off after a link below
1000 Mb/s, which only its unit bench drives (README, known issue 9).

## Grown image, commit 2d66d65

`make coverage TB_TOP_JOBS=2` at 2d66d65, the first run on the grown image
(13 lanes, C_max = 30), ran the short scenarios (1,083 passed, 0 failed, two
listed misses) and the long ones (1,177 passed, 0 failed, the same two
misses), and its report passed: 3,497 of 3,567 counted lines, 98.0 %, with
28 uncovered blocks. Against the release, `lane.sv` counts 8 more lines
(90), for the lone lane with its own row end, and all of them are covered.
The block of `dac_scale.sv` at lines 121 and 122 is now covered too, and
every other file counts and covers the same lines as below.

## Release run, commit 77f600d

The release run (`runs/release`, a clean checkout of 77f600d, whose RTL is
that of 7a374b2) built the coverage binary, ran the short scenarios (923
passed, 0 failed) and the long ones (`--scale 10`, 1,014 passed, 0 failed)
on 4 jobs, and its report passed in 493 s: 3,487 of 3,559 counted lines,
98.0 %, with 29 uncovered blocks and 14 waived lines. The counted lines grew
by 81 with the capture buffer, the system registers' select and the other
changes of this round, and every new line was covered.

| File | Lines | Covered | Waived | Coverage |
|---|---|---|---|---|
| lane_coef.sv | 9 | 9 | 0 | 100.0 % |
| lane_round.sv | 116 | 116 | 0 | 100.0 % |
| lane.sv | 82 | 82 | 0 | 100.0 % |
| lane_pair.sv | 11 | 11 | 0 | 100.0 % |
| fp_mul.sv | 71 | 71 | 0 | 100.0 % |
| input_former.sv | 74 | 74 | 0 | 100.0 % |
| switch_groups.sv | 98 | 97 | 0 | 99.0 % |
| tile_regs.sv | 171 | 171 | 4 | 100.0 % |
| tile_results.sv | 44 | 44 | 0 | 100.0 % |
| tile_sequencer.sv | 108 | 108 | 1 | 100.0 % |
| tile.sv | 24 | 24 | 0 | 100.0 % |
| timebase.sv | 41 | 41 | 0 | 100.0 % |
| gate_sampler.sv | 25 | 25 | 0 | 100.0 % |
| bank_capture.sv | 3 | 3 | 0 | 100.0 % |
| dac_scale.sv | 53 | 51 | 0 | 96.2 % |
| dac_link.sv | 56 | 56 | 0 | 100.0 % |
| output_unit.sv | 91 | 91 | 0 | 100.0 % |
| reset_sync.sv | 3 | 3 | 0 | 100.0 % |
| pulse_crossing.sv | 27 | 26 | 0 | 96.3 % |
| bus_crossing.sv | 51 | 48 | 0 | 94.1 % |
| commit_crossing.sv | 10 | 10 | 0 | 100.0 % |
| sol_decode.sv | 15 | 15 | 0 | 100.0 % |
| system_regs.sv | 111 | 111 | 0 | 100.0 % |
| crc32.sv | 4 | 4 | 0 | 100.0 % |
| async_fifo.sv | 28 | 28 | 0 | 100.0 % |
| posted_crossing.sv | 143 | 136 | 1 | 95.1 % |
| rgmii_rx.sv | 34 | 34 | 0 | 100.0 % |
| phy_clock_monitor.sv | 14 | 14 | 0 | 100.0 % |
| host_watchdog.sv | 7 | 7 | 0 | 100.0 % |
| safety.sv | 13 | 13 | 0 | 100.0 % |
| encoder.sv | 106 | 103 | 0 | 97.2 % |
| mdio_master.sv | 71 | 71 | 0 | 100.0 % |
| phy_manager.sv | 84 | 68 | 1 | 81.0 % |
| net_rx.sv | 296 | 284 | 1 | 95.9 % |
| net_deliver.sv | 66 | 66 | 1 | 100.0 % |
| net_tx.sv | 222 | 221 | 2 | 99.5 % |
| stream_register.sv | 20 | 20 | 0 | 100.0 % |
| stream_buffer.sv | 13 | 13 | 0 | 100.0 % |
| block_ram.sv | 6 | 6 | 0 | 100.0 % |
| bus_register.sv | 18 | 18 | 0 | 100.0 % |
| udp_bridge.sv | 653 | 634 | 2 | 97.1 % |
| capture_fifo.sv | 44 | 44 | 0 | 100.0 % |
| capture_prefetch.sv | 29 | 29 | 0 | 100.0 % |
| capture_codes.sv | 23 | 23 | 0 | 100.0 % |
| capture_ring.sv | 150 | 143 | 0 | 95.3 % |
| capture_readout.sv | 26 | 26 | 0 | 100.0 % |
| sdram_ctrl.sv | 170 | 170 | 1 | 100.0 % |
| capture_core.sv | 3 | 3 | 0 | 100.0 % |
| capture_pins.sv | 2 | 2 | 0 | 100.0 % |
| lunette_top.sv | 20 | 20 | 0 | 100.0 % |
| total | 3559 | 3487 | | 98.0 % |

| File | Lines | Code |
|---|---|---|
| switch_groups.sv | 164 | `return BLOCKED;` |
| dac_scale.sv | 121-122 | `else if (value_5[19])` |
| pulse_crossing.sv | 47 | `pending <= 1'b1;` |
| bus_crossing.sv | 84-86 | `if (!busy && !dst_up_sync[1]) begin` |
| posted_crossing.sv | 197-198 | `lost       <= 1'b1;` |
| posted_crossing.sv | 227 | `if (loss)                src_rsp.rdata <= {1'b1, 22'd0, loss_index};` |
| posted_crossing.sv | 300-303 | `end else if (drop_now) begin` |
| encoder.sv | 134-136 | `end else if (delta < -20'(BACKLOG_LIMIT)) begin` |
| phy_manager.sv | 37-39 | `2'd0:    return 5'd9;` |
| phy_manager.sv | 45-47 | `2'd0:    return GIGABIT_CONTROL;` |
| phy_manager.sv | 54-58 | `3'd0, 3'd1: return 5'd1;` |
| phy_manager.sv | 110-111 | `else if (\|common[4:2])           resolved = 2'd1;` |
| phy_manager.sv | 189-191 | `end else begin` |
| net_rx.sv | 404-405 | `if (close_overflow \|\| !queue_room) begin` |
| net_rx.sv | 424-426 | `end else if (word_error \|\| !(is_preamble \|\| is_sfd) \|\|` |
| net_rx.sv | 539 | `if (!room) overflow <= 1'b1;` |
| net_rx.sv | 545-550 | `S_SKIP: begin` |
| net_tx.sv | 325 | `else if (source_done \|\| !tx_valid)         body_byte <= 8'h00;` |
| udp_bridge.sv | 441-443 | `if (rx_last) begin` |
| udp_bridge.sv | 458-459 | `parse_state    <= P_IDLE;` |
| udp_bridge.sv | 497-498 | `parse_malformed <= 1'b1;` |
| udp_bridge.sv | 517-518 | `parse_malformed <= 1'b1;` |
| udp_bridge.sv | 538-539 | `P_DECIDE: if (!execute_valid \|\| execute_leaves) begin` |
| udp_bridge.sv | 788-789 | `if (job_bulk && !words_end) begin` |
| udp_bridge.sv | 799-801 | `if (operand_address[31:24] != 0) begin` |
| udp_bridge.sv | 835-837 | `X_DRAIN_END: begin` |
| capture_ring.sv | 224-225 | `: 20'(RING_STEPS - 1);` |
| capture_ring.sv | 271-273 | `if (position == 20'(RING_STEPS - 1)) begin` |
| capture_ring.sv | 284-285 | `armed <= 1'b0;` |

| File | Code | Reason |
|---|---|---|
| tile_regs.sv | `default:   access <= IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the 3 spare encodings of the 3-bit register never occur. |
| tile_regs.sv | `reg_rsp.ready <= 1'b1;` | The lane timeout branch. hit_coef admits only lanes below LANES, the lane raises coef_rvalid two cycles after coef_re, and LANE_WAIT is 5. The registers and the lanes share the tile reset, so a wait is never cut short. |
| tile_sequencer.sv | `restart <= 1'b1;` | run_rise follows commit, which the commit crossing raises only in clk_sol cycle 0, and the branch above takes cycle 0 first. |
| posted_crossing.sv | `default: source_state <= S_IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the one spare encoding of the 2-bit register never occurs. |
| phy_manager.sv | `default: state <= P_RESET;` | Every state of the enum has its own case item and every assignment names a state, and the 4 states fill the 2-bit register. |
| net_rx.sv | `default: state <= S_IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the one spare encoding of the 2-bit register never occurs. |
| net_deliver.sv | `default: state <= D_IDLE;` | Every state of the enum has its own case item and every assignment names a state, and the 4 states fill the 2-bit register. |
| net_tx.sv | `default: ;` | The case on lookahead[2:0] lists all eight values. |
| net_tx.sv | `default: state <= T_IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the 2 spare encodings of the 3-bit register never occur. |
| udp_bridge.sv | `default: parse_state <= P_IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the 3 spare encodings of the 4-bit register never occur. |
| udp_bridge.sv | `default: execute_state <= X_DONE;` | Every state of the enum has its own case item and every assignment names a state, so the 8 spare encodings of the 4-bit register never occur. |
| sdram_ctrl.sv | `default: state <= IDLE;` | Every state of the enum has its own case item and every assignment names a state, so the 8 spare encodings of the 4-bit register never occur. |

The blocks that the first measurement below also found keep its reasons.
The new ones are in the network stack and the bridge after their pipeline
changes, and in the capture ring after its lost-step marks.

## First measurement, commit fbc84b4


Measured at commit fbc84b4 with Verilator 5.046, with `make coverage` on 3
jobs in 14 minutes.

| Run | Scenarios | Checks | Result |
|---|---|---|---|
| short | 44 | 753 passed, 0 failed | status 0 |
| long (`--scale 10`) | 47 | 843 passed, 1 failed | status 1, the encoder miss below |
| report | | 3,272 of 3,343 lines, 15 lines waived | 97.9 %, over the 90 % target |

The two scenarios of `tb/top/scenarios_coverage.cpp` were written for lines
that nothing else reached. `register_reads` reads WATCHDOG and writes it
back, reads an unmapped system register (status 3), and reads RUN, COLUMNS
and a map entry of a running tile against the image. `coefficient_readback`
halts tile 0 with a RUN write and a commit, reads six coefficients of lanes
0 and 11 back through the lanes against the image, and starts the tile
again, with every frame still matching the model. Without them 3,261 lines
were covered. The long run adds only the STEP register read to the short
one. `capture_wrap` (`make tb-wrap`, an hour or more) was not run with
coverage, so the wrap of the capture ring stays uncovered here although that
scenario drives it.

Because the long run failed one check, `make coverage` ends with
`FAIL coverage: testbench run .../long.status ended with status 1`
after printing the tables. The failing check is `encoder.encoder` at ten
times the steps:

```
FAIL encoder.encoder: 2194 of 2196 held, 2191 steps (164325 clk_sol cycles) compared, 2 differ, ...
    step 1720 cycle 0: ZBA 010, the model gives 001 (position 13, backlog 0)
    step 1721 cycle 0: ZBA 010, the model gives 001 (position 13, backlog 0)
```

The same two differences appear in the plain testbench build
(`Vtb_top --scenario encoder --scale 10`), so coverage does not cause them.
The cause was not looked into. The check is not in
`tests/cases/tb_listed_misses.txt`, and the short run passes it.

| File | Lines | Covered | Waived | Coverage |
|---|---|---|---|---|
| lane_coef.sv | 8 | 8 | 0 | 100.0 % |
| lane_round.sv | 116 | 116 | 0 | 100.0 % |
| lane.sv | 82 | 82 | 0 | 100.0 % |
| lane_pair.sv | 11 | 11 | 0 | 100.0 % |
| fp_mul.sv | 71 | 71 | 0 | 100.0 % |
| input_former.sv | 74 | 74 | 0 | 100.0 % |
| switch_groups.sv | 98 | 97 | 0 | 99.0 % |
| tile_regs.sv | 170 | 170 | 4 | 100.0 % |
| tile_results.sv | 44 | 44 | 0 | 100.0 % |
| tile_sequencer.sv | 108 | 108 | 1 | 100.0 % |
| tile.sv | 24 | 24 | 0 | 100.0 % |
| timebase.sv | 41 | 41 | 0 | 100.0 % |
| gate_sampler.sv | 25 | 25 | 0 | 100.0 % |
| bank_capture.sv | 3 | 3 | 0 | 100.0 % |
| dac_scale.sv | 53 | 51 | 0 | 96.2 % |
| dac_link.sv | 56 | 56 | 0 | 100.0 % |
| output_unit.sv | 91 | 91 | 0 | 100.0 % |
| reset_sync.sv | 3 | 3 | 0 | 100.0 % |
| pulse_crossing.sv | 27 | 26 | 0 | 96.3 % |
| bus_crossing.sv | 51 | 48 | 0 | 94.1 % |
| commit_crossing.sv | 10 | 10 | 0 | 100.0 % |
| sol_decode.sv | 15 | 15 | 0 | 100.0 % |
| system_regs.sv | 84 | 84 | 0 | 100.0 % |
| crc32.sv | 4 | 4 | 0 | 100.0 % |
| async_fifo.sv | 28 | 28 | 0 | 100.0 % |
| posted_crossing.sv | 143 | 136 | 1 | 95.1 % |
| rgmii_rx.sv | 34 | 34 | 0 | 100.0 % |
| phy_clock_monitor.sv | 11 | 11 | 0 | 100.0 % |
| host_watchdog.sv | 4 | 4 | 0 | 100.0 % |
| safety.sv | 13 | 13 | 0 | 100.0 % |
| encoder.sv | 106 | 103 | 0 | 97.2 % |
| mdio_master.sv | 50 | 50 | 0 | 100.0 % |
| phy_manager.sv | 64 | 55 | 1 | 85.9 % |
| net_rx.sv | 295 | 283 | 1 | 95.9 % |
| net_deliver.sv | 66 | 66 | 1 | 100.0 % |
| net_tx.sv | 222 | 221 | 2 | 99.5 % |
| net_stack.sv | 3 | 3 | 0 | 100.0 % |
| stream_register.sv | 17 | 17 | 0 | 100.0 % |
| udp_bridge.sv | 625 | 602 | 3 | 96.3 % |
| capture_fifo.sv | 44 | 44 | 0 | 100.0 % |
| capture_codes.sv | 20 | 20 | 0 | 100.0 % |
| capture_ring.sv | 129 | 120 | 0 | 93.0 % |
| capture_readout.sv | 26 | 26 | 0 | 100.0 % |
| sdram_ctrl.sv | 150 | 150 | 1 | 100.0 % |
| capture_core.sv | 3 | 3 | 0 | 100.0 % |
| lunette_top.sv | 21 | 21 | 0 | 100.0 % |
| total | 3,343 | 3,272 | 15 | 97.9 % |

## Uncovered blocks

Every block below is real behaviour that no scenario drives, except the ring
wrap, which only `capture_wrap` drives, and the functions of the PHY
manager, which are a limit of the measurement. None of them is waived. New
scenarios for them have not been written. The list is that of the release
2.1 run at 0e76268.

| File | Lines | Code | What would drive it |
|---|---|---|---|
| switch_groups.sv | 182 | `return BLOCKED;` | a leg with both switches off, no current, no voltage across it and no pulse |
| pulse_crossing.sv | 47 | `pending <= 1'b1;` | a second pulse while the crossing is still busy with the first |
| posted_crossing.sv | 393-396 | `end else if (drop_now) begin` | a read queued behind a failed posted write |
| encoder.sv | 134-136 | `end else if (delta < -20'(BACKLOG_LIMIT)) begin` | a backward jump larger than the backlog limit |
| phy_manager.sv | 43-45, 51-54, 61-65 | `2'd0: return 5'd9;` and the other register tables | measurement limit, see below |
| phy_manager.sv | 122-123 | `else if (\|common[4:2]) resolved = 2'd1;` | a link resolved below 1000 Mb/s by the status poll, which the top-level PHY model at 100 Mb/s does not reach; the cause was not traced |
| phy_manager.sv | 167-170, 220-225, 229 | `if (power_down_due) begin` | the power-down and hold-off after a link below 1000 Mb/s, and the hold-off after writes that did not take |
| phy_manager.sv | 233-235 | `end else begin` | a status poll in which a read gets no answer |
| net_rx.sv | 523 | `if (!room) overflow <= 1'b1;` | a payload that overflows the receive buffer |
| net_tx.sv | 358 | `else if (source_done \|\| !tx_valid) body_byte <= 8'h00;` | a UDP source that ends before the length it announced |
| udp_bridge.sv | 454-456 | `if (rx_last) begin` | a one-byte datagram |
| udp_bridge.sv | 471-472 | `parse_state <= P_IDLE;` | a datagram shorter than the 16-byte header |
| udp_bridge.sv | 510-511 | `parse_malformed <= 1'b1;` | a datagram that ends inside its fields |
| udp_bridge.sv | 530-531 | `parse_malformed <= 1'b1;` | a datagram that ends inside its pairs |
| udp_bridge.sv | 868-870 | `if (operand_outside) begin` | a pair whose address has a nonzero top byte |
| capture_ring.sv | 317-319 | `if (position == 20'(RING_STEPS - 1)) begin` | the ring wrap, driven by `capture_wrap` only |
| capture_ring.sv | 330-331 | `armed <= 1'b0;` | a trigger with POST_TRIGGER at 0 |

The blocks of the release 1.0 list that no longer appear (the clamp of
`dac_scale.sv`, a 10 Mb/s partner, a frame dropped for lack of room, the
failed commit and bulk fences of the bridge, a readout restarted while words
are owed, and the capture register writes out of range and lost steps) are
covered by scenarios added since, or moved with their lines into the rows
above.

The register tables of `phy_manager.sv` are functions called in the
continuous assignments of `register` and `write_data`. Verilator counts the lines of such a function only at its first
evaluation, which a four-line module with the same shape also shows, so its
case items read as never taken although every poll reads registers 1, 9, 10,
4 and 5 and the NET_STATUS values that the `health` and `phy_100` checks compare depend on them. We left it in the
figure rather than waive lines that are reached.

## Waived lines

These lines cannot be reached, and `tools/coverage_waivers.json` holds each
with its reason. A waiver names the first uncovered line of its block, and
the report fails when a waiver matches no uncovered block or more than one.

| File | Code | Reason |
|---|---|---|
| tile_regs.sv | `default: access <= IDLE;` | the enum has five states in three bits, each with its own case item, and every assignment names a state |
| tile_regs.sv | `reg_rsp.ready <= 1'b1;` (lines 430-432) | the lane time-out: `hit_coef` admits only lanes below LANES, the lane raises `coef_rvalid` two cycles after `coef_re` against a LANE_WAIT of 5, and the registers and lanes share the tile reset |
| tile_sequencer.sv | `restart <= 1'b1;` | `run_rise` follows `commit`, which the commit crossing raises only in clk_sol cycle 0, and the branch above takes cycle 0 first |
| posted_crossing.sv | `default: source_state <= S_IDLE;` | three states in two bits, as above |
| phy_manager.sv | `default: state <= P_RESET;` | four states fill the two bits |
| net_rx.sv | `default: state <= S_IDLE;` | three states in two bits |
| net_deliver.sv | `default: state <= D_IDLE;` | four states fill the two bits |
| net_tx.sv | `default: ;` | the case on `lookahead[2:0]` lists all eight values |
| net_tx.sv | `default: state <= T_IDLE;` | six states in three bits |
| udp_bridge.sv | `default: parse_state <= P_IDLE;` | thirteen states in four bits |
| udp_bridge.sv | `job_open: execute_state <= X_DONE;` | an OPEN request is classed NEW_SESSION, REPEAT_OPEN or MALFORMED and never EXECUTE |
| udp_bridge.sv | `default: execute_state <= X_DONE;` | eight states in four bits |
| sdram_ctrl.sv | `default: state <= IDLE;` | eight states in four bits |

## Running it

| Target | Contents |
|---|---|
| `make coverage-build` | the testbench with `--coverage-line` in `build/coverage/obj` |
| `make coverage-short`, `make coverage-long` | one run each, files in `build/coverage/data/short` and `long` |
| `make coverage-report` | merge and report, Markdown tables in `build/coverage/coverage.md` |
| `make coverage` | all of the above, part of `make full` |
| `make coverage-test` | the report's own tests |

The report's tests (`tests/test_coverage_report.py`, run by `make
compiler-test` in CI) feed it bad inputs: missing and unparsable data, a
wrong header, a backward line range, a point past the end of its file, no
RTL points, a failed or missing run status, stale, ambiguous and empty
waivers, and a figure below the target. On 3 jobs of a shared machine the
coverage build takes about 3 minutes, the short run 3 and the long run 9.
