// slm_ctrl with the real frame assembler: requests that meet in one cycle or one count
`timescale 1ns/1ps

module tb_ctrl_meet;

  import slm_pkg::*;
  import ctrl_pkg::*;
  import sbuf_pkg::*;

  localparam realtime STROBE_PERIOD = 40us;   // 2,000 ctrl cycles
  localparam int      FRAME_ROWS    = 8;
  localparam int      GROUPS        = 16 * FRAME_ROWS;
  localparam int      GROUP_CYCLES  = 8;      // a row of a lane in 128 pix cycles, as the real lanes
  localparam int      DEADLINE_SIM  = 1500;   // 30 us
  localparam int      LEAD_SIM      = 250;    // 5 us
  localparam int      STABLE_SIM    = 500;
  localparam logic [15:0] BANK_ROWS  = 16'd4000;   // STRIPE_ROWS of every bank

  `include "ctrl_harness.svh"

  // Lane array stand-in
  // Every lane pushes the frame's SOF at once and then a group every
  // GROUP_CYCLES. The stalled frame stops after stall_groups groups, and the
  // lanes in stall_no_sof push nothing of it. As in lane_array, nothing of a
  // frame is pushed after its abort.
  int          stall_index = -1;
  int          stall_groups = 0;
  logic [7:0]  stall_no_sof = '0;
  bit          lane_active;
  frame_info_t lane_info;
  int          lane_sent [8];
  int          lane_pace;
  realtime     start_times [$];

  logic [7:0]  code_push = '0;
  code_word_t  code_data [8];
  logic [7:0]  code_full;
  logic [7:0]  code_room;

  always @(posedge clk_pix) begin
    code_push      <= '0;
    pix_frame_done <= 0;
    if (rst_pix) begin
      lane_active = 0;
      pix_busy   <= 0;
    end else begin
      if (pix_abort) begin
        lane_active = 0;
        pix_busy   <= 0;
      end
      if (pix_frame_start) begin
        start_times.push_back($realtime);
        lane_active = 1;
        lane_info   = '{stripe: pix_fp.stripe, index: pix_fp.index, spare: '0};
        lane_pace   = 0;
        foreach (lane_sent[i]) lane_sent[i] = 0;
        pix_busy   <= 1;
      end else if (lane_active && !pix_abort) begin
        bit stalled, done;
        stalled = int'(lane_info.index) == stall_index;
        lane_pace++;
        done = 1;
        for (int i = 0; i < 8; i++) begin
          if (code_room[i]) begin
            if (lane_sent[i] == 0) begin
              if (!(stalled && stall_no_sof[i])) begin
                code_push[i] <= 1;
                code_data[i] <= '{kind: CODE_SOF, payload: lane_info};
                lane_sent[i]  = 1;
              end
            end else if (lane_pace % GROUP_CYCLES == 0 && lane_sent[i] <= GROUPS
                         && !(stalled && lane_sent[i] > stall_groups)) begin
              code_push[i] <= 1;
              code_data[i] <= '{kind: CODE_GROUP, payload: {lane_info.stripe, lane_info.index, 8'(i), 8'(lane_sent[i])}};
              lane_sent[i]++;
            end
          end
          if (lane_sent[i] != GROUPS + 1) done = 0;
        end
        if (done) begin
          lane_active = 0;
          pix_busy       <= 0;
          pix_frame_done <= 1;
        end
      end
    end
  end

  // Code FIFOs and their clear at every stripe start, as in slm_core
  logic [3:0] clear_stretch;
  logic       rst_codes_pix, rst_codes_tx;

  always_ff @(posedge clk_pix or posedge rst_pix)
    if (rst_pix)               clear_stretch <= '0;
    else if (pix_stripe_clear) clear_stretch <= 4'hf;
    else                       clear_stretch <= clear_stretch >> 1;

  reset_sync u_rs_codes_pix (.clk(clk_pix), .arst(rst_pix || rst_tx || clear_stretch[0]), .rst(rst_codes_pix));
  reset_sync u_rs_codes_tx  (.clk(clk_tx),  .arst(rst_pix || rst_tx || clear_stretch[0]), .rst(rst_codes_tx));

  logic [7:0] cf_empty, cf_rd_en;
  code_word_t cf_data [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_code
    logic [7:0] wr_level, rd_level;

    cdc_fifo #(.WIDTH(CODE_WORD_BITS), .ADDR_BITS(7), .OUT_DEPTH(3), .OUTREG(1)) u_fifo (
      .wr_clk(clk_pix), .wr_clr(rst_codes_pix), .wr_en(code_push[lane] && !rst_codes_pix), .wr_data(code_data[lane]),
      .wr_full(code_full[lane]), .wr_level(wr_level),
      .rd_clk(clk_tx), .rd_clr(rst_codes_tx), .rd_en(cf_rd_en[lane]), .rd_data(cf_data[lane]),
      .rd_empty(cf_empty[lane]), .rd_level(rd_level)
    );

    assign code_room[lane] = !code_full[lane] && !rst_codes_pix && wr_level < 8'd100;
  end

  // Frame assembler
  logic [3:0][3:0] txa_bits, txb_bits;

  frame_asm #(.FRAME_ROWS(FRAME_ROWS)) u_asm (
    .clk(clk_tx), .rst(rst_tx), .cf_empty, .cf_data, .cf_rd_en,
    .dark_req(tx_dark_req), .dark_info(tx_dark_info), .abort_req(tx_abort_req), .abort_info(tx_abort_info),
    .txa_bits, .txb_bits,
    .image_done(tx_image_done), .dark_done(tx_dark_done), .aborts(tx_aborts), .last_info(tx_last_info),
    .busy(tx_busy)
  );

  // Requests at the tx port and frames completed on both links
  realtime     abort_times [$];
  frame_info_t abort_infos [$];
  realtime     dark_times [$];
  realtime     trailer_times [$];
  logic [15:0] image_done_seen = '0;

  always @(posedge clk_tx) begin
    if (tx_abort_req) begin
      abort_times.push_back($realtime);
      abort_infos.push_back(tx_abort_info);
    end
    if (tx_dark_req) dark_times.push_back($realtime);
    if (!rst_tx && tx_image_done != image_done_seen) trailer_times.push_back($realtime);
    image_done_seen = rst_tx ? '0 : tx_image_done;
  end

  // Link slots
  // Each link's slot register is read when its encoder takes it, two slots in
  // five tx cycles. The 8b/10b coding and the serializers behind it are not
  // decoded here.
  localparam logic [7:0] K28_5 = 8'hBC, K28_0 = 8'h1C, K27_7 = 8'hFB, K29_7 = 8'hFD, K30_7 = 8'hFE;

  typedef enum int {LINK_IDLE, LINK_HEAD0, LINK_HEAD1, LINK_BODY, LINK_ROW, LINK_TAIL0, LINK_TAIL1} link_state_e;
  typedef enum int {SENT_IMAGE, SENT_DARK, SENT_ABORTED} sent_kind_e;

  typedef struct {
    sent_kind_e kind;
    bit         image;
    int         stripe;
    int         index;
    int         rows;
    realtime    start;
    realtime    finish;
  } sent_t;

  sent_t       sent [2][$];
  link_state_e link_state [2];
  sent_t       link_frame [2];
  int          row_slots [2];
  bit          after_abort [2];
  bit          link_synced [2];

  task automatic take_slot(input int link, input logic k, input logic [31:0] data);
    logic [7:0] code;
    code = data[7:0];
    if (after_abort[link]) begin
      after_abort[link] = 0;
      check(k && code == K27_7, $sformatf("link %0d: slot after ABORT is %s%02h, not a SOF", link, k ? "K " : "", code));
    end
    if (k && code == K28_5) return;                      // idle or fill slot
    if (k && !(data == {4{code}})) begin
      check(0, $sformatf("link %0d: mixed control slot %08h", link, data));
      return;
    end
    if (k && code == K27_7) begin
      if (link_state[link] != LINK_IDLE && link_synced[link])
        check(0, $sformatf("link %0d: SOF inside a frame", link));
      link_synced[link] = 1;
      link_state[link]  = LINK_HEAD0;
      link_frame[link]  = '{kind: SENT_IMAGE, image: 0, stripe: -1, index: -1, rows: 0, start: $realtime, finish: 0};
      return;
    end
    if (!link_synced[link]) return;
    if (k && code == K30_7) begin
      if (link_state[link] == LINK_IDLE) check(0, $sformatf("link %0d: ABORT between frames", link));
      else begin
        link_frame[link].kind   = SENT_ABORTED;
        link_frame[link].finish = $realtime;
        sent[link].push_back(link_frame[link]);
        check(link_frame[link].image, $sformatf("link %0d: ABORT of a DARK frame", link));
      end
      link_state[link]  = LINK_IDLE;
      after_abort[link] = 1;
      return;
    end
    case (link_state[link])
      LINK_HEAD0: begin
        check(!k && (data[7:0] == 8'h01 || data[7:0] == 8'h02) && data[15:8] == 8'(link),
              $sformatf("link %0d: bad first header slot %08h", link, data));
        link_frame[link].image = data[7:0] == 8'h01;
        link_state[link] = LINK_HEAD1;
      end
      LINK_HEAD1: begin
        link_frame[link].stripe = int'(data[15:0]);
        link_frame[link].index  = int'(data[23:16]);
        link_state[link] = LINK_BODY;
      end
      LINK_BODY, LINK_ROW: begin
        if (k && code == K28_0) begin
          check(link_frame[link].image && (link_state[link] == LINK_BODY || row_slots[link] == 80),
                $sformatf("link %0d: SOR out of place", link));
          if (link_state[link] == LINK_ROW) link_frame[link].rows++;
          link_state[link] = LINK_ROW;
          row_slots[link]  = 0;
        end else if (k && code == K29_7) begin
          if (link_state[link] == LINK_ROW) begin
            check(row_slots[link] == 80, $sformatf("link %0d: last row has %0d slots", link, row_slots[link]));
            link_frame[link].rows++;
          end
          link_state[link] = LINK_TAIL0;
        end else if (!k && link_state[link] == LINK_ROW) begin
          row_slots[link]++;
        end else begin
          check(0, $sformatf("link %0d: slot %s%08h in a frame body", link, k ? "K " : "", data));
        end
      end
      LINK_TAIL0: link_state[link] = LINK_TAIL1;
      LINK_TAIL1: begin
        link_frame[link].kind   = link_frame[link].image ? SENT_IMAGE : SENT_DARK;
        link_frame[link].finish = $realtime;
        sent[link].push_back(link_frame[link]);
        link_state[link] = LINK_IDLE;
      end
      default: check(0, $sformatf("link %0d: slot %s%08h between frames", link, k ? "K " : "", data));
    endcase
  endtask

  always @(posedge clk_tx)
    if (rst_tx) begin
      for (int l = 0; l < 2; l++) begin
        link_state[l]  = LINK_IDLE;
        after_abort[l] = 0;
      end
    end else if (u_asm.encode) begin
      take_slot(0, u_asm.g_link[0].u_link.slot_k, u_asm.g_link[0].u_link.slot_data);
      take_slot(1, u_asm.g_link[1].u_link.slot_k, u_asm.g_link[1].u_link.slot_data);
    end

  // Driver: the last frame complete on both links, paired by type, stripe and index
  typedef struct {
    bit good;
    int stripe;
    int index;
  } flash_t;

  flash_t flashes [$];

  function automatic bit held_image(output int stripe, output int index);
    sent_t a, b;
    stripe = -1;
    index  = -1;
    for (int i = sent[0].size() - 1; i >= 0; i--) if (sent[0][i].kind != SENT_ABORTED) begin a = sent[0][i]; break; end
    for (int i = sent[1].size() - 1; i >= 0; i--) if (sent[1][i].kind != SENT_ABORTED) begin b = sent[1][i]; break; end
    if (sent[0].size() == 0 || sent[1].size() == 0) return 0;
    if (a.kind != SENT_IMAGE || b.kind != SENT_IMAGE || a.stripe != b.stripe || a.index != b.index) return 0;
    stripe = a.stripe;
    index  = a.index;
    return a.rows == FRAME_ROWS && b.rows == FRAME_ROWS;
  endfunction

  always @(posedge strobe) begin
    flash_t f;
    f.good = held_image(f.stripe, f.index) && flash_permit;
    flashes.push_back(f);
  end

  realtime permit_rises [$];
  realtime fault_rises [$];

  always @(posedge flash_permit) permit_rises.push_back($realtime);
  always @(posedge fault) fault_rises.push_back($realtime);

  // Stripe buffer stand-in, as in tb_slm_ctrl
  bit fill_armed;

  always @(posedge clk_sram) begin
    if (rst_sram) begin
      sram_status <= '0;
      fill_armed = 0;
    end else begin
      if (sram_fill_start) begin
        fill_armed = sram_fill_open;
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

  task automatic deliver(input logic [15:0] number);
    @(posedge clk_sram);
    check(sram_status.fill.state == FILL_OPEN, $sformatf("stripe %0d delivered to a fill that is not open", number));
    sram_status.fill.stripe_valid  <= 1;
    sram_status.fill.stripe        <= number;
    sram_status.fill.words_written <= 24'd1000;
    sram_status.fill.eos_seen      <= 2'b11;
    sram_status.fill.eos_rows      <= {2{BANK_ROWS}};
    sram_status.fill.state         <= FILL_COMPLETE;
    @(posedge clk_sram);
  endtask

  `include "spi_master.svh"

  // A single-word write whose last CRC bit is taken at the SCK edge at edge_time
  task automatic spi_write_at(input logic [14:0] address, input logic [15:0] value, input realtime edge_time);
    #(edge_time - WRITE_TAKEN - $realtime);
    spi_write(address, value);
    check(spi_edge == edge_time, $sformatf("write edge at %0t, planned %0t", spi_edge, edge_time));
  endtask

  // Banks
  function automatic logic [14:0] bank_base(input bit bank);
    return bank ? 15'h0140 : 15'h0100;
  endfunction

  function automatic logic [14:0] level_base(input bit bank);
    return bank ? 15'h0220 : 15'h0200;
  endfunction

  task automatic load_bank(input bit bank);
    logic [15:0] regs [$];
    logic [15:0] levels [$];
    regs = '{16'd0, 16'd1, BANK_ROWS, 16'h0000, 16'h0100, 16'h0000, 16'h0000,
             16'h0000, 16'h000A, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
             16'h0000, 16'h0100, 16'h0000, 16'hFFF4, 16'd280};
    spi_write_block(bank_base(bank), regs);
    for (int i = 0; i < 32; i++) levels.push_back(16'(i * 100 + 5));
    spi_write_block(level_base(bank), levels);
  endtask

  // Stripe number, frames and COMMIT of a loaded bank
  task automatic commit_bank(input bit bank, input logic [15:0] number, input int frames);
    logic [15:0] regs [$];
    regs = '{number, 16'(frames)};
    spi_write_block(bank_base(bank), regs);
    spi_write(bank_base(bank) + 15'h1F, number);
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

  // Strobes at a fixed phase of the ctrl clock, 5 ns before its rising edge,
  // so that a step of 20 ns moves an event by exactly one ctrl cycle.
  function automatic realtime aligned(input realtime after);
    realtime base;
    base = after - 5ns;
    return 5ns + 20ns * $ceil(base / 20ns);
  endfunction

  task automatic strobe_at(input realtime edge_time, input realtime width = 1us);
    #(edge_time - $realtime);
    strobe = 1;
    #width strobe = 0;
  endtask

  // Flags
  task automatic expect_flag(input int stripe, input int cause_bit, input string what);
    logic [15:0] count, number, cause;
    spi_read(15'h0010, count);
    check(count[5:0] != 0, {what, ": flag log empty"});
    if (count[5:0] == 0) return;
    spi_read(15'h0011, number);
    spi_read(15'h0012, cause);
    check(number == 16'(stripe) && cause[cause_bit],
          $sformatf("%s: flag entry stripe %0d cause %04h, expected stripe %0d cause bit %0d",
                    what, number, cause, stripe, cause_bit));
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

  int checked_flashes;

  task automatic expect_flash(input bit good, input int stripe, input int index, input string what);
    flash_t f;
    check(flashes.size() > checked_flashes, {what, ": no strobe recorded"});
    if (flashes.size() <= checked_flashes) return;
    f = flashes[checked_flashes++];
    if (good)
      check(f.good && f.stripe == stripe && f.index == index,
            $sformatf("%s: flash should be stripe %0d frame %0d, got good=%0d %0d/%0d",
                      what, stripe, index, f.good, f.stripe, f.index));
    else
      check(!f.good, $sformatf("%s: flash should be dark, got %0d/%0d", what, f.stripe, f.index));
  endtask

  // First DARK frame that a link starts after a time
  function automatic bit first_dark(input int link, input int from, input realtime after, output sent_t frame);
    for (int i = from; i < sent[link].size(); i++)
      if (!sent[link][i].image && sent[link][i].start > after) begin
        frame = sent[link][i];
        return 1;
      end
    return 0;
  endfunction

  // First event at or after a time, -1 if none
  function automatic realtime first_after(input realtime times [$], input realtime after);
    foreach (times[i]) if (times[i] >= after) return times[i];
    return -1;
  endfunction

  // Board reset and settings. Every test starts from here, with the next
  // stripe going to bank 0.
  logic [15:0] next_stripe = 16'd1;
  bit          fill_bank;

  task automatic board_reset(input int deadline = DEADLINE_SIM, input int lead = LEAD_SIM,
                             input int guard = 10, input int filter = 5);
    reset_n = 0;
    strobe  = 0;
    hold    = '0;
    stall_index  = -1;
    stall_no_sof = '0;
    #1us reset_n = 1;
    #(STABLE_SIM * 20ns + 5us);
    spi_write(15'h0006, 16'(deadline));
    spi_write(15'h0007, 16'(lead));
    spi_write(15'h0008, 16'(filter));
    spi_write(15'h0009, 16'(guard));
    spi_write(15'h0005, 16'h000F);
    spi_write(15'h0002, 16'h0001);
    fill_bank       = 0;
    checked_flashes = flashes.size();
  endtask

  // Commit, deliver and wait until the stripe is armed
  task automatic arm(input logic [15:0] number, input int frames);
    commit_bank(fill_bank, number, frames);
    deliver(number);
    wait_status(11, 1);
    fill_bank = !fill_bank;
  endtask

  function automatic logic [15:0] new_stripe();
    return next_stripe++;
  endfunction

  string results [$];

  task automatic report(input string name, input int errors_before);
    string line;
    if (errors == errors_before) line = $sformatf("RESULT %-26s PASS", name);
    else line = $sformatf("RESULT %-26s FAIL (%0d errors)", name, errors - errors_before);
    results.push_back(line);
    $display("%t %s", $realtime, line);
  endtask

  // 1. FLAG_CAUSE read of an empty log
  // A tx reset (standing for a loss of PLL_TX lock) of an armed stripe adds an
  // entry at a chosen instant.
  task automatic test_flag_cause_normal();
    int          errors_at_start;
    logic [15:0] value, count;
    logic [15:0] stripe;
    errors_at_start = errors;
    board_reset();

    spi_read(15'h0012, value);
    check(value == 0, $sformatf("FLAG_CAUSE of an empty log reads %04h", value));
    spi_read(15'h0010, count);
    check(count == 0, $sformatf("FLAG_COUNT %04h after reading an empty log", count));

    stripe = new_stripe();
    arm(stripe, 1);
    hold[DOM_TX] = 1;
    #2us hold[DOM_TX] = 0;
    #3us;
    spi_read(15'h0010, count);
    check(count[5:0] == 1, $sformatf("FLAG_COUNT %04h after a tx reset of an armed stripe", count));
    spi_read(15'h0011, value);
    check(value == stripe, $sformatf("FLAG_STRIPE %0d, expected %0d", value, stripe));
    spi_read(15'h0012, value);
    check(value == 16'(1 << CAUSE_TX_RESET), $sformatf("FLAG_CAUSE %04h, expected TX_RESET", value));
    spi_read(15'h0010, count);
    check(count[5:0] == 1, $sformatf("FLAG_COUNT %04h after the FLAG_CAUSE read", count));
    flag_ack(stripe, "flag_cause_normal");
    spi_read(15'h0010, count);
    check(count[5:0] == 0, $sformatf("FLAG_COUNT %04h after FLAG_ACK", count));
    report("flag_cause_normal", errors_at_start);
  endtask

  // burst 0: a FLAG_CAUSE read. burst 1: a burst from FLAG_STRIPE. The
  // first word's value is taken at the last CRC bit of the command, and the
  // entry arrives in a pause before the master clocks that word.
  task automatic test_flag_cause_empty_race(input bit burst);
    int          errors_at_start;
    logic [15:0] count, stripe;
    logic [15:0] words [$];
    logic [3:0]  previous;
    realtime     pause_end, entry_time;
    errors_at_start = errors;
    board_reset();
    stripe = new_stripe();
    arm(stripe, 1);
    spi_read(15'h0010, count);
    check(count == 0, $sformatf("FLAG_COUNT %04h before the race", count));

    words = burst ? '{16'hFFFF, 16'hFFFF} : '{16'hFFFF};
    fork
      spi_transfer(0, burst ? 15'h0011 : 15'h0012, words, previous, 3us);
      begin
        while (!spi_pausing) @(posedge clk_ctrl);
        #200ns hold[DOM_TX] = 1;
        while (spi_pausing) @(posedge clk_ctrl);
        pause_end = $realtime;
      end
    join
    entry_time = first_after(fault_rises, pause_end - 3us);
    check(entry_time > 0 && entry_time < pause_end,
          $sformatf("flag entry not made inside the pause (FAULT rose at %0t, pause ended at %0t)", entry_time, pause_end));
    if (burst)
      check(words[0] == 0 && words[1] == 0,
            $sformatf("burst from FLAG_STRIPE that found the log empty returned stripe %0d cause %04h", words[0], words[1]));
    else
      check(words[0] == 0, $sformatf("FLAG_CAUSE read of the empty log returned %04h", words[0]));
    hold[DOM_TX] = 0;
    #3us;

    spi_read(15'h0010, count);
    check(count[5:0] == 1, $sformatf("FLAG_COUNT %0d after the read that found the log empty, the new entry was removed unread",
                                     count[5:0]));
    words = '{16'hFFFF, 16'hFFFF};
    spi_transfer(0, 15'h0011, words, previous);
    check(words[0] == stripe && words[1] == 16'(1 << CAUSE_TX_RESET),
          $sformatf("next burst from FLAG_STRIPE read stripe %0d cause %04h, expected stripe %0d cause %04h",
                    words[0], words[1], stripe, 16'(1 << CAUSE_TX_RESET)));
    spi_read(15'h0010, count);
    check(count[5:0] == 1, $sformatf("FLAG_COUNT %0d after the next burst", count[5:0]));
    flag_ack(stripe, "after the race");
    spi_read(15'h0010, count);
    check(count[5:0] == 0, $sformatf("FLAG_COUNT %0d after FLAG_ACK", count[5:0]));
    report(burst ? "flag_stripe_burst_race" : "flag_cause_empty_race", errors_at_start);
  endtask

  // 2. Timing registers lowered below a running count
  // lower 0: DEADLINE 1,500 cycles throughout. 1: lowered to 500 cycles 20 us
  // after the strobe. 2: lowered to 1,250 cycles 10 us after the strobe, which
  // the count has not reached yet.
  task automatic test_deadline(input int lower);
    int          errors_at_start;
    logic [15:0] stripe;
    realtime     lead_in, abort_time, write_edge;
    errors_at_start = errors;
    board_reset(DEADLINE_SIM);
    stripe = new_stripe();
    arm(stripe, 2);
    stall_index  = 0;
    stall_groups = 20;
    lead_in = aligned($realtime + 1us);
    fork
      strobe_at(lead_in);
      if (lower != 0) begin
        #(lead_in + (lower == 1 ? 20us : 10us) - WRITE_TAKEN - $realtime);
        spi_write(15'h0006, lower == 1 ? 16'd500 : 16'd1250);
        write_edge = spi_edge;
      end
    join
    #(lead_in + 36us - $realtime);
    abort_time = first_after(abort_times, lead_in);
    if (lower == 0) begin
      check(abort_time > lead_in + 30us && abort_time < lead_in + 30.5us,
            abort_time < 0 ? "no ABORT with a stalled frame"
                           : $sformatf("ABORT %0.3f us after the strobe with DEADLINE %0d cycles", (abort_time - lead_in) / 1us, DEADLINE_SIM));
    end else if (lower == 2) begin
      check(abort_time > lead_in + 25us && abort_time < lead_in + 25.5us,
            abort_time < 0 ? "no ABORT after DEADLINE was lowered to 1,250 cycles"
                           : $sformatf("ABORT %0.3f us after the strobe with DEADLINE lowered to 1,250 cycles at 10 us",
                                       (abort_time - lead_in) / 1us));
    end else begin
      check(abort_time > write_edge && abort_time < write_edge + 0.5us,
            abort_time < 0 ? "no ABORT after DEADLINE was lowered below the running count"
                           : $sformatf("ABORT %0.3f us after the write that lowered DEADLINE below the running count",
                                       (abort_time - write_edge) / 1us));
    end
    stall_index = -1;
    strobe_at(lead_in + STROBE_PERIOD);
    strobe_at(lead_in + 2 * STROBE_PERIOD);
    expect_flag(stripe, CAUSE_DEADLINE, lower != 0 ? "DEADLINE lowered" : "DEADLINE");
    report(lower == 0 ? "deadline_normal" : lower == 1 ? "deadline_lowered" : "deadline_lowered_above", errors_at_start);
  endtask

  task automatic test_lead(input bit lower);
    int          errors_at_start;
    logic [15:0] stripe;
    realtime     lead_in, trailer, rise, write_edge;
    errors_at_start = errors;
    board_reset(DEADLINE_SIM, lower ? 1000 : LEAD_SIM);
    stripe = new_stripe();
    arm(stripe, 2);
    lead_in = aligned($realtime + 1us);
    strobe_at(lead_in);
    while (!(trailer_times.size() > 0 && trailer_times[$] > lead_in) && $realtime < lead_in + 30us) @(posedge clk_ctrl);
    check(trailer_times.size() > 0 && trailer_times[$] > lead_in, "no trailer of frame 0");
    trailer = trailer_times[$];
    if (lower) begin
      #(trailer + 8us - $realtime);
      spi_write(15'h0007, 16'd100);
      write_edge = spi_edge;
    end
    #(lead_in + 38us - $realtime);
    rise = first_after(permit_rises, trailer);
    if (!lower)
      check(rise > trailer + 5us && rise < trailer + 5.6us,
            $sformatf("FLASH_PERMIT rose %0.3f us after the trailer with LEAD %0d cycles", (rise - trailer) / 1us, LEAD_SIM));
    else
      check(rise > write_edge && rise < write_edge + 0.5us,
            rise < 0 ? "FLASH_PERMIT did not rise after LEAD was lowered below the running count"
                     : $sformatf("FLASH_PERMIT rose %0.3f us after the write that lowered LEAD below the running count",
                                 (rise - write_edge) / 1us));
    strobe_at(lead_in + STROBE_PERIOD);
    strobe_at(lead_in + 2 * STROBE_PERIOD);
    #20us;
    expect_flash(0, 0, 0, "lead-in");
    expect_flash(1, stripe, 0, "frame 0");
    expect_flash(1, stripe, 1, "frame 1");
    expect_no_flag(lower ? "LEAD lowered" : "LEAD");
    report(lower ? "lead_lowered" : "lead_normal", errors_at_start);
  endtask

  // guard_cycles is PERMIT_GUARD from the start. With lower set it is written
  // to 200 cycles 10 us after the permit rose.
  task automatic test_guard(input int guard_cycles, input bit lower, input bit expect_good, input string name);
    int          errors_at_start;
    logic [15:0] stripe;
    realtime     lead_in, rise;
    errors_at_start = errors;
    board_reset(DEADLINE_SIM, LEAD_SIM, guard_cycles);
    stripe = new_stripe();
    arm(stripe, 2);
    lead_in = aligned($realtime + 1us);
    strobe_at(lead_in);
    while (!(permit_rises.size() > 0 && permit_rises[$] > lead_in) && $realtime < lead_in + 35us) @(posedge clk_ctrl);
    check(permit_rises.size() > 0 && permit_rises[$] > lead_in, "FLASH_PERMIT did not rise for frame 0");
    rise = permit_rises[$];
    if (lower) begin
      #(rise + 10us - $realtime);
      spi_write(15'h0009, 16'd200);
    end
    strobe_at(lead_in + STROBE_PERIOD);
    strobe_at(lead_in + 2 * STROBE_PERIOD);
    #20us;
    expect_flash(0, 0, 0, "lead-in");
    if (expect_good) begin
      expect_flash(1, stripe, 0, $sformatf("strobe %0.1f us after the permit rose", (lead_in + STROBE_PERIOD - rise) / 1us));
      expect_flash(1, stripe, 1, "frame 1");
      expect_no_flag(name);
    end else begin
      // The driver saw the permit high and flashes frame 0, but the board
      // cannot know that and flags the stripe.
      expect_flash(1, stripe, 0, "strobe inside the guard");
      expect_flash(0, 0, 0, "after the early strobe");
      expect_flag(stripe, CAUSE_EARLY, name);
    end
    report(name, errors_at_start);
  endtask

  task automatic test_filter(input bit lower);
    int          errors_at_start;
    logic [15:0] stripe;
    realtime     edge_time, start, write_edge;
    errors_at_start = errors;
    board_reset(DEADLINE_SIM, LEAD_SIM, lower ? 2500 : 600, lower ? 2000 : 500);
    stripe = new_stripe();
    arm(stripe, 1);
    edge_time = aligned($realtime + 1us);
    if (!lower) begin
      // A pulse shorter than the filter is ignored
      strobe_at(edge_time, 5us);
      #15us check(first_after(start_times, edge_time) < 0, "5 us strobe counted with STROBE_FILTER 10 us");
      edge_time = aligned($realtime + 1us);
      strobe_at(edge_time, 15us);
      start = first_after(start_times, edge_time);
      check(start > edge_time + 10us && start < edge_time + 10.5us,
            $sformatf("frame start %0.3f us after a strobe edge with STROBE_FILTER 500 cycles", (start - edge_time) / 1us));
    end else begin
      fork
        strobe_at(edge_time, 20us);
        begin
          #(edge_time + 10us - $realtime);
          spi_write(15'h0008, 16'd100);
          write_edge = spi_edge;
        end
      join
      start = first_after(start_times, edge_time);
      check(start > write_edge && start < write_edge + 0.5us,
            start < 0 ? "strobe not counted after STROBE_FILTER was lowered below the running count"
                      : $sformatf("frame start %0.3f us after the write that lowered STROBE_FILTER below the running count",
                                  (start - write_edge) / 1us));
    end
    report(lower ? "strobe_filter_lowered" : "strobe_filter_normal", errors_at_start);
  endtask

  // 3. Out-of-range level write in the ctrl cycle of the bank's release
  int release_writes;

  always @(posedge clk_ctrl) if (dut.bank_release && dut.bus_write) release_writes++;

  task automatic test_release_write();
    int          errors_at_start, hits, ranged, rejected;
    logic [15:0] stripe_a, stripe_b, stripe_c, bank_status;
    logic [3:0]  status;
    bit          x, hit;
    realtime     lead_in, last;
    errors_at_start = errors;
    board_reset();
    hits     = 0;
    ranged   = 0;
    rejected = 0;
    for (int step = -4; step <= 8; step++) begin
      int step_errors;
      step_errors = errors;
      stripe_a = new_stripe();
      stripe_b = new_stripe();
      stripe_c = new_stripe();
      x = fill_bank;
      arm(stripe_a, 1);
      commit_bank(!x, stripe_b, 1);
      deliver(stripe_b);
      lead_in = aligned($realtime + 1us);
      last    = lead_in + STROBE_PERIOD;
      strobe_at(lead_in);
      release_writes = 0;
      fork
        strobe_at(last);
        spi_write_at(level_base(x) + 15'd3, 16'h1000, last + 100ns + step * 20ns);
      join
      hit = release_writes != 0;
      spi_status(status);
      spi_read(bank_base(x) + 15'h20, bank_status);
      if (status == 4'b0100) begin
        ranged++;
        check(bank_status[2:0] == 3'b100,
              $sformatf("step %0d: level 4096 refused as out of range, but bank %0d BANK_STATUS %03b", step, x, bank_status[2:0]));
      end else if (status == 4'b0010) begin
        rejected++;
        check(bank_status[2:0] == 3'b000,
              $sformatf("step %0d: level write rejected, but bank %0d BANK_STATUS %03b", step, x, bank_status[2:0]));
      end else begin
        check(0, $sformatf("step %0d: level write status %04b", step, status));
      end
      if (hit) hits++;

      // B is exposed from the other bank while C is loaded into A's bank
      commit_bank(x, stripe_c, 1);
      deliver(stripe_c);
      lead_in = aligned($realtime + 1us);
      strobe_at(lead_in);
      strobe_at(lead_in + STROBE_PERIOD);
      lead_in = aligned($realtime + 1us);
      strobe_at(lead_in);
      strobe_at(lead_in + STROBE_PERIOD);
      fill_bank = !x;
      #20us;
      expect_flash(0, 0, 0, "A lead-in");
      expect_flash(1, stripe_a, 0, $sformatf("step %0d stripe A", step));
      expect_flash(0, 0, 0, "B lead-in");
      expect_flash(1, stripe_b, 0, $sformatf("step %0d stripe B", step));
      expect_flash(0, 0, 0, "C lead-in");
      if (status == 4'b0100) begin
        expect_flash(0, 0, 0, $sformatf("step %0d stripe C from a bank in error", step));
        expect_flag(stripe_c, CAUSE_PARAMS, $sformatf("step %0d stripe C from a bank in error", step));
      end else begin
        expect_flash(1, stripe_c, 0, $sformatf("step %0d stripe C", step));
      end
      expect_no_flag($sformatf("step %0d", step));
      $display("%t release write step %0d: status %03b, BANK_STATUS %03b, in the release cycle %0d, errors %0d",
               $realtime, step, status, bank_status[2:0], hit, errors - step_errors);
    end
    check(hits > 0, "no step put the write in the ctrl cycle of the release");
    check(ranged > 0 && rejected > 0, $sformatf("sweep did not cross the release: %0d rejected, %0d out of range", rejected, ranged));
    report("release_write", errors_at_start);
  endtask

  // 6. ABORT and the last strobe's DARK request
  // Stripe S has two frames and frame 1 stalls, stripe S+1 has one good frame.
  // variant 0: the stalled frame is on both links. variant 1: lane 0 never
  // pushes its SOF, so link A still holds the other SOFs. variant 2: lanes 1
  // to 3 never push theirs, so link A holds lane 0's SOF, which names the
  // frame that the link would send.
  // meet is the ctrl cycle of the deadline errors_at_start the last strobe's
  // detection (0 is the same cycle), or -1 for no deadline, where the last
  // strobe itself is early.
  task automatic abort_case(input int variant, input int meet, input string name, output int case_errors);
    int          errors_at_start, sent_before [2];
    logic [15:0] stripe, next;
    realtime     lead_in, last, abort_time;
    int          aborts_seen;
    errors_at_start = errors;
    board_reset(meet < 0 ? 65535 : int'(STROBE_PERIOD / 20ns) - 1 - meet);
    for (int l = 0; l < 2; l++) sent_before[l] = sent[l].size();
    stripe = new_stripe();
    next   = new_stripe();
    arm(stripe, 2);
    commit_bank(fill_bank, next, 1);
    stall_index  = 1;
    stall_groups = 40;
    stall_no_sof = variant == 1 ? 8'h01 : variant == 2 ? 8'h0E : 8'h00;
    lead_in = aligned($realtime + 1us);
    last    = lead_in + 2 * STROBE_PERIOD;
    fork
      begin
        strobe_at(lead_in);
        strobe_at(lead_in + STROBE_PERIOD);
        strobe_at(last);
      end
      begin
        #(lead_in + 10us - $realtime);
        deliver(next);
      end
    join
    abort_time = first_after(abort_times, lead_in);
    aborts_seen = 0;
    foreach (abort_times[i]) if (abort_times[i] > lead_in) aborts_seen++;
    check(aborts_seen == 1, $sformatf("%s: %0d ABORT requests for stripe %0d", name, aborts_seen, stripe));
    stall_index = -1;
    expect_flag(stripe, meet < 0 ? CAUSE_EARLY : CAUSE_DEADLINE, name);
    strobe_at(aligned($realtime + 1us));
    strobe_at(aligned($realtime + STROBE_PERIOD));
    #20us;

    // Links: no IMAGE frame of S after the ABORT, a DARK frame at once, S+1 whole
    for (int l = 0; l < 2; l++) begin
      int darks, next_frames;
      bit killed;
      darks       = 0;
      next_frames = 0;
      killed      = 0;
      for (int i = sent_before[l]; i < sent[l].size(); i++) begin
        sent_t f;
        f = sent[l][i];
        if (f.image && f.stripe == stripe && f.index == 1) begin
          if (f.kind == SENT_ABORTED) killed = 1;
          else check(0, $sformatf("%s: link %0d sent frame %0d/1 whole although it was aborted", name, l, stripe));
        end
        if (f.image && f.stripe == stripe && abort_time > 0 && f.start > abort_time + 0.3us)
          check(0, $sformatf("%s: link %0d started IMAGE frame %0d/%0d %0.3f us after the ABORT request (%0d rows, %s)",
                             name, l, f.stripe, f.index, (f.start - abort_time) / 1us, f.rows,
                             f.kind == SENT_ABORTED ? "aborted" : "complete"));
        if (!f.image && f.kind == SENT_DARK && abort_time > 0 && f.start > abort_time && f.start < abort_time + 1us)
          darks++;
        if (f.image && f.stripe == next) begin
          next_frames++;
          check(f.kind == SENT_IMAGE && f.index == 0 && f.rows == FRAME_ROWS,
                $sformatf("%s: link %0d frame %0d/%0d of the next stripe has %0d rows, %s", name, l, f.stripe, f.index,
                          f.rows, f.kind == SENT_ABORTED ? "aborted" : "ended"));
        end
      end
      check(darks >= 1, $sformatf("%s: no DARK frame on link %0d within 1 us of the ABORT request", name, l));
      begin
        sent_t dark;
        if (first_dark(l, sent_before[l], abort_time, dark))
          check(dark.stripe == stripe && dark.index == 1,
                $sformatf("%s: DARK frame after the ABORT on link %0d carries %0d/%0d, expected the aborted frame %0d/1",
                          name, l, dark.stripe, dark.index, stripe));
      end
      check(next_frames == 1, $sformatf("%s: link %0d sent %0d frames of the next stripe %0d", name, l, next_frames, next));
      if (variant == 0) check(killed, $sformatf("%s: frame %0d/1 not ended by ABORT on link %0d", name, stripe, l));
    end

    expect_flash(0, 0, 0, "lead-in");
    expect_flash(1, stripe, 0, $sformatf("%s frame 0", name));
    expect_flash(0, 0, 0, $sformatf("%s last strobe", name));
    expect_flash(0, 0, 0, "next lead-in");
    expect_flash(1, next, 0, $sformatf("%s next stripe", name));
    expect_no_flag({name, " next stripe"});
    case_errors = errors - errors_at_start;
    $display("%t %s: ABORT request at the last strobe edge + %0.3f us (info %0d/%0d), errors %0d", $realtime, name,
             (abort_time - last) / 1us, abort_infos.size() ? abort_infos[$].stripe : -1,
             abort_infos.size() ? abort_infos[$].index : -1, case_errors);
  endtask

  task automatic test_abort_last_strobe();
    int errors_at_start, case_errors, failed;
    errors_at_start = errors;
    failed = 0;
    for (int variant = 0; variant < 3; variant++)
      for (int meet = -1; meet <= 8; meet++) begin
        abort_case(variant, meet, $sformatf("abort variant %0d meet %0d", variant, meet), case_errors);
        if (case_errors != 0) failed++;
      end
    $display("%t abort sweep: %0d of 30 cases failed", $realtime, failed);
    report("abort_last_strobe", errors_at_start);
  endtask

  // Strobes a few ctrl cycles apart with DEADLINE 0, so the last strobe's
  // DARK request comes while the ABORT of frame 0 is still on its way and the
  // frame's SOF is still in the code FIFOs.
  task automatic test_abort_fast();
    int          errors_at_start, failed;
    logic [15:0] stripe, next;
    realtime     lead_in, abort_time;
    errors_at_start = errors;
    failed = 0;
    for (int gap = 2; gap <= 12; gap++) begin
      int case_before, sent_before [2];
      case_before = errors;
      board_reset(0, LEAD_SIM, 10, 1);
      for (int l = 0; l < 2; l++) sent_before[l] = sent[l].size();
      stripe = new_stripe();
      next   = new_stripe();
      arm(stripe, 1);
      commit_bank(fill_bank, next, 1);
      deliver(next);
      lead_in = aligned($realtime + 1us);
      fork
        strobe_at(lead_in, gap == 2 ? 20ns : 40ns);
        strobe_at(lead_in + gap * 20ns, gap == 2 ? 20ns : 40ns);
      join
      #2us;
      abort_time = first_after(abort_times, lead_in);
      check(abort_time > 0, $sformatf("gap %0d: no ABORT with DEADLINE 0", gap));
      spi_write(15'h0006, 16'(DEADLINE_SIM));
      expect_flag(stripe, CAUSE_DEADLINE, $sformatf("gap %0d", gap));
      wait_status(11, 1);
      strobe_at(aligned($realtime + 1us));
      strobe_at(aligned($realtime + STROBE_PERIOD));
      #20us;
      for (int l = 0; l < 2; l++) begin
        int next_frames;
        next_frames = 0;
        for (int i = sent_before[l]; i < sent[l].size(); i++) begin
          sent_t f;
          f = sent[l][i];
          if (f.image && f.stripe == stripe && f.kind != SENT_ABORTED)
            check(0, $sformatf("gap %0d: link %0d sent IMAGE frame %0d/%0d of the aborted stripe, %0d rows",
                               gap, l, f.stripe, f.index, f.rows));
          if (f.image && f.stripe == next) begin
            next_frames++;
            check(f.kind == SENT_IMAGE && f.rows == FRAME_ROWS,
                  $sformatf("gap %0d: link %0d next stripe frame with %0d rows", gap, l, f.rows));
          end
        end
        check(next_frames == 1, $sformatf("gap %0d: link %0d sent %0d frames of the next stripe", gap, l, next_frames));
        begin
          sent_t dark;
          if (!first_dark(l, sent_before[l], abort_time, dark))
            check(0, $sformatf("gap %0d: no DARK frame on link %0d after the ABORT request", gap, l));
          else
            check(dark.stripe == stripe && dark.index == 0 && dark.start < abort_time + 1us,
                  $sformatf("gap %0d: first DARK frame after the ABORT on link %0d carries %0d/%0d %0.3f us later, expected %0d/0 at once",
                            gap, l, dark.stripe, dark.index, (dark.start - abort_time) / 1us, stripe));
        end
      end
      expect_flash(0, 0, 0, "aborted stripe lead-in");
      expect_flash(0, 0, 0, "aborted stripe last strobe");
      expect_flash(0, 0, 0, "next lead-in");
      expect_flash(1, next, 0, $sformatf("gap %0d next stripe", gap));
      expect_no_flag($sformatf("gap %0d next stripe", gap));
      if (errors != case_before) failed++;
      $display("%t fast strobes %0d cycles apart: ABORT info %0d/%0d, DARK requests %0d, errors %0d", $realtime, gap,
               abort_infos[$].stripe, abort_infos[$].index, dark_times.size(), errors - case_before);
    end
    $display("%t fast strobe sweep: %0d of 11 cases failed", $realtime, failed);
    report("abort_fast_strobes", errors_at_start);
  endtask

  // COMMIT of the released bank in the ctrl cycle of the swap decision
  // Stripe A exposes from bank 0 while stripe B waits complete in half 1,
  // committed in bank 1. A COMMIT of bank 0 with A's number is judged at a
  // chosen ctrl cycle around the one in which the sequencer takes the swap to
  // B. It must either be refused with status bit 0 or be accepted and end
  // with BANK_STATUS bit 0, the swap waiting for its check. B's load must
  // copy bank 1 as committed.
  localparam int COMMIT_FIRST = -5, COMMIT_LAST = 5;

  // The swap terms of seq without the bank hold. They mark the cycle of the
  // swap decision even when a COMMIT holds the swap, and every run checks
  // that the swap follows them whenever nothing held it.
  logic swap_open;

  assign swap_open = dut.u_seq.enable && dut.u_seq.fill_active && dut.u_seq.fill_closed && !dut.u_seq.exposing
                  && !dut.u_seq.want_fill_start && !dut.u_seq.want_fill_open && dut.u_seq.closed_seen
                  && dut.u_seq.committed_seen == dut.u_seq.swap_committed && dut.u_seq.size_wait == '0
                  && !dut.u_seq.strobe_event;

  // Events of one case, in ctrl cycles, -1 until seen
  longint         ctrl_cycle = 0;
  bit             watching = 0;
  logic [14:0]    watch_address;
  longint         release_cycle, decision_cycle, write_cycle, swap_cycle, check_cycle;
  bit             write_in_use, held_at_decision, committed_before;
  stripe_params_t loaded [$];

  task automatic watch(input logic [14:0] address);
    watch_address  = address;
    release_cycle  = -1;
    decision_cycle = -1;
    write_cycle    = -1;
    swap_cycle     = -1;
    check_cycle    = -1;
    loaded         = {};
    watching       = 1;
  endtask

  always @(posedge clk_ctrl) begin
    if (watching) begin
      if (dut.bank_release && release_cycle < 0) release_cycle = ctrl_cycle;
      if (release_cycle >= 0) begin
        if (decision_cycle < 0 && swap_open) begin
          decision_cycle   = ctrl_cycle;
          held_at_decision = dut.bank_hold[dut.u_seq.fill_half];
        end
        if (swap_cycle < 0 && dut.load_start) swap_cycle = ctrl_cycle - 1;
        if (check_cycle < 0 && dut.bank_committed[0] && !committed_before) check_cycle = ctrl_cycle;
        if (dut.load_done) loaded.push_back(dut.active);
      end
      if (dut.bus_write && dut.bus_addr == watch_address && write_cycle < 0) begin
        write_cycle  = ctrl_cycle;
        write_in_use = dut.exposing && !dut.expo_bank;
      end
    end
    committed_before = dut.bank_committed[0];
    ctrl_cycle++;
  end

  // Bank 1 differs from bank 0 in every register that the load copies
  localparam logic [39:0] B_X0 = 40'h00_000B_1234, B_Y0 = 40'h00_0003_0000, B_PITCH = 40'h00_0101_0000;
  localparam logic [15:0] B_ROW_OFS = 16'hFFF8, B_ROW_COUNT = 16'd272;
  localparam int          B_FRAMES = 2;

  task automatic load_bank_b();
    logic [15:0] regs [$];
    regs = '{16'd0, 16'(B_FRAMES), BANK_ROWS, 16'h0000, 16'h0100, 16'h0000, 16'h0000,
             B_X0[15:0], B_X0[31:16], {8'd0, B_X0[39:32]}, B_Y0[15:0], B_Y0[31:16], {8'd0, B_Y0[39:32]},
             B_PITCH[15:0], B_PITCH[31:16], {8'd0, B_PITCH[39:32]}, B_ROW_OFS, B_ROW_COUNT};
    spi_write_block(bank_base(1), regs);
  endtask

  function automatic string params_text(input stripe_params_t params);
    return $sformatf("stripe %0d, %0d frames, %0d rows, COS %08h, SIN %08h, X0 %010h, Y0 %010h, PITCH %010h, ROW_OFS %0d, ROW_COUNT %0d",
                     params.stripe, params.frames, params.stripe_rows, params.cos_t, params.sin_t, params.x0, params.y0,
                     params.pitch, params.row_ofs, params.row_count);
  endfunction

  // Last strobe at a fixed phase of both the ctrl and the sram clock (60 ns),
  // because the swap waits for the fill-open command to cross to sram and
  // back, and a change of phase would move the decision by a cycle.
  function automatic realtime aligned_sram(input realtime after);
    realtime base;
    base = after - 5ns;
    return 5ns + 60ns * $ceil(base / 60ns);
  endfunction

  // Rounds a time in ns to whole picoseconds, as the SCK edge times are.
  // The ns literals above leave an error of some 1e-10 ns, enough to fail
  // the exact compare in spi_write_at.
  function automatic realtime whole_ps(input realtime value);
    return real'(longint'(value * 1000.0)) / 1000.0;
  endfunction

  // One case. edge_offset places the write's last CRC edge after the last
  // strobe edge, and commit selects the COMMIT of bank 0 or a write to
  // VERSION, which is ignored.
  task automatic commit_swap_case(input realtime edge_offset, input bit commit, output logic [3:0] status,
                                  output logic [15:0] bank_status);
    logic [15:0]    stripe_a, stripe_b;
    logic [14:0]    address;
    realtime        lead_in, last;
    stripe_params_t expected;
    board_reset();
    stripe_a = new_stripe();
    stripe_b = new_stripe();
    arm(stripe_a, 1);
    commit_bank(1, stripe_b, B_FRAMES);
    deliver(stripe_b);
    address = commit ? bank_base(0) + 15'h1F : 15'h0001;
    watch(address);
    lead_in = aligned($realtime + 1us);
    last    = aligned_sram(lead_in + STROBE_PERIOD);
    strobe_at(lead_in);
    fork
      strobe_at(last);
      spi_write_at(address, stripe_a, whole_ps(last + edge_offset));
    join
    spi_status(status);
    wait_status(11, 1);
    #3us;
    watching = 0;
    spi_read(bank_base(0) + 15'h20, bank_status);
    expect_no_flag($sformatf("swap from stripe %0d to %0d", stripe_a, stripe_b));

    // Stripe B as committed in bank 1
    expected = '{stripe: stripe_b, frames: 8'(B_FRAMES), stripe_rows: BANK_ROWS, cos_t: 32'h0100_0000, sin_t: '0,
                 x0: B_X0, y0: B_Y0, pitch: B_PITCH, row_ofs: B_ROW_OFS, row_count: B_ROW_COUNT[10:0]};
    check(loaded.size() == 1, $sformatf("stripe %0d: %0d loads after the release", stripe_b, loaded.size()));
    if (loaded.size() != 0)
      check(loaded[0] == expected, $sformatf("load of stripe %0d: %s, expected %s", stripe_b, params_text(loaded[0]),
                                             params_text(expected)));
    lead_in = aligned($realtime + 1us);
    for (int s = 0; s <= B_FRAMES; s++) strobe_at(lead_in + s * STROBE_PERIOD);
    #20us;
    expect_flash(0, 0, 0, "A lead-in");
    expect_flash(1, stripe_a, 0, "A frame 0");
    expect_flash(0, 0, 0, "B lead-in");
    for (int f = 0; f < B_FRAMES; f++) expect_flash(1, stripe_b, f, $sformatf("B frame %0d", f));

    // A bank 0 committed again brings stripe A back, with nothing received
    if (bank_status[0]) expect_flag(stripe_a, CAUSE_INCOMPLETE, $sformatf("stripe %0d committed again", stripe_a));
    expect_no_flag($sformatf("stripe %0d", stripe_b));

    check(release_cycle >= 0 && decision_cycle > release_cycle && swap_cycle >= decision_cycle,
          $sformatf("release at cycle %0d, swap terms at %0d, swap at %0d", release_cycle, decision_cycle, swap_cycle));
    if (!held_at_decision)
      check(swap_cycle == decision_cycle,
            $sformatf("swap %0d cycles after its terms were met with no hold", swap_cycle - decision_cycle));
  endtask

  function automatic string signed_text(input longint value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  task automatic test_commit_at_swap();
    int             errors_at_start, case_errors, refused, accepted;
    logic [3:0]     status;
    logic [15:0]    bank_status;
    int             gap, write_delay;
    string          outcome;
    errors_at_start = errors;
    refused  = 0;
    accepted = 0;
    load_bank_b();

    // Calibration: the decision's distance from the release, and the
    // cycle in which a write edge 100 ns after the last strobe is judged
    commit_swap_case(100ns, 0, status, bank_status);
    gap         = decision_cycle - release_cycle;
    write_delay = write_cycle - decision_cycle;
    check(write_cycle >= 0 && decision_cycle >= 0, "calibration: write or swap decision not seen");
    $display("%t COMMIT sweep: swap decision %0d cycles after the release, write edge at +100 ns judged at decision %0d",
             $realtime, gap, write_delay);

    for (int offset = COMMIT_FIRST; offset <= COMMIT_LAST; offset++) begin
      case_errors = errors;
      commit_swap_case(100ns + (offset - write_delay) * 20ns, 1, status, bank_status);
      check(write_cycle - decision_cycle == offset,
            $sformatf("offset %0d: COMMIT judged %0d cycles from the swap decision", offset, write_cycle - decision_cycle));
      if (status == 4'b0001) begin
        outcome = "refused";
        refused++;
        check(bank_status == 16'h0000 && check_cycle < 0,
              $sformatf("offset %0d: COMMIT refused, but bank 0 BANK_STATUS %04h", offset, bank_status));
      end else if (status == 4'b0000) begin
        outcome = bank_status[0] ? "accepted, committed" : "accepted, check lost";
        accepted++;
        check(bank_status == 16'h0001, $sformatf("offset %0d: COMMIT accepted, but bank 0 BANK_STATUS %04h", offset, bank_status));
        check(check_cycle >= 0 && check_cycle <= swap_cycle,
              $sformatf("offset %0d: swap at %s did not wait for the check of bank 0, which ended at %s", offset,
                        signed_text(swap_cycle - decision_cycle),
                        check_cycle < 0 ? "none" : signed_text(check_cycle - decision_cycle)));
      end else begin
        outcome = "other";
        check(0, $sformatf("offset %0d: COMMIT status %04b, bank 0 BANK_STATUS %04h", offset, status, bank_status));
      end
      check(write_in_use == 0, $sformatf("offset %0d: COMMIT judged while bank 0 was in use", offset));
      $display("%t COMMIT at swap decision %s: status %04b, %s, BANK_STATUS %04h, swap at %s, check end at %s, errors %0d",
               $realtime, signed_text(offset), status, outcome, bank_status, signed_text(swap_cycle - decision_cycle),
               check_cycle < 0 ? "none" : signed_text(check_cycle - decision_cycle), errors - case_errors);
    end
    $display("%t COMMIT sweep: %0d refused, %0d accepted, of %0d", $realtime, refused, accepted,
             COMMIT_LAST - COMMIT_FIRST + 1);
    load_bank(1);
    report("commit_at_swap", errors_at_start);
  endtask

  initial begin
    string only;
    if (!$value$plusargs("only=%s", only)) only = "";
    #1us reset_n = 1;
    #(STABLE_SIM * 20ns + 5us);
    load_bank(0);
    load_bank(1);

    if (only == "" || only == "flag") begin
      test_flag_cause_normal();
      test_flag_cause_empty_race(0);
      test_flag_cause_empty_race(1);
    end
    if (only == "" || only == "timing") begin
      test_deadline(0);
      test_deadline(1);
      test_deadline(2);
      test_lead(0);
      test_lead(1);
      test_guard(500, 0, 1, "permit_guard_normal");
      test_guard(1500, 0, 0, "permit_guard_not_reached");
      test_guard(1500, 1, 1, "permit_guard_lowered");
      test_filter(0);
      test_filter(1);
    end
    if (only == "" || only == "release") test_release_write();
    if (only == "" || only == "abort") begin
      test_abort_last_strobe();
      test_abort_fast();
    end
    if (only == "" || only == "commit") test_commit_at_swap();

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
