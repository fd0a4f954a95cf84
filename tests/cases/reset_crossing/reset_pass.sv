// Link read side reset from a ctrl request, used correctly
module reset_pass (
  input  logic       clk_ctrl,
  input  logic       clk_sram,
  input  logic       clk_rx,
  input  logic       reset_n,
  input  logic       command,
  input  logic       rx_push,
  input  logic       sram_push,
  input  logic [7:0] sram_word,
  output logic [7:0] taken,
  output logic [7:0] words,
  output logic       busy_seen,
  output logic [7:0] rx_count,
  output logic       rx_seen,
  output logic [1:0] rx_low
);

  // reset tree
  logic board_reset, req_rx, arst_rx;
  logic rst_ctrl, rst_sram, rst_rx, rst_fifo_sram;

  assign board_reset = !reset_n;

  always_ff @(posedge clk_ctrl or posedge board_reset)
    if (board_reset) req_rx <= 1'b1;
    else             req_rx <= command;

  assign arst_rx = board_reset || req_rx;

  reset_sync u_rst_ctrl      (.clk(clk_ctrl), .arst(board_reset), .rst(rst_ctrl));
  reset_sync u_rst_sram      (.clk(clk_sram), .arst(board_reset), .rst(rst_sram));
  reset_sync u_rst_rx        (.clk(clk_rx),   .arst(arst_rx),     .rst(rst_rx));
  reset_sync u_rst_fifo_sram (.clk(clk_sram), .arst(arst_rx),     .rst(rst_fifo_sram));

  // link FIFO read side
  logic [3:0] level;
  logic       empty;

  always_ff @(posedge clk_sram or posedge rst_fifo_sram)
    if (rst_fifo_sram) level <= '0;
    else               level <= level + 4'(sram_push) - 4'(!empty);

  assign empty = level == '0;

  // The reader is held by either reset
  logic rst_reader;

`ifndef NO_OR
  assign rst_reader = rst_sram || rst_fifo_sram;
`else
  assign rst_reader = rst_sram;
`endif

  logic busy;

  always_ff @(posedge clk_sram or posedge rst_reader)
    if (rst_reader) begin
      taken <= '0;
      busy  <= 1'b0;
    end else begin
      if (!empty) taken <= taken + 1'b1;
      busy <= !empty;
    end

  // The word sum is cleared at a clock edge by the link reset
  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram)           words <= '0;
`ifndef NO_CLEAR
    else if (rst_fifo_sram) words <= '0;
`endif
    else if (!empty)        words <= words + sram_word;

  // status into ctrl through a two-flop synchronizer
  logic busy_meta;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) begin
      busy_meta <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      busy_meta <= busy;
      busy_seen <= busy_meta;
    end

  // write side, reset with the read side
  logic rx_toggle, rx_meta;

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) begin
      rx_count  <= '0;
      rx_toggle <= 1'b0;
    end else if (rx_push) begin
      rx_count  <= rx_count + 1'b1;
      rx_toggle <= !rx_toggle;
    end

  always_ff @(posedge clk_sram or posedge rst_fifo_sram)
    if (rst_fifo_sram) begin
      rx_meta <= 1'b0;
      rx_seen <= 1'b0;
    end else begin
      rx_meta <= rx_toggle;
      rx_seen <= rx_meta;
    end

`ifdef BUS
  // The count's two bits change together when rst_rx asserts
  logic [1:0] count_meta, count_seen;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      count_meta <= '0;
      count_seen <= '0;
    end else begin
      count_meta <= rx_count[1:0];
      count_seen <= count_meta;
    end

  assign rx_low = count_seen;
`else
  assign rx_low = '0;
`endif

endmodule
