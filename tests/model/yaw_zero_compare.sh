#!/bin/bash
# Release 1.0 model against the current one with an all-zero yaw table
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 BASE_COMMIT MODEL_BUILD OUT" >&2
  exit 2
fi
base_commit=$1
model_build=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cxx=${CXX:-g++}

fail() {
  echo "yaw_zero_compare: FAIL: $*" >&2
  exit 1
}

for file in "$model_build/slm_model" "$model_build/libslm_model.a"; do
  [ -f "$file" ] || fail "$file not found"
done

# release 1.0 model, built outside the checkout
rm -rf "$out"
mkdir -p "$out/base" "$out/cases"
git -C "$root" archive "$base_commit" model | tar -x -C "$out/base" ||
  fail "cannot take model/ from commit $base_commit"
make -C "$out/base/model" BUILD="$out/base/build" > "$out/base_build.log" 2>&1 ||
  fail "the model of $base_commit does not build, see $out/base_build.log"

# dump tools, one for each library
"$cxx" -O2 -std=c++17 -Wall -Wextra -I"$out/base/model" "$here/yaw_zero_dump.cpp" \
  "$out/base/build/libslm_model.a" -o "$out/dump_base" || fail "dump tool does not build on $base_commit"
"$cxx" -O2 -std=c++17 -Wall -Wextra -DWITH_YAW -I"$root/model" "$here/yaw_zero_dump.cpp" \
  "$model_build/libslm_model.a" -o "$out/dump_new" || fail "dump tool does not build on the current model"

# zero.cfg has neither rotation nor distortion, short_rot.cfg and edge_max.cfg have both
for name in zero short_rot edge_max; do
  dir=$out/cases/$name
  python3 "$root/tools/gen_case.py" "$root/tests/cases/$name.cfg" "$dir" > "$out/$name.gen.log" 2>&1 ||
    fail "$name: case generator failed, see $out/$name.gen.log"
  frames=$(awk '$1 == "FRAMES" { print $2 }' "$dir/params.txt")
  frame_rows=$(awk '$1 == "FRAME_ROWS" { print $2 }' "$dir/params.txt")
  [[ $frames =~ ^[0-9]+$ && $frame_rows =~ ^[0-9]+$ ]] || fail "$name: no FRAMES or FRAME_ROWS in params.txt"

  # A generator's own table must be all zero. One that writes none gets it here.
  for ((k = 0; k < frames; k++)); do echo 0; done > "$out/$name.yaw"
  if [ -e "$dir/yaw.txt" ]; then
    cmp -s "$dir/yaw.txt" "$out/$name.yaw" || fail "$name: the generated yaw.txt is not $frames zeros"
  else
    cp "$out/$name.yaw" "$dir/yaw.txt"
  fi

  "$out/base/build/slm_model" --case "$dir" --codes "$out/$name.base.codes" \
    --stats "$out/$name.base.stats" > "$out/$name.base.log" 2>&1 || fail "$name: release 1.0 model failed"
  "$model_build/slm_model" --case "$dir" --codes "$out/$name.new.codes" \
    --stats "$out/$name.new.stats" > "$out/$name.new.log" 2>&1 || fail "$name: current model failed"
  "$out/dump_base" "$dir" > "$out/$name.base.dump" || fail "$name: dump of release 1.0 failed"
  "$out/dump_new" "$dir" zero > "$out/$name.zero.dump" || fail "$name: dump with a zero table failed"
  "$out/dump_new" "$dir" empty > "$out/$name.empty.dump" || fail "$name: dump with an empty table failed"

  # an empty output would compare equal, so count what is there
  lines=$(wc -l < "$out/$name.base.codes")
  [ "$lines" -eq $((frames * frame_rows)) ] || fail "$name: $lines code lines, expected $((frames * frame_rows))"
  dumped=$(grep -c '^frame ' "$out/$name.base.dump" || true)
  [ "$dumped" -eq "$frames" ] || fail "$name: $dumped frames dumped, expected $frames"

  cmp "$out/$name.base.codes" "$out/$name.new.codes" || fail "$name: codes differ"
  cmp "$out/$name.base.stats" "$out/$name.new.stats" || fail "$name: dose statistics differ"
  cmp "$out/$name.base.dump" "$out/$name.zero.dump" || fail "$name: frame results differ with a zero table"
  cmp "$out/$name.base.dump" "$out/$name.empty.dump" || fail "$name: frame results differ with an empty table"
  echo "yaw_zero_compare: $name, $frames frames of $frame_rows rows, same as $base_commit"
done

echo "yaw_zero_compare: pass"
