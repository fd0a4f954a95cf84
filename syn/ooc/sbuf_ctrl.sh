#!/bin/sh
# Out-of-context implementation of sbuf_ctrl, timed a third above the 133.33 MHz sram clock
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/ooc/sbuf_ctrl}
seed=${SEED:-1}
mkdir -p "$out"

sources="$root/rtl/slm_pkg.sv $root/rtl/sbuf/sbuf_pkg.sv $root/rtl/sbuf/sbuf_rx.sv \
  $root/rtl/sbuf/sbuf_rows.sv $root/rtl/sbuf/sbuf_check.sv $root/rtl/sbuf/sbuf_ctrl.sv"

# the signature stores instantiate DP16KD, kept as the primitive
yosys -q -l "$out/synth.log" \
  -p "read_slang $sources $root/sim/ecp5/DP16KD.v --blackboxed-module DP16KD; synth_ecp5 -top sbuf_ctrl -json $out/sbuf_ctrl.json"

# A missed clock makes nextpnr exit non-zero; print the figures first.
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json "$out/sbuf_ctrl.json" --freq 178 --seed "$seed" \
  --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" > /dev/null 2>&1 || status=$?

grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" "$out/pnr_$seed.log"
exit $status
