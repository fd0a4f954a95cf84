  // Stripe buffer data check and held global writes, included in tb_system

  // Row signature of the specification: CRC-8 (0x2F, from 0) over the
  // column and the data, MSB first, times alpha^column in GF(2^8) (0x11D)
  function automatic logic [7:0] word_signature(int column, logic [107:0] data);
    logic [113:0] bits;
    logic [7:0]   crc;
    logic [8:0]   product;
    bit           feedback;
    bits = {6'(column), data};
    crc = 8'h00;
    for (int i = 113; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc ^= 8'h2F;
    end
    product = {1'b0, crc};
    for (int i = 0; i < column; i++) begin
      product = product << 1;
      if (product[8]) product ^= 9'h11D;
    end
    return product[7:0];
  endfunction

  // Window rows of the stripe of case `which`, in the order that the row
  // stream reads them: frame by frame, n = 0..ROW_COUNT-1, rows outside the
  // stripe left out
  function automatic int window_row(int which, int frame, int n);
    return int'((case_y0[which] + longint'(frame) * case_pitch[which]) >>> 24) + row_ofs[which] + n;
  endfunction

  function automatic bit read_position(int which, int index, output int frame, output int n);
    int seen = 0;
    for (int k = 0; k < frames[which]; k++)
      for (int m = 0; m < row_count[which]; m++)
        if (window_row(which, k, m) >= 0 && window_row(which, k, m) < stripe_rows[which]) begin
          if (seen == index) begin
            frame = k;
            n = m;
            return 1;
          end
          seen++;
        end
    return 0;
  endfunction

  // earlier reads of the row that frame k, row n reads
  function automatic int reads_before(int which, int frame, int n);
    int row = window_row(which, frame, n), count = 0;
    for (int k = 0; k < frame; k++)
      for (int m = 0; m < row_count[which]; m++)
        if (window_row(which, k, m) == row) count++;
    return count;
  endfunction

  // Rows read in full at the SRAM pins, with the signature of what the
  // pins carried against that of the stripe. Linearity lets each slice's
  // error be added on its own.
  logic [7:0] row_error[int];
  int         row_words[int];
  int         row_reads;            // rows read in full since the exposure start
  int         bad_rows;             // rows read whose signature differs
  int         first_bad_half = -1, first_bad_row, first_bad_frame, first_bad_n;
  realtime    first_bad_time;
  bit         check_read_order;
  bit         sram_data_expected;   // the test expects SRAM_DATA flags
  int         data_aborts_least, data_aborts_most;   // frames ended for a failed row

  function automatic void row_done(bit half, int row, int which, bit bad);
    int k = -1, n = -1;
    if (check_read_order) begin
      if (!read_position(which, row_reads + (broken == "order"), k, n))
        fail($sformatf("row read %0d of half %0d (row %0d) lies beyond the frame windows", row_reads, half, row));
      else if (window_row(which, k, n) != row)
        fail($sformatf("row read %0d of half %0d is row %0d, expected frame %0d row %0d (stripe row %0d)",
                       row_reads, half, row, k, n, window_row(which, k, n)));
    end
    row_reads++;
    if (bad) begin
      bad_rows++;
      if (first_bad_half < 0) begin
        first_bad_half = half;
        first_bad_row = row;
        first_bad_frame = k;
        first_bad_n = n;
        first_bad_time = $realtime;
        $display("[%0d ps] sram pins: half %0d row %0d (frame %0d, n %0d) read with a wrong signature", $time,
                 half, row, k, n);
      end
    end
  endfunction

  function automatic void row_read(int slice, bit half, int index, int which, logic [107:0] reference,
                                   logic [35:0] value);
    int width, row, word, key;
    width = case_words[which];
    row = index / width;
    word = index % width;
    key = half * 65536 + row;
    if (!row_words.exists(key)) begin
      row_words[key] = 0;
      row_error[key] = 8'h00;
    end
    if (value != reference[36*slice +: 36]) begin
      logic [107:0] taken;
      taken = reference;
      taken[36*slice +: 36] = value;
      row_error[key] ^= word_signature(word, taken) ^ word_signature(word, reference);
    end
    row_words[key]++;
    if (row_words[key] == 3 * width) begin
      row_done(half, row, which, row_error[key] != 8'h00);
      row_words.delete(key);
      row_error.delete(key);
    end
  endfunction

  // Faults on the SRAM models
  function automatic void set_flip(int slice, logic [20:0] address, int skip, logic [35:0] mask);
    sram_faults = 1;
    $display("fault: sram %0d, read %0d of %h gets %h", slice, skip, address, mask);
    if (slice == 0) begin
      g_sram[0].u_sram.flip_addr = address;
      g_sram[0].u_sram.flip_mask = mask;
      g_sram[0].u_sram.flip_skip = skip;
    end else if (slice == 1) begin
      g_sram[1].u_sram.flip_addr = address;
      g_sram[1].u_sram.flip_mask = mask;
      g_sram[1].u_sram.flip_skip = skip;
    end else begin
      g_sram[2].u_sram.flip_addr = address;
      g_sram[2].u_sram.flip_mask = mask;
      g_sram[2].u_sram.flip_skip = skip;
    end
  endfunction

  function automatic void set_lost_write(int slice, logic [20:0] address);
    sram_faults = 1;
    $display("fault: sram %0d, the next write to %h does not land", slice, address);
    if (slice == 0) begin
      g_sram[0].u_sram.lose_addr = address;
      g_sram[0].u_sram.lose_armed = 1;
    end else if (slice == 1) begin
      g_sram[1].u_sram.lose_addr = address;
      g_sram[1].u_sram.lose_armed = 1;
    end else begin
      g_sram[2].u_sram.lose_addr = address;
      g_sram[2].u_sram.lose_armed = 1;
    end
  endfunction

  // Stuck lines and the late slice hold until the exposure start number
  // faults_until; a line stuck at -1 is free.
  int stuck_slice = -1, stuck_line = -1, address_line = -1, late_slice = -1;
  bit stuck_level, address_level;
  int faults_until = -1;
  int expo_starts;

  function automatic void apply_line_faults(bit on);
    g_sram[0].u_sram.stuck_bit = on && stuck_slice == 0 ? stuck_line : -1;
    g_sram[1].u_sram.stuck_bit = on && stuck_slice == 1 ? stuck_line : -1;
    g_sram[2].u_sram.stuck_bit = on && stuck_slice == 2 ? stuck_line : -1;
    g_sram[0].u_sram.stuck_value = stuck_level;
    g_sram[1].u_sram.stuck_value = stuck_level;
    g_sram[2].u_sram.stuck_value = stuck_level;
    // the address bus is shared by the three SRAMs
    g_sram[0].u_sram.addr_stuck_bit = on ? address_line : -1;
    g_sram[1].u_sram.addr_stuck_bit = on ? address_line : -1;
    g_sram[2].u_sram.addr_stuck_bit = on ? address_line : -1;
    g_sram[0].u_sram.addr_stuck_value = address_level;
    g_sram[1].u_sram.addr_stuck_value = address_level;
    g_sram[2].u_sram.addr_stuck_value = address_level;
    g_sram[0].u_sram.late = on && late_slice == 0;
    g_sram[1].u_sram.late = on && late_slice == 1;
    g_sram[2].u_sram.late = on && late_slice == 2;
    if (on && (stuck_line >= 0 || address_line >= 0 || late_slice >= 0)) sram_faults = 1;
  endfunction

  // Row words flagged bad on their way into the broadcast FIFO, and the
  // register values at the rise of CS_N, before a held write is applied
  int          bad_words;
  int          bad_word_frame = -1, bad_word_n;
  realtime     bad_word_time;
  logic [15:0] lead_at_cs_rise, deadline_at_cs_rise;

`ifndef GATE_LEVEL
  always @(posedge dut.u_core.clk_sram) begin
    if (dut.u_core.bc_wr_en && dut.u_core.bc_wr_data.bad) begin
      if (!dut.u_core.bc_wr_data.last)
        fail($sformatf("row word %0d of frame %0d row %0d flagged bad, which is not the row's last word",
                       dut.u_core.bc_wr_data.word, dut.u_core.bc_wr_data.frame, dut.u_core.bc_wr_data.row));
      bad_words++;
      if (bad_word_frame < 0) begin
        bad_word_frame = dut.u_core.bc_wr_data.frame;
        bad_word_n = dut.u_core.bc_wr_data.row;
        bad_word_time = $realtime;
        $display("[%0d ps] row stream: frame %0d row %0d flagged bad", $time, bad_word_frame, bad_word_n);
      end
    end
    if (dut.u_core.expo_start) begin
      expo_starts++;
      row_reads = 0;
      row_words.delete();
      row_error.delete();
      if (expo_starts == faults_until) begin
        apply_line_faults(0);
        $display("[%0d ps] stuck lines and late slice cleared at exposure start %0d", $time, expo_starts);
      end
    end
  end

  always @(posedge spi_cs_n) begin
    lead_at_cs_rise = dut.u_core.u_ctrl.u_regs.lead;
    deadline_at_cs_rise = dut.u_core.u_ctrl.u_regs.deadline;
  end
`endif

  // A one-bit flip in a smoke test, to see the end-of-test flag check fail
  function automatic void plant_stray_flip();
    set_flip(1, 21'(3 * case_words[0] + 2), 0, 36'h1 << 4);
  endfunction

  // End of every test: no SRAM_DATA flag unless the test expects one
  task automatic check_sram_data_flags();
    int entries[$], count;
    read_flags(entries);
    count = 0;
    foreach (flag_history[i]) if (flag_history[i][15]) count++;
    $display("flag log: %0d entries in the test, %0d with SRAM_DATA", flag_history.size(), count);
    if (count != 0 && !sram_data_expected)
      fail($sformatf("%0d flag log entries with SRAM_DATA (bit 15)", count));

    // Data aborts of the frame assembler
    // We read the count inside the design, because no register shows it
    // (TX_ABORTS leaves these frames out) and the sequencer's own abort puts
    // the same symbols on the links.
`ifndef GATE_LEVEL
    $display("frame assembler: %0d data aborts, %0d to %0d expected", dut.u_core.data_aborts, data_aborts_least,
             data_aborts_most);
    if (dut.u_core.data_aborts < data_aborts_least || dut.u_core.data_aborts > data_aborts_most)
      fail($sformatf("%0d frames ended for a failed row, expected %0d to %0d", dut.u_core.data_aborts,
                     data_aborts_least, data_aborts_most));
`endif
  endtask

  // SRAM_CHECK_ERRORS, SRAM_CHECK_FIRST and SRAM_CHECK_ROW
  task automatic expect_check_registers(string what, int errors_want, bit valid, bit half, int row);
    logic [15:0] values[$];
    logic [15:0] first_want, row_want;
    first_want = valid ? {1'b1, 14'd0, half} : 16'h0000;
    row_want = valid ? 16'(row) : 16'h0000;
    spi_read_burst(16'h0050, 3, values);
    $display("%s: SRAM_CHECK_ERRORS %0d, SRAM_CHECK_FIRST %h, SRAM_CHECK_ROW %0d", what, values[0], values[1],
             values[2]);
    if (values[0] != 16'(errors_want) || values[1] != first_want || values[2] != row_want)
      fail($sformatf("%s: SRAM_CHECK_ERRORS %0d, FIRST %h, ROW %0d, expected %0d, %h, %0d", what, values[0],
                     values[1], values[2], errors_want, first_want, row_want));
  endtask

  // ABORT and DARK of one frame of a stripe on a driver link
  `define FIND_DATA_ABORT(LINK, RX) \
    found = 0; \
    for (int i = 0; i + 1 < RX.frames.size(); i++) \
      if (RX.frames[i].kind == 3 && RX.frames[i + 1].kind == 2 && RX.frames[i].stripe == number && \
          RX.frames[i].index == frame && RX.frames[i + 1].stripe == number && RX.frames[i + 1].index == frame) \
        found = 1; \
    if (!found) fail($sformatf("link %0d: no ABORT and DARK of stripe %0d frame %0d", LINK, number, frame));

  `define NO_IMAGE_FROM(LINK, RX) \
    foreach (RX.frames[i]) \
      if (RX.frames[i].kind == 1 && RX.frames[i].stripe == number && RX.frames[i].index >= frame) \
        fail($sformatf("link %0d: IMAGE frame %0d of stripe %0d after its row failed", LINK, RX.frames[i].index, \
                       number));

  // A frame whose SOF went out must end with ABORT and DARK. A stripe that
  // went dark before the frame started sends a DARK frame of its index
  // and nothing else for it.
  `define FIND_DARK_ONLY(LINK, RX) \
    found = 0; \
    foreach (RX.frames[i]) \
      if (RX.frames[i].stripe == number && RX.frames[i].index == frame) begin \
        if (RX.frames[i].kind == 2) found = 1; \
        else fail($sformatf("link %0d: frame %0d of stripe %0d has kind %0d besides its DARK frame", LINK, \
                            frame, number, RX.frames[i].kind)); \
      end \
    if (!found) fail($sformatf("link %0d: no DARK frame %0d of stripe %0d", LINK, frame, number));

  function automatic bit frame_started(int number, int frame);
    foreach (driver_a.frames[i])
      if (driver_a.frames[i].kind inside {1, 3} && driver_a.frames[i].stripe == number
          && driver_a.frames[i].index == frame)
        return 1;
    foreach (driver_b.frames[i])
      if (driver_b.frames[i].kind inside {1, 3} && driver_b.frames[i].stripe == number
          && driver_b.frames[i].index == frame)
        return 1;
    return 0;
  endfunction

  function automatic void expect_data_abort(int number, int frame);
    bit found;
    if (frame_started(number, frame)) begin
      $display("frame %0d of stripe %0d started, ended with ABORT and DARK", frame, number);
      `FIND_DATA_ABORT(0, driver_a)
      `FIND_DATA_ABORT(1, driver_b)
    end else begin
      $display("frame %0d of stripe %0d never started, sent as DARK", frame, number);
      `FIND_DARK_ONLY(0, driver_a)
      `FIND_DARK_ONLY(1, driver_b)
    end
  endfunction

  function automatic void expect_no_image_from(int number, int frame);
    `NO_IMAGE_FROM(0, driver_a)
    `NO_IMAGE_FROM(1, driver_b)
  endfunction

  function automatic bit frame_sent(int number, int frame);
    bit seen[2];
    foreach (driver_a.frames[i])
      if (driver_a.frames[i].kind == 1 && driver_a.frames[i].stripe == number && driver_a.frames[i].index == frame)
        seen[0] = 1;
    foreach (driver_b.frames[i])
      if (driver_b.frames[i].kind == 1 && driver_b.frames[i].stripe == number && driver_b.frames[i].index == frame)
        seen[1] = 1;
    return seen[0] && seen[1];
  endfunction

  // End time of a frame on link A, IMAGE or aborted
  function automatic realtime frame_end(int number, int frame);
    foreach (driver_a.frames[i])
      if (driver_a.frames[i].kind inside {1, 3} && driver_a.frames[i].stripe == number
          && driver_a.frames[i].index == frame)
        return driver_a.frames[i].done;
    return -1.0;
  endfunction

  // One-word tiles: alternating between the links, or column 0 of every
  // row on link A, each tile in another group of 32 rows than the one
  // before, against the other columns in 8-row tiles on link B
  task automatic send_one_word(int which, bit against_rows);
    int number = stripe_num[which], rows = stripe_rows[which], width = case_words[which], tile = 0;
    if (!against_rows) begin
      for (int r = 0; r < rows; r++)
        for (int w = 0; w < width; w++) begin
          push_placed_tile(tile % 2, which, number, w, 1, r, 1);
          tile++;
        end
    end else begin
      for (int offset = 0; offset < 32; offset++)
        for (int group = 0; group * 32 < rows; group++)
          if (group * 32 + offset < rows) push_placed_tile(0, which, number, 0, 1, group * 32 + offset, 1);
      for (int r = 0; r < rows; r += 8)
        push_placed_tile(1, which, number, 1, width - 1, r, rows - r < 8 ? rows - r : 8);
    end
    push_ends(number, rows);
  endtask

  // The second stripe is sent during the first one's exposure as in
  // overlap_second_stripe, with its bank loaded beforehand, so the strobes
  // need only leave time for the tiles.
  task automatic overlap_with(bit one_word);
    realtime start = $realtime, landed, last_strobe;
    fork
      begin
        strobes(frames[0], 250);
        last_strobe = $realtime;
        strobes(1, PERIOD_US);
      end
      begin
        wait_status(9, 1, 2000, "exposure of the first stripe");
        if (one_word) send_one_word(1, 1);
        else send_stripe(1, 8);
        while (link_a.pending() != 0 || link_b.pending() != 0) #1000000;
        landed = $realtime;
      end
    join
    $display("second stripe sent %0.0f us after the first stripe's lead-in, its last strobe at %0.0f us",
             (landed - start) / 1.0e6, (last_strobe - start) / 1.0e6);
    wait_status(11, 1, 400, "arming of the second stripe");
  endtask

  task automatic expect_no_drops(string what);
    logic [15:0] value;
    spi_read(16'h0035, value);
    if (value != 0) fail($sformatf("%s: RXA_DROPPED %0d", what, value));
    spi_read(16'h003D, value);
    if (value != 0) fail($sformatf("%s: RXB_DROPPED %0d", what, value));
  endtask

  // The tests
  task automatic data_check_test(ref string want[$]);
    int entries[$];
    logic [15:0] value, values[$];
    string target;
    int bad_frame, bad_n, bad_row, width;
    bit prefetch, in_band;

    check_read_order = 1;
    width = case_words[0];
    case (test_name)

      // A fault in the first stripe's exposure: the frame built from the
      // first bad row goes out as ABORT and DARK, the rest of the stripe
      // dark with SRAM_DATA alone, and the second stripe is exposed code for
      // code. +break=no_fault leaves the fault out, +break=row expects
      // another first row.
      "sram_flip", "sram_stuck", "sram_addr", "sram_lost", "sram_late", "check_first": begin
        int skip, slice;
        sram_data_expected = broken != "expect_clean";
        bad_frame = -1;
        if (!$value$plusargs("target=%s", target)) target = "mid";
        prefetch = target == "prefetch";

        // one-shot faults aim at a frame and window row
        if (test_name inside {"sram_flip", "check_first", "sram_lost"}) begin
          if (target == "last") begin
            bad_frame = 0;
            bad_n = row_count[0] - 1;
            while (window_row(0, bad_frame, bad_n) >= stripe_rows[0]) bad_n--;
          end else if (prefetch) begin
            bad_frame = 1;
            bad_n = 0;
            while (window_row(0, bad_frame, bad_n) < 0) bad_n++;
          end else begin
            bad_frame = 0;
            bad_n = row_count[0] / 2;
          end
          bad_row = window_row(0, bad_frame, bad_n);
          $display("target: frame %0d, n %0d of %0d, stripe row %0d", bad_frame, bad_n, row_count[0], bad_row);
        end

        if (broken != "no_fault")
          case (test_name)
            "sram_flip", "check_first": begin
              skip = reads_before(0, bad_frame, bad_n);
              set_flip(1, {1'b0, 20'(bad_row * width + 7)}, skip, 36'h1 << 17);
            end
            "sram_lost": begin
              // a word whose slice 1 holds a one, so that the stale cell differs
              int word = 0;
              logic [107:0] content;
              content = stripe_word(0, bad_row * width);
              while (word < width - 1 && content[71:36] == 0) begin
                word++;
                content = stripe_word(0, bad_row * width + word);
              end
              set_lost_write(1, {1'b0, 20'(bad_row * width + word)});
            end
            "sram_stuck": begin
              int level;
              if (!$value$plusargs("stuck_slice=%d", stuck_slice)) stuck_slice = 0;
              if (!$value$plusargs("stuck_line=%d", stuck_line)) stuck_line = 5;
              if (!$value$plusargs("stuck_level=%d", level)) level = 0;
              stuck_level = level[0];
              $display("fault: sram %0d DQ%0d stuck at %0d on reads", stuck_slice, stuck_line, stuck_level);
            end
            "sram_addr": begin
              int level;
              if (!$value$plusargs("address_line=%d", address_line)) address_line = 6;
              if (!$value$plusargs("address_level=%d", level)) level = 1;
              address_level = level[0];
              $display("fault: A%0d stuck at %0d on reads", address_line, address_level);
            end
            "sram_late": begin
              if (!$value$plusargs("late_slice=%d", late_slice)) late_slice = 0;
              $display("fault: sram %0d read data one read late", late_slice);
            end
          endcase
        faults_until = 2;
        apply_line_faults(1);

        // +in_band hides the failed-row count from the sequencer during the
        // first stripe, as if no sram snapshot had come yet, so the lanes'
        // mark and the frame assembler's data abort must end the frame
        // alone, and the sequencer then reacts to the data abort count.
        // Otherwise its reaction to the failed-row count ends the frame
        // first, about 0.2 us after the flag.
        in_band = $test$plusargs("in_band");
        if (in_band) begin
`ifndef GATE_LEVEL
          force dut.u_core.u_ctrl.u_seq.sram_seen = 1'b0;
`else
          fail("+in_band needs the RTL");
`endif
        end

        load_bank(1, 1);
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        overlap_with(0);
`ifndef GATE_LEVEL
        if (in_band) release dut.u_core.u_ctrl.u_seq.sram_seen;
`endif

        // one entry, SRAM_DATA alone, and the check registers
        read_flags(entries);
        foreach (entries[i]) $display("flag log entry %0d: stripe %0d, causes %h", i, entries[i][31:16], entries[i][15:0]);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, stripe_num[0], 16'h8000, 16'h8000);
        if (first_bad_half < 0) begin
          fail("no row read with a wrong signature at the SRAM pins");
        end else begin
          if (bad_frame >= 0 && (first_bad_frame != bad_frame || first_bad_n != bad_n || first_bad_row != bad_row))
            fail($sformatf("first bad row read: frame %0d n %0d row %0d, aimed at frame %0d n %0d row %0d",
                           first_bad_frame, first_bad_n, first_bad_row, bad_frame, bad_n, bad_row));
          if (bad_word_frame != first_bad_frame || bad_word_n != first_bad_n)
            fail($sformatf("row stream flagged frame %0d row %0d first, the pins frame %0d row %0d", bad_word_frame,
                           bad_word_n, first_bad_frame, first_bad_n));
          expect_check_registers("after the failure", bad_rows, 1, first_bad_half,
                                 broken == "row" ? first_bad_row + 1 : first_bad_row);
        end
        $display("fault: %0d read words changed, %0d rows read with a wrong signature, %0d flagged in the row stream",
                 fault_reads, bad_rows, bad_words);
        if (first_bad_half >= 0 && strobe_times.size() != 0)
          $display("first bad row read %0.1f us after the lead-in strobe", (first_bad_time - strobe_times[0]) / 1.0e6);
        if (bad_words != bad_rows) fail($sformatf("%0d rows flagged bad, %0d read wrong", bad_words, bad_rows));

        // the first failure held over a read with a bad MISO CRC, then cleared
        if (test_name == "check_first") begin
          logic [15:0] first_read;
          plant_miso(1, 24'h000001);
          spi_read(16'h0051, first_read);
          if (miso_errors != 1) fail($sformatf("%0d MISO CRC errors in the planted read", miso_errors));
          spi_read(16'h0051, value);
          if (first_read != {1'b1, 14'd0, first_bad_half[0]} || value != first_read)
            fail($sformatf("SRAM_CHECK_FIRST read %h and then %h, expected %h twice", first_read, value,
                           {1'b1, 14'd0, first_bad_half[0]}));
          expect_check_registers("after two reads", bad_rows, 1, first_bad_half, first_bad_row);
          if (broken != "ack") spi_write(16'h0014, 1);
          spi_read(16'h0014, value);
          if (value != 0) fail($sformatf("SRAM_CHECK_ACK reads %h", value));
          expect_check_registers("after SRAM_CHECK_ACK", bad_rows, 0, 0, 0);
        end

        // second stripe clean; no new failure
        spi_write(16'h0002, 3);
        strobes(frames[1] + 2, PERIOD_US);
        expect_check_registers("after the second stripe", bad_rows, test_name != "check_first" && first_bad_half >= 0,
                               first_bad_half, first_bad_row);

        // the frame built from the first bad row and those after it never
        // flash; in the prefetch case the frame before it may be cut short
        // as well by the stripe going dark
        foreach (driver_a.frames[i])
          if (driver_a.frames[i].stripe == stripe_num[0])
            $display("link 0 frame %0d: kind %0d, stripe %0d, index %0d, ended %0.2f us after the lead-in", i,
                     driver_a.frames[i].kind, driver_a.frames[i].stripe, driver_a.frames[i].index,
                     (driver_a.frames[i].done - strobe_times[0]) / 1.0e6);
        if (first_bad_half >= 0) begin
          int flashed;
          if (prefetch && frame_end(stripe_num[0], first_bad_frame - 1) > bad_word_time)
            $display("prefetch: row of frame %0d flagged %0.2f us before frame %0d ended on link A",
                     first_bad_frame, (frame_end(stripe_num[0], first_bad_frame - 1) - bad_word_time) / 1.0e6,
                     first_bad_frame - 1);
          else if (prefetch)
            fail($sformatf("prefetch: row of frame %0d flagged after frame %0d had ended", first_bad_frame,
                           first_bad_frame - 1));
          flashed = first_bad_frame;
          if (prefetch && !frame_sent(stripe_num[0], first_bad_frame - 1)) begin
            flashed = first_bad_frame - 1;
            $display("prefetch: frame %0d was cut short when the stripe went dark", flashed);
          end
          expect_images[0] = flashed;

          // One data abort at most, of the frame built from the bad row,
          // since the stripe is dark from then on. The sequencer's abort can
          // end that frame first unless the test hides the count from it.
          if (frame_started(stripe_num[0], first_bad_frame)) data_aborts_most = 1;
          if (in_band) data_aborts_least = 1;
          if (frame_sent(stripe_num[0], flashed) || flashed < 0)
            fail($sformatf("frame %0d of stripe %0d sent as IMAGE", flashed, stripe_num[0]));
          if (flashed >= 0) expect_data_abort(stripe_num[0], prefetch ? flashed : first_bad_frame);
          expect_no_image_from(stripe_num[0], first_bad_frame);
          want.push_back("dark");
          for (int k = 0; k < frames[0]; k++)
            want.push_back(k < flashed ? $sformatf("image %0d/%0d", stripe_num[0], k) : "dark");
          good_flashes(1, want);
          want.push_back("dark");
        end

        // STRIPE_ROWS above 32,768 refused at COMMIT, at 31 words a row
        if (test_name == "check_first") begin
          spi_write(16'h000A, 31);
          spi_write(16'h0100, 90);
          spi_write(16'h0102, 32769);
          spi_write(16'h011F, 90);
          spi_read(16'h0120, value);
          if (value[2] != 1 || value[0] != 1)
            fail($sformatf("bank 0 status %b after a commit with STRIPE_ROWS 32,769", value[4:0]));
          spi_write(16'h0102, 32768);
          spi_write(16'h011F, 90);
          spi_read(16'h0120, value);
          if (value[2:0] != 3'b001)
            fail($sformatf("bank 0 status %b after a commit with STRIPE_ROWS 32,768", value[4:0]));
        end
      end

      // One-word tiles: the first stripe alternating between the links, the
      // second on link A against full rows on link B. No DROP, no SRAM_DATA.
      "data_one_word": begin
        load_bank(1, 1);
        send_one_word(0, 0);
        wait_status(11, 1, 4000, "arming of the first stripe");
        expect_no_drops("first stripe");
        overlap_with(1);
        spi_read(16'h004C, value);
        if (value != 0) fail($sformatf("SRAM_DROPPED %0d for the second stripe", value));
        expect_no_drops("second stripe");
        strobes(frames[1] + 2, PERIOD_US);
        read_flags(entries);
        if (entries.size() != 0) fail($sformatf("%0d entries in the flag log", entries.size()));
        expect_check_registers("after both stripes", 0, 0, 0, 0);
        $display("write FIFO peak: %0d words on A, %0d on B", fifo_peak[0], fifo_peak[1]);
        good_flashes(0, want);
        good_flashes(1, want);
        want.push_back("dark");
      end

      // Half 0 holds a long, a short and a long stripe in turn: the first
      // case (long) and the second (short) alternate as L S S S L, so the
      // last L meets the store that the short stripe left in half 0.
      "data_long_short": begin
        int order[5] = '{0, 1, 1, 1, 0};
        int numbers[5];
        if (stripe_rows[1] >= stripe_rows[0]) fail("the second case is not the shorter one");
        expect_images = '{-1, -1, -1};
        foreach (numbers[i]) begin
          numbers[i] = 11 + i;
          number_case[numbers[i]] = order[i];
        end
        for (int i = 0; i < 5; i++) begin
          load_bank(order[i], i % 2);
          spi_write(16'h0100 + 16'h40 * (i % 2), numbers[i]);
          spi_write(16'h011F + 16'h40 * (i % 2), numbers[i]);
          half_case[i % 2] = order[i];
          send_stripe(order[i], 8, numbers[i]);
          if (i == 0) wait_status(11, 1, 2000, "arming of the first stripe");
          else wait_status(11, 1, 4000, $sformatf("arming of stripe %0d", numbers[i]));
          strobes(frames[order[i]] + 1, PERIOD_US);
          want.push_back("dark");
          for (int k = 0; k < frames[order[i]]; k++) want.push_back($sformatf("image %0d/%0d", numbers[i], k));
        end
        strobes(1, PERIOD_US);
        want.push_back("dark");
        read_flags(entries);
        if (entries.size() != 0) fail($sformatf("%0d entries in the flag log", entries.size()));
        expect_check_registers("after five stripes", 0, 0, 0, 0);
      end

      // Held global writes. A LEAD write whose added SCK edge leaves a word
      // that passes its CRC is not applied. A good write and a burst are
      // applied at the rise of CS_N, and a burst whose last word fails
      // applies none. The board then exposes a stripe with the values back.
      // +break=edge plants no edge.
      "held_writes": begin
        logic [15:0] lead, crc_errors, old[$], got[$];
        logic [23:0] sent, taken;
        int data[$], shifted_bit, doubled;
        logic [15:0] lead_value;
        spi_read(16'h0007, lead);
        spi_read(16'h001C, crc_errors);

        // a value and a doubled bit that give a word with a good CRC
        shifted_bit = -1;
        for (int k = 1; k < 4096 && shifted_bit < 0; k++) begin
          lead_value = lead ^ 16'(k);
          sent = {lead_value, crc8({15'h0007, lead_value}, 31)};
          for (int b = 20; b > 8 && shifted_bit < 0; b--) begin
            taken = ((sent >> b) << b) | ((sent >> 1) & ((24'h1 << b) - 1));
            if (taken[7:0] == crc8({15'h0007, taken[23:8]}, 31) && taken[23:8] != lead) shifted_bit = b;
          end
        end
        if (shifted_bit < 0) fail("no LEAD value whose shifted word passes its CRC");
        $display("LEAD %0d sent with bit %0d doubled passes its word CRC as %0d", lead_value, shifted_bit,
                 taken[23:8]);
        if (broken != "edge") plant_sck(1, shifted_bit, 1);
        spi_write(16'h0007, lead_value);
        spi_read(16'h0007, value);
        if (!last_status[3]) fail("no status bit 3 after the write with an added edge");
        if (value != lead) fail($sformatf("LEAD %0d after a write with an added edge, was %0d", value, lead));
        spi_read(16'h001C, value);
        if (value != crc_errors + 1) fail($sformatf("SPI_CRC_ERRORS %0d, expected %0d", value, crc_errors + 1));

        // good single write, taken at CS_N
        spi_write(16'h0007, lead + 1);
`ifndef GATE_LEVEL
        if (lead_at_cs_rise != lead)
          fail($sformatf("LEAD was %0d before the rise of CS_N, expected %0d", lead_at_cs_rise, lead));
`endif
        spi_read(16'h0007, value);
        if (value != lead + 1) fail($sformatf("LEAD %0d after a good write of %0d", value, lead + 1));

        // burst of DEADLINE, LEAD, STROBE_FILTER and PERMIT_GUARD whose last
        // word fails its CRC: nothing applied
        spi_read_burst(16'h0006, 4, old);
        data = '{old[0] + 10, old[1] + 10, old[2] + 1, old[3] + 1};
        doubled = doubled_bit_caught(15'h0009, data[3]);
        if (doubled < 0) fail("no bit of the PERMIT_GUARD word whose doubling fails the CRC");
        plant_sck(4, doubled, 1);
        spi_write_burst(16'h0006, data);
        spi_read_burst(16'h0006, 4, got);
        if (got != old)
          fail($sformatf("%0d %0d %0d %0d after a burst whose last word failed, was %0d %0d %0d %0d", got[0],
                         got[1], got[2], got[3], old[0], old[1], old[2], old[3]));
        spi_read(16'h001C, value);
        if (value != crc_errors + 2) fail($sformatf("SPI_CRC_ERRORS %0d, expected %0d", value, crc_errors + 2));

        // the same burst intact, all four taken at CS_N
        spi_write_burst(16'h0006, data);
`ifndef GATE_LEVEL
        if (deadline_at_cs_rise != old[0] || lead_at_cs_rise != old[1])
          fail($sformatf("DEADLINE %0d and LEAD %0d before the rise of CS_N, expected %0d and %0d",
                         deadline_at_cs_rise, lead_at_cs_rise, old[0], old[1]));
`endif
        spi_read_burst(16'h0006, 4, got);
        foreach (data[i])
          if (got[i] != data[i][15:0]) fail($sformatf("register %h reads %0d after the burst, expected %0d",
                                                      16'h0006 + i, got[i], data[i]));

        // the testbench's values back, and one stripe
        data = '{2250, 250, old[2], old[3]};
        spi_write_burst(16'h0006, data);
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        strobes(frames[0] + 2, PERIOD_US);
        good_flashes(0, want);
        want.push_back("dark");
      end
    endcase
  endtask
