// 7*L[Q] from the comparator outputs, as a balanced XOR tree
module halftone_pick (
  input  logic [31:1] above,
  input  logic [14:0] base,
  input  logic [31:1][14:0] flip,
  output logic [14:0] picked
);

  logic [15:0][14:0] pair;
  logic [3:0][14:0]  quad;

  // Each term is the flip of one level, present when Q has passed it
  always_comb begin
    pair[0] = base ^ (above[1] ? flip[1] : 15'd0);
    for (int k = 1; k < 16; k++)
      pair[k] = (above[2*k] ? flip[2*k] : 15'd0) ^ (above[2*k+1] ? flip[2*k+1] : 15'd0);

    for (int k = 0; k < 4; k++)
      quad[k] = pair[4*k] ^ pair[4*k+1] ^ pair[4*k+2] ^ pair[4*k+3];

    picked = quad[0] ^ quad[1] ^ quad[2] ^ quad[3];
  end

endmodule
