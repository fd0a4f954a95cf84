// 8b/10b coding, CRC-32 and packet helpers for the link models
package link_pkg;

  typedef byte unsigned bytes_t[$];

  // One symbol slot across the pairs of a link, pair p in byte p
  typedef struct packed {
    logic [7:0]  code_error;
    logic [7:0]  k;
    logic [63:0] data;
  } slot_t;

  // What a driver-link decoder saw of one frame
  typedef enum logic [1:0] {
    FRAME_IMAGE   = 2'd0,
    FRAME_DARK    = 2'd1,
    FRAME_ABORTED = 2'd2,
    FRAME_BROKEN  = 2'd3
  } frame_kind_e;

  typedef struct packed {
    frame_kind_e kind;
    logic        crc_ok;
    logic        count_ok;
    logic        trailer;     // a trailer followed (always for IMAGE)
    logic [15:0] count;
    logic [15:0] stripe;
    logic [7:0]  index;
    logic [63:0] start_ps;
    logic [63:0] done_ps;
  } frame_t;

  // control symbols, as the K28.5-style byte value
  localparam byte unsigned K28_0 = 8'h1C;
  localparam byte unsigned K28_5 = 8'hBC;
  localparam byte unsigned K27_7 = 8'hFB;
  localparam byte unsigned K29_7 = 8'hFD;
  localparam byte unsigned K30_7 = 8'hFE;

  // 10-bit symbols are held with bit a in bit 0, the first bit on the wire
  localparam logic [9:0] COMMA_NEG = 10'h17C;
  localparam logic [9:0] COMMA_POS = 10'h283;

  // 5b/6b table, RD- form written abcdei from the left
  localparam logic [5:0] CODE6_NEG [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};

  // 3b/4b table, RD- form written fghj from the left
  localparam logic [3:0] CODE4_NEG [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] CODE4_K_NEG [8] = '{
    4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};

  function automatic int ones(logic [9:0] v);
    int n = 0;
    for (int i = 0; i < 10; i++) n += v[i];
    return n;
  endfunction

  function automatic bit is_valid_k(byte unsigned value);
    case (value)
      8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
      8'hF7, 8'hFB, 8'hFD, 8'hFE: return 1;
      default: return 0;
    endcase
  endfunction

  // Encode one byte; rd is 0 for RD- and 1 for RD+ and is updated.
  function automatic logic [9:0] encode(byte unsigned value, bit k, ref bit rd);
    logic [4:0] x = value[4:0];
    logic [2:0] y = value[7:5];
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] symbol;
    bit alt;

    six = (k && x == 28) ? 6'b001111 : CODE6_NEG[x];
    if (rd && (ones({4'b0, six}) != 3 || x == 7)) six = ~six;
    if (ones({4'b0, six}) == 4) rd = 1;
    else if (ones({4'b0, six}) == 2) rd = 0;

    // A7 avoids a run of five across the sub-block boundary
    if (k) four = CODE4_K_NEG[y];
    else begin
      alt = (y == 7) && ((!rd && (x == 17 || x == 18 || x == 20)) ||
                         (rd && (x == 11 || x == 13 || x == 14)));
      four = alt ? 4'b0111 : CODE4_NEG[y];
    end
    if (rd && (k || ones({6'b0, four}) != 2 || y == 3)) four = ~four;
    if (ones({6'b0, four}) == 3) rd = 1;
    else if (ones({6'b0, four}) == 1) rd = 0;

    for (int i = 0; i < 6; i++) symbol[i] = six[5 - i];
    for (int i = 0; i < 4; i++) symbol[6 + i] = four[3 - i];
    return symbol;
  endfunction

  // Decode table, built from the encoder: bit 9 valid, bit 8 K, bits 7..0 value,
  // bit 10 set when the symbol belongs to the RD+ column and is not neutral
  int decode_table [1024];
  bit decode_ready;

  function automatic void build_decode_table();
    bit rd;
    logic [9:0] symbol;
    for (int i = 0; i < 1024; i++) decode_table[i] = 0;
    for (int k = 0; k < 2; k++)
      for (int v = 0; v < 256; v++) begin
        if (k && !is_valid_k(v)) continue;
        for (int start = 0; start < 2; start++) begin
          rd = start[0];
          symbol = encode(v, k[0], rd);
          decode_table[symbol] = (1 << 9) | (k << 8) | v |
                                 ((ones(symbol) != 5) ? (start << 10) : 0) |
                                 ((ones(symbol) != 5) ? (1 << 11) : 0);
        end
      end
    decode_ready = 1;
  endfunction

  typedef struct packed {
    logic       ok;
    logic       k;
    logic       rd_error;
    logic       rd;
    logic [7:0] value;
  } decoded_t;

  // Decode one symbol from running disparity rd; ok is 0 for a code error
  function automatic decoded_t decode(logic [9:0] symbol, bit rd);
    decoded_t result;
    int entry;
    if (!decode_ready) build_decode_table();
    entry = decode_table[symbol];
    result.value = entry[7:0];
    result.k = entry[8];
    result.ok = entry[9];
    result.rd_error = entry[9] && entry[11] && (entry[10] != rd);
    result.rd = (entry[9] && entry[11]) ? (ones(symbol) == 6) : rd;
    return result;
  endfunction

  // CRC-32 as in IEEE 802.3, reflected, LSB first
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, byte unsigned value);
    crc ^= {24'h0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc32(const ref bytes_t data);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (data[i]) crc = crc32_byte(crc, data[i]);
    return ~crc;
  endfunction

  function automatic void put16(ref bytes_t data, input int value);
    data.push_back(value[7:0]);
    data.push_back(value[15:8]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    for (int i = 0; i < 4; i++) data.push_back(value[8*i +: 8]);
  endfunction

  // Input link tile: header, words of 14 bytes, CRC
  function automatic void build_tile(ref bytes_t packet, input int stripe, int first_word,
                                     int width, int first_row, int rows, int tile_number,
                                     const ref logic [107:0] words[$], input int stripe_words,
                                     bit bad_crc);
    logic [31:0] crc;
    logic [111:0] wide;
    packet.delete();
    put16(packet, stripe);
    packet.push_back(first_word[7:0]);
    packet.push_back(width[7:0]);
    put16(packet, first_row);
    put16(packet, rows);
    put16(packet, tile_number);
    for (int r = 0; r < rows; r++)
      for (int w = 0; w < width; w++) begin
        wide = {4'h0, words[(first_row + r) * stripe_words + first_word + w]};
        for (int b = 0; b < 14; b++) packet.push_back(wide[8*b +: 8]);
      end
    crc = crc32(packet);
    if (bad_crc) crc ^= 32'h0000_0100;
    put32(packet, crc);
  endfunction

  function automatic void build_eos(ref bytes_t packet, input int stripe, int tiles, int rows);
    packet.delete();
    put16(packet, stripe);
    put32(packet, tiles);
    put16(packet, rows);
    put16(packet, 0);
    put32(packet, crc32(packet));
  endfunction

endpackage
