// Frame sequencer and stripe bookkeeping.
// Strobes are counted here, through a reset of any other domain, and the other
// domains only receive commands: fills and exposures for sram, frame starts
// for pix, DARK and ABORT for tx. A stripe is swapped in once its reception
// has closed and the previous stripe has had its F+1 strobes, and any fault
// turns the rest of the stripe dark, logs it once and holds FLASH_PERMIT low.
// A fill keeps the STRIPE_WORDS that its FILL_START carried, the exposure takes
// that copy over at the swap, and the swap judges the stripe's geometry.
// Each frame's yaw values are formed while the frame before it runs, and
// frame 0's as the last step of the working-set load. A row that fails its
// signature check in sram, or a frame that tx aborted for one, darkens the
// rest of the stripe with cause SRAM_DATA.
module seq import slm_pkg::*, ctrl_pkg::*; #(
  parameter int CLOSE_TIMEOUT = 5000,   // 100 us for sbuf to confirm a forced close
  parameter int CLEAR_GUARD   = 16      // settle time of the row credit after stripe_clear
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            strobe_pin,
  output logic            flash_permit,

  // Settings
  input  logic            enable,
  input  logic [15:0]     deadline,
  input  logic [15:0]     lead,
  input  logic [15:0]     strobe_filter,
  input  logic [15:0]     permit_guard,
  input  logic [6:0]      stripe_words,
  input  logic            fault_pending,
  input  logic            check_ack_request,
  output logic            check_ack_pending,

  // Banks
  input  logic [15:0]     bank_number [2],
  input  logic [15:0]     bank_rows [2],
  input  logic [1:0]      bank_committed,
  input  logic [1:0]      bank_hold,
  input  logic [1:0]      bank_error,
  output logic            exposing,
  output logic            expo_bank,
  output logic            armed,
  output logic            bank_release,
  output logic            stripe_done,
  output logic            load_start,
  input  logic            load_done,
  input  stripe_params_t  active,
  output logic            yaw_read,
  output logic [7:0]      yaw_read_addr,
  input  logic [15:0]     yaw_word,

  // Flag log
  output logic            log_push,
  output logic [15:0]     log_stripe,
  output logic [15:0]     log_cause,

  // Domains
  input  logic [4:0]      domain_down,
  input  logic [1:0]      clock_lost,

  input  logic            sram_new,
  input  sram_status_t    sram_status,
  input  logic            tx_new,
  input  tx_status_t      tx_status,
  input  logic            rxa_new,
  input  rx_status_t      rxa_status,
  input  logic            rxb_new,
  input  rx_status_t      rxb_status,

  // Commands
  output logic            pix_valid,
  output pix_cmd_t        pix_cmd,
  input  logic            pix_ready,
  output logic            sram_valid,
  output sram_cmd_t       sram_cmd,
  input  logic            sram_ready,
  output logic            tx_valid,
  output tx_cmd_t         tx_cmd,
  input  logic            tx_ready,

  output logic [15:0]     frame_count,
  output logic [15:0]     strobe_count,
  output logic [7:0]      stripe_strobe
);

  logic pix_down, tx_down, sram_down;

  assign pix_down  = domain_down[DOM_PIX];
  assign tx_down   = domain_down[DOM_TX];
  assign sram_down = domain_down[DOM_SRAM];

  // Strobe synchronizer and glitch filter
  logic        strobe_sync, strobe_level, strobe_event;
  logic [15:0] filter_count;

  sync_bit u_strobe (.clk, .rst, .d(strobe_pin), .q(strobe_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      strobe_level <= 1'b0;
      filter_count <= '0;
      strobe_event <= 1'b0;
    end else begin
      strobe_event <= 1'b0;
      if (strobe_sync == strobe_level) begin
        filter_count <= '0;
      end else if (filter_count + 1'b1 >= strobe_filter) begin
        filter_count <= '0;
        strobe_level <= strobe_sync;
        strobe_event <= strobe_sync;
      end else begin
        filter_count <= filter_count + 1'b1;
      end
    end

  // Exposure state
  logic        started, dark, continuing, loading;
  logic [7:0]  frames, late_strobes;
  logic [15:0] expo_stripe;
  stripe_params_t expo;
  logic signed [39:0] ybase;
  logic [23:0] seq_base;
  logic [7:0]  pending_index;
  logic        frame_pending;
  logic [15:0] deadline_count;

  assign expo = active;

  // Fill state
  logic        fill_half, fill_active, fill_open, fill_closed, fill_complete;
  logic        fill_stripe_valid, fill_empty;
  logic [15:0] fill_stripe, min_stripe;
  logic [15:0] fill_causes;
  logic [2:0]  fill_seq;
  logic [15:0] close_count;

  // Fill geometry
  logic [6:0]       fill_words, expo_words;
  logic             fill_fresh, fill_restart;
  logic [1:0]       fill_eos_seen;
  logic [1:0][15:0] fill_eos_rows;
  logic             fill_geometry_bad;

  // Permit
  logic        permit_timing, permit_settled;
  logic [15:0] permit_count, permit_age;

  // Command requests
  logic        want_pix_start, want_pix_clear, want_pix_abort;
  logic        want_fill_start, want_fill_open, want_expo_start, want_check_ack;
  logic [1:0]  want_expo_stop;   // per half
  logic        want_dark, want_abort;
  logic [1:0]  clear_state;
  logic [4:0]  clear_count;
  frame_params_t next_fp;
  frame_info_t   tx_info;

  // Status bookkeeping
  logic        sram_trusted;
  logic        tx_seen, rxa_seen, rxb_seen, sram_seen;
  logic [15:0] image_seen, rxa_dropped, rxb_dropped, data_aborts_seen, check_errors_seen;
  logic        frame_done_event;

  assign sram_trusted = sram_new && !sram_down && sram_status.fill_seq == fill_seq && !want_fill_start;

  assign frame_done_event = tx_new && !tx_down && tx_seen && tx_status.image_done != image_seen
                         && frame_pending && tx_status.last_info.stripe == expo_stripe
                         && tx_status.last_info.index == pending_index;

  // Exposure faults
  logic        strobe_good, strobe_early;
  logic [15:0] expo_causes;

  assign strobe_good  = flash_permit && (permit_settled || permit_age >= permit_guard);
  assign strobe_early = strobe_event && exposing && started && !strobe_good;

  // A frame that tx aborted for a failed row never completes, so SRAM_DATA
  // takes the place of its DEADLINE when both arise in one cycle.
  logic sram_data;

  // The rows of frame 0 are read before the lead-in strobe, so a failure
  // counts from the swap on, not only once the stripe has started.
  assign sram_data = exposing &&
                     (tx_new && !tx_down && tx_seen && tx_status.data_aborts != data_aborts_seen ||
                      sram_new && !sram_down && sram_seen && sram_status.check_errors != check_errors_seen);

  always_comb begin
    expo_causes = '0;
    expo_causes[CAUSE_DEADLINE]   = frame_pending && deadline_count >= deadline && !sram_data;
    expo_causes[CAUSE_SRAM_DATA]  = sram_data;
    expo_causes[CAUSE_EARLY]      = strobe_early;
    expo_causes[CAUSE_PIX_RESET]  = pix_down;
    expo_causes[CAUSE_TX_RESET]   = tx_down;
    expo_causes[CAUSE_SRAM_RESET] = sram_down;
    expo_causes[CAUSE_DROP]       = sram_new && !sram_down && started && sram_status.bc_overflow;
    expo_causes[CAUSE_LATE_SWAP]  = strobe_event && loading;
  end

  logic go_dark;

  assign go_dark = exposing && !dark && expo_causes != '0;

  // Swap decision
  logic        swap_ready, swap_empty, swap_committed;
  logic [15:0] swap_causes, swap_stripe;

  // Geometry checks, registered
  // The swap waits a cycle after the fill closes or the fill bank's commit
  // changes, so that rows_differ holds the values it decides on. The stripe
  // size is a serial product that follows its operands within 17 cycles, so
  // the swap also waits 20 cycles after either operand changes.
  logic [22:0] size_product, size_partial, size_addend;
  logic [6:0]  size_multiplier, size_words_seen;
  logic [15:0] size_rows_seen;
  logic [2:0]  size_step;
  logic [4:0]  size_wait;
  logic        size_over, rows_differ, words_changed;
  logic        closed_seen, committed_seen, geometry_fail;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      size_step       <= '0;
      size_product    <= '0;
      size_partial    <= '0;
      size_addend     <= '0;
      size_multiplier <= '0;
    end else begin
      size_step <= size_step + 1'b1;
      if (size_step == '0) begin
        size_product    <= size_partial;
        size_partial    <= '0;
        size_addend     <= 23'(bank_rows[fill_half]);
        size_multiplier <= fill_words;
      end else begin
        if (size_multiplier[0]) size_partial <= size_partial + size_addend;
        size_addend     <= size_addend << 1;
        size_multiplier <= size_multiplier >> 1;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      size_over      <= 1'b0;
      size_wait      <= 5'd20;
      size_rows_seen <= '0;
      size_words_seen <= '0;
      rows_differ    <= 1'b0;
      words_changed  <= 1'b0;
      closed_seen    <= 1'b0;
      committed_seen <= 1'b0;
    end else begin
      size_over      <= size_product > 23'd1048576;
      rows_differ    <= (fill_eos_seen[0] && fill_eos_rows[0] != bank_rows[fill_half]) ||
                        (fill_eos_seen[1] && fill_eos_rows[1] != bank_rows[fill_half]);
      words_changed  <= stripe_words != fill_words;
      closed_seen    <= fill_closed;
      committed_seen <= bank_committed[fill_half];

      size_rows_seen  <= bank_rows[fill_half];
      size_words_seen <= fill_words;
      if (committed_seen != bank_committed[fill_half] || size_rows_seen != bank_rows[fill_half] ||
          size_words_seen != fill_words)
        size_wait <= 5'd20;
      else if (size_wait != '0)
        size_wait <= size_wait - 1'b1;
    end

  assign swap_committed = bank_committed[fill_half];
  assign swap_empty     = fill_empty;
  assign swap_ready     = enable && fill_active && fill_closed && !exposing && !bank_hold[fill_half]
                       && !want_fill_start && !want_fill_open
                       && closed_seen && committed_seen == swap_committed && size_wait == '0;
  assign swap_stripe    = swap_committed ? bank_number[fill_half] : fill_stripe;

  // Rows are judged against the bank only while it is committed, since
  // UNCOMMITTED is set otherwise.
  assign geometry_fail  = fill_geometry_bad || words_changed || (swap_committed && (size_over || rows_differ));

  always_comb begin
    swap_causes = fill_causes;
    if (!fill_complete || fill_empty) swap_causes[CAUSE_INCOMPLETE] = 1'b1;
    if (!swap_committed) swap_causes[CAUSE_UNCOMMITTED] = 1'b1;
    if (swap_committed && bank_error[fill_half]) swap_causes[CAUSE_PARAMS] = 1'b1;
    if (swap_committed && fill_stripe_valid && fill_stripe != bank_number[fill_half])
      swap_causes[CAUSE_STRIPE] = 1'b1;
    if (late_strobes != 0) swap_causes[CAUSE_LATE_SWAP] = 1'b1;
    if (geometry_fail) swap_causes[CAUSE_GEOMETRY] = 1'b1;
  end

  // Yaw values of frame yaw_index
  // The table read goes out the cycle after a request and its word arrives
  // one cycle later, when the calculation starts. A newer request overrides
  // one in flight, so yaw_ready always belongs to the latest.
  logic        yaw_fetch, yaw_fetched, yaw_load, yaw_ready, yaw_busy, yaw_done;
  logic [6:0]  yaw_index;
  logic signed [31:0] cos_k, sin_k;
  logic signed [39:0] x0_k, yb_k;

  assign yaw_read      = yaw_fetch;
  assign yaw_read_addr = {expo_bank, yaw_index};

  yaw_calc u_yaw (
    .clk, .rst,
    .start(yaw_fetched), .yaw(yaw_word), .cos_t(expo.cos_t), .sin_t(expo.sin_t),
    .x0(expo.x0), .ybase,
    .busy(yaw_busy), .done(yaw_done), .cos_k, .sin_k, .x0_k, .yb_k
  );

  // Frame parameters for the next frame start
  // The row window comes from YB(k) without yaw, as in the stripe buffer
  // controller's row stream.
  always_comb begin
    next_fp.x0           = x0_k;
    next_fp.ybase        = yb_k;
    next_fp.cos_t        = cos_k;
    next_fp.sin_t        = sin_k;
    next_fp.ws           = 17'(ybase >>> 24) + 17'(expo.row_ofs);
    next_fp.row_count    = expo.row_count;
    next_fp.stripe_rows  = expo.stripe_rows;
    next_fp.stripe_words = expo_words;
    next_fp.seq_base     = seq_base;
    next_fp.bank         = expo_bank;
    next_fp.stripe       = expo_stripe;
    next_fp.index        = pending_index;
  end

  // Sequencer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      exposing       <= 1'b0;
      loading        <= 1'b0;
      load_start     <= 1'b0;
      expo_bank      <= 1'b1;
      started        <= 1'b0;
      dark           <= 1'b0;
      continuing     <= 1'b0;
      frames         <= 8'd1;
      late_strobes   <= '0;
      stripe_strobe  <= '0;
      expo_stripe    <= '0;
      ybase          <= '0;
      seq_base       <= '0;
      pending_index  <= '0;
      frame_pending  <= 1'b0;
      deadline_count <= '0;
      fill_half      <= 1'b0;
      fill_active    <= 1'b0;
      fill_open      <= 1'b1;
      fill_closed    <= 1'b0;
      fill_complete  <= 1'b0;
      fill_stripe_valid <= 1'b0;
      fill_empty     <= 1'b1;
      fill_stripe    <= '0;
      min_stripe     <= '0;
      fill_causes    <= '0;
      close_count    <= '0;
      fill_words     <= 7'd58;
      expo_words     <= 7'd58;
      fill_fresh     <= 1'b0;
      fill_restart   <= 1'b0;
      fill_eos_seen  <= '0;
      fill_eos_rows  <= '0;
      fill_geometry_bad <= 1'b0;
      want_pix_start <= 1'b0;
      want_pix_clear <= 1'b0;
      want_pix_abort <= 1'b0;
      want_fill_start <= 1'b0;
      want_fill_open <= 1'b0;
      want_expo_start <= 1'b0;
      want_expo_stop <= '0;
      want_check_ack <= 1'b0;
      want_dark      <= 1'b1;
      want_abort     <= 1'b0;
      tx_info        <= '0;
      log_push       <= 1'b0;
      log_stripe     <= '0;
      log_cause      <= '0;
      bank_release   <= 1'b0;
      stripe_done    <= 1'b0;
      frame_count    <= '0;
      strobe_count   <= '0;
      yaw_fetch      <= 1'b0;
      yaw_fetched    <= 1'b0;
      yaw_load       <= 1'b0;
      yaw_ready      <= 1'b0;
      yaw_index      <= '0;
    end else begin
      log_push     <= 1'b0;
      bank_release <= 1'b0;
      stripe_done  <= 1'b0;
      load_start   <= 1'b0;
      yaw_fetch    <= 1'b0;
      yaw_fetched  <= yaw_fetch;
      if (!want_fill_start) fill_restart <= 1'b0;

      // Commands that left this cycle
      // The requests further down may raise a flag again in the same cycle.
      if (pix_valid && pix_ready)
        case (pix_cmd.kind)
          PIX_ABORT:        want_pix_abort <= 1'b0;
          PIX_STRIPE_CLEAR: want_pix_clear <= 1'b0;
          default: begin
            want_pix_start <= 1'b0;
            ybase          <= ybase + expo.pitch;
            seq_base       <= seq_base + 24'(expo.row_count);
            yaw_index      <= yaw_index + 1'b1;
            yaw_fetch      <= 1'b1;
            yaw_ready      <= 1'b0;
          end
        endcase

      if (sram_valid && sram_ready)
        case (sram_cmd.kind)
          SRAM_FILL_START: begin
            want_fill_start <= 1'b0;
            want_fill_open  <= 1'b0;
            fill_words      <= sram_cmd.stripe_words;
          end
          SRAM_FILL_OPEN:  want_fill_open  <= 1'b0;
          SRAM_EXPO_START: want_expo_start <= 1'b0;
          SRAM_EXPO_STOP:  want_expo_stop[sram_cmd.half] <= 1'b0;
          SRAM_CHECK_ACK:  want_check_ack  <= 1'b0;
          default: ;
        endcase

      if (tx_valid && tx_ready) begin
        want_dark  <= 1'b0;
        want_abort <= 1'b0;
      end

      if (frame_pending) deadline_count <= deadline_count + 1'b1;
      if (frame_done_event) frame_pending <= 1'b0;

      // Fill bookkeeping
      if (!fill_active && enable && !sram_down) begin
        fill_active     <= 1'b1;
        fill_open       <= 1'b1;
        fill_closed     <= 1'b0;
        fill_causes     <= '0;
        fill_eos_seen   <= '0;
        fill_geometry_bad <= 1'b0;
        want_fill_start <= 1'b1;
      end

      if (want_fill_start || sram_down) fill_fresh <= 1'b0;

      // The reset also clears the signatures of a closed fill
      if (fill_active && fill_closed && sram_down) fill_causes[CAUSE_SRAM_RESET] <= 1'b1;

      if (fill_active && !fill_closed) begin
        if (domain_down[DOM_RXA] || domain_down[DOM_RXB]) fill_causes[CAUSE_RX_RESET] <= 1'b1;
        if (|clock_lost) fill_causes[CAUSE_CLOCK] <= 1'b1;
        if (sram_down) fill_causes[CAUSE_SRAM_RESET] <= 1'b1;
        if (rxa_new && rxa_seen && rxa_status.dropped_words != rxa_dropped) fill_causes[CAUSE_DROP] <= 1'b1;
        if (rxb_new && rxb_seen && rxb_status.dropped_words != rxb_dropped) fill_causes[CAUSE_DROP] <= 1'b1;

        // sbuf forgets its fill in a reset, so an open fill is started again
        if (sram_down && fill_open) want_fill_start <= 1'b1;

        if (sram_trusted) begin
          // The stripe number is kept through a restart of the fill, whose
          // new status starts without one, so that the stripe stays flagged
          // under its own number even when none of its words come again.
          if (sram_status.stripe_valid) begin
            fill_stripe_valid <= 1'b1;
            fill_stripe       <= sram_status.stripe;
          end
          fill_empty        <= !sram_status.stripe_valid && sram_status.words_written == '0;
          fill_fresh        <= !sram_status.stripe_valid && sram_status.words_written == '0
                            && sram_status.fill_state == sbuf_pkg::FILL_OPEN;
          fill_eos_seen     <= sram_status.eos_seen;
          fill_eos_rows     <= sram_status.eos_rows;
          fill_geometry_bad <= sram_status.geometry_bad;
          if (sram_status.crc_errors != '0 || sram_status.link_errors != '0)
            fill_causes[CAUSE_CRC] <= 1'b1;
          // sbuf also drops words of older stripes, which is no fault of this fill
          if (sram_status.overflow) fill_causes[CAUSE_DROP] <= 1'b1;
          if (sram_status.fill_state == sbuf_pkg::FILL_COMPLETE || sram_status.fill_state == sbuf_pkg::FILL_INCOMPLETE) begin
            fill_closed   <= 1'b1;
            fill_complete <= sram_status.fill_state == sbuf_pkg::FILL_COMPLETE;
          end
        end

        // A STRIPE_WORDS write before the fill has taken any word starts it
        // again with the new value
        if (fill_open && fill_fresh && words_changed && !want_fill_start) begin
          want_fill_start <= 1'b1;
          fill_restart    <= 1'b1;
          fill_fresh      <= 1'b0;
        end

        // A close that sbuf cannot confirm is taken as incomplete
        if (!fill_open) begin
          close_count <= close_count + 1'b1;
          if (close_count >= CLOSE_TIMEOUT[15:0] || sram_down) begin
            fill_closed     <= 1'b1;
            fill_complete   <= 1'b0;
            want_fill_start <= 1'b0;
          end
        end
      end

      // Strobes
      if (strobe_event) begin
        strobe_count <= strobe_count + 1'b1;
        if (continuing && late_strobes != 8'hFF) late_strobes <= late_strobes + 1'b1;
      end

      if (strobe_event && exposing) begin
        stripe_strobe <= stripe_strobe + 1'b1;
        started       <= 1'b1;

        if (stripe_strobe < frames) begin
          if (!dark && (stripe_strobe == 8'd0 || strobe_good)) begin
            want_pix_start <= 1'b1;
            pending_index  <= stripe_strobe;
            frame_pending  <= 1'b1;
            deadline_count <= '0;
            frame_count    <= frame_count + 1'b1;
          end
        end else begin
          // Last strobe flashes frame F-1 and ends the stripe
          exposing     <= 1'b0;
          continuing   <= 1'b1;
          late_strobes <= '0;
          stripe_done  <= 1'b1;
          bank_release <= 1'b1;
          want_dark    <= 1'b1;
          tx_info      <= {expo_stripe, frames, 16'd0};
          want_expo_stop[expo_bank] <= 1'b1;
          want_expo_start <= 1'b0;
          if (fill_active && fill_open) begin
            fill_open      <= 1'b0;
            close_count    <= '0;
            want_fill_open <= 1'b1;
            // A restart still waiting would open a fill that never closes, so
            // the fill that is open is closed instead.
            if (fill_restart) want_fill_start <= 1'b0;
          end
        end
      end

      // Rest of the stripe dark
      if (go_dark) begin
        dark            <= 1'b1;
        log_push        <= 1'b1;
        log_stripe      <= expo_stripe;
        log_cause       <= expo_causes;
        want_pix_start  <= 1'b0;
        want_expo_start <= 1'b0;
        want_expo_stop[expo_bank] <= 1'b1;
        if (started) want_pix_abort <= 1'b1;
        frame_pending   <= 1'b0;
        if (frame_pending) begin
          want_abort <= 1'b1;
          tx_info    <= {expo_stripe, pending_index, 16'd0};
        end else begin
          want_dark  <= 1'b1;
          tx_info    <= {expo_stripe, stripe_strobe, 16'd0};
        end
      end

      // Working set of the new stripe, then frame 0's yaw values
      if (load_done) begin
        frames    <= (active.frames == 8'd0) ? 8'd1 : active.frames;
        ybase     <= active.y0;
        yaw_index <= '0;
        yaw_fetch <= 1'b1;
        yaw_ready <= 1'b0;
        yaw_load  <= 1'b1;
      end

      if (yaw_done && !yaw_fetch && !yaw_fetched && !load_done) begin
        yaw_ready <= 1'b1;
        if (yaw_load) begin
          yaw_load <= 1'b0;
          loading  <= 1'b0;
          if (!dark && !go_dark) begin
            want_pix_clear  <= 1'b1;
            want_expo_start <= 1'b1;
          end
        end
      end

      // Swap
      if (!enable) continuing <= 1'b0;

      if (swap_ready && !strobe_event) begin
        continuing   <= 1'b0;
        late_strobes <= '0;
        if (swap_empty && !swap_committed && !fill_stripe_valid) begin
          // Nothing arrived and no bank was committed, so the fill simply
          // starts over. A fill that an sram reset started again after words
          // of a stripe had come is not empty in this sense: that stripe is
          // swapped in dark with its causes.
          fill_closed     <= 1'b0;
          fill_open       <= 1'b1;
          fill_causes     <= '0;
          fill_eos_seen   <= '0;
          fill_geometry_bad <= 1'b0;
          want_fill_start <= 1'b1;
        end else begin
          exposing      <= 1'b1;
          started       <= late_strobes != 0;
          stripe_strobe <= late_strobes;
          expo_bank     <= fill_half;
          expo_stripe   <= swap_stripe;
          dark          <= swap_causes != '0;
          loading       <= 1'b1;
          load_start    <= 1'b1;
          seq_base      <= '0;
          pending_index <= '0;
          frame_pending <= 1'b0;
          // A stripe swapped in dark is never read, so its store is cleared now
          if (swap_causes != '0) begin
            log_push   <= 1'b1;
            log_stripe <= swap_stripe;
            log_cause  <= swap_causes;
            want_expo_stop[fill_half] <= 1'b1;
          end

          expo_words      <= fill_words;
          fill_half       <= !fill_half;
          fill_closed     <= 1'b0;
          fill_open       <= 1'b1;
          fill_causes     <= '0;
          fill_eos_seen   <= '0;
          fill_geometry_bad <= 1'b0;
          fill_empty      <= 1'b1;
          fill_stripe_valid <= 1'b0;
          min_stripe      <= swap_stripe + 1'b1;
          want_fill_start <= 1'b1;
        end
      end

      // Domains in reset drop their requests
      if (pix_down) begin
        want_pix_start <= 1'b0;
        want_pix_clear <= 1'b0;
        want_pix_abort <= 1'b0;
      end

      if (check_ack_request) want_check_ack <= 1'b1;

      if (sram_down) begin
        want_fill_open  <= 1'b0;
        want_expo_start <= 1'b0;
        want_expo_stop  <= '0;
        want_check_ack  <= 1'b0;
      end

      if (tx_down) begin
        want_dark  <= 1'b1;
        want_abort <= 1'b0;
        tx_info    <= '0;
      end
    end

  // Fill command counter, matched against the one sram reports
  always_ff @(posedge clk or posedge rst)
    if (rst)                                                     fill_seq <= '0;
    else if (sram_down)                                          fill_seq <= '0;
    else if (sram_valid && sram_ready && sram_cmd.kind == SRAM_FILL_START) fill_seq <= fill_seq + 1'b1;

  // SRAM_CHECK_ACK commands sent, matched against the count sram applied
  logic [1:0] check_ack_sent;

  always_ff @(posedge clk or posedge rst)
    if (rst)            check_ack_sent <= '0;
    else if (sram_down) check_ack_sent <= '0;
    else if (sram_valid && sram_ready && sram_cmd.kind == SRAM_CHECK_ACK) check_ack_sent <= check_ack_sent + 1'b1;

  assign check_ack_pending = want_check_ack || sram_status.check_ack_seq != check_ack_sent;

  // Stripe clear, then a pause for the row credit, then the exposure start
  logic clear_done;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clear_state <= '0;
      clear_count <= '0;
    end else if (pix_down || !exposing) begin
      clear_state <= '0;
    end else
      case (clear_state)
        2'd0: if (pix_valid && pix_ready && pix_cmd.kind == PIX_STRIPE_CLEAR) clear_state <= 2'd1;
        2'd1: if (pix_ready) begin
          clear_state <= 2'd2;
          clear_count <= '0;
        end
        2'd2: if (clear_count == 5'(CLEAR_GUARD - 1)) clear_state <= 2'd3;
              else clear_count <= clear_count + 1'b1;
        default: ;
      endcase

  assign clear_done = clear_state == 2'd3;

  // Command selection
  always_comb begin
    pix_valid    = 1'b0;
    pix_cmd.kind = PIX_FRAME_START;
    pix_cmd.fp   = next_fp;
    if (want_pix_abort) begin
      pix_valid    = 1'b1;
      pix_cmd.kind = PIX_ABORT;
    end else if (want_pix_clear) begin
      pix_valid    = 1'b1;
      pix_cmd.kind = PIX_STRIPE_CLEAR;
    end else if (want_pix_start) begin
      pix_valid    = yaw_ready;
    end
    if (pix_down) pix_valid = 1'b0;
  end

  always_comb begin
    sram_valid            = 1'b0;
    sram_cmd.kind         = SRAM_FILL_START;
    sram_cmd.half         = fill_half;
    sram_cmd.open         = fill_open;
    sram_cmd.min_stripe   = min_stripe;
    sram_cmd.stripe_words = stripe_words;
    sram_cmd.params       = expo;
    if (want_expo_stop != '0) begin
      sram_valid    = 1'b1;
      sram_cmd.kind = SRAM_EXPO_STOP;
      sram_cmd.half = !want_expo_stop[0];
    end else if (want_fill_start) begin
      sram_valid    = fill_active;
    end else if (want_fill_open) begin
      sram_valid    = 1'b1;
      sram_cmd.kind = SRAM_FILL_OPEN;
    end else if (want_expo_start && clear_done) begin
      sram_valid    = 1'b1;
      sram_cmd.kind = SRAM_EXPO_START;
      sram_cmd.half = expo_bank;
      sram_cmd.stripe_words = expo_words;
    end else if (want_check_ack) begin
      sram_valid    = 1'b1;
      sram_cmd.kind = SRAM_CHECK_ACK;
    end
    if (sram_down) sram_valid = 1'b0;
  end

  always_comb begin
    tx_valid     = (want_dark || want_abort) && !tx_down;
    tx_cmd.abort = want_abort;
    tx_cmd.info  = tx_info;
  end

  // FLASH_PERMIT
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flash_permit   <= 1'b0;
      permit_timing  <= 1'b0;
      permit_settled <= 1'b0;
      permit_count   <= '0;
      permit_age     <= '0;
    end else begin
      if (frame_done_event && !dark) begin
        permit_timing <= 1'b1;
        permit_count  <= '0;
      end else if (permit_timing) begin
        permit_count <= permit_count + 1'b1;
        if (permit_count + 1'b1 >= lead) begin
          permit_timing  <= 1'b0;
          flash_permit   <= 1'b1;
          permit_settled <= 1'b0;
          permit_age     <= '0;
        end
      end

      // Age of the permit, counted up to PERMIT_GUARD
      if (flash_permit && !permit_settled) begin
        permit_age <= permit_age + 1'b1;
        if (permit_age >= permit_guard) permit_settled <= 1'b1;
      end

      if (strobe_event || dark || go_dark || fault_pending || !exposing) begin
        flash_permit   <= 1'b0;
        permit_timing  <= 1'b0;
        permit_settled <= 1'b0;
      end
    end

  // Counter baselines, taken again after each reset of their domain
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_seen     <= 1'b0;
      sram_seen   <= 1'b0;
      rxa_seen    <= 1'b0;
      rxb_seen    <= 1'b0;
      image_seen  <= '0;
      data_aborts_seen  <= '0;
      check_errors_seen <= '0;
      rxa_dropped <= '0;
      rxb_dropped <= '0;
    end else begin
      if (tx_down) tx_seen <= 1'b0;
      else if (tx_new) begin
        tx_seen    <= 1'b1;
        image_seen <= tx_status.image_done;
        data_aborts_seen <= tx_status.data_aborts;
      end

      if (sram_down) sram_seen <= 1'b0;
      else if (sram_new) begin
        sram_seen         <= 1'b1;
        check_errors_seen <= sram_status.check_errors;
      end

      if (domain_down[DOM_RXA]) rxa_seen <= 1'b0;
      else if (rxa_new) begin
        rxa_seen    <= 1'b1;
        rxa_dropped <= rxa_status.dropped_words;
      end

      if (domain_down[DOM_RXB]) rxb_seen <= 1'b0;
      else if (rxb_new) begin
        rxb_seen    <= 1'b1;
        rxb_dropped <= rxb_status.dropped_words;
      end
    end

  assign armed = exposing && !started;

  // pragma translate_off
  always_ff @(posedge clk)
    if (!rst && pix_valid && pix_ready && pix_cmd.kind == PIX_FRAME_START && 7'(pending_index) != yaw_index)
      $error("seq: frame %0d started with the yaw values of frame %0d", pending_index, yaw_index);
  // pragma translate_on

endmodule
