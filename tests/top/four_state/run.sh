#!/bin/sh
# Four-state run of slm_top in Icarus Verilog.
# Usage: run.sh [build-dir] [rtl/path/file.sv=replacement.sv ...]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/top/four_state"
out=${1:-$root/build/four_state}
[ $# -gt 0 ] && shift
mkdir -p "$out"

# scratch copy of the RTL, with any replacement files from the command line
rm -rf "$out/rtl"
cp -r "$root/rtl" "$out/rtl"
for swap in "$@"; do
  cp "${swap#*=}" "$out/${swap%%=*}"
  echo "replaced ${swap%%=*} by ${swap#*=}"
done

# The primitive models go first, because their `timescale then holds for the
# RTL, which has none, and the pad delays in slm_top are meant in ns.
rtl=$(sed "s|^|$out/|" "$root/rtl/files.f")
iverilog -g2012 -o "$out/tb_four_state_top.vvp" -s tb_four_state_top \
  "$root"/sim/ecp5/*.v $rtl "$here/tb_four_state_top.sv" > "$out/compile.log" 2>&1 ||
  { grep -v 'sorry: constant selects' "$out/compile.log" | head -40; echo "FAIL: compile"; exit 1; }

# The planted run took over 600 s under the load of make -j4 test, so the
# limit is set well above it; a time-out still fails.
status=0
timeout 1500 vvp -n "$out/tb_four_state_top.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
[ $status -eq 0 ] || { echo "FAIL: vvp exit status $status"; exit 1; }
grep -q '^PASS' "$out/run.log" || { echo "FAIL: no PASS line"; exit 1; }
