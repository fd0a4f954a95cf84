// One lane: coordinates, ring and bilinear, dose and halftone, code packing.
// The clock enable holds the coordinate generator and the interpolator up to
// its fetch stage, and drops while the fetch stage waits for a row, the code
// FIFO is almost full or the halftoner reloads its levels. The stages behind
// the fetch stage run freely, so a mirror that has left it always reaches the
// code FIFO, which keeps room for them. An abort clears the lane's own stages
// and waits until the halftoner is empty, throwing its codes away.
module lane import slm_pkg::*; #(
  parameter int LANE = 0,
  parameter int FRAME_ROWS = 256
) (
  input  logic clk,
  input  logic rst,
  input  logic stripe_clear,
  input  logic frame_start,
  input  frame_params_t fp,
  input  logic abort,
  input  logic bc_valid,
  input  row_word_t bc_word,
  input  logic tbl_we,
  input  table_write_t tbl,
  output logic code_push,
  output code_word_t code_word,
  input  logic code_afull,
  output logic [23:0] released,
  output logic busy,
  output logic frame_done
);

  localparam int FRAME_GROUPS = FRAME_ROWS * LANE_COLS / 8;
  localparam int GROUP_BITS = $clog2(FRAME_GROUPS + 1);

  typedef enum logic [1:0] {IDLE, RUN, DRAIN} state_e;

  state_e state;
  logic   ce, afull_q, start, stop, start_pending;

  // Clock enable

  logic ring_ready, levels_ready, levels_ready_q;

  always_ff @(posedge clk) afull_q <= code_afull;

  // The halftoner's ready flop sits with the halftoner, so the enable takes a
  // copy of it next to the coordinate generator. The copy falls with the
  // frame start that begins the level load, in the same cycle as ready
  // itself, and rises one cycle after it.
  always_ff @(posedge clk) levels_ready_q <= levels_ready && !frame_start;

  assign ce = ring_ready && !afull_q && levels_ready_q;

  // Frame parameters
  // The lane keeps its own copy, taken at its frame start, so that no
  // single-cycle path runs from the shared register across the die. The
  // level load still takes the bank from the shared value, which is already
  // valid in that cycle.
  frame_params_t frame;

  always_ff @(posedge clk)
    if (frame_start) frame <= fp;

  // Mirror pipeline

  logic cg_valid, cg_first_row, cg_row_end, cg_frame_end;
  logic signed [15:0] cg_xi, cg_yi;
  logic [7:0] cg_fx, cg_fy;
  logic [6:0] cg_col;

  coord_gen #(.LANE(LANE), .FRAME_ROWS(FRAME_ROWS)) u_coord (
    .clk, .rst, .ce, .start, .stop, .fp(frame), .tbl_we, .tbl,
    .out_valid(cg_valid), .out_xi(cg_xi), .out_yi(cg_yi), .out_fx(cg_fx), .out_fy(cg_fy),
    .out_col(cg_col), .out_first_row(cg_first_row), .out_row_end(cg_row_end),
    .out_frame_end(cg_frame_end)
  );

  logic ip_valid, ip_first_row;
  logic [11:0] ip_dose;
  logic [6:0] ip_col;

  interp #(.LANE(LANE)) u_interp (
    .clk, .rst, .ce, .flush(stop), .stripe_clear, .start, .release_frame(stop), .fp(frame),
    .bc_valid, .bc_word,
    .in_valid(cg_valid), .in_xi(cg_xi), .in_yi(cg_yi), .in_fx(cg_fx), .in_fy(cg_fy),
    .in_col(cg_col), .in_first_row(cg_first_row), .in_row_end(cg_row_end),
    .in_frame_end(cg_frame_end),
    .ready(ring_ready), .out_valid(ip_valid), .out_dose(ip_dose), .out_col(ip_col),
    .out_first_row(ip_first_row), .released
  );

  // Every frame start reloads the halftoner's level set from the frame's bank.
  // The load takes 34 cycles, and the first mirror of the frame waits for it.
  logic dh_valid, dh_in_valid;
  logic [4:0] dh_code;

  assign dh_in_valid = ip_valid;

  dose_halftone #(.LANE(LANE)) u_dose (
    .clk, .rst, .ce(1'b1), .in_valid(dh_in_valid), .in_dose(ip_dose),
    .in_col(ip_col), .in_first_row(ip_first_row),
    .in_bank(frame.bank), .tbl_we, .tbl,
    .load(frame_start), .load_bank(fp.bank), .ready(levels_ready),
    .out_valid(dh_valid), .out_code(dh_code)
  );

  // Failed rows
  // A row that failed its check marks the frame it was read for. When the lane
  // has started or finished that frame, every group from here to the stripe's
  // end is marked (an abort ends it as well). A row prefetched for a later
  // frame holds its mark until the lane starts that frame.
  logic       started, marked, pending, bad_row, bad_now, promote;
  logic [7:0] pending_frame;

  assign bad_row = bc_valid && bc_word.last && bc_word.bad;
  assign bad_now = started && bc_word.frame <= frame.index;
  assign promote = pending && started && pending_frame <= frame.index;

  always_ff @(posedge clk)
    if (rst || stripe_clear) begin
      started <= 1'b0;
      marked  <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (frame_start) started <= 1'b1;

      if (abort)   marked <= 1'b0;
      if (promote) pending <= 1'b0;
      if (promote || (bad_row && bad_now)) marked <= 1'b1;

      if (bad_row && !bad_now) begin
        pending <= 1'b1;
        if (!pending || promote || bc_word.frame < pending_frame) pending_frame <= bc_word.frame;
      end
    end

  // Codes still inside the halftoner, for the drain
  logic [7:0] in_flight;

  always_ff @(posedge clk)
    if (rst) in_flight <= '0;
    else in_flight <= in_flight + 8'(dh_in_valid) - 8'(dh_valid);

  // Packer

  logic [34:0] group_low;
  logic [2:0]  group_count;
  logic        group_full;

  assign group_full = dh_valid && state == RUN && group_count == 3'd7;

  always_ff @(posedge clk)
    if (rst || stop) begin
      group_count <= '0;
    end else if (dh_valid && state == RUN) begin
      group_low   <= {dh_code, group_low[34:5]};
      group_count <= group_count + 3'd1;
    end

  // Output register, pushed at once. The almost-full threshold leaves room
  // for every mirror behind the fetch stage.
  logic       out_valid;
  logic [GROUP_BITS-1:0] groups_pushed;
  logic       last_push;
  code_kind_e group_kind;

  always_comb
    if (marked) group_kind = CODE_BAD;
    else        group_kind = CODE_GROUP;

  assign code_push = out_valid && state == RUN;
  assign last_push = code_push && code_word.kind != CODE_SOF
                     && groups_pushed == GROUP_BITS'(FRAME_GROUPS - 1);

  always_ff @(posedge clk)
    if (rst || stop) begin
      out_valid <= 1'b0;
    end else if (start) begin
      out_valid <= 1'b1;
      code_word <= '{CODE_SOF, {frame.stripe, frame.index, 16'h0000}};
    end else if (group_full) begin
      out_valid <= 1'b1;
      code_word <= '{group_kind, {dh_code, group_low}};
    end else if (code_push) begin
      out_valid <= 1'b0;
    end

  // pragma translate_off
  always_ff @(posedge clk)
    if (!rst && group_full && out_valid && !code_push)
      $error("lane %0d: code group overwrote an unpushed word", LANE);
  // pragma translate_on

  // Frame control

  always_ff @(posedge clk)
    if (rst) begin
      state         <= IDLE;
      start         <= 1'b0;
      stop          <= 1'b0;
      start_pending <= 1'b0;
      frame_done    <= 1'b0;
    end else begin
      start        <= 1'b0;
      stop         <= 1'b0;
      frame_done   <= 1'b0;

      if (code_push && code_word.kind != CODE_SOF) groups_pushed <= groups_pushed + 1'b1;

      case (state)
        IDLE:
          if (frame_start || start_pending) begin
            start         <= 1'b1;
            start_pending <= 1'b0;
            groups_pushed <= '0;
            state         <= RUN;
          end

        // A start while a frame runs drops that frame and waits for the drain
        RUN:
          if (last_push) begin
            frame_done    <= 1'b1;
            start_pending <= frame_start;
            state         <= IDLE;
          end else if (abort || frame_start) begin
            stop          <= 1'b1;
            start_pending <= frame_start;
            state         <= DRAIN;
          end

        // stop clears the stages in the first drain cycle
        DRAIN: begin
          if (frame_start) start_pending <= 1'b1;
          if (!stop && in_flight == '0) state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end

  assign busy = state != IDLE;

endmodule
