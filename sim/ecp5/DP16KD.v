// Simulation model of the dual-port block RAM, x18 or x9 mode on both ports
`timescale 1ns / 1ps
module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "AUTO";

  reg [17:0] mem [0:1023];
  reg [17:0] latch_a, latch_b, out_a, out_b;
  wire [9:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
  wire [9:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};

  // The x9 mode addresses 2,048 entries on AD13 to AD3, here as the low or
  // high nine bits of an x18 word, with its data on bits 8 to 0
  wire       wide_a = DATA_WIDTH_A == 18;
  wire       wide_b = DATA_WIDTH_B == 18;
  wire [1:0] lanes_a = wide_a ? {ADA1, ADA0} : (ADA3 ? 2'b10 : 2'b01);
  wire [1:0] lanes_b = wide_b ? {ADB1, ADB0} : (ADB3 ? 2'b10 : 2'b01);
  wire [17:0] din_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] din_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire sel_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire sel_b = {CSB2, CSB1, CSB0} == 3'b000;
  wire [17:0] dout_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [17:0] dout_b = REGMODE_B == "OUTREG" ? out_b : latch_b;

  integer i;
  initial begin
    if ((DATA_WIDTH_A != 18 && DATA_WIDTH_A != 9) || DATA_WIDTH_B != DATA_WIDTH_A || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
        || WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL" || RESETMODE != "SYNC") begin
      $display("DP16KD model: only the x18 and x9 modes, the same on both ports, NORMAL writes, sync reset and chip select 0b000 are modelled");
      $finish;
    end
    for (i = 0; i < 1024; i = i + 1) mem[i] = 18'd0;
    latch_a = 0; latch_b = 0; out_a = 0; out_b = 0;
  end

  // Byte enables sit on address bits 1 and 0 in the x18 mode
  always @(posedge CLKA) begin
    if (CEA && sel_a && WEA) begin
      if (lanes_a[0]) mem[addr_a][8:0]  <= din_a[8:0];
      if (lanes_a[1]) mem[addr_a][17:9] <= wide_a ? din_a[17:9] : din_a[8:0];
    end
    if (RSTA) latch_a <= 18'd0;
    else if (CEA && sel_a && !WEA) latch_a <= wide_a ? mem[addr_a] : {9'd0, ADA3 ? mem[addr_a][17:9] : mem[addr_a][8:0]};
    if (RSTA) out_a <= 18'd0;
    else if (OCEA) out_a <= latch_a;
  end

  always @(posedge CLKB) begin
    if (CEB && sel_b && WEB) begin
      if (lanes_b[0]) mem[addr_b][8:0]  <= din_b[8:0];
      if (lanes_b[1]) mem[addr_b][17:9] <= wide_b ? din_b[17:9] : din_b[8:0];
    end
    if (RSTB) latch_b <= 18'd0;
    else if (CEB && sel_b && !WEB) latch_b <= wide_b ? mem[addr_b] : {9'd0, ADB3 ? mem[addr_b][17:9] : mem[addr_b][8:0]};
    if (RSTB) out_b <= 18'd0;
    else if (OCEB) out_b <= latch_b;
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = dout_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dout_b;
endmodule
