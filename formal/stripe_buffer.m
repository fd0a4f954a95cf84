-- Stripe buffer protocol, message by message

const
  -- Stripe numbers are relative to the number that the sequencer expects,
  -- which is therefore always 0, and every stored number is shifted at a
  -- swap. The board compares 16-bit numbers modulo 2^16, which is plain
  -- integer order for numbers this close. A number outside num_t is a range
  -- error of the checker, except in link words, which stop at ANCIENT, older
  -- than anything sbuf holds.
  ANCIENT: -3;
  OLDEST: -2;
  NEWEST: 2;
  BAD: 3;                 -- SRAM word with stale or corrupt data
  QUEUE_DEPTH: 1;
  -- 0: safety and data, 1: progress, 2: progress with the rasterizer silent
  RUN: 0;

type
  num_t: OLDEST..NEWEST;
  link_num_t: ANCIENT..NEWEST;
  content_t: OLDEST..BAD;
  link_t: scalarset(2);   -- tile l of a stripe has one word and travels on link l
  half_t: 0..1;

  kind_t: enum { TILE, EOS, ERR };

  -- A tile stands for its data words and the result word after them. Its
  -- words are written before the CRC is known, so bad data is written too.
  word_t: record
    kind: kind_t;
    stripe: link_num_t;   -- not for ERR
    ok: boolean;          -- good CRC
  end;

  fill_e: enum { IDLE, OPEN, CLOSING, COMPLETE, INCOMPLETE };

  entry_t: record
    half: half_t;
    addr: link_t;
    value: content_t;
  end;

  cmd_e: enum { FILL_START, FILL_OPEN, EXPO_START, EXPO_STOP };

  cmd_t: record
    valid: boolean;
    kind: cmd_e;
    half: half_t;         -- FILL_START, EXPO_START
    open: boolean;        -- FILL_START, FILL_OPEN
  end;

var
  -- rasterizer
  ras_stripe: link_num_t;
  ras_pos: array [link_t] of 0..2;      -- tile, EOS, done

  -- Progress runs only: from here on no domain reset starts and no link
  -- fails, and in run 2 the rasterizer sends nothing more.
  calm: boolean;

  -- domain resets and the sequencer's view of them
  rx_reset: array [link_t] of boolean;
  rx_down: array [link_t] of boolean;
  sram_reset: boolean;
  sram_down: boolean;

  -- sbuf fill
  sb_state: fill_e;
  sb_half: half_t;
  sb_open: boolean;
  sb_armed: boolean;
  sb_min: num_t;          -- while open
  sb_stripe_valid: boolean;
  sb_stripe: num_t;
  sb_bad: boolean;        -- error word, bad CRC or a close by a later number
  sb_tiles: array [link_t] of 0..2;   -- good tiles, the count stops at 2
  sb_eos: array [link_t] of boolean;
  queue: record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of entry_t;
  end;

  -- sbuf exposure and the SRAM contents
  sb_expo: boolean;
  sb_expo_half: half_t;
  mem: array [half_t] of array [link_t] of content_t;

  -- crossings
  cmd: cmd_t;

  -- sequencer
  fill_half: half_t;
  fill_active: boolean;
  fill_open: boolean;
  fill_closed: boolean;
  fill_complete: boolean;
  fill_stripe_valid: boolean;
  fill_stripe: num_t;
  fill_bad: boolean;
  want_fill_start: boolean;
  want_fill_open: boolean;
  want_expo_start: boolean;
  want_expo_stop: boolean;
  exposing: boolean;
  expo_bank: half_t;
  expo_stripe: num_t;
  dark: boolean;
  lead_in_passed: boolean;
  continuing: boolean;
  late: boolean;          -- a strobe came between the last stripe and the swap
  frame_pending: boolean;
  committed: array [half_t] of boolean;
  bank_number: array [half_t] of num_t;

-- sbuf

procedure clear_queue();
begin
  queue.count := 0;
  for i: 0..QUEUE_DEPTH-1 do undefine queue.slot[i]; end;
end;

procedure clear_fill();
begin
  sb_stripe_valid := false;
  undefine sb_stripe;
  sb_bad := false;
  for l: link_t do
    sb_tiles[l] := 0;
    sb_eos[l] := false;
  end;
end;

procedure sbuf_reset();
begin
  sb_state := IDLE;
  undefine sb_half;
  sb_open := false;
  sb_armed := false;
  undefine sb_min;
  clear_fill();
  clear_queue();
  sb_expo := false;
  undefine sb_expo_half;
end;

procedure clear_cmd();
begin
  undefine cmd;
  cmd.valid := false;
end;

-- sequencer

procedure go_dark();
begin
  if exposing & !dark then
    dark := true;
    want_expo_start := false;
    want_expo_stop := true;
    frame_pending := false;
  end;
end;

-- levels seen in every ctrl cycle
procedure settle();
begin
  if !fill_active & !sram_down then
    fill_active := true;
    fill_open := true;
    fill_closed := false;
    fill_bad := false;
    want_fill_start := true;
  end;

  if fill_active & !fill_closed then
    if sram_down | exists l: link_t do rx_down[l] end then fill_bad := true; end;
    if sram_down & fill_open then want_fill_start := true; end;
    if sram_down & !fill_open then
      fill_closed := true;
      fill_complete := false;
      want_fill_start := false;
    end;
  end;

  if sram_down then
    go_dark();
    want_fill_open := false;
    want_expo_start := false;
    want_expo_stop := false;
  end;
end;

-- stale contents become BAD
function shift_content(v: content_t; d: num_t): content_t;
begin
  if v = BAD | v - d < -1 then return BAD; end;
  return v - d;
end;

function shift_link(v: link_num_t; d: num_t): link_num_t;
begin
  if v - d < ANCIENT then return ANCIENT; end;
  return v - d;
end;

procedure shift_all(d: num_t);
begin
  if !isundefined(ras_stripe) then ras_stripe := shift_link(ras_stripe, d); end;
  if !isundefined(sb_min) then sb_min := sb_min - d; end;
  if sb_stripe_valid then sb_stripe := sb_stripe - d; end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      queue.slot[i].value := shift_content(queue.slot[i].value, d);
    end;
  end;
  for h: half_t do
    for a: link_t do mem[h][a] := shift_content(mem[h][a], d); end;
  end;
  if fill_stripe_valid then fill_stripe := fill_stripe - d; end;
  if !isundefined(expo_stripe) then expo_stripe := expo_stripe - d; end;
  for b: half_t do
    if committed[b] then bank_number[b] := bank_number[b] - d; end;
  end;
end;

procedure sbuf_close(bad: boolean);
begin
  sb_state := CLOSING;
  if bad then sb_bad := true; end;
  sb_open := false;
  sb_armed := false;
  undefine sb_min;
end;

procedure sbuf_take(l: link_t; w: word_t);
var match: boolean;
    later: boolean;
begin
  if w.kind = ERR then
    sb_bad := true;
  elsif sb_state = OPEN then
    if sb_stripe_valid then
      match := w.stripe = sb_stripe;
      later := w.stripe > sb_stripe;
    else
      match := w.stripe >= sb_min;
      later := false;
    end;

    if match then
      if !sb_stripe_valid then
        sb_stripe_valid := true;
        sb_stripe := w.stripe;
      end;
      switch w.kind
      case TILE:
        queue.slot[queue.count].half := sb_half;
        queue.slot[queue.count].addr := l;
        if w.ok then queue.slot[queue.count].value := w.stripe;
        else queue.slot[queue.count].value := BAD; end;
        queue.count := queue.count + 1;
        if w.ok then
          if sb_tiles[l] < 2 then sb_tiles[l] := sb_tiles[l] + 1; end;
        else
          sb_bad := true;
        end;
      case EOS:
        if !sb_eos[l] then
          sb_eos[l] := true;
          if !w.ok then sb_bad := true; end;
          if forall k: link_t do sb_eos[k] end then sbuf_close(false); end;
        end;
      end;
    elsif later then
      sbuf_close(true);
    end;
  end;
end;

-- Dead values are cleared so that states differing only in them merge. An
-- SRAM word is kept only while an unflagged exposure can still read it.
function live_content(h: half_t; v: content_t): content_t;
begin
  -- no rule reads the contents, so the progress runs leave them out
  if RUN != 0 | v = BAD then return BAD; end;
  if h = fill_half then
    if v < 0 then return BAD; end;
  else
    if !exposing | dark | v != -1 then return BAD; end;
  end;
  return v;
end;

procedure tidy();
begin
  for h: half_t do
    for a: link_t do mem[h][a] := live_content(h, mem[h][a]); end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      queue.slot[i].value := live_content(queue.slot[i].half, queue.slot[i].value);
    end;
  end;

  -- closed fill no longer read
  if sb_state = IDLE
     | ((sb_state = COMPLETE | sb_state = INCOMPLETE)
        & (fill_closed | want_fill_start | (cmd.valid & cmd.kind = FILL_START))) then
    clear_fill();
  end;
  if sb_bad then
    for l: link_t do sb_tiles[l] := 0; end;
  end;

  if calm & RUN = 2 then
    for k: link_t do ras_pos[k] := 2; end;
  end;
  if forall k: link_t do ras_pos[k] = 2 end then undefine ras_stripe; end;
  if !fill_closed then fill_complete := false; end;
  if !continuing then late := false; end;
end;

startstate
begin
  ras_stripe := 0;
  for l: link_t do
    ras_pos[l] := 0;
  end;
  calm := false;

  for l: link_t do
    rx_reset[l] := false;
    rx_down[l] := false;
  end;
  sram_reset := false;
  sram_down := false;

  sbuf_reset();
  for h: half_t do
    for a: link_t do mem[h][a] := BAD; end;
  end;
  clear_cmd();

  fill_half := 0;
  fill_active := false;
  fill_open := true;
  fill_closed := false;
  fill_complete := false;
  fill_stripe_valid := false;
  undefine fill_stripe;
  fill_bad := false;
  want_fill_start := false;
  want_fill_open := false;
  want_expo_start := false;
  want_expo_stop := false;
  exposing := false;
  expo_bank := 1;
  undefine expo_stripe;
  dark := false;
  lead_in_passed := false;
  continuing := false;
  late := false;
  frame_pending := false;
  for b: half_t do
    committed[b] := false;
    undefine bank_number[b];
  end;

  settle();
  tidy();
end;

-- rasterizer and links

-- Outcome 0 delivers the packet, 1 fails its CRC and 2 drops it, leaving an
-- error notice. The link FIFOs only delay words in order, so packets go
-- straight to sbuf.
ruleset l: link_t; outcome: 0..2 do
  rule "link sends"
    ras_pos[l] < 2 & !(calm & (RUN = 2 | outcome != 0)) & queue.count < QUEUE_DEPTH
    & (outcome = 0 | !(rx_reset[l] | sram_reset))
  ==>
  var w: word_t;
  begin
    undefine w;

    w.stripe := ras_stripe;
    w.ok := outcome != 1;
    if ras_pos[l] = 0 then w.kind := TILE; else w.kind := EOS; end;
    ras_pos[l] := ras_pos[l] + 1;

    if rx_reset[l] | sram_reset then
      -- nothing reaches sbuf
    elsif outcome = 2 then
      undefine w;
      w.kind := ERR;
      sbuf_take(l, w);
    else
      sbuf_take(l, w);
    end;
    tidy();
  end;
end;

-- The expected number or the one after, which covers waiting for the swap,
-- going on without waiting, and sending a stripe again.
ruleset next: 0..1 do
  rule "rasterizer starts a stripe"
    forall k: link_t do ras_pos[k] = 2 end & !(calm & RUN = 2)
  ==>
  begin
    ras_stripe := next;
    for l: link_t do ras_pos[l] := 0; end;
    tidy();
  end;
end;

rule "faults stop"
  RUN != 0 & !calm
==>
begin
  calm := true;
  tidy();
end;

-- domain resets, one at a time

function reset_may_start(): boolean;
begin
  return !calm & !sram_reset & !sram_down & forall l: link_t do !rx_reset[l] & !rx_down[l] end;
end;

-- Run 1 leaves out rx resets. They lose packets and flag the fill, which
-- dropped packets do as well.
ruleset l: link_t do
  rule "rx reset asserts"
    RUN != 1 & reset_may_start()
  ==>
  begin
    rx_reset[l] := true;
    tidy();
  end;

  rule "sequencer sees the rx reset"
    rx_reset[l] & !rx_down[l]
  ==>
  begin
    rx_down[l] := true;
    settle();
    tidy();
  end;

  -- Until the sequencer sees the release the link only adds words to a
  -- fill that the reset has already flagged, so both happen in one step.
  rule "rx reset releases"
    rx_reset[l] & rx_down[l]
  ==>
  begin
    rx_reset[l] := false;
    rx_down[l] := false;
    settle();
    tidy();
  end;
end;

rule "sram reset asserts"
  reset_may_start()
==>
begin
  sram_reset := true;
  -- a write already issued lands with DQ undriven
  if queue.count > 0 then
    mem[queue.slot[0].half][queue.slot[0].addr] := BAD;
  end;
  sbuf_reset();
  clear_cmd();
  tidy();
end;

rule "sequencer sees the sram reset"
  sram_reset & !sram_down
==>
begin
  sram_down := true;
  -- what the sequencer handed to the crossing meanwhile is lost
  clear_cmd();
  settle();
  tidy();
end;

-- Until the sequencer sees the release, sbuf is idle and the crossing is
-- still held, so sbuf can only drop link words as it did in reset.
rule "sram reset releases"
  sram_reset & sram_down
==>
begin
  sram_reset := false;
  sram_down := false;
  settle();
  tidy();
end;

-- sbuf

rule "sbuf closes at the end of the exposure"
  !sram_reset & sb_state = OPEN & sb_armed & !sb_open
==>
begin
  sbuf_close(true);
  tidy();
end;

rule "sbuf posts the close"
  !sram_reset & sb_state = CLOSING & queue.count = 0
==>
begin
  -- One tile a link, so the tile counts also stand for the word count
  if !sb_bad & forall k: link_t do sb_tiles[k] = 1 end then
    sb_state := COMPLETE;
  else
    sb_state := INCOMPLETE;
  end;
  tidy();
end;

rule "sbuf writes a word"
  !sram_reset & queue.count > 0
==>
var e: entry_t;
begin
  e := queue.slot[0];
  assert !(sb_expo & sb_expo_half = e.half) "write to the half being read";
  assert !(exposing & !dark & expo_bank = e.half) "write to the half of an unflagged exposure";
  mem[e.half][e.addr] := e.value;
  for i: 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then queue.slot[i] := queue.slot[i+1]; end;
  end;
  undefine queue.slot[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;
  tidy();
end;

rule "sbuf takes a command"
  !sram_reset & cmd.valid
==>
begin
  switch cmd.kind
  case FILL_START:
    -- After a forced close the old fill can still be open here. It is
    -- dropped, and its queued words still go to its own half.
    sb_state := OPEN;
    sb_half := cmd.half;
    sb_open := cmd.open;
    sb_armed := cmd.open;
    sb_min := 0;
    clear_fill();
  case FILL_OPEN:
    -- Also comes at every stripe end whose fill has already closed
    if sb_state = OPEN then
      sb_open := cmd.open;
      if cmd.open then sb_armed := true; end;
    end;
  case EXPO_START:
    assert !sb_expo "exposure start while reading";
    assert !((sb_state = OPEN | sb_state = CLOSING) & sb_half = cmd.half)
      "exposure start on the half being filled";
    sb_expo := true;
    sb_expo_half := cmd.half;
  case EXPO_STOP:
    sb_expo := false;
    undefine sb_expo_half;
  end;
  clear_cmd();
  tidy();
end;

-- sequencer

rule "sequencer hands a command to the crossing"
  !sram_down & !cmd.valid
  & (want_expo_stop | (want_fill_start & fill_active) | want_fill_open | want_expo_start)
==>
begin
  cmd.valid := true;
  if want_expo_stop then
    cmd.kind := EXPO_STOP;
    want_expo_stop := false;
  elsif want_fill_start then
    cmd.kind := FILL_START;
    cmd.half := fill_half;
    cmd.open := fill_open;
    want_fill_start := false;
    want_fill_open := false;
  elsif want_fill_open then
    cmd.kind := FILL_OPEN;
    cmd.open := fill_open;
    want_fill_open := false;
  else
    cmd.kind := EXPO_START;
    cmd.half := expo_bank;
    want_expo_start := false;
  end;
  settle();
  tidy();
end;

-- Snapshots come far faster than commands, so one is read here as the
-- present state of sbuf. Its fill start count must match, which is the test
-- for a fill start still on the crossing.
rule "sequencer takes a status snapshot"
  !sram_reset & !sram_down & !(cmd.valid & cmd.kind = FILL_START)
  & !want_fill_start & fill_active & !fill_closed
==>
begin
  fill_stripe_valid := sb_stripe_valid;
  if sb_stripe_valid then fill_stripe := sb_stripe; else undefine fill_stripe; end;
  if sb_bad then fill_bad := true; end;
  if sb_state = COMPLETE | sb_state = INCOMPLETE then
    fill_closed := true;
    fill_complete := sb_state = COMPLETE;
  end;
  settle();
  tidy();
end;

-- The 100 us timeout runs out only when nothing in flight would close the
-- fill first, since all of that takes well under a microsecond.
rule "sequencer close timeout"
  fill_active & !fill_closed & !fill_open & !sram_down
  & !want_fill_start & !want_fill_open & !cmd.valid
  & !(sb_state = OPEN & sb_armed & !sb_open) & sb_state != CLOSING
  & !(sb_state = COMPLETE | sb_state = INCOMPLETE)
==>
begin
  fill_closed := true;
  fill_complete := false;
  settle();
  tidy();
end;

rule "strobe"
  true
==>
begin
  if continuing then late := true; end;

  if exposing then
    if !lead_in_passed then
      lead_in_passed := true;
      -- lead-in, frame 0 starts
      if !dark then frame_pending := true; end;
    else
      -- last strobe, a frame not yet built is flashed dark
      if frame_pending then go_dark(); end;
      exposing := false;
      continuing := true;
      late := false;
      committed[expo_bank] := false;
      undefine bank_number[expo_bank];
      want_expo_stop := true;
      want_expo_start := false;
      frame_pending := false;
      if fill_active & fill_open then
        fill_open := false;
        want_fill_open := true;
      end;
    end;
  end;
  settle();
  tidy();
end;

rule "frame built"
  exposing & frame_pending & !dark & sb_expo
==>
begin
  assert sb_expo_half = expo_bank "frame read from the wrong half";
  if RUN = 0 then
    for a: link_t do
      assert mem[expo_bank][a] = expo_stripe "unflagged stripe exposed with wrong data";
    end;
  end;
  frame_pending := false;
  settle();
  tidy();
end;

rule "controller commits the fill bank"
  !committed[fill_half] & !(exposing & expo_bank = fill_half)
==>
begin
  committed[fill_half] := true;
  bank_number[fill_half] := 0;
  tidy();
end;

rule "swap"
  fill_active & fill_closed & !exposing & !want_fill_start & !want_fill_open
==>
var swap_stripe: num_t;
    causes: boolean;
begin
  continuing := false;
  if !fill_stripe_valid & !committed[fill_half] then
    -- nothing arrived and nothing was committed, the fill starts over
    fill_closed := false;
    fill_open := true;
    fill_bad := false;
    want_fill_start := true;
    late := false;
  else
    if committed[fill_half] then
      swap_stripe := bank_number[fill_half];
    else
      swap_stripe := fill_stripe;
    end;
    causes := fill_bad | !fill_complete | !fill_stripe_valid | !committed[fill_half] | late
            | (committed[fill_half] & fill_stripe_valid & fill_stripe != bank_number[fill_half]);
    assert swap_stripe >= 0 "stripes swapped in out of order";

    exposing := true;
    lead_in_passed := late;
    late := false;
    expo_bank := fill_half;
    expo_stripe := swap_stripe;
    dark := causes;
    frame_pending := false;
    want_expo_start := !causes;

    fill_half := 1 - fill_half;
    fill_closed := false;
    fill_open := true;
    fill_bad := false;
    fill_stripe_valid := false;
    undefine fill_stripe;
    want_fill_start := true;

    shift_all(swap_stripe + 1);
  end;
  settle();
  tidy();
end;

-- properties

invariant "exposure and fill halves differ"
  exposing -> expo_bank != fill_half;

liveness "an unflagged stripe is exposed again"
  RUN != 1 | (calm & exposing & !dark);

-- With the rasterizer silent a stripe is still swapped in and waits for its
-- lead-in strobe, unless no exposure is running that could end the fill.
liveness "the swap never waits on a link"
  RUN != 2 | (calm & ((exposing & !lead_in_passed) | (fill_active & fill_open & !exposing & !fill_closed)));
