# Top-level testbench

The testbench runs `lunette_top` in Verilator with `--timing` and the simulation models of the PLL and DDR primitives in `tb/models`. A small SystemVerilog shell (`tb_top.sv`) makes the 25 MHz oscillator and brings out a few internal signals as probes. The C++ bench advances time slot by slot and changes the gate pins and the RGMII receive pins at exact picosecond times. The bit-exact model runs alongside and every DAC frame on the pins is compared with it bit for bit.

We load the design the way a host does until the UDP bridge exists. The load image becomes Ethernet II load frames (EtherType 0x88B5, correct FCS) on a 125 MHz RXC, and a `C` line becomes a write of CONTROL bit 4. The closing RUN writes go in a frame of their own, timed to land in the middle of a step. The loader sends no response, so the bench waits for the loader to go idle before it sends the next frame.

## Running

| Target | Contents | Time |
|---|---|---|
| `make tb-short` | every scenario below except `host_silence`, a few hundred steps each, four at a time | about 2 min build, under 1 min run |
| `make tb-long` | ten times the steps, every clk_dac offset for the RXC stop, and `host_silence` | about 1 min run |

The binary is `build/tb_top/obj/Vtb_top`. It takes `--scenario NAME` (repeatable), `--scale N`, `--jobs N`, `--verbose` and `--lag N`. Each scenario runs in its own process from power-on. Every check prints one PASS or FAIL line, and the run ends with `N passed, N failed`. The exit status is nonzero when any check fails, did not run, or a scenario crashed or timed out.

## Keeping the model in step

The gate pins follow the PWM controller model (`lunette::PwmController`), with dead time and the `lower_gate` setting of each leg. The bench samples the pins itself at every clk_sys edge. The window of step k holds the pin values two clk_sys edges before cycles 0 to 124 of that step, so its first sample is taken 16 ns before the step starts (`--lag 1` moves this by one edge for diagnosis). The counts go to the model, and they are also compared with the count bank at its capture.

Register writes reach the model in the step where they land in clk_sol. Tile writes land for the window whose solve starts at the next boundary, and output writes for the window scaled next. A commit is applied when the commit pulse is seen in cycle 0, and a solver reset when the reset asserts. Window k is stepped in clk_sol cycle 24 of step k + 2, so every access that can still affect it has landed, and its frame must end in clk_dac cycle 41 of step k + 2. A write that is timed so close to a boundary that its step is ambiguous fails the `write_timing` check.

The trip is judged from `trip_n`. A frame expects live codes when the trip stayed clear from 100 ns before the frame until its end, and safe codes when the trip stayed asserted. A frame during which the trip changed may carry either. The model's own fault latch is cleared before every step, so a step that raises a fault is the only one whose model codes are safe.

## Checks

Each scenario reports these checks, named `scenario.check`.

| Check | What holds |
|---|---|
| `frames` | every slot frame and every off-slot frame against the model or the safe code |
| `frame_structure` | 24 bits between frame sync edges, slot frames in clk_dac cycles 15 to 41, a frame cut short only by a trip and followed one bit period later |
| `counts` | the count bank at its capture against the counts from the pins |
| `latency` | frame end minus the window's first sample is the same every step and at most 3 µs, and so is every first gate edge of a window to its frame end |
| `lane_latency` | bound into every lane: a result exactly 14 cycles after the last column of its row |
| `count_bank`, `code_bank` | no change within two destination cycles of a capture |
| `timebase` | cycle 0 of clk_sys, clk_sol and clk_dac on the same edge, and every counter on its grid |
| `registers` | every access that ends without error reached clk_sol once, none arrived without a request, and the model agrees on every error |
| `load`, `flow` | every load frame taken, every stage finished in time |

## Scenarios

| Scenario | Case | Also checks |
|---|---|---|
| `buck`, `inverter_rl`, `back_to_back` | the converter cases | |
| `ladder`, `ladder_exact` | cancellation-heavy matrices | |
| `full_tile`, `full_tile_link_sums` | both tiles at 20 states, 24 rows and 28 columns, the second with a link split into tightly coupled capacitors | |
| `latency` | `tb_latency` (buck image, 500 kHz PWM) | a gate edge 1 ps after the first sample of every window (`r4_worst_edge`) |
| `commit` | back-to-back | eight live values land across a step boundary and take effect together (`r5_commit`) |
| `solver_reset` | buck | reset in register traffic, trip and safe frames during it, refused accesses, first access after the release (`r6_reset`), frames and latency after reload (`r7_latency_after_reset`) |
| `rxc_stop` | buck | RXC stopped at eight clk_dac offsets, trip and safe frame end within 1 µs of the last RXC edge (`r10_rxc_stop_NN`) |
| `rxc_plus_100ppm`, `rxc_minus_100ppm` | buck | no trip for a whole run (`r11_no_false_trip`) |
| `network_reset` | back-to-back | CONTROL bit 3 in the middle of a load frame: the writes before it land and none after, no trip and no PHY clock lost, then a live value and a commit load again (`network_reset`), frames and latency unchanged (`latency_after_network_reset`) |
| `register_rules` | full tile | COLUMNS writes of 0, 12 and 32 end with error on both tiles and writes of the present values pass, and the frames after them still match the model, which kept the old value (`columns_refused`); coefficient writes to a running tile end with error and change no frame (`coefficient_write_refused`); a coefficient read is not possible through the loader, so `coefficient_read_refused` fails as not run |
| `control_in_reset` | buck | CONTROL writes of commit, clear and both, issued while the solver domain is held in reset, end with error in one cycle, and no commit reaches clk_sol (`control_refused_in_reset`) |
| `faults` | buck | an infinite live value and a flipped coefficient bit each trip within the step that uses them and make the next slot frame safe |
| `host_silence` | buck | trip 10 ms after the last load frame (long run only) |

Case events (live load steps at step 50,000) lie beyond these runs and are not replayed.
