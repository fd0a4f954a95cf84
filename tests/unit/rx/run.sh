#!/bin/sh
# Build and run the receiver testbenches in Verilator, several seeds of the link test
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/rx/unit}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
mkdir -p "$out"

flags="--binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  -Wno-UNUSEDSIGNAL -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET"
rtl="$root/rtl/slm_pkg.sv $root/rtl/common/crc32_pkg.sv $root/rtl/rx/rx_align.sv \
  $root/rtl/rx/rx_dec8b10b.sv $root/rtl/rx/rx_deskew.sv $root/rtl/rx/rx_deframe.sv $root/rtl/rx/rx_link.sv"

verilator $flags --top-module tb_rx_dec8b10b -Mdir "$out/dec" -o tb_rx_dec8b10b \
  "$root/tests/unit/rx/rx_tb_pkg.sv" "$root/rtl/rx/rx_dec8b10b.sv" "$root/tests/unit/rx/tb_rx_dec8b10b.sv" \
  > "$out/build_dec.log" 2>&1 || { cat "$out/build_dec.log"; exit 1; }

verilator $flags --top-module tb_rx_link -Mdir "$out/link" -o tb_rx_link \
  $rtl "$root/tests/unit/rx/rx_tb_pkg.sv" "$root/tests/unit/rx/tb_rx_link.sv" \
  > "$out/build_link.log" 2>&1 || { cat "$out/build_link.log"; exit 1; }

"$out/dec/tb_rx_dec8b10b" > "$out/dec.log"
grep -q '^PASS' "$out/dec.log" || { cat "$out/dec.log"; exit 1; }
grep '^PASS' "$out/dec.log"

for seed in $seeds; do
  "$out/link/tb_rx_link" +seed=$seed > "$out/link_$seed.log"
  grep -E '^seed|words written' "$out/link_$seed.log"
  grep -q '^PASS' "$out/link_$seed.log" || { grep ERROR "$out/link_$seed.log" | head -20; exit 1; }
done
# back-to-back tiles, as width:STRIPE_WORDS
for shape in 1:64 2:64 3:64 2:58 1:4 1:1; do
  width=${shape%:*}
  words=${shape#*:}
  log="$out/back_to_back_${width}_$words.log"
  "$out/link/tb_rx_link" +seed=$((30 + width)) +stripe_words=$words +back_to_back=$width +packets=200 > "$log"
  grep -E '^back to back|words written' "$log"
  grep -q '^PASS' "$log" || { grep ERROR "$log" | head -20; exit 1; }
done
for seed in 21 22 23; do
  "$out/link/tb_rx_link" +seed=$seed +reset_at=$((seed * 211)) > "$out/reset_$seed.log"
  grep -E 'words written' "$out/reset_$seed.log"
  grep -q '^PASS' "$out/reset_$seed.log" || { grep ERROR "$out/reset_$seed.log" | head -20; exit 1; }
done
echo "PASS rx unit tests"
