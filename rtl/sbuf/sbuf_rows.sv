// Row sequencer for the exposure half. For each frame we compute the window
// start WS(k) and its row address once, by shift and add, and then offer the
// window's rows one at a time, each only once the lanes' ring has a slot for
// it. An offered row waits in a one-row register until the word stage takes
// it. The word stage walks the row's STRIPE_WORDS words into a short queue,
// from which the arbiter takes them as SRAM reads, or as zeros without a read
// when the row lies outside the stripe.
module sbuf_rows import slm_pkg::*, sbuf_pkg::*; (
  input  logic           clk,
  input  logic           rst,
  input  logic [6:0]     stripe_words,

  input  logic           expo_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  stripe_params_t expo_params,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           expo_half,
  input  logic           expo_stop,
  input  logic [23:0]    released,

  input  logic           rq_pop,
  output logic           rq_valid,
  output read_item_t     rq_head,
  output logic           busy
);

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_WINDOW,
    GEN_SCALE,
    GEN_ROWS
  } gen_state_e;

  gen_state_e         gen;
  logic [7:0]         frame, frames_left;
  logic signed [39:0] ybase, pitch;
  logic signed [15:0] row_ofs;
  logic [15:0]        stripe_rows;
  logic [10:0]        row_count, rows_left;
  logic               rows_done, frames_done;
  logic [6:0]         words, scale_bits;
  logic               half;
  logic signed [17:0] row;
  logic signed [24:0] row_base, scale_step;
  logic [9:0]         row_index;
  logic [23:0]        sequence_number, released_q;
  logic [1:0]         settle_wait;
  logic               settled, in_stripe, credit, first_row, one_word;
  logic               credit_near, credit_ahead, credit_fresh;
  logic               row_ready, offer, took, take, push, rq_space;
  logic               frame_step, last_step;
  logic [5:0]         words_left;

  logic        offer_valid, offer_zero, offer_first;
  logic [20:0] offer_addr;
  logic [7:0]  offer_frame;
  logic [9:0]  offer_row;
  logic [14:0] offer_stripe_row;

  logic        word_valid, word_zero, word_first, word_last;
  logic [20:0] word_addr;
  logic [7:0]  word_frame;
  logic [9:0]  word_row;
  logic [14:0] word_stripe_row;
  logic [5:0]  word_index;

  assign settled   = settle_wait == '0;
  assign row_ready = gen == GEN_ROWS && settled && credit;
  assign offer     = row_ready && !offer_valid;
  assign push      = word_valid && rq_space;
  assign take      = offer_valid && (!word_valid || (rq_space && word_last));

  // window start
  logic signed [17:0] window_start;

  assign window_start = 18'($signed(ybase[39:24])) + 18'(row_ofs);

  // row generator

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gen             <= GEN_IDLE;
      row_ofs         <= '0;
      stripe_rows     <= '0;
      row_count       <= '0;
      rows_left       <= '0;
      rows_done       <= 1'b0;
      words           <= '0;
      one_word        <= 1'b0;
      scale_bits      <= '0;
      half            <= 1'b0;
      row             <= '0;
      row_base        <= '0;
      scale_step      <= '0;
      row_index       <= '0;
      sequence_number <= '0;
      released_q      <= '0;
      settle_wait     <= '0;
      took            <= 1'b0;
      frame_step      <= 1'b0;
      last_step       <= 1'b0;
      credit_near     <= 1'b0;
      credit_ahead    <= 1'b0;
      credit_fresh    <= 1'b0;
      in_stripe       <= 1'b0;
      credit          <= 1'b0;
      first_row       <= 1'b0;
    end else begin
      released_q <= released;

      // Row s may go while s < released + 64. At the end of a frame the
      // lanes release its whole window, so the released count can run ahead
      // of the sequence number, and that also gives credit. A count left from
      // the previous stripe looks ahead in the same way, so after expo_start
      // an ahead count counts only once the count has been seen at or below
      // the sequence number (credit_fresh), judged in GEN_ROWS, where the
      // compare has long seen the new stripe's sequence number. The new
      // stripe's count starts at zero, so that happens at once.
      in_stripe    <= !row[17] && row[16:0] < {1'b0, stripe_rows};
      credit_near  <= 18'((sequence_number - released_q) >> 6) == '0;
      credit_ahead <= released_q > sequence_number;
      credit       <= credit_near || (credit_ahead && credit_fresh);
      if (expo_start)       credit_fresh <= 1'b0;
      else if (credit_near && gen == GEN_ROWS) credit_fresh <= 1'b1;

      // The generator steps a cycle after each offer, and the next row is
      // offered once both compares have seen it, four cycles after the last.
      took <= offer && !expo_start && !expo_stop;

      // The step after a frame's last row gets flops of its own, so that the
      // enables of the frame registers (ybase among them) are one gate from
      // flops rather than a LUT chain through the row counters.
      frame_step <= offer && !expo_start && !expo_stop && rows_done && !frames_done;
      last_step  <= offer && !expo_start && !expo_stop && rows_done && frames_done;
      if (offer)                  settle_wait <= 2'd3;
      else if (settle_wait != '0) settle_wait <= settle_wait - 1'b1;

      if (expo_stop) begin
        gen <= GEN_IDLE;
      end else if (expo_start) begin
        gen             <= GEN_WINDOW;
        row_ofs         <= expo_params.row_ofs;
        stripe_rows     <= expo_params.stripe_rows;
        row_count       <= expo_params.row_count;
        words           <= stripe_words;
        one_word        <= stripe_words == 7'd1;
        half            <= expo_half;
        sequence_number <= '0;
      end else begin
        case (gen)
          GEN_WINDOW: begin
            row        <= window_start;
            scale_step <= 25'(window_start);
            scale_bits <= words;
            row_base   <= '0;
            gen        <= GEN_SCALE;
          end

          GEN_SCALE: begin
            if (scale_bits[0]) row_base <= row_base + scale_step;
            scale_step <= scale_step <<< 1;
            scale_bits <= scale_bits >> 1;
            if (scale_bits == '0) begin
              row_index <= '0;
              rows_left <= row_count - 1'b1;
              rows_done <= row_count == 11'd1;
              first_row   <= 1'b1;
              settle_wait <= 2'd3;
              gen         <= GEN_ROWS;
            end
          end

          GEN_ROWS: begin
            if (took) begin
              row             <= row + 1'b1;
              row_base        <= row_base + 25'(words);
              row_index       <= row_index + 1'b1;
              rows_left       <= rows_left - 1'b1;
              rows_done       <= rows_left == 11'd1;
              sequence_number <= sequence_number + 1'b1;
              first_row       <= 1'b0;
            end
            if (last_step)  gen <= GEN_IDLE;
            if (frame_step) gen <= GEN_WINDOW;
          end

          default: ;
        endcase
      end
    end

  // frame registers
  // frame_step implies the row state, so the frame registers stay out of the
  // generator's case and their enable sees three flops only.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame       <= '0;
      frames_left <= '0;
      frames_done <= 1'b0;
      ybase       <= '0;
      pitch       <= '0;
    end else if (expo_start && !expo_stop) begin
      frame       <= '0;
      frames_left <= expo_params.frames - 1'b1;
      frames_done <= expo_params.frames == 8'd1;
      ybase       <= expo_params.y0;
      pitch       <= expo_params.pitch;
    end else if (frame_step && !expo_stop) begin
      frame       <= frame + 1'b1;
      frames_left <= frames_left - 1'b1;
      frames_done <= frames_left == 8'd1;
      ybase       <= ybase + pitch;
    end

  // offered row
  // The register reloads in every cycle in which it is empty, so its enable is
  // the valid flop alone. The row is taken when the word stage pushes the last
  // word of the row before, and so a row of four words or more costs no cycle.

  always_ff @(posedge clk or posedge rst)
    if (rst)                           offer_valid <= 1'b0;
    else if (expo_stop || expo_start)  offer_valid <= 1'b0;
    else if (offer)                    offer_valid <= 1'b1;
    else if (take)                     offer_valid <= 1'b0;

  always_ff @(posedge clk)
    if (!offer_valid) begin
      offer_zero  <= !in_stripe;
      offer_first <= first_row;
      offer_addr  <= {half, row_base[19:0]};
      offer_frame <= frame;
      offer_row   <= row_index;
      offer_stripe_row <= row[14:0];
    end

  // word stage

  always_ff @(posedge clk or posedge rst)
    if (rst)                          word_valid <= 1'b0;
    else if (expo_stop || expo_start) word_valid <= 1'b0;
    else if (take)                    word_valid <= 1'b1;
    else if (push && word_last)       word_valid <= 1'b0;

  // A word loaded beside expo_start or expo_stop is never pushed, because
  // word_valid clears, so the data registers ignore both.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_zero  <= 1'b0;
      word_first <= 1'b0;
      word_last  <= 1'b0;
      word_addr  <= '0;
      word_frame <= '0;
      word_row   <= '0;
      word_stripe_row <= '0;
      word_index <= '0;
      words_left <= '0;
    end else if (take) begin
      word_zero  <= offer_zero;
      word_first <= offer_first;
      word_last  <= one_word;
      word_addr  <= offer_addr;
      word_frame <= offer_frame;
      word_row   <= offer_row;
      word_stripe_row <= offer_stripe_row;
      word_index <= '0;
      words_left <= 6'(words - 7'd1);
    end else if (push && !word_last) begin
      word_first      <= 1'b0;
      word_last       <= words_left == 6'd1;
      word_addr[19:0] <= word_addr[19:0] + 1'b1;
      word_index      <= word_index + 1'b1;
      words_left      <= words_left - 1'b1;
    end

  // read queue

  // Room is judged from the count before this cycle's pop, which keeps the
  // push decision off the arbiter's path. Four entries still allow a push
  // every cycle.
  localparam int QUEUE_DEPTH = 4;

  read_item_t queue [QUEUE_DEPTH];
  logic [1:0] queue_wr, queue_rd;
  logic [2:0] queue_count;

  read_item_t item;

  always_comb begin
    item.zero  = word_zero;
    item.first = word_first;
    item.last  = word_last;
    item.frame = word_frame;
    item.row   = word_row;
    item.word  = word_index;
    item.stripe_row = word_stripe_row;
    item.addr  = word_addr;
  end

  always_ff @(posedge clk)
    if (push) queue[queue_wr] <= item;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
      rq_valid    <= 1'b0;
      rq_space    <= 1'b0;
    end else if (expo_stop || expo_start) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
      rq_valid    <= 1'b0;
      rq_space    <= 1'b0;
    end else begin
      if (push)   queue_wr <= queue_wr + 1'b1;
      if (rq_pop) queue_rd <= queue_rd + 1'b1;
      case ({push, rq_pop})
        2'b10: begin
          queue_count <= queue_count + 1'b1;
          rq_valid    <= 1'b1;
        end
        2'b01: begin
          queue_count <= queue_count - 1'b1;
          rq_valid    <= queue_count != 3'd1;
        end
        default: ;
      endcase
      rq_space <= push ? queue_count < 3'(QUEUE_DEPTH - 2) : queue_count <= 3'(QUEUE_DEPTH - 2);
    end

  assign rq_head = queue[queue_rd];
  assign busy    = gen != GEN_IDLE || offer_valid || word_valid || queue_count != '0;

endmodule
