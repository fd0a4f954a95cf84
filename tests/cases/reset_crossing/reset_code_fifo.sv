// A code FIFO read side reset from pix reaches the assembler's request flops
module code_read (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic       pop,
  output logic       empty
);

  logic [2:0] count;

  always_ff @(posedge clk or posedge rst)
    if (rst) count <= '0;
    else     count <= count + 3'(push) - 3'(pop);

  assign empty = count == '0;

endmodule

module reset_code_fifo (
  input  logic       clk_ctrl,
  input  logic       clk_pix,
  input  logic       clk_tx,
  input  logic       reset_n,
  input  logic       command,
  input  logic       clear,
  input  logic [1:0] push,
  input  logic [1:0] pop,
  output logic [1:0] request,
  output logic [3:0] head_count
);

  // reset tree
  logic board_reset, req_pix, clear_stretch, arst_pix, arst_codes;
  logic rst_pix, rst_asm, rst_codes_tx;

  assign board_reset = !reset_n;

  always_ff @(posedge clk_ctrl or posedge board_reset)
    if (board_reset) req_pix <= 1'b0;
    else             req_pix <= command;

  assign arst_pix = board_reset || req_pix;

  reset_sync u_rst_pix (.clk(clk_pix), .arst(arst_pix),    .rst(rst_pix));
  reset_sync u_rst_asm (.clk(clk_tx),  .arst(board_reset), .rst(rst_asm));

  // stripe clear pulse from pix
  always_ff @(posedge clk_pix or posedge rst_pix)
    if (rst_pix) clear_stretch <= 1'b0;
    else         clear_stretch <= clear;

  assign arst_codes = arst_pix || board_reset || clear_stretch;

  reset_sync u_rst_codes_tx (.clk(clk_tx), .arst(arst_codes), .rst(rst_codes_tx));

  // code FIFO read sides and the assembler's requests
  logic [1:0] empty;

  for (genvar lane = 0; lane < 2; lane++) begin : g_code
    code_read u_fifo (.clk(clk_tx), .rst(rst_codes_tx), .push(push[lane]), .pop(request[lane]), .empty(empty[lane]));

    always_ff @(posedge clk_tx or posedge rst_asm)
      if (rst_asm) begin
        request[lane]          <= 1'b0;
        head_count[2*lane +: 2] <= '0;
      end else begin
        request[lane]          <= !request[lane] && !empty[lane] && head_count[2*lane +: 2] != 2'd2;
        head_count[2*lane +: 2] <= head_count[2*lane +: 2] + 2'(request[lane]) - 2'(pop[lane]);
      end
  end

endmodule
