#!/bin/bash
# Line coverage of the RTL by the top-level testbench on the CI test list
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${1:-$root/build/coverage}
mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)

# Flags, testbench files and test list of the ci target, on four cores
make_value() {
  make -s --no-print-directory -C "$root/tests/system" --eval='print-%: ; @echo $($*)' "print-$1"
}
vflags="$(make_value VFLAGS | sed 's/-j *[0-9]*//') -j 4"
testbench=$(make_value TB)
tests=$(make_value CI_TESTS)
checked=$(make_value CHECKED_TESTS)
testbench=${testbench//$root\//}

# Source snapshot
# The build and the annotation both read this copy, because the line numbers
# in the coverage data must match the text that is annotated even if the
# working tree changes during the runs.
rm -rf "$BUILD/src"
mkdir -p "$BUILD/src"
cp -rp "$root/rtl" "$root/sim" "$root/tb" "$BUILD/src/"

# Build
start=$SECONDS
cd "$BUILD/src"
# the checked-word and geometry tests have a simulator of their own, as in CI
mkdir -p "$BUILD/short" "$BUILD/short_checked"
verilator $vflags --coverage-line +define+FRAME_ROWS=16 -Mdir "$BUILD/short" -o Vtb_system \
  sim/ecp5/*.v $(cat rtl/files.f) $testbench > "$BUILD/build.log" 2>&1 &
main_build=$!
verilator $vflags --coverage-line +define+FRAME_ROWS=16 +define+CHECKED_TESTS -Mdir "$BUILD/short_checked" \
  -o Vtb_system sim/ecp5/*.v $(cat rtl/files.f) $testbench > "$BUILD/build_checked.log" 2>&1 \
  || { tail -30 "$BUILD/build_checked.log"; echo "coverage: build failed"; exit 1; }
wait $main_build || { tail -30 "$BUILD/build.log"; echo "coverage: build failed"; exit 1; }
echo "build: $((SECONDS - start)) s"

# Cases
cases=$(printf '%s\n' $tests $checked | cut -d: -f2 | tr ',' '\n' | sort -u)
for name in $cases; do
  make -s -C "$root/model" BUILD="$BUILD/model" CASES="$BUILD/cases" "$BUILD/cases/$name/stats.txt"
done

# Tests, four at a time
run_test() {
  local simulator=$BUILD/$1/Vtb_system spec=$2
  local test=${spec%%:*} rest=${spec#*:} begin=$SECONDS
  local list=${rest%%:*} extra=
  local -a args=()
  # an optional third field: plusargs without their plus signs, joined by commas
  if [ "$list" != "$rest" ]; then
    extra=${rest#*:}
    IFS=, read -r -a args <<< "$extra"
    args=("${args[@]/#/+}")
  fi
  local name=${test}_${list//,/_}${extra:+_${extra//[,=]/_}}
  local folders=$BUILD/cases/${list//,/,$BUILD/cases/}
  if timeout 3600 "$simulator" +case="$folders" +test="$test" "${args[@]}" \
       +verilator+coverage+file+"$BUILD/dat/$name.dat" > "$BUILD/logs/$name.log" 2>&1 \
     && grep -qx "PASS $test" "$BUILD/logs/$name.log" && [ -s "$BUILD/dat/$name.dat" ]; then
    echo "PASS $spec ($((SECONDS - begin)) s)"
  else
    echo "FAIL $spec ($((SECONDS - begin)) s, $BUILD/logs/$name.log)"
    tail -15 "$BUILD/logs/$name.log" | sed 's/^/    /'
    return 1
  fi
}
export -f run_test
export BUILD

rm -rf "$BUILD/dat" "$BUILD/logs"
mkdir -p "$BUILD/dat" "$BUILD/logs"
start=$SECONDS
{ printf 'short %s\n' $tests; printf 'short_checked %s\n' $checked; } \
  | xargs -P 4 -L 1 bash -c 'run_test "$1" "$2"' _ \
  || { echo "coverage: a test failed"; exit 1; }
echo "tests: $((SECONDS - start)) s"

# Merge and annotate the RTL
# Only points of rtl/ are annotated. The annotated files are named by base
# name alone, so a testbench file could otherwise overwrite an RTL file.
verilator_coverage --write "$BUILD/merged.dat" "$BUILD"/dat/*.dat
grep -a -e '^#' -e $'^C \'\x01f\x02rtl/' "$BUILD/merged.dat" > "$BUILD/rtl.dat"
rm -rf "$BUILD/annotated"
verilator_coverage --annotate "$BUILD/annotated" --annotate-all --annotate-min 1 "$BUILD/rtl.dat"

# Report
python3 "$root/tools/coverage_report.py" "$BUILD/annotated" rtl/files.f | tee "$BUILD/report.txt"
