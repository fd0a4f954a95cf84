//      // verilator_coverage annotation
        // Hand-made input for tools/coverage_report.py, with one line that has lost its count
        module sync_bit #(
          parameter int WIDTH = 1,
          parameter logic [WIDTH-1:0] RESET_VALUE = '0
        ) (
          input  logic             clk,
          input  logic             rst,
          input  logic [WIDTH-1:0] d,
          output logic [WIDTH-1:0] q
        );
        
          (* async_reg = "true" *) logic [WIDTH-1:0] meta;
        
 000003   always_ff @(posedge clk or posedge rst)
%000000     if (rst) begin
 000003       meta <= RESET_VALUE;
%000000       q    <= RESET_VALUE;
%000000     end else begin
%00000x       meta <= d;
%000000       q    <= meta;
            end
        
        endmodule
