#!/bin/sh
# Out-of-context synthesis and place and route of slm_ctrl, every clock a third above its own
set -e

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
OUT=${OUT:-$ROOT/build/ctrl/ooc}
SEEDS=${SEEDS:-"1 2"}
mkdir -p "$OUT"

# every file under rtl/ctrl comes from the design's file list, so a new ctrl module is picked up
RTL="$ROOT/rtl/slm_pkg.sv $ROOT/rtl/sbuf/sbuf_pkg.sv"
RTL="$RTL $ROOT/rtl/common/sync_bit.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/cdc_handshake.sv"
RTL="$RTL $(sed -n "s|^rtl/ctrl/|$ROOT/rtl/ctrl/|p" "$ROOT/rtl/files.f" | tr '\n' ' ')"

yosys -q -l "$OUT/synth.log" -p "
  read_slang $RTL --top slm_ctrl
  attrmap -remove syn_useioff
  synth_ecp5 -top slm_ctrl -json $OUT/slm_ctrl.json
  tee -o $OUT/stat.txt stat
"

cat > "$OUT/clocks.py" <<'PY'
ctx.addClock("clk_ctrl", 67)
ctx.addClock("clk_pix", 100)
ctx.addClock("clk_sram", 178)
ctx.addClock("clk_tx", 160)
ctx.addClock("clk_rxa", 160)
ctx.addClock("clk_rxb", 160)
PY

# seeds run side by side, one core each
for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$OUT/slm_ctrl.json" --pre-pack "$OUT/clocks.py" --seed "$seed" \
    --report "$OUT/report_$seed.json" -l "$OUT/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

# a seed without its six clock figures fails the run
status=0
for seed in $SEEDS; do
  echo "seed $seed:"
  grep 'Max frequency for clock' "$OUT/pnr_$seed.log" | tail -6
  if [ "$(grep -c 'Max frequency for clock' "$OUT/pnr_$seed.log")" -lt 6 ]; then
    echo "seed $seed: no timing report"
    grep ERROR "$OUT/pnr_$seed.log" | head -3
    status=1
  fi
done
exit $status
