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

// Clear of one side of a crossing. The side's own domain reset and the far
// side's (or a pulse from another domain) each pass a two-flop synchronizer,
// and the side's flops take clr as a synchronous clear, so the side changes
// state only at its own clock edges and every path out of it is timed with
// its clock. Each request must come straight from a flop and last longer
// than a period of this clock. The clear holds for HOLD cycles after the last
// request, long enough for the far side's pointer, which jumps to zero up to
// three far cycles after the same request, to pass this side's three-stage
// pointer synchronizer first.
module reset_sync_req #(
  parameter int HOLD     = 8,
  parameter int REQUESTS = 1
) (
  input  logic                clk,
  input  logic [REQUESTS-1:0] far_req,
  input  logic                near_req,
  output logic                clr
);

  logic [REQUESTS-1:0] far_seen;
  logic [HOLD-1:0]     clear_chain;

  sync_bit #(.WIDTH(REQUESTS)) u_far (.clk, .rst(1'b0), .d(far_req), .q(far_seen));

  (* keep *) always_ff @(posedge clk)
    if (|far_seen || near_req) clear_chain <= '1;
    else                       clear_chain <= {clear_chain[HOLD-2:0], 1'b0};

  assign clr = clear_chain[HOLD-1] || |far_seen;

endmodule
