// sbuf_ctrl: tile bounds, row end and address sum of a fill
`timescale 1ns/1ps

module tb_sbuf_geometry;

  import slm_pkg::*;
  import sbuf_pkg::*;

  localparam int READ_LATENCY = 5;

  // Clocks and resets
  logic clk = 0, rx_clk = 0;
  always #3.75 clk = !clk;
  always #4.1667 rx_clk = !rx_clk;

  logic rst = 0, rx_rst = 0;

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("%t ERROR %s", $realtime, message);
    end
  endtask

  // DUT, with no exposure running
  logic [6:0]     stripe_words = 7'd58;
  logic [1:0]     wf_empty, wf_rd_en;
  rx_word_t       wf_data [2];
  logic [9:0]     wf_level [2];
  logic           fill_start = 0, fill_half = 0, fill_open = 1;
  logic [15:0]    fill_min_stripe = 0;
  logic           bc_wr_en;
  row_word_t      bc_wr_data;
  logic [20:0]    sram_addr;
  logic           sram_ce_n, sram_we_n, sram_adv_n, sram_oe_n;
  logic [107:0]   dq_out, dq_in;
  logic [2:0]     dq_oe;
  sbuf_status_t   status;

  sbuf_ctrl #(.READ_LATENCY(READ_LATENCY)) dut (
    .clk, .rst, .stripe_words(7'd58), .fill_stripe_words(stripe_words),
    .wf_empty, .wf_data, .wf_rd_en, .wf_level,
    .fill_start, .fill_half, .fill_open, .fill_min_stripe,
    .expo_start(1'b0), .expo_params('0), .expo_half(1'b0), .expo_stop(1'b0), .expo_stop_half(1'b0),
    .released(24'd0), .check_ack(1'b0),
    .bc_wr_en, .bc_wr_data, .bc_full(1'b0), .bc_level(10'd0),
    .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_n, .sram_oe_n,
    .dq_out, .dq_oe, .dq_in,
    .status
  );

  sbuf_sram_stub #(.PIPELINE(READ_LATENCY - 4)) sram (.clk, .rst, .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_n,
                                                      .sram_oe_n, .dq_out, .dq_oe, .dq_in);

  int bc_words = 0;

  always @(posedge clk)
    if (!rst && bc_wr_en) bc_words++;

  // Link FIFOs, fed from a queue per link
  logic     link_wr_en [2] = '{0, 0};
  rx_word_t link_wr_data [2];
  logic     link_full [2];
  rx_word_t link_queue [2][$];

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

    always @(posedge rx_clk)
      if (!(link_wr_en[link] && link_full[link])) begin
        if (link_queue[link].size() > 0) begin
          link_wr_en[link]   <= 1'b1;
          link_wr_data[link] <= link_queue[link].pop_front();
        end else begin
          link_wr_en[link] <= 1'b0;
        end
      end
  end

  // Link words as rx_deframe makes them
  function automatic rx_word_t data_word(int stripe, int row, int column, int words);
    rx_data_t body;
    int       addr;
    addr        = row * words + column;
    body.stripe = 16'(stripe);
    body.row    = 15'(row);
    body.column = 6'(column);
    body.addr   = 20'(addr);
    body.data   = {88'(stripe), 20'(addr)};
    return '{kind: RX_DATA, body: body};
  endfunction

  function automatic rx_word_t tile_word(int stripe, int words, bit column_over, int row_end);
    rx_info_t body;
    body             = '0;
    body.stripe      = 16'(stripe);
    body.crc_ok      = 1'b1;
    body.words       = 16'(words);
    body.column_over = column_over;
    body.row_end     = 17'(row_end);
    return '{kind: RX_TILE, body: body};
  endfunction

  function automatic rx_word_t eos_word(int stripe, int tiles, int rows);
    rx_info_t body;
    body        = '0;
    body.stripe = 16'(stripe);
    body.crc_ok = 1'b1;
    body.tiles  = 32'(tiles);
    body.rows   = 16'(rows);
    return '{kind: RX_EOS, body: body};
  endfunction

  // A tile covers rows and columns of the stripe. Its header may name
  // another place (header_row, header_col), and then its words go there, as
  // the receiver computes their addresses from the header. column_over and
  // row_end of -1 are taken from the header.
  typedef struct {
    int link;
    int rows;
    int width;
    int header_row;
    int header_col;
    int column_over;
    int row_end;
  } tile_t;

  tile_t tiles [$];

  // Bands of band_rows rows, each cut into two tiles side by side
  task automatic plan_stripe(int rows, int words, int band_rows);
    int left;
    tiles = {};
    left  = (words + 1) / 2;
    for (int row = 0; row < rows; row += band_rows) begin
      tiles.push_back('{link: 0, rows: band_rows, width: left, header_row: row, header_col: 0,
                        column_over: -1, row_end: -1});
      if (words > left)
        tiles.push_back('{link: 1, rows: band_rows, width: words - left, header_row: row, header_col: left,
                          column_over: -1, row_end: -1});
    end
  endtask

  // Index of the tile placed at a row and column
  function automatic int tile_at(int row, int column);
    foreach (tiles[t])
      if (tiles[t].header_row == row && tiles[t].header_col == column) return t;
    return -1;
  endfunction

  task automatic queue_stripe(int stripe, int words, int eos_rows);
    int count [2] = '{0, 0};
    foreach (tiles[t]) begin
      tile_t tile;
      int    over, row_end;
      tile = tiles[t];
      for (int i = 0; i < tile.rows; i++)
        for (int j = 0; j < tile.width; j++)
          link_queue[tile.link].push_back(data_word(stripe, tile.header_row + i, tile.header_col + j, words));
      over    = tile.column_over >= 0 ? tile.column_over : int'(tile.header_col + tile.width > words);
      row_end = tile.row_end >= 0 ? tile.row_end : tile.header_row + tile.rows;
      link_queue[tile.link].push_back(tile_word(stripe, tile.rows * tile.width, over[0], row_end));
      count[tile.link]++;
    end
    for (int link = 0; link < 2; link++) link_queue[link].push_back(eos_word(stripe, count[link], eos_rows));
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_fill(int stripe_min, int words);
    @(posedge clk);
    stripe_words    <= 7'(words);
    fill_min_stripe <= 16'(stripe_min);
    fill_half       <= !fill_half;
    fill_start      <= 1'b1;
    @(posedge clk);
    fill_start <= 1'b0;

    // Every fill here restarts a half that was filled before and never
    // exposed, so its signatures are cleared first. The links of this bench
    // run far above the real line rate and would fill their FIFOs meanwhile.
    cycles(2);
    while (status.check.clearing != 2'b00) @(posedge clk);
  endtask

  task automatic wait_closed(fill_state_e expected, bit geometry_bad, int words_written, string name);
    int waited = 0;
    while (status.fill.state == FILL_OPEN && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    check(status.fill.state == expected, $sformatf("%s: fill state %s, expected %s", name,
                                                   status.fill.state.name(), expected.name()));
    check(status.fill.geometry_bad == geometry_bad,
          $sformatf("%s: geometry_bad %0d, expected %0d", name, status.fill.geometry_bad, geometry_bad));
    check(status.fill.words_written == 24'(words_written),
          $sformatf("%s: %0d words written, expected %0d", name, status.fill.words_written, words_written));
    $display("%t %s: %s after %0d cycles, geometry_bad %0d, %0d words", $realtime, name, status.fill.state.name(),
             waited, status.fill.geometry_bad, status.fill.words_written);
  endtask

  string results [$];

  task automatic report(input string name, input int errors_before);
    string line;
    if (errors == errors_before) line = $sformatf("RESULT %-26s PASS", name);
    else line = $sformatf("RESULT %-26s FAIL (%0d errors)", name, errors - errors_before);
    results.push_back(line);
    $display("%t %s", $realtime, line);
  endtask

  int stripe = 100;


  // A correct stripe, with a stale tile ahead of it whose columns are out of bounds
  task automatic test_correct();
    int errors_at_start;
    errors_at_start = errors;
    start_fill(stripe, 58);
    link_queue[0].push_back(tile_word(stripe - 1, 4, 1, 60000));
    plan_stripe(24, 58, 4);
    queue_stripe(stripe, 58, 24);
    wait_closed(FILL_COMPLETE, 0, 24 * 58, "correct stripe");
    stripe++;
    report("correct", errors_at_start);
  endtask

  // A tile whose header puts it over the band above it. The word count and
  // every bound still match.
  task automatic test_over_another();
    int errors_at_start, t;
    errors_at_start = errors;
    start_fill(stripe, 58);
    plan_stripe(24, 58, 4);
    t = tile_at(8, 0);
    tiles[t].header_row = 4;
    queue_stripe(stripe, 58, 24);
    wait_closed(FILL_COMPLETE, 1, 24 * 58, "tile over another");
    stripe++;

    // geometry_bad belongs to one fill
    start_fill(stripe, 58);
    cycles(4);
    check(!status.fill.geometry_bad, "geometry_bad not cleared by fill_start");
    plan_stripe(24, 58, 4);
    queue_stripe(stripe, 58, 24);
    wait_closed(FILL_COMPLETE, 0, 24 * 58, "correct stripe after a failed one");
    stripe++;
    report("over_another", errors_at_start);
  endtask

  // Two equal tiles that trade places move the sum by opposite amounts and pass
  task automatic test_moves_cancel();
    int errors_at_start, a, b;
    errors_at_start = errors;
    start_fill(stripe, 58);
    plan_stripe(24, 58, 4);
    a = tile_at(8, 0);
    b = tile_at(12, 0);
    tiles[a].header_row = 12;
    tiles[b].header_row = 8;
    queue_stripe(stripe, 58, 24);
    wait_closed(FILL_COMPLETE, 0, 24 * 58, "two tiles traded");
    stripe++;
    report("moves_cancel", errors_at_start);
  endtask

  // 128 rows of 64 words. A tile of 256 words moved 4,096 words down changes
  // the sum by exactly 2^20, which only the upper part of the sum sees.
  task automatic test_sum_carry();
    int errors_at_start, t;
    errors_at_start = errors;
    start_fill(stripe, 64);
    plan_stripe(128, 64, 8);
    queue_stripe(stripe, 64, 128);
    wait_closed(FILL_COMPLETE, 0, 128 * 64, "128 rows of 64 words");
    stripe++;

    start_fill(stripe, 64);
    plan_stripe(128, 64, 8);
    t = tile_at(0, 0);
    tiles[t].header_row = 64;
    queue_stripe(stripe, 64, 128);
    wait_closed(FILL_COMPLETE, 1, 128 * 64, "tile moved by 2^20 / 256 words");
    stripe++;
    report("sum_carry", errors_at_start);
  endtask

  // Stripes one word wide
  task automatic test_one_word();
    int errors_at_start, t;
    errors_at_start = errors;
    start_fill(stripe, 1);
    plan_stripe(40, 1, 5);
    queue_stripe(stripe, 1, 40);
    wait_closed(FILL_COMPLETE, 0, 40, "40 rows of one word");
    stripe++;

    start_fill(stripe, 1);
    plan_stripe(40, 1, 5);
    t = tile_at(35, 0);
    tiles[t].header_row = 0;
    queue_stripe(stripe, 1, 40);
    wait_closed(FILL_COMPLETE, 1, 40, "one-word stripe with its last tile over its first");
    stripe++;
    report("one_word", errors_at_start);
  endtask

  // The column bound comes from the receiver in the RX_TILE word
  task automatic test_column_bit();
    int errors_at_start, t;
    errors_at_start = errors;
    start_fill(stripe, 58);
    plan_stripe(24, 58, 4);
    t = tile_at(12, 29);
    tiles[t].column_over = 1;
    queue_stripe(stripe, 58, 24);
    wait_closed(FILL_COMPLETE, 1, 24 * 58, "RX_TILE with its column bit set");
    stripe++;
    report("column_bit", errors_at_start);
  endtask

  // The highest row end against the end-of-stripe rows
  task automatic test_row_end();
    int errors_at_start, t;
    errors_at_start = errors;
    start_fill(stripe, 58);
    plan_stripe(24, 58, 4);
    t = tile_at(20, 0);
    tiles[t].row_end = 25;
    queue_stripe(stripe, 58, 24);
    wait_closed(FILL_COMPLETE, 1, 24 * 58, "row end one past the stripe rows");
    stripe++;

    // A header with its rows past the end, words placed by the header
    start_fill(stripe, 58);
    plan_stripe(24, 58, 4);
    t = tile_at(20, 29);
    tiles[t].rows = 5;
    tiles[tile_at(20, 0)].rows = 3;
    queue_stripe(stripe, 58, 24);
    wait_closed(FILL_COMPLETE, 1, 24 * 58, "tile of five rows from row 20 beside one of three");
    stripe++;
    report("row_end", errors_at_start);
  endtask

  // A fill whose word count does not match is incomplete, and its sum is not judged
  task automatic test_count_mismatch();
    int errors_at_start, t;
    errors_at_start = errors;
    start_fill(stripe, 58);
    plan_stripe(24, 58, 4);
    t = tile_at(4, 29);
    tiles.delete(t);
    queue_stripe(stripe, 58, 24);
    wait_closed(FILL_INCOMPLETE, 0, 24 * 58 - 4 * 29, "a tile missing");
    stripe++;
    report("count_mismatch", errors_at_start);
  endtask

  // The fill keeps the STRIPE_WORDS it was started with
  task automatic test_words_copy();
    int errors_at_start;
    errors_at_start = errors;
    start_fill(stripe, 58);
    cycles(10);
    stripe_words <= 7'd60;
    plan_stripe(24, 58, 4);
    queue_stripe(stripe, 58, 24);
    wait_closed(FILL_COMPLETE, 0, 24 * 58, "STRIPE_WORDS changed to 60 during a 58-word fill");
    stripe++;

    start_fill(stripe, 60);
    cycles(10);
    stripe_words <= 7'd58;
    plan_stripe(24, 58, 4);
    queue_stripe(stripe, 58, 24);
    wait_closed(FILL_INCOMPLETE, 0, 24 * 58, "58-word stripe into a fill started with 60");
    stripe++;
    report("words_copy", errors_at_start);
  endtask

  initial begin
    #1;
    rst    = 1;
    rx_rst = 1;
    cycles(4);
    rst    <= 0;
    rx_rst <= 0;
    cycles(10);

    test_correct();
    test_over_another();
    test_moves_cancel();
    test_sum_carry();
    test_one_word();
    test_column_bit();
    test_row_end();
    test_count_mismatch();
    test_words_copy();

    foreach (results[i]) $display("%s", results[i]);
    $display("sram: %0d writes, %0d bus errors", sram.writes, sram.errors);
    check(bc_words == 0, $sformatf("%0d broadcast words with no exposure", bc_words));
    check(status.check.errors == 0 && !status.check.first_valid,
          $sformatf("row check errors %0d with no exposure", status.check.errors));
    errors += sram.errors;
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
