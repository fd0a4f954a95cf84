// Crossing resets whose far request passes a flop of the chain first, so they act an edge after the synchronizer
module reset_sync_late #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,
  input  logic far_req,
  output logic rst
);

  logic far_seen;

  sync_bit u_far (.clk, .rst(1'b0), .d(far_req), .q(far_seen));

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst)          chain <= '1;
    else if (far_seen) chain <= '1;
    else               chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule

// the clear comes from the clear chain alone, an edge after the requests
module reset_sync_req_late #(
  parameter int HOLD     = 8,
  parameter int REQUESTS = 1
) (
  input  logic                clk,
  input  logic [REQUESTS-1:0] far_req,
  output logic                clr
);

  logic [REQUESTS-1:0] far_seen;
  logic [HOLD-1:0]     clear_chain;

  sync_bit #(.WIDTH(REQUESTS)) u_far (.clk, .rst(1'b0), .d(far_req), .q(far_seen));

  (* keep *) always_ff @(posedge clk)
    if (|far_seen) clear_chain <= '1;
    else           clear_chain <= {clear_chain[HOLD-2:0], 1'b0};

  assign clr = clear_chain[HOLD-1];

endmodule
