#!/bin/sh
# Out-of-context resource budgets of the stage yaw and of the stripe buffer data check, every tree from git

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "${1:-$root/build/budget}" && cd "${1:-$root/build/budget}" && pwd) || exit 2
seed=${SEED:-1}
start=$(date +%s)
rm -f "$out/budget.md" "$out/yaw_budget.md" "$out/data_budget.md"

# The stage yaw is the change from release 1.0 to release 1.1, and later changes to the
# control plane are not counted against its budget, so both trees come from git. The data
# check is measured from release 1.3 to DATA_RELEASE, which is a commit as well, never the
# working tree. A tree is extracted again when the stamp of a finished extraction is
# missing or names another commit.
release=${RELEASE:-95c88dc}
yaw_release=${YAW_RELEASE:-10a2cc4}
data_base=${DATA_BASE:-3af387c}
data_release=$(git -C "$root" rev-parse --verify "${DATA_RELEASE:-HEAD}^{commit}") || exit 2

extract() {
  if [ "$(cat "$out/$1.commit" 2>/dev/null)" != "$2" ] || [ ! -d "$out/$1" ]; then
    rm -rf "$out/$1" "$out/$1.partial" "$out/$1.commit"
    mkdir -p "$out/$1.partial"
    git -C "$root" archive "$2" | tar -x -C "$out/$1.partial" || exit 2
    mv "$out/$1.partial" "$out/$1"
    echo "$2" > "$out/$1.commit"
  fi
}

extract base "$release"
extract yaw "$yaw_release"
extract data_base "$data_base"
extract data_release "$data_release"

# The write FIFOs and the row FIFO sit in slm_core, outside every unit of the data check,
# and their words grew with the row, column and failure flag. They are built on their own
# with the parameters that each tree's slm_core gives them.
for tree in base release; do
  rtl=$out/data_$tree
  write_fifo=$(sed -n 's/^ *cdc_fifo #(\(.*\)) u_wfa ($/\1/p' "$rtl/rtl/slm_core.sv")
  row_fifo=$(sed -n 's/^ *cdc_fifo #(\(.*\)) u_rows ($/\1/p' "$rtl/rtl/slm_core.sv")
  if [ -z "$write_fifo" ] || [ -z "$row_fifo" ]; then
    echo "ooc_budget: no u_wfa or u_rows FIFO in $rtl/rtl/slm_core.sv"
    exit 2
  fi
  cat > "$out/data_${tree}_core_fifos.sv" <<EOF
module core_fifos import slm_pkg::*; (
  input  logic                     clk_rx, clk_sram, clk_pix, rst,
  input  logic [2:0]               wr_en, rd_en,
  input  logic [RX_WORD_BITS-1:0]  rxa_word, rxb_word,
  input  logic [ROW_WORD_BITS-1:0] row_word,
  output logic [RX_WORD_BITS-1:0]  wfa_data, wfb_data,
  output logic [ROW_WORD_BITS-1:0] row_data,
  output logic [2:0]               full, empty,
  output logic [29:0]              wr_level, rd_level
);

  cdc_fifo #($write_fifo) u_wfa (
    .wr_clk(clk_rx), .wr_rst(rst), .wr_en(wr_en[0]), .wr_data(rxa_word), .wr_full(full[0]), .wr_level(wr_level[9:0]),
    .rd_clk(clk_sram), .rd_rst(rst), .rd_en(rd_en[0]), .rd_data(wfa_data), .rd_empty(empty[0]), .rd_level(rd_level[9:0])
  );

  cdc_fifo #($write_fifo) u_wfb (
    .wr_clk(clk_rx), .wr_rst(rst), .wr_en(wr_en[1]), .wr_data(rxb_word), .wr_full(full[1]), .wr_level(wr_level[19:10]),
    .rd_clk(clk_sram), .rd_rst(rst), .rd_en(rd_en[1]), .rd_data(wfb_data), .rd_empty(empty[1]), .rd_level(rd_level[19:10])
  );

  cdc_fifo #($row_fifo) u_rows (
    .wr_clk(clk_sram), .wr_rst(rst), .wr_en(wr_en[2]), .wr_data(row_word), .wr_full(full[2]), .wr_level(wr_level[29:20]),
    .rd_clk(clk_pix), .rd_rst(rst), .rd_en(rd_en[2]), .rd_data(row_data), .rd_empty(empty[2]), .rd_level(rd_level[29:20])
  );

endmodule
EOF
  # a tree whose FIFO sides take a synchronous clear gets rst there
  if grep -q "wr_clr" "$rtl/rtl/common/cdc_fifo.sv"; then
    sed -i 's/\.wr_rst(rst)/.wr_clr(rst)/; s/\.rd_rst(rst)/.rd_clr(rst)/' "$out/data_${tree}_core_fifos.sv"
  fi
done

# run NAME COMMAND...: one out-of-context run in the background, its output and exit status kept
pids=""
runs=""
run() {
  name=$1
  shift
  rm -rf "${out:?}/$name" "$out/$name.status"
  mkdir -p "$out/$name"
  ( "$@" > "$out/$name.txt" 2>&1; echo $? > "$out/$name.status" ) &
  pids="$pids $!"
  runs="$runs $name"
}

# Stage yaw: the working tree's scripts with ROOT pointed at each tree, so the flow and
# flags are the same and only the RTL differs.
for tree in before after; do
  rtl=$out/base
  [ "$tree" = after ] && rtl=$out/yaw
  for unit in coord_gen slm_ctrl; do
    run "${tree}_$unit" env ROOT="$rtl" OUT="$out/${tree}_$unit" SEEDS="$seed" sh "$root/syn/ooc/$unit.sh"
  done
done

# Data check: sbuf_ctrl, frame_asm, lane and rx_link find their RTL from where their script
# sits, so each tree runs its own copy. Only sbuf_ctrl.sh differs between 3af387c and HEAD,
# in the file list (sbuf_check.sv) and the DP16KD model that the signature stores need.
# slm_ctrl runs the working tree's script on both trees, because it builds the file list
# from the tree's rtl/files.f, and the script of 3af387c still passes syn_useioff to nextpnr,
# which then refuses to pack the SPI flops out of context.
for tree in base release; do
  rtl=$out/data_$tree
  run "data_${tree}_sbuf_ctrl" env SEED="$seed" sh "$rtl/syn/ooc/sbuf_ctrl.sh" "$out/data_${tree}_sbuf_ctrl"
  run "data_${tree}_slm_ctrl" env ROOT="$rtl" OUT="$out/data_${tree}_slm_ctrl" SEEDS="$seed" \
    sh "$root/syn/ooc/slm_ctrl.sh"
  run "data_${tree}_frame_asm" env SEED="$seed" sh "$rtl/syn/ooc/frame_asm.sh" "$out/data_${tree}_frame_asm"
  run "data_${tree}_lane" env OUT="$out/data_${tree}_lane" SEEDS="$seed" sh "$rtl/syn/ooc/lane.sh"
  run "data_${tree}_rx_link" env SEED="$seed" sh "$rtl/syn/ooc/rx_link.sh" "$out/data_${tree}_rx_link"

  fifos=$out/data_${tree}_core_fifos
  run "data_${tree}_core_fifos" sh -ec "
    yosys -q -l $fifos/synth.log -p 'read_slang $rtl/rtl/slm_pkg.sv $rtl/rtl/common/sync_bit.sv $rtl/rtl/common/ebr_sdp.sv \
      $rtl/rtl/common/cdc_fifo.sv $fifos.sv $rtl/sim/ecp5/DP16KD.v --blackboxed-module DP16KD --top core_fifos
      synth_ecp5 -top core_fifos -json $fifos/core_fifos.json'
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $fifos/core_fifos.json \
      --freq 133 --seed $seed --report $fifos/report_$seed.json -l $fifos/pnr_$seed.log > /dev/null 2>&1"
done

# A run whose script failed only because nextpnr missed its clock still has routed figures,
# so it counts, and ooc_resources.py notes the miss.
status=0
for pid in $pids; do
  wait "$pid"
done
for name in $runs; do
  echo "$name:"
  sed 's/^/  /' "$out/$name.txt"
  code=$(cat "$out/$name.status" 2>/dev/null)
  if [ "$code" != 0 ]; then
    if [ -n "$code" ] && grep -q '^ERROR: Max frequency for clock' "$out/$name/pnr_$seed.log" 2>/dev/null; then
      echo "  missed its clock, resources still counted"
    else
      echo "  failed (exit ${code:-unknown})"
      status=2
    fi
  fi
done

python3 "$root/tools/ooc_resources.py" --seed "$seed" --before "release 1.0 ($release)" --after "release 1.1 ($yaw_release)" \
  --coord-gen "$out/before_coord_gen" "$out/after_coord_gen" \
  --ctrl "$out/before_slm_ctrl" "$out/after_slm_ctrl" --output "$out/yaw_budget.md"
yaw_result=$?

# instances in slm_core and lane_array
short=$(git -C "$root" rev-parse --short "$data_release")
python3 "$root/tools/ooc_resources.py" --seed "$seed" --before "release 1.3 ($data_base)" --after "$short" \
  --unit sbuf_ctrl 1 "$out/data_base_sbuf_ctrl" "$out/data_release_sbuf_ctrl" \
  --unit slm_ctrl 1 "$out/data_base_slm_ctrl" "$out/data_release_slm_ctrl" \
  --unit frame_asm 1 "$out/data_base_frame_asm" "$out/data_release_frame_asm" \
  --unit lane 8 "$out/data_base_lane" "$out/data_release_lane" \
  --unit rx_link 2 "$out/data_base_rx_link" "$out/data_release_rx_link" \
  --unit core_fifos 1 "$out/data_base_core_fifos" "$out/data_release_core_fifos" \
  --output "$out/data_budget.md"
data_result=$?

result=0
if [ "$yaw_result" -eq 2 ] || [ "$data_result" -eq 2 ] || [ "$status" -ne 0 ]; then
  echo "ooc_budget: an out-of-context run failed or could not be read"
  result=2
elif [ "$yaw_result" -ne 0 ] || [ "$data_result" -ne 0 ]; then
  result=1
fi
if [ "$result" -ne 2 ]; then
  { cat "$out/yaw_budget.md"; echo; cat "$out/data_budget.md"; } > "$out/budget.md"
fi
echo "ooc_budget: $(( $(date +%s) - start )) s wall time"
exit $result
