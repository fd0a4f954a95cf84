// Reset and strobe tests, included as case items of the test dispatch.
// They line their stimulus up with events inside the design through
// hierarchical references, so the gate-level build leaves them out.
`ifndef GATE_LEVEL

`define RS_CTRL    dut.u_core.clk_ctrl
`define RS_CONTROL dut.u_core.u_ctrl
`define RS_SEQ     dut.u_core.u_ctrl.u_seq

// 5 ns after the first ctrl edge past a multiple of 600 ns. Every clock
// made from the reference repeats its phase against ctrl within 600 ns, so a
// delay measured from here repeats too. pix and tx still drift slowly,
// because the PLL model rounds their half periods to 1 ps.
`define RS_PHASE \
  begin \
    #((600000 - longint'($realtime) % 600000) % 600000); \
    @(posedge `RS_CTRL); \
    #5000; \
  end

// time of the first falling ctrl edge at which COND holds, -1 until then
`define RS_FIRST(COND, STAMP) \
  begin \
    STAMP = -1; \
    fork begin \
      do @(negedge `RS_CTRL); while (!(COND)); \
      STAMP = $realtime; \
    end join_none \
  end

`define RS_WAIT(COND, LIMIT_US, WHAT) \
  begin \
    realtime rs_start; \
    rs_start = $realtime; \
    while (!(COND) && $realtime - rs_start < (LIMIT_US) * 1.0e6) #1000; \
    if (!(COND)) fail({WHAT, " never happened"}); \
  end

`define RS_ARMED(WHAT) \
  begin \
    int rs_polls; \
    rs_polls = 0; \
    do begin \
      spi_read(16'h0003, status); \
      rs_polls++; \
    end while (!status[11] && rs_polls < 100); \
    if (!status[11]) fail({WHAT, " never happened"}); \
  end

`define RS_LINKS_IDLE \
  begin \
    while (link_a.pending() != 0 || link_b.pending() != 0) #1000000; \
    #10000000; \
  end

      // A pix, tx or sram reset alone, twice. The first comes after frame 0
      // of stripe 1 and is checked while it lasts and at the domain's own
      // port after it ends. The second ends so that the last strobe of a
      // stripe meets the first ctrl cycle in which the sequencer sees the
      // domain back. Stripe 2 goes into bank 1, which is left uncommitted,
      // so it swaps in dark, and stripe 1 is sent again as stripe 3. For
      // sram, short resets during the fill of stripe 2 follow the first one
      // until a reset meets a write in the pad stages.
      "pix_release", "tx_release", "sram_release": begin
        int domain, cause_bit, status_base, frames_a, frames_b, darks, row, tile, rows, tiles_a, tiles_b;
        int start_us;
        int sram_commands, first_write, first_address, reset_edge, tail_commands, tail_writes, pad_writes;
        bit sram_released, sram_in_reset;
        realtime launch, strobe_delay, release_delay, rise, domain_free, up_at, strobe_at, expose_at;
        realtime first_command_at, shift, launch_shift, swap_delay;
        longint swap_phase;
        logic [15:0] value, values[$];
        logic [107:0] words[$];

        domain = test_name == "pix_release" ? 1 : test_name == "tx_release" ? 0 : 2;
        cause_bit = domain == 1 ? 7 : domain == 0 ? 8 : 9;
        status_base = domain == 1 ? 16'h0044 : domain == 0 ? 16'h0040 : 16'h0048;
        repeat_num = stripe_num[1] + 1;
        expect_images = '{1, 0, frames[0]};
        link_loss_allowed = domain == 0;

        // +start_us moves every event of the test against the table load
        // and the clocks' phases
        if ($value$plusargs("start_us=%d", start_us)) begin
          $display("test start delayed by %0d us", start_us);
          #(longint'(start_us) * 1000000);
        end
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        spi_write(16'h0141, 1);

        // Stripe 2 arrives during stripe 1. For the sram reset it comes
        // without end-of-stripe packets, so that its fill is still open at
        // the last strobe of stripe 1.
        if (domain != 2) begin
          send_stripe(1, 8);
        end else begin
          row = 0;
          tile = 0;
          tiles_a = 0;
          tiles_b = 0;
          while (row < stripe_rows[1]) begin
            words.delete();
            rows = stripe_rows[1] - row < 8 ? stripe_rows[1] - row : 8;
            for (int r = row; r < row + rows; r++)
              for (int w = 0; w < stripe_words; w++) words.push_back(stripe_word(1, r * stripe_words + w));
            if (tile % 2 == 0) begin
              link_a.push_tile(stripe_num[1], 0, stripe_words, row, rows, tiles_a, words);
              tiles_a++;
            end else begin
              link_b.push_tile(stripe_num[1], 0, stripe_words, row, rows, tiles_b, words);
              tiles_b++;
            end
            row += rows;
            tile++;
          end
        end

        // SRAM commands while sram is in reset and the first one after it.
        // The commands in the pad stages when an sram reset asserts still
        // reach the SRAMs, at most three, at the first three SRAM clock edges
        // after the assertion. A write among them must go to the fill half
        // (half 1) with its data, which the SRAM check compares as usual.
        sram_commands = 0;
        sram_released = 0;
        first_command_at = -1;
        reset_edge = 0;
        sram_in_reset = 0;
        pad_writes = 0;
        if (domain == 2)
          fork
            forever begin
              int staged;
              @(posedge dut.u_core.rst_sram);
              staged = (!dut.ce_n_mid && !dut.we_n_mid) + (!dut.ce_n_stage && !dut.we_n_stage);
              repeat (6) @(posedge sram_clk[0]);
              $display("sram reset with %0d writes in the pad stages: %0d commands and %0d writes reach the SRAMs after it",
                       staged, tail_commands, tail_writes);
              pad_writes += staged;
            end
          join_none
        fork
          forever begin
            @(posedge sram_clk[0]);
            // SRAM clock edges since the reset asserted, the first one 1
            if (dut.u_core.rst_sram && !sram_in_reset) begin
              reset_edge = 0;
              tail_commands = 0;
              tail_writes = 0;
            end
            if (dut.u_core.rst_sram) reset_edge++;
            sram_in_reset = dut.u_core.rst_sram;
            if (!sram_ce_n) begin
              if (broken == "busy") begin
                if (sram_released && !dut.u_core.rst_sram) sram_commands++;
              end else if (dut.u_core.rst_sram && reset_edge <= 3) begin
                tail_commands++;
                if (!sram_we_n) tail_writes++;
                if (!sram_we_n && !sram_addr[20])
                  fail($sformatf("write to %h at SRAM edge %0d of the sram reset, outside the fill half",
                                 sram_addr, reset_edge));
              end else if (dut.u_core.rst_sram) begin
                sram_commands++;
                fail($sformatf("%s at %h at SRAM edge %0d of the sram reset", sram_we_n ? "read" : "write",
                               sram_addr, reset_edge));
              end
              if (sram_released && first_command_at < 0) begin
                first_command_at = $realtime;
                first_write = !sram_we_n;
                first_address = sram_addr;
              end
            end
          end
        join_none

        // lead-in strobe from a fixed ctrl phase, to measure its detection
        `RS_PHASE
        launch = $realtime;
        `RS_FIRST(`RS_SEQ.strobe_event, strobe_at)
        strobe_pulse();
        `RS_WAIT(strobe_at >= 0, 1, "detection of the lead-in strobe")
        strobe_delay = strobe_at - launch;
        wait_permit("after frame 0", rise);

        // first reset
        spi_write(16'h0020, broken == "noreset" ? 0 : 1 << domain);
        spi_read(16'h0003, status);
        if (!status[domain]) fail($sformatf("STATUS %h: domain not in reset", status));
        spi_read(status_base, value);
        if (domain == 1) begin
          spi_write(16'h1800 + 300, 16384);
          expect_status("pix status read in reset", 3'b001);
        end
        spi_read(16'h0003, status);
        expect_status(domain == 1 ? "table write in reset" : "status read in reset", 3'b001);
        if (value != 0) fail($sformatf("status word %h read in reset", value));

        // tx holds its data pairs low with the clock running
        if (domain == 0) begin
          int toggles;
          logic last_clock;
          toggles = 0;
          last_clock = txa_clk;
          for (int i = 0; i < 400; i++) begin
            #1000;
            if (txa_clk != last_clock) toggles++;
            last_clock = txa_clk;
            if (txa_d != 0 || txb_d != 0) begin
              fail($sformatf("driver data pairs %h %h in the tx reset", txa_d, txb_d));
              break;
            end
          end
          if (toggles < 90) fail($sformatf("%0d edges of the link A clock in 400 ns of tx reset", toggles));
        end

        // release from a fixed ctrl phase, to measure when the sequencer
        // sees the domain back
        frames_a = driver_a.frames.size();
        frames_b = driver_b.frames.size();
        `RS_FIRST(!dut.u_core.rst_pix && domain == 1 || !dut.u_core.rst_tx && domain == 0
                  || !dut.u_core.rst_sram && domain == 2, domain_free)
        `RS_FIRST(!`RS_CONTROL.domain_down[domain], up_at)
        `RS_PHASE
        launch = $realtime;
        sram_released = 1;
        spi_write(16'h0020, 0);
        `RS_WAIT(up_at >= 0, 2, "the sequencer seeing the domain back")
        release_delay = up_at - launch;
        $display("first release: domain out of reset %0.0f ns after the write began, seen by the sequencer %0.0f ns later",
                 (domain_free - launch) / 1000.0, (up_at - domain_free) / 1000.0);

        // first access on the domain's own port
        case (domain)
          1: begin
            spi_read_burst(status_base, 2, values);
            spi_write(16'h1800 + 300, 16384);
            expect_status("pix status read after the reset", 3'b000);
            spi_read(16'h0003, status);
            expect_status("table write after the pix reset", 3'b000);
            if (values[0] != (broken == "first" ? 1 : 0) || values[1] != 0)
              fail($sformatf("PIX_FRAMES %0d, PIX_BUSY %0d as the first read after the reset", values[0], values[1]));
          end
          0: begin
            spi_read_burst(status_base, 4, values);
            spi_read(16'h0003, status);
            expect_status("tx status read after the reset", 3'b000);
            if (values[0] != 0 || values[1] != 1 || values[2] != 0 || values[3] != 0)
              fail($sformatf("tx status after the reset: %0d IMAGE, %0d DARK, %0d aborts, busy %0d",
                             values[0], values[1], values[2], values[3]));
            // after the K28.5 fill, a DARK frame with stripe 0 and index 0
            // within a microsecond, and 6 slots later it is complete
            if (driver_a.frames.size() == frames_a || driver_b.frames.size() == frames_b)
              fail("no frame on the driver links after the tx reset");
            else begin
              for (int link = 0; link < 2; link++) begin
                int kind, number, index;
                realtime done;
                kind = link == 0 ? driver_a.frames[frames_a].kind : driver_b.frames[frames_b].kind;
                number = link == 0 ? driver_a.frames[frames_a].stripe : driver_b.frames[frames_b].stripe;
                index = link == 0 ? driver_a.frames[frames_a].index : driver_b.frames[frames_b].index;
                done = link == 0 ? driver_a.frames[frames_a].done : driver_b.frames[frames_b].done;
                $display("link %0d after the tx reset: kind %0d, stripe %0d, index %0d, complete %0.0f ns after the release",
                         link, kind, number, index, (done - domain_free) / 1000.0);
                if (kind != 2 || number != 0 || index != (broken == "first" ? 1 : 0)
                    || done - domain_free > 1125000)
                  fail($sformatf("link %0d: first frame after the tx reset is kind %0d, stripe %0d, index %0d, %0.0f ns after the release",
                                 link, kind, number, index, (done - domain_free) / 1000.0));
              end
            end
          end
          default: begin
            spi_read(status_base, value);
            spi_read(16'h0003, status);
            expect_status("sram status read after the reset", 3'b000);
            if (value[1:0] != 2'd1) fail($sformatf("SRAM_FILL %h after the reset, the fill is not open again", value));
            `RS_WAIT(first_command_at >= 0, 20, "an SRAM command after the reset")
            $display("first SRAM command %0.0f ns after the release: %s at %h", (first_command_at - domain_free) / 1000.0,
                     first_write ? "write" : "read", first_address);
            // stripe 1 is dark, so the only traffic is the fill of half 1
            if (!first_write || first_address[20] != (broken == "first" ? 0 : 1))
              fail($sformatf("first SRAM command after the reset: %s at %h, expected a write to half 1",
                             first_write ? "write" : "read", first_address));

            // short resets while the fill goes on, until one finds a write in
            // the pad stages
            for (int attempt = 0; attempt < 16 && pad_writes == 0; attempt++) begin
              spi_write(16'h0020, 1 << domain);
              spi_write(16'h0020, 0);
              #2000000;
            end
            if (pad_writes == 0) fail("no sram reset found a write in the pad stages");
          end
        endcase
        strobe_pulse();

        // Second reset. shift is the distance from the first ctrl cycle with
        // the domain back to the strobe's detection. A pix reset must be
        // over when the next stripe starts, so for pix the strobe comes as
        // long before that cycle as the swap takes after a strobe, and
        // stripe 3 starts exactly in the first cycle with pix back. The
        // swap delay depends on the phase of the sram clock, so it is
        // measured at the end of stripe 1 and used at the same phase.
        if (domain != 2) begin
          `RS_LINKS_IDLE
          `RS_FIRST(`RS_SEQ.strobe_event, strobe_at)
          expose_at = -1;
          fork
            begin
              do @(negedge `RS_CTRL); while (`RS_SEQ.exposing);
              do @(negedge `RS_CTRL); while (!`RS_SEQ.exposing);
              expose_at = $realtime;
            end
          join_none
          `RS_PHASE
          strobe_pulse();
          `RS_WAIT(expose_at >= 0, 10, "the swap to stripe 2")
          swap_delay = expose_at - strobe_at;
          swap_phase = longint'(strobe_at) % 60000;
          wait_status(11, 1, 400, "arming of the second stripe");
          commit_repeat();
          send_stripe(0, 8, repeat_num);
          spi_write(16'h0020, 1 << domain);
          #5000000;
          strobe_pulse();
          `RS_LINKS_IDLE
          spi_read(16'h0048, value);
          if (value[1:0] != 2'd2) fail($sformatf("SRAM_FILL %h: stripe 3 not received before the last strobe", value));
        end else begin
          #20000000;
          spi_write(16'h0020, 1 << domain);
          #5000000;
        end

        // release delay measured again just before, because of the drift
        `RS_FIRST(!`RS_CONTROL.domain_down[domain], up_at)
        `RS_PHASE
        launch = $realtime;
        spi_write(16'h0020, 0);
        `RS_WAIT(up_at >= 0, 2, "the sequencer seeing the domain back")
        release_delay = up_at - launch;
        spi_write(16'h0020, 1 << domain);
        #5000000;

        shift = domain == 1 ? -swap_delay : 0;
        if (broken == "before") shift -= 40000;
        launch_shift = broken == "align" ? shift + 60000 : shift;
        frames_a = driver_a.frames.size();
        frames_b = driver_b.frames.size();
        `RS_FIRST(!`RS_CONTROL.domain_down[domain], up_at)
        `RS_FIRST(`RS_SEQ.strobe_event, strobe_at)
        expose_at = -1;
        fork
          begin
            do @(negedge `RS_CTRL); while (`RS_SEQ.exposing);
            do @(negedge `RS_CTRL); while (!`RS_SEQ.exposing);
            expose_at = $realtime;
          end
        join_none
        `RS_PHASE
        // A start 40 or 80 ns later keeps the pix clock's phase and moves
        // the strobe to the sram phase of the measured swap.
        if (domain == 1)
          while ((longint'($realtime) + longint'(release_delay + shift) - swap_phase + 600000) % 60000 != 0) #40000;
        launch = $realtime;
        fork
          begin
            #(launch + release_delay - strobe_delay + launch_shift - $realtime);
            strobe_pulse();
          end
        join_none
        spi_write(16'h0020, 0);
        `RS_WAIT(up_at >= 0 && strobe_at >= 0, 2, "the aligned release and strobe")
        $display("second release: strobe detected %0d cycles after the first cycle with the domain back",
                 int'((strobe_at - up_at) / 20000.0));
        if (strobe_at - up_at != shift)
          fail($sformatf("aligned strobe detected %0.0f ns from the first cycle with the domain back, wanted %0.0f",
                         (strobe_at - up_at) / 1000.0, shift / 1000.0));

        if (domain != 2) begin
          `RS_WAIT(expose_at >= 0, 10, "the swap to stripe 3")
          $display("stripe 3 exposed from %0d cycles after the first cycle with the domain back",
                   int'((expose_at - up_at) / 20000.0));
          if (domain == 1 && expose_at != up_at)
            fail($sformatf("stripe 3 exposed from %0.0f ns after the first cycle with pix back, wanted 0",
                           (expose_at - up_at) / 1000.0));
        end else begin
          // the end of stripe 1 closes the fill that the reset started again
          wait_status(11, 1, 400, "arming of the second stripe");
          commit_repeat();
          send_stripe(0, 8, repeat_num);
          strobe_pulse();
          `RS_LINKS_IDLE
          strobe_pulse();
        end
        wait_status(11, 1, 400, "arming of the third stripe");

        // The reset DARK frame and the one that ends stripe 2 may go out as
        // one, with the later request's number, or as two.
        if (domain == 0) begin
          for (int link = 0; link < 2; link++) begin
            int first, last_number, last_index, first_number;
            first = link == 0 ? frames_a : frames_b;
            darks = 0;
            for (int i = first; i < (link == 0 ? driver_a.frames.size() : driver_b.frames.size()); i++)
              if ((link == 0 ? driver_a.frames[i].kind : driver_b.frames[i].kind) == 2) begin
                if (darks == 0) first_number = link == 0 ? driver_a.frames[i].stripe : driver_b.frames[i].stripe;
                last_number = link == 0 ? driver_a.frames[i].stripe : driver_b.frames[i].stripe;
                last_index = link == 0 ? driver_a.frames[i].index : driver_b.frames[i].index;
                darks++;
              end
            $display("link %0d after the second tx reset: %0d DARK frames, the last for stripe %0d index %0d",
                     link, darks, last_number, last_index);
            if (darks < 1 || darks > 2 || last_number != stripe_num[1] || last_index != 1
                || darks == 2 && first_number != 0)
              fail($sformatf("link %0d: %0d DARK frames after the second tx reset, the last for stripe %0d index %0d",
                             link, darks, last_number, last_index));
          end
        end

        if (sram_commands != 0) fail($sformatf("%0d SRAM commands while sram was in reset", sram_commands));
        read_flags(entries);
        if (entries.size() != 2) fail($sformatf("%0d entries in the flag log, expected 2", entries.size()));
        expect_entry(entries, 0, stripe_num[0], 1 << cause_bit, 1 << cause_bit);
        if (domain == 2)
          expect_entry(entries, 1, stripe_num[1], 1 << 9 | 1 << 11, 1 << 9 | 1 << 11 | 1 << 4 | 1 << 1);
        else
          expect_entry(entries, 1, stripe_num[1], 1 << 11, 1 << 11);
        spi_write(16'h0002, 3);
        strobes(frames[0] + 2, PERIOD_US);
        read_flags(entries);
        if (entries.size() != 0) fail($sformatf("%0d entries in the flag log after stripe 3", entries.size()));

        for (int i = 0; i < 6; i++) want.push_back("dark");
        for (int k = 0; k < frames[0]; k++) want.push_back($sformatf("image %0d/%0d", repeat_num, k));
        want.push_back("dark");
      end

      // Receive domains reset while no fill is open: stripe 3 has been
      // received in full and waits for its swap. rx_b is reset through
      // DOMAIN_RESET. rx_a loses its clock twice, and its clock monitor lets
      // it go on its own; the second time a status read is timed to be
      // judged between the release and the domain's first snapshot. Stripe
      // 3 must come out unflagged and code for code, and stripe 4 shows
      // that both links receive again.
      "rx_idle_reset": begin
        realtime launch, read_delay, hold_at, free_at, up_at, fresh_at, judged_at;
        realtime free_offset, up_offset, fresh_offset, target;
        int ahead, stable_cycles, window;
        logic [15:0] value;

        repeat_num = stripe_num[1] + 1;
        expect_images = '{frames[0], 0, frames[0]};
        stable_cycles = `RS_CONTROL.u_mon_rxa.STABLE_CYCLES;

        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        spi_write(16'h0141, 1);
        link_a.push_end_of_stripe(stripe_num[1], 0, 0);
        link_b.push_end_of_stripe(stripe_num[1], 0, 0);
        strobes(frames[0] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the second stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, stripe_num[1], 1 << 11, 1 << 11);
        spi_write(16'h0002, 3);

        // stripe 3 received and closed
        commit_repeat();
        send_stripe(0, 8, repeat_num);
        if (broken != "open") begin
          `RS_LINKS_IDLE
          spi_read(16'h0048, value);
          if (value[1:0] != 2'd2) fail($sformatf("SRAM_FILL %h: stripe 3 not closed complete before the rx resets", value));
        end
        strobe_pulse();

        // rx_b through DOMAIN_RESET
        spi_write(16'h0020, 1 << 3);
        spi_read(16'h0003, status);
        if (!status[3]) fail($sformatf("STATUS %h: rx_b not in reset", status));
        spi_read(16'h003B, value);
        spi_write(16'h0020, 0);
        expect_status("rx_b tile count read in reset", 3'b001);
        if (value != 0) fail($sformatf("tile count %0d read while rx_b is in reset", value));
        if (broken == "open") `RS_LINKS_IDLE

        // judgment delay of a read from a fixed ctrl phase
        `RS_FIRST(`RS_CONTROL.u_spi.bus_read, judged_at)
        `RS_PHASE
        launch = $realtime;
        spi_read(16'h0000, value);
        read_delay = judged_at - launch;

        // First loss of link A's clock. Release, domain back in the
        // sequencer's view and first snapshot, each counted from the cycle in
        // which the clock monitor's count is full.
        link_a.stop_clock(1.0, 5.0);
        `RS_WAIT(`RS_CONTROL.u_mon_rxa.hold && `RS_CONTROL.u_mon_rxa.stable == 0, 10, "loss of link A's clock")
        do @(negedge `RS_CTRL); while (`RS_CONTROL.u_mon_rxa.stable != stable_cycles);
        hold_at = $realtime;
        `RS_FIRST(!dut.u_core.rst_rxa, free_at)
        `RS_FIRST(!`RS_CONTROL.domain_down[4], up_at)
        `RS_FIRST(!`RS_CONTROL.status_stale[4], fresh_at)
        `RS_WAIT(free_at >= 0 && up_at >= 0 && fresh_at >= 0, 2, "rx_a back with a snapshot")
        free_offset = free_at - hold_at;
        up_offset = up_at - hold_at;
        fresh_offset = fresh_at - hold_at;
        $display("rx_a after its clock returned: released %0.0f ns, seen back %0.0f ns, first snapshot %0.0f ns after the monitor's full count",
                 free_offset / 1000.0, up_offset / 1000.0, fresh_offset / 1000.0);
        if (fresh_at - free_at >= 300000)
          fail($sformatf("first rx_a snapshot %0.0f ns after the release", (fresh_at - free_at) / 1000.0));
        if (fresh_at - free_at < 20000) fail("no cycle between the rx_a release and its first snapshot");

        // Second loss. The read is started so that it is judged in the
        // middle of the refused window that the first loss showed.
        #200000000;
        link_a.stop_clock(1.0, 5.0);
        `RS_WAIT(`RS_CONTROL.u_mon_rxa.hold && `RS_CONTROL.u_mon_rxa.stable == 0, 10, "second loss of link A's clock")
        ahead = int'((read_delay + 1000000) / 20000);
        do @(negedge `RS_CTRL); while (`RS_CONTROL.u_mon_rxa.stable != stable_cycles - ahead);
        window = int'((fresh_offset - free_offset) / 20000.0);
        target = $realtime + ahead * 20000.0 + free_offset + 20000.0 * (window / 2);
        if (broken == "window") target += 300000;
        `RS_FIRST(!dut.u_core.rst_rxa, free_at)
        `RS_FIRST(!`RS_CONTROL.domain_down[4], up_at)
        `RS_FIRST(!`RS_CONTROL.status_stale[4], fresh_at)
        `RS_FIRST(`RS_CONTROL.u_spi.bus_read, judged_at)
        #(target - read_delay - $realtime);
        spi_read(16'h0033, value);
        spi_read(16'h0003, status);
        $display("rx_a tile count read judged %0.0f ns after the release, %s, the first snapshot %0.0f ns after it",
                 (judged_at - free_at) / 1000.0, up_at > judged_at ? "STATUS still showing the reset" : "STATUS showing it back",
                 (fresh_at - free_at) / 1000.0);
        if (judged_at < free_at || judged_at >= fresh_at)
          fail($sformatf("read judged %0.0f ns after the rx_a release, outside the %0.0f ns before the first snapshot",
                         (judged_at - free_at) / 1000.0, (fresh_at - free_at) / 1000.0));
        expect_status("rx_a status read before the first snapshot", 3'b001);
        if (value != 0) fail($sformatf("tile count %0d read before the first snapshot", value));
        spi_read(16'h0033, value);
        spi_read(16'h0003, status);
        expect_status("rx_a status read after the first snapshot", 3'b000);

        // stripe 3 swaps in unflagged; stripe 4 over both links into half 1
        strobe_pulse();
        wait_status(11, 1, 400, "arming of the third stripe");
        spi_read(16'h0003, status);
        read_flags(entries);
        if (entries.size() != 0 || status[8])
          fail($sformatf("%0d entries in the flag log and fault pending %0d after the rx resets with no fill open",
                         entries.size(), status[8]));
        send_stripe(1, 8, repeat_num + 1);
        `RS_LINKS_IDLE
        strobes(frames[0] + 1, PERIOD_US);
        wait_status(11, 1, 400, "arming of the fourth stripe");
        strobes(2, 20);
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, repeat_num + 1, 1 << 11, 1 << 11);

        good_flashes(0, want);
        for (int i = 0; i < 3; i++) want.push_back("dark");
        for (int k = 0; k < frames[0]; k++) want.push_back($sformatf("image %0d/%0d", repeat_num, k));
        for (int i = 0; i < 2; i++) want.push_back("dark");
      end

      // A strobe swept across the rise of FLASH_PERMIT, one strobe a frame,
      // from 300 ns before to 300 ns after the rise in 15 ns steps, so that
      // the strobe edge takes every phase of the ctrl clock. The rise is
      // predicted from the start of the sequencer's LEAD count. Lit stripes
      // are the case again under new numbers in bank 0, and each is followed
      // by a stripe of end-of-stripe packets only in the uncommitted bank 1.
      // At every step: a strobe at which the driver can have seen the
      // permit low (D1, 60 ns before the edge onwards) is flagged EARLY, and
      // every strobe that counts had the permit high for PERMIT_GUARD.
      "permit_sweep": begin
        realtime late[$], early[$];
        realtime offset, timing_at, lead_delay, strobe_edge, rise, fall, permit_rise, permit_fall;
        realtime guard_time;
        int number, lit[$], images, steps, counted_steps, flash_index, guard, given;
        int sweep_parts, sweep_part;
        bit calibrated, flagged, rose, stripe_dark, high_at_edge, logged;
        logic [15:0] value;

        // +sweep_parts=N +sweep_part=P takes every Nth step from step P, so
        // that N runs side by side cover the sweep
        if (!$value$plusargs("sweep_parts=%d", sweep_parts)) sweep_parts = 1;
        if (!$value$plusargs("sweep_part=%d", sweep_part)) sweep_part = 0;
        if (sweep_parts < 1 || sweep_part < 0 || sweep_part >= sweep_parts)
          fail($sformatf("sweep part %0d of %0d", sweep_part, sweep_parts));

        if (broken == "guard") spi_write(16'h0009, 0);
        spi_read(16'h0009, value);
        guard = value;
        guard_time = guard * 20000.0;
        spi_write(16'h0141, 1);
        for (int k = 0; k <= 40; k++) begin
          if (k % sweep_parts != sweep_part) continue;
          offset = -300000.0 + 15000.0 * k;
          if (offset >= 100000.0) late.push_front(offset);
          else early.push_back(offset);
        end

        fork
          forever begin
            @(posedge flash_permit);
            permit_rise = $realtime;
          end
          forever begin
            @(negedge flash_permit);
            permit_fall = $realtime;
          end
        join_none

        number = stripe_num[0];
        images = 0;
        steps = 0;
        counted_steps = 0;
        calibrated = 0;
        send_stripe(0, 8);
        while (late.size() + early.size() != 0) begin
          lit.push_back(number);
          `RS_ARMED("arming of a lit stripe")
          link_a.push_end_of_stripe(number + 1, 0, 0);
          link_b.push_end_of_stripe(number + 1, 0, 0);
          strobe_pulse();
          want.push_back("dark");
          images++;
          stripe_dark = 0;
          given = 0;
          logged = 0;

          // Strobes 1 and 2 flash frames 0 and 1. Strobe 1 takes a step
          // that should count and strobe 2 one that may be early, because an
          // early strobe leaves the rest of the stripe dark.
          for (int slot = 1; slot <= 2 && !stripe_dark && late.size() + early.size() != 0; slot++) begin
            `RS_FIRST(`RS_SEQ.permit_timing, timing_at)
            `RS_WAIT(timing_at >= 0, 100, "start of the LEAD count")
            if (!calibrated) begin
              `RS_WAIT(permit_rise > timing_at, 100, "FLASH_PERMIT")
              lead_delay = permit_rise - timing_at;
              calibrated = 1;
              $display("FLASH_PERMIT rises %0.0f ns after the LEAD count starts", lead_delay / 1000.0);
            end
            if (slot == 1 && late.size() != 0 || early.size() == 0) offset = late.pop_front();
            else offset = early.pop_front();
            strobe_edge = timing_at + lead_delay + offset;
            if (strobe_edge < $realtime) begin
              fail($sformatf("step %0.0f ns comes too late to be placed", offset / 1000.0));
              strobe_edge = $realtime;
            end
            #(strobe_edge - $realtime);
            flash_index = flashes.size();
            high_at_edge = flash_permit;
            strobe_pulse();
            #2000000;
            // the last strobe also lets the end-of-stripe stripe swap in
            // and log itself
            read_flags(entries);
            flagged = 0;
            foreach (entries[i])
              if (entries[i][31:16] == number && entries[i][15:0] == 1 << 6) flagged = 1;
              else if (entries[i][31:16] == number + 1 && entries[i][15:0] == 1 << 11) logged = 1;
              else fail($sformatf("flag log entry of stripe %0d, causes %h, after step %0.0f ns", entries[i][31:16],
                                  entries[i][15:0], offset / 1000.0));
            steps++;
            given++;

            rose = permit_rise > timing_at && permit_rise <= strobe_edge + 400000;
            rise = rose ? permit_rise : -1;
            fall = permit_fall;
            if (rose && permit_rise != timing_at + lead_delay)
              fail($sformatf("FLASH_PERMIT rose %0.0f ns off its prediction", (permit_rise - timing_at - lead_delay) / 1000.0));
            $display("step %5.0f ns (stripe %0d, strobe %0d): permit %s, flash %s, %s", offset / 1000.0, number, slot,
                     rose ? $sformatf("rose %0.0f ns before the edge, high %0.0f ns", (strobe_edge - rise) / 1000.0, (fall - rise) / 1000.0)
                          : "never rose",
                     flash_index < flashes.size() ? flashes[flash_index] : "missing", flagged ? "EARLY" : "counted");

            // the invariant, then the specification's 60 and 80 ns bounds
            if (flash_index >= flashes.size() || flashes[flash_index] == "dark" && !flagged)
              fail($sformatf("step %0.0f ns: dark flash without an EARLY flag", offset / 1000.0));
            if (!flagged && (!rose || fall - rise < guard_time || strobe_edge - rise < 60000 || fall - strobe_edge < 140000))
              fail($sformatf("step %0.0f ns counts, but the permit was high from %0.0f ns before to %0.0f ns after the edge",
                             offset / 1000.0, rose ? (strobe_edge - rise) / 1000.0 : 0.0, rose ? (fall - strobe_edge) / 1000.0 : 0.0));
            if (rose && strobe_edge - rise >= 80000 && flagged)
              fail($sformatf("step %0.0f ns: the permit rose %0.0f ns before the edge and the strobe is early",
                             offset / 1000.0, (strobe_edge - rise) / 1000.0));

            want.push_back(high_at_edge ? $sformatf("image %0d/%0d", number, slot - 1) : "dark");
            if (flagged) stripe_dark = 1;
            else begin
              counted_steps++;
              if (slot == 1) images++;
            end
          end
          // the last strobe of a stripe that went dark at strobe 1, or one
          // that counts when the steps ran out
          if (given == 1 && stripe_dark) begin
            #2000000;
            strobe_pulse();
            want.push_back("dark");
          end else if (given == 1) begin
            wait_permit("after frame 1", rise);
            #1000000;
            strobe_pulse();
            want.push_back($sformatf("image %0d/1", number));
          end

          // the end-of-stripe stripe swaps in dark and logs itself
          `RS_ARMED("arming of an end-of-stripe stripe")
          read_flags(entries);
          foreach (entries[i])
            if (entries[i][31:16] == number + 1 && entries[i][15:0] == 1 << 11 && !logged) logged = 1;
            else fail($sformatf("flag log entry of stripe %0d, causes %h, after stripe %0d", entries[i][31:16],
                                entries[i][15:0], number));
          if (!logged) fail($sformatf("no flag log entry of the uncommitted stripe %0d", number + 1));
          spi_write(16'h0002, 3);
          number += 2;
          if (late.size() + early.size() != 0) begin
            repeat_num = number;
            commit_repeat();
            send_stripe(0, 8, number);
            `RS_LINKS_IDLE
          end
          strobe_pulse();
          #2000000;
          strobe_pulse();
          want.push_back("dark");
          want.push_back("dark");
        end
        $display("%0d steps, %0d counted, %0d early", steps, counted_steps, steps - counted_steps);
        if (steps != (41 - sweep_part + sweep_parts - 1) / sweep_parts)
          fail($sformatf("%0d steps taken, expected %0d", steps, (41 - sweep_part + sweep_parts - 1) / sweep_parts));

        // every IMAGE frame against the model, then out of the driver record
        // so that the common checks, which know one stripe number, see the
        // DARK frames only
        for (int link = 0; link < 2; link++) begin
          int count, want_code;
          count = 0;
          for (int i = (link == 0 ? driver_a.frames.size() : driver_b.frames.size()) - 1; i >= 0; i--) begin
            if ((link == 0 ? driver_a.frames[i].kind : driver_b.frames[i].kind) == 1) begin
              int stripe_value, index;
              bit known;
              stripe_value = link == 0 ? driver_a.frames[i].stripe : driver_b.frames[i].stripe;
              index = link == 0 ? driver_a.frames[i].index : driver_b.frames[i].index;
              known = 0;
              foreach (lit[s]) if (lit[s] == stripe_value) known = 1;
              if (!known || index >= frames[0] || !(link == 0 ? driver_a.frames[i].crc_ok : driver_b.frames[i].crc_ok))
                fail($sformatf("link %0d frame %0d: stripe %0d index %0d", link, i, stripe_value, index));
              else
                for (int r = 0; r < FRAME_ROWS; r++)
                  for (int c = 0; c < 512; c++) begin
                    want_code = expected_code(0, (index * FRAME_ROWS + r) * 1024 + 512 * link + c);
                    if ((link == 0 ? driver_a.frames[i].codes[r * 512 + c] : driver_b.frames[i].codes[r * 512 + c])
                        != want_code)
                      fail($sformatf("stripe %0d frame %0d row %0d column %0d: model %0d", stripe_value, index, r,
                                     512 * link + c, want_code));
                  end
              count++;
              if (link == 0) driver_a.frames.delete(i);
              else driver_b.frames.delete(i);
            end
          end
          $display("link %0d: %0d IMAGE frames compared", link, count);
          if (count != images) fail($sformatf("link %0d: %0d IMAGE frames, expected %0d", link, count, images));
        end
        expect_images = '{0, 0, 0};
      end

`undef RS_CTRL
`undef RS_CONTROL
`undef RS_SEQ
`undef RS_PHASE
`undef RS_FIRST
`undef RS_WAIT
`undef RS_LINKS_IDLE
`undef RS_ARMED

`endif
