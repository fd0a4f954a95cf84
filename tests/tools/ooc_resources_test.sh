#!/bin/sh
# Resource budget on hand-made nextpnr logs and reports

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/ooc_resources
tool=${OOC_RESOURCES:-$root/tools/ooc_resources.py}
out=${1:-$root/build/budget/test}
mkdir -p "$out"
failures=0

. "$root/tests/tools/expect.sh"

# run NAME STATUS CTRL_AFTER [CTRL_BEFORE]: coord_gen is the same before and after
run() {
  check "$1" "$2" python3 "$tool" --coord-gen "$cases/coord_gen" "$cases/coord_gen" \
    --ctrl "$cases/${4:-ctrl_before}" "$cases/$3" --output "$out/budget.md"
}

# coord_gen has 1,500 LUT sites and 1,300 flops, so the budget is 1,200 sites and 1,040 flops,
# and ctrl grows by exactly that: 3,000 to 4,200 sites and 3,800 to 4,840 flops
run within 0 ctrl_within
expect within '^\| slm_ctrl \| working tree \| 4,200 \| 3,540 \| 660 \| 4,840 \| 110 \| 0 \| 0 \|$'
expect within '^\| slm_ctrl \| release 1.0 \| 3,000 \| 2,580 \| 420 \| 3,800 \| 70 \| 0 \| 0 \|$'
expect within '^\| LUT sites \| 0.10 x 8 x 1,500 = 1,200.0 \| \+1,200 \| pass \|$'
expect within '^\| Flops \| 0.10 x 8 x 1,300 = 1,040.0 \| \+1,040 \| pass \|$'
expect within '^\| DP16KD \| none added in any unit \| 0 \| pass \|$'
expect within '^Result: PASS$'
if ! grep -q '^Result: PASS$' "$out/budget.md"; then
  echo "FAIL within: no result in $out/budget.md"
  failures=$((failures + 1))
fi

# one site over with 10 more LUT RAMs, where the logic alone grows from 2,580 to 3,481 and fits
run lut_ram_over 1 ctrl_lut_ram_over
expect lut_ram_over '^\| slm_ctrl \| working tree \| 4,201 \| 3,481 \| 720 \|'
expect lut_ram_over '^\| LUT sites \| .* \| \+1,201 \| FAIL \|$'
expect lut_ram_over '^\| Flops \| .* \| pass \|$'
expect lut_ram_over '^Result: FAIL$'
run flops_over 1 ctrl_flops_over
expect flops_over '^\| Flops \| .* \| \+1,041 \| FAIL \|$'
run ebr 1 ctrl_ebr
expect ebr '^\| LUT sites \| .* \| \+100 \| pass \|$'
expect ebr '^\| DP16KD \| none added in any unit \| \+1 \| FAIL \|$'
run mult 1 ctrl_mult
expect mult '^\| MULT18X18D \| none added in any unit \| \+1 \| FAIL \|$'

# runs that cannot be read, which must also remove the table of the run before
run no_section 2 no_section
expect no_section 'no_section/pnr_1.log: 0 device utilisation sections'
if [ -e "$out/budget.md" ]; then
  echo "FAIL no_section: $out/budget.md left behind"
  failures=$((failures + 1))
fi
run bad_line 2 bad_line
expect bad_line 'bad_line/pnr_1.log:7: unparsed line in the utilisation section'
run mismatch 2 mismatch
expect mismatch 'TRELLIS_COMB is 3090 in the log and 3100 in the report'
run no_report 2 no_report
expect no_report 'no_report/report_1.json: No such file or directory'
run unfinished 2 unfinished
expect unfinished 'unfinished/pnr_1.log: nextpnr did not finish normally'
run ramw_excess 2 ramw_excess
expect ramw_excess '600 TRELLIS_RAMW need 3600 combs, only 3100 placed'
run no_before 2 ctrl_within missing
expect no_before 'missing/pnr_1.log: No such file or directory'

# data NAME STATUS RX_AFTER [LANE_AFTER]: sbuf_ctrl once, lane eight times, rx_link twice
data() {
  check "$1" "$2" python3 "$tool" --before "release 1.3" --after "data check" \
    --unit sbuf_ctrl 1 "$cases/data_before" "$cases/data_sbuf_after" \
    --unit lane 8 "$cases/data_before" "$cases/${4:-data_lane_after}" \
    --unit rx_link 2 "$cases/data_before" "$cases/$3" --output "$out/data_budget.md"
}

# Every unit starts from 3,000 LUT sites, 2 blocks and 4 multipliers. sbuf_ctrl adds 1,000
# sites (60 of them LUT RAM) and 32 blocks, each lane 100 sites and each link receiver
# 100 sites and a block, so both sums land exactly on their limits of 2,000 and 34.
data data_met 0 data_rx_after
expect data_met '^\| sbuf_ctrl \| 1 \| data check \| 4,000 \| 3,940 \| 60 \| 4,000 \| 10 \| 34 \| 4 \|$'
expect data_met '^\| lane \| 8 \| 3,000 \| 3,100 \| \+100 \| \+800 \|$'
expect data_met '^\| rx_link \| 2 \| 2 \| 3 \| \+1 \| \+2 \|$'
expect data_met '^\| LUT sites \| \+2,000 \| \+2,000 \| met \|$'
expect data_met '^\| DP16KD \| \+34 \| \+34 \| met \|$'
expect data_met '^\| MULT18X18D \| 0 \| none added in any unit \| met \|$'
expect data_met '^Result: PASS$'
if ! grep -q '^| Sum | | | | | +2,000 |$' "$out/data_budget.md"; then
  echo "FAIL data_met: no LUT site sum in $out/data_budget.md"
  failures=$((failures + 1))
fi

# one LUT site more in each link receiver is two over
data data_lut_over 1 data_rx_lut_over
expect data_lut_over '^\| rx_link \| 2 \| 3,000 \| 3,101 \| \+101 \| \+202 \|$'
expect data_lut_over '^\| LUT sites \| \+2,002 \| \+2,000 \| missed \|$'
expect data_lut_over '^\| DP16KD \| \+34 \| \+34 \| met \|$'
expect data_lut_over '^Result: FAIL$'
data data_ebr_over 1 data_rx_ebr_over
expect data_ebr_over '^\| LUT sites \| \+2,000 \| \+2,000 \| met \|$'
expect data_ebr_over '^\| DP16KD \| \+36 \| \+34 \| missed \|$'
expect data_ebr_over '^Result: FAIL$'

# a multiplier added in every lane misses even though the link receivers drop as many
data data_mult 1 data_rx_mult_down data_lane_mult
expect data_mult '^\| lane \| 8 \| 4 \| 5 \| \+1 \| \+8 \|$'
expect data_mult '^\| rx_link \| 2 \| 4 \| 0 \| -4 \| -8 \|$'
expect data_mult '^\| MULT18X18D \| 0 \| none added in any unit \| missed \|$'
expect data_mult '^Result: FAIL$'

# a missed clock leaves the figures valid, any other nextpnr error does not
data data_clock 0 data_rx_clock
expect data_clock '^The out-of-context clock was missed in rx_link on data check\.'
expect data_clock '^Result: PASS$'
data data_error 2 data_rx_error
expect data_error "data_rx_error/pnr_1.log:10: ERROR: Failed to route arc 0 of net 'tile_new'"

data data_no_section 2 no_section
expect data_no_section 'no_section/pnr_1.log: 0 device utilisation sections'
if [ -e "$out/data_budget.md" ]; then
  echo "FAIL data_no_section: $out/data_budget.md left behind"
  failures=$((failures + 1))
fi

check data_no_instances 2 python3 "$tool" --unit lane 0 "$cases/data_before" "$cases/data_lane_after"
expect data_no_instances 'unit lane: instances must be a positive integer'
check both_budgets 2 python3 "$tool" --coord-gen "$cases/coord_gen" "$cases/coord_gen" \
  --unit lane 8 "$cases/data_before" "$cases/data_lane_after"
expect both_budgets 'give either --coord-gen and --ctrl, or --unit'

if [ "$failures" -ne 0 ]; then
  echo "ooc_resources_test: $failures failures"
  exit 1
fi
echo "ooc_resources_test: PASS"
