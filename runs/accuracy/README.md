# Accuracy runs

Each case in `tests/cases` is run for 100,000 steps on the bit-exact C++ model and on the double-precision reference of the same discrete system, both built from the case file and its load image. The reference uses the unrounded discretized matrices, keeps `A - I` on state rows and adds the old state, so what we measure is binary32 storage of the coefficients plus the lane arithmetic. A state passes when its largest error over the run is below 1e-4 of its full scale. Step 0 is the initial step, so 99,999 solve steps are compared.

At the release we also ran every case on the Python pair (`tools/lunette/bitexact.py` built on `tools/lane_ref.py`, and `tools/lunette/simulate.py`). The Python model agreed with the C++ model in every bit of every compared row and step (7,800,000 row results over the 14 cases), the models and both references selected the same topology in every step, and their worst errors agree to four digits, so only one figure is given.

## Release 2.1 run, commit 703844c

The model and the load images did not change. The `accuracy` stage of the
release run of 703844c gave every case the worst error of 0e76268 to three
digits, with the same three listed misses (`ladder_nearest` 7.00e-4,
`link_bled_no_feedback` 1.84e-3, `link_charging_no_feedback` 9.84e-4).

## Release 2.1 run, commit 0e76268

The `accuracy` stage of the release 2.1 run at 0e76268 (`runs/release`) ran
the 21 cases in 127 s with exit 0. Every figure equals that of 35e4bbf
below, state for state: every case passes but the three listed misses
(`ladder_nearest` 7.00e-4, `link_bled_no_feedback` 1.84e-3,
`link_charging_no_feedback` 9.84e-4), `lcl_drive` gives 6.17e-5 and
`full_tile` 2.58e-6. The compiler and the images have not changed since
35e4bbf. The Python pair was not run on the new images.

## Row sums kept by default, commit 35e4bbf

Since commit 35e4bbf the model compiler rounds the state part of every row so
that the row keeps its sum, and a circuit asks for each coefficient rounded to
nearest with `"keep_row_sums": false`. We changed the default because a
customer will load a stiff circuit without knowing the option, and the ladder
and split-link cases missed the bar only through nearest rounding (see the
capacitor ladder below). Every image was regenerated with
`python3 tools/lunette_compile.py tests/cases/circuits/*.json`. Ten images
changed in their coefficient words, and the others came out identical.

| Image | Coefficient words changed |
|---|---|
| all_topologies | 58 |
| buck, buck_dcm, buck_load_step | 2 each |
| full_tile | 9,289 |
| full_tile_link | 8,608 |
| grown_tile_link | 10,473 |
| ladder, ladder_exact | 36 each |
| lcl_drive | 1,622 |

`ladder`, `full_tile_link` and `grown_tile_link` now compile to the
coefficients that their `_sums` variants held. `ladder_sums` was therefore
dropped, and `ladder_nearest`, the ladder with `"keep_row_sums": false`, took
its place as a listed miss that keeps the nearest rounding in every run.
`full_tile_link_sums` and `grown_tile_link_sums` stay, because the top-level
testbench loads them, although they now give the same figures as
`full_tile_link` and `grown_tile_link`. The reference of `ladder_exact` takes
the stored coefficients, so its case file changed with its image.

`make accuracy` at 35e4bbf ran the 21 compiled cases for 100,000 steps in
78 s (65 s in the runner) and ended with exit 0. A second run at the same
commit gave the same figure for every state. Every case passed except the
three listed misses, and `ladder`, `full_tile_link` and `grown_tile_link` left
the list with this run.

```
ladder: PASS in 1.2 s
full_tile_link: PASS in 5.0 s
grown_tile_link: PASS in 5.0 s
ladder_nearest: listed miss (coefficients rounded to nearest on purpose, ...)
link_bled_no_feedback: listed miss (residual feedback off, ...)
link_charging_no_feedback: listed miss (residual feedback off, ...)
```

| Case | Release 2.0 (e889c86) | Verdict | 35e4bbf | Verdict |
|---|---|---|---|---|
| all_topologies | i_charger 2.13e-07 | pass | i_charger 1.66e-07 | pass |
| back_to_back | i_gc 1.58e-06 | pass | i_gc 1.58e-06 | pass |
| buck | i_L 3.09e-07 | pass | i_L 2.97e-07 | pass |
| buck_dcm | i_L 2.47e-07 | pass | i_L 2.47e-07 | pass |
| buck_load_step | i_L 3.47e-07 | pass | i_L 3.47e-07 | pass |
| full_tile | i_b0 2.55e-06 | pass | i_b0 2.58e-06 | pass |
| full_tile_link | i_u1 1.16e-04 | listed miss | i_u1 7.60e-05 | pass |
| full_tile_link_sums | i_u1 7.60e-05 | pass | i_u1 7.60e-05 | pass |
| grown_tile_link | i_u2 1.05e-04 | listed miss | i_u1 6.85e-05 | pass |
| grown_tile_link_sums | i_u1 6.85e-05 | pass | i_u1 6.85e-05 | pass |
| inverter_load_step | i_c 3.59e-06 | pass | i_c 3.59e-06 | pass |
| inverter_rl | i_c 6.45e-07 | pass | i_c 6.45e-07 | pass |
| ladder | v_0 7.00e-04 | listed miss | v_0 2.31e-05 | pass |
| ladder_exact | v_2 6.46e-08 | pass | v_0 6.21e-08 | pass |
| ladder_sums | v_0 2.31e-05 | pass | dropped | |
| ladder_nearest | | | v_0 7.00e-04 | listed miss |
| lcl_drive | i_tc 8.53e-06 | pass | v_1c 6.17e-05 | pass |
| link_bled | v_dc 3.06e-08 | pass | v_dc 3.06e-08 | pass |
| link_bled_no_feedback | v_dc 1.84e-03 | listed miss | v_dc 1.84e-03 | listed miss |
| link_charging | v_dc 3.23e-08 | pass | v_dc 3.23e-08 | pass |
| link_charging_no_feedback | v_dc 9.84e-04 | listed miss | v_dc 9.84e-04 | listed miss |
| precharge | i_ga 4.15e-07 | pass | i_ga 4.15e-07 | pass |

### lcl_drive with the row sums kept

Keeping the row sums costs `lcl_drive` a factor of 7.2, so the 22-state drive
now passes with a margin of 1.6 instead of 11.7. The earlier comparison of the
two roundings at 59e9216 was made before the case existed, so this was not
known when the default was chosen. The worst states are the first cable
capacitors of the machine side, with nearly the same error in all three
phases, so the error sits in their zero sequence, which the circuit holds at
zero only through its 100 µs pull-back.

```
  1 v_1a     6.142e-05 at 11059
  1 v_1b     5.938e-05 at 11128
  1 v_1c     6.174e-05 at 11006
```

To find the rows that do it we compiled `lcl_drive` in a copy of the compiler
(in the build folder, not committed) with the sums kept only in chosen rows,
and ran 20,000 steps, which hold the worst step. Nearest rounding everywhere
gave 3.34e-06 over these steps and the sums kept everywhere 6.17e-05.

| Rows with the sums kept, 20,000 steps | Worst state | Worst error / full scale |
|---|---|---|
| none | i_ta | 3.34e-06 |
| every row | v_1c | 6.17e-05 |
| tile 0 only | v_ob | 3.15e-06 |
| tile 1 only | v_1c | 6.26e-05 |
| cable currents i_1a to i_1c | v_1c | 4.63e-05 |
| cable currents i_2a to i_2c | v_2b | 2.21e-05 |
| cable capacitors v_1a to v_1c | i_tb | 3.68e-06 |
| cable capacitors v_2a to v_2c | i_ga | 3.04e-06 |
| sine filter capacitors v_oa to v_oc | v_2a | 3.39e-06 |
| machine rows | i_ga | 3.26e-06 |

Two changes to the rounding did not help over 100,000 steps. Keeping the sum
separately over the columns of each full scale gave 6.52e-05, and letting a
coefficient move by one step instead of two gave 6.11e-05 and put
`full_tile_link` back over the bar at 1.21e-04. Our reading is that a row sum
matters only where the states of the row carry a large common value, as the
ladder's node voltages do at about 700 V, because the error of such a row is
that value times the error of its sum. The cable currents of a three-phase
drive swing about zero, so their sums carry no such weight and the moved
coefficients only add error, in the same way in each phase. A rounding that
keeps the sums only where the states share a value would need the circuit or
the compiler to know which states do, and we have not tried one.

### Testbench on the new images

`make tb-short` at 35e4bbf passed 1,163 checks with 0 failed and no listed
miss over its 63 scenarios, and `make tb-long` passed 1,257 with 0 failed
over 66, both on 3 jobs. Every DAC frame of the case scenarios, `ladder`,
`full_tile`, `lcl_drive` and the 32-topology `all_topologies` among them,
matched the model at the pins. `make compiler-test model-test accuracy-smoke`
passed 295 compiler tests and 65 model tests, and the four smoke cases passed
over 5,000 steps. The Python pair (`--python`) was not rerun on the new
images.

## Release 2.0 run, commit e889c86

`make accuracy`, one stage of the release 2.0 run at e889c86 (`runs/release`),
ran the 21 compiled cases for 100,000 steps in 115 s and ended with exit 0.
Every case passed except the five listed misses, and the worst state of
every case, its figure and the step at which it occurs equal those of the
run at 7671459 to the four digits printed. The count files that the run writes for
`all_topologies`, `buck`, `buck_dcm` and `buck_load_step` are identical to
those of 7671459. This is as expected, because e889c86 changes the capture
unit, its benches and the floorplan, and not the model, the compiler or the
cases.

| Case | Worst state | Worst error / full scale | Verdict |
|---|---|---|---|
| buck | i_L | 3.09e-07 | pass |
| inverter_rl | i_c | 6.45e-07 | pass |
| back_to_back | i_gc | 1.58e-06 | pass |
| lcl_drive | i_tc | 8.53e-06 | pass |
| grown_tile_link_sums | i_u1 | 6.85e-05 | pass |
| ladder | v_0 | 7.00e-04 | listed miss |
| full_tile_link | i_u1 | 1.16e-04 | listed miss |
| grown_tile_link | i_u2 | 1.05e-04 | listed miss |
| link_bled_no_feedback | v_dc | 1.84e-03 | listed miss |
| link_charging_no_feedback | v_dc | 9.84e-04 | listed miss |

## Earlier release 2.0 run, commit 7671459

`make accuracy`, one stage of the release 2.0 run at 7671459 (`runs/release`),
ran the same 21 compiled cases with the same model for 100,000 steps in
107 s and ended with exit 0. Every case passed except the five listed
misses, and every worst figure equals that of the run at 6c601aa below to
the digits shown.

## Earlier release 2.0 run, commit 6c601aa

`make accuracy`, one stage of the release 2.0 run (`runs/release`, a clean
checkout of 6c601aa, whose cases are those of f99f48f and whose model adds
the later fix for late solves), ran the 21 compiled cases for 100,000 steps
in 116 s and ended with exit 0. The first full run at 808ef6d, with the same
model and cases, gave the same figure for every case in 104 s. Every case passed except the five of
`tests/cases/accuracy_listed_misses.txt`, each of which missed as listed.
Every worst state and figure equals the table of f99f48f below to the digits
shown: buck 3.09e-07, inverter_rl 6.45e-07 and back_to_back 1.58e-06 of full
scale, the 22-state cases lcl_drive 8.53e-06 and grown_tile_link_sums
6.85e-05, and the listed misses ladder 7.00e-04, full_tile_link 1.16e-04,
grown_tile_link 1.05e-04, link_bled_no_feedback 1.84e-03 and
link_charging_no_feedback 9.84e-04.

## Grown tile, commit f99f48f

`make accuracy` at commit f99f48f, with the model and the compiler at 13
lanes, 26 rows and 30 columns and every case regenerated by the compiler, ran
all 21 compiled cases for 100,000 steps and ended with exit 0. Every case
passed except the five of `tests/cases/accuracy_listed_misses.txt`, and each
of those missed as listed. The 18 cases of the release give the same figures
as in the release run to the digits shown. Three cases are new and hold 22
states in both tiles, which is the most the grown tile takes with its 8
inputs in 30 columns. A second `make accuracy` at commit 53b7498, after the
Python sine table fix below, gave the same worst figure for every case and
also ended with exit 0. The run times in the table are those of f99f48f.

| Case | States per tile | Worst state | Worst error / full scale | Verdict | C++ run, s |
|---|---|---|---|---|---|
| all_topologies | 5, 0 | i_charger | 2.13e-07 | pass | 1.7 |
| back_to_back | 4, 3 | i_gc | 1.58e-06 | pass | 5.2 |
| buck | 2, 0 | i_L | 3.09e-07 | pass | 1.3 |
| buck_dcm | 2, 0 | i_L | 2.47e-07 | pass | 1.1 |
| buck_load_step | 2, 0 | i_L | 3.47e-07 | pass | 2.1 |
| full_tile | 20, 20 | i_b0 | 2.55e-06 | pass | 5.4 |
| full_tile_link | 20, 20 | i_u1 | 1.16e-04 | listed miss | 5.1 |
| full_tile_link_sums | 20, 20 | i_u1 | 7.60e-05 | pass | 4.8 |
| grown_tile_link | 22, 22 | i_u2 | 1.05e-04 | listed miss | 4.9 |
| grown_tile_link_sums | 22, 22 | i_u1 | 6.85e-05 | pass | 4.9 |
| inverter_load_step | 3, 0 | i_c | 3.59e-06 | pass | 3.4 |
| inverter_rl | 3, 0 | i_c | 6.45e-07 | pass | 3.0 |
| ladder | 8, 0 | v_0 | 7.00e-04 | listed miss | 1.2 |
| ladder_exact | 8, 0 | v_2 | 6.46e-08 | pass | 1.1 |
| ladder_sums | 8, 0 | v_0 | 2.31e-05 | pass | 1.2 |
| lcl_drive | 22, 22 | i_tc | 8.53e-06 | pass | 5.9 |
| link_bled | 4, 3 | v_dc | 3.06e-08 | pass | 1.5 |
| link_bled_no_feedback | 4, 3 | v_dc | 1.84e-03 | listed miss | 1.6 |
| link_charging | 4, 3 | v_dc | 3.23e-08 | pass | 1.7 |
| link_charging_no_feedback | 4, 3 | v_dc | 9.84e-04 | listed miss | 1.5 |
| precharge | 4, 3 | i_ga | 4.15e-07 | pass | 1.5 |

The three circuits of the requirement pass with margins of 320 (buck), 155
(inverter_rl) and 63 (back_to_back), and the 22-state drive with 11.

### The 22-state drive

`lcl_drive` is the back-to-back drive grown to the full tile. Tile 0 holds the
grid bridge with an LCL filter (converter-side inductor, filter capacitor with
an RC damping branch, grid-side inductor), a cable capacitor at the point of
common coupling, the line inductance and a link of two capacitor banks joined
by a DC choke, the first with an RC snubber. Tile 1 holds the machine bridge
with a sine filter, two pi sections of motor cable and a 10 kW induction
machine in the stationary frame (stator current and rotor flux). The rotor
speed is a live value, so the speed voltages enter through two inputs one step
late, as the specification allows for live loads. The tiles exchange the link
voltage and the DC current of the machine bridge exactly as `back_to_back`
does.

Six voltage senses for three legs do not fit beside 22 states in 26 rows, so
the legs of each bridge share one pair of senses, the link midpoint and its
difference to the upper rail. A blocked leg therefore never turns on by
voltage while the link is positive, and only its gates and counts move it.

The first form of the circuit tied every capacitor star of the machine side to
one reference. That leaves the common-mode voltage of the capacitors with an
eigenvalue of exactly 1, and the coefficient rounding gathered in it. In a
20,000-step trace the common part of the error was 0.035 V against 0.0026 V
for the differential part, even with a bleeder across the sine filter. The
stars float in the real drive, so the zero-sequence parts of the capacitor
voltages and cable currents are zero. The committed circuit pulls each of them
back to zero with a 100 µs time constant, which leaves the exact solution
alone. The first two rows below were compiled with the grown sizes set by hand
in a copy of the compiler, because the compiler was still at 12 lanes then,
and run with `lunette_model run` of commit 35d8db7.

| Machine side of lcl_drive | Worst state | Worst error / full scale |
|---|---|---|
| shared capacitor star (commit 9070958) | v_1b | 2.26e-04 |
| shared star with 1 kΩ across each sine filter capacitor, not committed | v_1a | 3.68e-05 |
| floating stars, zero sequence held at zero (commit 8ad5678) | i_tc (grid side) | 8.53e-06 |

### The 22-state split link

`grown_tile_link` is `full_tile_link` with one more cable section in tile 0 and
one more storage section in tile 1, so both tiles hold 22 states and all 26
rows. It misses by 1.05e-04 for the cause that `ladder` and `full_tile_link`
have: rounding each coefficient on its own moves the row sums of the stiff
link ladder. A reference run on the stored binary32 coefficients (compiled by
hand, not committed) stays within 1.45e-06, so the lane arithmetic is not the
cause. `grown_tile_link_sums`, which keeps the row sums, passes with 6.85e-05.
`grown_tile_link` stays in the list of misses.

### Python pair

`lunette.accuracy --python` compared the C++ model with the Python bit-exact
model on `lcl_drive`, `grown_tile_link` and `back_to_back` for 100,000 steps.
Its first run parted on `lcl_drive` at step 10,002, one window bit in rows
`v_pc` and `i_ta` of tile 0, which grew into 1,867,304 differing row results
of 4,400,000. The cause was the Python sine table, which took sin(pi) of the
library for entry 512 (1.2e-16) where the specification and the C++ table
have +0.0, so input `e_a` was nonzero in that step. With the table built by
symmetry (commit e6ba1d2) the two models agree in every bit.

| Case | Rows compared | Rows that differ, old table | Rows that differ, table by symmetry |
|---|---|---|---|
| lcl_drive | 4,400,000 | 1,867,304 | 0 |
| grown_tile_link | 4,400,000 | not run | 0 |
| back_to_back | 700,000 | not run | 0 |

The models and the double reference selected the same topology in every step
of these cases. The pair was not run on the other cases at the grown size.

### DAC codes of the new cases

`lcl_drive` and `grown_tile_link_sums` later became scenarios of the
top-level testbench, where every DAC frame of both is compared with the
model at the pins (`make tb-short` and `make tb-long`, 1,257 checks passed
in the release 2.0 run). `grown_tile_link`, the listed miss, is not a
scenario of the top-level testbench.

## Release run, commit 77f600d

`make accuracy`, one stage of the release run (`runs/release`, a clean
checkout of 77f600d, whose RTL is that of 7a374b2 and whose model is that of
8770bcf), ran every compiled case for 100,000 steps in 91 s and ended with
exit 0. Every case
passed except the four of `tests/cases/accuracy_listed_misses.txt`, which
missed as listed. The model has not changed since 057992a, so every case
gives the same figures as in the previous release run to the digits shown,
and only the run times differ. `all_topologies`, a three-phase inverter with
a diode charger that goes through all 32 topologies of tile 0, is within
2.13e-07 of full scale.

| Case | Worst state | Worst error / full scale | Verdict | C++ run, s |
|---|---|---|---|---|
| all_topologies | i_charger | 2.13e-07 | pass | 1.7 |
| back_to_back | i_gc | 1.58e-06 | pass | 8.4 |
| buck | i_L | 3.09e-07 | pass | 1.4 |
| buck_dcm | i_L | 2.47e-07 | pass | 1.5 |
| buck_load_step | i_L | 3.47e-07 | pass | 1.5 |
| full_tile | i_b0 | 2.55e-06 | pass | 5.1 |
| full_tile_link | i_u1 | 1.16e-04 | listed miss | 4.9 |
| full_tile_link_sums | i_u1 | 7.60e-05 | pass | 4.4 |
| inverter_load_step | i_c | 3.59e-06 | pass | 3.0 |
| inverter_rl | i_c | 6.45e-07 | pass | 3.5 |
| ladder | v_0 | 7.00e-04 | listed miss | 1.9 |
| ladder_exact | v_2 | 6.46e-08 | pass | 1.2 |
| ladder_sums | v_0 | 2.31e-05 | pass | 1.1 |
| link_bled | v_dc | 3.06e-08 | pass | 1.7 |
| link_bled_no_feedback | v_dc | 1.84e-03 | listed miss | 1.6 |
| link_charging | v_dc | 3.23e-08 | pass | 1.5 |
| link_charging_no_feedback | v_dc | 9.84e-04 | listed miss | 1.5 |
| precharge | i_ga | 4.15e-07 | pass | 1.8 |

## Rerun at a commit

`make accuracy` at commit 057992a reran every compiled case for 100,000
steps and ended with exit 0: every case passed except the four listed in
`tests/cases/accuracy_listed_misses.txt`, and each of those missed as listed.
The figures below agree with the table that follows to the digits shown.

| Case | Worst state | Worst error / full scale | Verdict | C++ run, s |
|---|---|---|---|---|
| back_to_back | i_gc | 1.58e-06 | pass | 9.2 |
| buck | i_L | 3.09e-07 | pass | 1.5 |
| buck_dcm | i_L | 2.47e-07 | pass | 2.3 |
| buck_load_step | i_L | 3.47e-07 | pass | 2.5 |
| full_tile | i_b0 | 2.55e-06 | pass | 7.6 |
| full_tile_link | i_u1 | 1.16e-04 | listed miss | 8.3 |
| full_tile_link_sums | i_u1 | 7.60e-05 | pass | 8.2 |
| inverter_load_step | i_c | 3.59e-06 | pass | 5.0 |
| inverter_rl | i_c | 6.45e-07 | pass | 5.6 |
| ladder | v_0 | 7.00e-04 | listed miss | 1.7 |
| ladder_exact | v_2 | 6.46e-08 | pass | 2.0 |
| ladder_sums | v_0 | 2.31e-05 | pass | 2.2 |
| link_bled | v_dc | 3.06e-08 | pass | 3.0 |
| link_bled_no_feedback | v_dc | 1.84e-03 | listed miss | 3.0 |
| link_charging | v_dc | 3.23e-08 | pass | 3.0 |
| link_charging_no_feedback | v_dc | 9.84e-04 | listed miss | 3.0 |
| precharge | i_ga | 4.15e-07 | pass | 2.6 |

## Results of the first runs

| Case | Review item | Worst state | Worst error / full scale | Result | C++ run, s | Python pair, s |
|---|---|---|---|---|---|---|
| buck | | i_L | 3.09e-07 | pass | 1.2 | 15.6 |
| buck_dcm | R2 | i_L | 2.47e-07 | pass | 1.0 | 11.7 |
| buck_load_step | R3 | i_L | 3.47e-07 | pass | 1.0 | 12.2 |
| inverter_rl | | i_c | 6.45e-07 | pass | 3.8 | 28.5 |
| inverter_load_step | R3 | i_c | 3.59e-06 | pass | 3.3 | 25.6 |
| back_to_back | | i_gc | 1.58e-06 | pass | 5.6 | 59.4 |
| precharge | R2 | i_ga | 4.15e-07 | pass | 1.6 | 22.5 |
| link_bled | R1, feedback on | v_dc | 3.06e-08 | pass | 1.4 | 30.7 |
| link_bled_no_feedback | R1, feedback off | v_dc | 1.84e-03 | miss, expected | 1.4 | 27.2 |
| link_charging | R1, feedback on | v_dc | 3.23e-08 | pass | 2.1 | 24.8 |
| link_charging_no_feedback | R1, feedback off | v_dc | 9.84e-04 | miss, expected | 1.4 | 18.3 |
| ladder | cancellation | v_0 | 7.00e-04 | miss | 1.3 | 23.6 |
| ladder_sums | cancellation | v_0 | 2.31e-05 | pass | 1.4 | 23.2 |
| ladder_exact | cancellation | v_2 | 6.46e-08 | pass | 0.8 | 17.0 |
| full_tile | full size, `lunette_model run tests/cases/full_tile.json --steps 100000` at cb324b5, tree with uncommitted changes | i_b0 | 2.55e-06 | pass | 7.3 | 156.6 |
| full_tile_link | full size, cancellation, the same command at cb324b5, tree with uncommitted changes | i_u1 | 1.16e-04 | miss | 7.2 | 153.0 |
| full_tile_link_sums | full size, cancellation, the same command at cb324b5, tree with uncommitted changes | i_u1 | 7.60e-05 | pass | 7.7 | 167.8 |

The three circuits of the requirement (buck, inverter with RL load, back-to-back drive) pass with at least 60 times margin. No run latched a fault.

## The bled link without residual feedback

The idle link is 700 V on 1 mF, so one ulp is 61 µV and the 6.7 kΩ bleeder takes 1.7 ulp per step. With feedback off each step rounds this to a whole number of ulp with the same bias, and the link ends 1.84 V away from the reference (full scale 1,000 V). With the 1 A charging current on the 10 kΩ link the drift is 0.98 V. With feedback on, both stay within 33 µV. These two misses are the reason the row mode has a feedback bit, and they stay in the table on purpose.

| Link case | Feedback off | Feedback on |
|---|---|---|
| 6.7 kΩ bleeder, idle | 1.84e-03 | 3.06e-08 |
| 10 kΩ bleeder, 1 A charging | 9.84e-04 | 3.23e-08 |

## The capacitor ladder

The ladder ties eight 1 mF capacitors with 2 mΩ links, so each state row holds terms of up to 0.53 times 700 V that cancel to about 1e-4 V per step, seven orders of magnitude below them. Its first run missed the bar by a factor of seven. Running the reference on the stored binary32 coefficients (`ladder_exact`) gave 6.5e-08, so the lane arithmetic is not the cause. Rounding each coefficient on its own moves a row sum by a few times 3e-8 (half an ulp of 0.5), which is comparable with the slow common-mode decay of 1.4e-7 per step. The slowest eigenvalue of the stored matrix came out 7 % off.

The compiler can now round the state part of a row so that its sum stays closest to the exact sum, moving each coefficient by at most two ulp (`keep_row_sums` in the circuit description). With it the slowest eigenvalue is within 0.2 % and the ladder passes. It was off by default when these runs were made, and it has been the default since commit 35e4bbf, where the nearest rounding of the ladder moved to `ladder_nearest`.

| Ladder coefficients | Worst error / full scale |
|---|---|
| rounded to nearest (`ladder` then, `ladder_nearest` since 35e4bbf) | 7.00e-04 |
| rounded to keep row sums (`ladder_sums` then, `ladder` since 35e4bbf) | 2.31e-05 |
| reference on the stored values (`ladder_exact`) | 6.46e-08 |

## Commands

The cases were generated and run from the repository root:

```
python3 tools/lunette_compile.py tests/cases/circuits/*.json
PYTHONPATH=tools python3 -m lunette.accuracy tests/cases/<case>.json ... --json build/compiler/accuracy/plain.json
PYTHONPATH=tools python3 -m lunette.accuracy tests/cases/<case>.json ... --python
```

The first accuracy command calls `build/model/lunette_model run tests/cases/<case>.json --steps 100000` for every case. The second adds the Python pair and compares the C++ trace (`--out`) with the Python model bit for bit. The repository had no commit yet when these runs were made (`git rev-parse HEAD` fails), and every file involved was uncommitted work. The model binary was built at 06:46:38 UTC from the `model/` sources of that time (MD5 c67d1d6e4d7d8c96d797e9c4548c58d4).

## Not covered

The C++ PWM controller drives the lower gate of every leg it lists, while the buck has a diode in place of the lower switch. For the three buck cases the runner therefore took its counts from a counts file (`--counts`) written by the Python PWM model with the lower gate held off, as the case file states with `"lower_gate": false`. The other cases used the C++ controller. DAC codes, frames and the encoder were not compared in these runs.

## Coefficient rounding: nearest or row sums kept

`make accuracy-rounding` compiles every circuit twice, once with each
coefficient rounded to its nearest binary32 value and once with the state
coefficients of each row rounded so that their sum stays closest to the exact
sum (`keep_row_sums`), and runs both for 100,000 steps. It sets the parameter
in both compiles, so a circuit's own setting does not count here, and
`ladder_nearest` and the `_sums` variants give the figures of the circuits
they copy. The run below used the tools and model of commit 35e4bbf and took
170 s. It reports the worst error of each case over full scale.

| Case | Nearest | Row sums kept | Ratio |
|---|---|---|---|
| all_topologies | 2.133e-07 | 1.664e-07 | 0.780 |
| back_to_back | 1.578e-06 | 1.578e-06 | 1.000 |
| buck | 3.088e-07 | 2.973e-07 | 0.963 |
| buck_dcm | 2.474e-07 | 2.474e-07 | 1.000 |
| buck_load_step | 3.466e-07 | 3.466e-07 | 1.000 |
| full_tile | 2.545e-06 | 2.578e-06 | 1.013 |
| full_tile_link | 1.155e-04 | 7.597e-05 | 0.658 |
| full_tile_link_sums | 1.155e-04 | 7.597e-05 | 0.658 |
| grown_tile_link | 1.046e-04 | 6.853e-05 | 0.655 |
| grown_tile_link_sums | 1.046e-04 | 6.853e-05 | 0.655 |
| inverter_load_step | 3.594e-06 | 3.594e-06 | 1.000 |
| inverter_rl | 6.450e-07 | 6.450e-07 | 1.000 |
| ladder | 6.995e-04 | 2.306e-05 | 0.033 |
| ladder_exact | 6.455e-08 | 6.214e-08 | 0.963 |
| ladder_nearest | 6.995e-04 | 2.306e-05 | 0.033 |
| lcl_drive | 8.528e-06 | 6.174e-05 | 7.240 |
| link_bled | 3.064e-08 | 3.064e-08 | 1.000 |
| link_bled_no_feedback | 1.837e-03 | 1.837e-03 | 1.000 |
| link_charging | 3.229e-08 | 3.229e-08 | 1.000 |
| link_charging_no_feedback | 9.838e-04 | 9.838e-04 | 1.000 |
| precharge | 4.154e-07 | 4.154e-07 | 1.000 |

```
row sums worse on: full_tile, lcl_drive
```

The 15 cases of the earlier run at 59e9216 give the same figures in both
columns. That run had no `all_topologies`, `lcl_drive` or grown cases, and
found the row sums worse only on `full_tile`, by 1.3 %, so the compiler then
kept rounding to nearest by default. Since 35e4bbf it keeps the row sums. The
three new cases show a gain on `all_topologies` and `grown_tile_link` and a
loss of 7.2 times on `lcl_drive`, whose cause is traced above. Note that the
make target passes the table through `tee`, so its exit status is that of
`tee` and a missing figure shows only as a message on the terminal.

The first form of this comparison showed `ladder_exact` 10,000 times worse
with the row sums kept. That case runs its reference on the stored binary32
coefficients, and the compiler rounded the reference's coefficients to nearest
whatever the circuit asked for, so reference and model no longer held the same
matrix. The compiler now gives the reference the stored coefficients in both
roundings.
