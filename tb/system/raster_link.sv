// Rasterizer link source: five 8b/10b pairs and a centre-aligned DDR clock
`timescale 1ps / 1fs
module raster_link #(
  parameter int PAIRS = 5
) (
  output logic             clk,
  output logic [PAIRS-1:0] d
);
  import link_pkg::*;

  typedef struct {
    bit           k[PAIRS];
    byte unsigned value[PAIRS];
    int           packet_left;    // slots of its packet still to come, -1 outside packets
  } slot_entry_t;

  slot_entry_t slots[$];
  bit          rd[PAIRS];
  logic [9:0]  symbol[PAIRS];
  logic [15:0] delay_line[PAIRS];
  int          skew[PAIRS];
  int          bit_index;
  real         bit_ps = 1.0e6 / 480.0;
  real         ppm = 0.0;
  real         wander_ppm = 0.0;
  real         stop_at_ps = -1.0;
  real         stop_for_ps = 0.0;
  int          corrupt_crc_of_tile = -1;
  int          tiles_sent;
  int          tiles_started;     // start-of-tile slots put on the wire
  int          packet_left = -1;  // of the slot on the wire
  int          gap_slots = 2;     // K28.5 slots after each packet, 0 for back to back

  function automatic void set_ppm(real offset, real wander);
    ppm = offset;
    wander_ppm = wander;
  endfunction

  function automatic void set_skew(int pair, int bits);
    skew[pair] = bits;
  endfunction

  // the clock and data hold for `duration_us` starting `after_us` from now
  function automatic void stop_clock(real after_us, real duration_us);
    stop_at_ps = $realtime + after_us * 1.0e6;
    stop_for_ps = duration_us * 1.0e6;
  endfunction

  function automatic int pending();
    return slots.size();
  endfunction

  function automatic void push_control(byte unsigned code);
    slot_entry_t slot;
    for (int p = 0; p < PAIRS; p++) begin
      slot.k[p] = 1;
      slot.value[p] = code;
    end
    slot.packet_left = -1;
    slots.push_back(slot);
  endfunction

  // a packet: start code, then its bytes striped over the pairs, the last
  // slot padded with K28.5
  function automatic void push_packet(byte unsigned start, bytes_t body);
    int slot_count;
    push_control(start);
    slot_count = (body.size() + PAIRS - 1) / PAIRS;
    slots[$].packet_left = slot_count;
    for (int s = 0; s < slot_count; s++) begin
      slot_entry_t slot;
      for (int p = 0; p < PAIRS; p++) begin
        slot.k[p] = s * PAIRS + p >= body.size();
        slot.value[p] = slot.k[p] ? K28_5 : body[s * PAIRS + p];
      end
      slot.packet_left = slot_count - 1 - s;
      slots.push_back(slot);
    end
    repeat (gap_slots) push_control(K28_5);
  endfunction

  function automatic logic [31:0] crc_of(bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) crc = crc32_byte(crc, data[i]);
    return ~crc;
  endfunction

  function automatic void append16(ref bytes_t data, input int value);
    data.push_back(value[7:0]);
    data.push_back(value[15:8]);
  endfunction

  function automatic void push_tile(int stripe, int first_word, int width, int first_row,
                                    int rows, int tile_number, ref logic [107:0] words[$]);
    bytes_t body;
    logic [31:0] crc;
    append16(body, stripe);
    body.push_back(first_word[7:0]);
    body.push_back(width[7:0]);
    append16(body, first_row);
    append16(body, rows);
    append16(body, tile_number);
    foreach (words[i])
      for (int b = 0; b < 14; b++) body.push_back(b < 13 ? words[i][8*b +: 8] : {4'h0, words[i][107:104]});
    crc = crc_of(body);
    if (tiles_sent == corrupt_crc_of_tile) crc = crc ^ 32'h1;
    tiles_sent++;
    for (int b = 0; b < 4; b++) body.push_back(crc[8*b +: 8]);
    push_packet(K27_7, body);
  endfunction

  function automatic void push_end_of_stripe(int stripe, int tiles, int rows);
    bytes_t body;
    logic [31:0] crc;
    append16(body, stripe);
    append16(body, tiles & 16'hffff);
    append16(body, tiles >> 16);
    append16(body, rows);
    append16(body, 0);
    crc = crc_of(body);
    for (int b = 0; b < 4; b++) body.push_back(crc[8*b +: 8]);
    push_packet(K29_7, body);
  endfunction

  // next symbol on every pair
  function automatic void next_symbols();
    slot_entry_t slot;
    if (slots.size() == 0) begin
      for (int p = 0; p < PAIRS; p++) begin
        slot.k[p] = 1;
        slot.value[p] = K28_5;
      end
      slot.packet_left = -1;
    end else begin
      slot = slots.pop_front();
    end
    packet_left = slot.packet_left;
    if (slot.k[0] && slot.value[0] == K27_7 && slot.packet_left >= 0) tiles_started++;
    for (int p = 0; p < PAIRS; p++) begin
      bit disparity = rd[p];
      symbol[p] = encode(slot.value[p], slot.k[p], disparity);
      rd[p] = disparity;
    end
  endfunction

  initial begin
    real now_bit;
    clk = 0;
    d = '0;
    for (int p = 0; p < PAIRS; p++) begin
      rd[p] = 0;
      delay_line[p] = '0;
    end
    bit_index = 0;
    next_symbols();
    forever begin
      now_bit = bit_ps * (1.0 + 1.0e-6 * (ppm + wander_ppm * $sin($realtime * 2.0e-8)));
      if (stop_at_ps >= 0 && $realtime >= stop_at_ps) begin
        #(stop_for_ps);
        stop_at_ps = -1.0;
      end
      for (int p = 0; p < PAIRS; p++) begin
        delay_line[p] = {delay_line[p][14:0], symbol[p][bit_index]};
        d[p] = delay_line[p][skew[p]];
      end
      #(now_bit / 2.0);
      clk = !clk;
      #(now_bit / 2.0);
      bit_index++;
      if (bit_index == 10) begin
        bit_index = 0;
        next_symbols();
      end
    end
  end

endmodule
