// Simulation model of the 4:1 output gearing; D0 leaves first
`timescale 1ns / 1ps
module ODDRX2F (input D0, D1, D2, D3, input SCLK, input ECLK, input RST, output Q);
  reg [3:0] word;
  reg [1:0] index;
  initial begin word = 0; index = 0; end
  always @(ECLK) index <= index + 2'd1;
  // SCLK rises on an ECLK rising edge, after it, so this restarts the word
  always @(posedge SCLK) begin
    word  <= {D3, D2, D1, D0};
    index <= 2'd0;
  end
  assign Q = word[index];
endmodule
