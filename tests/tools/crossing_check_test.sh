#!/bin/sh
# Crossing check, far-reset check and pnr_report's SRAM transfers on the small generated designs

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
out=${1:-$root/build/crossing/test}
mkdir -p "$out"
failures=0

. "$root/tests/tools/expect.sh"

# run NAME STATUS COMMAND...
run() {
  check "$@"
}

# crossing CASE STATUS [SPEC]: crossing_check on one case, output in CASE.log or CASE-SPEC.log
crossing() {
  run "$1${3:+-$3}" "$2" python3 "$root/tools/crossing_check.py" "$cases/crossing/$1.sdf" \
    "$cases/crossing/$1.json" --spec "$cases/crossing/${3:-spec}.rst" --lpf "$cases/crossing/ref.lpf"
}

# the committed cases are those that the generator writes
rm -rf "$out/generated"
python3 "$root/tests/tools/make_timing_cases.py" "$out/generated"
for folder in crossing pnr_report far_reset; do
  for file in "$out/generated/tests/cases/$folder"/*; do
    if ! cmp -s "$file" "$cases/$folder/$(basename "$file")"; then
      echo "FAIL tests/cases/$folder/$(basename "$file") differs from make_timing_cases.py's output"
      failures=$((failures + 1))
    fi
  done
done

# every structure listed and in bounds
crossing crossing_pass 0
expect crossing_pass '^\| wr to rd \| fifo \| u_fifo \(rd>wr, wr>rd\) \| bits 1\.320, skew 0\.340 \| 7\.500 .*\| met \|$'
expect crossing_pass '^\| wr to rd \| handshake \| u_hs .*\| data 2\.420 \| 15\.000 .*\| met \|$'
expect crossing_pass '^\| wr to rd \| reset \| wr to rd .*\| met \|$'
expect crossing_pass '^\| wr to rd \| sync \| u_flag .*\| met \|$'
expect crossing_pass '^\| rd \| 5 \| 0\.720 \| 7\.500 \| met \|$'

# planted misses
crossing crossing_slow_gray 1
expect crossing_slow_gray 'MISSED: Gray bit 8\.920 ns, bit skew 7\.940 ns'
crossing crossing_slow_data 1
expect crossing_slow_data 'MISSED: data bus 15\.920 ns'
crossing crossing_slow_stage 1
expect crossing_slow_stage '^\| rd \| 5 \| 7\.820 \| 7\.500 \| MISSED \|$'
crossing crossing_logic 1
expect crossing_logic 'MISSED: logic in front of u_flag\.meta_TRELLIS_FF_Q/M'
crossing crossing_unsynchronized 1
expect crossing_unsynchronized '^\| wr \| rd \| none \(unsynchronized\) \| u_unit\.status_TRELLIS_FF_Q \| 1 \|'

# a crossing of the netlist that the table leaves out
crossing crossing_pass 1 spec_no_reset
expect crossing_pass-spec_no_reset '^\| wr \| rd \| reset \| wr to rd \| 2 \| u_unit\.reset_request_TRELLIS_FF_Q/Q -> '

# input that cannot be checked
run missing_json 2 python3 "$root/tools/crossing_check.py" "$cases/crossing/crossing_pass.sdf" \
  "$cases/crossing/absent.json" --spec "$cases/crossing/spec.rst" --lpf "$cases/crossing/ref.lpf"
expect missing_json 'cannot read the routed netlist'
run no_frequency 2 python3 "$root/tools/crossing_check.py" "$cases/crossing/crossing_pass.sdf" \
  "$cases/crossing/crossing_pass.json" --spec "$cases/crossing/spec.rst" --lpf /dev/null
expect no_frequency 'clock pad ref_clk has no FREQUENCY'
run unknown_clock 2 python3 "$root/tools/crossing_check.py" "$cases/crossing/crossing_pass.sdf" \
  "$cases/crossing/crossing_pass.json" --spec "$cases/pnr_report/spec.rst" --lpf "$cases/crossing/ref.lpf"
expect unknown_clock "clock clk_.* is not in the specification's clock table"
run truncated_sdf 2 python3 "$root/tools/crossing_check.py" "$cases/hold/hold_truncated.sdf" \
  "$cases/crossing/crossing_pass.json" --spec "$cases/crossing/spec.rst" --lpf "$cases/crossing/ref.lpf"
expect truncated_sdf 'unexpected end of file'

# SRAM transfers in the run summary, budgets from the PLL settings
report="python3 $root/tools/pnr_report.py --spec $cases/pnr_report/spec.rst --lpf $cases/crossing/ref.lpf"
report="$report --rtl $cases/far_reset/sram_case.sv"
run pnr_report_pass 0 $report "$cases/pnr_report" 1
expect pnr_report_pass '^The routed netlist and the RTL hold no reset_sync_req\.$'
expect pnr_report_pass '^- sram_rd: 133\.33 MHz, rising edge at 6\.250 ns'
expect pnr_report_pass '^\| rise sram \| rise sram_rd \| 1 \| 3\.420 \| 6\.250 \| 2\.530 \| 3\.530 \| met \| dq_out_stage_TRELLIS_FF_Q/Q -> dq_out_reg_TRELLIS_FF_Q/M \|$'
expect pnr_report_pass '^\| fall sram \| rise sram \| 1 \| 2\.420 \| 3\.750 \| 1\.030 \| 5\.230 \| met \| '
expect pnr_report_pass '^\| rise sram_rd \| fall sram \| 1 \| 3\.920 \| 5\.000 \| 0\.780 \| 5\.180 \| met \| '
run pnr_report_half_cycle 1 $report "$cases/pnr_report" 2
expect pnr_report_half_cycle '^\| fall sram \| rise sram \| 1 \| 3\.920 \| 3\.750 \| -0\.470 \| 6\.430 \| MISSED \| dq_fall_TRELLIS_FF_Q/Q -> dq_in_stage_TRELLIS_FF_Q/M \|$'
run pnr_report_no_write_row 1 python3 "$root/tools/pnr_report.py" --spec "$cases/pnr_report/spec_no_write.rst" \
  --lpf "$cases/crossing/ref.lpf" "$cases/pnr_report" 1
expect pnr_report_no_write_row '^\| rise sram \| rise sram_rd \| 1 \| .* \| NOT IN THE TABLE \| '
run pnr_report_no_sdf 1 $report "$cases/pnr_report" 3
expect pnr_report_no_sdf 'seed 3: no result'
run pnr_report_no_routed 1 $report "$cases/pnr_report" 4
expect pnr_report_no_routed 'seed 4: SRAM transfer and crossing checks could not run: cannot read the routed netlist'

# far_reset NAME STATUS CASE [OPTION...]: far_reset_check on one case of tests/cases/far_reset
far_reset() {
  far_name=$1
  far_status=$2
  far_case=$cases/far_reset/$3
  shift 3
  run "$far_name" "$far_status" python3 "$root/tools/far_reset_check.py" "$far_case.sdf" "$far_case.json" \
    --spec "$cases/crossing/spec.rst" --lpf "$cases/crossing/ref.lpf" --rtl "$cases/far_reset/case.sv" "$@"
}

# the far request as a synchronous clear ends at data pins, in time
far_reset far_clear 0 routed_1
expect far_clear '^\| u_rst_fifo \| rd \| 3 \| 0 \| 4 \| 0 \| 6\.270 \| 0 \| 6\.270 \| 0 \| met \|$'
expect far_clear '^Start flops: u_fifo\.rd_clr_LUT4_Z_D_TRELLIS_FF_Q, u_fifo\.rd_clr_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_TRELLIS_FF_Q, u_rst_fifo\.u_far\.q_TRELLIS_FF_Q\.$'
expect far_clear '^Flops of the instance that no request sets: u_rst_fifo\.chain_TRELLIS_FF_Q, u_rst_fifo\.chain_TRELLIS_FF_Q_1\.$'

# on the asynchronous LSR, through the cleared pointer into flops that the reset leaves alone
far_reset far_lsr 1 routed_2
expect far_lsr 'with 0\.420 ns, assumed \(the largest slice flop clock-to-Q in this SDF\)'
expect far_lsr '^\| u_rst_fifo \| rd \| 3 \| 3 \| 4 \| 2 \| -0\.140 \| 1 \| -0\.560 \| 2 \| MISSED \|$'
expect far_lsr '^\| 1\.430 \| u_fifo\.rd_gray_TRELLIS_FF_Q_0/LSR \| TRELLIS_FF \|$'
expect far_lsr '^\| 1\.850 \| u_fifo\.rd_gray_TRELLIS_FF_Q_0/Q \| TRELLIS_FF \|$'
expect far_lsr '^\| 8\.060 \| u_sink\.word_TRELLIS_FF_Q/M \| TRELLIS_FF \|$'
expect far_lsr '^\| -0\.260 \| u_sink\.count_TRELLIS_FF_Q/M \|$'
expect far_lsr '^\| wr \| 2 \| u_fifo\.u_rd_to_wr\.meta_TRELLIS_FF_Q_0/M \|$'
far_reset far_lsr_given 1 routed_2 --lsr-to-q 0.1
expect far_lsr_given '^\| u_rst_fifo \| rd \| 3 \| 3 \| 4 \| 2 \| -0\.140 \| 1 \| -0\.240 \| 1 \| MISSED \|$'

# an input on a related clock is timed to its own edge, 6.25 ns after the launch
run far_related 1 python3 "$root/tools/far_reset_check.py" "$cases/far_reset/related.sdf" \
  "$cases/far_reset/related.json" --spec "$cases/pnr_report/spec.rst" --lpf "$cases/crossing/ref.lpf" \
  --rtl "$cases/far_reset/case.sv"
expect far_related '^\| u_rst_fifo \| sram \| 2 \| 1 \| 2 \| 0 \| -0\.180 \| 1 \| -0\.600 \| 1 \| MISSED \|$'
expect far_related '^\| 6\.250 \| required \| \|$'

# instances that the check cannot time
far_reset far_no_start 2 no_request
expect far_no_start 'no start flop found in u_rst_fifo'
run far_not_routed 2 python3 "$root/tools/far_reset_check.py" "$cases/crossing/crossing_pass.sdf" \
  "$cases/crossing/crossing_pass.json" --spec "$cases/crossing/spec.rst" --lpf "$cases/crossing/ref.lpf" \
  --rtl "$cases/far_reset/case.sv"
expect far_not_routed 'holds reset_sync_req instances none, the RTL u_rst_fifo$'
run far_not_in_rtl 2 python3 "$root/tools/far_reset_check.py" "$cases/far_reset/routed_2.sdf" \
  "$cases/far_reset/routed_2.json" --spec "$cases/crossing/spec.rst" --lpf "$cases/crossing/ref.lpf" \
  --rtl "$cases/far_reset/sram_case.sv"
expect far_not_in_rtl 'holds reset_sync_req instances u_rst_fifo, the RTL none$'

# the run summary fails a seed on a far-reset path, so make bitstream does not pack it
report="python3 $root/tools/pnr_report.py --spec $cases/crossing/spec.rst --lpf $cases/crossing/ref.lpf"
run pnr_report_far_clear 0 $report --rtl "$cases/far_reset/case.sv" "$cases/far_reset" 1
expect pnr_report_far_clear '^\| u_rst_fifo \| rd \| 3 \| 0 \| 4 \| 0 \| 6\.270 \| 0 \| 6\.270 \| 0 \| met \|$'
run pnr_report_far_lsr 1 $report --rtl "$cases/far_reset/case.sv" "$cases/far_reset" 2
expect pnr_report_far_lsr '^\| u_rst_fifo \| rd \| 3 \| 3 \| 4 \| 2 \| -0\.140 \| 1 \| -0\.560 \| 2 \| MISSED \|$'
expect pnr_report_far_lsr '^\| wr to rd \| sync \| u_rst_fifo\.u_far \(wr>rd\) \| input 0\.720 \| stages below \| met \|$'
run pnr_report_far_rtl 1 $report "$cases/far_reset" 1
expect pnr_report_far_rtl 'seed 1: far-reset check could not run: the routed netlist holds reset_sync_req instances u_rst_fifo, the RTL u_rst_codes_pix, '

if [ "$failures" -ne 0 ]; then
  echo "crossing_check_test: $failures failures"
  exit 1
fi
echo "crossing_check_test: PASS"
