# Accuracy runs

Each case in `tests/cases` is run for 100,000 steps on the bit-exact C++ model and on the double-precision reference of the same discrete system, both built from the case file and its load image. The reference uses the unrounded discretized matrices, keeps `A - I` on state rows and adds the old state, so what we measure is binary32 storage of the coefficients plus the lane arithmetic. A state passes when its largest error over the run is below 1e-4 of its full scale. Step 0 is the initial step, so 99,999 solve steps are compared.

We also ran every case on the Python pair (`tools/lunette/bitexact.py` built on `tools/lane_ref.py`, and `tools/lunette/simulate.py`). The Python model agreed with the C++ model in every bit of every compared row and step (7,800,000 row results over the 14 cases), the models and both references selected the same topology in every step, and their worst errors agree to four digits, so only one figure is given.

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

The compiler can now round the state part of a row so that its sum stays closest to the exact sum, moving each coefficient by at most two ulp (`keep_row_sums` in the circuit description). With it the slowest eigenvalue is within 0.2 % and the ladder passes. It is off by default, so none of the other cases changed.

| Ladder coefficients | Worst error / full scale |
|---|---|
| rounded to nearest (`ladder`) | 7.00e-04 |
| rounded to keep row sums (`ladder_sums`) | 2.31e-05 |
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
sum (`keep_row_sums`), and runs both for 100,000 steps. The run below used
the tools and model of commit 59e9216. It reports the
worst error of each case over full scale.

| Case | Nearest | Row sums kept | Ratio |
|---|---|---|---|
| back_to_back | 1.578e-06 | 1.578e-06 | 1.000 |
| buck | 3.088e-07 | 2.973e-07 | 0.963 |
| buck_dcm | 2.474e-07 | 2.474e-07 | 1.000 |
| buck_load_step | 3.466e-07 | 3.466e-07 | 1.000 |
| full_tile | 2.545e-06 | 2.578e-06 | 1.013 |
| full_tile_link | 1.155e-04 | 7.597e-05 | 0.658 |
| inverter_load_step | 3.594e-06 | 3.594e-06 | 1.000 |
| inverter_rl | 6.450e-07 | 6.450e-07 | 1.000 |
| ladder | 6.995e-04 | 2.306e-05 | 0.033 |
| ladder_exact | 6.455e-08 | 6.214e-08 | 0.963 |
| link_bled | 3.064e-08 | 3.064e-08 | 1.000 |
| link_bled_no_feedback | 1.837e-03 | 1.837e-03 | 1.000 |
| link_charging | 3.229e-08 | 3.229e-08 | 1.000 |
| link_charging_no_feedback | 9.838e-04 | 9.838e-04 | 1.000 |
| precharge | 4.154e-07 | 4.154e-07 | 1.000 |

Keeping the row sums is worse on one case, `full_tile`, by 1.3 % (both far
under the bar), so the compiler keeps rounding to nearest by default and a
circuit asks for `keep_row_sums` itself. The `_sums` variants of the two
cancellation cases already do, and they are left out of the table because
both columns compile them alike. `ladder` and `full_tile_link` stay listed
misses with the default rounding.

The first form of this comparison showed `ladder_exact` 10,000 times worse
with the row sums kept. That case runs its reference on the stored binary32
coefficients, and the compiler rounded the reference's coefficients to nearest
whatever the circuit asked for, so reference and model no longer held the same
matrix. The compiler now gives the reference the stored coefficients in both
roundings.
