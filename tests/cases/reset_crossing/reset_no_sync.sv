// Flops reset straight from the pin, with no reset synchronizer
module reset_no_sync (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       enable,
  output logic [7:0] count
);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)    count <= '0;
    else if (enable) count <= count + 1'b1;

endmodule
