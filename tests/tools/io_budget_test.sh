#!/bin/sh
# I/O budget on the hand-made routed cases

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/io_budget
tool=${IO_BUDGET:-$root/tools/io_budget.py}
out=${1:-$root/build/io_budget/test}
mkdir -p "$out"
failures=0

. "$root/tests/tools/expect.sh"

# run NAME STATUS JSON SDF: the budget on one case
run() {
  check "$1" "$2" python3 "$tool" --run "$1" "$cases/$3" "$cases/$4" --timing-db "$cases/cells.json" \
    --rst "$out/$1.rst"
}

# every margin positive; the figures are worked by hand in the test's own comments
run pass 0 pass.json pass.sdf
# address: (3.75 + 2.95 x 0.95 + 0.2) - (2.95 x 1.05 + 0.8) - 1.4 - 0.3
expect pass '^SRAM0 \(top\) +address and controls +1\.155 +slow +2\.155 +slow +ok'
# write: the data at 6.25 + 3.15 x 1.05 is later than the driver at 6.25 + 2.99 x 1.05
expect pass '^SRAM2 \(right\) +write data +2\.003 +slow +0\.945 +slow +ok'
expect pass '^SRAM1 \(left\) +read capture +0\.397 +slow +0\.278 +fast +ok'
expect pass '^SRAM0 \(top\) +DQ release, write to read +0\.663 +slow'
expect pass '^rx_a \(left\) +centred clock, routed figures +0\.433 +fast +0\.227 +slow +ok'
expect pass '^rx_b \(left\) +input delay +0\.275 +11 taps'
expect pass '^rx_b \(left\) +centred clock, pin figures +0\.322'
expect pass '^rx_a \(left\) +edge-aligned clock, routed figures +-0\.609 .*not judged'
expect pass '^tx_a \(right\) +driver sampling window +1\.463'
expect pass 'data clock u_pll_sram/CLKOS 6\.250 ns later'
expect pass '^Result: 17 checks on 1 runs, 0 with a negative margin'
if ! grep -q 'SRAM2 (right)' "$out/pass.rst"; then
  echo "FAIL pass: no table in $out/pass.rst"
  failures=$((failures + 1))
fi

# a 6.5 ns enable route on the right side: the driver is on at 6.25 + 9.09 x 1.05 = 15.794,
# so the write setup is 14.2525 - 16.594 - 1.85 and the release 18.0025 - 23.294 - 0.45
run fail 1 pass.json fail.sdf
expect fail '^SRAM2 \(right\) +write data +-4\.192 +slow .* FAIL'
expect fail '^SRAM2 \(right\) +DQ release, write to read +-5\.742 +slow .* FAIL'
expect fail '^SRAM1 \(left\) +write data +2\.045 .* ok'
expect fail '2 with a negative margin'

# the tristate register of DQ pin 2 in its I/O cell: TSREG clock to IOLTO 0.7 ns, the
# 0.1 ns route to the pad and PADDT 1.8 to 2.0 ns; the tool of commit a6ba75c
# looked only at the pad's T input and stopped with exit 2
run iol_tristate 0 iol_tristate.json iol_tristate.sdf
expect iol_tristate '^SRAM2 \(right\) +DQ enable register to ball, cells and route +2\.600 to 2\.800'
expect iol_tristate '^SRAM2 \(right\) +DQ release, write to read +0\.705 +slow .*ok'
expect iol_tristate '^Result: 17 checks on 1 runs, 0 with a negative margin'

# input that must not be budgeted
run malformed 2 pass.json malformed.sdf
expect malformed 'malformed\.sdf:47: delay value \(50:50\)'
run unrouted 2 pass.json unrouted.sdf
expect unrouted 'no routed delay into \$gbuf\$clk_sram_rd/CLKI'
run bad_mode 2 bad_mode.json pass.sdf
expect bad_mode 'txa_d\[0\]\$tr_io\$IOL drives its pad in mode IREG_OREG'

if [ "$failures" -ne 0 ]; then
  echo "io_budget_test: $failures failures"
  exit 1
fi
echo "io_budget_test: PASS"
