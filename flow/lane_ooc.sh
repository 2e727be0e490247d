#!/usr/bin/env bash
# Out-of-context place and route of one lane, several seeds side by side
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/lane/ooc}
mkdir -p "$out"

# synthesis
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/lunette_pkg.sv rtl/lane_coef.sv rtl/lane_round.sv rtl/lane.sv --top lane
  synth_ecp5 -top lane -nowidelut -json $out/lane.json
  tee -q -o $out/utilization.txt stat"

# place and route, one thread per seed
freq=${FREQ:-100}
status=0
for seed in ${SEEDS:-1 2 3}; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --freq "$freq" --placer static --seed "$seed" --threads 1 \
    --json "$out/lane.json" --report "$out/report_$seed.json" \
    --log "$out/nextpnr_$seed.log" --quiet &
done
for job in $(jobs -p); do
  wait "$job" || status=1
done

# summary
grep -E "CCU2C|LUT4|TRELLIS_FF|MULT18X18D|DP16KD" "$out/utilization.txt"
for seed in ${SEEDS:-1 2 3}; do
  printf 'seed %s: ' "$seed"
  grep "Max frequency for clock" "$out/nextpnr_$seed.log" | tail -1 || echo "no timing result"
done
exit "$status"
