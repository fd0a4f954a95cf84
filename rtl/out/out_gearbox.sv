// Two 10-bit symbols in, five 4-bit words out, for one ODDRX2F
module out_gearbox (
  input  logic       clk,
  input  logic       rst,
  input  logic       capture,   // first symbol of the pair is on symbol
  input  logic       load,      // second symbol is on symbol
  input  logic [9:0] symbol,
  output logic [3:0] bits       // bit 0 sent first
);

  logic [9:0]  first;
  logic [19:0] shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first <= '0;
      shift <= '0;
      bits  <= '0;
    end else begin
      if (capture) first <= symbol;

      if (load) shift <= {symbol, first};
      else      shift <= shift >> 4;

      bits <= shift[3:0];
    end

endmodule
