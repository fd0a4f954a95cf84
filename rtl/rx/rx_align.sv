// Comma alignment and 4:10 gearing of one pair.
// Each cycle brings four bits, bit 0 earliest, and at most one 10-bit symbol
// can end among them. A K28.5 of either disparity at any of the four end
// positions sets the symbol boundary, and from then on a symbol is cut every
// ten bits, one cycle after the comma search. A comma at a different
// boundary moves it and pulses slip.
module rx_align (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,
  output logic       symbol_valid,
  output logic [9:0] symbol,       // bit a in bit 0
  output logic       locked,
  output logic       slip
);

  localparam logic [9:0] COMMA_NEG = 10'b0101111100;
  localparam logic [9:0] COMMA_POS = 10'b1010000011;

  logic [8:0]  history;
  logic [12:0] window, held;
  logic [3:0]  comma_at;
  logic        comma;
  logic [1:0]  comma_end;

  // The pad's register can sit far from this logic, so the bits are taken
  // into a flop of their own before the comma search.
  logic [3:0] bits_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) bits_q <= '0;
    else     bits_q <= bits;

  // comma search, registered with the window it was found in
  assign window = {bits_q, history};

  always_comb
    for (int k = 0; k < 4; k++)
      comma_at[k] = window[k +: 10] == COMMA_NEG || window[k +: 10] == COMMA_POS;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      history   <= '0;
      held      <= '0;
      comma     <= 1'b0;
      comma_end <= '0;
    end else begin
      history <= window[12:4];
      held    <= window;
      comma   <= |comma_at;
      for (int k = 3; k >= 0; k--)
        if (comma_at[k]) comma_end <= 2'(k);
    end

  // Symbol cut, one cycle behind. Whether a boundary falls in the next group
  // is worked out a cycle ahead from the next count, to keep the cut select
  // one LUT from its registers.
  logic [3:0] count, count_next;    // bits since the last boundary, 0..9
  logic       boundary;
  logic [1:0] boundary_end, cut;

  assign cut = comma ? comma_end : boundary_end;

  always_comb
    if (comma)         count_next = 4'(3 - comma_end);
    else if (boundary) count_next = count - 4'd6;
    else               count_next = count + 4'd4;

  always_ff @(posedge clk)
    symbol <= held[{2'b0, cut} +: 10];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count        <= '0;
      locked       <= 1'b0;
      boundary     <= 1'b0;
      boundary_end <= '0;
      symbol_valid <= 1'b0;
      slip         <= 1'b0;
    end else begin
      count        <= count_next;
      locked       <= locked || comma;
      boundary     <= (locked || comma) && count_next >= 4'd6;
      boundary_end <= 2'(4'd9 - count_next);
      symbol_valid <= comma || boundary;
      slip         <= comma && locked && !(boundary && boundary_end == comma_end);
    end

endmodule
