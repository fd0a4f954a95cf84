// Packet deframer and write-port stage of one input link.
// Deskewed slots of five bytes arrive here, the first two carrying the
// header. The body is cut into 14-byte words from a window of the last four
// slots, and each word leaves at once with its stripe address while the CRC
// runs over every packet byte. A tile's result word also says whether its
// columns pass STRIPE_WORDS and where its rows end, both taken from the header.
// Results, link errors and notices of words dropped at a full FIFO share one
// output register, so they keep their order.
module rx_deframe import slm_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  logic [6:0]      stripe_words,

  input  logic            start,
  input  logic            start_eos,
  input  logic            slot_valid,
  input  logic [4:0][9:0] slot,          // {error, k, data} a pair
  input  logic [4:0]      slot_flag,     // error or k
  input  logic            lost,
  output logic            take,
  output logic            close,

  output logic            wr_en,
  output rx_word_t        wr_word,
  input  logic            wr_full,

  output logic            tile_done,
  output logic            eos_done,
  output logic            crc_failed,
  output logic            word_dropped
);

  import crc32_pkg::*;

  // RX_ERR causes, in the low bits of spare
  localparam logic [3:0] CAUSE_DECODE = 4'b0001;
  localparam logic [3:0] CAUSE_DESKEW = 4'b0010;
  localparam logic [3:0] CAUSE_KCODE  = 4'b0100;
  localparam logic [3:0] CAUSE_DROP   = 4'b1000;

  // Register value after the packet, its CRC and 0..4 zeroed pad bytes
  localparam logic [5*32-1:0] CHECK = {
    crc32_next(CRC32_RESIDUE, '0, 4),
    crc32_next(CRC32_RESIDUE, '0, 3),
    crc32_next(CRC32_RESIDUE, '0, 2),
    crc32_next(CRC32_RESIDUE, '0, 1),
    CRC32_RESIDUE
  };

  typedef enum logic [1:0] {IDLE, HEAD0, HEAD1, BODY} state_e;

  state_e state;
  logic   is_eos;

  // slot fields
  logic [4:0][7:0] slot_byte;
  logic [4:0]      slot_k, slot_error;

  for (genvar p = 0; p < 5; p++) begin : g_slot
    assign slot_byte[p]  = slot[p][7:0];
    assign slot_k[p]     = slot[p][8];
    assign slot_error[p] = slot[p][9];
  end

  // header
  logic [15:0] stripe, first_row, rows, tile_number;
  logic [7:0]  first_col, width;
  logic [8:0]  column_end;
  logic        column_over;
  logic [16:0] row_end;

  // body position
  logic [3:0]  need;              // bytes still missing from the current word or CRC
  logic        in_words;
  logic [7:0]  cols_left;
  logic [15:0] rows_left, word_count;
  logic        last_col, last_row, last_word;
  logic        word_ends, crc_ends;
  logic [4:0]  in_packet_bytes;

  logic        packet_ends;

  assign packet_ends = crc_ends || (word_ends && last_word && need == 4'd1);

  // start address, first_row*stripe_words + first_col, by shift and add
  logic [19:0] row_addr, word_addr, multiplicand, row_sum;
  logic [14:0] word_row;
  logic [5:0]  word_column;
  logic [6:0]  multiplier;
  logic        multiplying, word_wait;

  assign row_sum = row_addr + (!multiplying ? 20'(stripe_words) : multiplier[0] ? multiplicand : 20'd0);

  // output stage requests
  logic           entry_valid, entry_notice;
  rx_word_t       entry;
  logic           final_due, final_wait, final_settle, final_pending, final_busy;
  logic           error_pending, notice_pending, notice_ready;
  logic [2:0]     pads, pads_plan;
  logic [3:0]     error_cause, notice_cause;
  logic [15:0]    notice_count, notice_stripe;
  logic           notice_load, final_load, error_load;

  // notice_ready is notice_pending with the FIFO not full in the last cycle.
  // A data word goes first, and the notice follows it.
  logic took_data;

  assign notice_load = notice_ready && !took_data;
  assign final_load  = final_pending && !notice_load && !took_data;
  assign error_load  = error_pending && !notice_load && !took_data && !final_due && !final_busy;

  logic notice_ready_next;

  // Slot acceptance. A slot is taken on registered conditions alone, so take
  // can drive every enable. A bad slot is taken too, and only the few
  // registers that must ignore it look at bad.
  logic       bad, accept, abort;
  logic [3:0] bad_cause;

  // slot_valid implies a packet state, since the deskew drops its slot on close and lost.
  // Entries never hold a slot back. A data word comes at most every other
  // cycle and goes first, so a waiting entry follows within a few cycles.
  assign take      = slot_valid && !lost && !word_wait;
  assign bad       = |(slot_flag & in_packet_bytes);
  assign bad_cause = (|(slot_error & in_packet_bytes) ? CAUSE_DECODE : 4'h0) |
                     (|(slot_k & ~slot_error & in_packet_bytes) ? CAUSE_KCODE : 4'h0);
  assign accept    = take && !bad;
  assign abort     = take && bad;
  assign close     = take && (bad || packet_ends);

  // word window, oldest slot first
  logic [2:0][39:0] previous;
  logic [159:0]     window;
  logic [111:0]     word_bytes;
  logic [WORD_BITS-1:0] word_data;

  assign window = {slot_byte, previous[2], previous[1], previous[0]};

  // A word ending at byte e of the slot starts at window byte e+2. It is cut
  // in every cycle and registered, so that in the cycle after take the
  // register holds the word of the taken slot.
  always_comb begin
    word_bytes = '0;
    for (int e = 0; e < 5; e++)
      if (need == 4'(e + 1)) word_bytes |= window[8 * (e + 2) +: 112];
  end

  always_ff @(posedge clk)
    word_data <= word_bytes[WORD_BITS-1:0];

  // CRC over the packet bytes, pads zeroed
  localparam int                             DATA_ROW  = 8 * CRC32_MAX_BYTES;
  localparam logic [32*32-1:0]               CRC_STATE = crc32_state_masks(5);
  localparam logic [32*8*CRC32_MAX_BYTES-1:0] CRC_DATA  = crc32_data_masks(5);

  logic [31:0] crc, crc_data, crc_state;
  logic [39:0] crc_bytes;
  logic        took_again;

  // The window, the CRC, the header fields and the word counters are updated
  // in the cycle after take, from the slot register, which holds the taken
  // slot for one more cycle. The next take comes a cycle later at the
  // earliest, so it sees them updated, and take keeps a small fanout.
  logic       took, took_head0, took_head1, took_word;
  logic [4:0] took_bytes;

  // The CRC step is split in its data and state halves, each registered,
  // which is possible because a slot is taken at most every other cycle. The
  // state half is formed in every cycle, and the CRC has not changed in the
  // cycle before its update.
  always_comb
    for (int p = 0; p < 5; p++)
      crc_bytes[8*p +: 8] = took_bytes[p] ? slot_byte[p] : 8'h00;

  // The first header slot's step starts from the initial value in place of
  // crc, because crc still holds the last packet's value for its compare
  // while the next packet begins.
  localparam logic [31:0] CRC_INIT_STATE = crc32_next(CRC32_INIT, '0, 5);

  always_ff @(posedge clk)
    if (took_head0) crc_state <= CRC_INIT_STATE;
    else            for (int j = 0; j < 32; j++) crc_state[j] <= ^(crc & CRC_STATE[32*j +: 32]);

  always_ff @(posedge clk)
    if (took)
      for (int j = 0; j < 32; j++) crc_data[j] <= ^(crc_bytes & CRC_DATA[DATA_ROW*j +: 40]);

  // Next state, worked out in every cycle from registers as if the slot were
  // taken, registered, and applied in the cycle after take. Nothing else
  // changes those registers in between, and the next take comes a cycle
  // later. The second header slot's outcome depends on the slot itself, so
  // it is chosen at the apply step from has_words.
  state_e      taken_state, plan_state, next_state;
  logic [3:0]  taken_need, plan_need, next_need;
  logic        taken_in_words, plan_in_words, next_in_words;
  logic        taken_word_ends, plan_word_ends, next_word_ends;
  logic        taken_crc_ends, plan_crc_ends, next_crc_ends;
  logic [4:0]  taken_bytes, plan_bytes, next_bytes;
  logic        has_words, took_bad;

  // has_words follows the slot register a cycle late, which is in time for
  // the cycle after the second header slot is taken
  always_ff @(posedge clk)
    has_words <= !is_eos && width != 8'd0 && {slot_byte[2], slot_byte[1]} != 16'd0;

  always_comb begin
    taken_state    = state;
    taken_need     = need;
    taken_in_words = in_words;
    case (state)
      HEAD0: taken_state = HEAD1;
      BODY:
        if (packet_ends)    taken_state = IDLE;
        else if (!word_ends) taken_need = need - 4'd5;
        else if (last_word) {taken_in_words, taken_need} = {1'b0, need - 4'd1};
        else                taken_need = need + 4'd9;
      default: ;
    endcase

    taken_word_ends = taken_state == BODY && taken_in_words && taken_need <= 4'd5;
    taken_crc_ends  = taken_state == BODY && !taken_in_words;
    for (int p = 0; p < 5; p++)
      taken_bytes[p] = !taken_crc_ends || 4'(p) < taken_need;
  end

  always_ff @(posedge clk) begin
    plan_state     <= taken_state;
    plan_need      <= taken_need;
    plan_in_words  <= taken_in_words;
    plan_word_ends <= taken_word_ends;
    plan_crc_ends  <= taken_crc_ends;
    plan_bytes     <= taken_bytes;
  end

  // apply step
  always_comb
    if (state == HEAD1) begin
      next_state     = BODY;
      next_in_words  = has_words;
      next_need      = has_words ? 4'd14 : 4'd4;
      next_word_ends = 1'b0;
      next_crc_ends  = !has_words;
      next_bytes     = {has_words, 4'b1111};
    end else begin
      next_state     = plan_state;
      next_in_words  = plan_in_words;
      next_need      = plan_need;
      next_word_ends = plan_word_ends;
      next_crc_ends  = plan_crc_ends;
      next_bytes     = plan_bytes;
    end

  // A word may not end while the start address is still being multiplied,
  // except in the cycle of the last step, whose sum is in word_addr when the
  // word is loaded. The wait is kept in one register made from the next
  // values of both.
  logic restart, word_ends_next, multiplying_next, multiplying_on;

  assign restart = lost || start || (took && took_bad);

  always_comb begin
    word_ends_next = restart ? 1'b0 : took ? next_word_ends : word_ends;
    if (took_head1)       multiplying_next = stripe_words != 7'd0;
    else if (multiplying) multiplying_next = multiplier[6:1] != 6'd0;
    else                  multiplying_next = 1'b0;
    if (took_head1)       multiplying_on = stripe_words[6:1] != 6'd0;
    else if (multiplying) multiplying_on = multiplier[6:2] != 5'd0;
    else                  multiplying_on = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= IDLE;
      in_words        <= 1'b0;
      need            <= 4'd0;
      word_ends       <= 1'b0;
      crc_ends        <= 1'b0;
      in_packet_bytes <= '1;
      multiplying     <= 1'b0;
      word_wait       <= 1'b0;
      took_bad        <= 1'b0;
    end else begin
      took_bad    <= take && bad;
      word_ends   <= word_ends_next;
      multiplying <= multiplying_next;
      word_wait   <= word_ends_next && multiplying_on;

      if (restart) begin
        if (start) state <= HEAD0;
        else       state <= IDLE;
        crc_ends        <= 1'b0;
        in_packet_bytes <= '1;
      end else if (took) begin
        state           <= next_state;
        in_words        <= next_in_words;
        need            <= next_need;
        crc_ends        <= next_crc_ends;
        in_packet_bytes <= next_bytes;
      end
    end

  // The stripe number goes into error words too, so it has a reset value.
  always_ff @(posedge clk or posedge rst)
    if (rst)                  stripe <= '0;
    else if (took_head0 && !took_bad) stripe <= {slot_byte[1], slot_byte[0]};

  // packet walk
  always_ff @(posedge clk) begin
    took_head0      <= take && state == HEAD0;
    took_head1      <= take && state == HEAD1;
    took_word       <= take && word_ends;
    took_bytes <= in_packet_bytes;

    if (took) previous <= {slot_byte, previous[2:1]};

    if (took_again) crc <= crc_state ^ crc_data;

    // The next packet can begin in the cycle after a close, and its first
    // header slot is applied five cycles after the close at the earliest. A
    // result is loaded four or five cycles after the close (one late behind a
    // notice), so is_eos and the header fields still hold the closed packet.
    if (took_head0) is_eos <= start_eos;

    if (took_head0) begin
      first_col       <= slot_byte[2];
      width           <= slot_byte[3];
      first_row[7:0]  <= slot_byte[4];
      column_end      <= 9'(slot_byte[2]) + 9'(slot_byte[3]);
    end

    // tile bounds, with the STRIPE_WORDS that the start address uses
    if (took_head1) begin
      column_over <= column_end > 9'(stripe_words);
      row_end     <= 17'({slot_byte[0], first_row[7:0]}) + 17'({slot_byte[2], slot_byte[1]});
    end

    if (took_head1) begin
      first_row[15:8] <= slot_byte[0];
      rows            <= {slot_byte[2], slot_byte[1]};
      tile_number     <= {slot_byte[4], slot_byte[3]};
      rows_left       <= {slot_byte[2], slot_byte[1]};
      last_row        <= {slot_byte[2], slot_byte[1]} == 16'd1;
      cols_left       <= width;
      last_col        <= width == 8'd1;
      last_word       <= width == 8'd1 && {slot_byte[2], slot_byte[1]} == 16'd1;
      word_count      <= '0;
      multiplicand    <= 20'({slot_byte[0], first_row[7:0]});
      multiplier      <= stripe_words;
    end else if (multiplying) begin
      multiplicand <= multiplicand << 1;
      multiplier   <= multiplier >> 1;
    end

    if (took_word) begin
      word_count <= word_count + 1'b1;
      if (last_col) begin
        cols_left <= width;
        last_col  <= width == 8'd1;
        rows_left <= rows_left - 1'b1;
        last_row  <= rows_left == 16'd2;
        last_word <= width == 8'd1 && rows_left == 16'd2;
      end else begin
        cols_left <= cols_left - 1'b1;
        last_col  <= cols_left == 8'd2;
        last_word <= cols_left == 8'd2 && last_row;
      end
    end

    // one adder for the start address and the row steps, its operands from registers only
    if (took_head1) begin
      row_addr  <= 20'(first_col);
      word_addr <= 20'(first_col);
    end else if (multiplying || (took_word && last_col)) begin
      row_addr  <= row_sum;
      word_addr <= row_sum;
    end else if (took_word) begin
      word_addr <= word_addr + 1'b1;
    end

    // stripe row and column of the next word, for the row signatures
    if (took_head1) begin
      word_row    <= 15'({slot_byte[0], first_row[7:0]});
      word_column <= first_col[5:0];
    end else if (took_word && last_col) begin
      word_row    <= word_row + 1'b1;
      word_column <= first_col[5:0];
    end else if (took_word) begin
      word_column <= word_column + 1'b1;
    end

    pads_plan <= 3'(crc_ends ? 4'd5 - need : 4'd0);
    if (final_due) pads <= pads_plan;
  end

  // entries
  function automatic rx_word_t info_word(rx_kind_e kind, logic [15:0] stripe_number, logic crc_ok,
                                         logic [31:0] tile_count, logic [15:0] row_count,
                                         logic [15:0] words, logic over, logic [16:0] end_row,
                                         logic [3:0] cause);
    rx_info_t info;
    rx_word_t word;
    info.stripe      = stripe_number;
    info.crc_ok      = crc_ok;
    info.tiles       = tile_count;
    info.rows        = row_count;
    info.words       = words;
    info.column_over = over;
    info.row_end     = end_row;
    info.spare       = 66'(cause);
    word.kind        = kind;
    word.body        = info;
    return word;
  endfunction

  function automatic rx_word_t data_word(logic [15:0] stripe_number, logic [14:0] row, logic [5:0] column,
                                         logic [19:0] addr, logic [WORD_BITS-1:0] data);
    rx_data_t body;
    rx_word_t word;
    body.stripe = stripe_number;
    body.row    = row;
    body.column = column;
    body.addr   = addr;
    body.data   = data;
    word.kind   = RX_DATA;
    word.body   = body;
    return word;
  endfunction

  logic       crc_ok;
  logic       drop;
  rx_info_t   entry_info;

  assign entry_info = entry.body;
  logic [3:0] drop_cause;

  // notice_count + 1 is formed from the register alone, so that drop only
  // selects it and the adder's carry chain is off the drop path
  logic [15:0] notice_count_next;

  assign notice_count_next = notice_count + 16'd1;
  assign drop       = entry_valid && !entry_notice && (wr_full || notice_pending);
  assign drop_cause = CAUSE_DROP | (entry.kind == RX_ERR ? entry_info.spare[3:0] : 4'h0);

  // The CRC compare is registered, and the packet's end waits one cycle
  // more for it, to keep the pad select and the 32-bit compare off the
  // paths into the entry and crc_failed, which can sit far away.
  always_ff @(posedge clk)
    crc_ok <= crc == CHECK[32*pads +: 32];

  always_ff @(posedge clk) begin
    // An entry leaves in the cycle after it is loaded, so the register loads
    // every cycle and only entry_valid depends on take.
    if (notice_load)
      entry <= info_word(RX_ERR, drop ? entry_info.stripe : notice_stripe, 1'b0, '0, '0,
                         drop ? notice_count_next : notice_count, 1'b0, '0,
                         notice_cause | (drop ? drop_cause : 4'h0));
    else if (final_load)
      entry <= is_eos ? info_word(RX_EOS, stripe, crc_ok, {first_row, width, first_col}, rows, '0, 1'b0, '0, '0)
                      : info_word(RX_TILE, stripe, crc_ok, 32'(tile_number), rows, word_count,
                                  column_over, row_end, '0);
    else if (error_load)
      entry <= info_word(RX_ERR, stripe, 1'b0, '0, '0, '0, 1'b0, '0, error_cause);
    else
      entry <= data_word(stripe, word_row, word_column, word_addr, word_data);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_valid    <= 1'b0;
      entry_notice   <= 1'b0;
      took           <= 1'b0;
      took_data      <= 1'b0;
      final_due      <= 1'b0;
      final_wait     <= 1'b0;
      final_settle   <= 1'b0;
      took_again     <= 1'b0;
      final_pending  <= 1'b0;
      final_busy     <= 1'b0;
      error_pending  <= 1'b0;
      error_cause    <= '0;
      notice_pending <= 1'b0;
      notice_count   <= '0;
      notice_cause   <= '0;
      notice_stripe  <= '0;
      notice_ready   <= 1'b0;
      tile_done      <= 1'b0;
      eos_done       <= 1'b0;
      crc_failed     <= 1'b0;
      word_dropped   <= 1'b0;
    end else begin
      entry_valid  <= notice_load || final_load || error_load || took_data;
      entry_notice <= notice_load;

      took       <= take;
      took_again <= took;
      took_data  <= accept && word_ends;
      final_due  <= accept && packet_ends;
      final_wait   <= final_due;
      final_settle <= final_wait;
      if (final_settle)     final_pending <= 1'b1;
      else if (final_load)  final_pending <= 1'b0;
      final_busy <= final_due || final_wait || final_settle || (final_pending && !final_load);

      tile_done  <= final_load && !is_eos;
      eos_done   <= final_load && is_eos;
      crc_failed <= final_load && !crc_ok;

      if (abort || lost) begin
        error_pending <= 1'b1;
        error_cause   <= (error_load ? 4'h0 : error_cause) | (abort ? bad_cause : 4'h0) |
                         (lost ? CAUSE_DESKEW : 4'h0);
      end else if (error_load) begin
        error_pending <= 1'b0;
        error_cause   <= '0;
      end

      // drops and notices; a rejected notice goes back to pending
      word_dropped <= drop;
      notice_ready <= notice_ready_next;
      if (notice_load) begin
        notice_pending <= 1'b0;
        notice_count   <= '0;
        notice_cause   <= '0;
      end else if (drop) begin
        notice_pending <= 1'b1;
        notice_count   <= notice_count + 1'b1;
        notice_cause   <= notice_cause | drop_cause;
        notice_stripe  <= entry_info.stripe;
      end else if (entry_valid && entry_notice && wr_full) begin
        notice_pending <= 1'b1;
        notice_count   <= entry_info.words;
        notice_cause   <= entry_info.spare[3:0];
        notice_stripe  <= entry_info.stripe;
      end
    end

  assign notice_ready_next = !notice_load && !wr_full && (drop || notice_pending);

  assign wr_en   = entry_valid && (entry_notice || !notice_pending);
  assign wr_word = entry;

endmodule
