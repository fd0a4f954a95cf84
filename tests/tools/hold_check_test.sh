#!/bin/sh
# Hold check on the hand-written SDF cases

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/hold
tool=${HOLD_CHECK:-$root/tools/hold_check.py}
out=${1:-$root/build/hold/test}
mkdir -p "$out"
failures=0

# run NAME STATUS [OPTION ...]: expect the exit status, keep the output for the greps
run() {
  name=$1
  status=$2
  shift 2
  python3 "$tool" "$cases/$name.sdf" "$@" > "$out/$name.log" 2>&1
  actual=$?
  if [ "$actual" -ne "$status" ]; then
    echo "FAIL $name: exit $actual, expected $status"
    sed 's/^/  /' "$out/$name.log"
    failures=$((failures + 1))
  else
    echo "ok   $name: exit $actual"
  fi
}

# expect NAME PATTERN: a line of the last output that must be there
expect() {
  if ! grep -Eq -- "$2" "$out/$1.log"; then
    echo "FAIL $1: no line matching '$2'"
    failures=$((failures + 1))
  fi
}

# violations
run hold_fail 1 --related none
expect hold_fail '^clk_a +u_pll/CLKOP +2 +-0\.180 +first +second'
expect hold_fail '^-0\.180 +0\.290 +0\.150 +0\.320 '
expect hold_fail '^0\.240 +0\.510 +0\.150 +0\.120 '
expect hold_fail '1 with negative slack'

run hold_skew 1 --related none --clock clk_a:10
expect hold_skew '^-0\.230 +0\.290 +0\.450 +0\.070 '

# clean design, with a crossing and a falling-edge capture
run hold_pass 0 --related none --clock clk_a:10
expect hold_pass '^clk_a +u_pll/CLKOP +3 +0\.070 +first +second'
expect hold_pass '^clk_a +clk_b +1$'
expect hold_pass '^5\.070 +0\.290 +-4\.850 +0\.070 +clk_a +fall clk_a '

# clk_b 6 ns behind clk_a puts the hold edge 4 ns before the launch
run hold_pass 0 --clock clk_a:10 --clock clk_b:10:6 --related clk_a:clk_b --max
expect hold_pass '^clk_a -> clk_b +u_pll/CLKOS +1 +4\.070 +third +fourth'
expect hold_pass '^posedge clk_a +posedge clk_a +2 +0\.840 '

# a half-cycle path needs the clock period
run hold_pass 2 --related none
expect hold_pass 'needs a period'

# input that must not be analysed
run hold_malformed 2 --related none
expect hold_malformed 'hold_malformed.sdf:16: delay value \(40:60\)'
run hold_truncated 2 --related none
expect hold_truncated 'unexpected end of file'
run hold_unsupported 2 --related none
expect hold_unsupported 'unsupported construct COND'
run hold_two_drivers 2 --related none
expect hold_two_drivers 'third/DI has two drivers'

if [ "$failures" -ne 0 ]; then
  echo "hold_check_test: $failures failures"
  exit 1
fi
echo "hold_check_test: PASS"
