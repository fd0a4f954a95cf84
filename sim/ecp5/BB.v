// Simulation model of the bidirectional buffer; T high disables the driver
`timescale 1ns / 1ps
module BB (input I, input T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
