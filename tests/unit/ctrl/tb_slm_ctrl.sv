// Developer testbench of slm_ctrl with behavioral stand-ins for the units
`timescale 1ns/1ps

module tb_slm_ctrl;

  import slm_pkg::*;
  import ctrl_pkg::*;
  import sbuf_pkg::*;

  // Timing of the stand-ins, shortened from the real frame
  localparam realtime STROBE_PERIOD = 50us;
  localparam int      FRAME_PIX     = 1500;     // 20 us of lane work
  localparam int      TRAILER_TX    = 120;      // 1 us from lanes to trailer
  localparam int      DEADLINE_SIM  = 2000;     // 40 us
  localparam int      LEAD_SIM      = 250;      // 5 us
  localparam int      STABLE_SIM    = 5000;
  localparam logic [15:0] BANK_ROWS  = 16'd4000;   // STRIPE_ROWS of every bank

  // Clocks
  logic clk_ctrl = 0, clk_pix = 0, clk_sram = 0, clk_tx = 0, clk_rxa = 0, clk_rxb = 0;
  bit   rxa_running = 1;

  always #10ns    clk_ctrl = !clk_ctrl;
  always #6.667ns clk_pix  = !clk_pix;
  always #3.75ns  clk_sram = !clk_sram;
  always #4.167ns clk_tx   = !clk_tx;
  always #4.171ns if (rxa_running) clk_rxa = !clk_rxa;
  always #4.160ns clk_rxb  = !clk_rxb;

  // Resets as slm_core builds them. hold stands for slm_core's other reset
  // terms of one domain (PLL lock), which the sweeps below use to end a reset
  // at a chosen instant.
  logic reset_n = 0;
  logic [4:0] hold = '0;
  logic rst_ctrl, rst_pix, rst_sram, rst_tx, rst_rxa, rst_rxb;
  logic rst_req_rxa, rst_req_rxb, rst_req_sram, rst_req_pix, rst_req_tx;

  reset_sync u_rs_ctrl (.clk(clk_ctrl), .arst(!reset_n),                .rst(rst_ctrl));
  reset_sync u_rs_pix  (.clk(clk_pix),  .arst(!reset_n || rst_req_pix  || hold[DOM_PIX]),  .rst(rst_pix));
  reset_sync u_rs_sram (.clk(clk_sram), .arst(!reset_n || rst_req_sram || hold[DOM_SRAM]), .rst(rst_sram));
  reset_sync u_rs_tx   (.clk(clk_tx),   .arst(!reset_n || rst_req_tx   || hold[DOM_TX]),   .rst(rst_tx));
  reset_sync u_rs_rxa  (.clk(clk_rxa),  .arst(!reset_n || rst_req_rxa  || hold[DOM_RXA]),  .rst(rst_rxa));
  reset_sync u_rs_rxb  (.clk(clk_rxb),  .arst(!reset_n || rst_req_rxb  || hold[DOM_RXB]),  .rst(rst_rxb));

  // Pins
  logic spi_sck = 0, spi_cs_n = 1, spi_mosi = 0, spi_miso;
  logic strobe = 0, flash_permit, irq_n, fault;

  // Unit ports
  logic           pix_stripe_clear, pix_frame_start, pix_abort, pix_tbl_we;
  frame_params_t  pix_fp;
  table_write_t   pix_tbl;
  logic           pix_busy = 0, pix_frame_done = 0;

  logic           sram_fill_start, sram_fill_half, sram_fill_open, sram_expo_start;
  logic           sram_expo_half, sram_expo_stop, sram_expo_stop_half, sram_check_ack;
  logic [15:0]    sram_fill_min_stripe;
  logic [6:0]     sram_stripe_words, sram_fill_stripe_words;
  stripe_params_t sram_expo_params;
  sbuf_status_t   sram_status;

  logic           tx_dark_req, tx_abort_req;
  frame_info_t    tx_dark_info, tx_abort_info, tx_last_info;
  logic [15:0]    tx_image_done, tx_dark_done, tx_aborts;
  logic [15:0]    tx_data_aborts = 0;
  logic           tx_busy;

  logic [6:0]     rxa_stripe_words, rxb_stripe_words;
  logic [15:0]    rxa_dropped = 0, rxb_dropped = 0;

  slm_ctrl #(.STABLE_CYCLES(STABLE_SIM)) dut (
    .clk_ctrl, .rst_ctrl, .clk_pix, .rst_pix, .clk_sram, .rst_sram, .clk_tx, .rst_tx,
    .clk_rxa, .rst_rxa, .clk_rxb, .rst_rxb,
    .rst_req_rxa, .rst_req_rxb, .rst_req_sram, .rst_req_pix, .rst_req_tx,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .strobe, .flash_permit, .irq_n, .fault,
    .pix_stripe_clear, .pix_frame_start, .pix_fp, .pix_abort, .pix_tbl_we, .pix_tbl,
    .pix_busy, .pix_frame_done,
    .sram_fill_start, .sram_fill_half, .sram_fill_open, .sram_fill_min_stripe,
    .sram_expo_start, .sram_expo_params, .sram_expo_half, .sram_expo_stop,
    .sram_expo_stop_half, .sram_check_ack,
    .sram_stripe_words, .sram_fill_stripe_words, .sram_status,
    .tx_dark_req, .tx_dark_info, .tx_abort_req, .tx_abort_info,
    .tx_image_done, .tx_dark_done, .tx_aborts, .tx_data_aborts, .tx_last_info, .tx_busy,
    .rxa_stripe_words, .rxa_aligned(1'b1), .rxa_code_errors(16'd0), .rxa_crc_errors(16'd0),
    .rxa_tiles(16'd0), .rxa_eos_packets(16'd0), .rxa_dropped_words(rxa_dropped),
    .rxb_stripe_words, .rxb_aligned(1'b1), .rxb_code_errors(16'd0), .rxb_crc_errors(16'd0),
    .rxb_tiles(16'd0), .rxb_eos_packets(16'd0), .rxb_dropped_words(rxb_dropped)
  );

  // Checking
  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("%t ERROR %s", $realtime, message);
    end
  endtask

  // Lane array stand-in
  int          stall_index = -1;     // frame index that never finishes
  int          lane_count;
  bit          lane_active;
  frame_info_t lane_info;
  frame_params_t starts [$];
  realtime     start_times [$];
  table_write_t tables [$];
  bit          lane_to_tx;
  frame_info_t lane_to_tx_info;

  always @(posedge clk_pix) begin
    if (rst_pix) begin
      check(!pix_frame_start && !pix_tbl_we && !pix_abort && !pix_stripe_clear, "pix command during pix reset");
      lane_active = 0;
      pix_busy   <= 0;
    end else begin
      pix_frame_done <= 0;
      if (pix_tbl_we) tables.push_back(pix_tbl);
      if (pix_abort) begin
        lane_active = 0;
        pix_busy   <= 0;
      end
      if (pix_frame_start) begin
        starts.push_back(pix_fp);
        start_times.push_back($realtime);
        lane_active = 1;
        lane_count  = 0;
        lane_info   = '{stripe: pix_fp.stripe, index: pix_fp.index, spare: '0};
        pix_busy   <= 1;
      end else if (lane_active) begin
        lane_count++;
        if (lane_count == FRAME_PIX && int'(lane_info.index) != stall_index) begin
          lane_active = 0;
          pix_busy       <= 0;
          pix_frame_done <= 1;
          lane_to_tx      = 1;
          lane_to_tx_info = lane_info;
        end
      end
    end
  end

  // Frame assembler stand-in and the driver's held frame
  typedef struct {
    bit          image;
    bit          valid;
    frame_info_t info;
  } held_t;

  held_t       held = '{image: 0, valid: 0, info: '0};
  int          tx_count, dark_count;
  bit          tx_sending, dark_sending;
  frame_info_t tx_frame;
  int          dark_reqs;
  frame_info_t dark_infos [$];

  always @(posedge clk_tx) begin
    if (rst_tx) begin
      check(!tx_dark_req && !tx_abort_req, "tx request during tx reset");
      tx_image_done <= 0;
      tx_dark_done  <= 0;
      tx_aborts     <= 0;
      tx_last_info  <= '0;
      tx_busy       <= 0;
      if (tx_sending) held.valid = 0;
      tx_sending   = 0;
      dark_sending = 0;
      lane_to_tx   = 0;
    end else begin
      if (lane_to_tx) begin
        lane_to_tx = 0;
        tx_sending = 1;
        tx_count   = 0;
        tx_frame   = lane_to_tx_info;
        held.valid = 0;
      end
      if (tx_abort_req) begin
        tx_aborts <= tx_aborts + 1;
        tx_sending   = 0;
        dark_sending = 1;
        dark_count   = 0;
        held.valid   = 0;
      end
      if (tx_dark_req) begin
        dark_infos.push_back(tx_dark_info);
        dark_reqs++;
        dark_sending = 1;
        dark_count   = 0;
      end
      if (tx_sending) tx_count++;
      if (dark_sending) dark_count++;
      if (tx_sending && tx_count == TRAILER_TX) begin
        tx_sending = 0;
        tx_image_done <= tx_image_done + 1;
        tx_last_info  <= tx_frame;
        held = '{image: 1, valid: 1, info: tx_frame};
      end
      if (dark_sending && dark_count == 10) begin
        dark_sending = 0;
        tx_dark_done <= tx_dark_done + 1;
        held = '{image: 0, valid: 1, info: '0};
      end
      tx_busy <= tx_sending || dark_sending;
    end
  end

  // Stripe buffer stand-in. fill_stuck keeps a fill open after fill_open falls.
  // As in sbuf_rx, a fall of fill_open closes the fill only once the fill has
  // seen fill_open high, so a fill started with fill_open low stays open.
  bit          fill_stuck = 0;
  bit          fill_armed;
  logic        fill_half_seen;
  logic [15:0] min_stripe_seen;
  int          fill_starts, open_fill_starts;
  logic        expo_half_seen;
  stripe_params_t expo_params_seen;
  int          expo_starts, expo_stops;

  always @(posedge clk_sram) begin
    if (rst_sram) begin
      check(!sram_fill_start && !sram_expo_start && !sram_expo_stop, "sram command during sram reset");
      sram_status <= '0;
      fill_armed = 0;
    end else begin
      if (sram_fill_start) begin
        fill_starts++;
        if (sram_status.fill.state == FILL_OPEN) open_fill_starts++;
        fill_armed      = sram_fill_open;
        fill_half_seen  = sram_fill_half;
        min_stripe_seen = sram_fill_min_stripe;
        sram_status.fill <= '0;
        sram_status.fill.state <= FILL_OPEN;
      end else if (sram_fill_open) begin
        fill_armed = 1;
      end else if (fill_armed && sram_status.fill.state == FILL_OPEN && !fill_stuck) begin
        sram_status.fill.state <= FILL_INCOMPLETE;
      end
      if (sram_expo_start) begin
        check(!(sram_status.fill.state == FILL_OPEN && sram_expo_half == fill_half_seen),
              $sformatf("exposure started on half %0d while it fills", sram_expo_half));
        expo_starts++;
        expo_half_seen   = sram_expo_half;
        expo_params_seen = sram_expo_params;
        sram_status.expo.busy <= 1;
      end
      if (sram_expo_stop) begin
        expo_stops++;
        sram_status.expo.busy <= 0;
      end
    end
  end

  // The rasterizer delivers a whole stripe at once
  task automatic deliver(input logic [15:0] number, input bit crc_error = 0);
    @(posedge clk_sram);
    check(sram_status.fill.state == FILL_OPEN, $sformatf("stripe %0d delivered to a fill that is not open", number));
    sram_status.fill.stripe_valid  <= 1;
    sram_status.fill.stripe        <= number;
    sram_status.fill.words_written <= 24'd1000;
    sram_status.fill.eos_seen      <= 2'b11;
    sram_status.fill.eos_rows      <= {2{BANK_ROWS}};
    sram_status.fill.crc_errors[0] <= crc_error ? 16'd1 : 16'd0;
    sram_status.fill.state         <= FILL_COMPLETE;
    @(posedge clk_sram);
  endtask

  // Driver: what is flashed at each strobe
  typedef struct {
    bit          good;
    frame_info_t info;
  } flash_t;

  flash_t  flashes [$];
  realtime strobe_times [$];

  always @(posedge strobe) begin
    flash_t f;
    f.good = flash_permit && held.valid && held.image;
    f.info = held.info;
    flashes.push_back(f);
    strobe_times.push_back($realtime);
  end

  `include "spi_master.svh"

  // Bank set-up
  function automatic logic [14:0] bank_base(input bit bank);
    return bank ? 15'h0140 : 15'h0100;
  endfunction

  task automatic load_bank(input bit bank, input logic [15:0] number, input int frames,
                           input bit commit = 1, input logic [31:0] sin_value = 0);
    logic [15:0] regs [$];
    logic [15:0] levels [$];
    logic [39:0] y0, pitch;
    y0    = 40'(number) << 30;
    pitch = 40'd256 << 24;
    regs = '{number, 16'(frames), BANK_ROWS, 16'h0000, 16'h0100, sin_value[15:0], sin_value[31:16],
             16'h0000, 16'h000A, 16'h0000, y0[15:0], y0[31:16], {8'd0, y0[39:32]},
             pitch[15:0], pitch[31:16], {8'd0, pitch[39:32]}, 16'hFFF4, 16'd280};
    spi_write_block(bank_base(bank), regs);
    for (int i = 0; i < 32; i++) levels.push_back(16'(i * 100 + 5));
    spi_write_block(bank ? 15'h0220 : 15'h0200, levels);
    spi_write(bank ? 15'h0800 : 15'h0400, 16'(number));
    if (commit) spi_write(bank_base(bank) + 15'h1F, number);
  endtask

  // Strobes
  task automatic pulse_strobe();
    strobe = 1;
    #1us strobe = 0;
  endtask

  task automatic strobes(input int count);
    repeat (count) begin
      pulse_strobe();
      #(STROBE_PERIOD - 1us);
    end
  endtask

  int checked_flashes = 0;

  task automatic expect_flash(input bit good, input int stripe, input int index, input string what);
    flash_t f;
    check(flashes.size() > checked_flashes, {what, ": no strobe recorded"});
    if (flashes.size() <= checked_flashes) return;
    f = flashes[checked_flashes++];
    if (good)
      check(f.good && f.info.stripe == 16'(stripe) && f.info.index == 8'(index),
            $sformatf("%s: flash should be stripe %0d frame %0d, got good=%0d %0d/%0d",
                      what, stripe, index, f.good, f.info.stripe, f.info.index));
    else
      check(!f.good, $sformatf("%s: flash should be dark, got %0d/%0d", what, f.info.stripe, f.info.index));
  endtask

  task automatic expect_stripe_flashes(input int stripe, input int frames, input string what);
    expect_flash(0, 0, 0, {what, " lead-in"});
    for (int k = 0; k < frames; k++) expect_flash(1, stripe, k, what);
  endtask

  task automatic expect_dark_flashes(input int count, input string what);
    repeat (count) expect_flash(0, 0, 0, what);
  endtask

  task automatic expect_flag(input int stripe, input int cause_bit, input string what, input bit fault_expected = 1);
    logic [15:0] count, number, cause;
    spi_read(15'h0010, count);
    check(count[5:0] != 0, {what, ": flag log empty"});
    if (count[5:0] == 0) return;
    spi_read(15'h0011, number);
    spi_read(15'h0012, cause);
    check(number == 16'(stripe) && cause[cause_bit],
          $sformatf("%s: flag entry %0d cause %04h, expected stripe %0d cause bit %0d", what, number, cause, stripe, cause_bit));
    check(fault || !fault_expected, {what, ": FAULT low"});
    flag_ack(number, what);
    spi_write(15'h0002, 16'h0003);
    check(!fault, {what, ": FAULT still high after CLEAR_FLAGS"});
  endtask

  task automatic expect_no_flag(input string what);
    logic [15:0] count;
    spi_read(15'h0010, count);
    check(count[5:0] == 0 && !fault, $sformatf("%s: unexpected flags (%0d entries)", what, count[5:0]));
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

  // Lead-in, strobe 1, then strobe 2 placed against the permit rise of frame 1
  realtime rise_offset;

  always @(posedge flash_permit) rise_offset = $realtime - strobe_times[strobe_times.size()-1];

  task automatic early_strobes(input realtime from_rise);
    realtime strobe_1;
    strobes(1);
    strobe_1 = $realtime;
    pulse_strobe();
    check(rise_offset > 2us && rise_offset < STROBE_PERIOD - 2us, "permit rise not measured");
    if (rise_offset > 2us) #(strobe_1 + rise_offset + from_rise - $realtime);
    strobes(2);
  endtask


  // One access per reset, its end swept across the access in 20 ns steps.
  // A table write must either land exactly once or be refused, and every
  // domain must get its own restart traffic (DARK, fill start, row stride).
  int sweep_accesses = 0;

  task automatic sweep(input int domain);
    logic [15:0] words [$];
    logic [3:0]  previous, status;
    logic [15:0] marker;
    int          landed, darks, fills, refused;
    refused = 0;
    for (int step = 0; step < 16; step++) begin
      realtime begin_time;
      hold[domain] = 1;
      #2us;
      darks   = dark_reqs;
      fills   = fill_starts;
      marker  = 16'(16'hA000 + domain * 256 + step);
      words   = '{marker};
      begin_time = $realtime;
      fork
        case (domain)
          DOM_PIX:  spi_transfer(1, 15'h1800 + 15'(step), words, previous);
          DOM_TX:   spi_transfer(0, 15'h0040, words, previous);
          DOM_SRAM: spi_transfer(0, 15'h0048, words, previous);
          DOM_RXA:  spi_transfer(0, 15'h0030, words, previous);
          default:  spi_transfer(0, 15'h0038, words, previous);
        endcase
        begin
          #((domain == DOM_PIX ? WRITE_TAKEN : READ_TAKEN) - 200ns + step * 20ns);
          hold[domain] = 0;
        end
      join
      spi_status(status);
      sweep_accesses++;
      if (status[0]) refused++;
      #3us;
      case (domain)
        DOM_PIX: begin
          landed = 0;
          foreach (tables[i]) if (tables[i].data == marker && tables[i].sel == TBL_GAIN && tables[i].bank) landed++;
          check(status[0] ? landed == 0 : landed == 1,
                $sformatf("table write at step %0d: status %b, landed %0d times", step, status, landed));
        end
        DOM_TX: begin
          check(status[0] ? words[0] == 0 : words[0] == tx_image_done, $sformatf("tx read at step %0d", step));
          check(dark_reqs == darks + 1, $sformatf("%0d DARK requests after tx reset step %0d", dark_reqs - darks, step));
        end
        DOM_SRAM: begin
          check(status[0] ? words[0] == 0 : 1'b1, $sformatf("sram read at step %0d", step));
          check(fill_starts == fills + 1, $sformatf("%0d fill starts after sram reset step %0d", fill_starts - fills, step));
        end
        DOM_RXA: begin
          check(status[0] ? words[0] == 0 : words[0] == 16'd1, $sformatf("rx_a read at step %0d", step));
          check(rxa_stripe_words == 7'd60, $sformatf("rx_a row stride %0d after reset step %0d", rxa_stripe_words, step));
        end
        default: begin
          check(status[0] ? words[0] == 0 : words[0] == 16'd1, $sformatf("rx_b read at step %0d", step));
          check(rxb_stripe_words == 7'd60, $sformatf("rx_b row stride %0d after reset step %0d", rxb_stripe_words, step));
        end
      endcase
    end
    $display("%t sweep of domain %0d: %0d of 16 accesses refused", $realtime, domain, refused);
    check(refused > 0 && refused < 16, "sweep did not cross the end of the reset");
  endtask

  // Flag log entry with exactly these causes
  task automatic expect_causes(input int stripe, input logic [15:0] causes, input string what,
                               output logic [15:0] cause);
    logic [15:0] count, number;
    cause = '0;
    spi_read(15'h0010, count);
    check(count[5:0] != 0, {what, ": flag log empty"});
    if (count[5:0] == 0) return;
    spi_read(15'h0011, number);
    spi_read(15'h0012, cause);
    check(number == 16'(stripe) && cause == causes,
          $sformatf("%s: flag entry %0d cause %04h, expected stripe %0d cause %04h", what, number, cause, stripe, causes));
    flag_ack(number, what);
    spi_write(15'h0002, 16'h0003);
  endtask

  // Sequencer probes, sampled at the edges at which seq acts. A close by the
  // timeout is the cycle in which seq's close_count reaches CLOSE_TIMEOUT with
  // sram out of reset, followed at once by fill_closed. A close that comes
  // later from a status snapshot does not count. A forced close during the
  // reset is the same with sram_down instead of the count.
  realtime seq_strobe_time, seq_down_time, swap_time;
  int      timeout_closes, reset_closes, permit_rises;
  bit      timeout_due, reset_due;

  always @(posedge clk_ctrl) begin
    if (dut.u_seq.strobe_event) seq_strobe_time = $realtime;
    if (dut.u_seq.sram_down) seq_down_time = $realtime;
    if (timeout_due && dut.u_seq.fill_closed) timeout_closes++;
    if (reset_due && dut.u_seq.fill_closed) reset_closes++;
    timeout_due = dut.u_seq.fill_active && !dut.u_seq.fill_closed && !dut.u_seq.fill_open
               && !dut.u_seq.sram_down && dut.u_seq.close_count == 16'(dut.u_seq.CLOSE_TIMEOUT);
    reset_due   = dut.u_seq.fill_active && !dut.u_seq.fill_closed && !dut.u_seq.fill_open
               && dut.u_seq.sram_down;
  end

  always @(posedge dut.exposing) swap_time = $realtime;
  always @(posedge flash_permit) permit_rises++;

  // The sram and ctrl clocks line up every 60 ns. Strobes placed at one phase
  // of that pattern let each 20 ns step of the reset release move the end of
  // the reset, as seq sees it, by exactly one ctrl cycle. At other phases a
  // step can skip a cycle.
  function automatic realtime pattern_time(input realtime after);
    realtime phase;
    phase = after - 60ns * $floor(after / 60ns);
    return after + (phase <= 15ns ? 15ns - phase : 75ns - phase);
  endfunction

  // A good stripe of two frames after a fault, lead-in already counted from
  // lead_in. It must be exposed from its own half with every frame flashed.
  task automatic expect_good_stripe(input logic [15:0] stripe, input bit bank, input realtime lead_in,
                                    input int starts_before, input int permits_before);
    expect_stripe_flashes(stripe, 2, $sformatf("stripe %0d after the sram reset", stripe));
    expect_no_flag($sformatf("stripe %0d", stripe));
    check(permit_rises == permits_before + 2,
          $sformatf("FLASH_PERMIT rose %0d times in stripe %0d of two frames", permit_rises - permits_before, stripe));
    check(starts.size() == starts_before + 2,
          $sformatf("%0d frame starts for stripe %0d of two frames", starts.size() - starts_before, stripe));
    if (starts.size() == starts_before + 2)
      for (int k = 0; k < 2; k++)
        check(starts[starts_before + k].stripe == stripe && starts[starts_before + k].index == 8'(k)
              && starts[starts_before + k].bank == bank
              && start_times[starts_before + k] > lead_in + k * STROBE_PERIOD
              && start_times[starts_before + k] < lead_in + k * STROBE_PERIOD + 1us,
              $sformatf("stripe %0d frame %0d not started at its strobe", stripe, k));
    check(expo_half_seen == bank, $sformatf("stripe %0d exposed from half %0d", stripe, expo_half_seen));
    check(dark_infos.size() > 0 && dark_infos[dark_infos.size()-1].stripe == stripe
          && dark_infos[dark_infos.size()-1].index == 8'd2,
          $sformatf("no DARK request after the last frame of stripe %0d", stripe));
  endtask

  // Stripe A (one frame) is exposed while B fills, and sram is held in reset
  // from frame 0 until its release meets A's last strobe. A and B are then
  // flagged and dark. C (two frames) fills next and is good unless the reset
  // was still seen after B's swap, which opened C's fill. In that case C is
  // flagged as well and a fourth stripe D must be good. The last strobe of A
  // is followed by a pause of 150 us, because the real strobe period is five
  // times the close timeout.
  localparam realtime CLOSE_LIMIT = 101us;   // 100 us timeout, strobe detection and the swap

  task automatic reset_meets_last_strobe(input int offset, input bit bank, input logic [15:0] first,
                                         output int stripes, output bit took_timeout);
    logic [15:0] stripe_a, stripe_b, stripe_c, stripe_d, cause_a, cause_b, cause_c;
    realtime     lead_in, last_strobe, c_lead_in, b_swap, d_lead_in;
    int          errors_before, starts_before, open_before, starts_c, permits_c, measured;
    bit          c_in_reset;
    string       close_path;

    stripe_a = first;
    stripe_b = first + 16'd1;
    stripe_c = first + 16'd2;
    stripe_d = first + 16'd3;
    load_bank(bank, stripe_a, 1);
    load_bank(!bank, stripe_b, 1);
    deliver(stripe_a);
    wait_status(11, 1);

    errors_before  = errors;
    starts_before  = starts.size();
    open_before    = open_fill_starts;
    timeout_closes = 0;
    reset_closes   = 0;
    permit_rises   = 0;
    cause_c        = '0;
    lead_in        = pattern_time($realtime + 1us);
    last_strobe    = pattern_time(lead_in + STROBE_PERIOD);

    fork
      // Strobes of A, B and C
      begin
        #(lead_in - $realtime) pulse_strobe();
        #(last_strobe - $realtime) pulse_strobe();
        #(last_strobe + 150us - $realtime);
        strobes(2);
        c_lead_in = $realtime;
        starts_c  = starts.size();
        permits_c = permit_rises;
        strobes(3);
      end

      // End of the reset, swept across the last strobe. A release 106 ns
      // after the strobe edge ends the reset, as seq sees it, in the cycle in
      // which seq takes the strobe (step 0).
      begin
        #(last_strobe + 106ns + offset * 20ns - $realtime);
        hold[DOM_SRAM] = 0;
        #2us measured = int'((seq_down_time - seq_strobe_time) / 20ns);
      end

      // Swap of B
      begin
        #(last_strobe + CLOSE_LIMIT - $realtime);
        b_swap = swap_time;
        check(b_swap > last_strobe && b_swap <= last_strobe + CLOSE_LIMIT,
              $sformatf("stripe %0d not swapped in within %0.1f us of the last strobe", stripe_b, CLOSE_LIMIT / 1us));
      end

      // Controller. Its flag log reads for A can end just after the last
      // strobe, and the load of C's bank outlasts the close limit.
      begin
        #(lead_in + 10us - $realtime);
        spi_write(15'h0020, 16'h0004);
        hold[DOM_SRAM] = 1;
        spi_write(15'h0020, 16'h0000);
        expect_causes(stripe_a, 16'(1 << CAUSE_SRAM_RESET),
                      $sformatf("stripe %0d exposed across the sram reset", stripe_a), cause_a);
        if ($realtime < last_strobe + 1us) #(last_strobe + 1us - $realtime);
        load_bank(bank, stripe_c, 2);
        if ($realtime < last_strobe + CLOSE_LIMIT) #(last_strobe + CLOSE_LIMIT - $realtime);
        expect_causes(stripe_b, 16'((1 << CAUSE_SRAM_RESET) | (1 << CAUSE_INCOMPLETE)),
                      $sformatf("stripe %0d filled across the sram reset", stripe_b), cause_b);
        deliver(stripe_c);
        check(fill_half_seen == bank, $sformatf("stripe %0d received into half %0d", stripe_c, fill_half_seen));
      end
    join

    expect_dark_flashes(2, $sformatf("stripe %0d after the sram reset", stripe_a));
    expect_dark_flashes(2, $sformatf("stripe %0d filled across the sram reset", stripe_b));
    check(permits_c == 0, $sformatf("FLASH_PERMIT rose %0d times in stripes %0d and %0d", permits_c, stripe_a, stripe_b));
    check(starts_c == starts_before + 1, $sformatf("%0d frame starts in stripes %0d and %0d", starts_c - starts_before, stripe_a, stripe_b));

    // seq opened C's fill at B's swap, and a later cycle in reset hits it
    c_in_reset = seq_down_time > b_swap;
    stripes    = c_in_reset ? 4 : 3;
    if (!c_in_reset) begin
      expect_good_stripe(stripe_c, bank, c_lead_in, starts_c, permits_c);
    end else begin
      expect_dark_flashes(3, $sformatf("stripe %0d filled across the end of the sram reset", stripe_c));
      expect_causes(stripe_c, 16'(1 << CAUSE_SRAM_RESET),
                    $sformatf("stripe %0d filled across the end of the sram reset", stripe_c), cause_c);
      check(starts.size() == starts_c && permit_rises == permits_c,
            $sformatf("stripe %0d is flagged but has frame starts or permits", stripe_c));
      load_bank(!bank, stripe_d, 2);
      deliver(stripe_d);
      check(fill_half_seen == !bank, $sformatf("stripe %0d received into half %0d", stripe_d, fill_half_seen));
      wait_status(11, 1);
      d_lead_in = $realtime;
      starts_c  = starts.size();
      permits_c = permit_rises;
      strobes(3);
      expect_good_stripe(stripe_d, !bank, d_lead_in, starts_c, permits_c);
    end

    took_timeout = timeout_closes != 0;
    close_path   = timeout_closes != 0 ? "timeout" : reset_closes != 0 ? "reset" : "sbuf";
    $display("%t sram reset last seen %0d cycles from the last strobe (step %0d): closed by %s, swap %0.2f us after the strobe, causes %04h %04h %04h, fill starts at an open fill %0d, errors %0d",
             $realtime, measured, offset, close_path, (b_swap - last_strobe) / 1us, cause_a, cause_b, cause_c,
             open_fill_starts - open_before, errors - errors_before);
  endtask

  // Tests
  logic [15:0] value;
  logic [3:0]  status;

  initial begin
    #1us reset_n = 1;

    // Receive domains wait 100 us for their clocks to be called stable
    #1us;
    spi_read(15'h0003, value);
    check(value[4:3] == 2'b11, $sformatf("rx domains not held after reset, STATUS %04h", value));
    #(STABLE_SIM * 20ns + 10us);

    // SPI basics
    spi_read(15'h0000, value);
    check(value == 16'h5A4D, $sformatf("ID reads %04h", value));
    spi_read(15'h0003, value);
    check(value[4:0] == 5'b00000, $sformatf("domains still in reset, STATUS %04h", value));
    spi_write(15'h0006, DEADLINE_SIM);
    spi_write(15'h0007, LEAD_SIM);
    spi_read(15'h0006, value);
    check(value == DEADLINE_SIM, "DEADLINE read back");
    spi_write(15'h000A, 16'd100);
    spi_status(status);
    check(status == 4'b0100, $sformatf("STRIPE_WORDS 100 not refused as out of range, status %b", status));
    spi_write(15'h0005, 16'h000F);

    // Commit checks
    load_bank(0, 16'd90, 3, 1, 32'd200000);
    spi_read(15'h0120, value);
    check(value[2:0] == 3'b101, $sformatf("SIN out of range not flagged at commit, BANK_STATUS %04h", value));
    spi_write(15'h0405, 16'h5000);
    spi_status(status);
    check(status == 4'b0100, "grid value out of range not refused");

    // Two clean stripes
    load_bank(0, 16'd1, 3);
    spi_read(15'h0120, value);
    check(value[2:0] == 3'b101, $sformatf("bank 0 after a bad grid write should stay in error, BANK_STATUS %04h", value));
    #1us;
    // The bank stays in error until it has been used, so stripe 1 follows a board reset
    reset_n = 0;
    #1us reset_n = 1;
    #(STABLE_SIM * 20ns + 10us);
    checked_flashes = flashes.size();
    spi_write(15'h0006, DEADLINE_SIM);
    spi_write(15'h0007, LEAD_SIM);
    spi_write(15'h0005, 16'h000F);
    load_bank(0, 16'd1, 3);
    spi_read(15'h0120, value);
    check(value[2:0] == 3'b001, $sformatf("bank 0 not committed, BANK_STATUS %04h", value));
    check(tables.size() > 0 && tables[tables.size()-1].sel == TBL_GRID && tables[tables.size()-1].data == 16'd1,
          "grid write did not reach the lanes");
    spi_write(15'h0002, 16'h0001);
    deliver(16'd1);
    wait_status(11, 1);
    spi_write(15'h0100, 16'd7);
    spi_status(status);
    check(status == 4'b0010, $sformatf("write to the bank in use not rejected, status %b", status));
    spi_read(15'h0019, value);
    check(value == 16'd1, "rejected write not counted");

    fork
      strobes(4);
      begin
        load_bank(1, 16'd2, 3);
        deliver(16'd2);
      end
    join
    strobes(4);
    expect_stripe_flashes(1, 3, "stripe 1");
    expect_stripe_flashes(2, 3, "stripe 2");
    expect_no_flag("two clean stripes");
    begin
      int ends = 0;
      foreach (dark_infos[i])
        if ((dark_infos[i].stripe == 16'd1 || dark_infos[i].stripe == 16'd2) && dark_infos[i].index == 8'd3) ends++;
      check(ends == 2, $sformatf("%0d DARK requests after the last frames of stripes 1 and 2", ends));
    end
    check(starts.size() == 6, $sformatf("%0d frame starts for two stripes of 3", starts.size()));
    if (starts.size() == 6) begin
      check(starts[1].ybase == (40'd1 << 30) + (40'd256 << 24) && starts[1].seq_base == 24'd280
            && starts[1].index == 8'd1 && starts[1].bank == 1'b0, "frame parameters of stripe 1 frame 1");
      check(starts[4].stripe == 16'd2 && starts[4].bank == 1'b1 && starts[4].ws == 17'(128 + 256 - 12),
            $sformatf("frame parameters of stripe 2 frame 1, ws %0d", $signed(starts[4].ws)));
    end
    spi_read(15'h0004, value);
    check(value[0] && value[3] && !irq_n, $sformatf("IRQ_STATUS %04h after two stripes", value));
    spi_write(15'h0004, 16'h000F);

    // Stripe 3 arrives with bank 0 uncommitted and gets F+1 dark strobes
    deliver(16'd3);
    wait_status(11, 1);
    strobes(4);
    expect_dark_flashes(4, "uncommitted stripe 3");
    expect_flag(3, CAUSE_UNCOMMITTED, "uncommitted stripe 3");

    // Stripe 4: frame 1 never finishes, so the deadline aborts it
    load_bank(1, 16'd4, 3);
    deliver(16'd4);
    wait_status(11, 1);
    stall_index = 1;
    strobes(4);
    stall_index = -1;
    expect_flash(0, 0, 0, "stripe 4 lead-in");
    expect_flash(1, 4, 0, "stripe 4 frame 0");
    expect_dark_flashes(2, "stripe 4 after the deadline");
    expect_flag(4, CAUSE_DEADLINE, "deadline miss");
    check(tx_aborts == 16'd1, "deadline miss sent no ABORT");

    // Stripe 5: strobe 2 comes 50 ns before the permit would rise
    load_bank(0, 16'd5, 3);
    deliver(16'd5);
    wait_status(11, 1);
    early_strobes(-50ns);
    expect_flash(0, 0, 0, "stripe 5 lead-in");
    expect_flash(1, 5, 0, "stripe 5 frame 0");
    expect_dark_flashes(2, "stripe 5 early strobe");
    expect_flag(5, CAUSE_EARLY, "strobe 50 ns before the permit");

    // Stripe 6: strobe 2 inside the guard. The driver saw the permit, so frame
    // 1 is flashed, but the board cannot know that and flags the stripe.
    load_bank(1, 16'd6, 3);
    deliver(16'd6);
    wait_status(11, 1);
    early_strobes(30ns);
    expect_flash(0, 0, 0, "stripe 6 lead-in");
    expect_flash(1, 6, 0, "stripe 6 frame 0");
    expect_flash(1, 6, 1, "stripe 6 frame 1 inside the guard");
    expect_dark_flashes(1, "stripe 6 after the guard strobe");
    expect_flag(6, CAUSE_EARLY, "strobe inside the permit guard");

    // Stripe 7: strobe 2 well after the guard is good
    load_bank(0, 16'd7, 3);
    deliver(16'd7);
    wait_status(11, 1);
    early_strobes(300ns);
    expect_stripe_flashes(7, 3, "stripe 7 strobe after the guard");
    expect_no_flag("stripe 7");

    // Stripe 8 of 49 frames with a pix reset after strobe 20, then stripe 9 at its own lead-in
    load_bank(1, 16'd8, 49);
    deliver(16'd8);
    wait_status(11, 1);
    fork
      begin
        realtime strobe_20;
        strobes(20);
        strobe_20 = $realtime;
        pulse_strobe();
        #10us spi_write(15'h0020, 16'h0002);
        wait (rst_pix);
        #(strobe_20 + STROBE_PERIOD - $realtime);
        pulse_strobe();
        check(rst_pix, "pix was not in reset at strobe 21");
        #20us spi_write(15'h0020, 16'h0000);
        #(strobe_20 + 2 * STROBE_PERIOD - $realtime);
        strobes(28);
      end
      begin
        #(STROBE_PERIOD * 23);
        expect_flag(8, CAUSE_PIX_RESET, "pix reset in stripe 8");
        load_bank(0, 16'd9, 3);
        deliver(16'd9);
      end
    join
    begin
      int lead_in;
      lead_in = strobe_times.size();
      strobes(4);
      check(start_times.size() >= 3 && starts[start_times.size()-3].stripe == 16'd9
            && starts[start_times.size()-3].index == 8'd0
            && start_times[start_times.size()-3] > strobe_times[lead_in]
            && start_times[start_times.size()-3] < strobe_times[lead_in] + 1us,
            "stripe 9 frame 0 did not start at strobe 50");
    end
    expect_flash(0, 0, 0, "stripe 8 lead-in");
    for (int k = 0; k < 20; k++) expect_flash(1, 8, k, "stripe 8 before the pix reset");
    expect_dark_flashes(29, "stripe 8 after the pix reset");
    expect_stripe_flashes(9, 3, "stripe 9 after the pix reset");
    expect_no_flag("stripe 9");


    // Stripe 10: tx reset alone in frame 1, DARK follows the reset
    load_bank(1, 16'd10, 3);
    deliver(16'd10);
    wait_status(11, 1);
    begin
      int darks;
      strobes(1);
      pulse_strobe();
      #10us spi_write(15'h0020, 16'h0001);
      #5us darks = dark_reqs;
      spi_write(15'h0020, 16'h0000);
      #5us check(dark_reqs == darks + 1, "no DARK request after the tx reset");
      check(held.valid && !held.image, "driver does not hold a DARK frame after the tx reset");
      #(STROBE_PERIOD - 26us - 10us);
      strobes(2);
    end
    expect_flash(0, 0, 0, "stripe 10 lead-in");
    expect_flash(1, 10, 0, "stripe 10 frame 0");
    expect_dark_flashes(2, "stripe 10 after the tx reset");
    expect_flag(10, CAUSE_TX_RESET, "tx reset in stripe 10");

    // Stripe 11 exposed while stripe 12 fills, sram reset alone hits both
    load_bank(1, 16'd12, 3);
    load_bank(0, 16'd11, 3);
    deliver(16'd11);
    wait_status(11, 1);
    fork
      begin
        strobes(2);
        #(STROBE_PERIOD / 2);
        strobes(2);
      end
      begin
        int starts_before;
        #(STROBE_PERIOD * 1.2);
        starts_before = fill_starts;
        spi_write(15'h0020, 16'h0004);
        #2us spi_write(15'h0020, 16'h0000);
        #3us check(fill_starts == starts_before + 1 && sram_status.fill.state == FILL_OPEN,
                   "open fill not restarted after the sram reset");
        expect_flag(11, CAUSE_SRAM_RESET, "sram reset in the exposure of stripe 11");
        deliver(16'd12);
      end
    join
    strobes(4);
    expect_flash(0, 0, 0, "stripe 11 lead-in");
    expect_flash(1, 11, 0, "stripe 11 frame 0");
    expect_dark_flashes(2, "stripe 11 after the sram reset");
    expect_dark_flashes(4, "stripe 12 filled across the sram reset");
    expect_flag(12, CAUSE_SRAM_RESET, "sram reset in the fill of stripe 12");

    // rx_a and rx_b reset alone during the fills of stripes 13 and 14
    for (int link = 0; link < 2; link++) begin
      logic [15:0] number;
      number = 16'(13 + link);
      load_bank(link[0] ? 1'b1 : 1'b0, number, 3);
      spi_write(15'h0020, link == 0 ? 16'h0010 : 16'h0008);
      #2us spi_write(15'h0020, 16'h0000);
      deliver(number);
      wait_status(11, 1);
      strobes(4);
      expect_dark_flashes(4, $sformatf("stripe %0d filled across an rx reset", number));
      expect_flag(number, CAUSE_RX_RESET, $sformatf("rx reset in the fill of stripe %0d", number));
    end

    // Stripe 15: receive clock A stops for 5 us during the fill
    load_bank(0, 16'd15, 3);
    rxa_running = 0;
    #5us rxa_running = 1;
    check(rst_rxa, "rx_a not held in reset after its clock stopped");
    #(STABLE_SIM * 20ns - 10us);
    check(rst_rxa, "rx_a released before its clock was stable for 100 us");
    #20us check(!rst_rxa, "rx_a still held 100 us after its clock returned");
    deliver(16'd15);
    wait_status(11, 1);
    strobes(4);
    expect_dark_flashes(4, "stripe 15 filled across a lost receive clock");
    expect_flag(15, CAUSE_CLOCK, "receive clock lost in the fill of stripe 15");

    // Stripe 16 is clean again
    load_bank(1, 16'd16, 3);
    deliver(16'd16);
    wait_status(11, 1);
    strobes(4);
    expect_stripe_flashes(16, 3, "stripe 16 after the resets");
    expect_no_flag("stripe 16");

    // Stripe 17 arrives with number 18, stripe 18 with a CRC error
    load_bank(0, 16'd17, 3);
    deliver(16'd18);
    wait_status(11, 1);
    strobes(4);
    expect_dark_flashes(4, "stripe 17 with a wrong number");
    expect_flag(17, CAUSE_STRIPE, "wrong stripe number");

    load_bank(1, 16'd18, 3);
    deliver(16'd18, 1);
    wait_status(11, 1);
    strobes(4);
    expect_dark_flashes(4, "stripe 18 with a CRC error");
    expect_flag(18, CAUSE_CRC, "tile CRC error");

    // Stripe 19 has SIN out of range. Stripe 20's fill never confirms its
    // close, so the swap comes after its lead-in strobe, and stripe 21 must
    // still start at its own lead-in.
    load_bank(0, 16'd19, 3, 1, 32'd200000);
    load_bank(1, 16'd20, 3);
    deliver(16'd19);
    wait_status(11, 1);
    fill_stuck = 1;
    begin
      realtime t0;
      t0 = $realtime;
      fork
        begin
          strobes(4);
          for (int i = 0; i < 4; i++) begin
            #(t0 + 200us + i * 70us - $realtime);
            pulse_strobe();
          end
          #(t0 + 460us - $realtime);
          strobes(4);
        end
        begin
          #(t0 + 155us - $realtime);
          load_bank(0, 16'd21, 3);
          #(t0 + 310us - $realtime);
          fill_stuck = 0;
          expect_flag(19, CAUSE_PARAMS, "SIN out of range");
          // Both entries were logged before the first CLEAR_FLAGS
          expect_flag(20, CAUSE_LATE_SWAP, "swap after the lead-in", 0);
          deliver(16'd21);
        end
      join
    end
    expect_dark_flashes(4, "stripe 19 with bad parameters");
    expect_dark_flashes(4, "stripe 20 swapped late");
    expect_stripe_flashes(21, 3, "stripe 21 after the late swap");
    expect_no_flag("stripe 21");

    // sram reset whose end meets the last strobe of the exposed stripe
    begin
      bit          bank, took_timeout;
      logic [15:0] first;
      int          timeout_steps;
      bank          = 1;
      first         = 16'd22;
      timeout_steps = 0;
      for (int offset = -5; offset <= 5; offset++) begin
        int stripes;
        reset_meets_last_strobe(offset, bank, first, stripes, took_timeout);
        if (took_timeout) timeout_steps++;
        bank  = bank ^ stripes[0];
        first = first + 16'(stripes);
      end
      check(timeout_steps > 0, "no step of the sram reset sweep closed the fill by the timeout");
    end

    // Accesses around the end of each reset
    spi_write(15'h000A, 16'd60);
    sweep(DOM_PIX);
    sweep(DOM_TX);
    sweep(DOM_SRAM);
    sweep(DOM_RXA);
    sweep(DOM_RXB);

    $display("%t flashes checked %0d, sweep accesses %0d, errors %0d", $realtime, checked_flashes, sweep_accesses, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
