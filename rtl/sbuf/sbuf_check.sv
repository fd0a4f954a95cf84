// Row signatures of the stripe buffer. Every word that sbuf_rx pushes adds
// CRC-8(column, data) * alpha^column into its row's entry of the fill half's
// store, by a read-modify-write that forwards the last five results, so any
// order of rows accumulates one word a cycle. Every row word read back for the
// exposure goes through the same signature, and on the row's last word we
// compare the row's sum with the exposure half's entry. A store is cleared in
// bulk, all 16 blocks at once, when its half is no longer read or is filled
// afresh, and the fill waits while its store clears.
module sbuf_check import slm_pkg::*, sbuf_pkg::*; (
  input  logic                 clk,
  input  logic                 rst,

  // fill words, in the cycle of sbuf_rx's push
  input  logic                 acc_push,
  input  logic                 acc_half,
  input  logic [14:0]          acc_row,
  input  logic [5:0]           acc_column,
  input  logic [WORD_BITS-1:0] acc_data,
  output logic                 acc_busy,
  output logic [1:0]           store_busy,

  input  logic                 fill_start,
  input  logic                 fill_half,
  input  logic                 expo_start,
  input  logic                 expo_half,
  input  logic                 expo_stop,
  input  logic                 expo_stop_half,
  input  logic                 expo_busy,

  // captured row words
  input  logic [14:0]          read_row,     // row of the word captured next
  input  logic                 word_valid,
  input  logic                 word_zero,
  input  logic                 word_last,
  input  logic [14:0]          word_row,
  input  logic [5:0]           word_column,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic                 flush,
  output logic                 bad,

  input  logic                 check_ack,
  output sbuf_check_status_t   status
);

  localparam int CLEAR_LAST = 2047;

  // store state
  logic [1:0] dirty, clear_request, clearing, clear_begin, clear_begun, clear_start, kill, touched;
  logic [1:0][10:0] clear_addr;
  logic       check_half, expo_armed, expo_busy_q, expo_busy_q2, reading_done;

  // pushed words
  logic [2:0] p_valid;
  logic       p_half [3];
  logic [14:0] p_row [3];
  logic [7:0] acc_contrib;

  // The pushed word is copied first, which keeps the XOR trees' fanout off
  // sbuf_rx's judged registers.
  logic                 in_valid, in_half;
  logic [14:0]          in_row;
  logic [5:0]           in_column;
  logic [WORD_BITS-1:0] in_data;

  sbuf_signature u_fill_signature (
    .clk, .column(in_column), .data(in_data), .contrib(acc_contrib)
  );

  // clear requests

  // A request is registered, and one cycle later it wipes every
  // contribution of its half that is still on its way, since they all came
  // before it. Words pushed after that wait in the hold queue until the
  // clear is done. The exposure's busy flag is registered twice, which is
  // still ahead of the first store read of a new exposure.
  assign reading_done = expo_busy_q2 && !expo_busy_q && expo_armed;

  always_comb begin
    clear_begin = '0;
    for (int h = 0; h < 2; h++) begin
      touched[h] = dirty[h] || (acc_push && acc_half == 1'(h));
      if (fill_start && fill_half == 1'(h) && touched[h])     clear_begin[h] = 1'b1;
      if (expo_stop && expo_stop_half == 1'(h) && touched[h]) clear_begin[h] = 1'b1;
      if (reading_done && check_half == 1'(h) && touched[h])  clear_begin[h] = 1'b1;
    end
    kill = clear_begun;
    for (int h = 0; h < 2; h++)
      clear_start[h] = (clear_request[h] || clear_begun[h]) && !(expo_busy_q && check_half == 1'(h));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dirty         <= '0;
      clear_request <= 2'b11;
      clearing      <= '0;
      clear_addr    <= '0;
      check_half    <= 1'b0;
      expo_armed    <= 1'b0;
      expo_busy_q   <= 1'b0;
      expo_busy_q2  <= 1'b0;
      clear_begun   <= '0;
    end else begin
      expo_busy_q  <= expo_busy;
      expo_busy_q2 <= expo_busy_q;
      clear_begun  <= clear_begin;
      if (expo_start) begin
        check_half <= expo_half;
        expo_armed <= 1'b1;
      end else if (reading_done) begin
        expo_armed <= 1'b0;
      end

      for (int h = 0; h < 2; h++) begin
        if (clear_begun[h]) dirty[h] <= 1'b0;
        if (acc_push && acc_half == 1'(h) && !kill[h]) dirty[h] <= 1'b1;

        if (clear_start[h]) begin
          clear_request[h] <= 1'b0;
          clearing[h]      <= 1'b1;
          clear_addr[h]    <= '0;
        end else begin
          if (clear_begun[h]) clear_request[h] <= 1'b1;
          if (clearing[h]) begin
            clear_addr[h] <= clear_addr[h] + 1'b1;
            if (clear_addr[h] == 11'(CLEAR_LAST)) clearing[h] <= 1'b0;
          end
        end
      end
    end

  assign store_busy = clear_begun | clear_request | clearing;

  // signature pipeline of the pushed words

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid <= 1'b0;
      p_valid  <= '0;
    end else begin
      in_valid   <= acc_push && !kill[acc_half];
      p_valid[0] <= in_valid && !kill[in_half];
      p_valid[1] <= p_valid[0] && !kill[p_half[0]];
      p_valid[2] <= p_valid[1] && !kill[p_half[1]];
    end

  always_ff @(posedge clk) begin
    in_half   <= acc_half;
    in_row    <= acc_row;
    in_column <= acc_column;
    in_data   <= acc_data;
    p_half[0] <= in_half;
    p_row[0]  <= in_row;
    p_half[1] <= p_half[0];
    p_row[1]  <= p_row[0];
    p_half[2] <= p_half[1];
    p_row[2]  <= p_row[1];
  end

  // hold queue

  // Entries wait here while their store clears. After a request at most
  // three words are past sbuf_rx's allow, so four entries are enough.
  typedef struct packed {
    logic        half;
    logic [14:0] row;
    logic [7:0]  contrib;
  } entry_t;

  (* ram_style = "logic" *) entry_t hold [4];
  logic [3:0] hold_live, hold_half;
  logic [1:0] hold_wr, hold_rd;
  logic [2:0] hold_count;
  logic       hold_push, hold_valid, pop;
  entry_t     head;

  assign hold_push = p_valid[2] && !kill[p_half[2]];
  assign head      = hold[hold_rd];
  assign pop       = hold_valid && (!hold_live[hold_rd] || !store_busy[head.half]);

  entry_t arriving;

  always_comb begin
    arriving.half    = p_half[2];
    arriving.row     = p_row[2];
    arriving.contrib = acc_contrib;
  end

  always_ff @(posedge clk)
    if (hold_push) begin
      hold[hold_wr]      <= arriving;
      hold_half[hold_wr] <= p_half[2];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold_live  <= '0;
      hold_wr    <= '0;
      hold_rd    <= '0;
      hold_count <= '0;
      hold_valid <= 1'b0;
    end else begin
      for (int e = 0; e < 4; e++)
        if (kill[hold_half[e]]) hold_live[e] <= 1'b0;
      if (hold_push) begin
        hold_live[hold_wr] <= 1'b1;
        hold_wr            <= hold_wr + 1'b1;
      end
      if (pop) hold_rd <= hold_rd + 1'b1;
      hold_count <= hold_count + 3'(hold_push) - 3'(pop);
      hold_valid <= hold_push || hold_count > 3'(pop);
    end

  // pragma translate_off
  always_ff @(posedge clk)
    if (!rst && hold_push && hold_count == 3'd4 && !pop) $error("sbuf_check: hold queue overrun");
  // pragma translate_on

  // read-modify-write

  // The store address is registered at r[1], the block's output register
  // holds the entry at r[3], and the block select takes two stages, to r[5],
  // where the new sum is formed. A read misses the writes of the five entries
  // before it, so we take the newest of those to the same row in place of
  // the read.
  logic [6:1]  r_valid;
  logic        r_half [1:6];
  logic [14:0] r_row [1:6];
  logic [7:0]  r_contrib [1:6];
  logic [7:0]  w_value [1:5];
  logic [4:0]  forward, forward_early;
  logic [7:0]  acc_base, acc_new;
  logic [7:0]  read_data [2];

  // r[6] is the write stage, and w_value[1..5] its value and the four before
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      r_valid <= '0;
    end else begin
      r_valid[1] <= pop && hold_live[hold_rd] && !kill[head.half];
      for (int s = 2; s <= 6; s++) r_valid[s] <= r_valid[s-1] && !kill[r_half[s-1]];
    end

  logic [3:2]  w_valid;
  logic        w_half [2:3];
  logic [14:0] w_row [2:3];

  always_ff @(posedge clk or posedge rst)
    if (rst) w_valid <= '0;
    else begin
      w_valid[2] <= r_valid[6] && !kill[r_half[6]];
      w_valid[3] <= w_valid[2] && !kill[w_half[2]];
    end

  always_ff @(posedge clk) begin
    r_half[1]    <= head.half;
    r_row[1]     <= head.row;
    r_contrib[1] <= head.contrib;
    for (int s = 2; s <= 6; s++) begin
      r_half[s]    <= r_half[s-1];
      r_row[s]     <= r_row[s-1];
      r_contrib[s] <= r_contrib[s-1];
    end
    w_half[2] <= r_half[6];
    w_row[2]  <= r_row[6];
    w_half[3] <= w_half[2];
    w_row[3]  <= w_row[2];

    // Row compares two stages ahead of their use. Both sides move on
    // together, and a kill takes a whole half, so the flags stay right.
    forward_early[0] <= r_valid[4] && {r_half[4], r_row[4]} == {r_half[3], r_row[3]};
    forward_early[1] <= r_valid[5] && {r_half[5], r_row[5]} == {r_half[3], r_row[3]};
    forward_early[2] <= r_valid[6] && {r_half[6], r_row[6]} == {r_half[3], r_row[3]};
    forward_early[3] <= w_valid[2] && {w_half[2], w_row[2]} == {r_half[3], r_row[3]};
    forward_early[4] <= w_valid[3] && {w_half[3], w_row[3]} == {r_half[3], r_row[3]};
    forward          <= forward_early;

    w_value[1] <= acc_new;
    for (int s = 2; s <= 5; s++) w_value[s] <= w_value[s-1];
  end

  always_comb begin
    if      (forward[0]) acc_base = w_value[1];
    else if (forward[1]) acc_base = w_value[2];
    else if (forward[2]) acc_base = w_value[3];
    else if (forward[3]) acc_base = w_value[4];
    else if (forward[4]) acc_base = w_value[5];
    else                 acc_base = read_data[r_half[5]];
    acc_new = acc_base ^ r_contrib[5];
  end

  // row check

  logic [7:0]  word_contrib, row_sum;
  logic [2:0]  c_valid, c_first, c_last, c_zero;
  logic        sum_valid, sum_last, sum_zero;
  logic [14:0] check_row;

  sbuf_signature u_check_signature (
    .clk, .column(word_column), .data(word_data), .contrib(word_contrib)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      c_valid   <= '0;
      sum_valid <= 1'b0;
    end else begin
      c_valid[0] <= word_valid && !flush;
      c_valid[1] <= c_valid[0] && !flush;
      c_valid[2] <= c_valid[1] && !flush;
      sum_valid  <= c_valid[2] && !flush;
    end

  always_ff @(posedge clk) begin
    c_first[0] <= word_column == '0;
    c_last[0]  <= word_last;
    c_zero[0]  <= word_zero;
    for (int s = 1; s < 3; s++) begin
      c_first[s] <= c_first[s-1];
      c_last[s]  <= c_last[s-1];
      c_zero[s]  <= c_zero[s-1];
    end
    if (c_valid[2]) row_sum <= (c_first[2] ? 8'h00 : row_sum) ^ word_contrib;
    sum_last <= c_last[2];
    sum_zero <= c_zero[2];
  end

  assign check_row = read_row;

  // The entry read for a word is in read_data when its sum is
  always_ff @(posedge clk or posedge rst)
    if (rst) bad <= 1'b0;
    else     bad <= sum_valid && !flush && sum_last && !sum_zero && row_sum != read_data[check_half];

  // The row of the failure travels with the flag
  logic [14:0] fail_row [5];
  logic [15:0] errors;
  logic        first_valid, first_half;
  logic [14:0] first_row;
  logic [1:0]  ack_seq;

  always_ff @(posedge clk) begin
    fail_row[0] <= word_row;
    for (int s = 1; s < 5; s++) fail_row[s] <= fail_row[s-1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      errors      <= '0;
      first_valid <= 1'b0;
      first_half  <= 1'b0;
      first_row   <= '0;
      ack_seq     <= '0;
    end else begin
      if (bad) errors <= errors + 1'b1;
      if (check_ack) begin
        first_valid <= 1'b0;
        ack_seq     <= ack_seq + 1'b1;
      end
      if (bad && (!first_valid || check_ack)) begin
        first_valid <= 1'b1;
        first_half  <= check_half;
        first_row   <= fail_row[4];
      end
    end

  always_comb begin
    status.errors      = errors;
    status.first_valid = first_valid;
    status.first_half  = first_half;
    status.first_row   = first_row;
    status.ack_seq     = ack_seq;
    status.clearing    = store_busy;
  end

  // stores

  // Each store is 16 blocks of 2,048 x 9, one entry a word, so the read side
  // selects a block and no byte lane. The read address is registered in
  // front of the blocks, which sit across the die from most of the
  // controller. It follows the head of the hold queue whether or not the
  // head leaves, which keeps the pop decision off this path. The row check
  // reads the other half.
  logic [14:0] read_addr [2];
  logic [14:0] read_addr_d1 [2];
  logic [14:0] read_addr_d2 [2];
  logic [1:0]  read_addr_d3 [2];

  for (genvar h = 0; h < 2; h++) begin : g_store
    logic [15:0][8:0] block_data;
    logic [15:0]      block_we;
    logic [10:0]      write_addr;
    logic [8:0]       write_data;

    always_ff @(posedge clk) begin
      read_addr[h]    <= hold_valid && head.half == 1'(h) ? head.row : check_row;
      read_addr_d1[h] <= read_addr[h];
      read_addr_d2[h] <= read_addr_d1[h];
      read_addr_d3[h] <= read_addr_d2[h][14:13];
    end

    // The write port is driven from registers, loaded in the stage before
    // the write, so each clear write comes one cycle after its count.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        block_we <= '0;
      end else begin
        block_we <= '0;
        if (clearing[h])                                            block_we <= '1;
        else if (r_valid[5] && r_half[5] == 1'(h) && !kill[h])      block_we[r_row[5][14:11]] <= 1'b1;
      end

    always_ff @(posedge clk) begin
      write_addr <= clearing[h] ? clear_addr[h] : r_row[5][10:0];
      write_data <= clearing[h] ? '0 : {1'b0, acc_new};
    end

    for (genvar b = 0; b < 16; b++) begin : g_block
      sbuf_store_ebr u_ebr (
        .clk, .wr_en(block_we[b]), .wr_addr(write_addr), .wr_data(write_data),
        .rd_addr(read_addr[h][10:0]), .rd_data(block_data[b])
      );
    end

    // Block select in two stages, four blocks first. Each group of four has
    // its own copy of the select, since the blocks are spread over the die.
    logic [3:0][7:0] group_data;
    logic [3:0][8:0] group_word;

    for (genvar g = 0; g < 4; g++) begin : g_group
      (* keep *) logic [1:0] group_select;

      assign group_word[g] = block_data[4*g + int'(group_select)];

      always_ff @(posedge clk) begin
        group_select  <= read_addr_d1[h][12:11];
        group_data[g] <= group_word[g][7:0];
      end
    end

    always_ff @(posedge clk)
      read_data[h] <= group_data[read_addr_d3[h]];
  end

  // fill side busy, for the close of the fill
  always_ff @(posedge clk or posedge rst)
    if (rst) acc_busy <= 1'b0;
    else     acc_busy <= acc_push || in_valid || p_valid != '0 || hold_count != '0 || r_valid != '0;

endmodule

// CRC-8 (0x2F, initial value 0) over column[5:0] then data[107:0], first bit
// first, multiplied by alpha^column in GF(2^8) mod 0x11D. Three stages: the
// CRC in two halves of at most two LUT levels each, with the column's 8 x 8
// matrix looked up beside it, then the product.
module sbuf_signature import slm_pkg::*; (
  input  logic                 clk,
  input  logic [5:0]           column,
  input  logic [WORD_BITS-1:0] data,
  output logic [7:0]           contrib
);

  localparam int IN_BITS = 6 + WORD_BITS;
  localparam int GROUPS  = 8;

  // Mask row j marks the input bits that output bit j of the CRC depends on
  function automatic logic [8*128-1:0] crc_masks();
    logic [8*128-1:0] masks;
    logic [7:0]       crc;
    logic             feedback;
    masks = '0;
    for (int k = 0; k < IN_BITS; k++) begin
      crc = 8'h00;
      for (int b = IN_BITS - 1; b >= 0; b--) begin
        feedback = crc[7] ^ (b == k);
        crc      = {crc[6:0], 1'b0};
        if (feedback) crc = crc ^ 8'h2F;
      end
      for (int j = 0; j < 8; j++) masks[128*j + k] = crc[j];
    end
    return masks;
  endfunction

  // Entry c holds the matrix of alpha^c, bit 8j+i for output j and input i
  function automatic logic [64*64-1:0] alpha_table();
    logic [64*64-1:0] table_bits;
    logic [8:0]       value;
    table_bits = '0;
    for (int c = 0; c < 64; c++)
      for (int i = 0; i < 8; i++) begin
        value = 9'(1) << i;
        for (int step = 0; step < c; step++) begin
          value = value << 1;
          if (value[8]) value = value ^ 9'h11D;
        end
        for (int j = 0; j < 8; j++) table_bits[64*c + 8*j + i] = value[j];
      end
    return table_bits;
  endfunction

  localparam logic [8*128-1:0] CRC_MASKS   = crc_masks();
  localparam logic [64*64-1:0] ALPHA_TABLE = alpha_table();

  logic [127:0]        bits;
  logic [8*GROUPS-1:0] partial;
  logic [5:0]          column_q;
  logic [7:0]          crc;
  logic [63:0]         matrix;

  assign bits = 128'({column, data});

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++)
      for (int g = 0; g < GROUPS; g++)
        partial[GROUPS*j + g] <= ^(bits[16*g +: 16] & CRC_MASKS[128*j + 16*g +: 16]);
    column_q <= column;

    for (int j = 0; j < 8; j++) crc[j] <= ^partial[GROUPS*j +: GROUPS];
    matrix <= ALPHA_TABLE[64*column_q +: 64];

    for (int j = 0; j < 8; j++) contrib[j] <= ^(crc & matrix[8*j +: 8]);
  end

endmodule

// One block of a signature store: 2,048 x 9 written on port A and read on
// port B through its output register.
module sbuf_store_ebr (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [10:0] wr_addr,
  input  logic [8:0]  wr_data,
  input  logic [10:0] rd_addr,
  output logic [8:0]  rd_data
);

  logic [8:0]  din, dout;
  logic [10:0] wa, ra;

  assign din     = wr_data;
  assign wa      = wr_addr;
  assign ra      = rd_addr;
  assign rd_data = dout;

  // In the x9 mode the address sits on AD13 to AD3 and the data on bits 8 to 0
  DP16KD #(
    .DATA_WIDTH_A(9), .DATA_WIDTH_B(9),
    .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("AUTO")
  ) u_ebr (
    .CLKA(clk), .CEA(wr_en), .WEA(1'b1), .OCEA(1'b0), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0),
    .ADA3(wa[0]), .ADA4(wa[1]), .ADA5(wa[2]), .ADA6(wa[3]), .ADA7(wa[4]), .ADA8(wa[5]),
    .ADA9(wa[6]), .ADA10(wa[7]), .ADA11(wa[8]), .ADA12(wa[9]), .ADA13(wa[10]),
    .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]), .DIA5(din[5]),
    .DIA6(din[6]), .DIA7(din[7]), .DIA8(din[8]), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0),
    .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0),
    .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .CLKB(clk), .CEB(1'b1), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0),
    .ADB3(ra[0]), .ADB4(ra[1]), .ADB5(ra[2]), .ADB6(ra[3]), .ADB7(ra[4]), .ADB8(ra[5]),
    .ADB9(ra[6]), .ADB10(ra[7]), .ADB11(ra[8]), .ADB12(ra[9]), .ADB13(ra[10]),
    .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
    .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
    .DOB0(dout[0]), .DOB1(dout[1]), .DOB2(dout[2]), .DOB3(dout[3]), .DOB4(dout[4]), .DOB5(dout[5]),
    .DOB6(dout[6]), .DOB7(dout[7]), .DOB8(dout[8]), .DOB9(), .DOB10(), .DOB11(), .DOB12(), .DOB13(),
    .DOB14(), .DOB15(), .DOB16(), .DOB17()
  );

endmodule
