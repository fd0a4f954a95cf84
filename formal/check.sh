#!/bin/bash
# Murphi checks of the stripe buffer protocol
set -euo pipefail

formal=$(cd "$(dirname "$0")" && pwd)
build=${1:?usage: check.sh BUILD_DIR [planted [NAME]]}
mode=${2:-models}
only=${3:-}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-6}

# With several threads the first violated assertion can differ from run to
# run, so each planted copy runs on one thread and fails the same way.
if [ "$mode" = planted ]; then
  threads=1
fi

for tool in rumur cc timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes with the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$build"

# model copy with RUN set and one text replaced, each exactly once
variant() {
  local source=$1 out=$2 run=$3 find=${4:-} replace=${5:-}
  python3 - "$source" "$out" "$run" "$find" "$replace" <<'EOF'
import sys
source, out, run, find, replace = sys.argv[1:]
text = open(source).read()
if run != "-":
    line = "  RUN: 0;"
    if text.count(line) != 1:
        sys.exit("model: no single RUN line in " + source)
    text = text.replace(line, "  RUN: %s;" % run)
if find:
    if text.count(find) != 1:
        sys.exit("model: planted fault does not apply: " + find)
    text = text.replace(find, replace)
open(out, "w").write(text)
EOF
}

# build, run and judge one verifier
verify() {
  local name=$1 deadlock=$2
  local log=$build/$name.log
  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" --value-type int16_t \
         --colour off --output "$build/$name.c" "$build/$name.m"; then
    echo "$name: rumur failed"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: cc failed"
    return 1
  fi
  local status=0
  timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
  local figures
  figures=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | tail -1 || true)
  if [ "$status" = 124 ]; then
    echo "$name: timed out after $limit s"
    return 1
  fi
  if [ -z "$figures" ]; then
    echo "$name: no state count in $log (exit status $status)"
    return 1
  fi
  if [ "$status" != 0 ] || ! grep -q 'No error found\.' "$log"; then
    echo "$name: FAILED, $(echo $figures)"
    grep -E 'Assertion failed|violated|deadlock|range|undefined|error' "$log" | grep -v 'error(s) found' | head -3
    return 1
  fi
  echo "$name: passed, $(echo $figures)"
}

# every model must finish with no error inside the time limit
if [ "$mode" = models ]; then
  failed=0
  variant "$formal/stripe_buffer.m" "$build/stripe_buffer_safety.m" 0
  variant "$formal/stripe_buffer.m" "$build/stripe_buffer_progress.m" 1
  variant "$formal/stripe_buffer.m" "$build/stripe_buffer_silent.m" 2
  cp "$formal/sbuf_rx_pipeline.m" "$build/sbuf_rx_pipeline.m"
  verify stripe_buffer_safety stuttering || failed=1
  verify stripe_buffer_progress off || failed=1
  verify stripe_buffer_silent off || failed=1
  verify sbuf_rx_pipeline stuttering || failed=1
  exit $failed
fi

if [ "$mode" != planted ]; then
  echo "model: unknown mode $mode" >&2
  exit 1
fi

# Each copy with a planted fault must fail with its own message. NAME runs
# one of them alone.
# plant: name, model, run, deadlock mode, text, replacement, expected message
failed=0
ran=0
plant() {
  local name=$1 model=$2 run=$3 deadlock=$4 find=$5 replace=$6 expect=$7
  if [ -n "$only" ] && [ "$only" != "$name" ]; then return; fi
  ran=1
  variant "$formal/$model.m" "$build/$name.m" "$run" "$find" "$replace"
  if verify "$name" "$deadlock" > "$build/$name.result"; then
    echo "$name: planted fault NOT caught"
    failed=1
  elif grep -qF "$expect" "$build/$name.log"; then
    echo "$name: caught, $expect"
  else
    echo "$name: failed without the expected message \"$expect\""
    cat "$build/$name.result"
    failed=1
  fi
}

plant planted_other_half stripe_buffer 0 stuttering \
  "        queue.slot[queue.count].half := sb_half;" \
  "        queue.slot[queue.count].half := 1 - sb_half;" \
  "write to the half of an unflagged exposure"
plant planted_fill_on_exposure stripe_buffer 0 stuttering \
  "    cmd.half := fill_half;" \
  "    cmd.half := expo_bank;" \
  "exposure start on the half being filled"
plant planted_no_expo_stop stripe_buffer 0 stuttering \
  "      want_expo_stop := true;
      want_expo_start := false;
      frame_pending := false;" \
  "      want_expo_start := false;
      frame_pending := false;" \
  "write to the half being read"
plant planted_expo_start_twice stripe_buffer 0 stuttering \
  "    cmd.half := expo_bank;
    want_expo_start := false;" \
  "    cmd.half := expo_bank;" \
  "exposure start while reading"
plant planted_crc_ignored stripe_buffer 0 stuttering \
  "        else
          sb_bad := true;
        end;
      case EOS:" \
  "        end;
      case EOS:" \
  "unflagged stripe exposed with wrong data"
plant planted_stale_status stripe_buffer 0 stuttering \
  "  !sram_reset & !sram_down & !(cmd.valid & cmd.kind = FILL_START)" \
  "  !sram_reset & !sram_down" \
  "stripes swapped in out of order"
plant planted_dark_kept stripe_buffer 1 off \
  "    dark := causes;" \
  "    dark := causes | dark;" \
  "an unflagged stripe is exposed again"
plant planted_no_timeout stripe_buffer 2 off \
  "rule \"sequencer close timeout\"
  fill_active" \
  "rule \"sequencer close timeout\"
  false & fill_active" \
  "the swap never waits on a link"
plant planted_no_stall sbuf_rx_pipeline - stuttering \
  "                & (stripe_valid | !receiving_state | !(rd_en[0] | rd_en[1] | word_valid | judged_valid));" \
  ";" \
  "word judged against a fill state that changed before it was acted on"
plant planted_no_kill sbuf_rx_pipeline - stuttering \
  "    receiving := receiving_state & !judged_stale;" \
  "    receiving := receiving_state;" \
  "word written under another fill than the one that judged it"
plant planted_early_post sbuf_rx_pipeline - stuttering \
  "if wait_now = 0 & count_now = 0 then" \
  "if wait_now = 0 then" \
  "fill posted closed with writes still to come"
plant planted_queue_margin sbuf_rx_pipeline - stuttering \
  "    next_allow := queue_count <= QUEUE_DEPTH - 5" \
  "    next_allow := queue_count <= QUEUE_DEPTH - 3" \
  "write queue overflow"
if [ "$ran" = 0 ]; then
  echo "model: no planted fault named $only" >&2
  exit 1
fi
exit $failed
