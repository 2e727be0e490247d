# Capture at full rate

## Release 2.1 run, commit cc024f1

`capture_wrap` passed in the release run of cc024f1, whose capture unit
differs from 703844c only in its readout slice (`stream_register`, which now
parks on a flip-flop enable): `18 passed, 0 failed`, 1,001,892 steps
written, the 672 steps around the wrap against the pins, and 0 SDRAM
violations in 4,143,968 commands. `make tb-wrap` took 7,624 s of wall time
beside the seeds.

## Release 2.1 run, commit 703844c

`capture_wrap` passed again in the release run of 703844c, whose capture
RTL equals that of 0e76268: `18 passed, 0 failed`, 1,001,892 steps written,
the 672 steps around the wrap against the pins, and 0 SDRAM violations in
4,143,968 commands. `make tb-wrap` took 8,136 s of wall time on a machine
shared with the seeds and a CI run.

## Release 2.1 run, commit 0e76268

In the release 2.1 run at 0e76268 (`runs/release`) `capture_long` and
`capture_wrap` passed on the release commit, whose readout abort passes two
clk_mem transport registers to the SDRAM controller. Capture ran at
32.000 MB/s and readout at 31,250 packets a second (32.000 MB/s), the 20,480
ring steps read back against the DAC pins, and the SDRAM model saw 141,055
commands with no violation. The one-second ring wrote 1,001,892 steps in
1.004 s simulated, the 672 steps around the wrap matched the pins, and
4,143,968 SDRAM commands had no violation, the same counts as at e889c86.
`make tb-wrap` took 3,617 s of wall time. The readout abort and the room flag
are exercised in the capture unit bench (`make -C tb/capture abort room`),
not in these runs.

```
PASS capture_long.capture_rate: 7 of 7 held, capture 32.000 MB/s, readout 31250 packets/s (32.000 MB/s), 20480 steps compared, 2882 refreshes
PASS capture_wrap.capture_wrap: 4 of 4 held, 1001892 steps written, 672 steps around the wrap compared
PASS capture_wrap.sdram: 1 of 1 held, 4143968 commands, 0 violations
18 passed, 0 failed
```

## Release 2.0 run, commit e889c86

In the release 2.0 run at e889c86 (`runs/release`) `capture_long` and
`capture_wrap` passed on the release commit, whose capture unit passes its
region 4 accesses, readout words, room flag and packet number through clk_mem
transport registers and keeps its code FIFO in a block RAM. Capture ran at
32.000 MB/s over 21.604 ms and readout at 31,250 packets a second
(32.000 MB/s), the 20,480 ring steps read back against the DAC pins, and the
SDRAM model saw 141,055 commands with no violation. The one-second ring
wrote 1,001,892 steps in 1.004 s simulated, the 672 steps around the wrap
matched the pins, and 4,143,968 SDRAM commands had no violation. The step
and command counts differ slightly from 7671459, because the transport
registers add four clk_mem cycles to each capture register access and so
move the cycles in which the host's accesses land; we have not traced the
difference to one access. `make tb-wrap` took 3,611 s of wall time.

```
PASS capture_long.capture_rate: 7 of 7 held, capture 32.000 MB/s, readout 31250 packets/s (32.000 MB/s), 20480 steps compared, 2882 refreshes
PASS capture_wrap.capture_wrap: 4 of 4 held, 1001892 steps written, 672 steps around the wrap compared
PASS capture_wrap.sdram: 1 of 1 held, 4143968 commands, 0 violations
18 passed, 0 failed
```

## Earlier release 2.0 run, commit 7671459

In the release 2.0 run at 7671459 (`runs/release`) `capture_long` and
`capture_wrap` passed on the release commit, whose capture unit is that of
6c601aa. Capture ran at 32.000 MB/s over 21.604 ms and readout at 31,250
packets a second (32.000 MB/s), the 20,480 ring steps read back against the
DAC pins, and the SDRAM model saw 140,941 commands with no violation. The
one-second ring wrote 1,001,828 steps in 1.004 s simulated, the 672 steps
around the wrap matched the pins, and 4,143,703 SDRAM commands had no
violation. The step and command counts differ slightly from 6c601aa. They
depend on the cycles in which the host's register accesses land, which the
system registers' change can move, and we have not traced the difference.
`make tb-wrap` took 3,682 s of wall time.

```
PASS capture_long.capture_rate: 7 of 7 held, capture 32.000 MB/s, readout 31250 packets/s (32.000 MB/s), 20480 steps compared, 2882 refreshes
PASS capture_wrap.capture_wrap: 4 of 4 held, 1001828 steps written, 672 steps around the wrap compared
PASS capture_wrap.sdram: 1 of 1 held, 4143703 commands, 0 violations
18 passed, 0 failed
```

## Earlier release 2.0 run, commit 6c601aa

In the release 2.0 run (`runs/release`) `capture_long` and `capture_wrap`
passed on the release commit, whose capture FIFOs keep their room and word
flags in registers. Every check printed the same line as in the first full
run at 808ef6d below: capture at 32.000 MB/s over 21.604 ms, readout at
31,250 packets a second (32.000 MB/s), the 20,480 ring steps read back
against the DAC pins, 140,897 SDRAM commands with no violation, and the
one-second ring with 1,001,825 steps written, the 672 steps around the wrap
against the pins and 4,143,672 SDRAM commands with no violation. `make
tb-wrap` took 3,511 s of wall time and its record reached
`build/tb_top/wrap.log`.

```
PASS capture_long.capture_rate: 7 of 7 held, capture 32.000 MB/s, readout 31250 packets/s (32.000 MB/s), 20480 steps compared, 2882 refreshes
PASS capture_wrap.capture_wrap: 4 of 4 held, 1001825 steps written, 672 steps around the wrap compared
PASS capture_wrap.sdram: 1 of 1 held, 4143672 commands, 0 violations
18 passed, 0 failed
```

## First release 2.0 run, commit 808ef6d

In the first full run for release 2.0 (`runs/release`, RTL of c6ff75d)
`capture_long` passed in `make tb-long` on the grown image. Capture ran at 32.000 MB/s over
21.604 ms and the host read 31,250 packets a second (32.000 MB/s) over
20.480 ms, every one of the 20,480 ring steps read back matched the DAC
pins, each burst of 32 packets arrived within 293.7 µs of its request, and
the SDRAM model saw 140,897 commands with no violation.

```
# capture_long: capture 32.000 MB/s over 21.604 ms, readout 31250.0 packets/s (32.000 MB/s) over 20.480 ms, 32 packets in 293.7 us at most
PASS capture_long.capture_rate: 7 of 7 held, capture 32.000 MB/s, readout 31250 packets/s (32.000 MB/s), 20480 steps compared, 2882 refreshes
PASS capture_long.sdram: 1 of 1 held, 140897 commands, 0 violations
```

### The whole ring past its wrap

`make tb-wrap` ran `capture_wrap` in 3,125 s of wall time, and its record
reached `build/tb_top/wrap.log`. It wrote 1,001,825 steps in 1.0035 s of
simulated time, the 640 steps after the wrap and the 32 before it matched
the codes on the DAC pins, the SDRAM model checked 4,143,672 commands with
no violation, and all 18 checks passed, among them every DAC frame against
the model (16,056,321 frames) and the frame end 2,916 ns after the window's
first sample on each of the 1,003,520 steps.

```
PASS capture_wrap.capture_wrap: 4 of 4 held, 1001825 steps written, 672 steps around the wrap compared
PASS capture_wrap.sdram: 1 of 1 held, 4143672 commands, 0 violations
PASS capture_wrap.frames: 16056321 of 16056321 held, 16032512 with live codes, 5520 tripped, 16 while the trip changed, 40096 gate pin changes
18 passed, 0 failed
```

## Release 1.0 run, commit 77f600d

In the release 1.0 run's `make tb-long` (`runs/release`, a clean checkout of
77f600d, whose RTL is that of 7a374b2) `capture_long` passed with the RTL of
the release, in which the ring reads its code words from a buffer of its own
and the readout words leave through a register slice. Capture ran at
32.000 MB/s over 21.604 ms and the host read 31,250 packets a second
(32.000 MB/s) over 20.480 ms, every one of the 20,480 ring steps read back
matched the DAC pins, each burst of 32 packets arrived within 293.7 µs of its
request, and the SDRAM model saw 140,922 commands with no violation.

```
# capture_long: capture 32.000 MB/s over 21.604 ms, readout 31250.0 packets/s (32.000 MB/s) over 20.480 ms, 32 packets in 293.7 us at most
PASS capture_long.capture_rate: 7 of 7 held, capture 32.000 MB/s, readout 31250 packets/s (32.000 MB/s), 20480 steps compared, 2881 refreshes
PASS capture_long.sdram: 1 of 1 held, 140922 commands, 0 violations
```

### The whole ring past its wrap

`capture_wrap` ran in the release run for 4,010 s of wall time. It wrote
1,001,805 steps in 1.003 s of simulated time, the 640 steps after the wrap
and the 32 before it matched the codes on the DAC pins, the SDRAM model
checked 4,143,601 commands with no violation, and all four checks passed.

```
PASS capture_wrap.capture_wrap: 4 of 4 held, 1001805 steps written, 672 steps around the wrap compared
PASS capture_wrap.sdram: 1 of 1 held, 4143601 commands, 0 violations
PASS capture_wrap.frames: 16055729 of 16055729 held, 16032272 with live codes, 5184 tripped, 0 while the trip changed, 40094 gate pin changes
```

In the previous release run, at 8770bcf, one of the four checks failed on a
race of the testbench: the scenario reads the capture registers as eight
words while capture still runs, so `WRITE_POSITION` is taken two bus
accesses before `STEPS_WRITTEN`, and one step was written between them. The
check allows one step between the reads since 03273a6.

## First run, commit 873b648

The top-level scenario `capture_long` (`make tb-long`) ran alone at commit
873b648 with `--scale 10`: the buck case loaded over UDP, capture armed, and
for 20 ms the host read 32 packets every 1.024 ms, which is 31,250 packets
a second, while the SDRAM model on the pins checked every command. It
ended `17 passed, 0 failed` after 148 s of wall time for 22 ms of simulated
time.

```
# capture_long: capture 32.000 MB/s over 21.604 ms, readout 31250.0 packets/s (32.000 MB/s) over 20.480 ms, 32 packets in 293.6 us at most
PASS capture_long.capture_rate: 7 of 7 held, capture 32.000 MB/s, readout 31250 packets/s (32.000 MB/s), 20480 steps compared, 2881 refreshes
PASS capture_long.sdram: 1 of 1 held, 140758 commands, 0 violations
PASS capture_long.frames: 351249 of 351249 held, 345760 with live codes, 5136 tripped, 16 while the trip changed, 878 gate pin changes
```

Every one of the 20,480 ring steps read back matched the codes the DAC pins
carried in its step, none was lost (`SAMPLES_LOST` 0) and none appeared
twice, and each burst of 32 packets arrived within 293.6 µs of its request.

### The whole ring past its wrap

The scenario `capture_wrap` (`make tb-wrap`, part of `make full`) ran alone
with the same RTL as above and the testbench of commit 873b648. It armed the
capture, fed the host watchdog with a register read every 5 ms, and let the
ring fill and wrap: 1,001,745 steps were written in 1.002 s of simulated
time, 92.5 minutes of wall time. The 640 steps after the wrap (packets 0 to
19) and the 32 steps before it (packet 31,249) were read back and matched
the codes on the DAC pins, and CAPTURE_STATUS showed armed, wrapped and
initialized with no step lost.

```
# capture_wrap: 1002.299 ms simulated in 5553.0 s
PASS capture_wrap.capture_wrap: 4 of 4 held, 1001745 steps written, 672 steps around the wrap compared
PASS capture_wrap.sdram: 1 of 1 held, 4143192 commands, 0 violations
PASS capture_wrap.frames: 16036737 of 16036737 held, 16031248 with live codes, 5136 tripped, 16 while the trip changed, 40092 gate pin changes
PASS capture_wrap.latency: 1042371 of 1042371 held, frame end 2.856 us after the window's first sample, 40078 steps with a gate edge, worst edge 2.606 us
```

The SDRAM model checked 4,143,192 commands on the pins, among them every
refresh of the second, against every rule of the device timing, with no
violation. Only the steps around the wrap were read back, not the whole
ring.
