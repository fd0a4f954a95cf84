#!/bin/sh
# Build and run the frame_asm testbench in Verilator
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/tx}
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
  -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-BLKSEQ -Wno-SYNCASYNCNET \
  --top-module tb_frame_asm -Mdir "$out/obj" -o tb_frame_asm \
  "$root/rtl/slm_pkg.sv" "$root/rtl/common/crc32_pkg.sv" "$root/rtl/out/out_enc8b10b.sv" "$root/rtl/out/out_gearbox.sv" \
  "$root/rtl/out/out_link.sv" "$root/rtl/out/frame_asm.sv" "$root/tests/unit/tx/tb_frame_asm.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/tb_frame_asm" | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
  -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-BLKSEQ -Wno-SYNCASYNCNET \
  --top-module tb_frame_asm_bad -Mdir "$out/obj_bad" -o tb_frame_asm_bad \
  "$root/rtl/slm_pkg.sv" "$root/rtl/common/crc32_pkg.sv" "$root/rtl/out/out_enc8b10b.sv" "$root/rtl/out/out_gearbox.sv" \
  "$root/rtl/out/out_link.sv" "$root/rtl/out/frame_asm.sv" "$root/tests/unit/tx/tb_frame_asm_bad.sv" \
  > "$out/build_bad.log" 2>&1 || { cat "$out/build_bad.log"; exit 1; }
"$out/obj_bad/tb_frame_asm_bad" | tee "$out/run_bad.log"

cases=$(grep -cE ': (pass|FAIL)$' "$out/run_bad.log" || true)
failed=$(grep -cE ': FAIL$' "$out/run_bad.log" || true)
[ "$cases" -eq 56 ] || { echo "tb_frame_asm_bad: $cases cases reported, 56 expected"; exit 1; }
[ "$failed" -eq 0 ] || { echo "tb_frame_asm_bad: $failed of 56 cases fail"; exit 1; }
grep -q '^PASS' "$out/run_bad.log" || { echo "tb_frame_asm_bad: no PASS line"; exit 1; }
echo "tb_frame_asm_bad: 56 of 56 cases pass"
