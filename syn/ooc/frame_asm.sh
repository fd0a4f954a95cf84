#!/bin/sh
# Out-of-context implementation of frame_asm, timed a third above the 120 MHz tx clock
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ooc/frame_asm}
seed=${SEED:-1}
mkdir -p "$out"

sources="$root/rtl/slm_pkg.sv $root/rtl/common/crc32_pkg.sv $root/rtl/out/out_enc8b10b.sv $root/rtl/out/out_gearbox.sv \
  $root/rtl/out/out_link.sv $root/rtl/out/frame_asm.sv"

yosys -q -l "$out/synth.log" \
  -p "read_slang $sources; synth_ecp5 -top frame_asm -json $out/frame_asm.json"

# A missed 160 MHz makes nextpnr fail, so keep its status for the end
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json "$out/frame_asm.json" --freq 160 --seed "$seed" \
  --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" > /dev/null 2>&1 || status=$?

grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$out/pnr_$seed.log"
exit $status
