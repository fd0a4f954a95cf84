// slm_ctrl: held global writes, first row check failure, cause SRAM_DATA, VERSION and the STRIPE_ROWS limit
`timescale 1ns/1ps

module tb_ctrl_data;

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

  // Named checks
  // Every named check can be turned round with +flip=<name> to see it fail.
  string flip = "";
  bit    check_names [string];

  task automatic expect_that(string name, bit condition, string message);
    check_names[name] = 1;
    if (flip == name) condition = !condition;
    if (!condition) begin
      errors++;
      $display("%t ERROR [%s] %s", $realtime, name, message);
    end
  endtask

  // Lane array stand-in. With stall set a frame never finishes.
  bit            stall = 0;
  bit            lane_active;
  int            lane_count, pix_aborts;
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
        pix_aborts++;
        lane_active = 0;
        pix_busy   <= 0;
      end
      if (pix_frame_start) begin
        starts.push_back(pix_fp);
        lane_active = 1;
        lane_count  = 0;
        lane_info   = '{stripe: pix_fp.stripe, index: pix_fp.index, spare: '0};
        pix_busy   <= 1;
      end else if (lane_active && !stall) begin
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

  // Frame assembler stand-in. tx_data_aborts is moved by the tests.
  int          tx_count, dark_count, abort_requests;
  bit          tx_sending, dark_sending;
  frame_info_t tx_frame;
  logic [15:0] data_aborts_value = '0;

  always @(posedge clk_tx) begin
    if (rst_tx) begin
      tx_image_done  <= 0;
      tx_dark_done   <= 0;
      tx_aborts      <= 0;
      tx_data_aborts <= 0;
      tx_last_info   <= '0;
      tx_busy        <= 0;
      tx_sending   = 0;
      dark_sending = 0;
      lane_to_tx   = 0;
      data_aborts_value = '0;
    end else begin
      tx_data_aborts <= data_aborts_value;
      if (lane_to_tx) begin
        lane_to_tx = 0;
        tx_sending = 1;
        tx_count   = 0;
        tx_frame   = lane_to_tx_info;
      end
      if (tx_abort_req) begin
        abort_requests++;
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
  // Fill and exposure as in tb_ctrl_checks. The row check fields are set by
  // the tests through the values below. SRAM_CHECK_ACK is taken from the
  // command crossing and applied ack_delay sram cycles later, so that a test
  // can read the registers while the ack is on its way.
  bit          fill_armed;
  int          fill_starts;
  logic [15:0] check_errors_value = '0;
  logic        first_valid_value = 0, first_half_value = 0;
  logic [14:0] first_row_value = '0;
  logic [1:0]  ack_seq_value = '0;
  int          ack_delay = 10;
  int          ack_countdown [$];
  int          ack_commands;
  realtime     ack_times [$];
  bit          refail_on_ack = 0;

  typedef struct {
    realtime time_seen;
    bit      half;
  } stop_t;

  stop_t stops [$];

  always @(posedge clk_sram) begin
    if (rst_sram) begin
      sram_status <= '0;
      fill_armed = 0;
      check_errors_value = '0;
      first_valid_value  = 0;
      first_half_value   = 0;
      first_row_value    = '0;
      ack_seq_value      = '0;
      ack_countdown      = {};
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

      if (sram_expo_stop) stops.push_back('{time_seen: $realtime, half: sram_expo_stop_half});
      if (sram_check_ack) begin
        ack_commands++;
        ack_times.push_back($realtime);
        ack_countdown.push_back(ack_delay);
      end
      foreach (ack_countdown[i]) ack_countdown[i]--;
      while (ack_countdown.size() > 0 && ack_countdown[0] <= 0) begin
        void'(ack_countdown.pop_front());
        ack_seq_value++;
        first_valid_value = refail_on_ack;
      end

      sram_status.check.errors      <= check_errors_value;
      sram_status.check.first_valid <= first_valid_value;
      sram_status.check.first_half  <= first_half_value;
      sram_status.check.first_row   <= first_row_value;
      sram_status.check.ack_seq     <= ack_seq_value;
      sram_status.check.clearing    <= '0;
    end
  end

  // Flag log entries and the arrival of each new check_errors count
  typedef struct {
    realtime     time_seen;
    logic [15:0] stripe;
    logic [15:0] cause;
  } entry_t;

  entry_t      entries [$];
  realtime     arrivals [$];
  logic [15:0] errors_seen = '0;

  always @(posedge clk_ctrl) begin
    if (dut.log_push) entries.push_back('{time_seen: $realtime, stripe: dut.log_stripe, cause: dut.log_cause});
    if (dut.sram_new && !dut.near_sram) begin
      if (dut.sram_near.check_errors != errors_seen) arrivals.push_back($realtime);
      errors_seen = dut.sram_near.check_errors;
    end
  end

  // FLASH_PERMIT rises
  realtime permit_rises [$];
  always @(posedge flash_permit) permit_rises.push_back($realtime);

  task automatic deliver(input logic [15:0] number, input logic [15:0] rows_a = BANK_ROWS,
                         input logic [15:0] rows_b = BANK_ROWS);
    @(posedge clk_sram);
    check(sram_status.fill.state == FILL_OPEN, $sformatf("stripe %0d delivered to a fill that is not open", number));
    sram_status.fill.stripe_valid  <= 1;
    sram_status.fill.stripe        <= number;
    sram_status.fill.words_written <= 24'd1000;
    sram_status.fill.eos_seen      <= 2'b11;
    sram_status.fill.eos_rows      <= {rows_b, rows_a};
    sram_status.fill.geometry_bad  <= 0;
    sram_status.fill.state         <= FILL_COMPLETE;
    @(posedge clk_sram);
  endtask

  `include "spi_master.svh"

  // Hand-shaped transactions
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

  // A write whose CS_N stays low for linger after the last edge. The rise
  // time is kept in cs_rise.
  realtime cs_rise;

  task automatic spi_linger(input logic [14:0] address, input logic [15:0] values [$], input realtime linger);
    logic bits [$];
    push_word(bits, command_word(1, address));
    foreach (values[w]) push_word(bits, data_word(address + 15'(w), values[w]));
    wait (!spi_job_pending);
    spi_cs_n = 0;
    #100ns;
    foreach (bits[i]) begin
      spi_mosi = bits[i];
      #50ns spi_sck = 1;
      #50ns spi_sck = 0;
    end
    #(linger) spi_cs_n = 1;
    cs_rise  = $realtime;
    spi_mosi = 0;
    #200ns;
  endtask

  task automatic read_with_status(input logic [14:0] address, output logic [15:0] value, output logic [3:0] previous);
    logic [15:0] words [$];
    words.push_back(16'd0);
    spi_transfer(0, address, words, previous);
    value = words[0];
  endtask

  task automatic crc_errors(output logic [15:0] value);
    spi_read(15'h001C, value);
  endtask

  task automatic expect_reg(input string name, input logic [14:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    expect_that(name, value == expected,
                $sformatf("%s: register %04h reads %0d (%04h), expected %0d (%04h)", what, address, value, value,
                          expected, expected));
  endtask

  // Banks
  function automatic logic [14:0] bank_base(input bit bank);
    return bank ? 15'h0140 : 15'h0100;
  endfunction

  function automatic logic [14:0] level_base(input bit bank);
    return bank ? 15'h0220 : 15'h0200;
  endfunction

  task automatic load_bank(input bit bank, input logic [15:0] number, input int frames,
                           input logic [15:0] rows = BANK_ROWS);
    logic [15:0] regs [$], levels [$];
    logic [39:0] y0, pitch;
    y0    = 40'(number % 16) << 30;
    pitch = 40'd256 << 24;
    regs = '{number, 16'(frames), rows, 16'h0000, 16'h0100, 16'h0000, 16'h0000,
             16'h0000, 16'h000A, 16'h0000, y0[15:0], y0[31:16], {8'd0, y0[39:32]},
             pitch[15:0], pitch[31:16], {8'd0, pitch[39:32]}, 16'hFFF4, 16'd280};
    spi_write_block(bank_base(bank), regs);
    for (int q = 0; q < 32; q++) levels.push_back(16'(q * 100 + 5));
    spi_write_block(level_base(bank), levels);
  endtask

  task automatic commit(input bit bank, input logic [15:0] number, output logic [15:0] value);
    spi_write(bank_base(bank) + 15'h1F, number);
    #2us;
    spi_read(bank_base(bank) + 15'h20, value);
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

  // 5 ns after a ctrl clock edge, so that the sequencer sees every strobe the
  // same number of cycles after it
  function automatic realtime aligned(input realtime after);
    return 15ns + 20ns * $ceil((after - 15ns) / 20ns);
  endfunction

  // Flags
  // Reads the log over SPI: exactly count entries, the oldest with these
  // causes. Then removes them and clears the fault flag.
  task automatic expect_log(input string name, input int entries_expected, input logic [15:0] stripe,
                            input logic [15:0] causes, input string what);
    logic [15:0] count, number, cause;
    logic [3:0]  status;
    spi_read(15'h0010, count);
    spi_read(15'h0011, number);
    spi_read(15'h0012, cause);
    if (entries_expected == 0) begin
      stripe = 16'd0;
      causes = 16'd0;
    end
    expect_that(name, count[5:0] == 6'(entries_expected) && number == stripe && cause == causes,
                $sformatf("%s: %0d entries, oldest stripe %0d cause %04h, expected %0d, stripe %0d cause %04h",
                          what, count[5:0], number, cause, entries_expected, stripe, causes));
    for (int i = 0; i < count[5:0]; i++) begin
      spi_read(15'h0011, number);
      spi_write(15'h0013, number);
    end
    spi_write(15'h0002, 16'h0003);
    spi_status(status);
  endtask

  task automatic expect_entry(input string name, input logic [15:0] stripe, input logic [15:0] causes, input string what);
    expect_log(name, 1, stripe, causes, what);
  endtask

  task automatic expect_no_entry(input string name, input string what);
    expect_log(name, 0, 16'd0, 16'd0, what);
  endtask

  function automatic int frames_started(input logic [15:0] stripe);
    int count = 0;
    foreach (starts[i]) if (starts[i].stripe == stripe) count++;
    return count;
  endfunction

  function automatic int entries_after(input realtime after);
    int count = 0;
    foreach (entries[i]) if (entries[i].time_seen > after) count++;
    return count;
  endfunction

  function automatic entry_t first_entry_after(input realtime after);
    foreach (entries[i]) if (entries[i].time_seen > after) return entries[i];
    return '{time_seen: 0, stripe: 0, cause: 0};
  endfunction

  // Board reset and settings; the next stripe goes to bank 0
  logic [15:0] next_stripe = 16'd1;
  bit          fill_bank;

  task automatic board_reset();
    reset_n = 0;
    strobe  = 0;
    hold    = '0;
    stall   = 0;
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

  task automatic arm(input logic [15:0] number, input int frames, input logic [15:0] rows = BANK_ROWS);
    logic [15:0] value;
    load_bank(fill_bank, number, frames, rows);
    commit(fill_bank, number, value);
    check(value == 16'h0001, $sformatf("arm stripe %0d: BANK_STATUS %04h after COMMIT", number, value));
    deliver(number, rows, rows);
    wait_status(11, 1);
    fill_bank = !fill_bank;
  endtask

  string results [$];

  task automatic report(input string name, input int errors_before);
    string line;
    if (errors == errors_before) line = $sformatf("RESULT %-14s PASS", name);
    else line = $sformatf("RESULT %-14s FAIL (%0d errors)", name, errors - errors_before);
    results.push_back(line);
    $display("%t %s", $realtime, line);
  endtask

  // Global register watch
  // Time of the last change of each held register as the sequencer sees it
  realtime     deadline_change, lead_change, filter_change, guard_change;
  int          lead_changes;

  logic [15:0] deadline_was, lead_was, filter_was, guard_was;

  always @(posedge clk_ctrl) begin
    if (dut.deadline !== deadline_was) deadline_change = $realtime;
    if (dut.lead !== lead_was) begin
      lead_change = $realtime;
      lead_changes++;
    end
    if (dut.strobe_filter !== filter_was) filter_change = $realtime;
    if (dut.permit_guard !== guard_was) guard_change = $realtime;
    deadline_was = dut.deadline;
    lead_was     = dut.lead;
    filter_was   = dut.strobe_filter;
    guard_was    = dut.permit_guard;
  end

  // Words that passed their CRC and reached the register bus
  logic [14:0] bus_addresses [$];
  logic [15:0] bus_values [$];

  always @(posedge clk_ctrl)
    if (dut.bus_write) begin
      bus_addresses.push_back(dut.bus_addr);
      bus_values.push_back(dut.bus_wdata);
    end

  // A held write takes effect 60 to 80 ns after the CS_N rise at the ball.
  // The watch above sees a change one ctrl cycle after the edge that made it.
  localparam realtime AT_CS_FIRST = 80ns;
  localparam realtime AT_CS       = 100ns;

  // 1. Held global writes

  // CS_N rises at four phases of the ctrl clock
  task automatic test_held_lead();
    logic [15:0] values [$], value;
    board_reset();
    for (int phase = 0; phase < 4; phase++) begin
      value = 16'(777 + phase);
      lead_changes = 0;
      values = '{value};
      spi_linger(15'h0007, values, 3us + phase * 5ns);
      expect_that("lead_not_before_cs", lead_changes == 1 && lead_change >= cs_rise,
                  $sformatf("LEAD changed %0d times, last %0.3f us against the CS_N rise", lead_changes,
                            (lead_change - cs_rise) / 1us));
      expect_that("lead_at_cs", lead_change - cs_rise >= AT_CS_FIRST && lead_change - cs_rise <= AT_CS
                  && dut.lead == value,
                  $sformatf("LEAD %0d, changed %0.0f ns after the CS_N rise", dut.lead, (lead_change - cs_rise) / 1ns));
      expect_reg("lead_read", 15'h0007, value, "LEAD after the write");
    end
  endtask

  task automatic test_held_burst();
    logic [15:0] values [$];
    logic        miso_bits [$];
    board_reset();
    values = '{16'd1900, 16'd333, 16'd7, 16'd12};
    spi_linger(15'h0006, values, 2us);
    expect_that("burst_not_before_cs",
                deadline_change >= cs_rise && lead_change >= cs_rise && filter_change >= cs_rise && guard_change >= cs_rise,
                $sformatf("burst registers changed before the CS_N rise: %0.0f %0.0f %0.0f %0.0f ns after it",
                          (deadline_change - cs_rise) / 1ns, (lead_change - cs_rise) / 1ns,
                          (filter_change - cs_rise) / 1ns, (guard_change - cs_rise) / 1ns));
    expect_that("burst_together",
                deadline_change == lead_change && lead_change == filter_change && filter_change == guard_change
                && deadline_change - cs_rise >= AT_CS_FIRST && deadline_change - cs_rise <= AT_CS,
                $sformatf("burst registers changed at %0.0f %0.0f %0.0f %0.0f ns after the CS_N rise",
                          (deadline_change - cs_rise) / 1ns, (lead_change - cs_rise) / 1ns,
                          (filter_change - cs_rise) / 1ns, (guard_change - cs_rise) / 1ns));
    expect_that("burst_values",
                dut.deadline == 16'd1900 && dut.lead == 16'd333 && dut.strobe_filter == 16'd7 && dut.permit_guard == 16'd12,
                $sformatf("burst left %0d %0d %0d %0d", dut.deadline, dut.lead, dut.strobe_filter, dut.permit_guard));

    // The last word fails its CRC: none of the four take effect
    spi_raw('{command_word(1, 15'h0006), data_word(15'h0006, 16'd1800), data_word(15'h0007, 16'd300),
              data_word(15'h0008, 16'd9), data_word(15'h0009, 16'd20) ^ 24'h000001}, miso_bits);
    expect_that("burst_failed_none",
                dut.deadline == 16'd1900 && dut.lead == 16'd333 && dut.strobe_filter == 16'd7 && dut.permit_guard == 16'd12,
                $sformatf("failed burst left %0d %0d %0d %0d", dut.deadline, dut.lead, dut.strobe_filter, dut.permit_guard));
  endtask

  // A doubled bit inside the data word of a LEAD write. The value is chosen
  // so that the 24 bits the board takes still pass their CRC, and only the
  // 25th edge fails the transaction.
  task automatic test_added_edge();
    logic [15:0] value, taken, lead_before, errors_before;
    logic [23:0] word, received;
    logic        bits [$], miso_bits [$];
    logic [3:0]  previous;
    int          twin, found;
    board_reset();
    twin  = 24 + 6;
    found = 0;
    for (int v = 1000; v < 65536 && !found; v++) begin
      word = data_word(15'h0007, 16'(v));
      bits = {};
      push_word(bits, word);
      bits.insert(twin - 24, bits[twin - 24]);
      for (int i = 0; i < 24; i++) received[23 - i] = bits[i];
      if (received[7:0] == crc8({15'h0007, received[23:8]}, 31) && received[23:8] != 16'(v)
          && received[23:8] != 16'(LEAD_SIM)) begin
        value = 16'(v);
        taken = received[23:8];
        found = 1;
      end
    end
    expect_that("edge_value_found", found == 1, "no LEAD value whose shifted word passes its CRC");

    lead_before = dut.lead;
    crc_errors(errors_before);
    lead_changes = 0;
    bus_addresses = {};
    bus_values = {};
    spi_raw('{command_word(1, 15'h0007), data_word(15'h0007, value)}, miso_bits, 0, 0, twin);
    expect_that("edge_word_passed_crc",
                bus_addresses.size() == 1 && bus_addresses[0] == 15'h0007 && bus_values[0] == taken,
                $sformatf("shifted word of %0d did not reach the bus as %0d (%0d bus writes)", value, taken,
                          bus_addresses.size()));
    expect_that("edge_not_applied", lead_changes == 0 && dut.lead == lead_before,
                $sformatf("LEAD %0d after the shifted write of %0d, was %0d", dut.lead, value, lead_before));
    read_with_status(15'h001C, word[15:0], previous);
    expect_that("edge_status", previous == 4'b1000,
                $sformatf("status %04b after the shifted write, expected the checksum bit alone", previous));
    expect_that("edge_count", word[15:0] == errors_before + 16'd1,
                $sformatf("SPI_CRC_ERRORS %0d after the shifted write, expected %0d", word[15:0], errors_before + 16'd1));
    expect_reg("edge_read", 15'h0007, lead_before, "LEAD after the shifted write");
  endtask

  // DOMAIN_RESET of tx, set and cleared by writes that keep CS_N low 3 us
  realtime req_rise, req_fall;
  always @(posedge rst_req_tx) req_rise = $realtime;
  always @(negedge rst_req_tx) req_fall = $realtime;

  task automatic test_domain_reset();
    logic [15:0] values [$], status;
    board_reset();
    req_rise = 0;
    values = '{16'h0001};
    spi_linger(15'h0020, values, 3us);
    expect_that("dreset_not_before_cs", req_rise >= cs_rise,
                $sformatf("tx reset requested %0.0f ns against the CS_N rise", (req_rise - cs_rise) / 1ns));
    expect_that("dreset_at_cs", rst_req_tx && req_rise - cs_rise <= AT_CS + 20ns,
                $sformatf("tx reset request %0d, raised %0.0f ns after the CS_N rise", rst_req_tx, (req_rise - cs_rise) / 1ns));
    #1us;
    spi_read(15'h0003, status);
    expect_that("dreset_status", status[DOM_TX] == 1'b1, $sformatf("STATUS %04h with DOMAIN_RESET tx set", status));
    req_fall = 0;
    values = '{16'h0000};
    spi_linger(15'h0020, values, 3us);
    expect_that("dreset_release_at_cs", !rst_req_tx && req_fall >= cs_rise && req_fall - cs_rise <= AT_CS + 20ns,
                $sformatf("tx reset request %0d, released %0.0f ns after the CS_N rise", rst_req_tx, (req_fall - cs_rise) / 1ns));
  endtask

  // FLAG_ACK judged at the CS_N rise
  task automatic tx_reset_entry(output logic [15:0] stripe);
    stripe = new_stripe();
    arm(stripe, 1);
    hold[DOM_TX] = 1;
    #2us hold[DOM_TX] = 0;
    #3us;
  endtask

  task automatic test_flag_ack_held();
    logic [15:0] stripe, count;
    logic [3:0]  status;
    logic        miso_bits [$];
    board_reset();
    spi_write(15'h0013, 16'h0055);
    spi_status(status);
    expect_that("ack_nothing_status", status == 4'b0100, $sformatf("FLAG_ACK on an empty log: status %04b", status));

    tx_reset_entry(stripe);
    spi_write(15'h0013, stripe + 16'd1);
    spi_status(status);
    expect_that("ack_mismatch_status", status == 4'b0100, $sformatf("FLAG_ACK of another stripe: status %04b", status));

    // Whole word with a matching CRC, then a 25th edge
    spi_raw('{command_word(1, 15'h0013), data_word(15'h0013, stripe)}, miso_bits, 0, 1);
    spi_read(15'h0010, count);
    expect_that("ack_failed_kept", count[5:0] == 1, $sformatf("FLAG_ACK with an added edge left %0d entries", count[5:0]));
    spi_status(status);

    spi_write(15'h0013, stripe);
    spi_status(status);
    spi_read(15'h0010, count);
    expect_that("ack_removes", status == 4'b0000 && count[5:0] == 0,
                $sformatf("FLAG_ACK of the entry: status %04b, %0d entries left", status, count[5:0]));
    spi_write(15'h0002, 16'h0003);
    strobes(2, 10us);
  endtask

  // STRIPE_WORDS out of range: status bit 2 at the CS_N rise, only if the
  // transaction passed
  task automatic test_range_status();
    logic [3:0]  status;
    logic        miso_bits [$];
    board_reset();
    spi_write(15'h000A, 16'd0);
    spi_status(status);
    expect_that("range_status", status == 4'b0100, $sformatf("STRIPE_WORDS 0: status %04b", status));
    spi_raw('{command_word(1, 15'h000A), data_word(15'h000A, 16'd65)}, miso_bits, 0, 1);
    spi_status(status);
    expect_that("range_failed_txn", status == 4'b1000,
                $sformatf("STRIPE_WORDS 65 with an added edge: status %04b, expected the checksum bit alone", status));
    expect_reg("range_kept", 15'h000A, 16'd58, "STRIPE_WORDS after the refused writes");
  endtask

  // Bank registers before a failing word still land
  task automatic test_bank_words();
    logic        miso_bits [$];
    board_reset();
    spi_raw('{command_word(1, 15'h0107), data_word(15'h0107, 16'h1234), data_word(15'h0108, 16'h000B),
              data_word(15'h0109, 16'h0000) ^ 24'h000010}, miso_bits);
    expect_reg("bank_word_0", 15'h0107, 16'h1234, "bank burst failing at its third word, word 0");
    expect_reg("bank_word_1", 15'h0108, 16'h000B, "bank burst failing at its third word, word 1");
  endtask

  task automatic group_held();
    int errors_at_start;
    errors_at_start = errors;
    test_held_lead();
    test_held_burst();
    test_added_edge();
    test_domain_reset();
    test_flag_ack_held();
    test_range_status();
    test_bank_words();
    report("held_writes", errors_at_start);
  endtask

  // 2. First failure register

  task automatic set_failure(input logic [15:0] count, input bit valid, input bit half, input logic [14:0] row);
    @(posedge clk_sram);
    check_errors_value = count;
    first_valid_value  = valid;
    first_half_value   = half;
    first_row_value    = row;
    #3us;
  endtask

  task automatic group_first_failure();
    int          errors_at_start, acks_before;
    logic [15:0] value, words [$], values [$];
    logic [3:0]  previous;
    logic [23:0] word;
    logic        miso_bits [$];
    errors_at_start = errors;
    board_reset();
    ack_delay = 10;
    refail_on_ack = 0;

    set_failure(16'd5, 1, 1, 15'h5A5A);
    expect_reg("ff_errors", 15'h0050, 16'd5, "SRAM_CHECK_ERRORS");
    expect_reg("ff_first", 15'h0051, 16'h8001, "SRAM_CHECK_FIRST, half 1");
    expect_reg("ff_row", 15'h0052, 16'h5A5A, "SRAM_CHECK_ROW");
    words = '{16'hFFFF, 16'hFFFF, 16'hFFFF};
    spi_transfer(0, 15'h0050, words, previous);
    expect_that("ff_burst", words[0] == 16'd5 && words[1] == 16'h8001 && words[2] == 16'h5A5A,
                $sformatf("burst from 0x0050 reads %04h %04h %04h", words[0], words[1], words[2]));

    // The master finds a bad CRC in the read word and reads it again
    acks_before = ack_commands;
    spi_raw('{command_word(0, 15'h0051), 24'd0}, miso_bits);
    word = miso_word(miso_bits, 1) ^ 24'h000400;
    expect_that("ff_forced_crc", word[7:0] != crc8({15'h0051, word[23:8]}, 31),
                $sformatf("forced MISO error in %06h passes the master's CRC", word));
    expect_reg("ff_reread", 15'h0051, 16'h8001, "SRAM_CHECK_FIRST read again after a MISO CRC error");
    expect_reg("ff_reread_row", 15'h0052, 16'h5A5A, "SRAM_CHECK_ROW read again after a MISO CRC error");
    expect_that("ff_reads_no_ack", ack_commands == acks_before,
                $sformatf("%0d SRAM_CHECK_ACK commands from reads", ack_commands - acks_before));

    // Half 0, row 0 is told from no failure by the valid bit
    set_failure(16'd6, 1, 0, 15'd0);
    expect_reg("ff_half0_row0", 15'h0051, 16'h8000, "SRAM_CHECK_FIRST, half 0 row 0");
    set_failure(16'd6, 0, 0, 15'd0);
    expect_reg("ff_none", 15'h0051, 16'h0000, "SRAM_CHECK_FIRST with no failure held");

    // SRAM_CHECK_ACK: one command at the CS_N rise, failure hidden until sram
    // has applied it
    set_failure(16'd7, 1, 1, 15'd4321);
    ack_delay = 8000;
    acks_before = ack_commands;
    values = '{16'h0001};
    spi_linger(15'h0014, values, 2us);
    #2us;
    expect_that("ack_one_command", ack_commands == acks_before + 1,
                $sformatf("%0d SRAM_CHECK_ACK commands for one write", ack_commands - acks_before));
    expect_that("ack_not_before_cs", ack_times.size() > 0 && ack_times[$] > cs_rise,
                $sformatf("SRAM_CHECK_ACK command %0.0f ns against the CS_N rise",
                          ack_times.size() > 0 ? (ack_times[$] - cs_rise) / 1ns : 0));
    expect_that("ack_still_valid_in_sram", first_valid_value && sram_status.check.first_valid,
                "stand-in applied the ack too early for the test");
    expect_reg("ack_hides_first", 15'h0051, 16'h0000, "SRAM_CHECK_FIRST before sram applied the ack");
    expect_reg("ack_hides_row", 15'h0052, 16'h0000, "SRAM_CHECK_ROW before sram applied the ack");
    expect_reg("ack_reads_zero", 15'h0014, 16'h0000, "SRAM_CHECK_ACK read");
    expect_reg("ack_keeps_errors", 15'h0050, 16'd7, "SRAM_CHECK_ERRORS after the ack");
    wait (ack_countdown.size() == 0);
    #3us;
    expect_reg("ack_applied", 15'h0051, 16'h0000, "SRAM_CHECK_FIRST after sram applied the ack");
    set_failure(16'd8, 1, 0, 15'd77);
    expect_reg("ack_new_failure", 15'h0051, 16'h8000, "SRAM_CHECK_FIRST of a later failure");
    expect_reg("ack_new_row", 15'h0052, 16'd77, "SRAM_CHECK_ROW of a later failure");

    // Two acks: the failure that sram holds again after the first is hidden
    // until the second is applied
    ack_delay = 4000;
    refail_on_ack = 1;
    acks_before = ack_commands;
    spi_write(15'h0014, 16'h0001);
    ack_delay = 40000;
    spi_write(15'h0014, 16'h0001);
    expect_that("ack_two_commands", ack_commands == acks_before + 2,
                $sformatf("%0d SRAM_CHECK_ACK commands for two writes", ack_commands - acks_before));
    wait (ack_countdown.size() == 1);
    #3us;
    expect_that("ack_first_of_two_applied", ack_seq_value == 2'(ack_commands) - 2'd1 && first_valid_value,
                "stand-in state after the first of two acks");
    expect_reg("ack_hidden_until_last", 15'h0051, 16'h0000, "SRAM_CHECK_FIRST between two acks");
    wait (ack_countdown.size() == 0);
    refail_on_ack = 0;
    #3us;
    expect_reg("ack_shown_after_last", 15'h0051, 16'h8000, "SRAM_CHECK_FIRST held again after the second ack");

    // Writes that send nothing
    ack_delay = 10;
    acks_before = ack_commands;
    spi_write(15'h0014, 16'h0000);
    spi_write(15'h0014, 16'hFFFE);
    spi_raw('{command_word(1, 15'h0014), data_word(15'h0014, 16'h0001) ^ 24'h000001}, miso_bits);
    spi_raw('{command_word(1, 15'h0014), data_word(15'h0014, 16'h0001)}, miso_bits, 0, 1);
    #2us;
    expect_that("ack_nothing_sent", ack_commands == acks_before,
                $sformatf("%0d SRAM_CHECK_ACK commands from bit 0 clear or failed transactions", ack_commands - acks_before));
    expect_reg("ack_nothing_first", 15'h0051, 16'h8000, "SRAM_CHECK_FIRST after writes that send nothing");
    report("first_failure", errors_at_start);
  endtask

  // 3. SRAM_DATA

  // Moves the row check count or tx's data_aborts count
  task automatic bump(input bit from_tx);
    if (from_tx) begin
      @(posedge clk_tx);
      data_aborts_value = data_aborts_value + 16'd1;
    end else begin
      @(posedge clk_sram);
      check_errors_value = check_errors_value + 16'd1;
    end
  endtask

  // Three frames; the failure comes in frame 1. With pending set it comes
  // while the frame is in the lanes, otherwise after FLASH_PERMIT has risen.
  task automatic sram_data_case(input bit from_tx, input bit pending, input string tag);
    logic [15:0] number;
    bit          bank;
    realtime     at;
    int          entries_before, stops_before, aborts_before, tx_aborts_before, frames_before;
    number = new_stripe();
    bank   = fill_bank;
    arm(number, 3);
    entries_before = entries.size();
    fork
      strobes(4);
      begin
        #(STROBE_PERIOD + (pending ? 5us : 35us));
        if (!pending)
          expect_that({tag, "_permit_before"}, flash_permit, "FLASH_PERMIT low before the failure");
        stops_before     = stops.size();
        aborts_before    = pix_aborts;
        tx_aborts_before = abort_requests;
        frames_before    = frames_started(number);
        at = $realtime;
        bump(from_tx);
        #3us;
        expect_that({tag, "_permit_low"}, !flash_permit, "FLASH_PERMIT high 3 us after the failure");
        expect_that({tag, "_logged"}, entries_after(at) == 1 && first_entry_after(at).cause == 16'h8000
                    && first_entry_after(at).stripe == number,
                    $sformatf("%0d entries after the failure, first stripe %0d cause %04h", entries_after(at),
                              first_entry_after(at).stripe, first_entry_after(at).cause));
        expect_that({tag, "_expo_stop"}, stops.size() > stops_before && stops[stops_before].half == bank,
                    $sformatf("%0d EXPO_STOP after the failure, first with half %0d, exposure half %0d",
                              stops.size() - stops_before, stops.size() > stops_before ? stops[stops_before].half : 0, bank));
        expect_that({tag, "_pix_abort"}, pix_aborts == aborts_before + 1,
                    $sformatf("%0d PIX_ABORT after the failure", pix_aborts - aborts_before));
        if (pending)
          expect_that({tag, "_tx_abort"}, abort_requests == tx_aborts_before + 1,
                      $sformatf("%0d tx ABORT requests for the pending frame", abort_requests - tx_aborts_before));
        bump(from_tx);
        #3us;
        bump(!from_tx);
        #3us;
        expect_that({tag, "_once"}, entries_after(at) == 1, $sformatf("%0d entries after two more failures", entries_after(at)));
      end
    join
    expect_that({tag, "_rest_dark"}, frames_started(number) == frames_before,
                $sformatf("%0d frames of stripe %0d started after the failure", frames_started(number) - frames_before, number));
    expect_that({tag, "_permit_stays_low"}, permit_rises.size() == 0 || permit_rises[$] < at,
                "FLASH_PERMIT rose again in the dark part of the stripe");
    foreach (stops[i])
      if (stops[i].time_seen > at)
        expect_that({tag, "_stop_half_only"}, stops[i].half == bank,
                    $sformatf("EXPO_STOP with half %0d in a stripe of half %0d", stops[i].half, bank));
    expect_entry({tag, "_flag_log"}, number, 16'h8000, tag);
  endtask

  task automatic clean_stripe(input string name, input string what);
    logic [15:0] number;
    number = new_stripe();
    arm(number, 2);
    strobes(3);
    expect_that({name, "_frames"}, frames_started(number) == 2,
                $sformatf("%s: %0d frames of stripe %0d", what, frames_started(number), number));
    expect_no_entry(name, what);
  endtask

  // SRAM_DATA against DEADLINE, one ctrl cycle apart or in the same cycle.
  // A cycle's order is judged by when each cause would be logged alone: the
  // DEADLINE entry deadline_log after the aligned lead-in strobe, the
  // SRAM_DATA entry data_log after the ctrl cycle in which the new count
  // arrives.
  realtime deadline_log, data_log;

  task automatic deadline_stripe(input bit bump_it, input realtime bump_at, output realtime strobe_at,
                                 output realtime arrival, output entry_t entry, output int count);
    logic [15:0] number;
    int          entries_before, arrivals_before;
    number = new_stripe();
    arm(number, 1);
    stall = 1;
    entries_before  = entries.size();
    arrivals_before = arrivals.size();
    #(aligned($realtime + 1us) - $realtime);
    strobe_at = $realtime;
    fork
      strobes(2);
      if (bump_it) begin
        #(bump_at);
        bump(0);
      end
    join
    stall = 0;
    count   = entries.size() - entries_before;
    entry   = count > 0 ? entries[entries_before] : '{time_seen: 0, stripe: 0, cause: 0};
    arrival = arrivals.size() > arrivals_before ? arrivals[arrivals_before] : 0;
    spi_write(15'h0013, number);
    spi_write(15'h0002, 16'h0003);
  endtask

  task automatic test_deadline_order();
    realtime strobe_at, arrival, first_bump;
    entry_t  entry;
    int      count, diff;
    bit      seen [int];

    // Calibration: DEADLINE alone, then SRAM_DATA alone
    deadline_stripe(0, 0, strobe_at, arrival, entry, count);
    expect_that("dl_alone", count == 1 && entry.cause == 16'h0020,
                $sformatf("stalled frame: %0d entries, cause %04h", count, entry.cause));
    deadline_log = entry.time_seen - strobe_at;
    deadline_stripe(1, 10us, strobe_at, arrival, entry, count);
    expect_that("dl_data_alone", count == 1 && entry.cause == 16'h8000 && arrival > 0,
                $sformatf("failure 10 us into a stalled frame: %0d entries, cause %04h", count, entry.cause));
    data_log = entry.time_seen - arrival;
    $display("%t DEADLINE logged %0.0f ns after the strobe, SRAM_DATA %0.0f ns after the count arrives",
             $realtime, deadline_log / 1ns, data_log / 1ns);

    // Sweep the failure across the deadline
    first_bump = deadline_log - data_log - 400ns;
    for (int run = 0; run < 48 && !(seen.exists(0) && seen.exists(1) && seen.exists(-1)); run++) begin
      deadline_stripe(1, first_bump + (run % 24) * 20ns + (run / 24) * 7.5ns, strobe_at, arrival, entry, count);
      diff = $rtoi(((arrival + data_log) - (strobe_at + deadline_log)) / 20ns + ((arrival + data_log) >= (strobe_at + deadline_log) ? 0.5 : -0.5));
      seen[diff] = 1;
      $display("%t sweep run %0d: SRAM_DATA %0d cycles from DEADLINE, %0d entries, first cause %04h", $realtime,
               run, diff, count, entry.cause);
      if (diff <= 0)
        expect_that(diff == 0 ? "dl_same_cycle" : "dl_data_first",
                    count == 1 && entry.cause == 16'h8000 && entry.time_seen == arrival + data_log,
                    $sformatf("run %0d, SRAM_DATA %0d cycles from DEADLINE: %0d entries, first cause %04h at %0.0f ns against %0.0f",
                              run, diff, count, entry.cause, entry.time_seen / 1ns, (arrival + data_log) / 1ns));
      else
        expect_that(diff == 1 ? "dl_deadline_one_cycle_first" : "dl_deadline_first",
                    count == 1 && entry.cause == 16'h0020 && entry.time_seen == strobe_at + deadline_log,
                    $sformatf("run %0d, SRAM_DATA %0d cycles after DEADLINE: %0d entries, first cause %04h", run, diff,
                              count, entry.cause));
    end
    expect_that("dl_cases_reached", seen.exists(0) && seen.exists(1) && seen.exists(-1),
                $sformatf("sweep did not reach all of -1, 0 and +1 cycles (%0d values seen)", seen.size()));
  endtask

  task automatic group_sram_data();
    int errors_at_start;
    errors_at_start = errors;
    board_reset();

    // A count that moves outside an exposure is the new baseline
    bump(0);
    bump(1);
    #3us;
    clean_stripe("sd_baseline", "stripe after counts moved while idle");

    sram_data_case(0, 0, "sd_check");
    clean_stripe("sd_check_next", "stripe after an SRAM_DATA stripe");
    sram_data_case(1, 0, "sd_tx");
    sram_data_case(0, 1, "sd_check_pending");
    sram_data_case(1, 1, "sd_tx_pending");
    clean_stripe("sd_last", "stripe after the SRAM_DATA cases");

    test_deadline_order();
    report("sram_data", errors_at_start);
  endtask

  // 4. VERSION and the STRIPE_ROWS limit

  task automatic group_version_rows();
    int          errors_at_start, stops_before;
    bit          bank;
    logic [15:0] number, value;
    errors_at_start = errors;
    board_reset();
    expect_reg("version", 15'h0001, 16'h0130, "VERSION");

    // 16 words a row, so that 32,769 rows stay inside the half
    spi_write(15'h000A, 16'd16);
    #3us;

    number = new_stripe();
    load_bank(fill_bank, number, 1, 16'd32768);
    commit(fill_bank, number, value);
    expect_that("rows_32768_commit", value == 16'h0001, $sformatf("COMMIT with 32,768 rows: BANK_STATUS %04h", value));
    deliver(number, 16'd32768, 16'd32768);
    wait_status(11, 1);
    fill_bank = !fill_bank;
    strobes(2);
    expect_that("rows_32768_frames", frames_started(number) == 1, "stripe of 32,768 rows did not run");
    expect_no_entry("rows_32768_clean", "stripe of 32,768 rows");

    number = new_stripe();
    load_bank(fill_bank, number, 1, 16'd32769);
    commit(fill_bank, number, value);
    expect_that("rows_32769_commit", value == 16'h0005, $sformatf("COMMIT with 32,769 rows: BANK_STATUS %04h", value));
    stops_before = stops.size();
    bank = fill_bank;
    deliver(number, 16'd32769, 16'd32769);
    wait_status(11, 1);
    fill_bank = !fill_bank;
    strobes(2);
    expect_that("rows_32769_dark", frames_started(number) == 0, "stripe of 32,769 rows ran");
    expect_that("rows_32769_expo_stop", stops.size() > stops_before && stops[stops_before].half == bank,
                $sformatf("stripe swapped in dark: %0d EXPO_STOP, first with half %0d, stripe half %0d",
                          stops.size() - stops_before, stops.size() > stops_before ? stops[stops_before].half : 0, bank));
    expect_entry("rows_32769_params", number, 16'(1 << CAUSE_PARAMS), "stripe of 32,769 rows");
    report("version_rows", errors_at_start);
  endtask

  initial begin
    string only;
    if (!$value$plusargs("only=%s", only)) only = "";
    if (!$value$plusargs("flip=%s", flip)) flip = "";
    #1us reset_n = 1;
    #(STABLE_SIM * 20ns + 5us);

    if (only == "" || only == "held") group_held();
    if (only == "" || only == "first") group_first_failure();
    if (only == "" || only == "data") group_sram_data();
    if (only == "" || only == "version") group_version_rows();

    foreach (results[i]) $display("%s", results[i]);
    foreach (check_names[name]) $display("CHECK %s", name);
    $display("%t errors %0d", $realtime, errors);
    if (flip != "" && !check_names.exists(flip)) begin
      $display("FAIL no check named %s ran", flip);
      $fatal(1);
    end else if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end else begin
      $display("PASS");
      $finish;
    end
  end

  initial begin
    #200ms;
    $display("FAIL timeout");
    $fatal(1);
  end

endmodule
