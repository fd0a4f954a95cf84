// Developer testbench for sbuf_ctrl

module sbuf_tb #(
  parameter int READ_LATENCY = 5
);
  import slm_pkg::*;
  import sbuf_pkg::*;

  localparam int SW = 58;
  localparam int ROWS = 48;
  localparam int TILE_ROWS = 4;

  // clocks
  logic clk = 0, rx_clk = 0, pix_clk = 0;
  always #3.75 clk = !clk;
  always #4.1667 rx_clk = !rx_clk;
  always #6.6667 pix_clk = !pix_clk;

  // resets rise after time 0 so that the asynchronous resets see an edge
  logic rst = 0, rx_rst = 0, pix_rst = 0, bc_clear = 0;

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // DUT

  logic [1:0]     wf_empty, wf_rd_en;
  rx_word_t       wf_data [2];
  logic [9:0]     wf_level [2];
  logic           fill_start = 0, fill_half = 0, fill_open = 1;
  logic [15:0]    fill_min_stripe = 0;
  logic           expo_start = 0, expo_half = 0, expo_stop = 0, expo_stop_half = 0;
  logic           check_ack = 0;
  stripe_params_t expo_params = '0;
  logic [23:0]    released;
  logic           bc_wr_en, bc_full;
  row_word_t      bc_wr_data;
  logic [9:0]     bc_level;
  logic [20:0]    sram_addr;
  logic           sram_ce_n, sram_we_n, sram_adv_n, sram_oe_n;
  logic [107:0]   dq_out, dq_in;
  logic [2:0]     dq_oe;
  sbuf_status_t   status;

  sbuf_ctrl #(.READ_LATENCY(READ_LATENCY)) dut (
    .clk, .rst, .stripe_words(7'(SW)), .fill_stripe_words(7'(SW)),
    .wf_empty, .wf_data, .wf_rd_en, .wf_level,
    .fill_start, .fill_half, .fill_open, .fill_min_stripe,
    .expo_start, .expo_params, .expo_half, .expo_stop, .expo_stop_half, .released, .check_ack,
    .bc_wr_en, .bc_wr_data, .bc_full, .bc_level,
    .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_n, .sram_oe_n,
    .dq_out, .dq_oe, .dq_in,
    .status
  );

  sbuf_sram_stub #(.PIPELINE(READ_LATENCY - 4)) sram (.clk, .rst, .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_n, .sram_oe_n,
                       .dq_out, .dq_oe, .dq_in);

  // link FIFOs

  logic     link_wr_en [2] = '{0, 0};
  rx_word_t link_wr_data [2];
  logic     link_full [2];
  rx_word_t link_queue [2][$];
  int       link_gap [2] = '{5, 5};

  for (genvar link = 0; link < 2; link++) begin : g_link
    logic [9:0] wr_level_unused;
    logic       empty;

    cdc_fifo #(.WIDTH(RX_WORD_BITS), .ADDR_BITS(9), .WR_STAGE(1), .FULL_REG(1), .EMPTY_REG(1)) u_fifo (
      .wr_clk(rx_clk), .wr_clr(rx_rst), .wr_en(link_wr_en[link]), .wr_data(link_wr_data[link]),
      .wr_full(link_full[link]), .wr_level(wr_level_unused),
      .rd_clk(clk), .rd_clr(rst), .rd_en(wf_rd_en[link]), .rd_data(wf_data[link]),
      .rd_empty(empty), .rd_level(wf_level[link])
    );

    assign wf_empty[link] = empty;

    int gap_left = 0;

    always @(posedge rx_clk) begin
      if (!(link_wr_en[link] && link_full[link])) begin
        if (gap_left > 0) begin
          gap_left--;
          link_wr_en[link] <= 1'b0;
        end else if (link_queue[link].size() > 0) begin
          link_wr_en[link]   <= 1'b1;
          link_wr_data[link] <= link_queue[link].pop_front();
          gap_left = link_gap[link];
        end else begin
          link_wr_en[link] <= 1'b0;
        end
      end
    end
  end

  // broadcast FIFO and row credit

  logic      bc_rd_en = 0, bc_empty;
  row_word_t bc_rd_data;
  logic [9:0] bc_rd_level_unused;
  logic [23:0] released_pix = 0;

  cdc_fifo #(.WIDTH(ROW_WORD_BITS), .ADDR_BITS(9), .OUT_DEPTH(3), .OUTREG(0), .WR_STAGE(1), .FULL_REG(1)) u_bc (
    .wr_clk(clk), .wr_clr(rst || bc_clear), .wr_en(bc_wr_en), .wr_data(bc_wr_data),
    .wr_full(bc_full), .wr_level(bc_level),
    .rd_clk(pix_clk), .rd_clr(pix_rst || bc_clear), .rd_en(bc_rd_en), .rd_data(bc_rd_data),
    .rd_empty(bc_empty), .rd_level(bc_rd_level_unused)
  );

  cdc_count #(.WIDTH(24)) u_credit (
    .src_clk(pix_clk), .src_clr(pix_rst || bc_clear), .src_count(released_pix),
    .dst_clk(clk), .dst_clr(rst || bc_clear), .dst_count(released)
  );

  // stripe contents

  function automatic logic [107:0] pattern(int stripe, int addr);
    logic [63:0] hash;
    hash = 64'(stripe) * 64'h9E3779B97F4A7C15 ^ 64'(addr) * 64'hC2B2AE3D27D4EB4F;
    hash ^= hash >> 29;
    return {stripe[11:0], addr[19:0], hash[63:0], hash[43:32] ^ 12'hA5A};
  endfunction

  function automatic rx_word_t data_word(int stripe, int addr);
    rx_data_t body;
    body.stripe = 16'(stripe);
    body.row    = 15'(addr / SW);
    body.column = 6'(addr % SW);
    body.addr   = 20'(addr);
    body.data   = pattern(stripe, addr);
    return '{kind: RX_DATA, body: body};
  endfunction

  function automatic rx_word_t info_word(rx_kind_e kind, int stripe, bit crc_ok, longint tiles,
                                         int rows, int words);
    rx_info_t body;
    body        = '0;
    body.stripe = 16'(stripe);
    body.crc_ok = crc_ok;
    body.tiles  = 32'(tiles);
    body.rows   = 16'(rows);
    body.words  = 16'(words);
    return '{kind: kind, body: body};
  endfunction

  // Tile t holds rows t*TILE_ROWS.. and goes on link t mod 2
  task automatic queue_tiles(int stripe, int first_tile, int last_tile, int bad_crc_tile = -1);
    for (int tile = first_tile; tile <= last_tile; tile++) begin
      int link = tile % 2;
      for (int row = tile * TILE_ROWS; row < (tile + 1) * TILE_ROWS && row < ROWS; row++)
        for (int w = 0; w < SW; w++) link_queue[link].push_back(data_word(stripe, row * SW + w));
      link_queue[link].push_back(info_word(RX_TILE, stripe, tile != bad_crc_tile, 0, 0, TILE_ROWS * SW));
    end
  endtask

  localparam int TILES = (ROWS + TILE_ROWS - 1) / TILE_ROWS;

  task automatic queue_eos(int stripe, int tiles_adjust = 0, int rows = ROWS);
    for (int link = 0; link < 2; link++)
      link_queue[link].push_back(info_word(RX_EOS, stripe, 1'b1,
                                           (TILES + 1 - link) / 2 + (link == 0 ? tiles_adjust : 0), rows, 0));
  endtask

  task automatic queue_stripe(int stripe);
    queue_tiles(stripe, 0, TILES - 1);
    queue_eos(stripe);
  endtask

  // sram-domain control

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A fill of a half that was filled and not exposed since first clears its
  // signatures, 2,048 cycles. The links of this bench run far above the
  // real line rate and would fill their FIFOs meanwhile, so we wait.
  task automatic start_fill(int stripe_min, bit half, bit wait_clear = 1);
    @(posedge clk);
    fill_min_stripe <= 16'(stripe_min);
    fill_half       <= half;
    fill_start      <= 1'b1;
    @(posedge clk);
    fill_start <= 1'b0;
    cycles(2);
    while (wait_clear && status.check.clearing[half]) @(posedge clk);
  endtask

  task automatic wait_closed(fill_state_e expected, string name, int limit = 200000);
    int waited = 0;
    while (status.fill.state == FILL_OPEN && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (status.fill.state != expected)
      fail($sformatf("%s: fill state %s, expected %s", name, status.fill.state.name(), expected.name()));
    else
      $display("%s: %s after %0d cycles, written %0d, dropped %0d, late %0b", name,
               status.fill.state.name(), waited, status.fill.words_written,
               status.fill.dropped_words, status.fill.late_stripe);
  endtask

  task automatic links_drain(int limit = 400000);
    int waited = 0;
    while ((link_queue[0].size() > 0 || link_queue[1].size() > 0 || wf_empty != 2'b11) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    cycles(20);
  endtask

  // lane stand-in

  int  lane_frames, lane_row_count, lane_stripe_rows, lane_stripe;
  int  lane_ws [256];
  int  lane_frame, lane_row, lane_word, lane_rows_done;
  bit  lane_active = 0, lane_done = 0;
  int  lane_hold = 4;            // rows kept back from release
  int  lane_pause_period = 0;    // release pauses, 0 for none
  int  lane_freeze = 0;          // pix cycles without release at the start
  int  lane_pop_percent = 100;
  int  lane_words = 0;
  int  bad_words = 0;

  // planted read fault, one bit of one read
  int  flip_row = -1, flip_word = 0, flip_bit = 0;
  bit  flip_seen = 0, flip_passed = 0;
  longint pix_cycle = 0;

  always @(posedge pix_clk) begin
    pix_cycle++;

    // the FIFO's clear acts at this edge, so a word popped now is dropped
    if (bc_rd_en && !bc_empty && !pix_rst && !bc_clear) begin
      row_word_t got;
      int        stripe_row, sequence_number;
      logic [107:0] expected;

      got = bc_rd_data;
      if (!lane_active || lane_done) begin
        fail("lane: word outside an exposure");
      end else begin
        stripe_row      = lane_ws[lane_frame] + lane_row;
        sequence_number = lane_frame * lane_row_count + lane_row;
        expected = (stripe_row < 0 || stripe_row >= lane_stripe_rows) ? '0 :
                   pattern(lane_stripe, stripe_row * SW + lane_word);
        if (flip_seen && stripe_row == flip_row && lane_word == flip_word && !flip_passed) begin
          expected[flip_bit] = !expected[flip_bit];
          flip_passed = 1;
        end
        if (got.bad) begin
          bad_words++;
          if (!(flip_seen && stripe_row == flip_row && lane_word == SW - 1))
            fail($sformatf("lane: bad flag at frame %0d row %0d (stripe row %0d) word %0d",
                           lane_frame, lane_row, stripe_row, lane_word));
        end
        if (got.frame != 8'(lane_frame) || got.row != 10'(lane_row) || got.word != 6'(lane_word))
          fail($sformatf("lane: got frame %0d row %0d word %0d, expected %0d %0d %0d",
                         got.frame, got.row, got.word, lane_frame, lane_row, lane_word));
        if (got.first != (lane_row == 0 && lane_word == 0) || got.last != (lane_word == SW - 1))
          fail($sformatf("lane: first/last wrong at frame %0d row %0d word %0d", lane_frame, lane_row, lane_word));
        if (got.data != expected)
          fail($sformatf("lane: data wrong at frame %0d row %0d (stripe row %0d) word %0d: %h, expected %h",
                         lane_frame, lane_row, stripe_row, lane_word, got.data, expected));
        if (sequence_number >= released_pix + 64)
          fail($sformatf("lane: row %0d arrived with only %0d released", sequence_number, released_pix));
        lane_words++;

        if (lane_word == SW - 1) begin
          lane_word = 0;
          lane_rows_done++;
          if (lane_row == lane_row_count - 1) begin
            lane_row = 0;
            lane_frame++;
            if (lane_frame == lane_frames) lane_done = 1;
          end else begin
            lane_row++;
          end
        end else begin
          lane_word++;
        end
      end
    end

    bc_rd_en <= lane_active && ($urandom_range(99) < lane_pop_percent);

    // release lags the rows received, with optional pauses
    if (lane_active) begin
      bit paused;
      int target;
      paused = lane_pause_period != 0 && (pix_cycle % lane_pause_period) < lane_pause_period / 2;
      if (lane_freeze > 0) begin
        paused = 1;
        lane_freeze--;
      end
      target = lane_done ? lane_rows_done : lane_rows_done - lane_hold;
      if (!paused && int'(released_pix) < target) released_pix <= released_pix + 1'b1;
    end
  end

  function automatic int floor_div24(longint value);
    return int'(value >>> 24);
  endfunction

  task automatic start_exposure(int stripe, bit half, int frames, int row_count, int row_ofs,
                                longint y0, longint pitch);
    // clear the crossing as at a stripe start
    @(posedge clk);
    bc_clear <= 1'b1;
    lane_active = 0;
    cycles(8);
    released_pix = 0;
    lane_frames      = frames;
    lane_row_count   = row_count;
    lane_stripe_rows = ROWS;
    lane_stripe      = stripe;
    for (int k = 0; k < frames; k++) lane_ws[k] = floor_div24(y0 + k * pitch) + row_ofs;
    lane_frame = 0; lane_row = 0; lane_word = 0; lane_rows_done = 0; lane_done = 0; lane_words = 0;
    @(posedge clk);
    bc_clear <= 1'b0;
    cycles(8);
    lane_active = 1;
    expo_params.stripe      <= 16'(stripe);
    expo_params.frames      <= 8'(frames);
    expo_params.stripe_rows <= 16'(ROWS);
    expo_params.y0          <= 40'(y0);
    expo_params.pitch       <= 40'(pitch);
    expo_params.row_ofs     <= 16'(row_ofs);
    expo_params.row_count   <= 11'(row_count);
    expo_half               <= half;
    expo_start              <= 1'b1;
    credit_waits = 0;
    @(posedge clk);
    expo_start <= 1'b0;
  endtask

  task automatic wait_exposure(string name, int limit = 400000);
    int waited = 0;
    while (!lane_done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!lane_done) fail($sformatf("%s: exposure stuck at frame %0d row %0d word %0d", name,
                                   lane_frame, lane_row, lane_word));
    else $display("%s: %0d frames, %0d words checked in %0d cycles, %0d cycles waiting for credit",
                  name, lane_frames, lane_words, waited, credit_waits);
    cycles(20);
    if (status.expo.rows_sent != 24'(lane_frames * lane_row_count))
      fail($sformatf("%s: rows_sent %0d", name, status.expo.rows_sent));
    if (status.expo.busy) fail($sformatf("%s: still busy", name));
    if (status.expo.bc_overflow) fail($sformatf("%s: broadcast FIFO overflow", name));
  endtask

  // monitors

  int peak_level = 0;
  int queue_peak = 0;
  int queue_fill;
  int credit_waits = 0;
  bit after_stop = 0;
  int words_after_stop = 0;

  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles = rst ? reset_cycles + 1 : 0;
    if (reset_cycles > 1) begin
      if (!sram_ce_n || dq_oe != 0 || bc_wr_en || wf_rd_en != 0)
        fail($sformatf("activity during reset: ce_n %b dq_oe %b bc_wr_en %b wf_rd_en %b",
                       sram_ce_n, dq_oe, bc_wr_en, wf_rd_en));
    end else if (!rst) begin
      // entries in the queue RAM, including the push the arbiter has not counted yet
      queue_fill = int'(dut.queue_count) + int'(dut.u_rx.queue_push);
      if (queue_fill > queue_peak) queue_peak = queue_fill;
      if (dut.u_rows.gen == 2'd3 && dut.u_rows.settled && !dut.u_rows.credit) credit_waits++;
      if (wf_level[0] > peak_level) peak_level = wf_level[0];
      if (wf_level[1] > peak_level) peak_level = wf_level[1];
      if (bc_wr_en && bc_full) fail("broadcast FIFO written while full");
      if (after_stop && bc_wr_en) words_after_stop++;
      if (queue_fill > 15) fail($sformatf("write queue overrun, %0d entries", queue_fill));
    end
  end

  task automatic check(bit condition, string message);
    if (!condition) fail(message);
  endtask

  // test sequence

  localparam longint ROW = 64'd1 << 24;

  initial begin
    int dropped_before;

    #1;
    rst      = 1;
    rx_rst   = 1;
    pix_rst  = 1;
    bc_clear = 1;
    cycles(4);
    rx_rst  <= 0;
    pix_rst <= 0;
    rst     <= 0;
    bc_clear <= 0;
    cycles(10);

    // reception of stripe 100 into half 0, with stale words of 99 ahead of it
    start_fill(100, 0);
    for (int i = 0; i < 3; i++) link_queue[0].push_back(data_word(99, i));
    queue_stripe(100);
    wait_closed(FILL_COMPLETE, "fill 100");
    check(status.fill.stripe == 100 && status.fill.stripe_valid, "fill 100: stripe number");
    check(status.fill.words_written == ROWS * SW, "fill 100: words written");
    check(status.fill.dropped_words == 3, "fill 100: dropped words");
    check(status.fill.tiles_ok[0] == TILES / 2 && status.fill.tiles_ok[1] == TILES / 2, "fill 100: tiles");
    check(status.fill.eos_seen == 2'b11, "fill 100: eos seen");

    // exposure of 100 with credit stalls while 101 fills half 1 at line rate
    peak_level = 0;
    start_fill(101, 1);
    queue_stripe(101);
    lane_hold = 4;
    lane_pause_period = 3000;
    lane_freeze = 6000;
    lane_pop_percent = 100;
    start_exposure(100, 0, 4, 24, -4, -(ROW / 2), ROW * 47 / 4);
    wait_exposure("expose 100");
    check(credit_waits > 0, "expose 100: no credit stall seen");
    wait_closed(FILL_COMPLETE, "fill 101 during exposure");
    $display("peak write-FIFO level at line rate during exposure: %0d (status %0d)",
             peak_level, status.fill.peak_level);
    check(status.fill.peak_level == 10'(peak_level), "peak level status");

    // close cases into half 0 while 101 is exposed, with a stop and restart
    lane_pause_period = 0;
    lane_hold = 2;
    lane_pop_percent = 70;
    start_exposure(101, 1, 3, 30, -2, 53 * ROW / 10, ROW * 96 / 10);

    start_fill(102, 0);
    queue_tiles(102, 0, 3);
    links_drain();
    link_queue[1].push_back(data_word(103, 0));
    wait_closed(FILL_INCOMPLETE, "later stripe");
    queue_tiles(102, 4, 5);
    links_drain();
    check(status.fill.late_stripe, "later stripe: flag");
    check(status.fill.dropped_words == 1 + 2 * TILE_ROWS * SW, "later stripe: dropped words");

    cycles(300);
    @(posedge clk);
    expo_stop <= 1;
    expo_stop_half <= 1;
    @(posedge clk);
    expo_stop <= 0;
    after_stop = 1;
    cycles(200);
    after_stop = 0;
    check(words_after_stop == 0, $sformatf("stop: %0d words after expo_stop", words_after_stop));
    check(!status.expo.busy, "stop: still busy");

    // The stop cleared half 1's signatures, so 101 is filled again first,
    // and the fill waits for the clear
    start_fill(101, 1, 0);
    cycles(2);
    check(status.check.clearing[1] && wf_rd_en == '0, "stop: half 1 not clearing at its fill");
    queue_stripe(101);
    wait_closed(FILL_COMPLETE, "fill 101 after stop");
    start_exposure(101, 1, 3, 30, -2, 53 * ROW / 10, ROW * 96 / 10);

    start_fill(103, 0);
    queue_tiles(103, 0, 3);
    links_drain();
    @(posedge clk);
    fill_open <= 0;
    wait_closed(FILL_INCOMPLETE, "fill_open low");
    check(!status.fill.late_stripe, "fill_open low: late flag");
    check(status.fill.words_written == 4 * TILE_ROWS * SW, "fill_open low: words written");
    dropped_before = status.fill.dropped_words;
    link_queue[0].push_back(data_word(103, 7));
    links_drain();
    check(status.fill.dropped_words == dropped_before + 1, "fill_open low: word after close not dropped");
    fill_open <= 1;

    start_fill(105, 0);
    queue_tiles(105, 0, TILES - 1);
    queue_eos(105, 1);
    wait_closed(FILL_INCOMPLETE, "tile count mismatch");

    start_fill(106, 0);
    queue_tiles(106, 0, TILES - 1);
    queue_eos(106, 0, ROWS - 1);
    wait_closed(FILL_INCOMPLETE, "word count mismatch");

    start_fill(107, 0);
    queue_tiles(107, 0, TILES - 1, 5);
    queue_eos(107, 0);
    wait_closed(FILL_INCOMPLETE, "tile CRC error");
    check(status.fill.crc_errors[1] == 1 && status.fill.tiles_ok[1] == TILES / 2 - 1, "tile CRC error: counts");

    start_fill(108, 0);
    queue_tiles(108, 0, TILES - 1);
    link_queue[0].push_back(info_word(RX_ERR, 0, 0, 0, 0, 0));
    queue_eos(108, 0);
    wait_closed(FILL_INCOMPLETE, "link error");
    check(status.fill.link_errors[0] == 1, "link error: count");

    // serial-number compare across the wrap
    start_fill(16'hFFFE, 0);
    link_queue[0].push_back(data_word(16'hFFF0, 0));
    queue_stripe(1);
    wait_closed(FILL_COMPLETE, "wrapped stripe number");
    check(status.fill.stripe == 1 && status.fill.dropped_words == 1, "wrapped stripe number: counts");

    wait_exposure("expose 101 after restart");

    // the end of the exposure cleared half 1
    start_fill(101, 1);
    queue_stripe(101);
    wait_closed(FILL_COMPLETE, "fill 101 again");

    // both write FIFOs filling during read bursts
    peak_level = 0;
    link_gap = '{1, 1};
    lane_hold = 0;
    lane_pop_percent = 100;
    start_fill(110, 0);
    queue_stripe(110);
    start_exposure(101, 1, 6, 48, 0, 0, 0);
    wait_closed(FILL_COMPLETE, "fill 110 at 120 M words/s");
    $display("peak write-FIFO level at 120 M words/s during reads: %0d", peak_level);
    check(peak_level < 512 && !status.fill.overflow, "write priority: FIFO reached full");
    wait_exposure("expose 101 under write pressure");

    // every word of 110
    link_gap = '{5, 5};
    start_exposure(110, 0, 1, ROWS, 0, 0, 0);
    wait_exposure("expose 110");

    // reset of the sram domain and its crossings during a fill and an exposure
    start_fill(110, 0);
    queue_stripe(110);
    wait_closed(FILL_COMPLETE, "fill 110 again");
    check(status.check.errors == 0 && !status.check.first_valid && bad_words == 0,
          $sformatf("row check: %0d errors, %0d bad words before the reset", status.check.errors, bad_words));
    start_fill(120, 1);
    queue_stripe(120);
    start_exposure(110, 0, 2, ROWS, 0, 0, 0);
    cycles(3000);
    rst      <= 1;
    rx_rst   <= 1;
    bc_clear <= 1;
    lane_active = 0;
    link_queue[0].delete();
    link_queue[1].delete();
    cycles(20);
    check(status.fill.state == FILL_IDLE && !status.expo.busy, "reset: status not cleared");
    rx_rst   <= 0;
    bc_clear <= 0;
    rst      <= 0;
    start_fill(121, 1);
    queue_stripe(121);
    wait_closed(FILL_COMPLETE, "fill 121 straight after reset");
    start_exposure(121, 1, 2, 30, -3, 0, ROW * 15);
    wait_exposure("expose 121");
    check(status.check.errors == 0 && !status.check.first_valid && bad_words == 0,
          $sformatf("row check: %0d errors, %0d bad words after the reset", status.check.errors, bad_words));

    // Words at the full link rate, with no exposure. With link 1 slow, link
    // 0's words of one row come in consecutive cycles; with both fast, two
    // rows alternate.
    link_gap = '{0, 40};
    start_fill(123, 1);
    queue_stripe(123);
    wait_closed(FILL_COMPLETE, "fill 123, one link at full rate");
    start_exposure(123, 1, 1, ROWS, 0, 0, 0);
    wait_exposure("expose 123");
    link_gap = '{0, 0};
    start_fill(124, 0);
    queue_stripe(124);
    wait_closed(FILL_COMPLETE, "fill 124, both links at full rate");
    start_exposure(124, 0, 1, ROWS, 0, 0, 0);
    wait_exposure("expose 124");
    link_gap = '{5, 5};
    check(status.check.errors == 0 && bad_words == 0,
          $sformatf("row check: %0d errors, %0d bad words at full link rate", status.check.errors, bad_words));

    // one bit flipped in one read must fail its row and no other
    if (!$test$plusargs("no_flip")) begin
      start_fill(122, 0);
      queue_stripe(122);
      wait_closed(FILL_COMPLETE, "fill 122");
      flip_row  = 17;
      flip_word = 23;
      flip_bit  = 71;
      sram.flip_addr = 17 * SW + 23;
      sram.flip_bit  = 71;
      flip_seen = 1;
      start_exposure(122, 0, 1, ROWS, 0, 0, 0);
      wait_exposure("expose 122 with a flipped bit");
      check(flip_passed && bad_words == 1, $sformatf("flipped bit: %0d bad words", bad_words));
      check(status.check.errors == 1 && status.check.first_valid && status.check.first_half == 1'b0 &&
            status.check.first_row == 15'(flip_row),
            $sformatf("flipped bit: errors %0d first %0b half %0d row %0d", status.check.errors,
                      status.check.first_valid, status.check.first_half, status.check.first_row));
      @(posedge clk);
      check_ack <= 1'b1;
      @(posedge clk);
      check_ack <= 1'b0;
      cycles(2);
      check(!status.check.first_valid && status.check.ack_seq == 2'd1 && status.check.errors == 1,
            "check ack: first failure not released");
    end

    $display("sram: %0d reads, %0d writes, %0d turnarounds, %0d bus errors, write queue peak %0d",
             sram.reads, sram.writes, sram.turnarounds, sram.errors, queue_peak);
    errors += sram.errors;
    if (errors == 0) $display("PASS sbuf_tb, READ_LATENCY %0d", READ_LATENCY);
    else             $display("FAIL sbuf_tb, READ_LATENCY %0d: %0d errors", READ_LATENCY, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL sbuf_tb: timeout");
    $finish;
  end

endmodule
