#!/bin/sh
# Out-of-context synthesis and place and route of lane at 100 MHz
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/lane/ooc_lane}
SEEDS=${SEEDS:-"1 2"}
HALFTONE=${HALFTONE:-"$ROOT/rtl/lane/halftone_*.sv $ROOT/rtl/lane/dose_halftone.sv"}
ABC9_WIRE=${ABC9_WIRE:-1000}
mkdir -p "$OUT"

# The lane contains the halftoner's error-diffusion loop, so it is mapped with
# the same settings as dose_halftone alone: LUT mapping with a 1 ns wire delay
# and a heavier timing weight in the placer. With the defaults the lane reached
# only 94 to 100 MHz, limited by that loop.
yosys -q -l "$OUT/synth.log" -p "
  read_slang --top lane $ROOT/rtl/slm_pkg.sv $HALFTONE \
    $ROOT/rtl/lane/coord_gen.sv $ROOT/rtl/lane/interp.sv $ROOT/rtl/lane/lane.sv
  synth_ecp5 -top lane -run begin:map_luts
  techmap -map +/lattice/latches_map.v
  abc9 -W $ABC9_WIRE
  clean
  synth_ecp5 -top lane -run map_cells: -json $OUT/lane.json
  tee -o $OUT/stat.txt stat
"

# seeds run side by side, one core each
PNR_FLAGS=${PNR_FLAGS:---placer-heap-timingweight 30}
for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 $PNR_FLAGS \
    --json "$OUT/lane.json" --seed "$seed" \
    --report "$OUT/report_$seed.json" -l "$OUT/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

for seed in $SEEDS; do
  printf 'seed %s: ' "$seed"
  grep 'Max frequency for clock' "$OUT/pnr_$seed.log" | tail -1
done
