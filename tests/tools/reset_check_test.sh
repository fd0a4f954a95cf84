#!/bin/sh
# Reset crossing check on small synthesized designs

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/reset_crossing
out=${1:-$root/build/reset_check/test}
tool=${RESET_CHECK:-$root/tools/reset_check.py}
mkdir -p "$out"
failures=0

. "$root/tests/tools/expect.sh"

# synthesize NAME DESIGN [DEFINE...]: the design's netlist in NAME.json, mapped as for the whole chip
synthesize() {
  name=$1
  design=$2
  shift 2
  defines=
  for define in "$@"; do
    defines="$defines -D $define"
  done
  rm -f "$out/$name.json"
  if ! yosys -q -l "$out/$name.synth.log" -p "read_slang $defines $root/rtl/common/sync_bit.sv \
      $root/rtl/common/reset_sync.sv $cases/reset_sync_async.sv $cases/reset_sync_late.sv \
      $cases/reset_sync_direct.sv $cases/$design.sv --top $design --blackboxed-module OSCG; \
      synth_ecp5 -top $design; write_json $out/$name.json" > /dev/null 2>&1; then
    echo "FAIL $name: synthesis, see $out/$name.synth.log"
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

# FIFO sides reset by their own domain and cleared at their clock edges by
# the far one: each pointer capture is held by the far side's clear up to a
# registered flag, with three pointer stages against the request's two
synthesize reset_fifo_pair reset_fifo_pair
reset reset_fifo_pair 0
expect reset_fifo_pair '^reset_check: 0 violations .*, 6 contained bus bits \(6 by synchronous far clears, 0 by asynchronous far resets\),'
expect reset_fifo_pair '^CONTAINED u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[[0-9-]+\] TRELLIS_FF DI .*, 3 bits, .*; synchronous far clear: cleared at a clock edge by u_rst_fifo_rd \(request stage u_rst_fifo_rd\.u_far\.q\), requested by u_rst_wr .*; 3 bus stages, 2 request stages; '
expect reset_fifo_pair '^CONTAINED u_rst_fifo_rd .* -> u_rd_to_wr\.meta\[[0-9-]+\] TRELLIS_FF DI .*, 3 bits, .*; synchronous far clear: cleared at a clock edge by u_rst_fifo_wr .*, requested by u_rst_rd .*; 3 bus stages, 2 request stages; contained at full$'

# a clear straight from the request's synchronizer, which no other flop of
# the reset synchronizer takes
synthesize reset_fifo_direct reset_fifo_pair DIRECT
reset reset_fifo_direct 0
expect reset_fifo_direct '^CONTAINED u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[[0-9-]+\] .*; synchronous far clear: cleared at a clock edge by u_rst_fifo_rd \(request stage u_rst_fifo_rd\.u_far\.q\), .*; 3 bus stages, 2 request stages; '

# release 1.5's form: the far request asserts each side's reset between
# clock edges, and two pointer stages are enough
synthesize reset_fifo_async reset_fifo_pair ASYNC
reset reset_fifo_async 0
expect reset_fifo_async '^reset_check: 0 violations .*, 6 contained bus bits \(0 by synchronous far clears, 6 by asynchronous far resets\),'
expect reset_fifo_async '^CONTAINED u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] TRELLIS_FF DI .*, 3 bits, .*; asynchronous far reset: cleared by u_rst_fifo_rd, requested by u_rst_wr .*; 2 bus stages, 2 request stages; '
expect reset_fifo_async '^CONTAINED u_rst_fifo_rd .* -> u_rd_to_wr\.meta\[0-2\] TRELLIS_FF DI .*, 3 bits, .*; asynchronous far reset: cleared by u_rst_fifo_wr, requested by u_rst_rd .*; contained at full$'

# the read side's flag formed without a register reaches the consumer
synthesize reset_fifo_comb reset_fifo_pair COMBINATIONAL
reset reset_fifo_comb 1
expect reset_fifo_comb '^reset_check: 3 violations '
expect reset_fifo_comb '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[[0-9-]+\] TRELLIS_FF DI .*, 3 bits, .*; synchronous far clear \(b\) failed: cleared at a clock edge by u_rst_fifo_rd .*, but 8 endpoint bits past the synchronizer are not cleared by the request: taken\[0-7\]; .*own reset u_rst_rd, path '
expect reset_fifo_comb '^CONTAINED u_rst_fifo_rd .* -> u_rd_to_wr\.meta\[[0-9-]+\] '

# two pointer stages behind a synchronous clear: the clear comes an edge late
synthesize reset_fifo_short reset_fifo_pair SHORT
reset reset_fifo_short 1
expect reset_fifo_short '^reset_check: 6 violations '
expect reset_fifo_short '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] .*; synchronous far clear \(c\) failed: cleared at a clock edge by u_rst_fifo_rd .*, but the bus synchronizer has 2 stages and the request.s 2, so the clear needs 3$'

# the read side's flag misses the clear
synthesize reset_fifo_miss reset_fifo_pair MISS
reset reset_fifo_miss 1
expect reset_fifo_miss '^reset_check: 3 violations '
expect reset_fifo_miss '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[[0-9-]+\] .*; synchronous far clear \(b\) failed: .*, but 1 endpoint bit past the synchronizer is not cleared by the request: flops at .*reset_fifo_pair\.sv:[0-9]+; e\.g\. TRELLIS_FF DI at .*, own reset u_rst_fifo_rd, '

# a plain copy of the pointer without the clear is the first flop past the
# synchronizer, not a stage of it
synthesize reset_fifo_copy reset_fifo_pair COPY
reset reset_fifo_copy 1
expect reset_fifo_copy '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[[0-9-]+\] .*; synchronous far clear \(b\) failed: .*, but 3 endpoint bits past the synchronizer are not cleared by the request: flops at .*reset_fifo_pair\.sv:[0-9]+ \(3\); '

# the read side's clear follows an unrelated reset
synthesize reset_fifo_unrelated reset_fifo_pair UNRELATED
reset reset_fifo_unrelated 1
expect reset_fifo_unrelated '^reset_check: 3 violations '
expect reset_fifo_unrelated '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[[0-9-]+\] .*; synchronous far clear \(a\) failed: no far request of the capture clock follows every asynchronous source of u_rst_fifo_wr: u_rst_fifo_rd\.u_far\.q by u_rst_other '

# in release 1.5's form, the flag cleared at a clock edge only holds a mixed
# pointer for a cycle
synthesize reset_fifo_sync_clear reset_fifo_pair ASYNC SYNC_CLEAR
reset reset_fifo_sync_clear 1
expect reset_fifo_sync_clear '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] .*; asynchronous far reset \(b\) failed: .* reached through logic alone: holds; .*\(u_rst_fifo_rd clears it at a clock edge only\), .*; synchronous far clear \(c\) failed: .*, so the clear needs 3$'

# and a request that takes a stage more than the pointer reaches the flag late
synthesize reset_fifo_slow reset_fifo_pair ASYNC SLOW_REQUEST
reset reset_fifo_slow 1
expect reset_fifo_slow '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] .*; asynchronous far reset \(c\) failed: cleared by u_rst_fifo_rd, requested by u_rst_wr .*, but the bus synchronizer has 2 stages and the request.s 3, '

# the read side's reset takes the far request through its chain only
synthesize reset_fifo_late reset_fifo_pair ASYNC LATE
reset reset_fifo_late 1
expect reset_fifo_late '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] .*; asynchronous far reset \(a\) failed: no reset with a synchronized far request clears every stage asynchronously; synchronous far clear \(c\) failed: .*, one edge later through rst_fifo_rd, but the bus synchronizer has 2 stages and the request.s 2, so the clear needs 4$'

# a clear from the clear chain alone acts an edge later and needs four pointer stages
synthesize reset_fifo_late_clear reset_fifo_pair LATE
reset reset_fifo_late_clear 1
expect reset_fifo_late_clear '^VIOLATION u_rst_fifo_wr .*; synchronous far clear \(c\) failed: .*, one edge later through flops at .*reset_sync_late\.sv:[0-9]+, but the bus synchronizer has 3 stages and the request.s 2, so the clear needs 4$'
synthesize reset_fifo_late_long reset_fifo_pair LATE LONG
reset reset_fifo_late_long 0
expect reset_fifo_late_long '^CONTAINED u_rst_fifo_wr .*, one edge later through flops at .*reset_sync_late\.sv:[0-9]+; 4 bus stages, 2 request stages; '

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
