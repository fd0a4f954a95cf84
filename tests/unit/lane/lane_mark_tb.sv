// Lane array testbench: which frames a failed row marks with CODE_BAD
module lane_mark_tb;
  import slm_pkg::*;

  localparam int FRAME_ROWS = 16;
  localparam int FRAME_GROUPS = FRAME_ROWS * LANE_COLS / 8;
  localparam int ROW_COUNT = 48;
  localparam int STRIPE_WORDS = 58;
  localparam int STRIPE_ROWS = 200;
  localparam int FRAMES = 4;

  // Groups pushed this many cycles or more after the bad word reached the array
  // must be CODE_BAD.
  localparam int MARK_LATENCY = 16;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("%0t ERROR %s", $realtime, message);
  endtask

  // Planted faults in the stimulus or the expectation, to see each check fail once
  string broken = "";

  initial void'($value$plusargs("broken=%s", broken));

  // Clock
  logic clk = 1'b0;
  longint cycle = 0;

  initial forever #5ns clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic          rst = 1'b1, stripe_clear = 1'b0, frame_start = 1'b0, abort = 1'b0;
  frame_params_t fp = '0;
  logic          row_empty = 1'b1, row_rd_en;
  row_word_t     row_data = '0;
  logic          tbl_we = 1'b0;
  table_write_t  tbl = '0;
  logic [7:0]    code_push, code_afull = '0;
  code_word_t    code_word [8];
  logic [23:0]   released_min;
  logic          busy, frame_done;

  lane_array #(.FRAME_ROWS(FRAME_ROWS)) dut (.*);

  // Stripe geometry, Q24 coordinates
  localparam longint X0 = 64'd173979729;     // 10.37
  localparam longint Y0 = 64'd88919244;      // 5.3
  localparam longint PITCH = 64'd271790899;  // 16.2
  localparam int     COS_T = 16776546;
  localparam int     SIN_T = 150000;
  localparam int     ROW_OFS = -12;

  int stripe = 0;

  function automatic frame_params_t frame_params(int k);
    frame_params_t p;
    longint ybase = Y0 + longint'(k) * PITCH;
    p.x0           = 40'(X0);
    p.ybase        = 40'(ybase);
    p.cos_t        = COS_T;
    p.sin_t        = SIN_T;
    p.ws           = 17'((ybase >>> 24) + ROW_OFS);
    p.row_count    = 11'(ROW_COUNT);
    p.stripe_rows  = 16'(STRIPE_ROWS);
    p.stripe_words = 7'(STRIPE_WORDS);
    p.seq_base     = 24'(k * ROW_COUNT);
    p.bank         = 1'b0;
    p.stripe       = 16'(stripe);
    p.index        = 8'(k);
    return p;
  endfunction

  // Row stream
  // Rows go out in sequence, word by word, as far as the lanes' ring has room.
  // The row at bad_seq carries bad on its last word. The row at hold_seq waits
  // while hold is set.
  int      send_seq = 0, send_word = 0;
  bit      sending = 1'b0;
  int      bad_seq = -1, hold_seq = -1;
  bit      hold = 1'b0;
  longint  bad_sent_at = -1;

  always @(negedge clk) begin
    row_empty = 1'b1;
    if (sending && send_seq < FRAMES * ROW_COUNT && send_seq < int'(released_min) + RING_ROWS &&
        !(hold && send_seq == hold_seq && send_word == 0)) begin
      row_word_t word;
      word       = '0;
      word.first = send_seq % ROW_COUNT == 0 && send_word == 0;
      word.last  = send_word == STRIPE_WORDS - 1;
      word.bad   = word.last && send_seq == bad_seq;
      word.frame = 8'(send_seq / ROW_COUNT);
      word.row   = 10'(send_seq % ROW_COUNT);
      word.word  = 6'(send_word);
      row_data   = word;
      row_empty  = 1'b0;
      if (word.bad) bad_sent_at = cycle;
      if (++send_word == STRIPE_WORDS) begin
        send_word = 0;
        send_seq++;
      end
    end
  end

  always @(posedge clk)
    if (!row_empty && !row_rd_en) fail("row word not taken");

  // Code words per lane
  typedef struct {
    int         index;
    code_kind_e kind;
    longint     at;
  } push_t;

  push_t pushes [8][$];
  int    lane_index [8];

  always @(posedge clk)
    for (int lane = 0; lane < 8; lane++)
      if (code_push[lane]) begin
        code_word_t  word;
        frame_info_t info;
        word = code_word[lane];
        info = frame_info_t'(word.payload);
        if (word.kind == CODE_SOF) begin
          if (info.stripe != 16'(stripe)) fail($sformatf("lane %0d SOF of stripe %0d", lane, info.stripe));
          lane_index[lane] = info.index;
        end
        pushes[lane].push_back('{lane_index[lane], word.kind, cycle});
      end

  // Sequence control
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic table_write(table_e sel, int addr, int data);
    @(negedge clk);
    tbl_we   = 1'b1;
    tbl.sel  = sel;
    tbl.bank = 1'b0;
    tbl.addr = 10'(addr);
    tbl.data = 16'(data);
  endtask

  task automatic load_tables();
    for (int i = 0; i < 33 * 9 * 2; i++) table_write(TBL_GRID, i, 0);
    for (int c = 0; c < MIRROR_COLS; c++) table_write(TBL_GAIN, c, 16384);
    for (int c = 0; c < MIRROR_COLS; c++) table_write(TBL_OFFSET, c, 0);
    for (int q = 0; q < 32; q++) table_write(TBL_LEVEL, q, 20 + 120 * q);
    @(negedge clk);
    tbl_we = 1'b0;
    wait_cycles(8);
  endtask

  task automatic new_stripe(int number, int bad, int held);
    pulse(stripe_clear);
    wait_cycles(4);
    stripe    = number;
    send_seq  = 0;
    send_word = 0;
    bad_seq   = broken == "no_bad" ? -1 : bad;
    hold_seq  = held;
    hold      = held >= 0;
    bad_sent_at = -1;
    foreach (pushes[i]) pushes[i].delete();
    foreach (lane_index[i]) lane_index[i] = -1;
    sending   = 1'b1;
  endtask

  task automatic start_frame(int k);
    @(negedge clk);
    fp          = frame_params(k);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic wait_frame_done(int k);
    int i;
    for (i = 0; i < 100_000 && !frame_done; i++) @(posedge clk);
    if (!frame_done) fail($sformatf("stripe %0d frame %0d not done", stripe, k));
    @(posedge clk);
  endtask

  task automatic run_frame(int k);
    start_frame(k);
    wait_frame_done(k);
    wait_cycles(50);
  endtask

  // Every lane has pushed its SOF of frame k
  task automatic wait_all_sof(int k);
    for (int lane = 0; lane < 8; lane++)
      for (int i = 0; i < 100_000 && lane_index[lane] != k; i++) @(posedge clk);
    foreach (lane_index[lane])
      if (lane_index[lane] != k) fail($sformatf("lane %0d never started frame %0d", lane, k));
  endtask

  // Expectation per frame
  typedef enum int {ALL_GROUP, ALL_BAD, SWITCH} expect_e;

  int cases_run = 0, cases_failed = 0;

  // SWITCH: clean groups before the bad word, CODE_BAD from MARK_LATENCY cycles
  // after it, never back to clean, and at least one CODE_BAD group in the frame.
  task automatic check_frames(string name, int first, int frames, expect_e expected [], longint bad_at);
    int latency_max = -1;
    for (int lane = 0; lane < 8; lane++) begin
      int sofs [int];
      int groups [int];
      int bads [int];
      bit marked [int];
      longint first_bad [int];
      foreach (pushes[lane][i]) begin
        push_t p = pushes[lane][i];
        if (p.index < first) continue;
        if (p.kind == CODE_SOF) begin
          sofs[p.index] = sofs.exists(p.index) ? sofs[p.index] + 1 : 1;
          continue;
        end
        if (p.index < 0 || p.index >= frames) begin
          fail($sformatf("%s: lane %0d group of frame %0d", name, lane, p.index));
          continue;
        end
        if (p.kind != CODE_GROUP && p.kind != CODE_BAD) begin
          fail($sformatf("%s: lane %0d code word kind %0d", name, lane, p.kind));
          continue;
        end
        groups[p.index] = groups.exists(p.index) ? groups[p.index] + 1 : 1;
        case (expected[p.index])
          ALL_GROUP:
            if (p.kind != CODE_GROUP)
              fail($sformatf("%s: lane %0d frame %0d group %0d is CODE_BAD", name, lane, p.index, groups[p.index] - 1));
          ALL_BAD:
            if (p.kind != CODE_BAD)
              fail($sformatf("%s: lane %0d frame %0d group %0d is not CODE_BAD", name, lane, p.index, groups[p.index] - 1));
          SWITCH: begin
            if (p.kind == CODE_BAD && !marked.exists(p.index)) begin
              marked[p.index] = 1'b1;
              first_bad[p.index] = p.at;
              if (bad_at < 0 || p.at < bad_at)
                fail($sformatf("%s: lane %0d frame %0d CODE_BAD before the bad word", name, lane, p.index));
              else if (int'(p.at - bad_at) > latency_max) latency_max = int'(p.at - bad_at);
            end
            if (p.kind == CODE_GROUP && marked.exists(p.index))
              fail($sformatf("%s: lane %0d frame %0d clean group after a CODE_BAD group", name, lane, p.index));
            if (p.kind == CODE_GROUP && bad_at >= 0 && p.at >= bad_at + MARK_LATENCY)
              fail($sformatf("%s: lane %0d frame %0d clean group %0d cycles after the bad word", name, lane, p.index, p.at - bad_at));
          end
          default: ;
        endcase
      end
      for (int k = first; k < frames; k++) begin
        if (!sofs.exists(k) || sofs[k] != 1) fail($sformatf("%s: lane %0d frame %0d SOF missing or repeated", name, lane, k));
        if (!groups.exists(k) || groups[k] != FRAME_GROUPS)
          fail($sformatf("%s: lane %0d frame %0d has %0d groups", name, lane, k, groups.exists(k) ? groups[k] : 0));
        if (expected[k] == SWITCH && !marked.exists(k))
          fail($sformatf("%s: lane %0d frame %0d has no CODE_BAD group", name, lane, k));
      end
    end
    if (latency_max >= 0) $display("%s: first CODE_BAD group at most %0d cycles after the bad word", name, latency_max);
  endtask

  task automatic report(string name, int errors_before);
    cases_run++;
    if (errors != errors_before) cases_failed++;
    $display("%s: %s", name, errors == errors_before ? "pass" : "FAIL");
  endtask

  // Frame k of a stripe, in the sequence of rows
  function automatic int seq_of(int k, int n);
    return k * ROW_COUNT + n;
  endfunction

  // Bad row of the frame being produced, held until every lane has started it
  task automatic current_frame_case();
    int errors_before = errors;
    int bad = seq_of(1, 20);
    new_stripe(30, bad, bad);
    run_frame(0);
    start_frame(1);
    wait_all_sof(1);
    wait_cycles(200);
    hold = 1'b0;
    wait_frame_done(1);
    wait_cycles(50);
    run_frame(2);
    run_frame(3);
    check_frames("current frame", 0, FRAMES, '{ALL_GROUP, SWITCH, ALL_BAD, ALL_BAD}, bad_sent_at);
    report("current frame", errors_before);
  endtask

  // Bad row of the next frame, taken while every lane produces the one before
  task automatic later_frame_case();
    int errors_before = errors;
    int bad = seq_of(2, 0);
    longint started;
    new_stripe(31, bad, bad);
    run_frame(0);
    start_frame(1);
    wait_all_sof(1);
    hold = 1'b0;
    wait_frame_done(1);
    wait_cycles(300);
    if (bad_sent_at < 0) fail("later frame: the bad row was not prefetched before frame 2");
    run_frame(2);
    run_frame(3);
    check_frames("later frame", 0, FRAMES, '{ALL_GROUP, ALL_GROUP, ALL_BAD, ALL_BAD}, bad_sent_at);
    report("later frame", errors_before);
  endtask

  // Bad row two frames ahead, sent as soon as the ring has room
  task automatic later_frame_early_case();
    int errors_before = errors;
    new_stripe(32, seq_of(2, 1), -1);
    run_frame(0);
    run_frame(1);
    $display("two frames ahead: bad row sent at cycle %0d", bad_sent_at);
    run_frame(2);
    run_frame(3);
    check_frames("two frames ahead", 0, FRAMES, '{ALL_GROUP, ALL_GROUP, ALL_BAD, ALL_BAD}, bad_sent_at);
    report("two frames ahead", errors_before);
  endtask

  // Bad row of the frame that every lane has finished, held until all have
  // started the next one. The row is the last of its window, which no mirror of
  // this geometry reads.
  task automatic earlier_frame_case();
    int errors_before = errors;
    int bad = seq_of(1, ROW_COUNT - 1);
    new_stripe(33, bad, bad);
    run_frame(0);
    run_frame(1);
    start_frame(2);
    wait_all_sof(2);
    wait_cycles(200);
    hold = 1'b0;
    wait_frame_done(2);
    wait_cycles(50);
    run_frame(3);
    check_frames("earlier frame", 0, FRAMES, '{ALL_GROUP, ALL_GROUP, ALL_BAD, ALL_BAD}, bad_sent_at);
    report("earlier frame", errors_before);
  endtask

  // A stripe clear ends the mark: the next stripe is clean
  task automatic clear_case(string name);
    int errors_before = errors;
    new_stripe(stripe + 1, broken == "clear_bad" ? seq_of(0, 20) : -1, -1);
    for (int k = 0; k < FRAMES; k++) run_frame(k);
    check_frames(name, 0, FRAMES, '{ALL_GROUP, ALL_GROUP, ALL_GROUP, ALL_GROUP}, -1);
    report(name, errors_before);
  endtask

  // A mark waiting for frame 2 is dropped by the stripe clear after frame 1
  task automatic pending_clear_case();
    int errors_before = errors;
    new_stripe(40, seq_of(2, 0), -1);
    run_frame(0);
    run_frame(1);
    wait_cycles(300);
    if (bad_sent_at < 0) fail("pending mark: the bad row was not sent before the clear");
    check_frames("pending mark", 0, 2, '{ALL_GROUP, ALL_GROUP}, bad_sent_at);
    report("pending mark", errors_before);
  endtask

  // An abort ends the mark: after the bad row, frame 1 is aborted and frame 2
  // of the same stripe is clean.
  task automatic abort_case();
    int errors_before = errors;
    int bad = seq_of(1, 20);
    int aborted_groups = 0;
    new_stripe(50, bad, bad);
    run_frame(0);
    start_frame(1);
    wait_all_sof(1);
    wait_cycles(200);
    hold = 1'b0;
    for (int i = 0; i < 20_000; i++) begin
      @(posedge clk);
      if (pushes[0].size() != 0 && pushes[0][$].kind == CODE_BAD && pushes[0][$].index == 1) begin
        aborted_groups++;
        if (aborted_groups == 10) break;
      end
    end
    if (broken != "no_abort") begin
      pulse(abort);
      for (int i = 0; i < 5_000 && busy; i++) @(posedge clk);
      if (busy) fail("abort: lanes busy after the abort");
    end else begin
      wait_frame_done(1);
    end
    wait_cycles(100);
    run_frame(2);
    run_frame(3);

    // frame 1 stops at the abort, so only frames 2 and 3 are checked whole
    foreach (pushes[lane])
      foreach (pushes[lane][i])
        if (pushes[lane][i].index == 1 && pushes[lane][i].kind == CODE_GROUP && pushes[lane][i].at >= bad_sent_at + MARK_LATENCY)
          fail($sformatf("abort: lane %0d clean group of frame 1 after the bad word", lane));
    check_frames("abort", 2, FRAMES, '{ALL_GROUP, ALL_GROUP, ALL_GROUP, ALL_GROUP}, -1);
    report("abort", errors_before);
  endtask

  initial begin
    if (broken != "") $display("planted fault: %s", broken);
    foreach (lane_index[i]) lane_index[i] = -1;
    wait_cycles(8);
    rst = 1'b0;
    wait_cycles(4);
    load_tables();

    current_frame_case();
    clear_case("clear after current frame");
    later_frame_case();
    later_frame_early_case();
    earlier_frame_case();
    pending_clear_case();
    clear_case("clear after pending mark");
    abort_case();

    $display("%0d cases, %0d failed, %0d cycles", cases_run, cases_failed, cycle);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    fail("global timeout");
    $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
