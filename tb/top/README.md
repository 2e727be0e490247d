# Top-level testbench

The testbench runs `lunette_top` in Verilator with `--timing`, our simulation models of the PLL and DDR primitives and the SDRAM model in `tb/models`. A small SystemVerilog shell (`tb_top.sv`) makes the 25 MHz oscillator, pulls up MDIO, connects the SDRAM model and brings out a few internal signals as probes. The C++ bench advances time slot by slot and changes the gate pins and the RGMII receive pins at exact picosecond times. The bit-exact model runs alongside and every DAC frame on the pins is compared with it bit for bit.

The bench talks to the board only as a host on the network does. It opens a session, loads every case image with bulk and register write requests over UDP, sends the image's commit as a commit request and clears the trip with a register write. Every reply is compared byte for byte with the response that the interface document gives for the outcome expected. The shell sets `PHY_RESET_CYCLES` to 2,000, so the PHY leaves reset 16 µs after lock, and the link is up about 1.12 ms later, after the board's advertisement writes and the model's negotiation.

## Running

| Target | Contents | Time |
|---|---|---|
| `make tb-net-test` | unit tests of the frame, packet, RGMII transmit and MDIO code, no simulator | seconds |
| `make tb-short` | the unit tests, then every scenario below except the long ones, a few hundred live steps each | about 3 min build, 4 to 9 min run on 8 to 3 jobs |
| `make tb-long` | ten times the steps, every clk_dac offset for the RXC stop, `host_silence` and `watchdog_fed` | about 5 min run on 4 jobs |
| `make tb-wrap` | `capture_wrap` alone | about 90 minutes |
| `make tb-slot2-planted` | `slot2_early`, which must fail `slot2_margin` and no other check than it and `frames`, part of `make test` | about 40 s |

Each rule keeps the run's output and its standard error in `build/tb_top/short.log`, `long.log`, `wrap.log` or `slot2_planted.log`.

The binary is `build/tb_top/obj/Vtb_top`. It takes `--scenario NAME` (repeatable), `--scale N`, `--jobs N` (8 by default from `make`), `--timeout SECONDS`, `--verbose`, `--lag N`, `--case NAME` and `--list`. Each scenario runs in its own process from power-on. Every check prints one PASS or FAIL line, and the run ends with `N passed, N failed`. The exit status is nonzero when any check fails, did not run, or a scenario crashed or timed out. Checks that cannot pass yet are listed with a reason in `tests/cases/tb_listed_misses.txt`; such a check is reported as MISS, and one that passes must leave the list.

## The PHY model

The receive side drives RXC and the DDR data pins, with the data changing a quarter period before each RXC edge. RXC is stopped while `phy_reset_n` is low and runs at 2.5 MHz with idle pins while there is no link, and frames sent then are dropped. With a gigabit link it runs at 125 MHz, and its period can drift (`rxc_plus_100ppm`) or stop (`rxc_stop`).

The transmit side samples TXD and TX_CTL on both edges of TXC. Data must be settled 1 ns before and held 1 ns after each edge, TX_ER must stay low, TXC must keep its 8 ns period within a frame, and frames must be at least 12 TXC cycles apart. Each frame is then parsed layer by layer: a preamble of exactly seven 0x55 bytes and the SFD, 64 to 1,518 bytes with a good FCS, the board's MAC and IPv4 addresses as the source, IPv4 with no options, no fragment and a good header checksum, ICMP with a good checksum, UDP with a length that matches IPv4, source port 19534 and checksum 0, ARP for Ethernet and IPv4. A frame that breaks any of these fails `board_frames`, except a frame that a network reset cuts short, which the network stack does by design and which is only counted. Datagrams to the host port go to the protocol client, and every other frame (ARP and ICMP replies) to the scenario.

MDIO follows clause 22 at PHY address 1. The PHY samples MDIO on the rising MDC edge and drives read data 10 ns after it. Registers 0, 4 and 9 take writes, and the registers return to their defaults (every ability advertised) while `phy_reset_n` is low, when every MDC edge is ignored and counted. A negotiation takes the advertisement as it stands when it starts and resolves the highest ability shared with the partner, or no link. The one that starts at the reset release ends after 3 ms, later than the board's first management frame, and one started by a BMCR restart or a new partner (`Bench::set_partner`, 1000 or 100) ends after 20 µs, where a real PHY takes seconds. The partner is gigabit by default. The BMSR link bit is latched low after a link drop until it is read.

## The host

| Setting | Value |
|---|---|
| host MAC, IPv4, UDP port | 02:00:00:00:00:10, 192.168.10.1, 50000 |
| board MAC, IPv4, UDP port | 02:4C:4E:54:00:01, 192.168.10.20, 19534 |
| request time-out | 40 µs plus 0.4 µs per word or pair, plus 4 µs for a commit or a CONTROL write |
| tries | 3, each time-out and retransmission fails `protocol` unless the scenario expects silence |

A load image is split in its own order into bulk writes of runs of at least four consecutive words (up to 256 words each) and register writes of the scattered words (up to 128 pairs each). A `C` line becomes a commit request, whose reply comes after its step boundary. The bench keeps one request outstanding, as the host rules require. The load figures are printed in the `load` check. With posted writes a word takes 148 to 188 ns, so the buck image (1,812 words in 91 requests) loads in 324 µs and the full-size image (33,064 words in 1,171 requests) in 4.9 ms. The wire carries a word of a 28-word bulk write in 53 ns, and the rest is the round trip of each request, because the full-size image breaks into runs of 28 coefficients. The runs are lengthened so that live frames are the majority, which the `live_majority` check of every converter case enforces.

## Keeping the model in step

The gate pins follow the PWM controller model (`lunette::PwmController`), with dead time and the `lower_gate` setting of each leg. The bench samples the pins itself at every clk_sys edge. The window of step k holds the pin values two clk_sys edges before cycles 0 to 124 of that step, so its first sample is taken 16 ns before the step starts (`--lag 1` moves this by one edge for diagnosis). The counts go to the model, and they are also compared with the count bank at its capture.

Register writes reach the model from what the bench sees at the clk_sol side of the register crossing, whatever sent them, so `host_pipe` needs no copy of the tool's requests. Tile writes land for the window whose solve starts at the next boundary, and output writes for the window scaled next. A commit is applied when the commit pulse is seen in cycle 0, and a solver reset when the reset asserts. An access that a solver reset cuts off before the region answers has not landed. Window k is stepped in clk_sol cycle 24 of step k + 2, so every access that can still affect it has landed, and its frame must end in clk_dac cycle 41 of step k + 2. A write that is timed so close to a boundary that its step is ambiguous fails the `write_timing` check.

Case events lie at step 50,000 and beyond, out of reach of a short run. Every event of a case is moved by the same shift, which puts the first one at step 100 after the tiles started, and is sent as register writes and a commit request. The model needs no shift, because it takes the writes as they land.

The trip is judged from `trip_n`. A frame expects live codes when the trip stayed clear from 100 ns before the frame until its end, and safe codes when the trip stayed asserted. A frame during which the trip changed may carry either. A trip in the last bit period of a slot frame raises the frame sync one period early, after the 24th bit, and that frame may also carry either code. The model's own fault latch is cleared before every step, so a step that raises a fault is the only one whose model codes are safe.

## Checks

Each scenario reports these checks, named `scenario.check`.

| Check | What holds |
|---|---|
| `frames` | every slot frame and every off-slot frame against the model or the safe code |
| `frame_structure` | 24 bits between frame sync edges, slot frames in clk_dac cycles 15 to 41, a frame cut short only by a trip and followed one bit period later |
| `counts` | the count bank at its capture against the counts from the pins |
| `latency` | frame end minus the window's first sample is the same every step and at most 3 µs, and so is every first gate edge of a window to its frame end |
| `lane_latency` | bound into every lane: a result exactly 14 cycles after the last column of its row (not registered by the netlist bench, which has no lanes to bind it into) |
| `solve` | every solve of a running tile with `C` up to C_max has its first column at the lanes in cycle 7, takes `2C + 14` cycles to its last result and writes it before cycle `OUT_START` of the next step reads it |
| `slot2_margin` | every slot-2 row that a solve reads was written at least one edge before, by the solve before it |
| `export_margin` | every input with operand a kind 1 takes the other tile's export of its own step, written at least one edge before |
| `count_bank`, `code_bank` | no change within two destination cycles of a capture |
| `timebase` | cycle 0 of clk_sys, clk_sol and clk_dac on the same edge, every counter on its grid, and 125, 75 and 50 cycles between two cycle-0 edges |
| `registers` | every access that ends without error reached clk_sol once and in order, posted or not, none arrived without a request, a posted write went missing only behind a failed one or in a solver reset, the model agrees on every error, and no local or capture-region access went on a stale drained flag of the posted crossing |
| `protocol` | every reply byte for byte as expected, none missing, none unexpected |
| `board_frames` | every frame from the board well formed, as above |
| `mdio` | MDC no faster than 2.5 MHz, MDIO steady on the rising MDC edge, every management frame well formed, BMCR never written with reset, loopback, power-down or isolate, every negotiation run with 1000BASE-T full duplex as the only ability, and that advertisement in place at the end |
| `sdram` | no timing violation in the SDRAM model |
| `load`, `flow` | the image loaded, every stage finished in time |

## Scenarios

A probe bound into each tile (`schedule_probe.sv`) reports to the bench the cycle of the first column at the lanes, every slot-2 result and slot-2 row read, the export and every input read of it, and the overrun, with the step's column count and topology. The `solve`, `slot2_margin` and `export_margin` checks are built from these, and a scenario that has no running tile does not report them.

The grown-schedule scenarios build their own images from the committed cases. `solve_74` and `slot2_column_two` raise `COLUMNS` to 30 where a case has fewer, and the extra columns read row 0 against zero coefficients. `slot2_column_two` moves the first state column that reads a slot-2 row to column 2 and moves its coefficients in every lane, slot and topology with it, so the rows sum the same products in another order and the model follows. Inputs are never moved, because input `i` must sit in column `12 + i` or above.

Scenarios sit in a registry. Each file registers its own list with a static `Registration` object, declared in `scenarios.hpp` with the helpers that scenarios share (`bring_up`, `Stretch`, `expect_clear`, `read_case`). `scenarios.cpp` holds the solver scenarios, `scenarios_net.cpp` the network and bridge ones, `scenarios_units.cpp` the capture, encoder and reset ones, `scenarios_meet.cpp` those where two requests meet on one register or resource, `scenarios_grown.cpp` those at the tightest points of the grown schedule, `scenarios_fixes.cpp` the trip clear under a present cause, `scenarios_txphase.cpp` the TXC phase setting, `scenarios_late.cpp` the late 31-column solves, the column table and the planted early slot-2 read, and `scenarios_resets.cpp` the domain reset requests written to `CONTROL`, the PLL1 lock loss and the fence after a solver reset. The capture and encoder scenarios also use `unit_probes.sv`, which is bound into the design and reports through DPI calls the encoder lines at every clk_sol edge, the SDRAM model's refresh count, and the first cycle in which each register crossing and clock-crossing FIFO takes transfers again after a reset. It can also hold the solver and capture reset requests from the bench, which the boundary sweeps need because the CONTROL path moves a request only in steps of a whole register write. It also reports every change of the four reset requests at their synchronizers (`reset_sol`, `reset_mem`, `reset_net`, `reset_rx`), of the resets they give and of PLL1's lock, and can hold PLL1's lock output low over a span that the bench chooses while PLL1's clocks run on. The lock comes back when the PLL model next sets it, up to 40 ns after the span, so the reset scenarios take its time from the probe.

| Scenario | Case | Also checks |
|---|---|---|
| `buck`, `inverter_rl`, `back_to_back` | the converter cases | |
| `buck_load_step`, `inverter_load_step` | the load-step cases | their events replayed (`events`) |
| `ladder`, `ladder_exact` | cancellation-heavy matrices | |
| `full_tile`, `full_tile_link_sums` | both tiles with most of their 26 rows in use, the second with a link split into tightly coupled capacitors | |
| `lcl_drive`, `grown_tile_link_sums` | both tiles at 22 states, the back-to-back drive with an LCL grid filter and the split link grown to 26 rows | |
| `latency` | `tb_latency` (buck image, 500 kHz PWM) | a gate edge 1 ps after the first sample of every window (`r4_worst_edge`) |
| `commit` | back-to-back | eight live values land across a step boundary and take effect together (`r5_commit`) |
| `solver_reset` | buck | reset in the middle of a register write request, which ends with status 3 at the first refused write, trip and safe frames during it, refused accesses, the next request after the release (`r6_reset`), frames and latency after reload (`r7_latency_after_reset`) |
| `rxc_stop` | buck | RXC stopped at eight clk_dac offsets, trip and safe frame end within 1 µs of the last RXC edge (`r10_rxc_stop_NN`) |
| `rxc_plus_100ppm`, `rxc_minus_100ppm` | buck | no trip for a whole run (`r11_no_false_trip`) |
| `network_reset` | back-to-back | CONTROL bit 3 in the middle of a register write request: the writes before it land and none after, no reply, no trip and no PHY clock lost, the request sent again is rejected as stale, a new session with the next epoch, then a live value and a commit load again (`network_reset`), frames and latency unchanged (`latency_after_network_reset`) |
| `register_rules` | full tile | COLUMNS writes of 0, 12 and 32 end with status 3 on both tiles and writes of the present values pass (`columns_refused`), coefficient writes (`coefficient_write_refused`) and reads (`coefficient_read_refused`) of a running tile end with status 3 and change no frame |
| `run_before_columns` | buck | RUN of both tiles written over UDP after power-on and after a solver reset, with COLUMNS at 0: status 3, an error in clk_sol, RUN and COLUMNS read back 0, then a reload that matches the model (`run_refused_before_columns`) |
| `commit_across_reset` | buck | commit requests with a bench-held solver reset moved one clk_sys cycle at a time towards their CONTROL write, in five request phases until the first refusal: status 0 exactly when the commit reaches clk_sol, no acceptance within 144 ns and no refusal beyond 168 ns of the release, answer included (`commit_across_reset`) |
| `control_in_reset` | buck | CONTROL writes of commit, clear and both, issued while the solver domain is held in reset, end with error in one cycle, and no commit reaches clk_sol (`control_refused_in_reset`) |
| `faults` | buck | an infinite live value and a flipped coefficient bit each trip within the step that uses them and make the next slot frame safe |
| `clear_under_cause` | full tile | a parity error in the last slot-2 column of tile 0 and a trip clear landing in each of the 75 cycles of a step: the trip never falls and every whole frame is safe, then a clear after the repair and a restart that release it (`clear_under_cause`) |
| `arp_icmp` | buck | an ARP request for the board answered and one for another address not (`arp_reply`), ICMP echo of 56 and 1,472 data bytes (`icmp_echo`) |
| `foreign_frames` | buck | a request to another MAC, to another IP address, to another port and with a bad FCS executes nothing and gets no reply, and FRAMES_RECEIVED, FRAMES_BAD, FRAMES_DROPPED and FRAMES_SENT move by exactly 3, 1, 0 and 1 |
| `session_rules` | buck | repeated nonce, new nonce, stale epoch, wrong number, cached repeat, six kinds of malformed request, wrong magic and version, and the exact moves of the five protocol counters, with neither open counted (`session`) |
| `health` | buck | NET_STATUS after the first status poll, IP_ADDRESS, MAC_HIGH, MAC_LOW, EPOCH and the frame counters (`health`) |
| `power_on` | buck | no RXC edge while the PHY is in reset, no reply before the link, trip asserted since power-on, FAULT 0x140, STATUS 0x0F and NET_STATUS 0x16 at the first contact, NET_STATUS 0x1D after the first poll, then the trip cleared, FAULT 0 and STATUS 0x0B (`power_on`) |
| `partner_100` | buck | a 100 Mb/s partner from power-on: no link, RXC at 2.5 MHz, the advertisement restricted, no reply and no frame from the board, trip and FAULT 0x140, then a gigabit partner: FAULT 0x140, STATUS 0x0F and NET_STATUS 0x1E before the next poll, the trip cleared and NET_STATUS 0x1D, then the 100 Mb/s partner again: trip within 1 µs, FAULT 0x040, no reply (`partner_100`) |
| `network_reset_load` | buck | network reset halfway through the image, stale reject, new epoch, the whole image again and a clean run (`network_reset_in_load`) |
| `network_reset_readout` | buck | network reset between two packets of a 256-packet readout, no packet after it, no trip, new epoch, a live value, a commit and a readout again (`network_reset_in_readout`) |
| `cx_*` | buck | each case of `tests/cases/protocol_counterexamples.json` at the top level, with the register acknowledge held at the clk_sol side of the crossing and the network reset forced where a case asks for it (`counterexample`) |
| `identity` | buck | ID and VERSION read over the protocol |
| `txc_phase` | buck | TX_PHASE after power-on, settings 12, 16 (written while stepping towards 0), 9 and 12 each measured as the TXC lead over the data change at the pins within 2 ps, a refused 24 (`txc_phase`) |
| `capture_ring` | buck | capture registers after power-up, arm, the ring read while capture runs and again after a stop, every ring step against the codes of the slot frames on the pins from the step the arm took effect, no step lost or repeated, WRITE_POSITION and STEPS_WRITTEN against the steps armed and the stop, SDRAM refreshes during it (`capture_ring`) |
| `capture_triggers` | buck | host trigger with 40 steps after it, trip trigger from an infinite live value on the exact step whose code bank first saw the trip, level trigger rising and falling on channel 7 (gain 0, offset stepped across the level), each with TRIGGER_POSITION, POST_TRIGGER, WRITE_POSITION, writing stopped and the whole ring against the pins (`capture_host_trigger`, `capture_trip_trigger`, `capture_level_rising`, `capture_level_falling`) |
| `capture_reset` | buck | CONTROL bit 2 between two packets of a 200-packet readout while capture runs: the stream ends, registers at their reset values, readout refused with status 3 until the SDRAM is initialized again, the epoch kept, no trip, frames unchanged, then a capture that matches the pins (`capture_reset`) |
| `capture_reset_load` | buck | CONTROL bit 2 between two halves of the image: the load starts again and completes, the frames match the model, the session kept, then a capture that matches the pins (`capture_reset_in_load`) |
| `capture_across_resets` | buck | a solver reset and a network reset in a readout while capture runs: capture stays armed, at most one step lost at the solver reset, every other step against the pins (`capture_across_resets`) |
| `encoder` | buck | `enc_a`, `enc_b`, `enc_z` against the model in every clk_sol cycle at 3,000 rpm, 8 and 12 counts a step and the catch-up, a restart through 0 lines to 1 line that must show in the second step after its write lands, then at 16 lines backward and forward across the index, ENCODER_STEP committed with each change (`encoder`) |
| `reset_boundaries` | buck | for the capture, network and solver domains, an access or a frame met with the first cycle in which the crossing takes transfers again after a domain reset, found by a sweep and shown by a probe on the crossing (`boundary_capture`, `boundary_network`, `boundary_solver`) |
| `all_topologies` | all_topologies | a three-phase inverter with a diode charger on tile 0, driven through all 32 topologies by its gate pattern: TILE_STATUS polled over UDP sees every topology (`topologies`) and agrees with the model's topology and group states wherever the read lands in cycles 8 to 70 (`tile_status`) |
| `coefficient_order` | buck | a bulk write and a register write of one coefficient, executed in request order, the later value in the frames |
| `two_hosts` | buck | a second host on another UDP port during the first host's readout stream: the stream's packets keep going to the host that asked for it |
| `trigger_in_readout` | buck | a host trigger while a readout stream runs, with TRIGGER_POSITION on the step it took effect |
| `readout_in_readout` | buck | a readout that replaces a running stream, and its cached repeat, which does not restart the stream |
| `columns_running` | buck | COLUMNS of C_max + 1 written to a running tile: overrun in the next step, then the count restored and a clean run |
| `capture_long` | buck | 20 ms of capture with 32 packets read every 1.024 ms (31,250 packets a second), every step against the pins and both rates printed (`capture_rate`, long run only) |
| `capture_wrap` | buck | the whole one-second ring written past its wrap with the watchdog fed every 5 ms, CAPTURE_STATUS and WRITE_POSITION after the wrap, and the 640 steps after it and the 32 before it against the pins (`capture_wrap`, only by name, `make tb-wrap`) |
| `host_silence` | buck | trip 10 ms after the last request (long run only) |
| `watchdog_fed` | buck | no trip over 16 ms of requests 2 ms apart (long run only) |
| `solve_74` | full tile, both tiles at C_max = 30 | every solve of 74 cycles with its last result at the edge that ends cycle 5 of the next step, one edge before `OUT_START` (`solve_74`) |
| `export_input_zero` | back-to-back | input 0 of tile 1 reads the other tile's export at the edge that ends cycle 7, one edge after it is written (`export_one_edge`) |
| `slot2_column_two` | full tile, the first slot-2 row moved to column 2 and the tile at 30 columns | the row read at the edge that ends cycle 6, one edge after the last slot-2 result (`slot2_n1`) |
| `commit_at_switch` | all_topologies | a live value and a commit aimed at the solve in which the topology switches, most of them meeting it, frames unchanged (`commit_switch`) |
| `overrun_in_step` | back-to-back | COLUMNS of C_max + 1 on a running tile: the trip pin and a safe frame on every link within one step of the overrun check in cycle 2 (`overrun_trip`) |
| `late_slot1_export` | back-to-back | tile 0, whose export row 3 is a slot-1 row, at 31 columns for four solves in a row: the export register skips only the step after the first late solve, trip in the first late step (`late_export`), every read of the other tile's export against the model (`export_values`), 300 steps after the restore and the clear (`after_late`) |
| `late_halt` | back-to-back | tile 1 (export row 13, a slot-2 row) halted by a RUN commit at the boundary after its third late solve: the export register loaded in the step after the halt and then held, TILE_STATUS bits 3 to 0 at 0x2 after the halt and after the clear with FAULT 0, 0x1 after the restart (`late_halt`), 100 steps with the tile halted (`halted_rows`), 300 after the restart (`after_restart`), `export_values` |
| `late_after_release` | back-to-back | both tiles started after a solver reset, then tile 0 after a halt, each with 31 columns in the initial step only: overrun in the initial and the first normal step, the first export two steps after the initial step (`late_release_reset`, `late_release_halt`), 300 steps after each start (`after_reset_start`, `after_halt_start`), `export_values` |
| `column_table` | back-to-back | COLUMN of both tiles: 0 after power-on and after a solver reset, bits 31 to 6 dropped, pair writes with one entry written twice, bulk write and read of all 32 entries, a read right behind a write, offset 0x180 refused, the image's tables read back while running and 100 steps (`column_table`), how close the accesses land (`column_back_to_back`, below) |
| `slot2_early` | full tile, column 1 of tile 0 swapped with the first column that reads a slot-2 row, the tile at 30 columns | planted fault of `slot2_margin`, run only by name from `make tb-slot2-planted`. The row is sampled at the edge that writes it, so the stale value also fails `frames` (`planted_read` confirms the swap) |
| `reset_requests` | buck | `CONTROL` writes of each domain reset, of two or three in one write, of two writes 48 to 56 ns apart (same domain, other domain, network last), of a solver reset with commit or clear, and a capture register write, a live value or a guarded write behind a reset: each request rises at the synchronizer on the edge that ends the write's answer and falls 16 clk_sys cycles after the last write of its domain, its reset follows at once and is released after two to three cycles of its own clock, `reset_rx` equals `reset_net`, refused writes end with error within 16 ns and no commit reaches clk_sol, then a reload that matches the model (`reset_request_timing`) |
| `reset_release_access` | buck | STATUS, FAULT and `POSTED_STATUS` while the solver, capture or both domains are held for 60 µs (0x1F, 0x2B, 0x3F) and after (`status_in_reset`), a read of `TRIGGER_LEVEL` and of a live value moved across a held release until one is taken in the first cycle after it (`release_read_capture`, `release_read_solver`), an ARP request moved 8 ns at a time across the release of a `CONTROL` network reset until it is answered in the first cycle of the receive FIFO (`release_network_control`) |
| `pll1_lock_loss` | buck | PLL1's lock held low in a `CONTROL` capture reset and back in it, from before the write, back after the hold from inside it and from its last cycle, and alone: the capture domain held from the earlier start to the later end and released after two to three clk_mem cycles, STATUS 0x29 and refused capture register accesses while out of lock, STATUS 0x0B after, a `TRIGGER_LEVEL` write in flight ended with error, no trip, and a capture that matches the pins afterwards (`pll1_lock_loss`) |
| `reset_fence` | buck | after a `CONTROL` solver reset, twelve posted coefficient writes with the fourth held at the tile and eight queued when a held solver reset comes: the reply gives index 3, the first write that did not run (`fence_after_held_write`), and a 40-word bulk write with the held reset moved one clk_sys cycle at a time across word 24: every word below the fence index answered at the clk_sol side, a word at or above it answered less than 60 ns before the reset, then a reload that matches the model (`fence_after_bulk_write`) |
| `host_pipe` | `--case`, buck by default | runs only when named, see below |

An input that multiplies the other tile's export by 1.0 holds the export itself, and `export_values` compares each read of it that the probe reports with the model's input value for that solve. The late scenarios need this because an export taken from the wrong solve moves the plant states by a few units in the last place, which the 16-bit codes do not show. The bench keeps only the model's last eight windows, so the scenario copies them after every step and after every host exchange.

The probe of register traffic at the clk_sol side of the crossing reaches the tile's register port through the region decode alone, so it sees the tile's own timing. The tile takes four clk_sol cycles per access, and the executor puts the next queued access on the port in the cycle the tile answers, so landings four cycles apart are back to back with no idle cycle. `column_table` holds the acknowledge until the pair writes of a tile are queued and finds them four cycles apart, and so are all 62 successive writes of the two bulk writes, because the bridge queues a word every 32 ns. A read cannot follow a write that closely. Every request starts with a read of `POSTED_STATUS`, which waits until the queue is empty, and each read waits for its answer, so even with the read request sent right behind the write request the read lands 51 cycles after the write, and the reads of one request land at least 15 cycles apart.

## Host pipe

`Vtb_top --scenario host_pipe` relays datagrams between the board and a host program. Each message on standard input and output is a 4-byte big-endian length followed by that many bytes of UDP payload. Requests are sent from the host's addresses above, and every datagram that the board sends to the host port is written out. Every other print goes to standard error. The gate pins follow the case of `--case`, and the model follows whatever the requests write, so the program must load an image and clear the trip itself. When standard input ends and the board has been quiet for 100 µs, the checks are printed and the exit status is 0 only if all passed.
