// Reception side of the stripe buffer. We take one word a cycle from the two
// link FIFOs, alternating when both hold data, compare its stripe number in
// the next cycle and act on it in the one after. Data words of the fill
// stripe go into a write queue for the arbiter, everything else is counted or
// dropped. We also keep the fill's geometry: any tile past STRIPE_WORDS, the
// highest tile row end, and running sums of the half addresses written and of
// 0 to N-1. The fill closes on both end-of-stripe packets, a later stripe
// number or fill_open falling, and its final state is posted once the queue
// has drained and the row signatures are stored. The queue itself and its
// read side belong to the arbiter in sbuf_ctrl, and we only hand over a
// registered push and the write pointer.
module sbuf_rx import slm_pkg::*, sbuf_pkg::*; (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [6:0]           stripe_words,

  input  logic [1:0]           wf_empty,
  input  rx_word_t             wf_data [2],
  output logic [1:0]           wf_rd_en,
  input  logic [9:0]           wf_level [2],

  input  logic                 fill_start,
  input  logic                 fill_half,
  input  logic                 fill_open,
  input  logic [15:0]          fill_min_stripe,

  output logic                 queue_push,
  output logic [WRITE_QUEUE_SLICES-1:0][3:0] queue_wr,  // one copy a queue slice
  output logic [20+WORD_BITS:0] queue_entry,
  input  logic [4:0]           queue_count,

  output logic                 write_pending,
  output logic                 urgent,

  // row signatures: the pushed word, and the store's state
  output logic                 acc_push,
  output logic                 acc_half,
  output logic [14:0]          acc_row,
  output logic [5:0]           acc_column,
  output logic [WORD_BITS-1:0] acc_data,
  input  logic                 acc_busy,
  input  logic [1:0]           store_busy,

  output sbuf_fill_status_t    status
);

  function automatic logic serial_ge(logic [15:0] a, logic [15:0] b);
    return 16'(a - b) < 16'h8000;
  endfunction

  // link FIFO levels

  logic [9:0] level_high;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      level_high <= '0;
      urgent     <= 1'b0;
    end else begin
      level_high <= wf_level[0] > wf_level[1] ? wf_level[0] : wf_level[1];
      urgent     <= level_high > 10'd256;
    end

  // link pick and pop

  logic       allow, turn, take_b, half;
  logic       word_valid, word_link;
  rx_word_t   word;
  logic       judged_valid;
  logic       push, stripe_valid, receiving_state;

  assign take_b      = !wf_empty[1] && (wf_empty[0] || turn);
  assign wf_rd_en[0] = allow && !wf_empty[0] && !take_b;
  assign wf_rd_en[1] = allow && take_b;

  // Room is judged from the arbiter's queue count alone. That count takes a
  // push one cycle late, so the limit is one lower than for an exact count.
  // It leaves space for the push the count has not seen, the four words that
  // can already be past the allow flag, and the free slot at queue_wr.
  // While the fill stripe is still unknown only one word is in flight, so
  // that the word after the first is compared with the new number.
  localparam int ROOM_LIMIT = WRITE_QUEUE_DEPTH - 6;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      allow      <= 1'b0;
      turn       <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      allow      <= queue_count <= 5'(ROOM_LIMIT) && !fill_start && !store_busy[half]
                 && (stripe_valid || !receiving_state || !(|wf_rd_en || word_valid || judged_valid));
      word_valid <= |wf_rd_en;
      if (wf_rd_en[0]) turn <= 1'b1;
      if (wf_rd_en[1]) turn <= 1'b0;
    end

  always_ff @(posedge clk)
    if (|wf_rd_en) begin
      word      <= take_b ? wf_data[1] : wf_data[0];
      word_link <= take_b;
    end

  // stripe number compare

  rx_data_t    data;
  /* verilator lint_off UNUSEDSIGNAL */
  rx_info_t    info;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] fill_stripe, min_stripe;
  logic        same, match, later, numbered;

  // Stripe numbers sit in the top 16 bits of both body layouts
  assign data     = word.body;
  assign info     = word.body;
  assign numbered = word_valid && word.kind != RX_ERR;
  assign same     = data.stripe == fill_stripe;
  assign match    = stripe_valid ? same : serial_ge(data.stripe, min_stripe);
  assign later    = stripe_valid && !same && serial_ge(data.stripe, fill_stripe);

  // judged word

  logic                 judged_link, judged_stale, judged_crc_ok;
  logic                 judged_match, judged_later;
  logic                 is_data, is_eos, is_err;
  logic [1:0]           tile_new, eos_new;
  logic [15:0]          judged_number, judged_rows;
  logic [31:0]          judged_tiles;
  logic                 judged_column_over;
  logic [16:0]          judged_row_end;
  logic [19:0]          judged_addr;
  logic [14:0]          judged_row;
  logic [5:0]           judged_column;
  logic [WORD_BITS-1:0] judged_data;

  // A word compared in the cycle of fill_start saw the old state and is
  // dropped as if it had come before. tile_new and eos_new are a matching,
  // not stale tile or end-of-stripe word of each link, so that with
  // receiving_state alone they enable that link's counters and copies.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      judged_valid <= 1'b0;
      judged_stale <= 1'b0;
      judged_match <= 1'b0;
      judged_later <= 1'b0;
      is_data      <= 1'b0;
      is_eos       <= 1'b0;
      is_err       <= 1'b0;
      tile_new     <= '0;
      eos_new      <= '0;
    end else begin
      judged_valid <= word_valid;
      judged_stale <= fill_start;
      judged_match <= numbered && match;
      judged_later <= numbered && later;
      is_data      <= word_valid && word.kind == RX_DATA;
      is_eos       <= word_valid && word.kind == RX_EOS;
      is_err       <= word_valid && word.kind == RX_ERR;
      for (int link = 0; link < 2; link++) begin
        tile_new[link] <= numbered && match && word.kind == RX_TILE && word_link == 1'(link) && !fill_start;
        eos_new[link]  <= numbered && match && word.kind == RX_EOS && word_link == 1'(link) && !fill_start;
      end
    end

  always_ff @(posedge clk) begin
    judged_link   <= word_link;
    judged_crc_ok <= info.crc_ok;
    judged_number <= data.stripe;
    judged_rows   <= info.rows;
    judged_tiles  <= info.tiles;
    judged_column_over <= info.column_over;
    judged_row_end     <= info.row_end;
    judged_addr   <= data.addr;
    judged_row    <= data.row;
    judged_column <= data.column;
    judged_data   <= data.data;
  end

  // reception state

  fill_state_e state;
  logic        closing, close_bad, armed, err_seen, checks_ok;
  logic [1:0]  tiles_match;
  logic        rows_match, words_match, clean;
  logic        late_stripe, overflow;
  logic [6:0]  words_per_row;
  logic [23:0] words_written, dropped_words;
  logic [1:0][23:0] tiles_ok;
  logic [1:0][15:0] crc_errors, link_errors;
  logic [1:0]       eos_seen, eos_crc_ok;
  logic [1:0][31:0] eos_tiles;
  logic [1:0][15:0] eos_rows;
  logic [9:0]  peak_level;
  logic        geometry_bad, column_bad, rows_over;
  logic [16:0] row_end_max;

  // receiving_state is state == FILL_OPEN && !closing in a flop of its own
  logic receiving, accept;
  logic both_eos, open_fell, close_now;
  logic close_request, request_bad, request_late;

  assign receiving = receiving_state && !judged_stale;
  assign accept    = receiving && judged_match;
  assign push      = accept && is_data;
  assign both_eos  = accept && is_eos && eos_seen[!judged_link];
  assign open_fell = receiving_state && armed && !fill_open;
  assign close_now = both_eos || (receiving && judged_later) || open_fell;

  // Expected word count by shift and add. A new round starts from registered
  // copies every eight cycles, so the product follows eos_rows within 16
  // cycles. A MULT18X18D in its place was the slowest path of the unit.
  logic [22:0] product, partial, addend;
  logic [6:0]  multiplier;
  logic [2:0]  step;
  logic [4:0]  close_wait;

  always_ff @(posedge clk or posedge rst)
    if (rst) step <= '0;
    else     step <= step + 1'b1;

  always_ff @(posedge clk)
    if (step == '0) begin
      product    <= partial;
      partial    <= '0;
      addend     <= 23'(eos_rows[0]);
      multiplier <= words_per_row;
    end else begin
      if (multiplier[0]) partial <= partial + addend;
      addend     <= addend << 1;
      multiplier <= multiplier >> 1;
    end

  // Address sums
  // Every word written adds its half address to one sum and the count before
  // it to the other, so a fill of N words at their own places ends with both
  // at N(N-1)/2. Each 40-bit sum is a 20-bit low part and a high part that
  // takes the low part's carry a cycle later, so no adder is wider than 20 bits.
  logic        pushed;
  logic [19:0] pushed_addr, pushed_count;
  logic [19:0] addr_sum_low, addr_sum_high, count_sum_low, count_sum_high;
  logic        addr_carry, count_carry;
  logic        low_equal, high_equal, sums_match;

  always_ff @(posedge clk) begin
    pushed_addr  <= judged_addr;
    pushed_count <= words_written[19:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pushed         <= 1'b0;
      addr_sum_low   <= '0;
      addr_sum_high  <= '0;
      addr_carry     <= 1'b0;
      count_sum_low  <= '0;
      count_sum_high <= '0;
      count_carry    <= 1'b0;
    end else if (fill_start) begin
      pushed         <= 1'b0;
      addr_sum_low   <= '0;
      addr_sum_high  <= '0;
      addr_carry     <= 1'b0;
      count_sum_low  <= '0;
      count_sum_high <= '0;
      count_carry    <= 1'b0;
    end else begin
      pushed <= push;

      if (pushed) begin
        {addr_carry, addr_sum_low}   <= 21'(addr_sum_low) + 21'(pushed_addr);
        {count_carry, count_sum_low} <= 21'(count_sum_low) + 21'(pushed_count);
      end else begin
        addr_carry  <= 1'b0;
        count_carry <= 1'b0;
      end

      addr_sum_high  <= addr_sum_high + 20'(addr_carry);
      count_sum_high <= count_sum_high + 20'(count_carry);
    end

  always_ff @(posedge clk) begin
    low_equal  <= addr_sum_low == count_sum_low;
    high_equal <= addr_sum_high == count_sum_high;
    sums_match <= low_equal && high_equal;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= FILL_IDLE;
      receiving_state <= 1'b0;
      closing         <= 1'b0;
      close_bad     <= 1'b0;
      armed         <= 1'b0;
      err_seen      <= 1'b0;
      stripe_valid  <= 1'b0;
      late_stripe   <= 1'b0;
      overflow      <= 1'b0;
      fill_stripe   <= '0;
      min_stripe    <= '0;
      half          <= 1'b0;
      words_per_row <= '0;
      words_written <= '0;
      dropped_words <= '0;
      tiles_ok      <= '0;
      crc_errors    <= '0;
      link_errors   <= '0;
      eos_seen      <= '0;
      eos_crc_ok    <= '0;
      eos_tiles     <= '0;
      eos_rows      <= '0;
      peak_level    <= '0;
      geometry_bad  <= 1'b0;
      column_bad    <= 1'b0;
      row_end_max   <= '0;
      rows_over     <= 1'b0;
      close_wait    <= '0;
      close_request <= 1'b0;
      request_bad   <= 1'b0;
      request_late  <= 1'b0;
      checks_ok     <= 1'b0;
      tiles_match   <= '0;
      rows_match    <= 1'b0;
      words_match   <= 1'b0;
      clean         <= 1'b0;
    end else if (fill_start) begin
      state           <= FILL_OPEN;
      receiving_state <= 1'b1;
      close_request   <= 1'b0;
      closing         <= 1'b0;
      close_bad     <= 1'b0;
      armed         <= fill_open;
      err_seen      <= 1'b0;
      stripe_valid  <= 1'b0;
      late_stripe   <= 1'b0;
      overflow      <= 1'b0;
      min_stripe    <= fill_min_stripe;
      half          <= fill_half;
      words_per_row <= stripe_words;
      words_written <= '0;
      dropped_words <= '0;
      tiles_ok      <= '0;
      crc_errors    <= '0;
      link_errors   <= '0;
      eos_seen      <= '0;
      eos_crc_ok    <= '0;
      eos_tiles     <= '0;
      eos_rows      <= '0;
      peak_level    <= '0;
      geometry_bad  <= 1'b0;
      column_bad    <= 1'b0;
      row_end_max   <= '0;
    end else begin
      // A fall of fill_open counts only after it was seen high in this fill,
      // so a fill_start that comes ahead of fill_open cannot close at once.
      if (fill_open) armed <= 1'b1;

      // first stripe number at or above the minimum
      if (accept && !stripe_valid) begin
        stripe_valid <= 1'b1;
        fill_stripe  <= judged_number;
      end

      // counters
      if (push) words_written <= words_written + 1'b1;
      if (is_data && !push) dropped_words <= dropped_words + 1'b1;
      if (is_err && receiving) err_seen <= 1'b1;
      for (int link = 0; link < 2; link++) begin
        if (receiving_state && tile_new[link] && judged_crc_ok)  tiles_ok[link]   <= tiles_ok[link] + 1'b1;
        if (receiving_state && tile_new[link] && !judged_crc_ok) crc_errors[link] <= crc_errors[link] + 1'b1;
        if (is_err && judged_link == 1'(link)) link_errors[link] <= link_errors[link] + 1'b1;
        if (receiving_state && eos_new[link] && !eos_seen[link]) begin
          eos_seen[link]   <= 1'b1;
          eos_crc_ok[link] <= judged_crc_ok;
          eos_tiles[link]  <= judged_tiles;
          eos_rows[link]   <= judged_rows;
        end
      end

      // tile bounds
      if (receiving_state && tile_new != '0) begin
        if (judged_column_over) column_bad <= 1'b1;
        if (judged_row_end > row_end_max) row_end_max <= judged_row_end;
      end

      // write FIFO watch
      if (level_high >= 10'd512 && state == FILL_OPEN) overflow <= 1'b1;
      if (level_high > peak_level) peak_level <= level_high;

      // Reception stops at once when it closes. The rest follows a cycle
      // later, which keeps close_now off the wide enables.
      if (close_now) receiving_state <= 1'b0;
      close_request <= close_now;
      request_bad   <= !both_eos;
      request_late  <= receiving && judged_later;

      if (close_request) begin
        closing      <= 1'b1;
        close_bad    <= request_bad;
        late_stripe  <= request_late;
        close_wait   <= 5'd20;
      end else if (closing) begin
        if (close_wait != '0) close_wait <= close_wait - 1'b1;

        // The last push came before close_request, so the lagging count
        // has taken it by the time close_wait runs out.
        if (close_wait == '0 && queue_count == '0 && !acc_busy) begin
          closing <= 1'b0;
          if (checks_ok) state <= FILL_COMPLETE;
          else           state <= FILL_INCOMPLETE;
          if (rows_over || (words_match && !sums_match)) geometry_bad <= 1'b1;
        end
      end

      if (column_bad) geometry_bad <= 1'b1;

      // Registered checks. Counted from the closing word, checks_ok settles in
      // 19 cycles and the address sums in five, inside the 22 that close_wait
      // gives.
      tiles_match <= {eos_tiles[1] == 32'(tiles_ok[1]), eos_tiles[0] == 32'(tiles_ok[0])};
      rows_match  <= eos_rows[0] == eos_rows[1];
      words_match <= 23'(words_written) == product && words_written[23] == 1'b0;
      clean       <= !close_bad && !err_seen && !overflow && eos_crc_ok == 2'b11 && crc_errors == '0;
      checks_ok   <= clean && tiles_match == 2'b11 && rows_match && words_match;
      rows_over   <= (eos_seen[0] && row_end_max > 17'(eos_rows[0])) ||
                     (eos_seen[1] && row_end_max > 17'(eos_rows[1]));
    end

  // write queue push

  // The arbiter writes queue_entry into the free slot at queue_wr every
  // cycle, so a push only moves the pointer. Each slice of the queue has its
  // own copy of the pointer, so that no flop drives the write address of
  // every RAM cell of the queue.
  always_ff @(posedge clk or posedge rst)
    if (rst) queue_push <= 1'b0;
    else     queue_push <= push;

  for (genvar q = 0; q < WRITE_QUEUE_SLICES; q++) begin : g_queue_wr
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst)       queue_wr[q] <= '0;
      else if (push) queue_wr[q] <= queue_wr[q] + 1'b1;
  end

  assign queue_entry = {half, judged_addr, judged_data};

  // Write pending, registered for the arbiter. It covers the next cycle's
  // queue_push, word_valid and judged_valid, sees a write FIFO's new data
  // one cycle late, and can stay high one cycle after the last word.
  always_ff @(posedge clk or posedge rst)
    if (rst) write_pending <= 1'b0;
    else     write_pending <= judged_valid || word_valid || wf_empty != 2'b11;

  // signature words
  assign acc_push   = push;
  assign acc_half   = half;
  assign acc_row    = judged_row;
  assign acc_column = judged_column;
  assign acc_data   = judged_data;

  // status

  always_comb begin
    status.state         = state;
    status.stripe_valid  = stripe_valid;
    status.stripe        = fill_stripe;
    status.late_stripe   = late_stripe;
    status.words_written = words_written;
    status.dropped_words = dropped_words;
    status.tiles_ok      = tiles_ok;
    status.crc_errors    = crc_errors;
    status.link_errors   = link_errors;
    status.eos_seen      = eos_seen;
    status.eos_crc_ok    = eos_crc_ok;
    status.eos_tiles     = eos_tiles;
    status.eos_rows      = eos_rows;
    status.geometry_bad  = geometry_bad;
    status.overflow      = overflow;
    status.peak_level    = peak_level;
  end

endmodule
