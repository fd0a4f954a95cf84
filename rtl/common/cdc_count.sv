// Counter value crossing: the source count is Gray-coded in a register, so the
// destination sees either the old or the new value, never a mixture.
// The count may only step by one per source cycle. Each side is cleared
// synchronously, and the synchronizer has three stages (see cdc_fifo).
module cdc_count #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_clr,
  input  logic [WIDTH-1:0] src_count,

  input  logic             dst_clk,
  input  logic             dst_clr,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] gray_src, gray_dst;

  always_ff @(posedge src_clk)
    if (src_clr) gray_src <= '0;
    else         gray_src <= src_count ^ (src_count >> 1);

  sync_bit #(.WIDTH(WIDTH), .STAGES(3)) u_sync (.clk(dst_clk), .rst(1'b0), .d(gray_src), .q(gray_dst));

  logic [WIDTH-1:0] binary_dst;

  always_comb begin
    binary_dst[WIDTH-1] = gray_dst[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) binary_dst[i] = binary_dst[i+1] ^ gray_dst[i];
  end

  always_ff @(posedge dst_clk)
    if (dst_clr) dst_count <= '0;
    else         dst_count <= binary_dst;

endmodule
