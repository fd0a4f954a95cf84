// Simulation model of the 2:1 output register; D0 in the high half of SCLK.
// The 3.25 ns delay is the clock-to-pad time assumed in the SRAM interface
// budget (External interface timing), so the SRAM model sees realistic timing.
`timescale 1ns / 1ps
module ODDRX1F (input D0, input D1, input SCLK, input RST, output Q);
  reg d0_q, d1_q;
  initial begin d0_q = 0; d1_q = 0; end
  always @(posedge SCLK) begin d0_q <= D0; d1_q <= D1; end
  assign #3.25 Q = SCLK ? d0_q : d1_q;
endmodule
