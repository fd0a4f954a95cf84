// Row signature check of sbuf_ctrl against a bit-serial reference, with SRAM faults

module tb_sbuf_data #(
  parameter int READ_LATENCY = 9
);
  import slm_pkg::*;
  import sbuf_pkg::*;

  logic clk = 0;
  always #3.75 clk = !clk;

  logic   rst = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // case bookkeeping

  string case_name = "setup";
  int    case_errors = 0;
  int    stub_errors_before = 0;
  string case_names [$];
  int    case_failures [$];
  string notes [$];

  function automatic void fail(string message);
    if (case_errors < 40) $display("ERROR [%s] cycle %0d: %s", case_name, cycle, message);
    case_errors++;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // DUT

  logic [1:0]     wf_empty = 2'b11, wf_rd_en;
  rx_word_t       wf_data [2];
  logic [9:0]     wf_level [2] = '{10'd0, 10'd0};
  logic           fill_start = 0, fill_half = 0, fill_open = 1;
  logic [15:0]    fill_min_stripe = 0;
  logic [6:0]     stripe_words = 7'd58, fill_stripe_words = 7'd58;
  logic           expo_start = 0, expo_half = 0, expo_stop = 0, expo_stop_half = 0;
  logic           check_ack = 0;
  stripe_params_t expo_params = '0;
  logic [23:0]    released = '0;
  logic           bc_wr_en, bc_full = 0;
  row_word_t      bc_wr_data;
  logic [9:0]     bc_level = '0;
  logic [20:0]    sram_addr;
  logic           sram_ce_n, sram_we_n, sram_adv_n, sram_oe_n;
  logic [107:0]   dq_out, dq_in;
  logic [2:0]     dq_oe;
  sbuf_status_t   status;

  sbuf_ctrl #(.READ_LATENCY(READ_LATENCY)) dut (
    .clk, .rst, .stripe_words, .fill_stripe_words,
    .wf_empty, .wf_data, .wf_rd_en, .wf_level,
    .fill_start, .fill_half, .fill_open, .fill_min_stripe,
    .expo_start, .expo_params, .expo_half, .expo_stop, .expo_stop_half, .released,
    .check_ack,
    .bc_wr_en, .bc_wr_data, .bc_full, .bc_level,
    .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_n, .sram_oe_n,
    .dq_out, .dq_oe, .dq_in,
    .status
  );

  sbuf_fault_stub #(.PIPELINE(READ_LATENCY - 4)) sram (
    .clk, .rst, .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_n, .sram_oe_n,
    .dq_out, .dq_oe, .dq_in
  );

  // reference signature

  // +break_reference=weight drops the alpha^column weights, =field uses the
  // polynomial 0x11B, =crc the CRC polynomial 0x07. Each must make the run fail.
  string      break_reference = "";
  logic [7:0] weight [64];

  function automatic logic [7:0] crc_step(logic [7:0] crc, logic bit_in);
    logic feedback;
    feedback = crc[7] ^ bit_in;
    crc      = crc << 1;
    if (feedback) crc ^= (break_reference == "crc") ? 8'h07 : 8'h2F;
    return crc;
  endfunction

  function automatic logic [7:0] word_crc(logic [5:0] column, logic [107:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int i = 5; i >= 0; i--)   crc = crc_step(crc, column[i]);
    for (int i = 107; i >= 0; i--) crc = crc_step(crc, data[i]);
    return crc;
  endfunction

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [8:0] field, shifted;
    logic [7:0] product;
    field   = (break_reference == "field") ? 9'h11B : 9'h11D;
    shifted = {1'b0, a};
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted[7:0];
      shifted = shifted << 1;
      if (shifted[8]) shifted ^= field;
    end
    return product;
  endfunction

  function automatic void build_weights();
    weight[0] = 8'h01;
    for (int c = 1; c < 64; c++)
      weight[c] = (break_reference == "weight") ? 8'h01 : gf_multiply(weight[c-1], 8'h02);
  endfunction

  function automatic logic [7:0] contribution(int column, logic [107:0] data);
    return gf_multiply(word_crc(6'(column), data), weight[column]);
  endfunction

  // An error e2 for column b that cancels e1 in column a under the
  // reference, found among single bits and pairs of bits
  function automatic logic [107:0] cancelling_error(int a, logic [107:0] e1, int b);
    logic [7:0]   target;
    logic [7:0]   single [108];
    target = gf_multiply(word_crc(6'd0, e1), weight[a]);
    for (int q = 0; q < 108; q++) single[q] = gf_multiply(word_crc(6'd0, 108'd1 << q), weight[b]);
    for (int q = 0; q < 108; q++) if (single[q] == target) return 108'd1 << q;
    for (int q = 0; q < 108; q++)
      for (int r = q + 1; r < 108; r++)
        if ((single[q] ^ single[r]) == target) return (108'd1 << q) | (108'd1 << r);
    return '0;
  endfunction

  // test patterns

  typedef enum int {PAT_RANDOM, PAT_UNIFORM, PAT_FRAMED, PAT_LINES} pattern_e;

  localparam logic [107:0] FIELD_63 = {18{6'd63}};

  function automatic logic [107:0] pattern(pattern_e kind, int stripe, int row, int column, int words);
    logic [63:0]  hash;
    logic [107:0] lines;
    case (kind)
      PAT_UNIFORM: return FIELD_63;
      // zero margin word at each end of the row
      PAT_FRAMED:  return (column == 0 || column == words - 1) ? '0 : FIELD_63;
      // a line of level 63 every 16 pixels, the same in every row
      PAT_LINES: begin
        lines = '0;
        for (int p = 0; p < 18; p++) if ((18 * column + p) % 16 == 0) lines[6*p +: 6] = 6'd63;
        return lines;
      end
      default: begin
        hash = 64'(stripe) * 64'h9E3779B97F4A7C15 ^ 64'(row) * 64'hC2B2AE3D27D4EB4F ^ 64'(column) * 64'h165667B19E3779F9;
        hash ^= hash >> 29;
        hash *= 64'hBF58476D1CE4E5B9;
        hash ^= hash >> 32;
        return {hash[43:0], hash ^ {column[7:0], row[15:0], stripe[15:0], 24'h5A5A5A}};
      end
    endcase
  endfunction

  // written words, per half: what each fill sent and the reference store

  logic [107:0] intended0 [int];
  logic [107:0] intended1 [int];
  logic [7:0]   ref_store [2][32768];

  function automatic void set_intended(int half, int addr, logic [107:0] data);
    if (half == 0) intended0[addr] = data;
    else           intended1[addr] = data;
  endfunction

  function automatic logic [107:0] get_intended(int half, int addr);
    if (half == 0) return intended0.exists(addr) ? intended0[addr] : 'x;
    else           return intended1.exists(addr) ? intended1[addr] : 'x;
  endfunction

  function automatic void forget_half(int half);
    if (half == 0) intended0.delete();
    else           intended1.delete();
    for (int row = 0; row < 32768; row++) ref_store[half][row] = '0;
  endfunction

  // write FIFOs

  // Each link has an unbounded source feeding a FIFO of FIFO_CAP words, below
  // the level at which sbuf_rx turns urgent, so writes keep their usual
  // priority. A gap of 0 feeds a word every cycle and keeps the FIFO full.
  localparam int FIFO_CAP = 240;

  rx_word_t source [2][$];
  rx_word_t fifo [2][$];
  int       link_gap [2] = '{0, 0};
  int       gap_left [2] = '{0, 0};

  // rows of words taken in consecutive cycles
  int     taken_row [3] = '{-1, -1, -1};
  longint taken_cycle [3] = '{-10, -10, -10};
  int     same_row_pairs = 0, row_change_pairs = 0, alternations = 0, words_taken = 0;

  function automatic void note_taken(rx_word_t word);
    rx_data_t body;
    if (word.kind != RX_DATA) return;
    body = word.body;
    words_taken++;
    taken_row[2]   = taken_row[1];
    taken_cycle[2] = taken_cycle[1];
    taken_row[1]   = taken_row[0];
    taken_cycle[1] = taken_cycle[0];
    taken_row[0]   = int'(body.row);
    taken_cycle[0] = cycle;
    if (taken_cycle[1] == cycle - 1) begin
      if (taken_row[1] == taken_row[0]) same_row_pairs++;
      else                              row_change_pairs++;
      if (taken_cycle[2] == cycle - 2 && taken_row[2] == taken_row[0] && taken_row[1] != taken_row[0])
        alternations++;
    end
  endfunction

  always @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      if (wf_rd_en[link] && !rst) begin
        if (fifo[link].size() == 0) fail($sformatf("link %0d: read from an empty write FIFO", link));
        else                        note_taken(fifo[link].pop_front());
      end
      if (gap_left[link] > 0) begin
        gap_left[link]--;
      end else if (source[link].size() > 0 && fifo[link].size() < FIFO_CAP) begin
        fifo[link].push_back(source[link].pop_front());
        gap_left[link] = link_gap[link];
      end
      wf_empty[link] <= fifo[link].size() == 0;
      wf_data[link]  <= fifo[link].size() > 0 ? fifo[link][0] : '0;
      wf_level[link] <= 10'(fifo[link].size());
    end
  end

  // fill

  int       next_stripe = 100;
  bit       fill_active = 0;
  int       fill_half_now = 0, fill_stripe_now = 0, fill_rows = 0, fill_words = 0, fill_count = 0;
  pattern_e fill_pattern = PAT_RANDOM;
  int       link_words [2];
  bit       hold_active = 0, hold_seen = 0;
  int       hold_half = 0;
  longint   hold_start = 0, hold_end = 0;

  task automatic begin_fill(int half, int rows, int words, pattern_e kind, bit expect_clear = 0);
    @(posedge clk);
    fill_half         <= 1'(half);
    fill_min_stripe   <= 16'(next_stripe);
    fill_stripe_words <= 7'(words);
    fill_start        <= 1'b1;
    fill_half_now   = half;
    fill_stripe_now = next_stripe;
    fill_rows       = rows;
    fill_words      = words;
    fill_pattern    = kind;
    fill_count      = 0;
    link_words      = '{0, 0};
    next_stripe++;
    forget_half(half);
    if (expect_clear) begin
      hold_active = 1;
      hold_seen   = 0;
      hold_half   = half;
      hold_start  = cycle;
    end
    @(posedge clk);
    fill_start  <= 1'b0;
    fill_active = 1;
  endtask

  function automatic void put_word(int link, int row, int column);
    rx_data_t     body;
    logic [107:0] data;
    data        = pattern(fill_pattern, fill_stripe_now, row, column, fill_words);
    body.stripe = 16'(fill_stripe_now);
    body.row    = 15'(row);
    body.column = 6'(column);
    body.addr   = 20'(row * fill_words + column);
    body.data   = data;
    source[link].push_back('{kind: RX_DATA, body: body});
    ref_store[fill_half_now][row] ^= contribution(column, data);
    set_intended(fill_half_now, row * fill_words + column, data);
    link_words[link]++;
    fill_count++;
  endfunction

  function automatic void put_row(int link, int row, bit reverse = 0);
    for (int c = 0; c < fill_words; c++) put_word(link, row, reverse ? fill_words - 1 - c : c);
  endfunction

  function automatic rx_word_t info_word(rx_kind_e kind, int tiles, int words);
    rx_info_t body;
    body         = '0;
    body.stripe  = 16'(fill_stripe_now);
    body.crc_ok  = 1'b1;
    body.tiles   = 32'(tiles);
    body.rows    = 16'(fill_rows);
    body.words   = 16'(words);
    body.row_end = 17'(fill_rows);
    return '{kind: kind, body: body};
  endfunction

  // One tile word a link closes the tile counts, and both end-of-stripe
  // words close the fill.
  function automatic void end_fill();
    for (int link = 0; link < 2; link++) begin
      source[link].push_back(info_word(RX_TILE, 0, link_words[link]));
      source[link].push_back(info_word(RX_EOS, 1, 0));
    end
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic links_drain(int limit = 400000);
    int waited = 0;
    while ((source[0].size() > 0 || source[1].size() > 0 || fifo[0].size() > 0 || fifo[1].size() > 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("write FIFOs not drained");
    cycles(10);
  endtask

  int half_stripe [2] = '{0, 0}, half_rows [2] = '{0, 0}, half_words [2] = '{0, 0};

  task automatic wait_fill(string name, int limit = 600000);
    int waited = 0;
    cycles(2);
    while (status.fill.state == FILL_OPEN && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    fill_active = 0;
    check(status.fill.state == FILL_COMPLETE,
          $sformatf("%s: fill state %s", name, status.fill.state.name()));
    check(int'(status.fill.words_written) == fill_count,
          $sformatf("%s: %0d words written, %0d sent", name, status.fill.words_written, fill_count));
    half_stripe[fill_half_now] = fill_stripe_now;
    half_rows[fill_half_now]   = fill_rows;
    half_words[fill_half_now]  = fill_words;
  endtask

  task automatic fill_in_tiles(int half, int rows, int words, pattern_e kind, string name, int tile_rows = 4);
    begin_fill(half, rows, words, kind);
    for (int row = 0; row < rows; row++) put_row((row / tile_rows) % 2, row);
    end_fill();
    wait_fill(name);
  endtask

  // broadcast FIFO and the exposure check

  row_word_t bc_queue [$];
  int        bc_pop_percent = 100;
  int        rows_popped = 0;
  int        bc_peak = 0;

  bit     expo_active = 0;
  int     expo_half_now = 0, expo_frames = 0, expo_row_count = 0, expo_row_ofs = 0, expo_pitch = 0;
  int     expo_words = 0, expo_rows = 0;
  int     track_frame = 0, track_row = 0, track_word = 0;
  bit     track_done = 0;
  logic [107:0] row_data [64];
  int     rows_checked = 0, zero_rows = 0;
  int     bad_rows [$], corrupted_rows [$], reference_bad_rows [$];
  int     bad_total = 0;
  bit     first_valid_model = 0;
  int     first_half_model = 0, first_row_model = 0;

  function automatic void take_broadcast(row_word_t word);
    int           stripe_row;
    logic [7:0]   signature;
    bit           corrupted, reference_bad;
    logic [107:0] expected;

    if (!expo_active || track_done) begin
      fail($sformatf("broadcast word outside an exposure (frame %0d row %0d word %0d)",
                     word.frame, word.row, word.word));
      return;
    end
    if (word.frame != 8'(track_frame) || word.row != 10'(track_row) || word.word != 6'(track_word))
      fail($sformatf("broadcast frame %0d row %0d word %0d, expected %0d %0d %0d",
                     word.frame, word.row, word.word, track_frame, track_row, track_word));
    if (word.last != (track_word == expo_words - 1))
      fail($sformatf("last flag wrong at frame %0d row %0d word %0d", track_frame, track_row, track_word));
    if (word.bad && !word.last)
      fail($sformatf("bad flag on word %0d, not the last, of frame %0d row %0d", track_word, track_frame, track_row));
    row_data[track_word] = word.data;

    if (track_word == expo_words - 1) begin
      stripe_row = track_frame * expo_pitch + expo_row_ofs + track_row;
      if (stripe_row < 0 || stripe_row >= expo_rows) begin
        zero_rows++;
        if (word.bad) fail($sformatf("bad flag on zero row %0d", stripe_row));
      end else begin
        signature = '0;
        corrupted = 0;
        for (int c = 0; c < expo_words; c++) begin
          signature ^= contribution(c, row_data[c]);
          expected = get_intended(expo_half_now, stripe_row * expo_words + c);
          if (row_data[c] !== expected) corrupted = 1;
        end
        reference_bad = signature != ref_store[expo_half_now][stripe_row];
        rows_checked++;
        if (corrupted)     corrupted_rows.push_back(stripe_row);
        if (reference_bad) reference_bad_rows.push_back(stripe_row);
        if (word.bad)      bad_rows.push_back(stripe_row);
        if (word.bad != reference_bad)
          fail($sformatf("half %0d row %0d: bad %0b, reference %0b (read %h, store %h)", expo_half_now,
                         stripe_row, word.bad, reference_bad, signature, ref_store[expo_half_now][stripe_row]));
        if (word.bad) begin
          bad_total++;
          if (!first_valid_model) begin
            first_valid_model = 1;
            first_half_model  = expo_half_now;
            first_row_model   = stripe_row;
          end
        end
      end
      track_word = 0;
      if (track_row == expo_row_count - 1) begin
        track_row = 0;
        track_frame++;
        if (track_frame == expo_frames) track_done = 1;
      end else begin
        track_row++;
      end
    end else begin
      track_word++;
    end
  endfunction

  always @(posedge clk) begin
    if (bc_wr_en && !rst) begin
      if (bc_queue.size() >= 512) fail("broadcast FIFO written while full");
      take_broadcast(bc_wr_data);
      bc_queue.push_back(bc_wr_data);
      if (bc_queue.size() > bc_peak) bc_peak = bc_queue.size();
    end
    if (bc_queue.size() > 0 && $urandom_range(99) < bc_pop_percent) begin
      row_word_t word;
      word = bc_queue.pop_front();
      if (word.last) rows_popped++;
    end
    bc_level <= 10'(bc_queue.size() > 1023 ? 1023 : bc_queue.size());
    bc_full  <= bc_queue.size() >= 512;
    released <= 24'(rows_popped);
  end

  task automatic start_expo(int half, int frames, int row_count, int row_ofs, int pitch_rows);
    @(posedge clk);
    bc_queue.delete();
    rows_popped = 0;
    expo_half_now  = half;
    expo_frames    = frames;
    expo_row_count = row_count;
    expo_row_ofs   = row_ofs;
    expo_pitch     = pitch_rows;
    expo_words     = half_words[half];
    expo_rows      = half_rows[half];
    track_frame = 0;
    track_row   = 0;
    track_word  = 0;
    track_done  = 0;
    rows_checked = 0;
    zero_rows    = 0;
    bad_rows.delete();
    corrupted_rows.delete();
    reference_bad_rows.delete();
    expo_params             <= '0;
    expo_params.stripe      <= 16'(half_stripe[half]);
    expo_params.frames      <= 8'(frames);
    expo_params.stripe_rows <= 16'(half_rows[half]);
    expo_params.y0          <= '0;
    expo_params.pitch       <= 40'(longint'(pitch_rows) << 24);
    expo_params.row_ofs     <= 16'(row_ofs);
    expo_params.row_count   <= 11'(row_count);
    expo_half               <= 1'(half);
    stripe_words            <= 7'(half_words[half]);
    expo_start              <= 1'b1;
    @(posedge clk);
    expo_start  <= 1'b0;
    expo_active = 1;
  endtask

  task automatic wait_expo(string name, int limit = 2000000);
    int waited = 0;
    while (!(track_done && !status.expo.busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!track_done) fail($sformatf("%s: exposure stuck at frame %0d row %0d word %0d", name,
                                    track_frame, track_row, track_word));
    cycles(40);
    expo_active = 0;
    $display("%s: %0d rows checked, %0d zero rows, %0d bad, %0d with wrong data, in %0d cycles",
             name, rows_checked, zero_rows, bad_rows.size(), corrupted_rows.size(), waited);
  endtask

  task automatic stop_expo(int half = -1);
    @(posedge clk);
    expo_stop      <= 1'b1;
    expo_stop_half <= 1'(half < 0 ? expo_half_now : half);
    @(posedge clk);
    expo_stop   <= 1'b0;
    expo_active = 0;
  endtask

  task automatic expose_all(int half, string name);
    int rows, frames, count;
    rows   = half_rows[half];
    count  = rows > 1024 ? 1024 : rows;
    frames = (rows + count - 1) / count;
    start_expo(half, frames, count, 0, count);
    wait_expo(name);
  endtask

  // status at rest and the first-failure register

  int ack_sent = 0;

  task automatic check_status(string name);
    check(status.check.errors == 16'(bad_total),
          $sformatf("%s: errors %0d, %0d bad rows broadcast since reset", name, status.check.errors, bad_total));
    check(status.check.first_valid == first_valid_model,
          $sformatf("%s: first_valid %0b, expected %0b", name, status.check.first_valid, first_valid_model));
    if (first_valid_model && status.check.first_valid)
      check(status.check.first_half == 1'(first_half_model) && status.check.first_row == 15'(first_row_model),
            $sformatf("%s: first failure half %0d row %0d, expected half %0d row %0d", name,
                      status.check.first_half, status.check.first_row, first_half_model, first_row_model));
    check(status.check.ack_seq == 2'(ack_sent),
          $sformatf("%s: ack_seq %0d, %0d acks sent", name, status.check.ack_seq, ack_sent));
  endtask

  longint ack_pulse_cycle = 0;

  task automatic pulse_ack();
    @(posedge clk);
    check_ack <= 1'b1;
    ack_pulse_cycle = cycle;
    ack_sent++;
    @(posedge clk);
    check_ack <= 1'b0;
  endtask

  task automatic ack_at_rest();
    pulse_ack();
    first_valid_model = 0;
    cycles(10);
  endtask

  function automatic bit same_rows(int got [$], int want [$]);
    if (got.size() != want.size()) return 0;
    foreach (got[i]) if (got[i] != want[i]) return 0;
    return 1;
  endfunction

  function automatic string rows_text(int rows [$]);
    string text;
    text = "";
    foreach (rows[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", rows[i])};
    return text == "" ? "none" : text;
  endfunction

  // monitors

  logic [1:0]  clearing_was = '0;
  longint      clear_rise [2] = '{0, 0};
  int          clears_seen [2] = '{0, 0};
  int          clear_length_last [2] = '{0, 0};
  int          clear_lengths [$];
  longint      errors_edge = -1, ack_edge = -1;
  logic [15:0] errors_was = '0;
  logic [1:0]  ack_seq_was = '0;
  int          taken_in_clear = 0;
  int          stub_flips_was = 0;
  longint      flip_edge = -1;

  always @(posedge clk) begin
    if (rst) begin
      clearing_was = '0;
      errors_was   = '0;
      ack_seq_was  = '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (status.check.clearing[half] && !clearing_was[half]) begin
          clear_rise[half] = cycle;
          clears_seen[half]++;
        end
        if (!status.check.clearing[half] && clearing_was[half]) begin
          clear_length_last[half] = int'(cycle - clear_rise[half]);
          clear_lengths.push_back(clear_length_last[half]);
        end
      end
      clearing_was = status.check.clearing;

      // no word for a fill whose store clears
      if (fill_active && status.fill.state == FILL_OPEN && status.check.clearing[fill_half_now] && wf_rd_en != '0)
        fail($sformatf("word taken while store %0d clears", fill_half_now));
      if (fill_active && status.check.clearing[!fill_half_now] && wf_rd_en != '0) taken_in_clear++;
      if (hold_active) begin
        if (status.check.clearing[hold_half]) hold_seen = 1;
        if (wf_rd_en != '0 && cycle > hold_start + 1)
          fail($sformatf("word taken after fill_start before store %0d was cleared", hold_half));
        if (!hold_seen && cycle > hold_start + 8) begin
          fail($sformatf("store %0d clear not shown within 8 cycles of fill_start", hold_half));
          hold_active = 0;
        end
        if (hold_seen && !status.check.clearing[hold_half]) begin
          hold_active = 0;
          hold_end    = cycle;
        end
      end

      // the store being read is never cleared
      if (expo_active && status.expo.busy && status.check.clearing[expo_half_now])
        fail($sformatf("store %0d clears while its exposure reads", expo_half_now));

      if (status.check.errors != errors_was) errors_edge = cycle;
      if (status.check.ack_seq != ack_seq_was) ack_edge = cycle;
      errors_was  = status.check.errors;
      ack_seq_was = status.check.ack_seq;

      if (sram.flips_done != stub_flips_was) flip_edge = cycle;
      stub_flips_was = sram.flips_done;
    end
  end

  // cases

  task automatic begin_case(string name);
    case_name          = name;
    case_errors        = 0;
    stub_errors_before = sram.errors;
    $display("--- case %s", name);
  endtask

  task automatic end_case();
    sram.disarm();
    if (sram.errors != stub_errors_before)
      fail($sformatf("%0d SRAM bus errors", sram.errors - stub_errors_before));
    case_names.push_back(case_name);
    case_failures.push_back(case_errors);
    $display("%s case %s", case_errors == 0 ? "PASS" : "FAIL", case_name);
    case_name = "between cases";
  endtask

  // planted errors: +plant=<case> flips one read bit in a case that expects no bad row
  string plant = "";

  task automatic plant_flip(string name, int half, int row);
    if (plant == name) begin
      sram.arm_flip({1'(half), 20'(row * half_words[half] + 1)}, 108'd1 << 40);
      $display("planted: one read bit flipped in half %0d row %0d", half, row);
    end
  endtask

  task automatic expect_clean(string name);
    check(bad_rows.size() == 0, $sformatf("%s: bad rows %s", name, rows_text(bad_rows)));
    check(corrupted_rows.size() == 0, $sformatf("%s: rows read back wrong %s", name, rows_text(corrupted_rows)));
  endtask

  task automatic reset_domain(int length = 4);
    @(posedge clk);
    rst <= 1'b1;
    for (int link = 0; link < 2; link++) begin
      source[link].delete();
      fifo[link].delete();
    end
    expo_active = 0;
    fill_active = 0;
    hold_active = 0;
    cycles(length);
    bc_queue.delete();
    rows_popped = 0;
    bad_total = 0;
    first_valid_model = 0;
    ack_sent = 0;
    rst <= 1'b0;
    @(posedge clk);
  endtask

  localparam int W = 58;

  initial begin
    int     half, base;
    int     want [$];
    longint flip_to_error, ack_latency;
    int     held_count;
    int     escape_columns [$];
    int     order [$];
    logic [107:0] partner;
    logic [15:0] errors_start;

    void'($value$plusargs("break_reference=%s", break_reference));
    void'($value$plusargs("plant=%s", plant));
    if (break_reference != "") $display("reference broken: %s", break_reference);
    build_weights();

    #1;
    rst = 1;
    cycles(4);
    rst <= 0;
    cycles(2);

    // after the reset both stores clear before the first fill
    begin_case("reset_clear");
    cycles(4);
    check(status.check.clearing == 2'b11, $sformatf("clearing %b after reset", status.check.clearing));
    check(status.check.errors == 0 && !status.check.first_valid && status.check.ack_seq == 0,
          "check counters not cleared by reset");
    cycles(2120);
    check(status.check.clearing == 2'b00, "stores still clearing 2,120 cycles after reset");
    end_case();

    // 1: rows in order, windows overlapping and reaching past both ends
    begin_case("1_row_order");
    link_gap = '{3, 3};
    fill_in_tiles(0, 40, W, PAT_RANDOM, "fill");
    plant_flip(case_name, 0, 9);
    start_expo(0, 4, 16, -3, 10);
    wait_expo("expose");
    expect_clean("expose");
    check(rows_checked == 58 && zero_rows == 6, "rows checked or zero rows miscounted");

    // a slow reader fills the broadcast FIFO, so reads wait for room
    fill_in_tiles(1, 40, W, PAT_RANDOM, "fill");
    bc_pop_percent = 15;
    bc_peak = 0;
    start_expo(1, 2, 40, 0, 0);
    wait_expo("expose with a slow reader");
    bc_pop_percent = 100;
    expect_clean("expose with a slow reader");
    $display("broadcast FIFO peak level %0d", bc_peak);
    check(bc_peak > 400, "broadcast FIFO never filled");
    check_status("after");
    end_case();

    // 2: interleaved rows, row change every cycle, same row in a row, reverse columns
    begin_case("2_interleave");
    link_gap = '{0, 0};
    same_row_pairs = 0;
    row_change_pairs = 0;
    alternations = 0;
    begin_fill(1, 72, 16, PAT_RANDOM);
    // two rows word by word
    for (int pair = 0; pair < 4; pair++)
      for (int c = 0; c < 16; c++) begin
        put_word(0, 2 * pair, c);
        put_word(1, 2 * pair + 1, c);
      end
    links_drain();
    // one-word tiles, each in a new row
    for (int c = 0; c < 16; c++)
      for (int r = 0; r < 8; r++) begin
        put_word(0, 8 + r, c);
        put_word(1, 16 + r, c);
      end
    links_drain();
    // one link, same row in consecutive cycles, columns reversed
    for (int row = 24; row < 32; row++) put_row(0, row, 1);
    links_drain();
    // three rows at a time, shuffled over both links
    for (int group = 0; group < 8; group++) begin
      order.delete();
      for (int k = 0; k < 48; k++) order.push_back(k);
      order.shuffle();
      foreach (order[k]) put_word($urandom_range(1), 32 + 3 * group + order[k] / 16, order[k] % 16);
    end
    links_drain();
    // two links, each its own rows, reversed
    for (int r = 0; r < 8; r++) begin
      for (int c = 15; c >= 0; c--) begin
        put_word(0, 56 + r, c);
        put_word(1, 64 + r, c);
      end
    end
    end_fill();
    wait_fill("fill");
    $display("words taken: %0d, same row in consecutive cycles %0d, row changed %0d, A-B-A %0d",
             words_taken, same_row_pairs, row_change_pairs, alternations);
    check(same_row_pairs > 100 && row_change_pairs > 300 && alternations > 100,
          "interleavings not seen on the write FIFO reads");

    // half 1 read while half 0 fills, so the writes come in bursts
    begin_fill(0, 64, 16, PAT_RANDOM);
    for (int row = 0; row < 64; row += 2)
      for (int c = 0; c < 16; c++) begin
        put_word(0, row, c);
        put_word(1, row + 1, 15 - c);
      end
    end_fill();
    plant_flip(case_name, 1, 30);
    expose_all(1, "expose half 1 against writes");
    expect_clean("expose half 1 against writes");
    check(rows_checked == 72, "half 1 not read in full");
    wait_fill("fill against reads");
    expose_all(0, "expose half 0");
    expect_clean("expose half 0");

    // the fill's last word is in row 0, the first row checked
    begin_fill(1, 24, 16, PAT_RANDOM);
    for (int row = 23; row >= 0; row--) put_row(row % 2, row, 1);
    end_fill();
    wait_fill("fill ending in row 0");
    start_expo(1, 1, 24, 0, 24);
    wait_expo("expose straight after the close");
    expect_clean("expose straight after the close");
    check_status("after");
    end_case();

    // 3: one bit flipped in one read word
    begin_case("3_bit_flip");
    link_gap = '{3, 3};
    fill_in_tiles(1, 12, W, PAT_RANDOM, "fill");
    base = sram.flips_done;
    sram.arm_flip({1'b1, 20'(5 * W + 20)}, 108'd1 << 77);
    start_expo(1, 1, 12, 0, 12);
    wait_expo("expose");
    check(sram.flips_done == base + 1 || sram.faults_off, "flip not applied");
    want = '{5};
    check(same_rows(bad_rows, want), $sformatf("bad rows %s, expected 5", rows_text(bad_rows)));
    check(status.check.errors == 1, $sformatf("errors %0d, expected 1", status.check.errors));
    check(status.check.first_valid && status.check.first_half && status.check.first_row == 15'd5,
          $sformatf("first failure valid %0b half %0d row %0d, expected 1 1 5", status.check.first_valid,
                    status.check.first_half, status.check.first_row));
    check_status("after");
    ack_at_rest();
    check_status("after ack");
    end_case();

    // 4: stuck data line, uniform field and vertical lines
    begin_case("4_stuck_line");
    fill_in_tiles(0, 8, W, PAT_UNIFORM, "fill uniform");
    sram.set_stuck(1, 5, 0);
    expose_all(0, "uniform field, DQ5 stuck at 0");
    sram.set_stuck(0, 0, 0);
    want = '{0, 1, 2, 3, 4, 5, 6, 7};
    check(same_rows(bad_rows, want) && same_rows(corrupted_rows, want),
          $sformatf("uniform: bad rows %s, wrong rows %s", rows_text(bad_rows), rows_text(corrupted_rows)));
    check(first_valid_model && first_row_model == 0 && first_half_model == 0, "uniform: first failure");
    check_status("uniform");
    ack_at_rest();

    fill_in_tiles(1, 8, W, PAT_LINES, "fill lines");
    sram.set_stuck(1, 5, 0);
    expose_all(1, "vertical lines, DQ5 stuck at 0");
    sram.set_stuck(0, 0, 0);
    check(same_rows(bad_rows, want) && same_rows(corrupted_rows, want),
          $sformatf("lines at 0: bad rows %s, wrong rows %s", rows_text(bad_rows), rows_text(corrupted_rows)));
    check_status("lines at 0");
    ack_at_rest();

    fill_in_tiles(0, 8, W, PAT_LINES, "fill lines");
    sram.set_stuck(1, 40, 1);
    expose_all(0, "vertical lines, DQ40 stuck at 1");
    sram.set_stuck(0, 0, 0);
    check(same_rows(bad_rows, want) && same_rows(corrupted_rows, want),
          $sformatf("lines at 1: bad rows %s, wrong rows %s", rows_text(bad_rows), rows_text(corrupted_rows)));
    check(sram.stuck_hits > 0 || sram.faults_off, "stuck line never changed a bit");
    check_status("lines at 1");
    ack_at_rest();
    end_case();

    // 5: one slice captured a cycle late
    begin_case("5_late_slice");
    fill_in_tiles(1, 8, W, PAT_FRAMED, "fill uniform");
    sram.set_late(1, 1);
    expose_all(1, "uniform field with margins, slice 1 late");
    sram.set_late(0, 0);
    check(same_rows(bad_rows, want) && same_rows(corrupted_rows, want),
          $sformatf("uniform: bad rows %s, wrong rows %s", rows_text(bad_rows), rows_text(corrupted_rows)));
    check_status("uniform");
    ack_at_rest();

    fill_in_tiles(0, 8, W, PAT_LINES, "fill lines");
    sram.set_late(1, 0);
    expose_all(0, "vertical lines, slice 0 late");
    sram.set_late(0, 0);
    check(same_rows(bad_rows, want) && same_rows(corrupted_rows, want),
          $sformatf("lines: bad rows %s, wrong rows %s", rows_text(bad_rows), rows_text(corrupted_rows)));
    check(sram.late_hits > 0 || sram.faults_off, "late slice never changed a bit");
    check_status("lines");
    ack_at_rest();
    end_case();

    // 6: a write that does not land
    begin_case("6_lost_write");
    base = sram.drops_done;
    sram.arm_drop({1'b1, 20'(3 * W + 10)});
    fill_in_tiles(1, 8, W, PAT_RANDOM, "fill");
    check(sram.drops_done == base + 1 || sram.faults_off, "write not dropped");
    expose_all(1, "expose");
    want = '{3};
    check(same_rows(bad_rows, want), $sformatf("bad rows %s, expected 3", rows_text(bad_rows)));
    check(first_valid_model && first_row_model == 3 && first_half_model == 1, "first failure");
    check_status("after");
    ack_at_rest();
    end_case();

    // 7: first failure held, cleared by check_ack only
    begin_case("7_first_failure");
    fill_in_tiles(0, 8, 8, PAT_RANDOM, "fill");
    sram.arm_flip({1'b0, 20'(2 * 8 + 7)}, 108'd1 << 3);
    sram.arm_flip({1'b0, 20'(5 * 8 + 7)}, 108'd1 << 90);
    expose_all(0, "two failures");
    want = '{2, 5};
    check(same_rows(bad_rows, want), $sformatf("bad rows %s, expected 2 5", rows_text(bad_rows)));
    check(status.check.first_valid && status.check.first_row == 15'd2 && !status.check.first_half,
          "first failure not held through the second");
    check_status("two failures");

    fill_in_tiles(1, 8, 8, PAT_RANDOM, "clean fill");
    expose_all(1, "clean stripe");
    expect_clean("clean stripe");
    check(status.check.first_valid && status.check.first_row == 15'd2 && !status.check.first_half,
          "first failure lost without check_ack");
    check_status("clean stripe");

    pulse_ack();
    cycles(10);
    ack_latency = ack_edge - ack_pulse_cycle;
    first_valid_model = 0;
    check(!status.check.first_valid, "first_valid still set after check_ack");
    check_status("after ack");

    fill_in_tiles(0, 8, 8, PAT_RANDOM, "fill");
    sram.arm_flip({1'b0, 20'(4 * 8 + 7)}, 108'd1 << 60);
    expose_all(0, "next failure");
    flip_to_error = errors_edge - flip_edge;
    check(status.check.first_valid && status.check.first_row == 15'd4 && !status.check.first_half,
          "next failure not held after the ack");
    check_status("next failure");
    $display("flip to errors %0d cycles, check_ack to ack_seq %0d cycles", flip_to_error, ack_latency);

    // The ack is timed against the second failure of a stripe, from
    // flip_to_error and ack_latency, and each run is judged by the cycles in
    // which errors and ack_seq were seen to change.
    held_count = 0;
    for (int delta = -3; delta <= 3; delta++) begin
      int  wait_cycles, flips_before;
      longint failure_edge, first_failure_edge, gap;
      half = (delta + 3) % 2;
      fill_in_tiles(half, 6, 8, PAT_RANDOM, "fill");
      sram.arm_flip({1'(half), 20'(1 * 8 + 7)}, 108'd1 << 11);
      sram.arm_flip({1'(half), 20'(4 * 8 + 7)}, 108'd1 << 99);
      flips_before = sram.flips_done;
      wait_cycles  = int'(flip_to_error - ack_latency) + delta;
      if (wait_cycles < 0) wait_cycles = 0;
      fork
        begin
          int waited;
          waited = 0;
          while (sram.flips_done < flips_before + 2 && waited < 100000) begin
            @(posedge clk);
            waited++;
          end
          cycles(wait_cycles);
          pulse_ack();
        end
      join_none
      first_failure_edge = -1;
      errors_start = status.check.errors;
      start_expo(half, 1, 6, 0, 6);
      while (!track_done) begin
        @(posedge clk);
        if (status.check.errors == errors_start + 1 && first_failure_edge < 0) first_failure_edge = errors_edge;
      end
      wait_expo($sformatf("ack offset %0d", delta));
      failure_edge = errors_edge;
      gap = ack_edge - failure_edge;
      want = '{1, 4};
      check(same_rows(bad_rows, want), $sformatf("offset %0d: bad rows %s", delta, rows_text(bad_rows)));
      check(first_failure_edge < ack_edge, $sformatf("offset %0d: ack came before the first failure", delta));
      if (gap <= 0) begin
        first_valid_model = 1;
        first_half_model  = half;
        first_row_model   = 4;
      end else begin
        first_valid_model = 0;
      end
      if (gap == 0) held_count++;
      $display("ack offset %0d: ack_seq changed %0d cycles after errors, first_valid %0b row %0d", delta, gap,
               status.check.first_valid, status.check.first_row);
      check_status($sformatf("ack offset %0d", delta));
    end
    check(held_count > 0, "no run had the failure and the ack in the same cycle");
    if (first_valid_model) ack_at_rest();
    end_case();

    // 8: stores cleared between a long, a short and a long stripe in one half
    begin_case("8_long_short_long");
    link_gap = '{0, 0};
    fill_in_tiles(0, 32768, 2, PAT_RANDOM, "fill long", 64);
    expose_all(0, "expose long");
    expect_clean("expose long");
    fill_in_tiles(0, 40, 16, PAT_RANDOM, "fill short");
    expose_all(0, "expose short");
    expect_clean("expose short");
    fill_in_tiles(0, 32768, 2, PAT_RANDOM, "fill long again", 64);
    plant_flip(case_name, 0, 30000);
    expose_all(0, "expose long again");
    expect_clean("expose long again");
    check(rows_checked == 32768, "long stripe not read in full");

    // a stopped exposure clears its store too
    fill_in_tiles(1, 64, 8, PAT_RANDOM, "fill stopped");
    start_expo(1, 1, 64, 0, 64);
    while (rows_checked < 20) @(posedge clk);
    base = clears_seen[1];
    stop_expo();
    cycles(200);
    check(clears_seen[1] == base + 1, "no clear after expo_stop");
    fill_in_tiles(1, 64, 8, PAT_RANDOM, "fill after stop");
    expose_all(1, "expose after stop");
    expect_clean("expose after stop");

    // a half filled and never read, as a stripe swapped in dark, clears on expo_stop
    fill_in_tiles(0, 16, 8, PAT_RANDOM, "fill never read");
    base = clears_seen[0];
    stop_expo(0);
    cycles(16);
    check(clears_seen[0] == base + 1, "no clear after expo_stop of a half never read");
    while (status.check.clearing[0]) @(posedge clk);
    check_status("after");
    end_case();

    // 9: a fill waits for its store to clear
    begin_case("9_fill_during_clear");
    link_gap = '{0, 0};
    fill_in_tiles(1, 16, 16, PAT_RANDOM, "fill");
    base = clears_seen[1];
    expose_all(1, "expose");
    while (!status.check.clearing[1] && clears_seen[1] == base) @(posedge clk);
    check(status.check.clearing[1], "store 1 not clearing after its exposure");
    // another half's fill goes on during the clear
    taken_in_clear = 0;
    fill_in_tiles(0, 8, 16, PAT_RANDOM, "fill other half");
    check(status.check.clearing[1], "store 1 clear ended before the fill of half 1");
    check(taken_in_clear > 0, "no word taken for half 0 while store 1 cleared");
    begin_fill(1, 16, 16, PAT_RANDOM, 1);
    for (int row = 0; row < 16; row++) put_row(row % 2, row);
    end_fill();
    while (hold_active) @(posedge clk);
    $display("fill of half 1 waited %0d cycles for the clear", hold_end - hold_start);
    wait_fill("fill after clear");
    expose_all(1, "expose");
    expect_clean("expose");

    // a restarted fill clears its store first
    begin_fill(0, 16, 16, PAT_RANDOM, 1);
    for (int row = 0; row < 8; row++) put_row(row % 2, row);
    while (hold_active) @(posedge clk);
    links_drain();
    begin_fill(0, 16, 16, PAT_RANDOM, 1);
    for (int row = 0; row < 16; row++) put_row(row % 2, row);
    end_fill();
    while (hold_active) @(posedge clk);
    wait_fill("restarted fill");
    plant_flip(case_name, 0, 7);
    expose_all(0, "expose restarted");
    expect_clean("expose restarted");
    check_status("after");
    end_case();

    // 10: an sram reset clears both stores
    begin_case("10_sram_reset");
    link_gap = '{0, 0};
    fill_in_tiles(1, 64, 16, PAT_RANDOM, "fill half 1");
    begin_fill(0, 64, 16, PAT_RANDOM);
    for (int row = 0; row < 64; row++) put_row(row % 2, row);
    end_fill();
    start_expo(1, 1, 64, 0, 64);
    cycles(400);
    check(expo_active && fill_active && status.expo.busy && status.fill.state == FILL_OPEN,
          "reset not during a fill and an exposure");
    reset_domain();
    cycles(3);
    check(status.check.clearing == 2'b11, $sformatf("clearing %b after the reset", status.check.clearing));
    check(status.check.errors == 0 && !status.check.first_valid && status.check.ack_seq == 0,
          "counters not cleared by the reset");
    fill_in_tiles(0, 64, 16, PAT_RANDOM, "fill half 0 after reset");
    fill_in_tiles(1, 64, 16, PAT_RANDOM, "fill half 1 after reset");
    plant_flip(case_name, 1, 50);
    expose_all(0, "expose half 0");
    expect_clean("expose half 0");
    expose_all(1, "expose half 1");
    expect_clean("expose half 1");
    check_status("after");
    end_case();

    // 11: an error pattern that the specification says escapes
    begin_case("11_escape");
    fill_in_tiles(1, 4, 16, PAT_RANDOM, "fill");
    escape_columns = '{0, 2, 3, 4, 8};
    foreach (escape_columns[k]) sram.arm_flip({1'b1, 20'(2 * 16 + escape_columns[k])}, 108'h5 << 50);
    // the same error in columns 0, 2, 3 and 4 alone is caught
    for (int k = 0; k < 4; k++) sram.arm_flip({1'b1, 20'(1 * 16 + escape_columns[k])}, 108'h5 << 50);
    // Two words of row 3 with errors that cancel under the reference. It
    // escapes only if the RTL's CRC, weights and field are bit for bit the
    // reference's.
    partner = cancelling_error(5, 108'd1 << 100, 11);
    check(partner != '0, "no cancelling error found");
    $display("designed escape: bit 100 in column 5 and %h in column 11", partner);
    sram.arm_flip({1'b1, 20'(3 * 16 + 5)}, 108'd1 << 100);
    sram.arm_flip({1'b1, 20'(3 * 16 + 11)}, partner);
    expose_all(1, "expose");
    want = '{1};
    check(same_rows(bad_rows, want), $sformatf("bad rows %s, expected 1", rows_text(bad_rows)));
    want = '{1, 2, 3};
    check(same_rows(corrupted_rows, want), $sformatf("rows read back wrong %s, expected 1 2 3", rows_text(corrupted_rows)));
    want = '{1};
    check(same_rows(reference_bad_rows, want), $sformatf("reference flags rows %s, expected 1", rows_text(reference_bad_rows)));
    if (case_errors == 0) begin
      notes.push_back("expected escape: the same error in columns 0, 2, 3, 4 and 8 of row 2 passed the check");
      notes.push_back("expected escape: two errors of row 3 that cancel under the reference passed the check");
    end
    check_status("after");
    if (first_valid_model) ack_at_rest();
    end_case();

    // every clear shown for the specification's 2,048 cycles, plus the wait for reads in flight
    begin_case("clear_length");
    check(clear_lengths.size() > 20, $sformatf("only %0d clears seen", clear_lengths.size()));
    clear_lengths.sort();
    if (clear_lengths.size() > 0) begin
      $display("%0d clears, shown for %0d to %0d cycles", clear_lengths.size(), clear_lengths[0],
               clear_lengths[clear_lengths.size() - 1]);
      check(clear_lengths[0] >= 2048 && clear_lengths[clear_lengths.size() - 1] <= 2048 + 64,
            $sformatf("clears shown for %0d to %0d cycles", clear_lengths[0], clear_lengths[clear_lengths.size() - 1]));
    end
    end_case();

    finish_run();
  end

  task automatic finish_run();
    int failed;
    failed = 0;
    $display("--- summary, READ_LATENCY %0d", READ_LATENCY);
    foreach (case_names[i]) begin
      $display("  %-22s %s (%0d errors)", case_names[i], case_failures[i] == 0 ? "pass" : "FAIL", case_failures[i]);
      if (case_failures[i] != 0) failed++;
    end
    foreach (notes[i]) $display("  note: %s", notes[i]);
    $display("sram: %0d reads, %0d writes, %0d bus errors", sram.reads, sram.writes, sram.errors);
    if (failed == 0) begin
      $display("PASS tb_sbuf_data, READ_LATENCY %0d: %0d cases", READ_LATENCY, case_names.size());
      $finish;
    end else begin
      $display("FAIL tb_sbuf_data, READ_LATENCY %0d: %0d of %0d cases failed", READ_LATENCY, failed,
               case_names.size());
      $fatal(1, "tb_sbuf_data failed");
    end
  endtask

  initial begin
    #100ms;
    $display("FAIL tb_sbuf_data: timeout in case %s", case_name);
    $fatal(1, "timeout");
  end

endmodule
