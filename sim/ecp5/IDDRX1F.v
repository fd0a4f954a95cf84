// Simulation model of the 1:2 input register
`timescale 1ns / 1ps
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  reg fall;
  initial begin Q0 = 0; Q1 = 0; fall = 0; end
  always @(negedge SCLK) fall <= D;
  always @(posedge SCLK) begin Q0 <= D; Q1 <= fall; end
endmodule
