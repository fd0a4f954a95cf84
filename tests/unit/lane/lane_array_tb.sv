// Flat-port wrapper of lane_array for the C++ testbench
module lane_array_tb import slm_pkg::*; #(
  parameter int FRAME_ROWS = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic stripe_clear,
  input  logic frame_start,
  input  frame_params_t fp,
  input  logic abort_frame,
  input  logic row_empty,
  input  row_word_t row_data,
  output logic row_rd_en,
  input  logic tbl_we,
  input  table_write_t tbl,
  output logic [7:0] code_push,
  output logic [7:0][CODE_WORD_BITS-1:0] code_words,
  input  logic [7:0] code_afull,
  output logic [23:0] released_min,
  output logic busy,
  output logic frame_done,
  output logic [7:0] dose_taken,
  output logic [7:0][11:0] dose
);

  code_word_t code_word [8];

  lane_array #(.FRAME_ROWS(FRAME_ROWS)) u_array (
    .clk, .rst, .stripe_clear, .frame_start, .fp, .abort(abort_frame),
    .row_empty, .row_data, .row_rd_en, .tbl_we, .tbl,
    .code_push, .code_word, .code_afull, .released_min, .busy, .frame_done
  );

  for (genvar index = 0; index < 8; index++) begin : g_flat
    assign code_words[index] = code_word[index];
    assign dose_taken[index] = u_array.g_lane[index].u_lane.ip_valid
                               && u_array.g_lane[index].u_lane.state == 2'd1;
    assign dose[index] = u_array.g_lane[index].u_lane.ip_dose;
  end

endmodule
