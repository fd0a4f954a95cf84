// Crossing reset of the previous form: the own domain's reset asserts rst asynchronously, the far one's request raises clr at clock edges
module reset_sync_own #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,
  input  logic far_req,
  output logic rst,
  output logic clr
);

  logic far_seen;

  sync_bit u_far (.clk, .rst(1'b0), .d(far_req), .q(far_seen));

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

  logic [STAGES-1:0] clear_chain;

  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst)          clear_chain <= '1;
    else if (far_seen) clear_chain <= '1;
    else               clear_chain <= {clear_chain[STAGES-2:0], 1'b0};

  assign clr = clear_chain[STAGES-1] || far_seen;

endmodule
