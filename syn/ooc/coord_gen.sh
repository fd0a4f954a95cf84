#!/bin/sh
# Out-of-context synthesis and place and route of coord_gen at 100 MHz
set -e

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
OUT=${OUT:-$ROOT/build/lane/ooc_coord_gen}
SEEDS=${SEEDS:-"1 2"}
mkdir -p "$OUT"

yosys -q -l "$OUT/synth.log" -p "
  read_slang $ROOT/rtl/slm_pkg.sv $ROOT/rtl/lane/coord_gen.sv --top coord_gen
  synth_ecp5 -top coord_gen -json $OUT/coord_gen.json
  tee -o $OUT/stat.txt stat
"

# seeds run side by side, one core each
for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
    --json "$OUT/coord_gen.json" --seed "$seed" \
    --report "$OUT/report_$seed.json" -l "$OUT/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

for seed in $SEEDS; do
  printf 'seed %s: ' "$seed"
  grep 'Max frequency for clock' "$OUT/pnr_$seed.log" | tail -1
done
