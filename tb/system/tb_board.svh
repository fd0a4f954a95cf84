// Board-level fault tests, included as case items of the test dispatch.
// They reach into the PLL model and the register file, so the gate-level
// build leaves them out.
`ifndef GATE_LEVEL

`define BD_CTRL dut.u_core.clk_ctrl
`define BD_REGS dut.u_core.u_ctrl.u_regs

// Pins while PLL_PIX is out of lock. The first fault is reported once.
`define BD_SAMPLE \
  begin \
    #1000; \
    samples++; \
    if (txa_clk != last_clock) toggles++; \
    last_clock = txa_clk; \
    if (!pins_bad && (txa_d != 0 || txb_d != 0 || flash_permit || fault || !irq_n || spi_miso || !sram_ce_n \
                      || !sram_we_n || !sram_oe_n)) begin \
      pins_bad = 1; \
      fail($sformatf("%0.0f ns after PLL_PIX lost lock: data pairs %h %h, FLASH_PERMIT %0d, FAULT %0d, IRQ_N %0d, MISO %0d, CE_N %0d, WE_N %0d, OE_N %0d", \
                     ($realtime - lost_at) / 1000.0, txa_d, txb_d, flash_permit, fault, irq_n, spi_miso, \
                     sram_ce_n, sram_we_n, sram_oe_n)); \
    end \
  end

// CONTROL to STRIPE_WORDS, FLAG_COUNT to SPI_CRC_ERRORS, DOMAIN_RESET and
// both BANK_STATUS words, in that order
`define BD_SNAPSHOT(WORDS) \
  begin \
    logic [15:0] bd_words[$], bd_value; \
    WORDS.delete(); \
    spi_read_burst(16'h0002, 9, bd_words); \
    foreach (bd_words[i]) WORDS.push_back(bd_words[i]); \
    spi_read_burst(16'h0010, 13, bd_words); \
    foreach (bd_words[i]) WORDS.push_back(bd_words[i]); \
    spi_read(16'h0020, bd_value); \
    WORDS.push_back(bd_value); \
    spi_read(16'h0120, bd_value); \
    WORDS.push_back(bd_value); \
    spi_read(16'h0160, bd_value); \
    WORDS.push_back(bd_value); \
  end

// Each word against its value, -1 for any and -2 for any but 0. STATUS
// (word 1) is judged apart.
`define BD_COMPARE(WORDS, WANT, WHEN) \
  begin \
    string bd_names[25]; \
    bd_names = '{"CONTROL", "STATUS", "IRQ_STATUS", "IRQ_ENABLE", "DEADLINE", "LEAD", "STROBE_FILTER", \
                 "PERMIT_GUARD", "STRIPE_WORDS", "FLAG_COUNT", "FLAG_STRIPE", "FLAG_CAUSE", "FLAG_ACK", \
                 "0x0014", "0x0015", "0x0016", "0x0017", "FRAME_COUNT", "REJECT_COUNT", "STROBE_COUNT", \
                 "STRIPE_STROBE", "SPI_CRC_ERRORS", "DOMAIN_RESET", "bank 0 BANK_STATUS", "bank 1 BANK_STATUS"}; \
    if (WORDS.size() != 25) fail($sformatf("%0d register words read %s", WORDS.size(), WHEN)); \
    else \
      foreach (WANT[i]) \
        if (i != 1 && (WANT[i] >= 0 && WORDS[i] != WANT[i] || WANT[i] == -2 && WORDS[i] == 0)) \
          fail($sformatf("%s reads %0d %s, expected %s", bd_names[i], WORDS[i], WHEN, \
                         WANT[i] == -2 ? "not 0" : $sformatf("%0d", WANT[i]))); \
  end

      // PLL_PIX loses lock in the middle of frame 1 of stripe s+2, which
      // resets the whole board. Stripe s is exposed first and s+1, a stripe
      // of end-of-stripe packets in the uncommitted bank 1, leaves an entry
      // in the flag log, so the registers, the log and the interrupts all
      // hold something that the reset must clear. While the PLL is out of
      // lock the driver pairs are low with their clocks running and the
      // control pins idle. After it the links send a DARK frame of stripe 0,
      // the frame that was cut is never shown, and the controller brings the
      // board up again: it waits for the receivers, writes the settings that
      // the reset took back, commits bank 0 (its registers and tables are
      // kept) and sends s+2 again, which is compared code for code.
      // +break=lock keeps the PLL locked, +break=relock goes on without
      // waiting for the relock, +break=commit leaves out the commit, and
      // +break=enable sets ENABLE while the receivers are still in reset.
      "pll_pix_loss": begin
        int next, frames_seen[2], broken_seen[2], samples, toggles, bank_regs[$], settings[$];
        int expect_before[$], expect_after[$];
        bit pins_bad, unlocked;
        logic last_clock;
        logic [15:0] value, values[$], old_words[$], new_words[$];
        realtime cut_at, lost_at, restored_at, locked_at, ctrl_up, tx_up;

        next = stripe_num[0] + 1;
        repeat_num = stripe_num[0] + 2;
        expect_images = '{frames[0], 0, 1 + frames[0]};
        link_loss_allowed = 1;

        // IRQ_ENABLE to STRIPE_WORDS, as this controller runs the board
        settings = '{15, FRAME_ROWS == 256 ? 22250 : 2250, FRAME_ROWS == 256 ? 2500 : 250, 6, 12, stripe_words};
        spi_write_burst(16'h0005, settings);
        spi_write(16'h0141, 1);

        // s, then s+1 swapped in dark at the end of s
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        link_a.push_end_of_stripe(next, 0, 0);
        link_b.push_end_of_stripe(next, 0, 0);
        strobes(frames[0] + 1, PERIOD_US);

        // s+2 in bank 0, with the flag cleared and the log entry left. The
        // last strobe of s+1 closes the reception of s+2, so s+2 must be in
        // by then.
        commit_repeat();
        send_stripe(0, 8, repeat_num);
        spi_write(16'h0002, 3);
        while (link_a.pending() != 0 || link_b.pending() != 0) #1000000;
        #10000000;
        strobes(2, PERIOD_US);
        wait_status(11, 1, 400, "arming of the third stripe");

        // a rejected write, a failed check and a new STRIPE_WORDS, which only
        // restarts the empty fill of the next stripe
        spi_write(16'h0101, frames[0]);
        spi_read(16'h0101, value);
        expect_status("write to the bank in use", 3'b010);
        plant_mosi(1, 8 + 5);
        spi_write(16'h0007, 1234);
        spi_write(16'h000A, stripe_words - 1);

        `BD_SNAPSHOT(old_words)
        expect_before = '{1, -1, 15, 15, FRAME_ROWS == 256 ? 22250 : 2250, FRAME_ROWS == 256 ? 2500 : 250, 6, 12,
                          stripe_words - 1, 1, next, 1 << 11, 0, 0, 0, 0, 0, -2, 1, 5, 0, 1, 0, 3, 0};
        `BD_COMPARE(old_words, expect_before, "before the lock loss")
        if (old_words.size() > 1 && !old_words[1][11]) fail($sformatf("STATUS %h before the lock loss, not armed", old_words[1]));
        if (irq_n) fail("IRQ_N high before the lock loss");

        // lead-in, then frame 1 cut 12 us after its strobe
        strobe_pulse();
        #((PERIOD_US - 1) * 1000000);
        strobe_pulse();
        #12000000;
        frames_seen = '{driver_a.frames.size(), driver_b.frames.size()};
        broken_seen = '{driver_a.broken_frames, driver_b.broken_frames};

        cut_at = $realtime;
        if (broken != "lock") dut.u_pll_pix.reference_cut = 1;
        while (dut.pll_pix_lock && $realtime - cut_at < 1000000) #1000;
        unlocked = !dut.pll_pix_lock;
        if (!unlocked) fail("PLL_PIX kept its lock with its reference cut");
        lost_at = $realtime;

        // pins during the reset, from 100 ns after the lock fell
        samples = 0;
        toggles = 0;
        pins_bad = 0;
        last_clock = txa_clk;
        #100000;
        while ($realtime - cut_at < 2000000) `BD_SAMPLE
        dut.u_pll_pix.reference_cut = 0;
        restored_at = $realtime;
        if (broken != "relock") begin
          while (!dut.pll_pix_lock && $realtime - restored_at < 2000000) `BD_SAMPLE
          locked_at = $realtime;
          if (!dut.pll_pix_lock) fail("PLL_PIX did not lock again");
          while (dut.u_core.rst_tx && $realtime - locked_at < 1000000) #1000;
          tx_up = $realtime;
          while (dut.u_core.rst_ctrl && $realtime - locked_at < 1000000) #1000;
          ctrl_up = $realtime;
          if (unlocked) begin
            $display("PLL_PIX: lock lost %0.0f ns after the cut, back %0.0f ns after the reference, tx and ctrl out of reset %0.0f and %0.0f ns after the lock",
                     (lost_at - cut_at) / 1000.0, (locked_at - restored_at) / 1000.0, (tx_up - locked_at) / 1000.0,
                     (ctrl_up - locked_at) / 1000.0);
            $display("pins sampled %0d times out of lock, %0d changes of the link A clock", samples, toggles);
          end
          if (toggles < samples / 5)
            fail($sformatf("%0d edges of the link A clock in %0d ns out of lock", toggles, samples));
          #2000000;
        end

        // The frame in flight is cut on both links and never completes. The
        // next one is the DARK frame of stripe 0, index 0, frame count 0.
        for (int link = 0; link < 2; link++) begin
          int kind, number, index, count, cut;
          realtime done;
          cut = (link == 0 ? driver_a.broken_frames : driver_b.broken_frames) - broken_seen[link];
          if ((link == 0 ? driver_a.frames.size() : driver_b.frames.size()) <= frames_seen[link]) begin
            fail($sformatf("link %0d: no frame after the board reset", link));
          end else begin
            kind = link == 0 ? driver_a.frames[frames_seen[0]].kind : driver_b.frames[frames_seen[1]].kind;
            number = link == 0 ? driver_a.frames[frames_seen[0]].stripe : driver_b.frames[frames_seen[1]].stripe;
            index = link == 0 ? driver_a.frames[frames_seen[0]].index : driver_b.frames[frames_seen[1]].index;
            count = link == 0 ? driver_a.frames[frames_seen[0]].count : driver_b.frames[frames_seen[1]].count;
            done = link == 0 ? driver_a.frames[frames_seen[0]].done : driver_b.frames[frames_seen[1]].done;
            $display("link %0d after the board reset: %0d frame cut, then kind %0d, stripe %0d, index %0d, count %0d, complete %0.0f ns after the tx release",
                     link, cut, kind, number, index, count, (done - tx_up) / 1000.0);
            if (kind != 2 || number != 0 || index != 0 || count != 0 || done - tx_up > 1125000)
              fail($sformatf("link %0d: first frame after the board reset is kind %0d, stripe %0d, index %0d, count %0d, %0.0f ns after the tx release",
                             link, kind, number, index, count, (done - tx_up) / 1000.0));
          end
          if (cut != 1) fail($sformatf("link %0d: %0d frames cut by the board reset, expected 1", link, cut));
        end

        // every register at its reset value, the log empty
        `BD_SNAPSHOT(new_words)
        expect_after = '{0, -1, 0, 0, 22250, 2500, 5, 10, 58, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
        `BD_COMPARE(new_words, expect_after, "after the board reset")
        if (new_words.size() > 1 && (new_words[1] & ~16'h6000) != 16'h0418)
          fail($sformatf("STATUS %h after the board reset, expected 0418 with bits 14 and 13 free", new_words[1]));

        // the stage strobes on, dark while nothing is swapped in
        strobe_pulse();
        if (broken == "enable") spi_write(16'h0002, 1);

        // domain counters restart, bank registers are kept
        spi_read_burst(16'h0040, 6, values);
        if (values.size() == 6 && (values[0] != 0 || values[1] != 1 || values[2] != 0 || values[3] != 0
                                   || values[4] != 0 || values[5] != 0))
          fail($sformatf("after the board reset: %0d IMAGE, %0d DARK, %0d aborts, busy %0d, %0d lane frames, lanes busy %0d",
                         values[0], values[1], values[2], values[3], values[4], values[5]));
        foreach (spi_addr0[i])
          if (spi_addr0[i] >= 16'h0100 && spi_addr0[i] < 16'h0112)
            bank_regs.push_back(spi_addr0[i] == 16'h0100 ? repeat_num : spi_data0[i]);
        spi_read_burst(16'h0100, bank_regs.size(), values);
        foreach (bank_regs[i])
          if (values[i] != bank_regs[i][15:0])
            fail($sformatf("bank 0 register %0d reads %h after the board reset, was %h", i, values[i], bank_regs[i][15:0]));
        spi_read(16'h011F, value);
        $display("bank 0 COMMIT reads %0d after the board reset", value);

        // the controller: receivers first, then the settings, the commit and ENABLE
        if (broken != "enable") begin
          wait_status(4, 0, 400, "rx_a out of reset");
          wait_status(3, 0, 400, "rx_b out of reset");
        end
        spi_write_burst(16'h0005, settings);
        if (broken != "commit") spi_write(16'h011F, repeat_num);
        spi_read(16'h0120, value);
        if (value[4:0] != 5'b00001) fail($sformatf("bank 0 status %b after its commit", value[4:0]));
        if (broken != "enable") spi_write(16'h0002, 1);

        send_stripe(0, 8, repeat_num);
        wait_status(11, 1, 2000, "arming after the board reset");
        strobes(frames[0] + 2, PERIOD_US);
        read_flags(entries);
        foreach (entries[i]) $display("flag log entry %0d: stripe %0d, causes %h", i, entries[i][31:16], entries[i][15:0]);
        if (entries.size() != 0) fail($sformatf("%0d entries in the flag log after the board reset", entries.size()));
        spi_read(16'h0003, status);
        if (status[8] || status[4:0] != 0) fail($sformatf("STATUS %h at the end", status));

        // s, s+1, s+2 up to the cut, the stage strobe, s+2 again
        good_flashes(0, want);
        want.push_back("dark");
        want.push_back("dark");
        want.push_back("dark");
        want.push_back($sformatf("image %0d/0", repeat_num));
        want.push_back("dark");
        want.push_back("dark");
        for (int k = 0; k < frames[0]; k++) want.push_back($sformatf("image %0d/%0d", repeat_num, k));
        want.push_back("dark");
      end

      // A pix reset through its DOMAIN_RESET bit while word 12 of a level
      // burst into the idle bank 0 crosses to the lanes. Words 0 to 11 stay,
      // word 12 is lost and words 13 to 31 are refused with status bit 0, so
      // the table has a hole (BANK_STATUS bit 4). COMMIT fails with bits 0, 2
      // and 4 after the reset and again after a rewrite of 31 words. After a
      // rewrite in full it passes and the stripe is compared code for code.
      // +break=hole leaves pix out of reset, +break=rewrite leaves out the
      // full rewrite and still expects the commit to pass.
      "pix_table_reset": begin
        int levels[$], others[$], cut_word, lost_cycles;
        logic [15:0] value, values[$];
        logic [2:0] burst_status;
        logic [4:0] commit_status[3];
        cut_word = 12;
        foreach (spi_addr0[i])
          if (spi_addr0[i] >= 16'h0200 && spi_addr0[i] < 16'h0220) levels.push_back(spi_data0[i]);
        if (levels.size() != 32) fail($sformatf("%0d levels in the case's bank writes", levels.size()));
        foreach (levels[i]) others.push_back(levels[i] ^ 1);

        // bank 0 holds another table before the load
        spi_write_burst(16'h0200, others);
        spi_read(16'h0120, value);
        if (value[4:0] != 5'b00000) fail($sformatf("bank 0 status %b after a level burst", value[4:0]));

        // The SPI port carries one transaction at a time, so no DOMAIN_RESET
        // write can land inside a burst. The bit is set from here instead,
        // as the word's CRC is taken, which puts pix into reset while that
        // word is still in the crossing. A released variable keeps its forced
        // value, so the bit stays set until the controller clears it.
        lost_cycles = 0;
        fork
          spi_write_burst(16'h0200, levels);
          begin
            repeat (cut_word + 1) @(posedge `BD_REGS.table_valid);
            if (broken != "hole") begin
              force `BD_REGS.domain_reset = 5'b00010;
              release `BD_REGS.domain_reset;
            end
            repeat (50) begin
              @(posedge `BD_CTRL);
              if (`BD_REGS.table_lost) lost_cycles++;
            end
          end
        join

        // the burst's status, the hole, and which words were taken
        spi_read(16'h0003, status);
        burst_status = last_status[2:0];
        expect_status("level burst across the pix reset", 3'b001);
        if (!status[1]) fail($sformatf("STATUS %h after the burst, pix not in reset", status));
        if (lost_cycles == 0) fail("no level word was in the crossing when pix entered reset");
        spi_read(16'h0120, value);
        $display("pix reset at level %0d: burst status %b, %0d ctrl cycles with a word lost in the crossing, bank 0 status %b",
                 cut_word, burst_status, lost_cycles, value[4:0]);
        if (value[4:0] != 5'b10000) fail($sformatf("bank 0 status %b after the burst, expected a hole", value[4:0]));
        spi_read_burst(16'h0200, 32, values);
        $display("level %0d, lost in the crossing: %0d in the ctrl copy, burst %0d, before %0d", cut_word,
                 values[cut_word], levels[cut_word], others[cut_word]);
        foreach (values[i])
          if (i != cut_word && values[i] != (i < cut_word ? levels[i] : others[i]))
            fail($sformatf("level %0d reads %0d after the burst, expected %0d", i, values[i],
                           i < cut_word ? levels[i] : others[i]));

        // end of the reset, then commits until the table is whole again
        spi_write(16'h0020, 0);
        spi_read(16'h0003, status);
        if (status[1]) fail($sformatf("STATUS %h, pix still in reset", status));
        spi_write(16'h011F, stripe_num[0]);
        spi_read(16'h0120, value);
        commit_status[0] = value[4:0];
        if (value[4:0] != 5'b10101) fail($sformatf("bank 0 status %b after a commit with a hole", value[4:0]));

        spi_write_burst(16'h0200, levels[0:30]);
        spi_read(16'h0120, value);
        expect_status("rewrite of 31 levels", 3'b000);
        if (!value[4]) fail($sformatf("bank 0 status %b after a rewrite of 31 levels, the hole is gone", value[4:0]));
        spi_write(16'h011F, stripe_num[0]);
        spi_read(16'h0120, value);
        commit_status[1] = value[4:0];
        if (value[4:0] != 5'b10101)
          fail($sformatf("bank 0 status %b after a commit with 31 levels rewritten", value[4:0]));

        if (broken != "rewrite") spi_write_burst(16'h0200, levels);
        spi_write(16'h011F, stripe_num[0]);
        spi_read(16'h0120, value);
        commit_status[2] = value[4:0];
        $display("bank 0 status after each commit: %b with the hole, %b after 31 levels, %b after all 32",
                 commit_status[0], commit_status[1], commit_status[2]);
        if (value[4:0] != 5'b00001) fail($sformatf("bank 0 status %b after a commit with the table rewritten", value[4:0]));

        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        strobes(frames[0] + 2, PERIOD_US);
        read_flags(entries);
        foreach (entries[i]) $display("flag log entry %0d: stripe %0d, causes %h", i, entries[i][31:16], entries[i][15:0]);
        if (entries.size() != 0) fail($sformatf("%0d entries in the flag log", entries.size()));
        good_flashes(0, want);
        want.push_back("dark");
      end

`undef BD_CTRL
`undef BD_REGS
`undef BD_SAMPLE
`undef BD_SNAPSHOT
`undef BD_COMPARE

`endif
