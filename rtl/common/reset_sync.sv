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

// Reset of one side of a crossing. The side's own domain reset asserts it
// asynchronously. A far side's reset (or a pulse from another domain) passes
// a two-flop synchronizer first and asserts it at a clock edge, so the logic
// behind the crossing, which that far reset does not clear, never sees this
// side change state between two of its own edges. Each request must come
// straight from a flop and last longer than a period of this clock.
// The synchronized request asserts rst directly, a cycle before the chain
// does. The far side's pointer jumps to zero as it enters reset, and this
// side's pointer synchronizer can take the jump at the same edge as the
// request, or one earlier. A flag formed in one stage from the synchronized
// pointer (a registered full flag) is then cleared before any logic outside
// this reset samples it.
module reset_sync_req #(
  parameter int STAGES   = 3,
  parameter int REQUESTS = 1
) (
  input  logic                clk,
  input  logic                arst,
  input  logic [REQUESTS-1:0] far_req,
  input  logic                near_req,
  output logic                rst
);

  logic [REQUESTS-1:0] far_seen;

  sync_bit #(.WIDTH(REQUESTS)) u_far (.clk, .rst(1'b0), .d(far_req), .q(far_seen));

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst)                       chain <= '1;
    else if (|far_seen || near_req) chain <= '1;
    else                            chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1] || |far_seen;

endmodule
