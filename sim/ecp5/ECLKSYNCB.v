// Simulation model of the edge clock synchronizer
`timescale 1ns / 1ps
module ECLKSYNCB (input ECLKI, input STOP, output ECLKO);
  assign ECLKO = ECLKI & !STOP;
endmodule
