// Block RAM with one write port and one read port, each on its own clock.
// Each DP16KD runs in its 1,024 x 18 mode with port A writing and port B reading.
// The read takes two cycles: rd_ce loads the address, and the output register,
// always enabled, holds the word one cycle later. The output register cuts the
// block's clock-to-output time from 4.8 ns to 0.8 ns on the read clock.
module ebr_sdp #(
  parameter int WIDTH = 18,
  parameter int ADDR_BITS = 10
) (
  input  logic                 wr_clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,

  input  logic                 rd_clk,
  input  logic                 rd_ce,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

  localparam int BLOCKS = (WIDTH + 17) / 18;

  if (ADDR_BITS > 10) begin : g_too_deep
    $error("ebr_sdp holds at most 1,024 words");
  end

  logic [BLOCKS*18-1:0] din_all, dout_all;
  logic [9:0]           wa, ra;

  assign din_all = (BLOCKS * 18)'(wr_data);
  assign wa      = 10'(wr_addr);
  assign ra      = 10'(rd_addr);
  assign rd_data = dout_all[WIDTH-1:0];

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [17:0] din, dout;

    assign din = din_all[18*block +: 18];
    assign dout_all[18*block +: 18] = dout;

    // Address bits 3 to 0 are unused in the x18 mode, except that bits 1 and 0
    // of the write port enable its two bytes.
    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("AUTO")
    ) u_ebr (
      .CLKA(wr_clk), .CEA(wr_en), .WEA(1'b1), .OCEA(1'b0), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
      .ADA4(wa[0]), .ADA5(wa[1]), .ADA6(wa[2]), .ADA7(wa[3]), .ADA8(wa[4]),
      .ADA9(wa[5]), .ADA10(wa[6]), .ADA11(wa[7]), .ADA12(wa[8]), .ADA13(wa[9]),
      .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]), .DIA5(din[5]),
      .DIA6(din[6]), .DIA7(din[7]), .DIA8(din[8]), .DIA9(din[9]), .DIA10(din[10]), .DIA11(din[11]),
      .DIA12(din[12]), .DIA13(din[13]), .DIA14(din[14]), .DIA15(din[15]), .DIA16(din[16]), .DIA17(din[17]),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0),
      .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .CLKB(rd_clk), .CEB(rd_ce), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
      .ADB4(ra[0]), .ADB5(ra[1]), .ADB6(ra[2]), .ADB7(ra[3]), .ADB8(ra[4]),
      .ADB9(ra[5]), .ADB10(ra[6]), .ADB11(ra[7]), .ADB12(ra[8]), .ADB13(ra[9]),
      .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
      .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
      .DOB0(dout[0]), .DOB1(dout[1]), .DOB2(dout[2]), .DOB3(dout[3]), .DOB4(dout[4]), .DOB5(dout[5]),
      .DOB6(dout[6]), .DOB7(dout[7]), .DOB8(dout[8]), .DOB9(dout[9]), .DOB10(dout[10]), .DOB11(dout[11]),
      .DOB12(dout[12]), .DOB13(dout[13]), .DOB14(dout[14]), .DOB15(dout[15]), .DOB16(dout[16]), .DOB17(dout[17])
    );
  end

endmodule
