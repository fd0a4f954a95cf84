#!/bin/sh
# Out-of-context implementation of rx_link, timed a third above the 120 MHz rx clock
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rx/ooc}
seed=${SEED:-1}
mkdir -p "$out"

sources="$root/rtl/slm_pkg.sv $root/rtl/common/crc32_pkg.sv $root/rtl/rx/rx_align.sv \
  $root/rtl/rx/rx_dec8b10b.sv $root/rtl/rx/rx_deskew.sv $root/rtl/rx/rx_deframe.sv $root/rtl/rx/rx_link.sv"

yosys -q -l "$out/synth.log" \
  -p "read_slang $sources; synth_ecp5 -top rx_link -json $out/rx_link.json; stat"

# nextpnr fails the run when the clock misses 160 MHz, and the figures are printed either way
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json "$out/rx_link.json" --freq 160 --seed "$seed" \
  --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" > /dev/null 2>&1 || status=$?

grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" "$out/pnr_$seed.log"
exit $status
