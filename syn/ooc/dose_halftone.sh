#!/bin/sh
# Out-of-context synthesis and place and route of dose_halftone at 100 MHz
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/dose_halftone/ooc}
SEEDS=${SEEDS:-"1 2 3"}
SYNTH_FLAGS=${SYNTH_FLAGS:-}
ABC9_WIRE=${ABC9_WIRE:-1000}
mkdir -p "$OUT"

# The LUT mapping runs with a wire delay of 1 ns instead of the default 0.3 ns.
# With the default the mapper builds the select tree of the loop four to five
# LUTs deep, which costs several percent of the loop's frequency.
yosys -q -l "$OUT/synth.log" -p "
  read_slang --top dose_halftone $ROOT/rtl/slm_pkg.sv $ROOT/rtl/lane/halftone_levels.sv \
    $ROOT/rtl/lane/halftone_pick.sv $ROOT/rtl/lane/dose_halftone.sv
  synth_ecp5 -top dose_halftone $SYNTH_FLAGS -run begin:map_luts
  check -latchonly -assert
  techmap -map +/lattice/latches_map.v
  abc9 -W $ABC9_WIRE
  clean
  synth_ecp5 -top dose_halftone $SYNTH_FLAGS -run map_cells: -json $OUT/dose_halftone.json
  stat
"

# Placement weights timing up, for the same reason. Two runs at a time.
PNR_FLAGS=${PNR_FLAGS-"--placer-heap-timingweight 30"}
running=0
for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 $PNR_FLAGS \
    --json "$OUT/dose_halftone.json" --seed "$seed" \
    --report "$OUT/report_$seed.json" -l "$OUT/pnr_$seed.log" > /dev/null 2>&1 &
  running=$((running + 1))
  if [ "$running" -eq 2 ]; then
    wait
    running=0
  fi
done
wait

for seed in $SEEDS; do
  printf 'seed %s: ' "$seed"
  grep 'Max frequency for clock' "$OUT/pnr_$seed.log" | tail -1
done
