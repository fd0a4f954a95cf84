// An rx reset alone reaches the other link's read side through the link pick
module link_read (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic       pop,
  output logic       empty,
  output logic [1:0] head
);

  logic [2:0] count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count <= '0;
      head  <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      if (pop) head <= head + 1'b1;
    end

  assign empty = count == '0;

endmodule

module reset_rx_link (
  input  logic       clk_ctrl,
  input  logic       clk_sram,
  input  logic       reset_n,
  input  logic [1:0] command,
  input  logic [1:0] push,
  input  logic       allow,
  output logic [1:0] head_a,
  output logic [1:0] head_b,
  output logic       word_link,
  output logic       word_valid
);

  // reset tree
  logic       board_reset;
  logic [1:0] req;
  logic       rst_sram, rst_wfa_sram, rst_wfb_sram;

  assign board_reset = !reset_n;

  always_ff @(posedge clk_ctrl or posedge board_reset)
    if (board_reset) req <= '1;
    else             req <= command;

  reset_sync u_rst_sram     (.clk(clk_sram), .arst(board_reset),           .rst(rst_sram));
  reset_sync u_rst_wfa_sram (.clk(clk_sram), .arst(board_reset || req[0]), .rst(rst_wfa_sram));
  reset_sync u_rst_wfb_sram (.clk(clk_sram), .arst(board_reset || req[1]), .rst(rst_wfb_sram));

  // link pick
  logic       empty_a, empty_b, turn, take_b;
  logic [1:0] rd_en;

  assign take_b   = !empty_b && (empty_a || turn);
  assign rd_en[0] = allow && !empty_a && !take_b;
  assign rd_en[1] = allow && take_b;

  link_read u_wfa (.clk(clk_sram), .rst(rst_wfa_sram), .push(push[0]), .pop(rd_en[0]), .empty(empty_a), .head(head_a));
  link_read u_wfb (.clk(clk_sram), .rst(rst_wfb_sram), .push(push[1]), .pop(rd_en[1]), .empty(empty_b), .head(head_b));

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      turn       <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= |rd_en;
      if (rd_en[0]) turn <= 1'b1;
      if (rd_en[1]) turn <= 1'b0;
    end

  always_ff @(posedge clk_sram)
    if (|rd_en) word_link <= take_b;

endmodule
