// Reset synchronizer: asynchronous assert, synchronous release
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // keep: several units take their own copy of a domain reset
  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule

// Reset of one side of a crossing. The side's own domain reset asserts rst
// asynchronously. A far side's reset (or a pulse from another domain) passes
// a two-flop synchronizer and raises clr, which the side's flops take as a
// synchronous clear, so the far reset reaches this domain's logic only at its
// clock edges and along paths that the timing analysis sees. Each request must
// come straight from a flop and last longer than a period of this clock.
// The far side's pointer jumps to zero as it enters reset, and this side's
// pointer synchronizer can take the jump one edge before the request's
// synchronizer takes the request. The pointer synchronizers therefore have
// one stage more than this one, so clr is up by the edge at which the first
// flop past them could take the jump.
module reset_sync_req #(
  parameter int STAGES   = 3,
  parameter int REQUESTS = 1
) (
  input  logic                clk,
  input  logic                arst,
  input  logic [REQUESTS-1:0] far_req,
  input  logic                near_req,
  output logic                rst,
  output logic                clr
);

  logic [REQUESTS-1:0] far_seen;

  sync_bit #(.WIDTH(REQUESTS)) u_far (.clk, .rst(1'b0), .d(far_req), .q(far_seen));

  // own domain
  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

  // far requests, held for STAGES cycles after the last
  logic [STAGES-1:0] clear_chain;

  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst)                       clear_chain <= '1;
    else if (|far_seen || near_req) clear_chain <= '1;
    else                            clear_chain <= {clear_chain[STAGES-2:0], 1'b0};

  assign clr = clear_chain[STAGES-1] || |far_seen;

endmodule
