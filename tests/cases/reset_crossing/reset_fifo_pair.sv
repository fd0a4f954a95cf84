// Two sides of a FIFO crossing, each cleared at its own clock edges on requests from both domains' resets and a clear pulse
module reset_fifo_pair (
  input  logic       clk_ctrl,
  input  logic       clk_wr,
  input  logic       clk_rd,
  input  logic       reset_n,
  input  logic [2:0] command,
  input  logic       clear,
  input  logic       push,
  input  logic       pop,
  output logic       full,
  output logic [7:0] taken,
  output logic [7:0] pushed,
  output logic       seen
);

  // reset tree
  logic       board_reset;
  logic [2:0] req;
  logic       arst_wr, arst_rd, arst_other;
  logic       rst_wr, rst_rd, rst_other, rst_seen;

  assign board_reset = !reset_n;

  always_ff @(posedge clk_ctrl or posedge board_reset)
    if (board_reset) req <= '1;
    else             req <= command;

  assign arst_wr    = board_reset || req[0];
  assign arst_rd    = board_reset || req[1];
  assign arst_other = board_reset || req[2];

  reset_sync u_rst_wr    (.clk(clk_wr), .arst(arst_wr),    .rst(rst_wr));
  reset_sync u_rst_rd    (.clk(clk_rd), .arst(arst_rd),    .rst(rst_rd));
  reset_sync u_rst_other (.clk(clk_wr), .arst(arst_other), .rst(rst_other));

`ifdef FOLLOW
  reset_sync u_rst_seen  (.clk(clk_rd), .arst(arst_other), .rst(rst_seen));
`else
  assign rst_seen = rst_rd;
`endif

  // producer, consumer and clear pulse, each reset with its domain
  logic push_q, pop_q, clear_q;

  always_ff @(posedge clk_wr or posedge rst_wr)
    if (rst_wr) begin
      push_q  <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      push_q  <= push;
      clear_q <= clear;
    end

  always_ff @(posedge clk_rd or posedge rst_rd)
    if (rst_rd) pop_q <= 1'b0;
    else        pop_q <= pop;

  // crossing resets and clears
  logic rst_fifo_wr, rst_fifo_rd, clr_fifo_wr, clr_fifo_rd, far_of_rd;

`ifdef UNRELATED
  assign far_of_rd = rst_other;
`else
  assign far_of_rd = rst_wr;
`endif

`ifdef ASYNC
  // release 1.5: the far request asserts each side's reset between its clock edges
  assign clr_fifo_wr = 1'b0;
  assign clr_fifo_rd = 1'b0;

  reset_sync_async u_rst_fifo_wr (
    .clk(clk_wr), .arst(arst_wr), .far_req(rst_rd), .near_req(1'b0), .rst(rst_fifo_wr));
`ifdef LATE
  reset_sync_late u_rst_fifo_rd (.clk(clk_rd), .arst(arst_rd), .far_req(far_of_rd), .rst(rst_fifo_rd));
`elsif SLOW_REQUEST
  reset_sync_async #(.REQUEST_STAGES(3)) u_rst_fifo_rd (
    .clk(clk_rd), .arst(arst_rd), .far_req(far_of_rd), .near_req(1'b0), .rst(rst_fifo_rd));
`else
  reset_sync_async u_rst_fifo_rd (
    .clk(clk_rd), .arst(arst_rd), .far_req(far_of_rd), .near_req(1'b0), .rst(rst_fifo_rd));
`endif
`elsif OWN
  // each side reset asynchronously by its own domain and cleared at its clock edges by the far one
  reset_sync_own u_rst_fifo_wr (.clk(clk_wr), .arst(arst_wr), .far_req(rst_rd),    .rst(rst_fifo_wr), .clr(clr_fifo_wr));
  reset_sync_own u_rst_fifo_rd (.clk(clk_rd), .arst(arst_rd), .far_req(far_of_rd), .rst(rst_fifo_rd), .clr(clr_fifo_rd));
`else
  assign rst_fifo_wr = 1'b0;
  assign rst_fifo_rd = 1'b0;

  reset_sync_req #(.REQUESTS(2)) u_clr_wr (
    .clk(clk_wr), .far_req({rst_wr, rst_rd}), .near_req(clear_q), .clr(clr_fifo_wr));
`ifdef LATE
  reset_sync_req_late #(.REQUESTS(3)) u_clr_rd (.clk(clk_rd), .far_req({rst_rd, far_of_rd, clear_q}), .clr(clr_fifo_rd));
`elsif NO_OWN
  reset_sync_req #(.REQUESTS(2)) u_clr_rd (
    .clk(clk_rd), .far_req({far_of_rd, clear_q}), .near_req(1'b0), .clr(clr_fifo_rd));
`else
  reset_sync_req #(.REQUESTS(3)) u_clr_rd (
    .clk(clk_rd), .far_req({rst_rd, far_of_rd, clear_q}), .near_req(1'b0), .clr(clr_fifo_rd));
`endif
`endif

  // pointer synchronizer stages
`ifdef ASYNC
  localparam int STAGES = 2;
`elsif SHORT
  localparam int STAGES = 2;
`elsif LONG
  localparam int STAGES = 4;
`else
  localparam int STAGES = 3;
`endif

  // write side
  logic [2:0] wr_bin, wr_gray, rd_gray_w;
  logic [2:0] rd_bin, rd_gray, wr_gray_r;
  logic       accept;

  assign accept = push_q && !full;

  always_ff @(posedge clk_wr or posedge rst_fifo_wr)
    if (rst_fifo_wr) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      full    <= 1'b0;
    end else if (clr_fifo_wr) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      full    <= 1'b0;
    end else begin
      if (accept) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
      end
      full <= wr_gray == {~rd_gray_w[2:1], rd_gray_w[0]};
    end

  sync_bit #(.WIDTH(3), .STAGES(STAGES)) u_rd_to_wr (.clk(clk_wr), .rst(rst_fifo_wr), .d(rd_gray), .q(rd_gray_w));

  always_ff @(posedge clk_wr or posedge rst_wr)
    if (rst_wr)      pushed <= '0;
    else if (accept) pushed <= pushed + 1'b1;

  // read side
  logic       holds, take;
  logic [2:0] rd_next;

  sync_bit #(.WIDTH(3), .STAGES(STAGES)) u_wr_to_rd (.clk(clk_rd), .rst(rst_fifo_rd), .d(wr_gray), .q(wr_gray_r));

  assign rd_next = take ? (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1) : rd_gray;

`ifdef COMBINATIONAL
  assign holds = rd_gray != wr_gray_r;
`elsif SYNC_CLEAR
  always_ff @(posedge clk_rd)
    if (rst_fifo_rd) holds <= 1'b0;
    else             holds <= rd_next != wr_gray_r;
`elsif MISS
  always_ff @(posedge clk_rd or posedge rst_fifo_rd)
    if (rst_fifo_rd) holds <= 1'b0;
    else             holds <= rd_next != wr_gray_r;
`elsif COPY
  logic [2:0] wr_gray_copy;

  always_ff @(posedge clk_rd or posedge rst_fifo_rd)
    if (rst_fifo_rd) wr_gray_copy <= '0;
    else             wr_gray_copy <= wr_gray_r;

  always_ff @(posedge clk_rd or posedge rst_fifo_rd)
    if (rst_fifo_rd)      holds <= 1'b0;
    else if (clr_fifo_rd) holds <= 1'b0;
    else                  holds <= rd_next != wr_gray_copy;
`else
  always_ff @(posedge clk_rd or posedge rst_fifo_rd)
    if (rst_fifo_rd)      holds <= 1'b0;
    else if (clr_fifo_rd) holds <= 1'b0;
    else                  holds <= rd_next != wr_gray_r;
`endif

  assign take = pop_q && holds;

  always_ff @(posedge clk_rd or posedge rst_fifo_rd)
    if (rst_fifo_rd) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (clr_fifo_rd) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (take) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
    end

  // the consumer belongs to the read domain and outlives a crossing clear
  always_ff @(posedge clk_rd or posedge rst_rd)
    if (rst_rd)    taken <= '0;
    else if (take) taken <= taken + 1'b1;

  // a status flop that reads the side's flag alone
  always_ff @(posedge clk_rd or posedge rst_seen)
    if (rst_seen) seen <= 1'b0;
    else          seen <= holds;

endmodule
