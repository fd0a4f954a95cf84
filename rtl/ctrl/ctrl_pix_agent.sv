// pix side of the control crossings: frame commands and table writes to the lanes
module ctrl_pix_agent import slm_pkg::*, ctrl_pkg::*; (
  input  logic          clk,
  input  logic          rst,

  input  logic          cmd_valid,
  input  pix_cmd_t      cmd,
  input  logic          table_valid,
  input  table_write_t  table_word,

  output logic          stripe_clear,
  output logic          frame_start,
  output frame_params_t fp,
  output logic          abort,
  output logic          tbl_we,
  output table_write_t  tbl,

  input  logic          busy,
  input  logic          frame_done,
  output pix_status_t   status
);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stripe_clear <= 1'b0;
      frame_start  <= 1'b0;
      abort        <= 1'b0;
      fp           <= '0;
      tbl_we       <= 1'b0;
      tbl          <= '0;
    end else begin
      stripe_clear <= cmd_valid && cmd.kind == PIX_STRIPE_CLEAR;
      frame_start  <= cmd_valid && cmd.kind == PIX_FRAME_START;
      abort        <= cmd_valid && cmd.kind == PIX_ABORT;
      if (cmd_valid && cmd.kind == PIX_FRAME_START) fp <= cmd.fp;

      tbl_we <= table_valid;
      if (table_valid) tbl <= table_word;
    end

  // Status
  always_ff @(posedge clk or posedge rst)
    if (rst) status <= '0;
    else begin
      status.busy <= busy;
      if (frame_done) status.frames_done <= status.frames_done + 1'b1;
    end

endmodule
