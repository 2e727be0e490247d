# Release run

The release run is `make -k -j4 full` from a clean clone of 77f600d, the
release commit, with an empty `build/`, on one machine of 15 cores. The RTL
and the flow of 77f600d are those of 7a374b2; the commit between them added
a run record. The run started at 2026-12-22T00:14:45Z, ended at 2026-12-22T01:29:48Z and rebuilt every
result from the committed files. Each stage's wall time and exit status
below come from the run's `build/full_times.txt`; the stages ran four at a
time, so the times overlap.

## Stages

| Stage | Wall time, s | Exit | Result |
|---|---|---|---|
| `tb-top-build` | 119 | 0 | the top-level testbench binary, for `tb-long` and `tb-wrap` |
| `accuracy` | 91 | 0 | every case within 1e-4 of full scale over 100,000 steps but the four listed misses (`runs/accuracy`) |
| `ooc-units` | 150 | 0 | every unit a third above its clock out of context except the network stack (clk_sys) and the capture unit (clk_mem and clk_sys), listed with their causes (`runs/ooc_units`) |
| `ooc-lane` | 45 | 0 | the lane out of context |
| `coverage` | 493 | 0 | 98.0 % of 3,559 counted RTL lines, short and long runs 923 and 1,014 passed (`runs/coverage`) |
| `grown` | 313 | 0 | the grown configuration synthesized and packed |
| `tb-long` | 188 | 0 | 57 scenarios at ten times the steps, 1,014 passed, 0 failed, no listed miss |
| `netlist-smoke` | 1,441 | 0 | the synthesized netlist: 15 checks passed and the expected `lane_latency: did not run` (`runs/netlist_smoke`) |
| `seeds` | 2,133 | 0 | seeds 1, 3 and 4 meet every clock, hold and crossing bound; seed 2 misses clk_sys by 2.7 % (`runs/pnr`) |
| `tb-wrap` | 4,010 | 0 | the one-second ring: 1,001,805 steps written, the 672 steps around the wrap against the pins, 0 SDRAM violations in 4,143,601 commands, every check passed (`runs/capture`) |

The run ended with exit status 0: every stage passed.

## Figures

| Figure | Value | Record |
|---|---|---|
| clk_sol (75 MHz), four seeds | 90.22, 97.02, 85.79, 92.82 MHz | `runs/pnr` |
| clk_sys (125 MHz) | 126.09, 121.57 (missed), 126.18, 135.34 MHz | `runs/pnr` |
| clk_mem (100 MHz) | 112.51, 117.21, 116.24, 113.95 MHz | `runs/pnr` |
| clk_dac (50 MHz) | 122.97, 136.46, 129.87, 126.21 MHz | `runs/pnr` |
| RGMII receive clock (125 MHz) | 201.01, 150.88, 171.73, 165.73 MHz | `runs/pnr` |
| worst hold slack, every clock | +0.464 ns or more on every seed | `runs/pnr` |
| crossing paths over their own bound | none on any seed | `runs/pnr`, `doc/spec.rst` (section Clock-domain crossings) |
| packed image | 57,629 LUT cells (69 %), 46,881 flip-flops (56 %), 115 block RAMs, 106 multipliers, 8 global buffers, 107 pins | `runs/pnr` |
| grown image, packed | 61,899 LUT cells (74 %), 50,403 flip-flops (60 %), 123 block RAMs, 114 multipliers | `doc/spec.rst` (section Grown configuration) |
| units against the plan | lanes 1,402 LUT4 each against 1,570, each tile's own logic about 5,200 against 2,050, network stack and bridge 5,174 against 3,000 | `runs/ooc_units`, `doc/spec.rst` (section Area) |
| accuracy, 100,000 steps | worst 7.60e-05 of full scale outside the listed misses (`full_tile_link_sums`), 2.13e-07 on the 32-topology case | `runs/accuracy` |
| steps and clocks in the long run | 75 clk_sol cycles in every step and every counter on its grid (`timebase`), every 24-bit frame of every channel in its slot at 50 MHz (`frame_structure`), every gate count against the pins sampled every 8 ns (`counts`) | `tb-long` log |
| gate edge to frame end | 2,856 ns from the window's first sample on every step of every scenario, worst gate edge 2,862 ns | `tb-long` log |
| capture and readout | 32.000 MB/s each over 20 ms, 20,480 ring steps against the pins, 0 SDRAM violations in 140,922 commands | `runs/capture` |
| host watchdog | trip 400.3 ns after the 10 ms limit; no trip over 16 ms of requests 2 ms apart | `tb-long` log |
| line coverage | 98.0 %, 29 uncovered blocks listed | `runs/coverage` |
| netlist smoke test | 28,289 frames of 300 steps against the model, ID and VERSION read | `runs/netlist_smoke` |
| one-second capture ring | 1,001,805 steps in 1.003 s simulated, 672 steps around the wrap against the pins, 0 SDRAM violations | `runs/capture` |

## Not run or not met

Seed 2 misses clk_sys at 121.57 MHz, so three seeds of four meet every
clock (README, known issue 1). The network stack and the capture unit are
below a third above their clocks out of context (`runs/ooc_units`). The run
does not include the protocol models (`make model`), the short testbench or
the other CI checks, which CI runs on every commit; the short testbench
passed 923 checks at 7a374b2. The reports of the run stay outside the
repository, and the records carry their figures.

## Previous release run

The previous release run, from a clean clone of da7ad8a (RTL of 8770bcf),
met every clock on seed 4 only, with clk_sys at 122.80, 121.83, 122.35 and
130.36 MHz and clk_mem at 98.53, 96.92, 105.97 and 114.97 MHz. Its
`tb-wrap` stage failed one check on a race of the testbench, which the
check allows since 03273a6. The changes since are in `runs/pnr` and in the
design review rows V1 to V6.
