#!/bin/sh
# Out-of-context synthesis and place and route of slm_ctrl, every clock a third above its own
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/ctrl/ooc}
SEEDS=${SEEDS:-"1 2"}
mkdir -p "$OUT"

CTRL=$ROOT/rtl/ctrl
RTL="$ROOT/rtl/slm_pkg.sv $ROOT/rtl/sbuf/sbuf_pkg.sv $CTRL/ctrl_pkg.sv"
RTL="$RTL $ROOT/rtl/common/sync_bit.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/cdc_handshake.sv"
RTL="$RTL $CTRL/spi_slave.sv $CTRL/reg_file.sv $CTRL/seq.sv $CTRL/rx_clock_monitor.sv"
RTL="$RTL $CTRL/ctrl_pix_agent.sv $CTRL/ctrl_sram_agent.sv $CTRL/ctrl_tx_agent.sv $CTRL/ctrl_rx_agent.sv"
RTL="$RTL $CTRL/slm_ctrl.sv"

yosys -q -l "$OUT/synth.log" -p "
  read_slang $RTL --top slm_ctrl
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

for seed in $SEEDS; do
  echo "seed $seed:"
  grep 'Max frequency for clock' "$OUT/pnr_$seed.log" | tail -6
done
