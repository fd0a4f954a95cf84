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
