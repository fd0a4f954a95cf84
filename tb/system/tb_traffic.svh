  // Back-to-back tiles and wide row windows, included in tb_system

  // Tiles of one row and tile_words words, all on one link with no idle
  // slot between packets, and that link's end-of-stripe packet right behind
  // the last tile. The other link sends its end-of-stripe packet alone.
  task automatic send_back_to_back(int which, int link, int tile_words, output int tiles);
    int number = stripe_num[which], rows = stripe_rows[which], width = case_words[which];
    link_a.gap_slots = 0;
    link_b.gap_slots = 0;
    for (int r = 0; r < rows; r++)
      for (int w = 0; w < width; w += tile_words)
        push_placed_tile(link, which, number, w, width - w < tile_words ? width - w : tile_words, r, 1);
    tiles = tiles_pushed[link];
    push_ends(number, rows);
  endtask

  // SRAM_FILL state (bits 1..0), read back to back until it equals state
  // (or, with leave set, differs from it)
  task automatic wait_fill_state(int state, bit leave, int limit_us, string what, output logic [15:0] value);
    realtime start = $realtime;
    do spi_read(16'h0048, value);
    while ((value[1:0] == state) == leave && $realtime - start < limit_us * 1.0e6);
    if ((value[1:0] == state) == leave) fail($sformatf("%s: SRAM_FILL %h after %0d us", what, value, limit_us));
  endtask

  task automatic traffic_test(ref string want[$]);
    case (test_name)

      // One stripe sent back to back on one link (+link=0 or 1) as tiles of
      // one row and +tile_words= words. ENABLE is cleared while the fill is
      // open, so the swap waits and the fill's own counters can be read
      // after its close. Reception must close complete with every word and
      // no error on either link, and the stripe is then exposed code for code.
      "back_to_back": begin
        int link, tile_words, tiles, words;
        logic [15:0] fill, counters[$];
        if (!$value$plusargs("tile_words=%d", tile_words)) tile_words = 1;
        if (!$value$plusargs("link=%d", link)) link = 0;
        wait_fill_state(1, 0, 100, "fill open", fill);
        spi_write(16'h0002, 0);
        send_back_to_back(0, link, tile_words, tiles);
        $display("back to back: %0d tiles of %0d words on link %s, STRIPE_WORDS %0d", tiles, tile_words,
                 link == 0 ? "A" : "B", case_words[0]);
        while (link_a.pending() != 0 || link_b.pending() != 0) #1000000;

        // the closed fill
        wait_fill_state(1, 1, 50, "reception close", fill);
        spi_read_burst(16'h0048, 7, counters);
        words = {counters[3][7:0], counters[2]};
        $display("back to back: SRAM_FILL %h, stripe %0d, %0d words, dropped %0d, CRC errors %0d, link errors %0d",
                 counters[0], counters[1], words, counters[4], counters[5], counters[6]);
        if (counters[0][1:0] != 2'd2 || counters[0][2] || !counters[0][4] || counters[0][7:6] != 2'b11
            || counters[1] != stripe_num[0] || words != stripe_rows[0] * case_words[0] || counters[4] != 0
            || counters[5] != 0 || counters[6] != 0)
          fail($sformatf("fill not closed complete: SRAM_FILL %h, stripe %0d, %0d of %0d words, SRAM_DROPPED %0d, SRAM_CRC_ERRORS %0d, SRAM_LINK_ERRORS %0d",
                         counters[0], counters[1], words, stripe_rows[0] * case_words[0], counters[4],
                         counters[5], counters[6]));

        // both links' counters
        for (int l = 0; l < 2; l++) begin
          spi_read_burst(16'h0030 + 8 * l, 6, counters);
          $display("back to back: link %s aligned %0d, code errors %0d, CRC errors %0d, tiles %0d, ends %0d, dropped %0d",
                   l == 0 ? "A" : "B", counters[0], counters[1], counters[2], counters[3], counters[4], counters[5]);
          if (counters[0] != 1 || counters[2] != 0 || counters[3] != (l == link ? tiles : 0) || counters[4] != 1
              || counters[5] != 0)
            fail($sformatf("link %s: aligned %0d, CRC errors %0d, tiles %0d of %0d, ends %0d, dropped %0d",
                           l == 0 ? "A" : "B", counters[0], counters[2], counters[3], l == link ? tiles : 0,
                           counters[4], counters[5]));
        end

        spi_write(16'h0002, 1);
        if (fill[1:0] == 2'd1) begin
          fail("stripe not exposed, its reception never closed");
        end else begin
          wait_status(11, 1, 400, "arming of the first stripe");
          strobes(frames[0] + 2, PERIOD_US);
          good_flashes(0, want);
          want.push_back("dark");
        end
      end

      // A row window wider than the rows that the stream has sent by the end
      // of frame 0, so that the frame-end release runs past the sequence
      // number. +lead_in=swap strobes 28 us after the first STATUS read that
      // shows the stripe armed, the earliest lead-in that cannot make frame 0
      // late, while the ring is still being filled; +lead_in=late strobes a
      // period after the arming, with the ring long full. +break=lead_in
      // waits a period in the swap variant too, which its check must catch.
      //
      // On short frames strobe 1 comes 150 us after the lead-in. The lanes
      // take a 58-word row in about 0.77 us, so the rest of a 100-row window
      // and frame 1's first rows need some 50 us after frame 0 ends, and with
      // the lead-in at the swap frame 0 itself ends late, so frame 1 would
      // miss its deadline at the 60 us period.
      "window": begin
        string lead_in;
        logic [15:0] value;
        realtime start;
        int gap_us = FRAME_ROWS == 256 ? PERIOD_US : 150;
        if (!$value$plusargs("lead_in=%s", lead_in)) lead_in = "swap";
        if (lead_in != "swap" && lead_in != "late") $fatal(1, "+lead_in=%s, expected swap or late", lead_in);
        send_stripe(0, 8);
        if (lead_in == "swap") begin
          start = $realtime;
          do spi_read(16'h0003, value);
          while (!value[11] && $realtime - start < 2000.0e6);
          if (!value[11]) fail("arming of the first stripe never happened");
          #28000000;
          if (broken == "lead_in") #(PERIOD_US * 1000000);
        end else begin
          wait_status(11, 1, 2000, "arming of the first stripe");
          #(PERIOD_US * 1000000);
        end
`ifndef GATE_LEVEL
        $display("window: lead-in %0.1f us after the exposure start, %0d of 64 ring rows written",
                 ($realtime - refill_start) / 1.0e6, refill_rows);
        if ((lead_in == "swap") != (refill_rows < 64))
          fail($sformatf("window: lead-in %s with %0d ring rows written", lead_in, refill_rows));
`endif
        strobes(1, gap_us);
        strobes(frames[0] + 1, PERIOD_US);
        good_flashes(0, want);
        want.push_back("dark");
      end

      default: $fatal(1, "unknown test %s", test_name);
    endcase
  endtask
