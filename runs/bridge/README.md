# UDP bridge unit bench, epoch through a PLL0 lock loss

`make -C tb/bridge run planted` builds `udp_bridge` alone under Verilator and
drives it as the top does. Its `lock_loss` cases run first, so that their
first session is the first since configuration. A lock loss raises the
bridge's reset (`rst_net_sys` in the top) with clk_sys stopped, holds it for
17 to 40 clk_sys cycles after the clock returns, and releases it; frames in
flight are dropped. The cases follow one host's view:

1. After power-on `EPOCH` reads 1 (`power_on.epoch_one`). The host opens a
   session and gets epoch 2.
2. Request 1 of epoch 2 writes `LIVE[5]` of tile 0 (0x100414) = 0xAAAAAAAA
   and is answered with status 0. The bench keeps a copy of the datagram.
3. PLL0 loses lock and relocks.
4. The host opens a new session with a new nonce.
5. The held copy of step 2 arrives.
6. The host's own request 1 of the new session writes 0xBBBBBBBB.
7. Request 2 reads `LIVE[5]`, and the held copy arrives once more.

Then two further lock losses, one with no session open and one with the
clock stopped longer, and an open that repeats the first nonce. Every epoch
after a lock loss must differ from every value `EPOCH` has shown since
configuration, both arrivals of the held copy must be stale (status 1), the
host's write must execute once and read back, and a request of an earlier
session must stay stale. A last lock loss writes an epoch already used (2)
into the epoch register while the reset is held, as a reset rising in the
setup window of a grant could leave it, and the end of the reset must still
give the next new epoch, from the Gray-coded copy.

## Receive buffer in three slots and the epoch restart in three steps, commit cc024f1

Release 2.1 at cc024f1 changes the bridge in three ways that must not show
at its ports. The receive buffer holds its two items in three slots with
one-hot enable flip-flops, the slices park on a flip-flop enable, and a
register write's pair position moves on a launch decided from the execute
state alone (`doc/spec.rst`, sections Links and Timing). The epoch's restart
value is formed from the Gray-coded copy in three register steps instead of
two, and the next epoch's Gray code is registered (`doc/clocks.rst`, section
Resets). `make -C tb/bridge run planted` ends as before:

```
98 passed, 0 failed
PASS planted clear caught
[0] %Error: udp_bridge.sv:1172: Assertion failed in TOP.udp_bridge: udp_bridge: epoch 3, its Gray copy 8
PASS planted binary caught
```

The bench's shortest reset (`network_reset`) holds the reset for two clock
edges, the least that the three steps need.

`tb/bridge/lockstep.sh 703844c`, run by hand on the RTL of cc024f1 (it
needs the git history, so make test does not run it), builds the bridge of
703844c with its two stream modules under a `_ref` suffix inside a copy of
the present bridge, on the same inputs, under this bench. The bench's copy
writes the mixed epoch into both bridges.

```
LOCKSTEP rx_in_ready: 0 of 253937 edges differ
LOCKSTEP tx_valid: 0 of 253937 edges differ
...
LOCKSTEP responses_cached: 0 of 253937 edges differ
98 passed, 0 failed
PASS lockstep against 703844c: every one of 19 outputs equal at every edge
```

The same comparison passed on the RTL of 636294e, which had the first
three changes alone. With `in_ready` planted as `count != 2'd3` in the
working tree, the script reported `LOCKSTEP first mismatch of rx_in_ready
at edge 26: 1, reference 0`, the buffer's assertion stopped the bench
(`stream_buffer: 3 items held`), and the script failed.

## Commit 3c69b2f

`make -C tb/bridge run planted` (run by `make test` in CI):

```
PASS power_on.epoch_one: 1
PASS lock_loss.epoch_new: epoch 3 after the lock loss, 2 before
PASS lock_loss.mixed_epoch_restored: epoch 8 after the reset, 7 before
...
98 passed, 0 failed
PASS planted clear caught
[0] %Error: udp_bridge.sv:1134: Assertion failed in TOP.udp_bridge: udp_bridge: epoch 3, its Gray copy 8
PASS planted binary caught
```

The first planted copy clears the Gray copy while the bridge is held in
reset, which gives the behaviour of a power-on-only clear under a lock loss.
It ended `81 passed, 17 failed`: 13 `lock_loss` checks, three network reset
checks (`reset.epoch_advanced`, `reset.new_session`, `reset.first_request`)
and the counterexample `write_after_reset_with_access_in_flight`. The second
restarts the epoch from its binary register instead of the Gray copy. The
bridge's assertion stops it at the end of the mixed-epoch reset, where the
register holds 3 and the copy 8.

## Commit b645077

Before the Gray-coded copy, the bench had no mixed-epoch case and 95 checks,
and all passed. Its planted copy cleared the epoch while in reset and ended
`80 passed, 15 failed`.

## The bridge of 0e76268 under the same bench

By hand, outside the build: `git show 0e76268:rtl/udp_bridge.sv` built with
`tb/bridge/tb_bridge.cpp` of b645077 (95 checks, no mixed-epoch case), edited so that the constructor and
`lock_loss` also drive the former `rst_por` port as the top of 0e76268 did
(`rst_por` was `rst_sys`, which the lock loss asserts with `rst_net_sys`). The
run ended `84 passed, 11 failed`:

```
PASS power_on.epoch_one: 1
FAIL lock_loss.epoch_new: epoch 1 after the lock loss, 2 before
FAIL lock_loss.epoch_advanced_once: 1
FAIL lock_loss.second_epoch_new: 2
FAIL lock_loss.held_copy_stale: got 4C 4E 01 83 00 00 00 02 00 00 00 01 00 00 00 01  want 4C 4E 01 83 00 00 00 02 00 00 00 01 00 01 00 00
FAIL lock_loss.read_back: got 4C 4E 01 82 00 00 00 02 00 00 00 02 00 00 00 01 AA AA AA AA  want 4C 4E 01 82 00 00 00 02 00 00 00 02 00 00 00 01 BB BB BB BB
FAIL lock_loss.retransmission_stale: got 4C 4E 01 83 00 00 00 02 00 00 00 01 00 02 00 00  want 4C 4E 01 83 00 00 00 02 00 00 00 01 00 01 00 00
FAIL lock_loss.one_write: 1 writes
FAIL lock_loss.no_session_epoch_new: 1
FAIL lock_loss.third_epoch_new: 2
FAIL lock_loss.earlier_session_stale: got 4C 4E 01 83 00 00 00 02 00 00 00 03 00 02 00 00  want 4C 4E 01 83 00 00 00 02 00 00 00 03 00 01 00 00
FAIL lock_loss.memory_kept
84 passed, 11 failed
```

The open after the lock loss returned epoch 2 again, the held copy of the
earlier session was executed (status 0), the host's own request 1 was
answered from the cache without being executed (the reply bytes equal the
expected ones, so `lock_loss.second_write_executed` passes on the bytes
alone), and `LIVE[5]` read 0xAAAAAAAA.

A copy of the present bridge with `was_in_reset` starting high, built the
same way, failed `power_on.epoch_one` with `EPOCH` 2 (94 passed, 1 failed):
Verilator starts `in_reset` low with the reset already high, so the first
clock edge looked like the end of a reset. In the device `in_reset` powers
up high, as its reset value.
