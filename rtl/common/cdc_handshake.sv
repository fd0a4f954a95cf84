// Four-phase request and acknowledge carrying a word from src to dst.
// src_ready is high when a new word may be sent; the word is held until the
// acknowledge returns, so dst samples it only after it has been stable for
// two dst cycles.
module cdc_handshake #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             req, ack_s;
  logic [WIDTH-1:0] hold;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)                               req <= 1'b0;
    else if (!req && !ack_s && src_valid)      req <= 1'b1;
    else if (req && ack_s)                     req <= 1'b0;

  // The word has no reset, because a source reset must not change it while
  // the destination, which that reset does not clear, may be taking it. It is
  // loaded before every request, so no reset value is ever taken.
  always_ff @(posedge src_clk)
    if (!req && !ack_s && src_valid) hold <= src_data;

  assign src_ready = !req && !ack_s;

  logic req_d, ack;

  sync_bit u_req (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_d));

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      ack       <= 1'b0;
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end else begin
      dst_valid <= req_d && !ack;
      if (req_d && !ack) dst_data <= hold;
      ack <= req_d;
    end

  sync_bit u_ack (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_s));

endmodule
