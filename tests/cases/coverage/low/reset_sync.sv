//      // verilator_coverage annotation
        // Hand-made input for tools/coverage_report.py, trimmed from a real annotation with most lines uncovered
        module reset_sync #(
          parameter int STAGES = 3
        ) (
          input  logic clk,
          input  logic arst,
          output logic rst
        );
        
          (* async_reg = "true" *) logic [STAGES-1:0] chain;
        
 000012   (* keep *) always_ff @(posedge clk or posedge arst)
~000012     if (arst) chain <= '1;
%000000     else      chain <= {chain[STAGES-2:0], 1'b0};
        
          assign rst = chain[STAGES-1];
        
        endmodule
