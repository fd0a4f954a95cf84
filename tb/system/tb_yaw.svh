// Stage-yaw tests, included as case items of the test dispatch

// a write, then the status that the next command returns for it
`define YW_WRITE(ADDRESS, VALUE, STATUS) \
  begin \
    spi_write(ADDRESS, VALUE); \
    spi_read(16'h0003, status); \
    STATUS = last_status[2:0]; \
  end

      // Entries over the yaw limit. Bank 1 holds the second case with
      // +16,778 at k = FRAMES and -16,778 at k = 69, which the commit must
      // pass, and takes writes to indexes 70 and 127, which must be ignored.
      // Bank 0 holds the first case with -16,778 at its last frame, and then
      // again as stripe 3 with +16,778 at frame 0. Both bank 0 stripes must
      // go dark with PARAMS while the second stripe is exposed clean.
      "yaw_limit": begin
        logic [15:0] value, over, under;
        logic [2:0] write_status;
        int original;

        repeat_num = stripe_num[1] + 1;
        expect_images = '{0, frames[1], 0};
        over = broken == "limit" ? 16'd16777 : 16'd16778;
        under = -over;

        // bank 1, entries past FRAMES
        load_bank(1, 1);
        `YW_WRITE(16'h0380 + frames[1], over, write_status)
        if (write_status != 3'b000) fail($sformatf("yaw entry %0d = %0d: status %b", frames[1], over, write_status));
        `YW_WRITE(16'h0380 + 69, under, write_status)
        if (write_status != 3'b000) fail($sformatf("yaw entry 69 = -%0d: status %b", over, write_status));
        spi_read(16'h0160, value);
        if (value[0]) fail("bank 1 still committed after its yaw writes");
        spi_write(16'h015F, stripe_num[1]);
        #5000000;
        spi_read(16'h0160, value);
        if (value[2:0] != 3'b001)
          fail($sformatf("bank 1 status %b after a commit with bad yaw entries at k >= FRAMES only", value[2:0]));

        // bank 1, indexes beyond the table
        `YW_WRITE(16'h0380 + (broken == "index" ? 69 : 70), over, write_status)
        if (write_status != 3'b100) fail($sformatf("yaw index 70 of bank 1: status %b, expected 100", write_status));
        `YW_WRITE(16'h03FF, over, write_status)
        if (write_status != 3'b100) fail($sformatf("yaw index 127 of bank 1: status %b, expected 100", write_status));
        spi_read(16'h0160, value);
        if (value[2:0] != 3'b001) fail($sformatf("bank 1 status %b after the writes past the table", value[2:0]));

        // bank 0, bad entry at k = FRAMES-1
        original = 0;
        foreach (spi_addr0[i]) if (spi_addr0[i] == 16'h0300 + frames[0] - 1) original = spi_data0[i];
        `YW_WRITE(16'h0300 + frames[0] - 1, under, write_status)
        if (write_status != 3'b000) fail($sformatf("yaw entry %0d = -%0d: status %b", frames[0] - 1, over, write_status));
        spi_read(16'h0120, value);
        if (value[0]) fail("bank 0 still committed after its yaw write");
        spi_write(16'h011F, stripe_num[0]);
        #5000000;
        spi_read(16'h0120, value);
        if (value[2:0] != 3'b101)
          fail($sformatf("bank 0 status %b after a commit with YAW[%0d] = -%0d, expected 101", value[2:0],
                         frames[0] - 1, over));
        `YW_WRITE(16'h037F, over, write_status)
        if (write_status != 3'b100) fail($sformatf("yaw index 127 of bank 0: status %b, expected 100", write_status));
        spi_read(16'h0120, value);
        if (value[2:0] != 3'b101) fail($sformatf("bank 0 status %b after the write past the table", value[2:0]));

        // stripe 1 dark from its swap, stripe 2 received meanwhile
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, stripe_num[0], 1 << 12, 1 << 12);
        spi_write(16'h0002, 3);
        send_stripe(1, 8);
        while (link_a.pending() != 0 || link_b.pending() != 0) #1000000;
        #10000000;
        strobes(frames[0] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the second stripe");

        // bank 0 again, bad entry at k = 0 only
        spi_write(16'h0100, repeat_num);
        spi_write(16'h0300 + frames[0] - 1, original);
        `YW_WRITE(16'h0300, over, write_status)
        if (write_status != 3'b000) fail($sformatf("yaw entry 0 = %0d: status %b", over, write_status));
        spi_write(16'h011F, repeat_num);
        #5000000;
        spi_read(16'h0120, value);
        if (value[2:0] != 3'b101)
          fail($sformatf("bank 0 status %b after a commit with YAW[0] = %0d, expected 101", value[2:0], over));
        send_stripe(0, 8, repeat_num);
        while (link_a.pending() != 0 || link_b.pending() != 0) #1000000;
        #10000000;
        strobes(frames[1] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the third stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log after the second stripe", entries.size()));
        expect_entry(entries, 0, repeat_num, 1 << 12, 1 << 12);
        strobes(frames[0] + 2, PERIOD_US);

        dark_flashes(0, want);
        good_flashes(1, want);
        dark_flashes(0, want);
        want.push_back("dark");
      end

`ifndef GATE_LEVEL

`define YW_CTRL dut.u_core.clk_ctrl
`define YW_SEQ  dut.u_core.u_ctrl.u_seq

      // The second stripe is received during the first one's exposure, so
      // it swaps in at the first stripe's last strobe, and its working-set
      // load (with frame 0's yaw values) runs between the two stripes. The
      // lead-in strobe is then detected in the first ctrl cycle after the
      // load (yaw_swap), where frame 0 must carry the new stripe's YAW[0],
      // or in the load's last cycle (yaw_swap_late), where the stripe must
      // go dark with LATE_SWAP and the first case, sent again as stripe 3,
      // must be exposed clean. The timing comes from the sequencer through
      // hierarchical references, so the gate-level build leaves these out.
      "yaw_swap", "yaw_swap_late": begin
        bit late;
        int stripe_loads, aim;
        realtime launch, detect_delay, strobe_at, load_at;
        realtime load_start_times[$], load_end_times[$];
        int load_lengths[$];
        logic [15:0] value;

        late = test_name == "yaw_swap_late";
        if (late) begin
          repeat_num = stripe_num[1] + 1;
          expect_images = '{frames[0], 0, frames[0]};
        end

        // every working-set load: its first cycle, its length and the
        // first cycle after it, all seen at falling ctrl edges
        fork
          forever begin
            int cycles;
            do @(negedge `YW_CTRL); while (!`YW_SEQ.load_start);
            load_start_times.push_back($realtime);
            cycles = 0;
            do begin
              cycles++;
              @(negedge `YW_CTRL);
            end while (`YW_SEQ.loading);
            load_end_times.push_back($realtime);
            load_lengths.push_back(cycles);
          end
        join_none

        send_stripe(0, 8);
        load_bank(1, 1);
        wait_status(11, 1, 2000, "arming of the first stripe");
        send_stripe(1, 8);
        while (link_a.pending() != 0 || link_b.pending() != 0) #1000000;
        #10000000;
        spi_read(16'h0048, value);
        if (value[1:0] != 2'd2) fail($sformatf("SRAM_FILL %h: the second stripe is not complete before its swap", value));

        // lead-in of stripe 1 from a fixed ctrl phase, for the detection delay
        @(posedge `YW_CTRL);
        #5000;
        launch = $realtime;
        strobe_at = -1;
        fork begin
          do @(negedge `YW_CTRL); while (!`YW_SEQ.strobe_event);
          strobe_at = $realtime;
        end join_none
        strobe_pulse();
        if (strobe_at < 0) fail("lead-in strobe of the first stripe not detected within 1 us");
        detect_delay = strobe_at - launch;
        #(PERIOD_US * 1000000 - 1000000);
        strobes(frames[0] - 1, PERIOD_US);

        // last strobe of stripe 1, a short pulse because the next lead-in
        // follows within a microsecond
        stripe_loads = load_start_times.size();
        launch = $realtime;
        strobe = 1;
        #300000;
        strobe = 0;
        while (load_start_times.size() == stripe_loads && $realtime - launch < 10.0e6) #20000;
        if (load_start_times.size() == stripe_loads) begin
          fail("no working-set load after the first stripe's last strobe");
        end else begin
          // detection in the first cycle after the load, or in its last cycle
          load_at = load_start_times[stripe_loads];
          aim = late ? load_lengths[0] - 1 : load_lengths[0];
          if (broken == "align") aim += late ? 1 : -1;
          #(load_at + aim * 20000.0 - detect_delay - $realtime);
          strobe_at = -1;
          fork begin
            do @(negedge `YW_CTRL); while (!`YW_SEQ.strobe_event);
            strobe_at = $realtime;
          end join_none
          strobe_pulse();
          if (strobe_at < 0 || load_end_times.size() <= stripe_loads) begin
            fail("lead-in strobe of the second stripe or the end of its load not seen");
          end else begin
            $display("working-set loads of %0d and %0d ctrl cycles; lead-in of stripe 2 detected %0d cycles after its load began",
                     load_lengths[0], load_lengths[stripe_loads], int'((strobe_at - load_at) / 20000.0));
            if (load_lengths[0] != 42 || load_lengths[stripe_loads] != 42)
              fail($sformatf("working-set loads of %0d and %0d ctrl cycles, 42 expected (20 to copy the bank registers, 22 for frame 0's values)",
                             load_lengths[0], load_lengths[stripe_loads]));
            if (strobe_at != load_end_times[stripe_loads] - (late ? 20000.0 : 0.0))
              fail($sformatf("lead-in detected %0.0f ns from the first cycle after the load, wanted %0.0f",
                             (strobe_at - load_end_times[stripe_loads]) / 1000.0, late ? -20.0 : 0.0));
          end
        end
        #(PERIOD_US * 1000000 - 1000000);

        if (!late) begin
          strobes(frames[1] + 1, PERIOD_US);
          read_flags(entries);
          foreach (entries[i])
            $display("flag log entry %0d: stripe %0d, causes %h", i, entries[i][31:16], entries[i][15:0]);
          if (entries.size() != 0) fail($sformatf("%0d entries in the flag log", entries.size()));
          good_flashes(0, want);
          good_flashes(1, want);
          want.push_back("dark");
        end else begin
          read_flags(entries);
          if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
          expect_entry(entries, 0, stripe_num[1], 1 << 13, 1 << 13);
          spi_write(16'h0002, 3);
          commit_repeat();
          send_stripe(0, 8, repeat_num);
          while (link_a.pending() != 0 || link_b.pending() != 0) #1000000;
          #10000000;
          strobes(frames[1], PERIOD_US);
          wait_status(11, 1, 400, "arming of the third stripe");
          strobes(frames[0] + 2, PERIOD_US);
          read_flags(entries);
          if (entries.size() != 0) fail($sformatf("%0d entries in the flag log after the third stripe", entries.size()));
          good_flashes(0, want);
          dark_flashes(1, want);
          want.push_back("dark");
          for (int k = 0; k < frames[0]; k++) want.push_back($sformatf("image %0d/%0d", repeat_num, k));
          want.push_back("dark");
        end
      end

`undef YW_CTRL
`undef YW_SEQ

`endif

`undef YW_WRITE
