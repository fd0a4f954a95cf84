// sram side of the control crossings: fill and exposure commands to sbuf_ctrl.
// The fill keeps the STRIPE_WORDS of its FILL_START and the exposure that of
// its EXPO_START, since a fill runs while the previous stripe is exposed.
// The fill command count goes back with every status snapshot, delayed by
// SETTLE cycles so that the snapshot that first shows a new count already
// shows sbuf's state after that fill_start. The count of SRAM_CHECK_ACK
// commands that sbuf applied is lagged the same way.
module ctrl_sram_agent import slm_pkg::*, ctrl_pkg::*, sbuf_pkg::*; #(
  parameter int SETTLE = 4
) (
  input  logic           clk,
  input  logic           rst,

  input  logic           cmd_valid,
  input  sram_cmd_t      cmd,

  output logic           fill_start,
  output logic           fill_half,
  output logic           fill_open,
  output logic [15:0]    fill_min_stripe,
  output logic           expo_start,
  output stripe_params_t expo_params,
  output logic           expo_half,
  output logic           expo_stop,
  output logic           expo_stop_half,
  output logic           check_ack,
  output logic [6:0]     stripe_words,
  output logic [6:0]     fill_stripe_words,

  input  sbuf_status_t   sbuf_status,
  output sram_status_t   status
);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_start        <= 1'b0;
      fill_half         <= 1'b0;
      fill_open         <= 1'b0;
      fill_min_stripe   <= '0;
      fill_stripe_words <= 7'd58;
      expo_start        <= 1'b0;
      expo_params       <= '0;
      expo_half         <= 1'b0;
      expo_stop         <= 1'b0;
      expo_stop_half    <= 1'b0;
      check_ack         <= 1'b0;
      stripe_words      <= 7'd58;
    end else begin
      fill_start <= cmd_valid && cmd.kind == SRAM_FILL_START;
      expo_start <= cmd_valid && cmd.kind == SRAM_EXPO_START;
      expo_stop  <= cmd_valid && cmd.kind == SRAM_EXPO_STOP;
      check_ack  <= cmd_valid && cmd.kind == SRAM_CHECK_ACK;

      if (cmd_valid && cmd.kind == SRAM_FILL_START) begin
        fill_half         <= cmd.half;
        fill_open         <= cmd.open;
        fill_min_stripe   <= cmd.min_stripe;
        fill_stripe_words <= cmd.stripe_words;
      end
      if (cmd_valid && cmd.kind == SRAM_FILL_OPEN) fill_open <= cmd.open;
      if (cmd_valid && cmd.kind == SRAM_EXPO_STOP) expo_stop_half <= cmd.half;
      if (cmd_valid && cmd.kind == SRAM_EXPO_START) begin
        expo_half    <= cmd.half;
        expo_params  <= cmd.params;
        stripe_words <= cmd.stripe_words;
      end
    end

  // Fill and check ack command counts, lagged
  logic [2:0] fill_seq;
  logic [SETTLE-1:0][2:0] fill_seq_line;
  logic [SETTLE-1:0][1:0] ack_seq_line;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_seq      <= '0;
      fill_seq_line <= '0;
      ack_seq_line  <= '0;
    end else begin
      if (fill_start) fill_seq <= fill_seq + 1'b1;
      fill_seq_line <= {fill_seq_line[SETTLE-2:0], fill_seq};
      ack_seq_line  <= {ack_seq_line[SETTLE-2:0], sbuf_status.check.ack_seq};
    end

  always_comb begin
    status.fill_seq      = fill_seq_line[SETTLE-1];
    status.fill_state    = sbuf_status.fill.state;
    status.stripe_valid  = sbuf_status.fill.stripe_valid;
    status.stripe        = sbuf_status.fill.stripe;
    status.late_stripe   = sbuf_status.fill.late_stripe;
    status.words_written = sbuf_status.fill.words_written;
    status.dropped_words = sbuf_status.fill.dropped_words;
    status.crc_errors    = sbuf_status.fill.crc_errors;
    status.link_errors   = sbuf_status.fill.link_errors;
    status.eos_seen      = sbuf_status.fill.eos_seen;
    status.eos_rows      = sbuf_status.fill.eos_rows;
    status.geometry_bad  = sbuf_status.fill.geometry_bad;
    status.overflow      = sbuf_status.fill.overflow;
    status.expo_busy     = sbuf_status.expo.busy;
    status.expo_frame    = sbuf_status.expo.frame;
    status.bc_overflow   = sbuf_status.expo.bc_overflow;
    status.check_errors      = sbuf_status.check.errors;
    status.check_first_valid = sbuf_status.check.first_valid;
    status.check_first_half  = sbuf_status.check.first_half;
    status.check_first_row   = sbuf_status.check.first_row;
    status.check_ack_seq     = ack_seq_line[SETTLE-1];
    status.store_clearing    = sbuf_status.check.clearing;
  end

endmodule
