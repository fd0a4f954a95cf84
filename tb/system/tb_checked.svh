// Checked SPI words and stripe geometry tests, included as case items of the test dispatch

`define CK_GEOMETRY (1 << 14)

`define CK_BANK(BANK, WANT, WHAT) \
  begin \
    logic [15:0] ck_value; \
    spi_read(16'h0120 + 16'h40 * (BANK), ck_value); \
    if (ck_value[4:0] != (WANT)) \
      fail($sformatf("bank %0d status %b %s, expected %b", BANK, ck_value[4:0], WHAT, 5'(WANT))); \
  end

`define CK_COMMIT(BANK, NUMBER, WANT, WHAT) \
  begin \
    spi_write(16'h011F + 16'h40 * (BANK), NUMBER); \
    `CK_BANK(BANK, WANT, WHAT) \
  end

`define CK_FAILED_CHECKS(WANT, WHAT) \
  begin \
    logic [15:0] ck_value; \
    spi_read(16'h001C, ck_value); \
    if (ck_value != (WANT)) fail($sformatf("SPI_CRC_ERRORS %0d %s, expected %0d", ck_value, WHAT, WANT)); \
  end

`define CK_LINKS_IDLE \
  begin \
    while (link_a.pending() != 0 || link_b.pending() != 0) #1000000; \
    #10000000; \
  end

// SRAM_FILL of a closed fill: complete, both end-of-stripe packets seen,
// bit 2 for a tile bound or address sum, and the words written
`define CK_FILL(BOUND, WORDS, WHAT) \
  begin \
    logic [15:0] ck_fill, ck_low, ck_high; \
    spi_read(16'h0048, ck_fill); \
    spi_read(16'h004B, ck_high); \
    spi_read(16'h004A, ck_low); \
    if (ck_fill[1:0] != 2'd2 || ck_fill[2] != (BOUND) || ck_fill[7:6] != 2'b11 \
        || {ck_high[7:0], ck_low} != (WORDS)) \
      fail($sformatf("%s: SRAM_FILL %h, %0d words, expected complete, bit 2 %0d, %0d words", WHAT, ck_fill, \
                     {ck_high[7:0], ck_low}, BOUND, WORDS)); \
  end

      // Single bit errors in the command, a data word and a CRC, then a lost
      // and an added SCK edge in the last word of a single write and of a
      // burst. Every one is refused and counted, sets status bit 3 in the
      // next transaction (the master checks that on every command) and
      // leaves the registers as they were. The failed command and the
      // failed writes to bank 1 mark their banks, whose next COMMIT fails
      // and the one after passes. Bank 0 is left committed in error, so
      // stripe 1 is swapped in dark with PARAMS. +break=clean plants nothing.
      "spi_check": begin
        logic [15:0] value, other, lead, deadline, x0[$], values[$];
        int data[$], failed, doubled;
        bit plant;
        plant = broken != "clean";
        failed = 0;
        expect_images = '{0, 0, 0};

        spi_read(16'h0007, lead);
        spi_read(16'h0006, deadline);
        load_bank(0, 1, .tables(0));
        `CK_BANK(0, 5'b00001, "after its load")
        `CK_BANK(1, 5'b00001, "after its load")
        `CK_FAILED_CHECKS(0, "after the loads")

        // data bit, then CRC bit, of writes to global registers
        if (plant) plant_mosi(1, 8 + 5);
        spi_write(16'h0007, 1234);
        spi_read(16'h0007, value);
        if (last_status[3] != plant) fail("no status bit 3 after a data bit error");
        if (value != lead) fail($sformatf("LEAD %0d after a write with a data bit error, was %0d", value, lead));
        failed++;
        `CK_FAILED_CHECKS(failed, "after a data bit error")

        if (plant) plant_mosi(1, 0);
        spi_write(16'h0006, 1234);
        spi_read(16'h0006, value);
        if (value != deadline) fail($sformatf("DEADLINE %0d after a write with a CRC bit error, was %0d", value, deadline));
        failed++;
        `CK_FAILED_CHECKS(failed, "after a CRC bit error")
        `CK_BANK(0, 5'b00001, "after failed writes to global registers")
        `CK_BANK(1, 5'b00001, "after failed writes to global registers")

        // command bit 0, which turns DEADLINE into LEAD, marks both banks
        if (plant) plant_mosi(0, 8);
        spi_write(16'h0006, 1234);
        spi_read(16'h0006, value);
        spi_read(16'h0007, other);
        if (value != deadline || other != lead)
          fail($sformatf("DEADLINE %0d, LEAD %0d after a command bit error", value, other));
        failed++;
        `CK_FAILED_CHECKS(failed, "after a command bit error")
        `CK_BANK(0, 5'b01000, "after a failed command")
        `CK_BANK(1, 5'b01000, "after a failed command")

        // CS_N without SCK, and a read that ends in a partial word, fail nothing
        spi_select_only();
        plant_sck(1, 6, -1);
        spi_read(16'h0000, value);
        `CK_FAILED_CHECKS(failed, "after a select without SCK and a partial read word")

        // bank 1's mark is used up by one failing commit; bank 0 keeps the
        // error of its failing commit for stripe 1
        `CK_COMMIT(1, stripe_num[0], 5'b01101, "after the first commit since the mark")
        `CK_COMMIT(1, stripe_num[0], 5'b00001, "after the second commit since the mark")
        `CK_COMMIT(0, stripe_num[0], 5'b01101, "after the first commit since the mark")

        // single write of X0_1, with a lost and then an added edge
        spi_read(16'h0148, value);
        for (int edges = -1; edges <= 1; edges += 2) begin
          doubled = doubled_bit_caught(15'h0148, value ^ 16'h0123);
          if (doubled < 0) fail("no bit of the X0_1 word whose doubling fails the CRC");
          if (plant) plant_sck(1, edges < 0 ? 5 : doubled, edges);
          spi_write(16'h0148, value ^ 16'h0123);
          spi_read(16'h0148, other);
          if (other != value)
            fail($sformatf("X0_1 %h after a single write with an SCK edge %s, was %h", other,
                           edges < 0 ? "lost" : "added", value));
          failed++;
          `CK_FAILED_CHECKS(failed, edges < 0 ? "after a lost edge" : "after an added edge")
          `CK_BANK(1, 5'b01000, "after a single write with a slipped edge")
          `CK_COMMIT(1, stripe_num[0], 5'b01101, "after the first commit since the mark")
          `CK_COMMIT(1, stripe_num[0], 5'b00001, "after the second commit since the mark")
        end

        // Bursts of X0_0 to X0_2 with a lost and then an added edge in the
        // last word. The first two words take effect, the last does not.
        spi_read_burst(16'h0147, 3, x0);
        for (int edges = -1; edges <= 1; edges += 2) begin
          data = '{x0[0] ^ (edges + 3), x0[1] ^ (edges + 5), x0[2] ^ 16'h0040};
          doubled = doubled_bit_caught(15'h0149, data[2]);
          if (doubled < 0) fail("no bit of the X0_2 word whose doubling fails the CRC");
          if (plant) plant_sck(3, edges < 0 ? 9 : doubled, edges);
          spi_write_burst(16'h0147, data);
          spi_read_burst(16'h0147, 3, values);
          if (values[0] != data[0] || values[1] != data[1] || values[2] != x0[2])
            fail($sformatf("X0 words %h %h %h after a burst with an SCK edge %s in its last word, expected %h %h %h",
                           values[0], values[1], values[2], edges < 0 ? "lost" : "added", data[0][15:0],
                           data[1][15:0], x0[2]));
          failed++;
          `CK_FAILED_CHECKS(failed, edges < 0 ? "after a lost edge in a burst" : "after an added edge in a burst")
          `CK_BANK(1, 5'b01000, "after a burst with a slipped edge")
          `CK_COMMIT(1, stripe_num[0], 5'b01101, "after the first commit since the mark")
          `CK_COMMIT(1, stripe_num[0], 5'b00001, "after the second commit since the mark")
        end

        // Bank 1 uncommitted again, or the end of stripe 1 would swap in an
        // empty stripe for it and flag that
        spi_write(16'h0149, x0[2]);
        `CK_BANK(1, 5'b00000, "after a rewrite of X0_2")

        // stripe 1 into bank 0, committed in error
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        strobes(frames[0] + 2, PERIOD_US);
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, stripe_num[0], 1 << 12, 1 << 12);
        `CK_FAILED_CHECKS(failed, "at the end")
        dark_flashes(0, want);
        want.push_back("dark");
      end

      // A failed command marks both banks, so stripe s goes dark with
      // UNCOMMITTED although bank 0 had been committed. Bank 1's mark is
      // used up by one failing commit before bank 1 is committed for s+1.
      // A level burst into committed bank 1 then fails at its first word and
      // writes nothing, so only the mark keeps s+1 out, dark with
      // UNCOMMITTED. Each bank's next COMMIT fails with bits 2 and 3 and a
      // rewrite commits. ENABLE then holds s+2 back after s+1, so both banks
      // are idle and committed, and a level burst from L[30] of bank 0 runs
      // on into bank 1 and fails at its L[1]. Only the earlier words reach
      // bank 0, and both banks are marked. Each fails its next COMMIT, the
      // burst sent again intact lets both commit, and s+2 in bank 0 is
      // exposed code for code. +break=command, +break=burst or +break=across
      // leaves that fault out.
      "spi_marks": begin
        logic [15:0] value, values[$];
        int levels[$], data[$], next;
        next = stripe_num[0] + 1;
        repeat_num = stripe_num[0] + 2;
        expect_images = '{0, 0, frames[0]};
        half_case[1] = 0;
        foreach (spi_addr0[i])
          if (spi_addr0[i] >= 16'h0200 && spi_addr0[i] < 16'h0220) levels.push_back(spi_data0[i]);

        load_bank(0, 1, .tables(0));
        spi_write(16'h0140, next);
        `CK_COMMIT(1, next, 5'b00001, "after its load")

        // failed command, bit 3 turning FRAMES into X0_2
        if (broken != "command") plant_mosi(0, 8 + 3);
        spi_write(16'h0101, frames[0]);
        `CK_BANK(0, 5'b01000, "after a failed command")
        `CK_BANK(1, 5'b01000, "after a failed command")
        `CK_FAILED_CHECKS(1, "after a failed command")
        `CK_COMMIT(1, next, 5'b01101, "after the first commit since the mark")
        `CK_COMMIT(1, next, 5'b00001, "after the second commit since the mark")

        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, stripe_num[0], 1 << 11, 1 << 11);
        spi_write(16'h0002, 3);

        // the levels with level 0 raised by one, failing at level 0
        data = levels;
        data[0]++;
        if (broken != "burst") plant_mosi(1, 8 + 4);
        spi_write_burst(16'h0220, data);
        spi_read(16'h0220, value);
        if (value != levels[0]) fail($sformatf("level 0 of bank 1 reads %0d after a failed burst, expected %0d", value, levels[0]));
        `CK_BANK(1, 5'b01000, "after a failed burst")
        `CK_FAILED_CHECKS(2, "after a failed burst")

        send_stripe(0, 8, next);
        `CK_LINKS_IDLE
        strobes(frames[0] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the second stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, next, 1 << 11, 1 << 11);
        spi_write(16'h0002, 3);

        // bank 0, now idle: commit fails on the mark, a rewrite commits
        `CK_COMMIT(0, stripe_num[0], 5'b01101, "after the first commit since the mark")
        spi_write(16'h0101, frames[0]);
        spi_write(16'h0100, repeat_num);
        `CK_COMMIT(0, repeat_num, 5'b00001, "after the rewrite")
        send_stripe(0, 8, repeat_num);
        `CK_LINKS_IDLE
        spi_write(16'h0002, 0);
        strobes(frames[0] + 1, PERIOD_US);
        `CK_BANK(0, 5'b00001, "while s+2 waits for ENABLE")

        // bank 1, idle now too, the same way
        `CK_COMMIT(1, next, 5'b01101, "after the first commit since the mark")
        spi_write_burst(16'h0220, levels);
        `CK_COMMIT(1, next, 5'b00001, "after the rewrite")

        // L[30] and L[31] of bank 0, then L[0] and L[1] of bank 1, failing at
        // L[1]. The first three words take effect.
        data = '{levels[30] + 1, levels[31], levels[0] + 1, levels[1] + 1};
        if (broken != "across") plant_mosi(4, 8 + 4);
        spi_write_burst(16'h021E, data);
        spi_read_burst(16'h021E, 4, values);
        if (values[0] != data[0] || values[2] != data[2] || values[3] != levels[1])
          fail($sformatf("levels %0d %0d %0d %0d after a burst across the banks, expected %0d %0d %0d %0d",
                         values[0], values[1], values[2], values[3], data[0], data[1], data[2], levels[1]));
        `CK_BANK(0, 5'b01000, "after a failed burst that left it")
        `CK_BANK(1, 5'b01000, "after a failed burst into it")
        `CK_FAILED_CHECKS(3, "after a failed burst across the banks")

        `CK_COMMIT(0, repeat_num, 5'b01101, "after the first commit since the burst")
        `CK_COMMIT(1, next, 5'b01101, "after the first commit since the burst")
        data = '{levels[30], levels[31], levels[0], levels[1]};
        spi_write_burst(16'h021E, data);
        `CK_COMMIT(0, repeat_num, 5'b00001, "after the burst sent again")
        `CK_COMMIT(1, next, 5'b00001, "after the burst sent again")

        // Bank 1's commit is withdrawn, or the end of s+2 would swap in an
        // empty stripe for it
        spi_write(16'h0140, next);
        spi_write(16'h0002, 1);
        wait_status(11, 1, 400, "arming of the third stripe");

        strobes(frames[0] + 2, PERIOD_US);
        read_flags(entries);
        if (entries.size() != 0) fail($sformatf("%0d entries in the flag log after the third stripe", entries.size()));
        `CK_FAILED_CHECKS(3, "at the end")
        dark_flashes(0, want);
        dark_flashes(0, want);
        want.push_back("dark");
        for (int k = 0; k < frames[0]; k++) want.push_back($sformatf("image %0d/%0d", repeat_num, k));
        want.push_back("dark");
      end

      // Two flag log entries: stripe s with a bad tile CRC and an empty
      // stripe s+1 in the uncommitted bank 1. FLAG_STRIPE and FLAG_CAUSE
      // are read with MISO bits flipped as the master sees them, which its
      // CRC check must catch, and then read again intact. A FLAG_ACK with
      // the newer entry's number removes nothing and sets status bit 2, the
      // right numbers remove the entries in order. +break=miso plants an
      // empty MISO mask, +break=ack acknowledges the oldest entry at once.
      "flag_read": begin
        logic [15:0] count, values[$], causes;
        int next;
        next = stripe_num[0] + 1;
        expect_images = '{0, 0, 0};

        link_a.corrupt_crc_of_tile = 1;
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        link_a.push_end_of_stripe(next, 0, 0);
        link_b.push_end_of_stripe(next, 0, 0);
        strobes(frames[0] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the empty stripe");
        spi_read(16'h0010, count);
        if (count[5:0] != 2) fail($sformatf("FLAG_COUNT %h, expected 2 entries", count));

        // FLAG_STRIPE spoiled on the way, then read again
        plant_miso(1, broken == "miso" ? 24'h0 : 24'h040000);
        spi_read_burst(16'h0011, 2, values);
        if (values[0] == stripe_num[0] && broken != "miso")
          fail($sformatf("FLAG_STRIPE %0d with a flipped bit", values[0]));
        spi_read_burst(16'h0011, 2, values);
        causes = values[1];
        if (values[0] != stripe_num[0] || !causes[0] || (causes & ~16'h0003) != 0)
          fail($sformatf("oldest entry: stripe %0d, causes %h, expected %0d with CRC", values[0], causes, stripe_num[0]));

        // FLAG_CAUSE spoiled, then read again, in a burst and alone
        plant_miso(2, broken == "miso" ? 24'h0 : 24'h000100);
        spi_read_burst(16'h0011, 2, values);
        spi_read_burst(16'h0011, 2, values);
        if (values[0] != stripe_num[0] || values[1] != causes)
          fail($sformatf("oldest entry read again: stripe %0d, causes %h", values[0], values[1]));
        spi_read(16'h0012, values[1]);
        spi_read(16'h0011, values[0]);
        if (values[0] != stripe_num[0] || values[1] != causes)
          fail($sformatf("oldest entry read alone: stripe %0d, causes %h", values[0], values[1]));
        spi_read(16'h0010, count);
        if (count[5:0] != 2) fail($sformatf("FLAG_COUNT %h after the reads, expected 2 entries", count));

        // acknowledgements
        spi_write(16'h0013, broken == "ack" ? stripe_num[0] : next);
        spi_read(16'h0010, count);
        if (!last_status[2] || count[5:0] != 2)
          fail($sformatf("FLAG_ACK of the newer entry: status %b, FLAG_COUNT %h", last_status[3:0], count));
        spi_write(16'h0013, stripe_num[0]);
        spi_read_burst(16'h0010, 3, values);
        if (last_status[2] || values[0][5:0] != 1 || values[1] != next || values[2] != 1 << 11)
          fail($sformatf("FLAG_ACK of the oldest entry: status %b, then %0d entries, stripe %0d, causes %h",
                         last_status[3:0], values[0][5:0], values[1], values[2]));
        spi_write(16'h0013, next);
        spi_read_burst(16'h0010, 3, values);
        if (last_status[2] || values[0][5:0] != 0 || values[1] != 0 || values[2] != 0)
          fail($sformatf("FLAG_ACK of the last entry: status %b, then %0d entries, stripe %0d, causes %h",
                         last_status[3:0], values[0][5:0], values[1], values[2]));
        spi_write(16'h0013, next);
        spi_read(16'h0013, count);
        if (!last_status[2] || count != 0)
          fail($sformatf("FLAG_ACK of an empty log: status %b, FLAG_ACK reads %h", last_status[3:0], count));

        strobes(3, PERIOD_US);
        dark_flashes(0, want);
        want.push_back("dark");
        want.push_back("dark");
        want.push_back("dark");
      end

      // Case 1 with 8 rows too many goes into half 1 as stripe s+1, then case
      // 1 with 16 rows too few, as s+2, into half 0, which still holds case 0.
      // The numbers follow case 0's, since a fill drops lower numbers.
      // Both fills close complete with the rows of their end-of-stripe
      // packets, and both swaps fail the bank's STRIPE_ROWS with GEOMETRY.
      // +break=rows sends both stripes at their own size.
      "geometry_rows": begin
        int more, fewer, next;
        more = stripe_rows[1] + (broken == "rows" ? 0 : 8);
        fewer = stripe_rows[1] - (broken == "rows" ? 0 : 16);
        next = stripe_num[0] + 1;
        repeat_num = stripe_num[0] + 2;
        expect_images = '{frames[0], 0, 0};
        half_words[1] = more * case_words[1];

        load_bank(1, 1, .tables(0));
        spi_write(16'h0140, next);
        `CK_COMMIT(1, next, 5'b00001, "after its load")
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        send_stripe(1, 8, next, -1.0, more);
        `CK_LINKS_IDLE
        `CK_FILL(0, more * case_words[1], "stripe with more rows")
        strobes(frames[0] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the second stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, next, `CK_GEOMETRY, `CK_GEOMETRY);
        spi_write(16'h0002, 3);

        load_bank(1, 0, .tables(0));
        commit_repeat();
        half_case[0] = 1;
        send_stripe(1, 8, repeat_num, -1.0, fewer);
        `CK_LINKS_IDLE
        `CK_FILL(0, fewer * case_words[1], "stripe with fewer rows")
        strobes(frames[1] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the third stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, repeat_num, `CK_GEOMETRY, `CK_GEOMETRY);
        spi_write(16'h0002, 3);
        strobes(frames[1] + 2, PERIOD_US);

        good_flashes(0, want);
        dark_flashes(1, want);
        dark_flashes(1, want);
        want.push_back("dark");
      end

      // Three stripes of case 0 whose counts, row numbers and address sums
      // all hold but for one rule each. In s, row 8 is sent from word 1 at
      // full width, so its last word lands on row 9's word 0; a one-word
      // tile fills (8, 0) and row 9 follows from word 1, so every address is
      // written once and only the column bound fails. In s+1 the tile of
      // rows 16 to 23 names row 8, on top of the tile before it, and only
      // the address sum fails. In s+2 the tile of rows 8 to 15 moves up a
      // row and the last tile down a row, past the last row, so the sum
      // holds and only the row bound fails. +break=column, +break=over or
      // +break=row sends that stripe plain.
      "geometry_tiles": begin
        int width, rows, number, link;
        width = case_words[0];
        rows = stripe_rows[0];
        repeat_num = stripe_num[0] + 2;
        expect_images = '{0, 0, 0};
        half_case[1] = 0;

        load_bank(0, 1, .tables(0));
        spi_write(16'h0140, stripe_num[0] + 1);
        `CK_COMMIT(1, stripe_num[0] + 1, 5'b00001, "after its load")

        // s, read at the close while ENABLE holds back the swap
        spi_write(16'h0002, 0);
        number = stripe_num[0];
        push_placed_tile(0, 0, number, 0, width, 0, 8);
        if (broken == "column") begin
          push_placed_tile(1, 0, number, 0, width, 8, 2);
        end else begin
          push_placed_tile(1, 0, number, 1, width, 8, 1);
          push_placed_tile(0, 0, number, 1, width - 1, 9, 1);
          push_placed_tile(1, 0, number, 0, 1, 8, 1);
        end
        link = 0;
        for (int row = 10; row < rows; row += 8) begin
          push_placed_tile(link, 0, number, 0, width, row, rows - row < 8 ? rows - row : 8);
          link = 1 - link;
        end
        push_ends(number, rows);
        `CK_LINKS_IDLE
        `CK_FILL(1, rows * width, "stripe with a tile past STRIPE_WORDS")
        spi_write(16'h0002, 1);
        wait_status(11, 1, 400, "arming of the first stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, stripe_num[0], `CK_GEOMETRY, `CK_GEOMETRY);
        spi_write(16'h0002, 3);

        // s+1
        number = stripe_num[0] + 1;
        for (int row = 0; row < rows; row += 8)
          push_placed_tile(row / 8 % 2, 0, number, 0, width, row == 16 && broken != "over" ? 8 : row, 8);
        push_ends(number, rows);
        `CK_LINKS_IDLE
        `CK_FILL(1, rows * width, "stripe with a tile over another")
        strobes(frames[0] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the second stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, stripe_num[0] + 1, `CK_GEOMETRY, `CK_GEOMETRY);
        spi_write(16'h0002, 3);

        // s+2, whose last tile writes one row past the stripe
        commit_repeat();
        half_words[0] = (rows + 1) * width;
        number = repeat_num;
        for (int row = 0; row < rows; row += 8) begin
          int shift;
          shift = broken == "row" ? 0 : row == 8 ? -1 : row == rows - 8 ? 1 : 0;
          push_placed_tile(row / 8 % 2, 0, number, 0, width, row + shift, 8);
        end
        push_ends(number, rows);
        `CK_LINKS_IDLE
        `CK_FILL(1, rows * width, "stripe with a tile past the last row")
        strobes(frames[0] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the third stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, repeat_num, `CK_GEOMETRY, `CK_GEOMETRY);
        spi_write(16'h0002, 3);
        strobes(frames[0] + 2, PERIOD_US);
        read_flags(entries);
        if (entries.size() != 0) fail($sformatf("%0d entries in the flag log after the third stripe", entries.size()));

        for (int i = 0; i < 3; i++) dark_flashes(0, want);
        want.push_back("dark");
      end

      // STRIPE_ROWS of a full half in bank 0 (18,078 rows of 58 words, 52
      // words short of 2^20) and one row more in bank 1. Both stripes send
      // the case's rows only, with end-of-stripe packets that give the
      // bank's rows, so both close INCOMPLETE, and only the second one is
      // GEOMETRY as well. +break=half gives bank 1 a full half too.
      "geometry_half": begin
        int fits, over, next;
        fits = (1 << 20) / case_words[0];
        over = broken == "half" ? fits : fits + 1;
        next = stripe_num[0] + 1;
        expect_images = '{0, 0, 0};
        half_case[1] = 0;

        spi_write(16'h0102, fits);
        `CK_COMMIT(0, stripe_num[0], 5'b00001, "with a full half of rows")
        load_bank(0, 1, .tables(0));
        spi_write(16'h0140, next);
        spi_write(16'h0142, over);
        `CK_COMMIT(1, next, 5'b00001, "with a row more than a half")

        for (int row = 0; row < stripe_rows[0]; row += 8)
          push_placed_tile(row / 8 % 2, 0, stripe_num[0], 0, case_words[0], row, 8);
        push_ends(stripe_num[0], fits);
        wait_status(11, 1, 2000, "arming of the first stripe");
        for (int row = 0; row < stripe_rows[0]; row += 8)
          push_placed_tile(row / 8 % 2, 0, next, 0, case_words[0], row, 8);
        push_ends(next, over);
        `CK_LINKS_IDLE
        strobes(frames[0] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the second stripe");
        strobes(frames[0] + 2, PERIOD_US);
        read_flags(entries);
        if (entries.size() != 2) fail($sformatf("%0d entries in the flag log, expected 2", entries.size()));
        expect_entry(entries, 0, stripe_num[0], 1 << 1, 1 << 1);
        expect_entry(entries, 1, next, `CK_GEOMETRY | 1 << 1, `CK_GEOMETRY | 1 << 1);

        dark_flashes(0, want);
        dark_flashes(0, want);
        want.push_back("dark");
      end

      // STRIPE_WORDS goes from the power-up 58 to 1 while the first fill is
      // open and empty, and case 0 (1 word a row) is exposed. Case 0 again,
      // as stripe s+1, is received with ENABLE cleared, and STRIPE_WORDS
      // changes to 64 while it waits, so it swaps in dark with GEOMETRY.
      // Case 1 (64 words a row) then fills half 0 with the new value and is
      // exposed. Both cases have the same tables, so bank 0 takes case 1's
      // registers only. +break=words keeps STRIPE_WORDS at 1.
      "stripe_words": begin
        logic [15:0] value;
        int next;
        next = stripe_num[0] + 1;
        repeat_num = next;
        expect_images = '{frames[0], frames[1], 0};
        half_case[1] = 0;

        spi_read(16'h000A, value);
        if (value != 58) fail($sformatf("STRIPE_WORDS reads %0d after reset", value));
        spi_write(16'h000A, case_words[0]);
        #2000000;
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");

        load_bank(0, 1, .tables(0));
        spi_write(16'h0140, next);
        `CK_COMMIT(1, next, 5'b00001, "after its load")
        send_stripe(0, 8, next);
        `CK_LINKS_IDLE
        spi_write(16'h0002, 0);
        strobes(frames[0] + 1, PERIOD_US);
        #20000000;
        spi_read(16'h0003, value);
        if (value[11] || value[9]) fail($sformatf("STATUS %h with ENABLE clear after the first stripe", value));
        spi_read(16'h0048, value);
        if (value[2:0] != 3'd2) fail($sformatf("SRAM_FILL %h while the second stripe waits", value));

        if (broken != "words") spi_write(16'h000A, case_words[1]);
        load_bank(1, 0, .tables(0));
        `CK_BANK(0, 5'b00001, "after the load of case 1's registers")
        spi_write(16'h0002, 1);
        wait_status(11, 1, 400, "arming of the second stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, next, `CK_GEOMETRY, `CK_GEOMETRY);
        spi_write(16'h0002, 3);

        half_case[0] = 1;
        send_stripe(1, 8);
        `CK_LINKS_IDLE
        strobes(frames[0] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the third stripe");
        strobes(frames[1] + 2, PERIOD_US);
        read_flags(entries);
        if (entries.size() != 0) fail($sformatf("%0d entries in the flag log after the third stripe", entries.size()));

        good_flashes(0, want);
        dark_flashes(0, want);
        good_flashes(1, want);
        want.push_back("dark");
      end

`undef CK_GEOMETRY
`undef CK_BANK
`undef CK_COMMIT
`undef CK_FAILED_CHECKS
`undef CK_LINKS_IDLE
`undef CK_FILL
