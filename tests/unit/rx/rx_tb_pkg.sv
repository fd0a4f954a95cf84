// Input-link serializer helpers for the receiver testbenches
package rx_tb_pkg;

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  // 5b/6b and 3b/4b codes in their RD- form, written abcdei and fghj from the left
  localparam logic [5:0] SIX_NEG [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] FOUR_NEG [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] FOUR_K_NEG [8] = '{
    4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};

  function automatic int count_ones(logic [5:0] value);
    int n = 0;
    for (int i = 0; i < 6; i++) n += int'(value[i]);
    return n;
  endfunction

  function automatic bit is_k_code(logic [7:0] value);
    return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

  // One symbol, bit a in bit 0; rd is 1 for RD+ and is updated
  function automatic logic [9:0] encode(logic [7:0] value, bit k, ref bit rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] symbol;
    x = value[4:0];
    y = value[7:5];

    six = k && x == 5'd28 ? 6'b001111 : SIX_NEG[x];
    if (rd && (count_ones(six) != 3 || x == 5'd7)) six = ~six;
    if (count_ones(six) != 3) rd = count_ones(six) > 3;

    if (k)
      four = FOUR_K_NEG[y];
    else if (y == 3'd7 && ((!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                           (rd && (x == 5'd11 || x == 5'd13 || x == 5'd14))))
      four = 4'b0111;
    else
      four = FOUR_NEG[y];
    if (rd && (k || count_ones({2'b0, four}) != 2 || y == 3'd3)) four = ~four;
    if (count_ones({2'b0, four}) != 2) rd = count_ones({2'b0, four}) > 2;

    for (int i = 0; i < 6; i++) symbol[i] = six[5 - i];
    for (int i = 0; i < 4; i++) symbol[6 + i] = four[3 - i];
    return symbol;
  endfunction

  // Invalid 6b block with the same disparity as the one it replaces, so the
  // running disparity after it is unchanged and exactly one error is seen
  function automatic logic [9:0] spoil(logic [9:0] symbol);
    int ones = 0;
    for (int i = 0; i < 6; i++) ones += int'(symbol[i]);
    if (ones > 3) return {symbol[9:6], 6'b001111};   // abcdei 111100
    else          return {symbol[9:6], 6'b110000};   // abcdei 000011
  endfunction

  // The data bytes whose 6b block is unbalanced, so spoil() keeps disparity
  function automatic bit spoilable(logic [7:0] value);
    return count_ones(SIX_NEG[value[4:0]]) != 3;
  endfunction

  function automatic logic [31:0] crc32(const ref logic [7:0] data[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

endpackage
