// rx side of the control crossings: row stride in, link counters out
module ctrl_rx_agent import ctrl_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_valid,
  input  logic [6:0]  cfg_stripe_words,
  output logic [6:0]  stripe_words,

  input  logic        aligned,
  input  logic [15:0] code_errors,
  input  logic [15:0] crc_errors,
  input  logic [15:0] tiles,
  input  logic [15:0] eos_packets,
  input  logic [15:0] dropped_words,
  output rx_status_t  status
);

  always_ff @(posedge clk or posedge rst)
    if (rst)            stripe_words <= 7'd58;
    else if (cfg_valid) stripe_words <= cfg_stripe_words;

  // rx_link registers its counters, so they are passed on as they are
  always_comb begin
    status.aligned       = aligned;
    status.code_errors   = code_errors;
    status.crc_errors    = crc_errors;
    status.tiles         = tiles;
    status.eos_packets   = eos_packets;
    status.dropped_words = dropped_words;
  end

endmodule
