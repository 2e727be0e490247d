# Capture unit testbenches

The capture unit runs here against its own SDRAM model (`sdram_unit_model.sv`), which checks the device's command rules, the power-up sequence, the refresh rate and bus contention. Every bench shrinks the ring to 640 steps (20 packets). Each make target builds one bench with Verilator and runs it. A planted target builds the bench on a copy of the RTL with one fault in it and passes only when the bench fails for the expected reason. Verilator stops a run at its first `$error` with a nonzero status, so an `$error` in the RTL fails every target. The readout targets also pass `+verilator+error+limit+1` so that nothing depends on that default.

| Target | Bench | Contents |
|---|---|---|
| `run` | `tb_capture.sv` | power-up, registers, triggers, wrap, capture and readout side resets, lost steps, every packet word for word |
| `planted` | `tb_capture.sv` | refresh interval of 9 µs, must fail |
| `shared`, `shared-planted` | `tb_capture.sv` | the same against the top-level testbench's SDRAM model |
| `arm-early` | `tb_capture_arm_early.sv` | arm written straight after a capture reset |
| `cke-reset`, `cke-reset-planted` | `tb_capture_cke_reset.sv` | capture resets just after an AUTO REFRESH, a PRECHARGE and a WRITE |
| `reset-phases`, `reset-phases-planted` | `tb_capture_reset_phases.sv` | resets of either side of the code FIFO spread over a step |
| `prefetch`, `prefetch-planted` | `tb_capture_prefetch.sv` | the ring's code buffer alone |
| `served-planted` | `tb_capture.sv` | ring without its served flag |
| `abort`, `abort-planted` | `tb_capture_readout.sv +abort` | readout aborts swept over a packet |
| `room`, `room-planted` | `tb_capture_readout.sv +room` | stalled readers and the readout FIFO's room flag |

## Readout bench

`tb_capture_readout.sv` reads packets 32 to 95, which lie outside the ring. The bench writes them straight into the SDRAM model before the first request, with a different 16-bit value in every column. A wrong word then shows which packet and column it came from. Capture runs into packets 0 to 19 meanwhile, and its step writes and the refreshes preempt the packet reads as they do in the image. clk_sys runs at 124.9 MHz to keep its phase to clk_mem moving.

The readout has no abort input. A readout is aborted by a reset of either side, which the readout passes to the controller as `read_abort` and which also empties the readout FIFO. In the image the readout side's reset is the network reset. A stream that the bridge replaces is not aborted, because the bridge still takes the words it is owed and drops them.

### Aborts

For each abort we request a packet p, reset in the middle of it, and request the next packet q in the first cycle that `readout_available` is high again. The words of p before the abort must be its first words in order. No word may arrive between the abort and the take of q. Then q must arrive whole and in order, every word equal to the SDRAM content, and no word may follow it in the next 2 µs.

| Sweep | Aborts | Placement | Result |
|---|---|---|---|
| time | 581 | readout side reset 13.171 ns apart, from the take to 0.5 µs past the last word (7,165 ns with the reader always ready), held 1 to 13 ns or 1 µs | pass |
| word | 240 | readout side reset after words 1 to 256 (16 anchors), the reader stalled from there for 0, 0.3 or 4 µs, five phases 1.733 ns apart | pass |
| capture reset | 6 | capture reset 0.4 to 5.4 µs after the take | pass |

A capture reset clears the readout's output register slice on the next clk_sys edge, because the slice clears synchronously when `readout_available` is low. The word in the slice can still be taken on that edge, with `readout_available` already low. The bench accepts such a word only if it is the next word of p, and counts it (2 in the current run). A readout side reset clears the slice at once, and after it no word may come at all.

The clearing of the word transport registers at an abort cannot be seen at the ports. The FIFO's write side is reset by the same two resets and refuses words for longer than the transport takes to empty. With both clears removed by hand, all 827 aborts still passed. `abort-planted` therefore keeps the controller's read data pipe through the abort. With that fault, 495 of the 581 time sweep aborts fail with words of p among the first words of q.

### Room flag

The controller issues a read burst only while the readout FIFO has `READOUT_ROOM` words of room (24 by default). With one 256-word packet in a 512-word FIFO, at least 256 words are always free. The readout takes the next request only after the last word of a packet has left the FIFO. Two packets are never in flight, and the flag cannot fall at the ports. The bench checks this too. Each request is raised while the packet before it streams, and it must not be taken before 254 words of that packet have arrived (the output slice can hold the last two).

`room` runs the same readers on two builds: the unit as it is, where the flag must stay high, and a copy of `capture_core` whose readout FIFO is cut to 128 words, where it must fall. Each of the 45 packets gets its own reader pattern. The reader is always ready for the first packet. The others get long stalls of 2 to 20 µs at a chosen word, a stall of 3.2 µs every 40 words, short stalls of 6 to 69 cycles every 8 to 36 words, ready at random with odds of 1/2 to 1/16, ready once every 2 to 13 cycles, or bursts of 1 to 4 ready cycles with gaps of up to 10 or 40.

| Build | Flag low (clk_mem cycles) | Times it fell | Least room (words) | Result |
|---|---|---|---|---|
| 512 words, `READOUT_ROOM` 24 | 0 | 0 | 262 | pass |
| 128 words, `READOUT_ROOM` 24 | 13,457 | 137 | 14 | pass |
| 128 words, `READOUT_ROOM` 8 (`room-planted`) | 10,280 | 104 | 0 | 6 packets incomplete, 14 words lost, 14 `$error` reports |

A burst's four words reach the FIFO 10, 12, 14 and 16 cycles after its READ, and the flag that the controller sees counts the writes up to three cycles earlier. With READs 8 cycles apart, the burst before the one that the flag lets go and the last two words of the burst before that are not counted yet. That makes 10 words with the burst let go. The least room of 14 words at the default agrees with this. A sweep on the 128-word build was run by hand. Thresholds of 10, 12 and 16 passed (least room 0, 2 and 6 words), and 9, 8 and 4 lost 3, 14 and 213 words, each with one `$error`. The specification (section Capture, FIFO depths) counts 16 words, 6 more than needed.
