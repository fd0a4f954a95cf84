// Developer testbench of rx_link with its own input-link serializer
module tb_rx_link;
  import slm_pkg::*;
  import rx_tb_pkg::*;

  localparam logic [3:0] CAUSE_DECODE = 4'b0001;
  localparam logic [3:0] CAUSE_DESKEW = 4'b0010;
  localparam logic [3:0] CAUSE_DROP   = 4'b1000;

  typedef enum int {GOOD, BAD_CRC, BAD_SYMBOL, BAD_MARKER} fault_e;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s", $time, message);
  endfunction

  // DUT
  logic            clk, rst = 1'b1;
  logic [4:0][3:0] pair_bits = '0;
  logic [6:0]      stripe_words;
  logic            wr_en, wr_full = 1'b0, aligned;
  rx_word_t        wr_word;
  logic [15:0]     code_errors, crc_errors, tiles, eos_packets, dropped_words;

  rx_link dut (.*);

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // Encoded symbol slots across the pairs. Verilator 5.046 mixes up the
  // queues of an array of queues and ref arguments bound to array elements,
  // so the slots are kept in one queue and the disparity goes through a copy.
  logic [4:0][9:0] stream [$];
  bit              disparity [5];

  function automatic logic [9:0] encode_pair(int p, logic [7:0] value, bit k);
    bit rd = disparity[p];
    logic [9:0] symbol = encode(value, k, rd);
    disparity[p] = rd;
    return symbol;
  endfunction

  rx_word_t   expected [$];
  int         last_stripe = 0;

  int sent_tiles = 0, sent_eos = 0, sent_crc_errors = 0, sent_code_errors = 0;

  // Every expected word carries its packet, so that the monitor can pick up
  // again at a packet start after a reset, and the counts sent before each
  // packet are kept for the same reason.
  int packet = -1;
  int expected_packet [$];
  bit expected_first [$];
  int counts_before [$][4];

  function automatic void next_packet();
    packet++;
    counts_before.push_back('{sent_tiles, sent_eos, sent_crc_errors, sent_code_errors});
  endfunction

  function automatic void expect_word(rx_word_t word);
    expected_first.push_back(expected_packet.size() == 0 || expected_packet[$] != packet);
    expected_packet.push_back(packet);
    expected.push_back(word);
  endfunction

  function automatic rx_word_t pop_expected();
    void'(expected_packet.pop_front());
    void'(expected_first.pop_front());
    return expected.pop_front();
  endfunction

  task automatic idle(int slots);
    logic [4:0][9:0] slot;
    repeat (slots) begin
      for (int p = 0; p < 5; p++) slot[p] = encode_pair(p, K28_5, 1'b1);
      stream.push_back(slot);
    end
  endtask

  // A spoiled symbol must not form a comma with its neighbours, or the pair
  // would realign instead of seeing one code error
  function automatic bit makes_comma(logic [9:0] previous, logic [9:0] symbol, logic [9:0] following);
    logic [29:0] bits = {following, symbol, previous};
    for (int offset = 1; offset < 20; offset++)
      if (offset != 10 && (bits[offset +: 10] == 10'b0101111100 || bits[offset +: 10] == 10'b1010000011))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic rx_word_t info(rx_kind_e kind, int stripe, bit crc_ok, logic [31:0] tile_count,
                                    int rows, int words, logic [3:0] cause, bit column_over = 1'b0,
                                    int row_end = 0);
    rx_info_t body;
    body.stripe      = 16'(stripe);
    body.crc_ok      = crc_ok;
    body.tiles       = tile_count;
    body.rows        = 16'(rows);
    body.words       = 16'(words);
    body.column_over = column_over;
    body.row_end     = 17'(row_end);
    body.spare       = 45'(cause);
    return '{kind: kind, body: body};
  endfunction

  // Stripe the packet over the pairs behind a start code and return the
  // packet slot of a spoiled symbol, or -1
  function automatic int send(logic [7:0] start_code, logic [7:0] bytes[$], fault_e fault);
    logic [4:0][9:0] coded [$];
    logic [4:0][9:0] slot;
    int slots = (bytes.size() + 4) / 5;
    int spoiled_slot = -1;

    for (int p = 0; p < 5; p++) slot[p] = encode_pair(p, start_code, 1'b1);
    coded.push_back(slot);
    for (int s = 0; s < slots; s++) begin
      for (int p = 0; p < 5; p++)
        if (5 * s + p < bytes.size()) slot[p] = encode_pair(p, bytes[5 * s + p], 1'b0);
        else                          slot[p] = encode_pair(p, K28_5, 1'b1);
      coded.push_back(slot);
    end

    // Coded row r holds packet slot r-1, and the next row is always there. A
    // row is changed by copy, because Verilator cannot assign into a part of
    // a queue element.
    if (fault == BAD_MARKER)
      for (int p = 0; p < 5 && spoiled_slot < 0; p++)
        if (!makes_comma(stream[$][p], spoil(coded[0][p]), coded[1][p])) begin
          slot = coded[0];
          slot[p] = spoil(slot[p]);
          coded[0] = slot;
          spoiled_slot = 0;
        end
    if (fault == BAD_SYMBOL)
      for (int attempt = 0; attempt < 1000 && spoiled_slot < 0; attempt++) begin
        int index = $urandom_range(bytes.size() - 1);
        int row = index / 5 + 1, p = index % 5;
        if (row + 1 < coded.size() && spoilable(bytes[index]) &&
            !makes_comma(coded[row - 1][p], spoil(coded[row][p]), coded[row + 1][p])) begin
          slot = coded[row];
          slot[p] = spoil(slot[p]);
          coded[row] = slot;
          spoiled_slot = row - 1;
        end
      end
    if (fault inside {BAD_MARKER, BAD_SYMBOL} && spoiled_slot < 0) $fatal(1, "no symbol to spoil");

    foreach (coded[r]) stream.push_back(coded[r]);
    return spoiled_slot;
  endfunction

  task automatic send_tile(int stripe, int first_col, int width, int first_row, int rows,
                           int tile_number, fault_e fault);
    logic [7:0]   bytes[$];
    logic [107:0] words[$];
    logic [31:0]  crc;
    int           spoiled_slot, count;

    next_packet();

    bytes = {8'(stripe), 8'(stripe >> 8), 8'(first_col), 8'(width), 8'(first_row),
             8'(first_row >> 8), 8'(rows), 8'(rows >> 8), 8'(tile_number), 8'(tile_number >> 8)};
    for (int i = 0; i < width * rows; i++) begin
      logic [111:0] wide = {4'h0, 108'({$urandom, $urandom, $urandom, $urandom})};
      for (int b = 0; b < 14; b++) bytes.push_back(wide[8*b +: 8]);
    end
    crc = crc32(bytes);
    for (int b = 0; b < 4; b++) bytes.push_back(crc[8*b +: 8]);
    if (fault == BAD_CRC) begin
      int index = $urandom_range(bytes.size() - 1, 10);
      bytes[index] ^= 8'(1 << $urandom_range(7));
    end
    for (int i = 0; i < width * rows; i++) begin
      logic [111:0] wide;
      for (int b = 0; b < 14; b++) wide[8*b +: 8] = bytes[10 + 14 * i + b];
      words.push_back(wide[107:0]);
    end

    spoiled_slot = send(K27_7, bytes, fault);

    // words whose last byte lies before the spoiled slot are already out
    count = width * rows;
    if (fault == BAD_SYMBOL)
      for (int i = 0; i < width * rows; i++)
        if ((23 + 14 * i) / 5 >= spoiled_slot) begin
          count = i;
          break;
        end
    if (fault != BAD_MARKER)
      for (int i = 0; i < count; i++) begin
        int row = first_row + i / width;
        int col = first_col + i % width;
        expect_word('{kind: RX_DATA, body: rx_data_t'{stripe: 16'(stripe), row: 15'(row), column: 6'(col),
                             addr: 20'(row * int'(stripe_words) + col), data: words[i]}});
      end

    case (fault)
      GOOD, BAD_CRC: begin
        expect_word(info(RX_TILE, stripe, fault == GOOD, 32'(tile_number), rows, width * rows, '0,
                         first_col + width > int'(stripe_words), first_row + rows));
        last_stripe = stripe;
        sent_tiles++;
        sent_crc_errors += int'(fault == BAD_CRC);
      end
      BAD_SYMBOL: begin
        if (spoiled_slot > 0) last_stripe = stripe;
        expect_word(info(RX_ERR, last_stripe, 1'b0, '0, 0, 0, CAUSE_DECODE));
        sent_code_errors++;
      end
      BAD_MARKER: begin
        expect_word(info(RX_ERR, last_stripe, 1'b0, '0, 0, 0, CAUSE_DESKEW));
        sent_code_errors++;
      end
    endcase
  endtask

  task automatic send_eos(int stripe, int tile_count, int rows, fault_e fault);
    logic [7:0]  bytes[$];
    logic [31:0] crc;
    int          spoiled_slot;

    next_packet();

    bytes = {8'(stripe), 8'(stripe >> 8), 8'(tile_count), 8'(tile_count >> 8), 8'(tile_count >> 16),
             8'(tile_count >> 24), 8'(rows), 8'(rows >> 8), 8'h00, 8'h00};
    crc = crc32(bytes);
    for (int b = 0; b < 4; b++) bytes.push_back(crc[8*b +: 8]);
    if (fault == BAD_CRC) begin
      int index = $urandom_range(13);
      bytes[index] ^= 8'(1 << $urandom_range(7));
    end

    spoiled_slot = send(K29_7, bytes, fault);

    case (fault)
      GOOD, BAD_CRC: begin
        expect_word(info(RX_EOS, {bytes[1], bytes[0]}, fault == GOOD,
                                {bytes[5], bytes[4], bytes[3], bytes[2]}, {bytes[7], bytes[6]}, 0, '0));
        last_stripe = {bytes[1], bytes[0]};
        sent_eos++;
        sent_crc_errors += int'(fault == BAD_CRC);
      end
      BAD_SYMBOL: begin
        if (spoiled_slot > 0) last_stripe = stripe;
        expect_word(info(RX_ERR, last_stripe, 1'b0, '0, 0, 0, CAUSE_DECODE));
        sent_code_errors++;
      end
      BAD_MARKER: begin
        expect_word(info(RX_ERR, last_stripe, 1'b0, '0, 0, 0, CAUSE_DESKEW));
        sent_code_errors++;
      end
    endcase
  endtask

  // Serializer: each pair delayed by its own number of bits, then cut into
  // groups of four. The wire is one queue of bit columns across the pairs,
  // for the reason above, and every pair is padded with idle symbols to a
  // common length. The link keeps running through a reset in mid-traffic.
  logic [4:0] wire_bits [$];
  bit         streaming = 1'b0;

  task automatic serialize(int delay[5]);
    bit         line [$];
    int         length;
    logic [9:0] symbol;

    length = 10 * stream.size() + 1200;
    for (int p = 0; p < 5; p++) begin
      line.delete();
      repeat (delay[p]) line.push_back(1'b0);
      for (int i = 0; i < stream.size(); i++)
        for (int b = 0; b < 10; b++) line.push_back(stream[i][p][b]);
      while (line.size() < length) begin
        symbol = encode_pair(p, K28_5, 1'b1);
        for (int b = 0; b < 10; b++) line.push_back(symbol[b]);
      end
      if (p == 0) repeat (length) wire_bits.push_back('0);
      for (int t = 0; t < length; t++) wire_bits[t][p] = line[t];
    end
    while (wire_bits.size() % 4 != 0) void'(wire_bits.pop_back());
  endtask

  always @(negedge clk)
    if (streaming && wire_bits.size() >= 4)
      for (int b = 0; b < 4; b++) begin
        logic [4:0] column;
        column = wire_bits.pop_front();
        for (int p = 0; p < 5; p++) pair_bits[p][b] = column[p];
      end

  // FIFO full: rare long bursts and single cycles
  int full_left = 0;
  bit allow_full = 1'b1;

  always @(negedge clk) begin
    if (full_left > 0) full_left--;
    else if (allow_full && $urandom_range(399) == 0) full_left = $urandom_range(80, 1);
    else if (allow_full && $urandom_range(99) == 0) full_left = 1;
    wr_full = full_left > 0;
  end

  // Monitor: every written or refused word is compared in order. Words dropped
  // while a notice is pending never show, so the notice count accounts for them.
  int accounted = 0, notified = 0, written = 0, refused = 0;
  logic [3:0] drop_causes = '0;
  int drop_stripe = 0;

  function automatic string show(rx_word_t word);
    rx_info_t body = word.body;
    if (word.kind == RX_DATA) return $sformatf("DATA %p", rx_data_t'(word.body));
    return $sformatf("%s stripe %h crc_ok %0d tiles %0h rows %0d words %0d cause %h", word.kind.name(),
                     body.stripe, body.crc_ok, body.tiles, body.rows, body.words, body.spare[3:0]);
  endfunction

  function automatic void drop_expected();
    rx_word_t word;
    if (expected.size() == 0) begin
      fail("drop with nothing expected");
      return;
    end
    word = pop_expected();
    if (word.kind == RX_ERR) drop_causes |= word.body[3:0];
    drop_stripe = int'(word.body[$bits(word.body)-1 -: 16]);
  endfunction

  // After a reset in mid-traffic the output must pick up again at the start
  // of a later packet; error words in between are not compared.
  bit resync = 1'b0;
  int first_packet = 0;

  always @(posedge clk)
    if (rst && wr_en) begin
      fail("write during reset");
    end else if (!rst && wr_en && resync) begin
      if (wr_word.kind != RX_ERR) begin
        while (expected.size() != 0 && !(expected_first[0] && expected[0] == wr_word))
          void'(pop_expected());
        if (expected.size() == 0) begin
          fail($sformatf("no packet start matches %s after the reset", show(wr_word)));
        end else begin
          first_packet = expected_packet[0];
          resync = 1'b0;
          void'(pop_expected());
          written++;
        end
      end
    end else if (!rst && wr_en) begin
      automatic rx_info_t body = wr_word.body;
      if (wr_word.kind == RX_ERR && body.spare[3]) begin
        for (int i = accounted; i < int'(body.words); i++) drop_expected();
        accounted = int'(body.words);
        if (body.spare[3:0] != (drop_causes | CAUSE_DROP)) fail($sformatf("notice cause %h", body.spare[3:0]));
        if (int'(body.stripe) != drop_stripe) fail($sformatf("notice stripe %h", body.stripe));
        if (!wr_full) begin
          notified += accounted;
          accounted = 0;
          drop_causes = '0;
        end
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected %s", show(wr_word)));
      end else begin
        automatic rx_word_t want = expected[0];
        if (wr_word != want) fail($sformatf("got %s, expected %s", show(wr_word), show(want)));
        if (wr_full) begin
          drop_expected();
          accounted++;
          refused++;
        end else begin
          void'(pop_expected());
          if (accounted != 0) fail("word written after a drop and before its notice");
          written++;
        end
      end
    end

  // Test sequence
  initial begin
    automatic int seed = 1, packets = 300, base, tile_number = 0, stripe = 0, sw = 58, reset_at = 0;
    automatic int back_to_back = 0;
    int counts[4];
    int delay[5];

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("packets=%d", packets));
    void'($urandom(seed));
    if (!$value$plusargs("stripe_words=%d", sw)) sw = $urandom_range(64, 1);
    stripe_words = 7'(sw);

    base = $urandom_range(9);
    foreach (delay[p]) delay[p] = base + $urandom_range(20);
    $display("seed %0d, stripe_words %0d, pair delays %p bits", seed, sw, delay);

    stripe = $urandom_range(16'hFFFF);
    idle(8);

    // +back_to_back=W: good one-row tiles of W words with no idle slot
    // between packets, the end of stripe right behind the last tile and
    // another tile right behind that, and the FIFO never full
    if ($value$plusargs("back_to_back=%d", back_to_back)) begin
      automatic int per_row;
      if (back_to_back < 1 || back_to_back > sw)
        $fatal(1, "+back_to_back=%0d with stripe_words %0d", back_to_back, sw);
      per_row = sw / back_to_back;
      allow_full = 1'b0;
      $display("back to back: %0d tiles of %0d words at stripe_words %0d, then an end of stripe and a tile", packets,
               back_to_back, sw);
      for (int n = 0; n < packets; n++) begin
        send_tile(stripe, (n % per_row) * back_to_back, back_to_back, n / per_row, 1, tile_number, GOOD);
        tile_number++;
      end
      send_eos(stripe, tile_number, (packets + per_row - 1) / per_row, GOOD);
      stripe = 16'(stripe + 1);
      send_tile(stripe, 0, back_to_back, 0, 1, tile_number, GOOD);
    end

    // random packets and faults
    for (int n = 0; n < packets && back_to_back == 0; n++) begin
      automatic int choice = $urandom_range(99);
      automatic fault_e fault = choice < 75 ? GOOD : choice < 84 ? BAD_CRC : choice < 95 ? BAD_SYMBOL : BAD_MARKER;
      if ($urandom_range(9) == 0) begin
        send_eos(stripe, tile_number, $urandom_range(20000), fault);
        stripe = 16'(stripe + 1);
      end else begin
        automatic int width = $urandom_range(3) == 0 ? $urandom_range(sw, 1) : $urandom_range(4, 1);
        automatic int rows = $urandom_range(4, 1);
        if ($urandom_range(29) == 0) begin
          if ($urandom_range(1)) width = 0;
          else                   rows = 0;
        end
        send_tile(stripe, $urandom_range(63), width, $urandom_range(18000), rows, tile_number, fault);
        tile_number++;
      end
      if (fault == BAD_MARKER) idle($urandom_range(12, 8));
      else if ($urandom_range(2) == 0) idle(0);
      else idle($urandom_range(6));
    end
    idle(20);
    serialize(delay);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    streaming = 1'b1;

    // optional reset in mid-traffic, with the FIFO never full around it
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      allow_full = 1'b0;
      repeat (reset_at) @(negedge clk);
      rst = 1'b1;
      accounted = 0;
      drop_causes = '0;
      repeat ($urandom_range(8, 1)) @(negedge clk);
      rst = 1'b0;
      resync = 1'b1;
    end

    while (wire_bits.size() > 1000) @(negedge clk);
    allow_full = 1'b0;
    repeat (200) @(negedge clk);

    if (expected.size() != 0) fail($sformatf("%0d words never arrived, next %s", expected.size(), show(expected[0])));
    if (accounted != 0) fail("drops without a notice");
    if (!aligned) fail("not aligned at the end");
    if (resync) fail("output never picked up after the reset");

    // counters from the first packet after a reset, or from the start
    counts = '{sent_tiles, sent_eos, sent_crc_errors, sent_code_errors};
    for (int i = 0; i < 4; i++) counts[i] -= counts_before[first_packet][i];
    if (tiles != 16'(counts[0])) fail($sformatf("tiles %0d, sent %0d", tiles, counts[0]));
    if (eos_packets != 16'(counts[1])) fail($sformatf("eos_packets %0d, sent %0d", eos_packets, counts[1]));
    if (crc_errors != 16'(counts[2])) fail($sformatf("crc_errors %0d, sent %0d", crc_errors, counts[2]));
    if (reset_at == 0 ? code_errors != 16'(counts[3]) : code_errors < 16'(counts[3]))
      fail($sformatf("code_errors %0d, sent %0d", code_errors, counts[3]));
    if (dropped_words != 16'(notified)) fail($sformatf("dropped_words %0d, notified %0d", dropped_words, notified));

    $display("%0d words written, %0d refused, %0d dropped in all; %0d tiles, %0d EOS, %0d CRC and %0d code errors%s",
             written, refused, notified, sent_tiles, sent_eos, sent_crc_errors, sent_code_errors,
             reset_at == 0 ? "" : $sformatf("; reset at cycle %0d, resumed at packet %0d", reset_at, first_packet));
    if (errors == 0) $display("PASS tb_rx_link");
    else             $display("FAIL tb_rx_link with %0d errors", errors);
    $finish;
  end

endmodule
