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
      $cases/reset_sync_own.sv $cases/$design.sv --top $design --blackboxed-module OSCG; \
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

# FIFO sides without a reset, each cleared at its own clock edges on requests
# from both domains' resets and a clear pulse. The consumer's reset reaches
# the read side through the pop, and the side's own clear holds it within
# four edges. Every pointer capture is held by the far side's clear when a
# reset asserts or a clear moves the pointer, with three pointer stages
# against the request's two.
synthesize reset_fifo_pair reset_fifo_pair
reset reset_fifo_pair 0
expect reset_fifo_pair '^reset_check: 0 violations '
expect reset_fifo_pair '^reset_check: 2 of 2 bus synchronizers that can take a pointer moved by a reset or a clear are contained \(6 bits\), 0 other bus synchronizers; 8 launches contained, 8 by synchronous clears, 0 by asynchronous far resets, 0 by asynchronous own resets \(2 launched by a reset between clock edges, 6 by a clear at a clock edge\)$'
expect reset_fifo_pair '^CLEARED u_rst_rd -> holds, rd_bin\[0-2\], rd_gray\[0-2\], 7 register bits; cleared at a clock edge by u_clr_rd \(request stage u_clr_rd\.far_seen\[2\]\), requested by u_rst_rd \(.*\), at the latest 4 edges after it asserts; e\.g\. path rst_rd > .* LSR>Q > '
expect reset_fifo_pair '^CLEARED u_rst_wr -> full, u_clr_wr\.clear_chain\[0-7\], .*; cleared at a clock edge by u_clr_wr \(request stage u_clr_wr\.far_seen\[1\]\), requested by u_rst_wr '
expect reset_fifo_pair '^CROSSING u_rst_rd .* -> u_clr_rd\.u_far\.meta\[2\] TRELLIS_FF DI .*, 1 bit, .*; path rst_rd > DI$'
expect reset_fifo_pair '^CONTAINED u_rst_rd .* -> u_rd_to_wr\.meta\[[0-9-]+\] TRELLIS_FF DI .*, 3 bits, own reset none; path rst_rd > .* rd_gray\[[0-2]\] DI>Q > DI; synchronous clear: cleared at a clock edge by u_clr_wr \(request stage u_clr_wr\.far_seen\[0\]\), requested by u_rst_rd .*; 3 bus stages, 2 request stages; contained at full$'
expect reset_fifo_pair '^CONTAINED u_rst_wr \(clear of u_clr_wr at a clock edge\) -> u_wr_to_rd\.meta\[[0-9-]+\] TRELLIS_FF DI .*, 3 bits; .*; synchronous clear: cleared at a clock edge by u_clr_rd \(request stage u_clr_rd\.far_seen\[1\]\), requested by u_rst_wr .*; 3 bus stages, 2 request stages; contained at holds$'
expect reset_fifo_pair '^CONTAINED clear_q \(clear of u_clr_rd at a clock edge\) -> u_rd_to_wr\.meta\[[0-9-]+\] .*; synchronous clear: cleared at a clock edge by u_clr_wr \(near request u_clr_wr\.near_req\), requested by clear_q .*, one edge later through u_clr_wr\.clear_chain\[7\]; 3 bus stages, 0 request stages; contained at full$'

# a status flop with a reset of other sources reads the read side's flag,
# which holds a value corrupted by the consumer's reset until its clear acts
synthesize reset_fifo_follow reset_fifo_pair FOLLOW
reset reset_fifo_follow 1
expect reset_fifo_follow '^reset_check: 1 violations '
expect reset_fifo_follow '^VIOLATION u_rst_rd .* -> seen TRELLIS_FF DI .*, 1 bit, own reset u_rst_seen; path rst_rd > .* LSR>Q > .* > holds DI>Q > DI$'

# the read side's requests leave out its own domain's reset
synthesize reset_fifo_no_own reset_fifo_pair NO_OWN
reset reset_fifo_no_own 1
expect reset_fifo_no_own '^reset_check: 10 violations '
expect reset_fifo_no_own '^VIOLATION u_rst_rd .* -> rd_bin\[0-2\] TRELLIS_FF CE .*, 3 bits, .*; a crossing side.s register, cleared at clock edges only on requests from clear_q .*; u_rst_wr .*, none of them synchronized from a reset that asserts with u_rst_rd$'
expect reset_fifo_no_own '^VIOLATION u_rst_rd \(clear of u_clr_wr at a clock edge\) -> u_wr_to_rd\.meta\[[0-9-]+\] .*; synchronous clear \(a\) failed: no request of the capture clock follows u_rst_rd: '

# two pointer stages behind a synchronous clear: the clear comes an edge late
synthesize reset_fifo_short reset_fifo_pair SHORT
reset reset_fifo_short 1
expect reset_fifo_short '^reset_check: 21 violations '
expect reset_fifo_short '^VIOLATION u_rst_wr \(clear of u_clr_wr at a clock edge\) -> u_wr_to_rd\.meta\[0-2\] .*; synchronous clear \(c\) failed: cleared at a clock edge by u_clr_rd .*, but the bus synchronizer has 2 stages and the request.s 2, so the clear needs 3; '
expect reset_fifo_short '^VIOLATION u_rst_rd .* -> u_rd_to_wr\.meta\[0-2\] .*; synchronous clear \(c\) failed: .*, so the clear needs 3; through a chain \(a\) failed: '

# the read side's flag misses the clear
synthesize reset_fifo_miss reset_fifo_pair MISS
reset reset_fifo_miss 1
expect reset_fifo_miss '^reset_check: 12 violations '
expect reset_fifo_miss '^VIOLATION u_rst_wr \(clear of u_clr_wr at a clock edge\) -> u_wr_to_rd\.meta\[[0-9-]+\] .*; synchronous clear \(b\) failed: .*, but 1 endpoint bit past the synchronizer is not cleared by the request: holds; e\.g\. TRELLIS_FF DI at .*, own reset none, '

# a plain copy of the pointer without the clear is the first flop past the
# synchronizer, not a stage of it
synthesize reset_fifo_copy reset_fifo_pair COPY
reset reset_fifo_copy 1
expect reset_fifo_copy '^VIOLATION clear_q \(clear of u_clr_wr at a clock edge\) -> u_wr_to_rd\.meta\[[0-9-]+\] .*; synchronous clear \(b\) failed: .*, but 3 endpoint bits past the synchronizer are not cleared by the request: wr_gray_copy\[0-2\]; '

# the read side's flag formed without a register reaches the consumer
synthesize reset_fifo_comb reset_fifo_pair COMBINATIONAL
reset reset_fifo_comb 1
expect reset_fifo_comb '^reset_check: 12 violations '
expect reset_fifo_comb '^VIOLATION u_rst_wr .* -> u_wr_to_rd\.meta\[[0-9-]+\] TRELLIS_FF DI .*, 3 bits, .*; synchronous clear \(b\) failed: cleared at a clock edge by u_clr_rd .*, but 9 endpoint bits past the synchronizer are not cleared by the request: seen, taken\[0-7\]; .*own reset u_rst_rd, path '
expect reset_fifo_comb '^CONTAINED u_rst_rd .* -> u_rd_to_wr\.meta\[[0-9-]+\] '

# the read side's far request comes from an unrelated reset
synthesize reset_fifo_unrelated reset_fifo_pair UNRELATED
reset reset_fifo_unrelated 1
expect reset_fifo_unrelated '^reset_check: 9 violations '
expect reset_fifo_unrelated '^VIOLATION u_rst_wr \(clear of u_clr_wr at a clock edge\) -> u_wr_to_rd\.meta\[[0-9-]+\] .*; synchronous clear \(a\) failed: no request of the capture clock follows u_rst_wr: u_clr_rd\.u_far\.q\[2\] by u_rst_rd .*, u_clr_rd\.u_far\.q\[1\] by u_rst_other '
expect reset_fifo_unrelated '^VIOLATION u_rst_wr .* -> u_wr_to_rd\.meta\[[0-9-]+\] .*; synchronous clear \(a\) failed: no request of the capture clock follows every asynchronous source of u_rst_wr: '

# a clear from the clear chain alone acts an edge later and needs four pointer stages
synthesize reset_fifo_late_clear reset_fifo_pair LATE
reset reset_fifo_late_clear 1
expect reset_fifo_late_clear '^VIOLATION u_rst_wr \(clear of u_clr_wr at a clock edge\) .*; synchronous clear \(c\) failed: .*, one edge later through clr_fifo_rd, but the bus synchronizer has 3 stages and the request.s 2, so the clear needs 4; '
synthesize reset_fifo_late_long reset_fifo_pair LATE LONG
reset reset_fifo_late_long 0
expect reset_fifo_late_long '^CONTAINED u_rst_wr \(clear of u_clr_wr at a clock edge\) .*, one edge later through clr_fifo_rd; 4 bus stages, 2 request stages; '
expect reset_fifo_late_long '^CLEARED u_rst_rd -> .*, at the latest 5 edges after it asserts; '

# the form before: each side reset asynchronously by its own domain and
# cleared at its clock edges by the far one, so a pointer that jumps at a
# clear is held by the far side's own reset
synthesize reset_fifo_own reset_fifo_pair OWN
reset reset_fifo_own 0
expect reset_fifo_own '^reset_check: 2 of 2 bus synchronizers .*; 4 launches contained, 2 by synchronous clears, 0 by asynchronous far resets, 2 by asynchronous own resets '
expect reset_fifo_own '^CONTAINED u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[[0-9-]+\] .*; synchronous clear: cleared at a clock edge by u_rst_fifo_rd \(request stage u_rst_fifo_rd\.far_seen\), requested by u_rst_wr .*; 3 bus stages, 2 request stages; '
expect reset_fifo_own '^CONTAINED u_rst_wr \(clear of u_rst_fifo_rd at a clock edge\) -> u_rd_to_wr\.meta\[[0-9-]+\] .*; asynchronous own reset: held by u_rst_fifo_wr$'

# release 1.5's form: the far request asserts each side's reset between
# clock edges, and two pointer stages are enough
synthesize reset_fifo_async reset_fifo_pair ASYNC
reset reset_fifo_async 0
expect reset_fifo_async '^reset_check: 2 of 2 bus synchronizers .*; 4 launches contained, 0 by synchronous clears, 2 by asynchronous far resets, 2 by asynchronous own resets '
expect reset_fifo_async '^CONTAINED u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] TRELLIS_FF DI .*, 3 bits, .*; asynchronous far reset: cleared by u_rst_fifo_rd, requested by u_rst_wr .*; 2 bus stages, 2 request stages; '
expect reset_fifo_async '^CONTAINED u_rst_fifo_rd .* -> u_rd_to_wr\.meta\[0-2\] TRELLIS_FF DI .*, 3 bits, .*; asynchronous far reset: cleared by u_rst_fifo_wr, requested by u_rst_rd .*; contained at full$'

# in release 1.5's form, the flag cleared at a clock edge only holds a mixed
# pointer for a cycle
synthesize reset_fifo_sync_clear reset_fifo_pair ASYNC SYNC_CLEAR
reset reset_fifo_sync_clear 1
expect reset_fifo_sync_clear '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] .*; asynchronous far reset \(b\) failed: .* reached through logic alone: holds; .*\(u_rst_fifo_rd clears it at a clock edge only\), '

# and a request that takes a stage more than the pointer reaches the flag late
synthesize reset_fifo_slow reset_fifo_pair ASYNC SLOW_REQUEST
reset reset_fifo_slow 1
expect reset_fifo_slow '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] .*; asynchronous far reset \(c\) failed: cleared by u_rst_fifo_rd, requested by u_rst_wr .*, but the bus synchronizer has 2 stages and the request.s 3, '

# the read side's reset takes the far request through its chain only
synthesize reset_fifo_late reset_fifo_pair ASYNC LATE
reset reset_fifo_late 1
expect reset_fifo_late '^VIOLATION u_rst_fifo_wr .* -> u_wr_to_rd\.meta\[0-2\] .*; asynchronous far reset \(a\) failed: no reset with a synchronized far request clears every stage asynchronously; .*; through a chain \(c\) failed: cleared by u_rst_fifo_rd an edge after request stage u_rst_fifo_rd\.far_seen, requested by u_rst_wr .*, but the bus synchronizer has 2 stages and the request.s 2, so the reset needs 3$'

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
