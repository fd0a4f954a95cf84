// Reset instances of the SRAM transfer cases, none with a far request
module sram_case (
  input  logic clk_sram,
  input  logic arst_sram,
  output logic rst_sram
);

  reset_sync u_rst_sram (.clk(clk_sram), .arst(arst_sram), .rst(rst_sram));

endmodule
