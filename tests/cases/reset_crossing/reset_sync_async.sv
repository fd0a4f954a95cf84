// Crossing reset of release 1.5: the synchronized far request asserts rst directly
module reset_sync_async #(
  parameter int STAGES         = 3,
  parameter int REQUEST_STAGES = 2
) (
  input  logic clk,
  input  logic arst,
  input  logic far_req,
  input  logic near_req,
  output logic rst
);

  logic far_seen;

  sync_bit #(.STAGES(REQUEST_STAGES)) u_far (.clk, .rst(1'b0), .d(far_req), .q(far_seen));

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst)                      chain <= '1;
    else if (far_seen || near_req) chain <= '1;
    else                           chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1] || far_seen;

endmodule
