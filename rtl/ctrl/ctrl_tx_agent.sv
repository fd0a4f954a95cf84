// tx side of the control crossings: DARK and ABORT requests to frame_asm
module ctrl_tx_agent import slm_pkg::*, ctrl_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_valid,
  input  tx_cmd_t     cmd,

  output logic        dark_req,
  output frame_info_t dark_info,
  output logic        abort_req,
  output frame_info_t abort_info,

  input  logic [15:0] image_done,
  input  logic [15:0] dark_done,
  input  logic [15:0] aborts,
  input  logic [15:0] data_aborts,
  input  frame_info_t last_info,
  input  logic        busy,
  output tx_status_t  status
);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dark_req   <= 1'b0;
      abort_req  <= 1'b0;
      dark_info  <= '0;
      abort_info <= '0;
    end else begin
      dark_req  <= cmd_valid && !cmd.abort;
      abort_req <= cmd_valid && cmd.abort;
      if (cmd_valid && !cmd.abort) dark_info  <= cmd.info;
      if (cmd_valid && cmd.abort)  abort_info <= cmd.info;
    end

  // frame_asm registers its counters, so they are passed on as they are
  always_comb begin
    status.image_done  = image_done;
    status.dark_done   = dark_done;
    status.aborts      = aborts;
    status.data_aborts = data_aborts;
    status.last_info   = last_info;
    status.busy        = busy;
  end

endmodule
