// Receiver of one rasterizer input link, from deserialized bits to tagged SRAM write words.
// Each of the five pairs is comma-aligned, geared to 10-bit symbols and
// decoded on its own. The pairs are then deskewed on the start K-codes of each
// packet, and the deframer turns the byte slots into addressed data words,
// tile and end-of-stripe results and error words for the write FIFO.
module rx_link import slm_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  logic [4:0][3:0] pair_bits,
  input  logic [6:0]      stripe_words,
  output logic            wr_en,
  output rx_word_t        wr_word,
  input  logic            wr_full,
  output logic            aligned,
  output logic [15:0]     code_errors,
  output logic [15:0]     crc_errors,
  output logic [15:0]     tiles,
  output logic [15:0]     eos_packets,
  output logic [15:0]     dropped_words
);

  // per pair alignment and decoding
  logic [4:0]      locked, slip, symbol_valid, decoded_valid, code_error, disparity_error, decoded_k;
  logic [4:0][9:0] symbol, decoded;
  logic [4:0][7:0] decoded_data;
  logic [4:0]      slip_seen;

  for (genvar p = 0; p < 5; p++) begin : g_pair
    rx_align u_align (
      .clk, .rst,
      .bits         (pair_bits[p]),
      .symbol_valid (symbol_valid[p]),
      .symbol       (symbol[p]),
      .locked       (locked[p]),
      .slip         (slip[p])
    );

    rx_dec8b10b u_decode (
      .clk, .rst,
      .restart         (slip[p]),
      .in_valid        (symbol_valid[p]),
      .in_symbol       (symbol[p]),
      .out_valid       (decoded_valid[p]),
      .out_data        (decoded_data[p]),
      .out_k           (decoded_k[p]),
      .code_error      (code_error[p]),
      .disparity_error (disparity_error[p])
    );

    assign decoded[p] = {code_error[p] | disparity_error[p], decoded_k[p], decoded_data[p]};
  end

  // Delay slip by the decoder's cycle, so the deskew sees it with the first
  // symbol cut at the new boundary.
  always_ff @(posedge clk or posedge rst)
    if (rst) slip_seen <= '0;
    else     slip_seen <= slip;

  // deskew and deframing
  logic            start, start_eos, slot_valid, take, close, lost, deskewed;
  logic [4:0][9:0] slot;
  logic [4:0]      slot_flag;
  logic            tile_done, eos_done, crc_failed, word_dropped;

  rx_deskew u_deskew (
    .clk, .rst,
    .symbol_valid (decoded_valid),
    .symbol       (decoded),
    .slip         (slip_seen),
    .start, .start_eos, .slot_valid, .slot, .slot_flag, .take, .close, .lost, .deskewed
  );

  rx_deframe u_deframe (
    .clk, .rst,
    .stripe_words,
    .start, .start_eos, .slot_valid, .slot, .slot_flag, .lost, .take, .close,
    .wr_en, .wr_word, .wr_full,
    .tile_done, .eos_done, .crc_failed, .word_dropped
  );

  // status
  // The five pairs' error flags are summed into a register first, since the
  // decoders are spread along the link's pins and the counter's carry chain
  // follows the sum; the count takes them one cycle later.
  logic [2:0] error_sum, new_errors;

  always_comb begin
    error_sum = '0;
    for (int p = 0; p < 5; p++)
      error_sum += 3'(decoded_valid[p] && (code_error[p] || disparity_error[p]));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) new_errors <= '0;
    else     new_errors <= error_sum;

  // The deframer's event flags take one more register before the counters.
  // The counters sit wherever the status crossing pulls them, and a flag flop
  // that followed them left the CRC compare with a long route (rx_b, 8.4 ns).
  logic tile_event, eos_event, crc_event, drop_event;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tile_event <= 1'b0;
      eos_event  <= 1'b0;
      crc_event  <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      tile_event <= tile_done;
      eos_event  <= eos_done;
      crc_event  <= crc_failed;
      drop_event <= word_dropped;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      aligned       <= 1'b0;
      code_errors   <= '0;
      crc_errors    <= '0;
      tiles         <= '0;
      eos_packets   <= '0;
      dropped_words <= '0;
    end else begin
      aligned       <= &locked && deskewed;
      code_errors   <= code_errors + 16'(new_errors);
      crc_errors    <= crc_errors + 16'(crc_event);
      tiles         <= tiles + 16'(tile_event);
      eos_packets   <= eos_packets + 16'(eos_event);
      dropped_words <= dropped_words + 16'(drop_event);
    end

endmodule
