// Simulation model of the edge clock divider, DIV "2.0" only
`timescale 1ns / 1ps
module CLKDIVF #(parameter DIV = "2.0") (input CLKI, input RST, input ALIGNWD, output reg CDIVX);
  initial CDIVX = 0;
  always @(posedge CLKI or posedge RST)
    if (RST) CDIVX <= 0;
    else     CDIVX <= !CDIVX;
endmodule
