// Crossing reset whose clear is the synchronized far request alone, with no flop of the synchronizer behind it
module reset_sync_direct #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,
  input  logic far_req,
  output logic rst,
  output logic clr
);

  sync_bit u_far (.clk, .rst(1'b0), .d(far_req), .q(clr));

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule
