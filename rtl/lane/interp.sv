// Line-buffer ring, 2x2 fetch and bilinear interpolation for one lane.
// Every broadcast row is written into ring slot s mod 64, keeping the nine
// source words that cover the lane's 148-pixel window. The ring is split into
// four banks by slot parity and column parity, and each bank entry holds the
// nine pixels of one parity from one source word, so a whole word is written
// in one cycle and the 2x2 neighborhood is read in one cycle. A mirror waits
// in the fetch stage until its rows have arrived, and the rows below the
// lowest YI of a finished mirror row are released. The clock enable holds
// only the stages up to the fetch stage, and the stages behind it run freely.
module interp import slm_pkg::*; #(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic flush,
  input  logic stripe_clear,
  input  logic start,
  input  logic release_frame,
  input  frame_params_t fp,

  input  logic bc_valid,
  input  row_word_t bc_word,

  input  logic in_valid,
  input  logic signed [15:0] in_xi,
  input  logic signed [15:0] in_yi,
  input  logic [7:0] in_fx,
  input  logic [7:0] in_fy,
  input  logic [6:0] in_col,
  input  logic in_first_row,
  input  logic in_row_end,
  input  logic in_frame_end,

  output logic ready,
  output logic out_valid,
  output logic [11:0] out_dose,
  output logic [6:0] out_col,
  output logic out_first_row,
  output logic [23:0] released
);

  localparam int WIN_FIRST = LANE_COLS * LANE;
  localparam int WIN_LAST = WIN_FIRST + WINDOW_COLS - 1;
  localparam int FIRST_WORD = WIN_FIRST / PIXELS_PER_WORD;
  localparam int WIN_WORDS = 9;

  typedef logic [9*6-1:0] entry_t;

  function automatic logic [8:0] divmod18(logic [7:0] value);
    logic [8:0] result;
    result = {4'd0, value[4:0]};
    for (int k = 1; k < 15; k++)
      if (value >= 8'(18 * k)) result = {4'(k), 5'(value - 8'(18 * k))};
    return result;
  endfunction

  // The word and pixel position are read from nine 256-entry truth tables,
  // one a result bit, so each bit is a single 8-input function and not a
  // chain of compares and subtracts.
  function automatic logic [255:0] divmod18_column(int bit_index);
    logic [255:0] column;
    logic [8:0]   entry;
    for (int v = 0; v < 256; v++) begin
      entry = divmod18(8'(v));
      column[v] = entry[bit_index];
    end
    return column;
  endfunction

  // Frame limits

  logic signed [17:0] row_lo, row_hi, row_lo_m1, row_hi_m1;
  logic signed [17:0] ws_m1, ws_m2;
  logic signed [16:0] col_limit, col_limit_m1;
  logic [23:0] frame_end_seq;

  always_ff @(posedge clk) begin
    row_lo       <= fp.ws < 0 ? 18'sd0 : 18'(fp.ws);
    row_hi       <= (18'(fp.ws) + 18'($signed({1'b0, fp.row_count})) < 18'($signed({1'b0, fp.stripe_rows})))
                    ? 18'(fp.ws) + 18'($signed({1'b0, fp.row_count}))
                    : 18'($signed({1'b0, fp.stripe_rows}));
    row_lo_m1    <= row_lo - 18'sd1;
    row_hi_m1    <= row_hi - 18'sd1;
    ws_m1        <= 18'(fp.ws) - 18'sd1;
    ws_m2        <= 18'(fp.ws) - 18'sd2;
    col_limit    <= (17'(fp.stripe_words) <<< 4) + (17'(fp.stripe_words) <<< 1);
    col_limit_m1 <= col_limit - 17'sd1;
    if (start) frame_end_seq <= fp.seq_base + 24'(fp.row_count);
  end

  // Ring writes

  logic        wr_valid, wr_last;
  logic [5:0]  wr_word;
  logic [WORD_BITS-1:0] wr_data;
  logic [23:0] rows_received;
  logic        wr_keep;
  logic [8:0]  wr_addr;
  entry_t      wr_entry [2];

  always_ff @(posedge clk) begin
    wr_valid <= bc_valid && !rst && !stripe_clear;
    wr_last  <= bc_word.last;
    wr_word  <= bc_word.word;
    wr_data  <= bc_word.data;
  end

  logic [5:0] wr_offset;

  assign wr_offset = wr_word - 6'(FIRST_WORD);
  assign wr_keep   = wr_valid && wr_offset < 6'(WIN_WORDS);
  assign wr_addr   = {rows_received[5:1], wr_offset[3:0]};

  always_comb
    for (int k = 0; k < 9; k++) begin
      wr_entry[0][6*k +: 6] = wr_data[12*k +: 6];
      wr_entry[1][6*k +: 6] = wr_data[12*k + 6 +: 6];
    end

  always_ff @(posedge clk)
    if (rst || stripe_clear)       rows_received <= '0;
    else if (wr_valid && wr_last)  rows_received <= rows_received + 24'd1;

  // Stage 1: window position and row checks

  logic        s1_valid, s1_first_row, s1_row_end, s1_frame_end;
  logic [7:0]  s1_fx, s1_fy;
  logic [6:0]  s1_col;
  logic [7:0]  s1_pos;
  logic        s1_col_odd, s1_c0_ok, s1_c1_ok, s1_r0_ok, s1_r1_ok;
  logic signed [17:0] s1_n0, s1_n1, s1_n2;

  always_ff @(posedge clk) begin
    if (rst || flush)  s1_valid <= 1'b0;
    else if (ce)       s1_valid <= in_valid;

    if (ce) begin
      s1_fx        <= in_fx;
      s1_fy        <= in_fy;
      s1_col       <= in_col;
      s1_first_row <= in_first_row;
      s1_row_end   <= in_row_end;
      s1_frame_end <= in_frame_end;
      s1_pos       <= 8'(in_xi - 16'(PIXELS_PER_WORD * FIRST_WORD));
      s1_col_odd   <= in_xi[0];
      s1_c0_ok     <= in_xi >= 16'(WIN_FIRST) && in_xi <= 16'(WIN_LAST) && 17'(in_xi) < col_limit;
      s1_c1_ok     <= in_xi >= 16'(WIN_FIRST - 1) && in_xi <= 16'(WIN_LAST - 1) && 17'(in_xi) < col_limit_m1;
      s1_r0_ok     <= 18'(in_yi) >= row_lo && 18'(in_yi) < row_hi;
      s1_r1_ok     <= 18'(in_yi) >= row_lo_m1 && 18'(in_yi) < row_hi_m1;
      s1_n0        <= 18'(in_yi) - 18'(fp.ws);
      s1_n1        <= 18'(in_yi) - ws_m1;
      s1_n2        <= 18'(in_yi) - ws_m2;
    end
  end

  // Stage 2: sequence numbers and word positions

  logic [8:0]  s1_divmod;

  for (genvar b = 0; b < 9; b++) begin : g_divmod
    localparam logic [255:0] COLUMN = divmod18_column(b);
    assign s1_divmod[b] = COLUMN[s1_pos];
  end

  logic        s2_valid, s2_first_row, s2_row_end, s2_frame_end;
  logic [7:0]  s2_fx, s2_fy;
  logic [6:0]  s2_col;
  logic        s2_col_odd, s2_c0_ok, s2_c1_ok, s2_r0_ok, s2_r1_ok;
  logic signed [17:0] s2_n0;
  logic [5:0]  s2_slot;
  logic [3:0]  s2_word0;
  logic [4:0]  s2_pix0;
  logic        s2_need;
  logic [23:0] s2_need_end;

  always_ff @(posedge clk) begin
    if (rst || flush)  s2_valid <= 1'b0;
    else if (ce)       s2_valid <= s1_valid;

    if (ce) begin
      s2_fx        <= s1_fx;
      s2_fy        <= s1_fy;
      s2_col       <= s1_col;
      s2_first_row <= s1_first_row;
      s2_row_end   <= s1_row_end;
      s2_frame_end <= s1_frame_end;
      s2_col_odd   <= s1_col_odd;
      s2_c0_ok     <= s1_c0_ok;
      s2_c1_ok     <= s1_c1_ok;
      s2_r0_ok     <= s1_r0_ok;
      s2_r1_ok     <= s1_r1_ok;
      s2_n0        <= s1_n0;
      s2_slot      <= fp.seq_base[5:0] + s1_n0[5:0];
      {s2_word0, s2_pix0} <= s1_divmod;
      s2_need      <= s1_r0_ok || s1_r1_ok;
      s2_need_end  <= fp.seq_base + 24'(s1_r1_ok ? s1_n2 : s1_n1);
    end
  end

  // Stage 3: bank addresses, the fetch stage

  logic [3:0]  word1;
  logic [4:0]  pix1;
  logic [5:0]  slot1;

  assign word1 = s2_pix0 == 5'd17 ? s2_word0 + 4'd1 : s2_word0;
  assign pix1  = s2_pix0 == 5'd17 ? 5'd0 : s2_pix0 + 5'd1;
  assign slot1 = s2_slot + 6'd1;

  logic        s3_valid, s3_first_row, s3_row_end, s3_frame_end;
  logic [7:0]  s3_fx, s3_fy;
  logic [6:0]  s3_col;
  logic        s3_row_swap, s3_col_swap;
  logic        s3_c0_ok, s3_c1_ok, s3_r0_ok, s3_r1_ok;
  logic signed [17:0] s3_n0;
  logic [8:0]  s3_addr [2][2];
  logic [3:0]  s3_index [2];
  logic        s3_need;
  logic [23:0] s3_need_end;

  always_ff @(posedge clk) begin
    if (rst || flush)  s3_valid <= 1'b0;
    else if (ce)       s3_valid <= s2_valid;

    if (ce) begin
      s3_fx        <= s2_fx;
      s3_fy        <= s2_fy;
      s3_col       <= s2_col;
      s3_first_row <= s2_first_row;
      s3_row_end   <= s2_row_end;
      s3_frame_end <= s2_frame_end;
      s3_row_swap  <= s2_slot[0];
      s3_col_swap  <= s2_col_odd;
      s3_c0_ok     <= s2_c0_ok;
      s3_c1_ok     <= s2_c1_ok;
      s3_r0_ok     <= s2_r0_ok;
      s3_r1_ok     <= s2_r1_ok;
      s3_n0        <= s2_n0;
      s3_need      <= s2_need;
      s3_need_end  <= s2_need_end;
      for (int rp = 0; rp < 2; rp++)
        for (int cp = 0; cp < 2; cp++)
          s3_addr[rp][cp] <= {(s2_slot[0] == rp[0] ? s2_slot[5:1] : slot1[5:1]),
                              (s2_col_odd == cp[0] ? s2_word0 : word1)};
      s3_index[0] <= s2_col_odd ? 4'(pix1 >> 1) : 4'(s2_pix0 >> 1);
      s3_index[1] <= s2_col_odd ? 4'(s2_pix0 >> 1) : 4'(pix1 >> 1);
    end
  end

  // Row presence. Both compares are registered and the previous ce picks the
  // one that describes what stage 3 holds now, to keep the 24-bit compare out
  // of the clock-enable net.
  logic present_advance, present_hold, ce_last;

  always_ff @(posedge clk)
    if (rst) begin
      present_advance <= 1'b1;
      present_hold    <= 1'b1;
      ce_last         <= 1'b0;
    end else begin
      present_advance <= !(s2_valid && s2_need) || s2_need_end <= rows_received;
      present_hold    <= !(s3_valid && s3_need) || s3_need_end <= rows_received;
      ce_last         <= ce;
    end

  assign ready = ce_last ? present_advance : present_hold;

  // Ring banks, indexed [slot parity][column parity]

  entry_t ram_q [2][2];

  for (genvar rp = 0; rp < 2; rp++) begin : g_row
    for (genvar cp = 0; cp < 2; cp++) begin : g_col
      entry_t mem [512];
      entry_t read_q;

      always_ff @(posedge clk)
        if (wr_keep && rows_received[0] == rp[0]) mem[wr_addr] <= wr_entry[cp];

      always_ff @(posedge clk)
        read_q <= mem[s3_addr[rp][cp]];

      assign ram_q[rp][cp] = read_q;
    end
  end

  // Stage 4: RAM data

  logic        s4_valid, s4_first_row;
  logic [7:0]  s4_fx, s4_fy;
  logic [6:0]  s4_col;
  logic        s4_row_swap, s4_col_swap;
  logic        s4_ok [2][2];
  logic [3:0]  s4_index [2];

  always_ff @(posedge clk) begin
    if (rst || flush)  s4_valid <= 1'b0;
    else               s4_valid <= s3_valid && ce;

    s4_fx        <= s3_fx;
    s4_fy        <= s3_fy;
    s4_col       <= s3_col;
    s4_first_row <= s3_first_row;
    s4_row_swap  <= s3_row_swap;
    s4_col_swap  <= s3_col_swap;
    s4_ok[0][0]  <= s3_r0_ok && s3_c0_ok;
    s4_ok[0][1]  <= s3_r0_ok && s3_c1_ok;
    s4_ok[1][0]  <= s3_r1_ok && s3_c0_ok;
    s4_ok[1][1]  <= s3_r1_ok && s3_c1_ok;
    foreach (s4_index[i]) s4_index[i] <= s3_index[i];
  end

  // Stage 4b: RAM data into the fabric, because the block RAM's own
  // clock-to-output leaves no room for the pixel select in the same cycle

  entry_t      ram_data [2][2];
  logic        s4b_valid, s4b_first_row;
  logic [7:0]  s4b_fx, s4b_fy;
  logic [6:0]  s4b_col;
  logic        s4b_row_swap, s4b_col_swap;
  logic        s4b_ok [2][2];
  logic [3:0]  s4b_index [2];

  always_ff @(posedge clk) begin
    if (rst || flush)  s4b_valid <= 1'b0;
    else               s4b_valid <= s4_valid;

    foreach (ram_data[rp, cp]) ram_data[rp][cp] <= ram_q[rp][cp];
    s4b_fx        <= s4_fx;
    s4b_fy        <= s4_fy;
    s4b_col       <= s4_col;
    s4b_first_row <= s4_first_row;
    s4b_row_swap  <= s4_row_swap;
    s4b_col_swap  <= s4_col_swap;
    foreach (s4b_ok[rp, cp]) s4b_ok[rp][cp] <= s4_ok[rp][cp];
    foreach (s4b_index[i]) s4b_index[i] <= s4_index[i];
  end

  // Stage 5: left neighbors and column steps

  logic [5:0]  bank_pixel [2][2];
  logic        s5_valid, s5_first_row;
  logic [7:0]  s5_fx, s5_fy;
  logic [6:0]  s5_col;
  logic [5:0]  s5_p [2];
  logic signed [6:0] s5_dx [2];
  logic [5:0]  neighbor [2][2];

  always_comb begin
    for (int rp = 0; rp < 2; rp++)
      for (int cp = 0; cp < 2; cp++)
        bank_pixel[rp][cp] = ram_data[rp][cp][6*s4b_index[cp] +: 6];
    for (int dy = 0; dy < 2; dy++)
      for (int dx = 0; dx < 2; dx++)
        neighbor[dy][dx] = s4b_ok[dy][dx] ? bank_pixel[s4b_row_swap ^ dy[0]][s4b_col_swap ^ dx[0]] : 6'd0;
  end

  always_ff @(posedge clk) begin
    if (rst || flush)  s5_valid <= 1'b0;
    else               s5_valid <= s4b_valid;

    s5_fx        <= s4b_fx;
    s5_fy        <= s4b_fy;
    s5_col       <= s4b_col;
    s5_first_row <= s4b_first_row;
    for (int dy = 0; dy < 2; dy++) begin
      s5_p[dy]  <= neighbor[dy][0];
      s5_dx[dy] <= $signed(7'(neighbor[dy][1]) - 7'(neighbor[dy][0]));
    end
  end

  // Stage 6: horizontal pass

  logic        s6_valid, s6_first_row;
  logic [7:0]  s6_fy;
  logic [6:0]  s6_col;
  logic signed [15:0] s6_h [2];

  always_ff @(posedge clk) begin
    if (rst || flush)  s6_valid <= 1'b0;
    else               s6_valid <= s5_valid;

    s6_fy        <= s5_fy;
    s6_col       <= s5_col;
    s6_first_row <= s5_first_row;
    for (int dy = 0; dy < 2; dy++)
      s6_h[dy] <= 16'($signed({1'b0, s5_p[dy], 8'd0})) + 16'($signed({1'b0, s5_fx}) * s5_dx[dy]);
  end

  // Stage 6b: vertical difference ahead of the multiplier

  logic        s6b_valid, s6b_first_row;
  logic [7:0]  s6b_fy;
  logic [6:0]  s6b_col;
  logic signed [15:0] s6b_h0, s6b_dy;

  always_ff @(posedge clk) begin
    if (rst || flush)  s6b_valid <= 1'b0;
    else               s6b_valid <= s6_valid;

    s6b_fy        <= s6_fy;
    s6b_col       <= s6_col;
    s6b_first_row <= s6_first_row;
    s6b_h0        <= s6_h[0];
    s6b_dy        <= s6_h[1] - s6_h[0];
  end

  // Stage 7: vertical pass

  logic        s7_valid, s7_first_row;
  logic [6:0]  s7_col;
  logic signed [24:0] s7_v;

  always_ff @(posedge clk) begin
    if (rst || flush)  s7_valid <= 1'b0;
    else               s7_valid <= s6b_valid;

    s7_col       <= s6b_col;
    s7_first_row <= s6b_first_row;
    s7_v         <= (25'(s6b_h0) <<< 8) + 25'($signed({1'b0, s6b_fy}) * 25'(s6b_dy));
  end

  // Stage 8: DOSE

  logic [28:0] dose_sum;

  assign dose_sum = (29'(s7_v[21:0]) <<< 6) + 29'(s7_v[21:0]) + 29'd32768;

  always_ff @(posedge clk) begin
    if (rst || flush)  out_valid <= 1'b0;
    else               out_valid <= s7_valid;

    out_dose      <= dose_sum[27:16];
    out_col       <= s7_col;
    out_first_row <= s7_first_row;
  end

  // Row release. The lowest n0 of a row is taken as the row leaves the fetch
  // stage. The released count then climbs one a cycle, because the crossing to
  // the sram domain carries a Gray count that may only step by one.
  logic signed [17:0] run_min, row_min, row_low;
  logic        row_done, row_done_last, keep_valid, candidate_valid;
  logic [10:0] row_keep;
  logic [23:0] candidate, release_target;

  always_comb begin
    row_min = s3_n0;
    if (s3_col != 7'd0 && run_min < s3_n0) row_min = run_min;
  end

  always_ff @(posedge clk) begin
    if (ce && s3_valid) run_min <= row_min;
    row_low       <= row_min;
    row_done_last <= s3_frame_end;

    if (row_done_last)                                        row_keep <= fp.row_count;
    else if (row_low < 0)                                     row_keep <= '0;
    else if (row_low > 18'($signed({1'b0, fp.row_count})))   row_keep <= fp.row_count;
    else                                                      row_keep <= 11'(row_low);

    candidate <= fp.seq_base + 24'(row_keep);

    if (rst || stripe_clear || flush) begin
      row_done        <= 1'b0;
      keep_valid      <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      row_done        <= ce && s3_valid && s3_row_end;
      keep_valid      <= row_done;
      candidate_valid <= keep_valid;
    end

    if (rst || stripe_clear) begin
      release_target <= '0;
      released       <= '0;
    end else begin
      if (release_frame && frame_end_seq > release_target)
        release_target <= frame_end_seq;
      else if (candidate_valid && candidate > release_target)
        release_target <= candidate;

      if (released < release_target) released <= released + 24'd1;
    end
  end

endmodule
