// Simulation model of the edge clock bridge select
`timescale 1ns / 1ps
module ECLKBRIDGECS (input CLK0, input CLK1, input SEL, output ECSOUT);
  assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule
