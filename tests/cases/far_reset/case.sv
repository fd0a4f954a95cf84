// Reset instances of the far-reset cases
module far_reset_case (
  input  logic clk_rd,
  input  logic arst_rd,
  input  logic reset_request,
  output logic rst_fifo,
  output logic clr_fifo
);

  reset_sync_req #(.REQUESTS(1)) u_rst_fifo (
    .clk(clk_rd), .arst(arst_rd), .far_req(reset_request), .near_req(1'b0), .rst(rst_fifo), .clr(clr_fifo));

endmodule
