// slm_ctrl: checked SPI words, bank marks, table holes, FLAG_ACK and stripe geometry at the swap
`timescale 1ns/1ps

module tb_ctrl_checks;

  import slm_pkg::*;
  import ctrl_pkg::*;
  import sbuf_pkg::*;

  localparam realtime STROBE_PERIOD = 50us;
  localparam int      FRAME_PIX     = 1500;
  localparam int      TRAILER_TX    = 120;
  localparam int      DEADLINE_SIM  = 2000;
  localparam int      LEAD_SIM      = 250;
  localparam int      STABLE_SIM    = 500;
  localparam logic [15:0] BANK_ROWS = 16'd4000;

  `include "ctrl_harness.svh"

  // Lane array stand-in
  bit            lane_active;
  int            lane_count;
  frame_info_t   lane_info;
  frame_params_t starts [$];
  bit            lane_to_tx;
  frame_info_t   lane_to_tx_info;

  always @(posedge clk_pix) begin
    if (rst_pix) begin
      lane_active = 0;
      pix_busy   <= 0;
    end else begin
      pix_frame_done <= 0;
      if (pix_abort) begin
        lane_active = 0;
        pix_busy   <= 0;
      end
      if (pix_frame_start) begin
        starts.push_back(pix_fp);
        lane_active = 1;
        lane_count  = 0;
        lane_info   = '{stripe: pix_fp.stripe, index: pix_fp.index, spare: '0};
        pix_busy   <= 1;
      end else if (lane_active) begin
        lane_count++;
        if (lane_count == FRAME_PIX) begin
          lane_active = 0;
          pix_busy       <= 0;
          pix_frame_done <= 1;
          lane_to_tx      = 1;
          lane_to_tx_info = lane_info;
        end
      end
    end
  end

  // Frame assembler stand-in
  int          tx_count, dark_count;
  bit          tx_sending, dark_sending;
  frame_info_t tx_frame;

  always @(posedge clk_tx) begin
    if (rst_tx) begin
      tx_image_done <= 0;
      tx_dark_done  <= 0;
      tx_aborts     <= 0;
      tx_last_info  <= '0;
      tx_busy       <= 0;
      tx_sending   = 0;
      dark_sending = 0;
      lane_to_tx   = 0;
    end else begin
      if (lane_to_tx) begin
        lane_to_tx = 0;
        tx_sending = 1;
        tx_count   = 0;
        tx_frame   = lane_to_tx_info;
      end
      if (tx_abort_req) begin
        tx_aborts <= tx_aborts + 1;
        tx_sending   = 0;
        dark_sending = 1;
        dark_count   = 0;
      end
      if (tx_dark_req) begin
        dark_sending = 1;
        dark_count   = 0;
      end
      if (tx_sending) tx_count++;
      if (dark_sending) dark_count++;
      if (tx_sending && tx_count == TRAILER_TX) begin
        tx_sending = 0;
        tx_image_done <= tx_image_done + 1;
        tx_last_info  <= tx_frame;
      end
      if (dark_sending && dark_count == 10) begin
        dark_sending = 0;
        tx_dark_done <= tx_dark_done + 1;
      end
      tx_busy <= tx_sending || dark_sending;
    end
  end

  // Stripe buffer stand-in
  // As in sbuf_rx, a fall of fill_open closes the fill only once the fill has
  // seen fill_open high. Each fill and exposure start records the STRIPE_WORDS
  // copy that comes with it.
  bit          fill_armed;
  int          fill_starts;
  logic [6:0]  fill_words [$];
  logic [6:0]  expo_words [$];

  always @(posedge clk_sram) begin
    if (rst_sram) begin
      sram_status <= '0;
      fill_armed = 0;
    end else begin
      if (sram_fill_start) begin
        fill_starts++;
        fill_armed     = sram_fill_open;
        sram_status.fill <= '0;
        sram_status.fill.state <= FILL_OPEN;
      end else if (sram_fill_open) begin
        fill_armed = 1;
      end else if (fill_armed && sram_status.fill.state == FILL_OPEN) begin
        sram_status.fill.state <= FILL_INCOMPLETE;
      end
      if (sram_expo_start) sram_status.expo.busy <= 1;
      if (sram_expo_stop)  sram_status.expo.busy <= 0;
    end
  end

  always @(posedge clk_sram)
    if (!rst_sram) begin
      if (sram_fill_start) fill_words.push_back(sram_fill_stripe_words);
      if (sram_expo_start) expo_words.push_back(sram_stripe_words);
    end

  // The first words of a stripe have been written, reception still open
  task automatic take_words(input logic [15:0] number);
    @(posedge clk_sram);
    check(sram_status.fill.state == FILL_OPEN, $sformatf("stripe %0d started in a fill that is not open", number));
    sram_status.fill.stripe_valid  <= 1;
    sram_status.fill.stripe        <= number;
    sram_status.fill.words_written <= 24'd12;
    @(posedge clk_sram);
  endtask

  // Reception closed complete, as far as sbuf can tell
  task automatic deliver(input logic [15:0] number, input logic [15:0] rows_a = BANK_ROWS,
                         input logic [15:0] rows_b = BANK_ROWS, input bit geometry_bad = 0);
    @(posedge clk_sram);
    check(sram_status.fill.state == FILL_OPEN, $sformatf("stripe %0d delivered to a fill that is not open", number));
    sram_status.fill.stripe_valid  <= 1;
    sram_status.fill.stripe        <= number;
    sram_status.fill.words_written <= 24'd1000;
    sram_status.fill.eos_seen      <= 2'b11;
    sram_status.fill.eos_rows      <= {rows_b, rows_a};
    sram_status.fill.geometry_bad  <= geometry_bad;
    sram_status.fill.state         <= FILL_COMPLETE;
    @(posedge clk_sram);
  endtask

  `include "spi_master.svh"

  // Transactions shaped by hand
  // A transaction from whole MOSI words. drop removes edges at the end, extra
  // adds edges of MOSI 0 at the end, twin sends that bit twice.
  task automatic spi_raw(input logic [23:0] words [$], output logic miso_bits [$],
                         input int drop = 0, input int extra = 0, input int twin = -1);
    logic bits [$], sent [$];
    foreach (words[w]) push_word(bits, words[w]);
    foreach (bits[i]) begin
      sent.push_back(bits[i]);
      if (i == twin) sent.push_back(bits[i]);
    end
    repeat (drop) void'(sent.pop_back());
    repeat (extra) sent.push_back(1'b0);
    spi_shift(sent, miso_bits);
  endtask

  // CS_N low for edges SCK edges of a command, then high
  task automatic spi_cut(input logic [23:0] command, input int edges);
    logic bits [$], miso_bits [$];
    for (int i = 23; i > 23 - edges; i--) bits.push_back(command[i]);
    spi_shift(bits, miso_bits);
  endtask

  task automatic spi_read_status(input logic [14:0] address, output logic [15:0] value, output logic [3:0] previous);
    logic [15:0] words [$];
    words.push_back(16'd0);
    spi_transfer(0, address, words, previous);
    value = words[0];
  endtask

  // A failed transaction: status bit 3 in the next one, counted once
  task automatic expect_failed(input logic [15:0] errors_before, input string what, input int count = 1);
    logic [15:0] value;
    logic [3:0]  previous;
    spi_read_status(15'h001C, value, previous);
    check(previous == 4'b1000, $sformatf("%s: status %04b after the transaction, expected checksum bit alone", what, previous));
    check(value == errors_before + 16'(count),
          $sformatf("%s: SPI_CRC_ERRORS %0d, expected %0d", what, value, errors_before + 16'(count)));
  endtask

  task automatic expect_clean(input logic [15:0] errors_before, input string what);
    logic [15:0] value;
    logic [3:0]  previous;
    spi_read_status(15'h001C, value, previous);
    check(previous == 4'b0000, $sformatf("%s: status %04b after the transaction", what, previous));
    check(value == errors_before, $sformatf("%s: SPI_CRC_ERRORS %0d, expected %0d", what, value, errors_before));
  endtask

  task automatic crc_errors(output logic [15:0] value);
    spi_read(15'h001C, value);
  endtask

  task automatic expect_reg(input logic [14:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    check(value == expected, $sformatf("%s: register %04h reads %0d (%04h), expected %0d", what, address, value, value, expected));
  endtask

  // Banks
  function automatic logic [14:0] bank_base(input bit bank);
    return bank ? 15'h0140 : 15'h0100;
  endfunction

  function automatic logic [14:0] level_base(input bit bank);
    return bank ? 15'h0220 : 15'h0200;
  endfunction

  function automatic logic [14:0] grid_base(input bit bank);
    return bank ? 15'h0800 : 15'h0400;
  endfunction

  function automatic logic [15:0] level_value(input int q);
    return 16'(q * 100 + 5);
  endfunction

  task automatic load_levels(input bit bank, input int first = 0, input int count = 32);
    logic [15:0] levels [$];
    for (int q = first; q < first + count; q++) levels.push_back(level_value(q));
    spi_write_block(level_base(bank) + 15'(first), levels);
  endtask

  task automatic load_bank(input bit bank, input logic [15:0] number, input int frames,
                           input logic [15:0] rows = BANK_ROWS);
    logic [15:0] regs [$];
    logic [39:0] y0, pitch;
    y0    = 40'(number % 16) << 30;
    pitch = 40'd256 << 24;
    regs = '{number, 16'(frames), rows, 16'h0000, 16'h0100, 16'h0000, 16'h0000,
             16'h0000, 16'h000A, 16'h0000, y0[15:0], y0[31:16], {8'd0, y0[39:32]},
             pitch[15:0], pitch[31:16], {8'd0, pitch[39:32]}, 16'hFFF4, 16'd280};
    spi_write_block(bank_base(bank), regs);
    load_levels(bank);
  endtask

  // COMMIT, then BANK_STATUS once the check has had time to end
  task automatic commit(input bit bank, input logic [15:0] number, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_write(bank_base(bank) + 15'h1F, number);
    #2us;
    spi_read(bank_base(bank) + 15'h20, value);
    check(value == expected, $sformatf("%s: BANK_STATUS of bank %0d after COMMIT is %04h, expected %04h",
                                       what, bank, value, expected));
  endtask

  task automatic expect_bank(input bit bank, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(bank_base(bank) + 15'h20, value);
    check(value == expected, $sformatf("%s: BANK_STATUS of bank %0d is %04h, expected %04h", what, bank, value, expected));
  endtask

  task automatic wait_status(input int bit_index, input bit value);
    logic [15:0] status;
    int tries = 0;
    do begin
      spi_read(15'h0003, status);
      tries++;
    end while (status[bit_index] != value && tries < 100);
    check(status[bit_index] == value, $sformatf("STATUS bit %0d never became %0d, STATUS %04h", bit_index, value, status));
  endtask

  // Strobes
  task automatic pulse_strobe();
    strobe = 1;
    #1us strobe = 0;
  endtask

  task automatic strobes(input int count, input realtime period = STROBE_PERIOD);
    repeat (count) begin
      pulse_strobe();
      #(period - 1us);
    end
  endtask

  // Flags
  task automatic expect_entry(input logic [15:0] stripe, input logic [15:0] causes, input string what);
    logic [15:0] count, number, cause;
    spi_read(15'h0010, count);
    check(count[5:0] == 1, $sformatf("%s: %0d flag log entries, expected one", what, count[5:0]));
    if (count[5:0] == 0) return;
    spi_read(15'h0011, number);
    spi_read(15'h0012, cause);
    check(number == stripe && cause == causes,
          $sformatf("%s: flag entry stripe %0d cause %04h, expected stripe %0d cause %04h", what, number, cause, stripe, causes));
    flag_ack(number, what);
    spi_write(15'h0002, 16'h0003);
  endtask

  task automatic expect_no_flag(input string what);
    logic [15:0] count, number, cause;
    spi_read(15'h0010, count);
    if (count[5:0] != 0) begin
      spi_read(15'h0011, number);
      spi_read(15'h0012, cause);
      check(0, $sformatf("%s: unexpected flag entry stripe %0d cause %04h (%0d entries)", what, number, cause, count[5:0]));
      spi_write(15'h0013, number);
      spi_write(15'h0002, 16'h0003);
    end
  endtask

  function automatic int frames_started(input logic [15:0] stripe);
    int count = 0;
    foreach (starts[i]) if (starts[i].stripe == stripe) count++;
    return count;
  endfunction

  // Board reset and settings. Every test starts here with the next stripe
  // going to bank 0.
  logic [15:0] next_stripe = 16'd1;
  bit          fill_bank;

  task automatic board_reset();
    reset_n = 0;
    strobe  = 0;
    hold    = '0;
    #1us reset_n = 1;
    #(STABLE_SIM * 20ns + 5us);
    spi_write(15'h0006, 16'(DEADLINE_SIM));
    spi_write(15'h0007, 16'(LEAD_SIM));
    spi_write(15'h0002, 16'h0001);
    fill_bank = 0;
  endtask

  function automatic logic [15:0] new_stripe();
    return next_stripe++;
  endfunction

  // Load, commit, deliver and wait until the stripe is armed
  task automatic arm(input logic [15:0] number, input int frames);
    load_bank(fill_bank, number, frames);
    commit(fill_bank, number, 16'h0001, $sformatf("arm stripe %0d", number));
    deliver(number);
    wait_status(11, 1);
    fill_bank = !fill_bank;
  endtask

  // Lead-in and frame strobes of an armed stripe, then its frames checked
  task automatic run_stripe(input logic [15:0] number, input int frames, input bit good, input string what);
    int count_before;
    count_before = frames_started(number);
    strobes(frames + 1);
    if (good) check(frames_started(number) == count_before + frames,
                    $sformatf("%s: %0d frames of stripe %0d started, expected %0d", what,
                              frames_started(number) - count_before, number, frames));
    else check(frames_started(number) == count_before,
               $sformatf("%s: stripe %0d should be dark, %0d frames started", what, number, frames_started(number) - count_before));
  endtask

  string results [$];

  task automatic report(input string name, input int errors_before);
    string line;
    if (errors == errors_before) line = $sformatf("RESULT %-26s PASS", name);
    else line = $sformatf("RESULT %-26s FAIL (%0d errors)", name, errors - errors_before);
    results.push_back(line);
    $display("%t %s", $realtime, line);
  endtask

  // Framing

  task automatic test_version();
    int          errors_at_start;
    logic [15:0] value;
    logic [3:0]  previous;
    errors_at_start = errors;
    board_reset();

    // Testbench CRC: CONTROL write example, 31 zeros and 31 ones
    check(command_word(1, 15'h0002) == 24'h8002E1 && data_word(15'h0002, 16'h0003) == 24'h00038C
          && crc8(31'h0, 31) == 8'hE1 && crc8(31'h7FFFFFFF, 31) == 8'h5E,
          "testbench CRC-8 does not give the figures of the SPI port section");

    spi_read_status(15'h0001, value, previous);
    check(value == 16'h0130, $sformatf("VERSION reads %04h", value));
    spi_read_status(15'h0000, value, previous);
    check(value == 16'h5A4D && previous == 4'b0000, $sformatf("ID reads %04h, status %04b", value, previous));
    report("version", errors_at_start);
  endtask

  // One flipped bit in every position of a write command, and a read whose
  // command names one address and carries the CRC of another
  task automatic test_command_crc();
    int          errors_at_start;
    logic [15:0] count_before, value;
    logic [23:0] command;
    logic        miso_bits [$];
    errors_at_start = errors;
    board_reset();
    for (int position = 0; position < 24; position++) begin
      crc_errors(count_before);
      command = command_word(1, 15'h0006) ^ (24'd1 << position);
      spi_raw('{command, data_word(15'h0006, 16'd1234)}, miso_bits);
      expect_failed(count_before, $sformatf("command bit %0d flipped", position));
      expect_reg(15'h0006, 16'(DEADLINE_SIM), $sformatf("command bit %0d flipped", position));
      expect_bank(0, 16'h0008, $sformatf("command bit %0d flipped", position));
    end

    crc_errors(count_before);
    command = {1'b0, 15'h0007, crc8({15'd0, 1'b0, 15'h0006}, 16)};
    spi_raw('{command, 24'd0, 24'd0}, miso_bits);
    check(miso_word(miso_bits, 1) == 0 && miso_word(miso_bits, 2) == 0,
          $sformatf("read with a failed command returned %06h %06h", miso_word(miso_bits, 1), miso_word(miso_bits, 2)));
    expect_failed(count_before, "read command with the CRC of another address");
    report("command_crc", errors_at_start);
  endtask

  // Bad data words, alone and in a burst of DEADLINE, LEAD, STROBE_FILTER and PERMIT_GUARD
  task automatic test_data_crc();
    int          errors_at_start;
    logic [15:0] count_before;
    logic        miso_bits [$];
    errors_at_start = errors;
    board_reset();

    crc_errors(count_before);
    spi_raw('{command_word(1, 15'h0006), data_word(15'h0006, 16'd1234) ^ 24'h000001}, miso_bits);
    expect_failed(count_before, "data CRC bit flipped");
    expect_reg(15'h0006, 16'(DEADLINE_SIM), "data CRC bit flipped");

    crc_errors(count_before);
    spi_raw('{command_word(1, 15'h0006), data_word(15'h0006, 16'd1234) ^ 24'h040000}, miso_bits);
    expect_failed(count_before, "data bit flipped");
    expect_reg(15'h0006, 16'(DEADLINE_SIM), "data bit flipped");

    // The address is part of the word's CRC
    crc_errors(count_before);
    spi_raw('{command_word(1, 15'h0006), data_word(15'h0007, 16'd1234)}, miso_bits);
    expect_failed(count_before, "data CRC of the next address");
    expect_reg(15'h0006, 16'(DEADLINE_SIM), "data CRC of the next address");

    // Global writes are held to the end of the transaction, so the good words
    // ahead of the failing one are dropped with it
    crc_errors(count_before);
    spi_raw('{command_word(1, 15'h0006), data_word(15'h0006, 16'd1800), data_word(15'h0007, 16'd300),
              data_word(15'h0008, 16'd9) ^ 24'h000080, data_word(15'h0009, 16'd20)}, miso_bits);
    expect_failed(count_before, "burst failing at word 2");
    expect_reg(15'h0006, 16'(DEADLINE_SIM), "burst failing at word 2, word 0");
    expect_reg(15'h0007, 16'(LEAD_SIM), "burst failing at word 2, word 1");
    expect_reg(15'h0008, 16'd5, "burst failing at word 2, word 2");
    expect_reg(15'h0009, 16'd10, "burst failing at word 2, word 3");

    // Two bad words, counted once
    crc_errors(count_before);
    spi_raw('{command_word(1, 15'h0006), data_word(15'h0006, 16'd1900) ^ 24'h000100, data_word(15'h0007, 16'd310),
              data_word(15'h0008, 16'd9) ^ 24'h000080}, miso_bits);
    expect_failed(count_before, "burst with two bad words");
    expect_reg(15'h0006, 16'(DEADLINE_SIM), "burst with two bad words");
    expect_reg(15'h0007, 16'(LEAD_SIM), "burst with two bad words");
    report("data_crc", errors_at_start);
  endtask

  // Lost and added SCK edges
  task automatic test_partial_word();
    int          errors_at_start;
    logic [15:0] count_before, value;
    logic [23:0] word, received;
    logic        miso_bits [$];
    errors_at_start = errors;
    board_reset();

    crc_errors(count_before);
    spi_raw('{command_word(1, 15'h0006), data_word(15'h0006, 16'd1234)}, miso_bits, 1);
    expect_failed(count_before, "single write with a lost last edge");
    expect_reg(15'h0006, 16'(DEADLINE_SIM), "single write with a lost last edge");

    // The word is whole and its CRC matches, but the 25th edge fails the
    // transaction before CS_N rises, so the held write never lands
    crc_errors(count_before);
    spi_raw('{command_word(1, 15'h0006), data_word(15'h0006, 16'd1234)}, miso_bits, 0, 1);
    expect_failed(count_before, "single write with an added edge");
    expect_reg(15'h0006, 16'(DEADLINE_SIM), "single write with an added edge");

    // A doubled bit inside the value. 1000 is chosen so that the 24 bits the
    // board takes fail their CRC.
    value    = 16'd1000;
    word     = data_word(15'h0006, value);
    received = {word[23:13], word[13:1]};
    check(!(received[7:0] == crc8({15'h0006, received[23:8]}, 31)), "doubled-bit case passes the CRC, choose another value");
    crc_errors(count_before);
    spi_raw('{command_word(1, 15'h0006), data_word(15'h0006, value)}, miso_bits, 0, 0, 24 + 10);
    expect_failed(count_before, "single write with a doubled bit");
    expect_reg(15'h0006, 16'(DEADLINE_SIM), "single write with a doubled bit");

    // Burst whose last word loses an edge
    crc_errors(count_before);
    spi_raw('{command_word(1, 15'h0006), data_word(15'h0006, 16'd1500), data_word(15'h0007, 16'd400),
              data_word(15'h0008, 16'd9)}, miso_bits, 1);
    expect_failed(count_before, "burst with a lost last edge");
    expect_reg(15'h0006, 16'(DEADLINE_SIM), "burst with a lost last edge, word 0");
    expect_reg(15'h0007, 16'(LEAD_SIM), "burst with a lost last edge, word 1");
    expect_reg(15'h0008, 16'd5, "burst with a lost last edge, word 2");

    // A write of the command alone and a read that ends inside a word pass
    crc_errors(count_before);
    spi_raw('{command_word(1, 15'h0006)}, miso_bits);
    expect_clean(count_before, "write command without data");
    spi_raw('{command_word(0, 15'h0006), 24'd0}, miso_bits, 10);
    expect_clean(count_before, "read ending after 14 bits of its word");
    spi_raw('{command_word(0, 15'h0006), 24'd0, 24'd0}, miso_bits, 1);
    check(miso_word(miso_bits, 1) == data_word(15'h0006, 16'(DEADLINE_SIM)),
          $sformatf("read of DEADLINE count_before a partial word returned %06h", miso_word(miso_bits, 1)));
    expect_clean(count_before, "read burst ending one edge short");
    report("partial_word", errors_at_start);
  endtask

  // CS_N rising inside the command word, and CS_N low with no SCK edge
  task automatic test_cs_in_command();
    int          errors_at_start;
    int          cuts [6] = '{1, 2, 8, 15, 16, 23};
    logic [15:0] count_before, value;
    logic [3:0]  status;
    logic        none [$], miso_bits [$];
    errors_at_start = errors;
    board_reset();
    load_bank(1, 16'd900, 1);
    commit(1, 16'd900, 16'h0001, "bank 1 count_before the empty CS_N pulses");

    // An empty pulse keeps the status of the transaction count_before
    crc_errors(count_before);
    spi_write(15'h000A, 16'd100);
    spi_shift(none, miso_bits);
    spi_status(status);
    check(status == 4'b0100, $sformatf("empty CS_N pulse after an out-of-range write: status %04b", status));
    spi_shift(none, miso_bits);
    expect_clean(count_before, "empty CS_N pulse");
    expect_bank(1, 16'h0001, "empty CS_N pulse");

    foreach (cuts[i]) begin
      crc_errors(count_before);
      spi_cut(command_word(1, 15'h0006), cuts[i]);
      expect_failed(count_before, $sformatf("CS_N high after %0d command edges", cuts[i]));
    end
    crc_errors(count_before);
    spi_cut(command_word(0, 15'h0006), 23);
    spi_shift(none, miso_bits);
    expect_failed(count_before, "read command cut at 23 edges, then an empty pulse");
    expect_bank(1, 16'h0008, "command cut short");
    report("cs_in_command", errors_at_start);
  endtask

  // Marks

  task automatic load_both(input logic [15:0] number);
    load_bank(0, number, 1);
    commit(0, number, 16'h0001, "bank 0 loaded");
    load_bank(1, number + 16'd1, 1);
    commit(1, number + 16'd1, 16'h0001, "bank 1 loaded");
  endtask

  // A marked bank's next COMMIT fails with bits 0, 2 and 3, the one after passes
  task automatic recommit(input bit bank, input logic [15:0] number, input string what);
    commit(bank, number, 16'h000D, {what, ", first COMMIT"});
    commit(bank, number, 16'h0001, {what, ", second COMMIT"});
  endtask

  task automatic test_mark_command();
    int          errors_at_start;
    logic [15:0] count_before;
    logic        miso_bits [$];
    errors_at_start = errors;
    board_reset();

    load_both(16'd10);
    spi_raw('{command_word(1, 15'h0006) ^ 24'h000004, data_word(15'h0006, 16'd1500)}, miso_bits);
    expect_bank(0, 16'h0008, "write command failed");
    expect_bank(1, 16'h0008, "write command failed");
    recommit(0, 16'd10, "bank 0 after a failed write command");
    recommit(1, 16'd11, "bank 1 after a failed write command");

    spi_raw('{command_word(0, 15'h0001) ^ 24'h000100, 24'd0}, miso_bits);
    expect_bank(0, 16'h0008, "read command failed");
    expect_bank(1, 16'h0008, "read command failed");
    recommit(0, 16'd10, "bank 0 after a failed read command");
    recommit(1, 16'd11, "bank 1 after a failed read command");

    spi_cut(command_word(1, 15'h0100), 5);
    expect_bank(0, 16'h0008, "command cut after 5 edges");
    expect_bank(1, 16'h0008, "command cut after 5 edges");
    report("mark_command", errors_at_start);
  endtask

  task automatic test_mark_burst();
    int          errors_at_start;
    logic [15:0] value;
    logic        miso_bits [$];
    errors_at_start = errors;
    board_reset();
    load_both(16'd20);

    // Bank registers X0_0 to X0_2, failing at X0_2
    spi_raw('{command_word(1, 15'h0107), data_word(15'h0107, 16'h1111), data_word(15'h0108, 16'h000B),
              data_word(15'h0109, 16'h0000) ^ 24'h000010}, miso_bits);
    expect_bank(0, 16'h0008, "burst into bank 0 failing at X0_2");
    expect_bank(1, 16'h0001, "burst into bank 0 failing at X0_2");
    expect_reg(15'h0107, 16'h1111, "burst into bank 0, word 0");
    recommit(0, 16'd20, "bank 0 after its burst failed");

    // Global registers mark nothing
    spi_raw('{command_word(1, 15'h0006), data_word(15'h0006, 16'd1500) ^ 24'h000001}, miso_bits);
    expect_bank(0, 16'h0001, "failed write to DEADLINE");
    expect_bank(1, 16'h0001, "failed write to DEADLINE");

    // Levels 30 and 31 of bank 0, then levels 0 and 1 of bank 1
    spi_raw('{command_word(1, 15'h021E), data_word(15'h021E, level_value(30)), data_word(15'h021F, level_value(31)),
              data_word(15'h0220, 16'd6), data_word(15'h0221, level_value(1)) ^ 24'h000002}, miso_bits);
    expect_bank(0, 16'h0008, "level burst across the banks failing in bank 1");
    expect_bank(1, 16'h0008, "level burst across the banks failing in bank 1");
    expect_reg(15'h0220, 16'd6, "level burst across the banks, word 2");
    recommit(0, 16'd20, "bank 0 after the level burst");
    recommit(1, 16'd21, "bank 1 after the level burst");

    spi_raw('{command_word(1, 15'h021E), data_word(15'h021E, level_value(30)),
              data_word(15'h021F, level_value(31)) ^ 24'h000002, data_word(15'h0220, 16'd7),
              data_word(15'h0221, level_value(1))}, miso_bits);
    expect_bank(0, 16'h0008, "level burst failing at the last word of bank 0");
    expect_bank(1, 16'h0001, "level burst failing at the last word of bank 0");
    expect_reg(15'h0220, 16'd6, "words after the failure reached bank 1");
    recommit(0, 16'd20, "bank 0 after the level burst");

    // A lost and an added edge in a single write of X0_1
    spi_raw('{command_word(1, 15'h0108), data_word(15'h0108, 16'h000C)}, miso_bits, 1);
    expect_bank(0, 16'h0008, "write of X0_1 with a lost edge");
    expect_bank(1, 16'h0001, "write of X0_1 with a lost edge");
    expect_reg(15'h0108, 16'h000B, "write of X0_1 with a lost edge");
    recommit(0, 16'd20, "bank 0 after a lost edge");
    spi_raw('{command_word(1, 15'h0148), data_word(15'h0148, 16'h000C)}, miso_bits, 0, 1);
    expect_bank(0, 16'h0001, "write of bank 1 X0_1 with an added edge");
    expect_bank(1, 16'h0008, "write of bank 1 X0_1 with an added edge");
    recommit(1, 16'd21, "bank 1 after an added edge");
    report("mark_burst", errors_at_start);
  endtask

  // The bank in use is never marked
  task automatic test_mark_in_use();
    int          errors_at_start;
    logic [15:0] stripe, next;
    logic [3:0]  status;
    logic        miso_bits [$];
    errors_at_start = errors;
    board_reset();
    stripe = new_stripe();
    next   = new_stripe();
    arm(stripe, 2);
    load_bank(1, next, 1);
    commit(1, next, 16'h0001, "idle bank");

    spi_raw('{command_word(1, 15'h0006) ^ 24'h000001, data_word(15'h0006, 16'd1500)}, miso_bits);
    expect_bank(0, 16'h0003, "failed command while bank 0 is in use");
    expect_bank(1, 16'h0008, "failed command while bank 0 is in use");

    spi_raw('{command_word(1, 15'h0107), data_word(15'h0107, 16'h2222),
              data_word(15'h0108, 16'h000A) ^ 24'h000001}, miso_bits);
    spi_status(status);
    check(status == 4'b1010, $sformatf("failed burst into the bank in use: status %04b", status));
    expect_bank(0, 16'h0003, "failed burst into the bank in use");
    expect_reg(15'h0107, 16'h0000, "failed burst into the bank in use");

    run_stripe(stripe, 2, 1, "stripe exposed while its bank was hit");
    expect_no_flag("stripe exposed while its bank was hit");
    expect_bank(0, 16'h0000, "bank 0 after its stripe");
    commit(0, stripe, 16'h0001, "first COMMIT of the bank that was in use");
    report("mark_in_use", errors_at_start);
  endtask

  // A marked bank at the swap
  task automatic test_mark_swap();
    int          errors_at_start;
    logic [15:0] a, b;
    logic        miso_bits [$];
    errors_at_start = errors;
    board_reset();

    // Marked after its COMMIT: the swap finds it uncommitted
    a = new_stripe();
    load_bank(0, a, 1);
    commit(0, a, 16'h0001, "bank 0");
    spi_raw('{command_word(1, 15'h0110), data_word(15'h0110, 16'hFFF4) ^ 24'h000008}, miso_bits);
    deliver(a);
    wait_status(11, 1);
    expect_entry(a, 16'(1 << CAUSE_UNCOMMITTED), "stripe swapped in from a marked bank");
    run_stripe(a, 1, 0, "stripe from a marked bank");

    // Marked, then committed once: the swap finds it in error
    b = new_stripe();
    load_bank(1, b, 1);
    spi_raw('{command_word(1, 15'h0150), data_word(15'h0150, 16'hFFF4) ^ 24'h000008}, miso_bits);
    commit(1, b, 16'h000D, "bank 1 committed after its mark");
    deliver(b);
    wait_status(11, 1);
    expect_entry(b, 16'(1 << CAUSE_PARAMS), "stripe swapped in from a bank committed once after its mark");
    run_stripe(b, 1, 0, "stripe from a bank committed once after its mark");

    // Bank 0 still holds its mark after the stripe left it
    a = new_stripe();
    load_bank(0, a, 1);
    recommit(0, a, "bank 0 marked count_before its last swap");
    deliver(a);
    wait_status(11, 1);
    run_stripe(a, 1, 1, "stripe after the rewrite");
    expect_no_flag("stripe after the rewrite");
    report("mark_swap", errors_at_start);
  endtask

  // A mark stops a running commit check. With FRAMES = 70 the check takes
  // 123 ctrl cycles, and the cut command ends about 0.7 us after the COMMIT.
  realtime commit_time, mark_time;

  task automatic test_mark_stops_check();
    int          errors_at_start;
    logic [15:0] number;
    errors_at_start = errors;
    board_reset();
    number = new_stripe();
    load_bank(1, number, 70);
    commit(1, number, 16'h0001, "FRAMES 70, not interrupted");

    spi_write(bank_base(1) + 15'h1F, number);
    commit_time = spi_edge;
    spi_cut(command_word(1, 15'h0006), 1);
    mark_time = spi_edge;
    check(mark_time - commit_time < 1us, $sformatf("cut command %0.2f us after COMMIT", (mark_time - commit_time) / 1us));
    #3us;
    expect_bank(1, 16'h0008, "COMMIT check interrupted by a mark");
    recommit(1, number, "bank 1 after the interrupted check");
    report("mark_stops_check", errors_at_start);
  endtask

  // Table holes

  task automatic set_pix_reset(input bit value);
    spi_write(15'h0020, value ? 16'h0002 : 16'h0000);
    wait_status(1, value);
  endtask

  task automatic test_table_hole();
    int          errors_at_start;
    logic [15:0] number;
    logic [3:0]  status;
    logic [15:0] grid [$];
    errors_at_start = errors;
    board_reset();
    number = new_stripe();
    load_bank(0, number, 1);
    commit(0, number, 16'h0001, "bank 0");
    load_bank(1, number + 16'd1, 1);
    commit(1, number + 16'd1, 16'h0001, "bank 1");

    // Levels: 31 words leave the hole open, the 32nd closes it. A refused
    // word leaves the commit standing.
    set_pix_reset(1);
    spi_write(level_base(1) + 15'd4, level_value(4));
    spi_status(status);
    check(status == 4'b0001, $sformatf("level word while pix is in reset: status %04b", status));
    expect_bank(1, 16'h0011, "level word refused");
    expect_bank(0, 16'h0001, "level word of bank 1 refused");
    set_pix_reset(0);
    commit(1, number + 16'd1, 16'h0015, "COMMIT with a level hole");
    load_levels(1, 0, 31);
    commit(1, number + 16'd1, 16'h0015, "COMMIT after 31 level words");
    load_levels(1, 31, 1);
    expect_bank(1, 16'h0004, "hole closed by the 32nd level word, error of the last check still shown");
    commit(1, number + 16'd1, 16'h0001, "COMMIT after 32 level words");

    // Grid: levels do not count, 593 words leave it open, 594 close it
    set_pix_reset(1);
    spi_write(grid_base(1) + 15'd100, 16'd3);
    set_pix_reset(0);
    load_levels(1);
    commit(1, number + 16'd1, 16'h0015, "COMMIT with a grid hole after 32 level words");
    for (int i = 0; i < 593; i++) grid.push_back(16'(i % 50));
    spi_write_block(grid_base(1), grid);
    commit(1, number + 16'd1, 16'h0015, "COMMIT after 593 grid words");
    spi_write(grid_base(1) + 15'd593, 16'd0);
    commit(1, number + 16'd1, 16'h0001, "COMMIT after 594 grid words");
    expect_bank(0, 16'h0001, "bank 0 after the holes of bank 1");
    report("table_hole", errors_at_start);
  endtask

  // Flag log

  // An entry at once: a tx reset of an armed stripe, whose strobes then end it
  task automatic tx_reset_entry(output logic [15:0] stripe);
    stripe = new_stripe();
    arm(stripe, 1);
    hold[DOM_TX] = 1;
    #2us hold[DOM_TX] = 0;
    #3us;
  endtask

  task automatic end_dark_stripe();
    strobes(2, 10us);
  endtask

  task automatic test_reads_no_side_effects();
    int          errors_at_start;
    logic [15:0] stripe, value;
    logic [15:0] words [$];
    logic [3:0]  previous;
    errors_at_start = errors;
    board_reset();
    spi_write(15'h0005, 16'h0004);
    tx_reset_entry(stripe);
    for (int pass = 0; pass < 3; pass++) begin
      expect_reg(15'h0010, 16'd1, $sformatf("FLAG_COUNT read %0d", pass));
      expect_reg(15'h0011, stripe, $sformatf("FLAG_STRIPE read %0d", pass));
      expect_reg(15'h0012, 16'(1 << CAUSE_TX_RESET), $sformatf("FLAG_CAUSE read %0d", pass));
      words = '{16'hFFFF, 16'hFFFF, 16'hFFFF};
      spi_transfer(0, 15'h0010, words, previous);
      check(words[0] == 16'd1 && words[1] == stripe && words[2] == 16'(1 << CAUSE_TX_RESET),
            $sformatf("burst from FLAG_COUNT, pass %0d: %04h %04h %04h", pass, words[0], words[1], words[2]));
      spi_read(15'h0004, value);
      check(value[2] && !irq_n, $sformatf("IRQ_STATUS %04h on read %0d", value, pass));
    end
    check(fault, "FAULT low after the reads");
    flag_ack(stripe, "reads without side effects");
    expect_reg(15'h0010, 16'd0, "FLAG_ACK after the reads");
    end_dark_stripe();
    report("reads_no_side_effects", errors_at_start);
  endtask

  task automatic test_flag_ack();
    int          errors_at_start;
    logic [15:0] a, b;
    logic [3:0]  status;
    errors_at_start = errors;
    board_reset();
    tx_reset_entry(a);
    end_dark_stripe();
    tx_reset_entry(b);
    end_dark_stripe();
    expect_reg(15'h0010, 16'd2, "two entries");

    spi_write(15'h0013, b);
    spi_status(status);
    check(status == 4'b0100, $sformatf("FLAG_ACK of the newer entry: status %04b", status));
    expect_reg(15'h0010, 16'd2, "FLAG_ACK of the newer entry");
    expect_reg(15'h0011, a, "FLAG_ACK of the newer entry");

    spi_write(15'h0013, a);
    spi_status(status);
    check(status == 4'b0000, $sformatf("FLAG_ACK of the oldest entry: status %04b", status));
    expect_reg(15'h0010, 16'd1, "FLAG_ACK of the oldest entry");
    expect_reg(15'h0011, b, "FLAG_ACK of the oldest entry");
    expect_reg(15'h0013, 16'd0, "FLAG_ACK read");

    flag_ack(b, "second entry");
    expect_reg(15'h0010, 16'd0, "log after both FLAG_ACKs");
    spi_write(15'h0013, b);
    spi_status(status);
    check(status == 4'b0100, $sformatf("FLAG_ACK of an empty log: status %04b", status));
    spi_write(15'h0013, 16'd0);
    spi_status(status);
    check(status == 4'b0100, $sformatf("FLAG_ACK of stripe 0 on an empty log: status %04b", status));
    expect_reg(15'h0010, 16'd0, "empty log after FLAG_ACKs");
    report("flag_ack", errors_at_start);
  endtask

  // FLAG_ACK with its last CRC bit swept across the entry of a tx reset, in
  // steps of one ctrl cycle. Before and in the cycle of the entry it finds
  // the log empty, after it the entry is removed.
  int ack_meets_push;

  always @(posedge clk_ctrl) if (dut.u_regs.log_push && dut.u_regs.ack_write) ack_meets_push++;

  function automatic realtime aligned(input realtime after);
    realtime base;
    base = after - 5ns;
    return 5ns + 20ns * $ceil(base / 20ns);
  endfunction

  task automatic test_flag_ack_meets_entry();
    int          errors_at_start, removed, kept, meets_before;
    logic [15:0] stripe, count;
    logic [3:0]  status;
    realtime     entry_time;
    bit          was_removed;
    errors_at_start = errors;
    board_reset();
    removed = 0;
    kept    = 0;
    ack_meets_push = 0;
    was_removed = 0;
    for (int step = -10; step <= 10; step++) begin
      stripe = new_stripe();
      arm(stripe, 1);
      entry_time   = aligned($realtime + WRITE_TAKEN + 1us);
      meets_before = ack_meets_push;
      fork
        begin
          #(entry_time - $realtime);
          hold[DOM_TX] = 1;
        end
        begin
          #(entry_time + step * 20ns - WRITE_TAKEN - $realtime);
          spi_write(15'h0013, stripe);
        end
      join
      spi_status(status);
      hold[DOM_TX] = 0;
      spi_read(15'h0010, count);
      if (status == 4'b0000 && count[5:0] == 0) begin
        removed++;
        was_removed = 1;
        check(ack_meets_push == meets_before,
              $sformatf("step %0d: FLAG_ACK in the cycle of the entry removed it", step));
      end else if (status == 4'b0100 && count[5:0] == 1) begin
        kept++;
        check(!was_removed, $sformatf("step %0d: FLAG_ACK later than one that removed the entry found the log empty", step));
        flag_ack(stripe, $sformatf("step %0d", step));
      end else begin
        check(0, $sformatf("step %0d: FLAG_ACK status %04b with %0d entries left", step, status, count[5:0]));
      end
      spi_write(15'h0002, 16'h0003);
      end_dark_stripe();
    end
    $display("%t FLAG_ACK sweep: %0d removed, %0d found the log empty, %0d in the cycle of the entry",
             $realtime, removed, kept, ack_meets_push);
    check(removed > 0 && kept > 0 && ack_meets_push > 0, "sweep did not cross the entry");
    report("flag_ack_meets_entry", errors_at_start);
  endtask

  // Resets

  // A board reset ends while a write transaction runs on. Its later words,
  // whole with good CRCs and one of them shaped as a new command, must not
  // land. The end of the reset is swept in half-edge steps across the start
  // of that command (edge 48, 4.95 us after CS_N falls).
  task automatic test_reset_in_transaction();
    int          errors_at_start;
    logic        bits [$], miso_bits [$];
    logic [15:0] value;
    errors_at_start = errors;
    for (int step = 0; step < 40; step++) begin
      board_reset();
      bits = {};
      push_word(bits, command_word(1, 15'h0006));
      push_word(bits, data_word(15'h0006, 16'd1700));
      push_word(bits, command_word(1, 15'h0009));
      push_word(bits, data_word(15'h0009, 16'd77));
      push_word(bits, data_word(15'h000A, 16'd60));
      fork
        spi_shift(bits, miso_bits);
        begin
          #500ns reset_n = 0;
          #(3.5us + step * 50ns) reset_n = 1;
        end
      join
      expect_reg(15'h0006, 16'd22250, $sformatf("reset ending at step %0d", step));
      expect_reg(15'h0009, 16'd10, $sformatf("reset ending at step %0d", step));
      expect_reg(15'h000A, 16'd58, $sformatf("reset ending at step %0d", step));
      spi_write(15'h0007, 16'd333);
      expect_reg(15'h0007, 16'd333, $sformatf("first write after reset step %0d", step));
    end
    report("reset_in_transaction", errors_at_start);
  endtask

  // Stripe geometry at the swap

  task automatic geometry_stripe(input logic [15:0] rows, input logic [15:0] rows_a, input logic [15:0] rows_b,
                                 input bit sram_bad, input bit good, input string what);
    logic [15:0] number;
    number = new_stripe();
    load_bank(fill_bank, number, 1, rows);
    commit(fill_bank, number, 16'h0001, what);
    deliver(number, rows_a, rows_b, sram_bad);
    wait_status(11, 1);
    fill_bank = !fill_bank;
    run_stripe(number, 1, good, what);
    if (good) expect_no_flag(what);
    else expect_entry(number, 16'(1 << CAUSE_GEOMETRY), what);
  endtask

  task automatic test_geometry_rows();
    int errors_at_start;
    errors_at_start = errors;
    board_reset();
    geometry_stripe(BANK_ROWS, BANK_ROWS, BANK_ROWS, 0, 1, "matching stripe rows");
    geometry_stripe(BANK_ROWS, BANK_ROWS - 16'd1, BANK_ROWS, 0, 0, "link A end of stripe one row short");
    geometry_stripe(BANK_ROWS, BANK_ROWS, BANK_ROWS + 16'd1, 0, 0, "link B end of stripe one row long");
    geometry_stripe(BANK_ROWS, BANK_ROWS, BANK_ROWS, 1, 0, "sbuf geometry_bad");
    geometry_stripe(16'd18078, 16'd18078, 16'd18078, 0, 1, "18,078 rows of 58 words");
    geometry_stripe(16'd18079, 16'd18079, 16'd18079, 0, 0, "18,079 rows of 58 words");
    report("geometry_rows", errors_at_start);
  endtask

  // The fill's own STRIPE_WORDS
  task automatic test_geometry_words();
    int          errors_at_start, fills_before, starts_before;
    logic [15:0] number;
    errors_at_start = errors;
    board_reset();

    // Before the first word the fill starts again with the new value
    fills_before = fill_starts;
    spi_write(15'h000A, 16'd64);
    #2us;
    check(fill_starts == fills_before + 1 && fill_words.size() > 0 && fill_words[$] == 7'd64,
          $sformatf("STRIPE_WORDS 64 count_before the first word: %0d fill starts, copy %0d", fill_starts - fills_before,
                    fill_words.size() > 0 ? fill_words[$] : 0));
    geometry_stripe(16'd16384, 16'd16384, 16'd16384, 0, 1, "16,384 rows of 64 words");
    geometry_stripe(16'd16385, 16'd16385, 16'd16385, 0, 0, "16,385 rows of 64 words");

    // After the first word the copy stays and the swap fails
    number = new_stripe();
    load_bank(fill_bank, number, 1);
    commit(fill_bank, number, 16'h0001, "STRIPE_WORDS changed after the first word");
    take_words(number);
    #2us;
    fills_before = fill_starts;
    spi_write(15'h000A, 16'd58);
    #2us;
    check(fill_starts == fills_before, "fill started again after its first word");
    deliver(number);
    wait_status(11, 1);
    fill_bank = !fill_bank;
    run_stripe(number, 1, 0, "STRIPE_WORDS changed after the first word");
    expect_entry(number, 16'(1 << CAUSE_GEOMETRY), "STRIPE_WORDS changed after the first word");
    check(fill_words[$] == 7'd58, $sformatf("fill after that stripe started with %0d words", fill_words[$]));

    // A complete stripe waits with ENABLE cleared while STRIPE_WORDS changes
    number = new_stripe();
    load_bank(fill_bank, number, 1);
    commit(fill_bank, number, 16'h0001, "STRIPE_WORDS changed while ENABLE is clear");
    spi_write(15'h0002, 16'h0000);
    deliver(number);
    #5us;
    spi_write(15'h000A, 16'd60);
    spi_write(15'h0002, 16'h0001);
    wait_status(11, 1);
    fill_bank = !fill_bank;
    run_stripe(number, 1, 0, "STRIPE_WORDS changed while ENABLE is clear");
    expect_entry(number, 16'(1 << CAUSE_GEOMETRY), "STRIPE_WORDS changed while ENABLE is clear");

    // A stripe keeps its copy through its exposure while the next fill restarts
    number = new_stripe();
    load_bank(fill_bank, number, 2);
    commit(fill_bank, number, 16'h0001, "stripe of 60 words");
    deliver(number);
    wait_status(11, 1);
    fill_bank = !fill_bank;
    starts_before = starts.size();
    fills_before  = fill_starts;
    fork
      strobes(3);
      begin
        #(STROBE_PERIOD / 2);
        spi_write(15'h000A, 16'd58);
        #3us;
        check(fill_starts == fills_before + 1 && fill_words[$] == 7'd58,
              $sformatf("STRIPE_WORDS 58 during the exposure of a 60-word stripe: %0d fill starts, copy %0d",
                        fill_starts - fills_before, fill_words[$]));
      end
    join
    check(starts.size() == starts_before + 2, $sformatf("%0d frames of the 60-word stripe", starts.size() - starts_before));
    for (int i = starts_before; i < starts.size(); i++)
      check(starts[i].stripe_words == 7'd60, $sformatf("frame %0d of the 60-word stripe started with %0d words",
                                                      starts[i].index, starts[i].stripe_words));
    check(expo_words.size() > 0 && expo_words[$] == 7'd60,
          $sformatf("exposure of the 60-word stripe started with %0d words", expo_words.size() > 0 ? expo_words[$] : 0));
    expect_no_flag("stripe of 60 words");
    report("geometry_words", errors_at_start);
  endtask

  initial begin
    string only;
    if (!$value$plusargs("only=%s", only)) only = "";
    #1us reset_n = 1;
    #(STABLE_SIM * 20ns + 5us);

    if (only == "" || only == "framing") begin
      test_version();
      test_command_crc();
      test_data_crc();
      test_partial_word();
      test_cs_in_command();
    end
    if (only == "" || only == "marks") begin
      test_mark_command();
      test_mark_burst();
      test_mark_in_use();
      test_mark_swap();
      test_mark_stops_check();
    end
    if (only == "" || only == "holes") test_table_hole();
    if (only == "" || only == "flags") begin
      test_reads_no_side_effects();
      test_flag_ack();
      test_flag_ack_meets_entry();
    end
    if (only == "" || only == "reset") test_reset_in_transaction();
    if (only == "" || only == "geometry") begin
      test_geometry_rows();
      test_geometry_words();
    end

    foreach (results[i]) $display("%s", results[i]);
    $display("%t errors %0d", $realtime, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
