#!/bin/sh
# Reset crossing check on small synthesized designs

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/reset_crossing
out=${1:-$root/build/reset_check/test}
tool=${RESET_CHECK:-$root/tools/reset_check.py}
mkdir -p "$out"
failures=0

. "$root/tests/tools/expect.sh"

# synthesize NAME DESIGN [DEFINE]: the design's netlist in NAME.json, mapped as for the whole chip
synthesize() {
  rm -f "$out/$1.json"
  if ! yosys -q -l "$out/$1.synth.log" -p "read_slang ${3:+-D $3} $root/rtl/common/sync_bit.sv \
      $root/rtl/common/reset_sync.sv $cases/reset_sync_late.sv $cases/$2.sv --top $2 --blackboxed-module OSCG; \
      synth_ecp5 -top $2; write_json $out/$1.json" > /dev/null 2>&1; then
    echo "FAIL $1: synthesis, see $out/$1.synth.log"
    failures=$((failures + 1))
  fi
}

# reset NAME STATUS: the check on NAME.json, output in NAME.log
reset() {
  check "$1" "$2" python3 "$tool" "$out/$1.json"
}

# resets used correctly: an OR of resets, a clear folded into the LUTs, a synchronizer
synthesize reset_pass reset_pass
reset reset_pass 0
expect reset_pass '^reset_check: 0 violations '
expect reset_pass '^CROSSING u_rst_fifo_sram .* -> busy_meta TRELLIS_FF DI '

# the same without the folded clear, and without the OR
synthesize reset_pass_no_clear reset_pass NO_CLEAR
reset reset_pass_no_clear 1
expect reset_pass_no_clear '^VIOLATION u_rst_fifo_sram .* -> words\[0-7\] TRELLIS_FF CE at .*, 8 bits, own reset u_rst_sram;'
synthesize reset_pass_no_or reset_pass NO_OR
reset reset_pass_no_or 1
expect reset_pass_no_or '^VIOLATION u_rst_fifo_sram .* -> taken\[[0-9,-]*\] TRELLIS_FF .* own reset u_rst_sram;'

# a two-bit count through a synchronizer whose reset does not cover the count's
synthesize reset_pass_bus reset_pass BUS
reset reset_pass_bus 1
expect reset_pass_bus '^VIOLATION u_rst_rx .* -> count_meta\[0-1\] TRELLIS_FF DI at .*, 2 bits, own reset u_rst_sram;'

# one link's read side reset reaches the other link's head and count through the pick
synthesize reset_rx_link reset_rx_link
reset reset_rx_link 1
expect reset_rx_link '^VIOLATION u_rst_wfa_sram .* -> head_b\[0-1\] TRELLIS_FF CE at .*reset_rx_link\.sv:13, 2 bits, own reset u_rst_wfb_sram;'
expect reset_rx_link '^VIOLATION u_rst_wfa_sram .* -> 3 flops, .* TRELLIS_FF DI at .*reset_rx_link\.sv:13, 3 bits, own reset u_rst_wfb_sram;'
expect reset_rx_link '^VIOLATION u_rst_wfa_sram .* -> word_link TRELLIS_FF (CE|DI) .* own reset none;'
expect reset_rx_link '^VIOLATION u_rst_wfb_sram .* -> head_a\[0-1\] TRELLIS_FF CE .* own reset u_rst_wfa_sram;'

# a code FIFO read side reset from pix reaches the request flops of the tx reset
synthesize reset_code_fifo reset_code_fifo
reset reset_code_fifo 1
expect reset_code_fifo '^VIOLATION u_rst_codes_tx \(.*reset_code_fifo\.sv:49.*\) -> .* TRELLIS_FF DI at .*reset_code_fifo\.sv:63, 1 bit, own reset u_rst_asm;'

# FIFO sides reset by their own domain and, at a clock edge, by the far one:
# each pointer capture is held by the far side's reset up to a registered flag
synthesize reset_fifo_pair reset_fifo_pair
reset reset_fifo_pair 0
expect reset_fifo_pair '^reset_check: 0 violations .*, 6 contained bus bits,'
expect reset_fifo_pair '^CONTAINED u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] TRELLIS_FF DI .*, 3 bits, .*; cleared by u_rst_fifo_rd, requested by u_rst_wr '
expect reset_fifo_pair '^CONTAINED u_rst_fifo_rd .* -> u_rd_to_wr\.meta\[0-2\] TRELLIS_FF DI .*, 3 bits, .*; cleared by u_rst_fifo_wr, requested by u_rst_rd .*; contained at full$'

# the read side's flag formed without a register reaches the consumer
synthesize reset_fifo_comb reset_fifo_pair COMBINATIONAL
reset reset_fifo_comb 1
expect reset_fifo_comb '^reset_check: 3 violations '
expect reset_fifo_comb '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] TRELLIS_FF DI .*, 3 bits, .*; \(b\) failed: cleared by u_rst_fifo_rd, .* reached through logic alone: taken\[0-7\]; .*own reset u_rst_rd, path '
expect reset_fifo_comb '^CONTAINED u_rst_fifo_rd .* -> u_rd_to_wr\.meta\[0-2\] '

# the flag cleared at a clock edge only holds a mixed pointer for a cycle
synthesize reset_fifo_sync_clear reset_fifo_pair SYNC_CLEAR
reset reset_fifo_sync_clear 1
expect reset_fifo_sync_clear '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] .*; \(b\) failed: .* reached through logic alone: holds; .*\(u_rst_fifo_rd clears it at a clock edge only\)'

# the read side's crossing reset follows an unrelated reset
synthesize reset_fifo_unrelated reset_fifo_pair UNRELATED
reset reset_fifo_unrelated 1
expect reset_fifo_unrelated '^reset_check: 3 violations '
expect reset_fifo_unrelated '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] .*; \(a\) failed: no far request follows every asynchronous source of u_rst_fifo_wr: u_rst_fifo_rd is requested by u_rst_other '

# the read side's crossing reset takes the far request through its chain only
synthesize reset_fifo_late reset_fifo_pair LATE
reset reset_fifo_late 1
expect reset_fifo_late '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] .*; \(a\) failed: no reset with a synchronized far request clears both stages asynchronously$'

# netlists that cannot be checked
synthesize reset_unknown reset_unknown
reset reset_unknown 2
expect reset_unknown '^reset_check: unknown cell kind: OSCG '
synthesize reset_no_sync reset_no_sync
reset reset_no_sync 2
expect reset_no_sync '^reset_check: no reset synchronizer in the netlist'
check missing_netlist 2 python3 "$tool" "$out/absent.json"
expect missing_netlist '^reset_check: cannot read the netlist '

if [ "$failures" -ne 0 ]; then
  echo "reset_check_test: $failures failures"
  exit 1
fi
echo "reset_check_test: PASS"
