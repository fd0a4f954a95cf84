// Simulation model of the 1:4 input gearing; Q0 is the earliest bit
`timescale 1ns / 1ps
module IDDRX2F (input D, input SCLK, input ECLK, input RST, input ALIGNWD,
                output reg Q0, Q1, Q2, Q3);
  reg [3:0] shift;
  initial begin shift = 0; {Q3, Q2, Q1, Q0} = 0; end
  always @(posedge ECLK) shift <= {D, shift[3:1]};
  always @(negedge ECLK) shift <= {D, shift[3:1]};
  always @(posedge SCLK) {Q3, Q2, Q1, Q0} <= shift;
endmodule
