#!/usr/bin/env bash
# Out-of-context place and route of a lane pair or one lane, several seeds side by side
set -euo pipefail
cd "$(dirname "$0")/.."

top=${TOP:-lane_pair}
out=${OUT:-build/lane/ooc}
seeds=${SEEDS:-1 2 3}
freq=${FREQ:-100}
mkdir -p "$out"

# synthesis
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/lunette_pkg.sv rtl/lane_coef.sv rtl/lane_round.sv rtl/lane.sv rtl/lane_pair.sv --top $top
  synth_ecp5 -top $top -nowidelut -json $out/lane.json
  tee -q -o $out/utilization.txt stat"

# place and route, one thread per seed
# The static placer can stall on the EBR placement, so a run that has not
# finished in 20 minutes counts as failed.
pids=()
for seed in $seeds; do
  rm -f "$out/nextpnr_$seed.log"
  timeout 1200 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --freq "$freq" --placer static --seed "$seed" --threads 1 \
    --json "$out/lane.json" --report "$out/report_$seed.json" \
    --log "$out/nextpnr_$seed.log" --quiet &
  pids+=("$!")
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# summary, every seed must report a routed Fmax at or above the target
grep -E "CCU2C|LUT4|TRELLIS_FF|MULT18X18D|DP16KD" "$out/utilization.txt"
for seed in $seeds; do
  fmax=$(grep -o "Max frequency for clock 'clk': [0-9.]* MHz" "$out/nextpnr_$seed.log" 2>/dev/null | tail -1 | grep -o "[0-9.]* MHz" || true)
  echo "seed $seed: ${fmax:-no result}"
  if [ -z "$fmax" ] || ! awk -v f="${fmax% MHz}" -v t="$freq" 'BEGIN { exit !(f >= t) }'; then
    status=1
  fi
done
exit "$status"
