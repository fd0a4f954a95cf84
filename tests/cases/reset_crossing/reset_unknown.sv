// A domain clocked by the internal oscillator, a cell kind the check does not know
module reset_unknown (
  input  logic       reset_n,
  input  logic       enable,
  output logic [7:0] count
);

  logic clk_osc, rst_osc;

  OSCG #(.DIV(8)) u_osc (.OSC(clk_osc));

  reset_sync u_rst_osc (.clk(clk_osc), .arst(!reset_n), .rst(rst_osc));

  always_ff @(posedge clk_osc or posedge rst_osc)
    if (rst_osc)     count <= '0;
    else if (enable) count <= count + 1'b1;

endmodule

// port list of the primitive, kept as a black box
module OSCG #(
  parameter int DIV = 128
) (
  output logic OSC
);
endmodule
