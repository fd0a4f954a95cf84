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
expect pass '^Result: 22 checks on 1 runs, 0 with a negative margin'
# SPI: SCK 1.0 + 1.0 ns, CS_N 1.0 + 1.2, MOSI 1.0 + 1.5 to the first flops (hold 0.25), ctrl clock 0.15 ns
# after PLL_PIX, 1.0 ns board and 0.3 ns clock skew, 0.2 ns jitter. At the slow corner the first ctrl edge
# to see SCK high comes 2.0 x 0.95 - 0.1575 - 0.25 = 1.4925 to 2.0 x 1.05 - 0.1425 + 20.2 = 22.1575 ns
# after SCK at the ball.
# MOSI: 1.4925 - (2.625 - 0.1425 - 10) - 1.3, and at the fast corner 1.3305 + 45 - 21.3745 - 0.25 - 1.3
expect pass '^SPI \(bottom\) +MOSI around the SCK sample +7\.710 +slow +23\.406 +fast +ok'
# CS_N: 1.4925 - (2.31 - 0.1425 - 50 + 20.2) - 20 - 1.3, and 2.09 - 0.1575 + 50 - 0.25 - 22.1575 - 1.3
expect pass '^SPI \(bottom\) +CS_N before the first and after the last SCK edge +7\.825 +slow +28\.225 +slow +ok'
# SCK high: 40 - (2.1 - 1.9) - 20 - 0.2 - 0.25
expect pass '^SPI \(bottom\) +SCK high and low, CS_N gap seen +19\.350 +slow'
# 20 - 0.2 - 0.3 - (0.15 + 0.4 + 0.5) x 1.05 + 0.1425
expect pass '^SPI \(bottom\) +synchronizer settling time +18\.540 +slow'
# MISO flop to ball 0.15 + 0.4 + 1.0 + 2.4 = 3.95 ns: 70 - (22.1575 + 40.5 + 3.95 x 1.05), and at the
# fast corner 0.7955 + 39.5 + 3.95 x 0.57 - 40
expect pass '^SPI \(bottom\) +MISO change within 40 to 70 ns +3\.195 +slow +2\.547 +fast +ok'
expect pass '^SPI \(bottom\) +MISO setup left to the master at 10 MHz +33\.195'
expect pass 'ctrl 20\.000 ns from u_pll_pix/CLKOS'
if ! grep -q 'SPI figures (ns)' "$out/pass.rst"; then
  echo "FAIL pass: no SPI table in $out/pass.rst"
  failures=$((failures + 1))
fi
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
expect iol_tristate '^Result: 22 checks on 1 runs, 0 with a negative margin'

# SPI checks that must fail, each on pass.json with one change
# SCK routed in 6 ns: the latest MISO change is (7.35 - 0.1425 + 20.2) + 40.5 + 4.1475
run spi_slow_sck 1 pass.json spi_slow_sck.sdf
expect spi_slow_sck '^SPI \(bottom\) +MISO change within 40 to 70 ns +-2\.055 +slow .* FAIL'
expect spi_slow_sck '^SPI \(bottom\) +MOSI around the SCK sample .* ok'
expect spi_slow_sck '1 with a negative margin'
# MOSI routed in 13 ns: 1.4925 - (14.7 - 0.1425 - 10) - 1.3
run spi_slow_mosi 1 pass.json spi_slow_mosi.sdf
expect spi_slow_mosi '^SPI \(bottom\) +MOSI around the SCK sample +-4\.365 +slow .* FAIL'
expect spi_slow_mosi '1 with a negative margin'
# CS_N routed in 12 ns: 1.4925 - (13.65 - 0.1425 - 50 + 20.2) - 20 - 1.3
run spi_slow_cs 1 pass.json spi_slow_cs.sdf
expect spi_slow_cs '^SPI \(bottom\) +CS_N before the first and after the last SCK edge +-3\.515 +slow .* FAIL'
expect spi_slow_cs '1 with a negative margin'
# MOSI's first flop to its second in 19 ns: 19.5 - (0.15 + 0.4 + 19) x 1.05 + 0.1425
run spi_slow_stage 1 pass.json spi_slow_stage.sdf
expect spi_slow_stage '^SPI \(bottom\) +synchronizer settling time +-0\.885 +slow .* FAIL'
expect spi_slow_stage '1 with a negative margin'
# ctrl at 25 MHz: a 40 ns SCK high is 40 - 0.2 - 40 - 0.2 - 0.25, and CS_N and MISO fail as well
run spi_ctrl_25mhz 1 spi_ctrl_25mhz.json pass.sdf
expect spi_ctrl_25mhz 'ctrl 40\.000 ns from u_pll_pix/CLKOS'
expect spi_ctrl_25mhz '^SPI \(bottom\) +SCK high and low, CS_N gap seen +-0\.650 +slow .* FAIL'
expect spi_ctrl_25mhz '3 with a negative margin'

# first flops in the I/O cells (IREG, CLK to INFF 0.42 ns) and MISO from an OREG:
# 19.5 - (0.15 + 0.42 + 0.5) x 1.05 + 0.1425 and 0.54 - 0.4 - (1.1025 - 0.1425 - 10) - 1.3
run spi_iol 0 spi_iol.json spi_iol.sdf
expect spi_iol '^SPI \(bottom\) +synchronizer settling time +18\.519 +slow'
expect spi_iol '^SPI \(bottom\) +MOSI around the SCK sample +7\.880 +slow'
expect spi_iol '^SPI \(bottom\) +MISO flop to ball, cells and route +3\.600'
expect spi_iol '^Result: 22 checks on 1 runs, 0 with a negative margin'

# input that must not be budgeted
run malformed 2 pass.json malformed.sdf
expect malformed 'malformed\.sdf:47: delay value \(50:50\)'
run unrouted 2 pass.json unrouted.sdf
expect unrouted 'no routed delay into \$gbuf\$clk_sram_rd/CLKI'
run bad_mode 2 bad_mode.json pass.sdf
expect bad_mode 'txa_d\[0\]\$tr_io\$IOL drives its pad in mode IREG_OREG'
run spi_fanout 2 spi_fanout.json pass.sdf
expect spi_fanout 'first synchronizer flop of spi_sck \(u_spi\.u_sync\.meta_TRELLIS_FF_Q_2\) feeds 2 cell inputs'

if [ "$failures" -ne 0 ]; then
  echo "io_budget_test: $failures failures"
  exit 1
fi
echo "io_budget_test: PASS"
