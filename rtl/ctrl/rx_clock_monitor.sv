// Receive clock monitor.
// A free-running divider in the receive domain toggles every eight cycles,
// and the ctrl domain watches that bit for edges. The divider has no reset
// because the domain it runs in is held in reset while we wait for
// its clock, and a reset divider could never show the clock coming back.
module rx_clock_monitor #(
  parameter int LOST_CYCLES   = 50,     // 1 us without an edge
  parameter int STABLE_CYCLES = 5000    // 100 us of edges before release
) (
  input  logic clk_rx,

  input  logic clk,
  input  logic rst,
  output logic lost,
  output logic hold
);

  logic [3:0] divider;

  initial divider = '0;

  always_ff @(posedge clk_rx) divider <= divider + 1'b1;

  logic seen, seen_prev, edge_seen;

  sync_bit u_sync (.clk, .rst, .d(divider[3]), .q(seen));

  always_ff @(posedge clk or posedge rst)
    if (rst) seen_prev <= 1'b0;
    else     seen_prev <= seen;

  assign edge_seen = seen != seen_prev;

  // Gap and stability counters
  logic [$clog2(LOST_CYCLES+1)-1:0]   gap;
  logic [$clog2(STABLE_CYCLES+1)-1:0] stable;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gap    <= '0;
      stable <= '0;
      lost   <= 1'b1;
      hold   <= 1'b1;
    end else begin
      if (edge_seen) begin
        gap  <= '0;
        lost <= 1'b0;
      end else if (gap == LOST_CYCLES[$bits(gap)-1:0] - 1'b1) begin
        lost <= 1'b1;
      end else begin
        gap <= gap + 1'b1;
      end

      if (lost) begin
        stable <= '0;
        hold   <= 1'b1;
      end else if (stable == STABLE_CYCLES[$bits(stable)-1:0]) begin
        hold <= 1'b0;
      end else begin
        stable <= stable + 1'b1;
      end
    end

endmodule
