// Crossing reset whose far request sets only the chain, so it asserts an edge after the synchronizer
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
