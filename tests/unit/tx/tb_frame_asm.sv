// Developer testbench of frame_asm with its own link decoder
module tb_frame_asm;
  import slm_pkg::*;

  localparam int FRAME_ROWS = 16;
  localparam int ROW_BYTES = 320;
  localparam int RANDOM_ABORTS = 16;
  localparam realtime TX_PERIOD = 25.0ns / 3.0;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // Clock and reset
  logic clk, rst;

  initial begin
    clk = 1'b0;
    forever #(TX_PERIOD / 2.0) clk = ~clk;
  end

  // DUT
  logic [7:0]      cf_empty, cf_rd_en;
  code_word_t      cf_data [8];
  logic            dark_req = 1'b0, abort_req = 1'b0;
  frame_info_t     dark_info = '0, abort_info = '0;
  logic [3:0][3:0] txa_bits, txb_bits;
  logic [15:0]     image_done, dark_done, aborts, data_aborts;
  frame_info_t     last_info;
  logic            busy;

  frame_asm #(.FRAME_ROWS(FRAME_ROWS)) dut (.*);

  // Code FIFOs
  // Show-ahead like the cdc_fifo read side, a pop and a lane's write both take effect
  // at the next edge.
  code_word_t fifo [8][$];
  code_word_t source [8][$];
  int         fifo_peak [8];

  typedef enum int {PACE_GAPS, PACE_LANE} pace_e;
  pace_e pace = PACE_GAPS;
  int    pace_acc [8];
  int    pause [8];

  initial for (int i = 0; i < 8; i++) begin
    cf_empty[i] = 1'b1;
    cf_data[i]  = '0;
    pace_acc[i] = 0;
    pause[i]    = 0;
    fifo_peak[i] = 0;
  end

  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      bit push;

      if (cf_rd_en[i]) begin
        if (fifo[i].size() == 0) fail($sformatf("pop of empty lane %0d", i));
        else void'(fifo[i].pop_front());
      end

      // Lane pacing
      push = 1'b0;
      if (source[i].size() != 0) begin
        if (source[i][0].kind == CODE_SOF) begin
          push = 1'b1;
        end else case (pace)
          PACE_GAPS: begin
            if (pause[i] > 0) pause[i]--;
            else if ($urandom_range(99) == 0) pause[i] = $urandom_range(150, 20);
            else push = $urandom_range(2) == 0;
          end
          PACE_LANE: begin
            // one group every 12.8 tx cycles, eight codes at 75 MHz
            pace_acc[i] += 5;
            if (pace_acc[i] >= 64) begin
              pace_acc[i] -= 64;
              push = 1'b1;
            end
          end
          default: ;
        endcase
      end
      if (push) fifo[i].push_back(source[i].pop_front());
      if (fifo[i].size() > fifo_peak[i]) fifo_peak[i] = fifo[i].size();

      cf_empty[i] <= fifo[i].size() == 0;
      cf_data[i]  <= fifo[i].size() != 0 ? fifo[i][0] : code_word_t'('0);
    end
  end

  // Frames written by the lanes
  typedef logic [39:0] group_q [$];
  group_q sent_groups [int];             // frame key * 8 + lane

  function automatic int frame_key(frame_info_t info);
    return {info.stripe, info.index};
  endfunction

  task automatic write_frame(frame_info_t info);
    int key = frame_key(info);
    for (int lane = 0; lane < 8; lane++) begin
      source[lane].push_back('{kind: CODE_SOF, payload: info});
      for (int g = 0; g < 16 * FRAME_ROWS; g++) begin
        logic [39:0] group = {$urandom, $urandom};
        sent_groups[8 * key + lane].push_back(group);
        source[lane].push_back('{kind: CODE_GROUP, payload: group});
      end
    end
  endtask

  // 8b/10b decoding tables
  // Typed from the code table of the standard, independent of the encoder's case lists.
  logic [5:0] six_table [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  logic [3:0] four_table [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};

  // index: {disparity before, code}; value: {valid, disparity after, decoded}
  logic [6:0] six_decode [128];
  logic [4:0] four_decode [32];
  logic       four_alternate [32];

  initial begin
    foreach (six_decode[i]) six_decode[i] = '0;
    foreach (four_decode[i]) four_decode[i] = '0;
    foreach (four_alternate[i]) four_alternate[i] = 1'b0;
    for (int x = 0; x < 32; x++) begin
      logic [5:0] code;
      code = six_table[x];
      if ($countones(code) == 3 && x != 7) begin
        six_decode[{1'b0, code}] = {1'b1, 1'b0, 5'(x)};
        six_decode[{1'b1, code}] = {1'b1, 1'b1, 5'(x)};
      end else if (x == 7) begin
        six_decode[{1'b0, code}]  = {1'b1, 1'b0, 5'(x)};
        six_decode[{1'b1, ~code}] = {1'b1, 1'b1, 5'(x)};
      end else begin
        six_decode[{1'b0, code}]  = {1'b1, 1'b1, 5'(x)};
        six_decode[{1'b1, ~code}] = {1'b1, 1'b0, 5'(x)};
      end
    end
    for (int y = 0; y < 8; y++) begin
      logic [3:0] code;
      code = four_table[y];
      if (y == 3) begin
        four_decode[{1'b0, code}]  = {1'b1, 1'b0, 3'(y)};
        four_decode[{1'b1, ~code}] = {1'b1, 1'b1, 3'(y)};
      end else if ($countones(code) == 2) begin
        four_decode[{1'b0, code}] = {1'b1, 1'b0, 3'(y)};
        four_decode[{1'b1, code}] = {1'b1, 1'b1, 3'(y)};
      end else begin
        four_decode[{1'b0, code}]  = {1'b1, 1'b1, 3'(y)};
        four_decode[{1'b1, ~code}] = {1'b1, 1'b0, 3'(y)};
      end
    end
    four_decode[{1'b0, 4'b0111}] = {1'b1, 1'b1, 3'd7};
    four_decode[{1'b1, 4'b1000}] = {1'b1, 1'b0, 3'd7};
    four_alternate[{1'b0, 4'b0111}] = 1'b1;
    four_alternate[{1'b1, 4'b1000}] = 1'b1;
  end

  // Returns {error, k, byte} and updates the running disparity
  function automatic logic [9:0] decode(logic [9:0] symbol, ref logic rd);
    logic [5:0] six = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
    logic [3:0] four = {symbol[6], symbol[7], symbol[8], symbol[9]};
    logic [6:0] s;
    logic [4:0] f;
    logic       k28, k, error, rd_six;
    logic [4:0] x;
    logic [2:0] y;

    error = 1'b0;
    k28 = six == (rd ? 6'b110000 : 6'b001111);
    if (k28) begin
      x = 5'd28;
      rd_six = !rd;
    end else begin
      s = six_decode[{rd, six}];
      error |= !s[6];
      rd_six = s[5];
      x = s[4:0];
    end

    if (k28 && !rd_six && $countones(four) == 2 && four != 4'b1100 && four != 4'b0011)
      four = ~four;
    f = four_decode[{rd_six, four}];
    error |= !f[4];
    y = f[2:0];

    k = k28;
    if (four_alternate[{rd_six, four}] && !k28) begin
      if (x == 23 || x == 27 || x == 29 || x == 30) k = 1'b1;
      else if (!(rd_six ? (x == 11 || x == 13 || x == 14) : (x == 17 || x == 18 || x == 20)))
        error = 1'b1;
    end else if (!k28 && y == 7 && (rd_six ? (x == 11 || x == 13 || x == 14)
                                           : (x == 17 || x == 18 || x == 20))) begin
      error = 1'b1;
    end

    rd = f[3];
    return {error, k, y, x};
  endfunction

  // CRC-32, bit at a time
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    crc ^= {24'b0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // Link decoder
  localparam logic [7:0] K28_5 = 8'hBC, K28_0 = 8'h1C, K27_7 = 8'hFB, K29_7 = 8'hFD, K30_7 = 8'hFE;

  typedef enum int {FRAME_IMAGE, FRAME_DARK, FRAME_ABORTED} frame_kind_e;

  typedef struct {
    frame_kind_e kind;
    int          count;
    int          stripe;
    int          index;
    int          rows;
    int          fills;
    realtime     done_at;
  } frame_record_t;

  frame_record_t received [2][$];

  typedef enum int {D_IDLE, D_HEAD, D_BODY, D_ROW, D_TAIL} deframe_e;

  logic [9:0]  window [2][4];
  int          bit_count [2][4];
  int          phase_lock [2][4];
  logic        disparity [2][4];
  logic [9:0]  symbol_q [2][4][$];
  deframe_e    deframe [2];
  logic [7:0]  frame_bytes [2][$];
  int          row_bytes_seen [2];
  int          rows_seen [2];
  int          fills_seen [2];
  logic        after_abort [2];
  int          slots_seen [2];
  int          running_rows [2];

  initial for (int l = 0; l < 2; l++) begin
    deframe[l] = D_IDLE;
    after_abort[l] = 1'b0;
    slots_seen[l] = 0;
    running_rows[l] = 0;
    for (int p = 0; p < 4; p++) begin
      window[l][p] = '0;
      bit_count[l][p] = 0;
      phase_lock[l][p] = -1;
      disparity[l][p] = 1'b0;
    end
  end

  task automatic finish_frame(int link, frame_kind_e kind);
    frame_record_t r;
    int header_count = {frame_bytes[link][3], frame_bytes[link][2]};
    r.kind    = kind;
    r.count   = header_count;
    r.stripe  = {frame_bytes[link][5], frame_bytes[link][4]};
    r.index   = frame_bytes[link][6];
    r.rows    = rows_seen[link];
    r.fills   = fills_seen[link];
    r.done_at = $realtime;

    if (frame_bytes[link].size() < 8) begin
      if (kind != FRAME_ABORTED) fail($sformatf("link %0d frame ended inside its header", link));
      // An ABORT may land before the count bytes
      if (frame_bytes[link].size() < 4) r.count = -1;
      received[link].push_back(r);
      return;
    end
    if (frame_bytes[link][1] != link[7:0]) fail($sformatf("link %0d header link byte %0d", link, frame_bytes[link][1]));
    if (frame_bytes[link][7] != 0) fail($sformatf("link %0d header byte 7 not zero", link));

    if (kind != FRAME_ABORTED) begin
      int n = frame_bytes[link].size();
      logic [31:0] crc = '1;
      if (frame_bytes[link][0] != (kind == FRAME_IMAGE ? 8'h01 : 8'h02))
        fail($sformatf("link %0d type byte %0d", link, frame_bytes[link][0]));
      for (int i = 0; i < n - 8; i++) crc = crc_byte(crc, frame_bytes[link][i]);
      if (~crc != {frame_bytes[link][n-1], frame_bytes[link][n-2], frame_bytes[link][n-3], frame_bytes[link][n-4]})
        fail($sformatf("link %0d frame %0d CRC mismatch", link, header_count));
      if ({frame_bytes[link][n-7], frame_bytes[link][n-8]} != 16'(header_count) ||
          frame_bytes[link][n-6] != 0 || frame_bytes[link][n-5] != 0)
        fail($sformatf("link %0d trailer count does not match header", link));
    end

    if (kind == FRAME_IMAGE) begin
      int key = {16'(r.stripe), 8'(r.index)};
      if (rows_seen[link] != FRAME_ROWS) fail($sformatf("link %0d frame %0d has %0d rows", link, header_count, rows_seen[link]));
      if (!sent_groups.exists(8 * key)) begin
        fail($sformatf("link %0d frame for unknown stripe %0d index %0d", link, r.stripe, r.index));
      end else begin
        int position = 8;
        int mismatches = 0;
        for (int row = 0; row < FRAME_ROWS; row++)
          for (int lane = 0; lane < 4; lane++)
            for (int g = 0; g < 16; g++) begin
              logic [39:0] group = sent_groups[8 * key + 4*link + lane][16*row + g];
              for (int b = 0; b < 5; b++) begin
                if (frame_bytes[link][position] != group[8*b +: 8]) mismatches++;
                position++;
              end
            end
        if (mismatches != 0) fail($sformatf("link %0d frame %0d has %0d wrong row bytes", link, header_count, mismatches));
        if (position != frame_bytes[link].size() - 8) fail($sformatf("link %0d frame %0d byte count %0d", link, header_count, frame_bytes[link].size()));
      end
    end

    received[link].push_back(r);
  endtask

  task automatic take_slot(int link, logic [3:0] k, logic [3:0][7:0] value);
    if (k != 4'b0000 && k != 4'b1111) begin
      fail($sformatf("link %0d slot mixes control codes and data", link));
      return;
    end
    if (k == 4'b1111 && (value[1] != value[0] || value[2] != value[0] || value[3] != value[0])) begin
      fail($sformatf("link %0d control codes differ across pairs", link));
      return;
    end

    if (after_abort[link]) begin
      after_abort[link] = 1'b0;
      if (!(k[0] && value[0] == K27_7)) fail($sformatf("link %0d ABORT not followed at once by a start of frame", link));
    end

    // Fill and idle slots carry nothing
    if (k[0] && value[0] == K28_5) begin
      if (deframe[link] == D_ROW) fills_seen[link]++;
      return;
    end

    if (k[0] && value[0] == K30_7) begin
      if (deframe[link] == D_IDLE) fail($sformatf("link %0d ABORT outside a frame", link));
      else finish_frame(link, FRAME_ABORTED);
      deframe[link] = D_IDLE;
      after_abort[link] = 1'b1;
      return;
    end

    case (deframe[link])
      D_IDLE:
        if (k[0] && value[0] == K27_7) begin
          frame_bytes[link].delete();
          rows_seen[link] = 0;
          fills_seen[link] = 0;
          deframe[link] = D_HEAD;
        end else begin
          fail($sformatf("link %0d unexpected slot %h/%b between frames", link, value, k));
        end

      D_HEAD:
        if (k != 0) fail($sformatf("link %0d control code inside the header", link));
        else begin
          for (int p = 0; p < 4; p++) frame_bytes[link].push_back(value[p]);
          if (frame_bytes[link].size() == 8) deframe[link] = D_BODY;
        end

      D_BODY:
        if (k[0] && value[0] == K28_0) begin
          row_bytes_seen[link] = 0;
          deframe[link] = D_ROW;
        end else if (k[0] && value[0] == K29_7) begin
          deframe[link] = D_TAIL;
        end else begin
          fail($sformatf("link %0d expected start of row or end of frame", link));
          deframe[link] = D_IDLE;
        end

      D_ROW:
        if (k != 0) begin
          fail($sformatf("link %0d control code %h inside a row", link, value[0]));
          deframe[link] = D_IDLE;
        end else begin
          for (int p = 0; p < 4; p++) frame_bytes[link].push_back(value[p]);
          row_bytes_seen[link] += 4;
          if (row_bytes_seen[link] == ROW_BYTES) begin
            rows_seen[link]++;
            running_rows[link]++;
            deframe[link] = D_BODY;
          end
        end

      D_TAIL:
        if (k != 0) begin
          fail($sformatf("link %0d control code inside the trailer", link));
          deframe[link] = D_IDLE;
        end else begin
          for (int p = 0; p < 4; p++) frame_bytes[link].push_back(value[p]);
          if (frame_bytes[link].size() == 8 + 320 * rows_seen[link] + 8) begin
            finish_frame(link, frame_bytes[link][0] == 8'h01 ? FRAME_IMAGE : FRAME_DARK);
            deframe[link] = D_IDLE;
          end
        end

      default: ;
    endcase
  endtask

  // Bit streams
  // A comma found at a position that is not a symbol boundary after lock is an error,
  // which also catches an encoder that lets a comma straddle two symbols.
  always @(posedge clk) if (!rst) begin
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 4; p++) begin
        logic [3:0] nibble;
        nibble = l == 0 ? txa_bits[p] : txb_bits[p];
        for (int b = 0; b < 4; b++) begin
          logic comma;
          window[l][p] = {nibble[b], window[l][p][9:1]};
          bit_count[l][p]++;
          comma = window[l][p][6:0] == 7'b1111100 || window[l][p][6:0] == 7'b0000011;
          if (comma && phase_lock[l][p] < 0) begin
            phase_lock[l][p] = bit_count[l][p] % 10;
            disparity[l][p] = window[l][p][0] == 1'b1;
          end else if (comma && bit_count[l][p] % 10 != phase_lock[l][p]) begin
            fail($sformatf("link %0d pair %0d comma off the symbol boundary", l, p));
          end
          if (phase_lock[l][p] >= 0 && bit_count[l][p] % 10 == phase_lock[l][p])
            symbol_q[l][p].push_back(window[l][p]);
        end
      end

      // Symbol slots
      while (symbol_q[l][0].size() != 0 && symbol_q[l][1].size() != 0 &&
             symbol_q[l][2].size() != 0 && symbol_q[l][3].size() != 0) begin
        logic [3:0]      k;
        logic [3:0][7:0] value;
        for (int p = 0; p < 4; p++) begin
          logic [9:0] decoded;
          logic       rd;
          rd = disparity[l][p];
          decoded = decode(symbol_q[l][p].pop_front(), rd);
          disparity[l][p] = rd;
          if (decoded[9]) fail($sformatf("link %0d pair %0d invalid symbol or disparity", l, p));
          k[p] = decoded[8];
          value[p] = decoded[7:0];
        end
        slots_seen[l]++;
        take_slot(l, k, value);
      end
    end
  end

  // Checks of the tables against the standard
  typedef struct { logic k; logic [7:0] value; logic rd; logic [9:0] written; } known_t;

  // A few symbols copied from the standard's table, as abcdei fghj.
  task automatic check_known_symbols();
    known_t known [10] = '{
      '{1'b1, K28_5, 1'b0, 10'b001111_1010}, '{1'b1, K28_5, 1'b1, 10'b110000_0101},
      '{1'b0, 8'h00, 1'b0, 10'b100111_0100}, '{1'b0, 8'h00, 1'b1, 10'b011000_1011},
      '{1'b0, 8'hB5, 1'b0, 10'b101010_1010}, '{1'b0, 8'hFF, 1'b0, 10'b101011_0001},
      '{1'b0, 8'hF1, 1'b0, 10'b100011_0111}, '{1'b1, K27_7, 1'b0, 10'b110110_1000},
      '{1'b1, K30_7, 1'b1, 10'b100001_0111}, '{1'b1, K28_0, 1'b0, 10'b001111_0100}};
    foreach (known[i]) begin
      logic [9:0] symbol, decoded;
      logic rd = known[i].rd;
      for (int b = 0; b < 10; b++) symbol[b] = known[i].written[9 - b];
      decoded = decode(symbol, rd);
      if (decoded != {1'b0, known[i].k, known[i].value})
        fail($sformatf("decoder gives %h for known symbol %b", decoded, known[i].written));
    end
    if (crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte('1,
        "1"), "2"), "3"), "4"), "5"), "6"), "7"), "8"), "9") != ~32'hCBF43926)
      fail("CRC-32 check value of 123456789");
  endtask

  // Stand-alone encoder, every data byte and control code through the decoder
  logic       enc_enable = 1'b0, enc_k = 1'b0;
  logic [7:0] enc_data = '0;
  logic [9:0] enc_symbol;

  out_enc8b10b u_enc_check (.clk, .rst, .enable(enc_enable), .k(enc_k), .data(enc_data), .symbol(enc_symbol));

  task automatic check_encoder();
    logic rd = 1'b0;
    logic [8:0] codes [$];
    logic [8:0] controls [5] = '{{1'b1, K28_5}, {1'b1, K28_0}, {1'b1, K27_7}, {1'b1, K29_7}, {1'b1, K30_7}};
    int run = 0;
    logic last_bit = 1'b0;
    for (int pass = 0; pass < 4; pass++) begin
      for (int v = 0; v < 256; v++) codes.push_back({1'b0, 8'(v)});
      foreach (controls[i]) codes.push_back(controls[i]);
    end
    codes.shuffle();
    foreach (codes[i]) begin
      logic [9:0] decoded;
      @(negedge clk);
      enc_enable = 1'b1;
      {enc_k, enc_data} = codes[i];
      @(negedge clk);
      enc_enable = 1'b0;
      decoded = decode(enc_symbol, rd);
      if (decoded != {1'b0, codes[i]})
        fail($sformatf("encoder round trip of %h gives %h (symbol %b)", codes[i], decoded, enc_symbol));
      for (int b = 0; b < 10; b++) begin
        run = enc_symbol[b] == last_bit ? run + 1 : 1;
        last_bit = enc_symbol[b];
        if (run > 5) fail($sformatf("run of %0d equal bits at code %h", run, codes[i]));
      end
    end
  endtask

  // Scenario
  function automatic frame_info_t make_info(int stripe, int index);
    frame_info_t info;
    info.stripe = 16'(stripe);
    info.index  = 8'(index);
    info.spare  = '0;
    return info;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic request_dark(frame_info_t info);
    @(negedge clk);
    dark_req  = 1'b1;
    dark_info = info;
    @(negedge clk);
    dark_req  = 1'b0;
  endtask

  realtime abort_at [$];

  task automatic request_abort(frame_info_t info);
    @(negedge clk);
    abort_req  = 1'b1;
    abort_info = info;
    abort_at.push_back($realtime);
    @(negedge clk);
    abort_req  = 1'b0;
  endtask

  typedef enum int {COUNT_IMAGE, COUNT_DARK} count_e;

  function automatic int count_of(count_e which);
    return which == COUNT_IMAGE ? int'(image_done) : int'(dark_done);
  endfunction

  task automatic wait_until(string what, int limit, count_e which, int value);
    for (int i = 0; i < limit && count_of(which) < value; i++) @(posedge clk);
    if (count_of(which) < value) fail($sformatf("timeout waiting for %s", what));
  endtask

  // Both links have decoded a DARK trailer after the given time
  task automatic wait_dark_received(string what, realtime since, output realtime complete);
    complete = 0.0;
    for (int i = 0; i < 2_000; i++) begin
      @(posedge clk);
      if (received[0].size() != 0 && received[1].size() != 0 &&
          received[0][$].kind == FRAME_DARK && received[1][$].kind == FRAME_DARK &&
          received[0][$].done_at > since && received[1][$].done_at > since) begin
        complete = received[0][$].done_at > received[1][$].done_at ? received[0][$].done_at
                                                                  : received[1][$].done_at;
        $display("%s: DARK complete on both links %0.1f ns after the request", what, complete - since);
        if (complete - since > 2000.0) fail($sformatf("%s took longer than 2 us", what));
        return;
      end
    end
    fail($sformatf("timeout waiting for the DARK frame of %s", what));
  endtask

  // ABORT schedule in tx cycles on link A
  // Counted from the edge that registers the abort in the frame assembler to the
  // edge that loads K30.7, and to the one that loads the DARK frame's last slot.
  // The K30.7 slot may come 5 cycles later at most, and the DARK frame 20.
  localparam int ABORT_SLOT_CYCLES = 5;
  localparam int ABORT_DARK_CYCLES = 20;

  longint edges, abort_edge;
  bit     abort_seen_k30;
  int     abort_k30_max, abort_dark_max, abort_kills;

  initial begin
    edges          = 0;
    abort_edge     = -1;
    abort_seen_k30 = 1'b0;
    abort_k30_max  = 0;
    abort_dark_max = 0;
    abort_kills    = 0;
  end

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) if (!rst) begin
    if (dut.abort) begin
      abort_edge     = edges;
      abort_seen_k30 = 1'b0;
    end else if (abort_edge >= 0) begin
      if (!abort_seen_k30 && dut.g_link[0].u_link.slot_data == {4{K30_7}}) begin
        abort_seen_k30 = 1'b1;
        abort_kills++;
        if (edges - abort_edge > abort_k30_max) abort_k30_max = int'(edges - abort_edge);
        if (edges - abort_edge > ABORT_SLOT_CYCLES)
          fail($sformatf("K30.7 loaded %0d cycles after the abort", edges - abort_edge));
      end
      if (abort_seen_k30 && dut.g_link[0].u_link.dark_done) begin
        if (edges - abort_edge > abort_dark_max) abort_dark_max = int'(edges - abort_edge);
        if (edges - abort_edge > ABORT_DARK_CYCLES)
          fail($sformatf("DARK frame's last slot loaded %0d cycles after the abort", edges - abort_edge));
        abort_edge = -1;
      end
    end
  end

  // Time at which the lanes' last group of a frame went into the FIFOs
  task automatic wait_sources_empty(output realtime at);
    for (int i = 0; i < 8; i++) wait (source[i].size() == 0);
    at = $realtime;
  endtask

  typedef struct { frame_kind_e kind; int count; int stripe; int index; } expect_t;
  expect_t expected [$];

  initial begin
    frame_info_t frame_a, frame_b, frame_c, frame_d, frame_e, frame_f, frame_g, frame_h;
    frame_info_t frame_z, dark_1, dark_2, dark_3;
    realtime dark_complete, last_group;
    int rows_before, lane_rate_peak, random_images;

    frame_a = make_info(7, 0);
    frame_b = make_info(7, 1);
    frame_c = make_info(7, 2);
    frame_d = make_info(7, 3);
    frame_e = make_info(7, 4);
    frame_f = make_info(8, 0);
    frame_g = make_info(8, 1);
    frame_h = make_info(8, 2);
    frame_z = make_info(10, 0);
    dark_1  = make_info(7, 200);
    dark_2  = make_info(7, 201);
    dark_3  = make_info(8, 202);

    check_known_symbols();

    rst = 1'b1;
    wait_cycles(10);
    rst = 1'b0;
    check_encoder();

    // Frame A with random gaps in every lane
    wait_cycles(50);
    write_frame(frame_a);
    wait_until("frame A", 200_000, COUNT_IMAGE, 1);

    // DARK between frames
    wait_cycles(100);
    request_dark(dark_1);
    wait_until("first DARK", 2_000, COUNT_DARK, 1);

    // Frame B at the lanes' own rate, with a DARK request in the middle
    pace = PACE_LANE;
    foreach (fifo_peak[i]) fifo_peak[i] = 0;
    rows_before = running_rows[1];
    write_frame(frame_b);
    wait (running_rows[1] >= rows_before + 3);
    request_dark(dark_2);
    wait_sources_empty(last_group);
    wait_until("frame B", 200_000, COUNT_IMAGE, 2);
    wait_until("second DARK", 2_000, COUNT_DARK, 2);
    wait_cycles(100);
    lane_rate_peak = 0;
    foreach (fifo_peak[i]) if (fifo_peak[i] > lane_rate_peak) lane_rate_peak = fifo_peak[i];
    $display("frame B at lane rate: peak FIFO fill %0d groups, trailer %0.1f ns and %0.1f ns after the last group",
             lane_rate_peak, received[0][2].done_at - last_group, received[1][2].done_at - last_group);
    if (lane_rate_peak > 2 * 16 + 4) fail("link falls behind the lanes");

    // Frame C aborted in row 5 of link A, the rest of C arrives afterwards
    write_frame(frame_c);
    write_frame(frame_d);
    wait (running_rows[0] >= 2 * FRAME_ROWS + 5);
    request_abort(frame_c);
    wait_dark_received("abort of C in mid-frame", abort_at[0], dark_complete);
    wait_until("frame D", 200_000, COUNT_IMAGE, 3);

    // Abort of frame E before any of it is written, then E late and F
    wait_cycles(200);
    request_abort(frame_e);
    wait_dark_received("abort of E before its start of frame", abort_at[1], dark_complete);
    pace = PACE_GAPS;
    write_frame(frame_e);
    write_frame(frame_f);
    wait_until("frame F", 400_000, COUNT_IMAGE, 4);

    // Abort while a DARK frame is on the links: no ABORT code, a second DARK follows
    wait_cycles(300);
    request_dark(dark_3);
    wait_cycles(4);
    request_abort(frame_g);
    wait_until("both DARK frames", 2_000, COUNT_DARK, 6);
    write_frame(frame_g);
    write_frame(frame_h);
    wait_until("frame H", 400_000, COUNT_IMAGE, 5);
    wait_cycles(2_000);

    // Expected frames, the same on both links
    expected = '{
      '{FRAME_IMAGE, 0, 7, 0}, '{FRAME_DARK, 1, 7, 200}, '{FRAME_IMAGE, 2, 7, 1}, '{FRAME_DARK, 3, 7, 201},
      '{FRAME_ABORTED, 4, 7, 2}, '{FRAME_DARK, 5, 7, 2}, '{FRAME_IMAGE, 6, 7, 3}, '{FRAME_DARK, 7, 7, 4},
      '{FRAME_IMAGE, 8, 8, 0}, '{FRAME_DARK, 9, 8, 202}, '{FRAME_DARK, 10, 8, 1}, '{FRAME_IMAGE, 11, 8, 2}};

    for (int l = 0; l < 2; l++) begin
      if (received[l].size() != expected.size())
        fail($sformatf("link %0d carried %0d frames, expected %0d", l, received[l].size(), expected.size()));
      for (int i = 0; i < received[l].size() && i < expected.size(); i++) begin
        frame_record_t r;
        r = received[l][i];
        $display("link %0d frame %0d: %s count %0d stripe %0d index %0d rows %0d fills %0d at %0.1f ns",
                 l, i, r.kind.name(), r.count, r.stripe, r.index, r.rows, r.fills, r.done_at);
        if (r.kind != expected[i].kind || r.count != expected[i].count ||
            r.stripe != expected[i].stripe || r.index != expected[i].index)
          fail($sformatf("link %0d frame %0d differs from the expected %s count %0d index %0d", l, i,
                         expected[i].kind.name(), expected[i].count, expected[i].index));
      end
    end

    if (image_done != 5 || dark_done != 6 || aborts != 3)
      fail($sformatf("status counts image %0d dark %0d aborts %0d", image_done, dark_done, aborts));
    if (last_info != frame_h) fail("last trailer info is not frame H");
    if (busy) fail("busy after frame H");

    // Aborts at random points of a frame, from its start of frame to after its trailer.
    // The decoder checks every frame, so only the totals are compared afterwards.
    for (int n = 0; n < RANDOM_ABORTS; n++) begin
      int delay;
      write_frame(make_info(9, n));
      case (n % 4)
        0: begin
          delay = $urandom_range(4_000);
          wait_cycles(delay);
        end
        1: begin
          delay = $urandom_range(12);
          wait_cycles(delay);
        end
        2: begin
          wait (dut.g_link[0].u_link.state == 3'd6 || dut.g_link[0].u_link.state == 3'd7);
          delay = -1;
        end
        default: begin
          wait (dut.g_link[1].u_link.state == 3'd5);
          delay = -2;
        end
      endcase
      request_abort(make_info(9, n));
      wait_dark_received($sformatf("random abort %0d (delay %0d)", n, delay), abort_at[$], dark_complete);
    end
    write_frame(frame_z);
    wait (received[0].size() != 0 && received[1].size() != 0 &&
          received[0][$].stripe == frame_z.stripe && received[1][$].stripe == frame_z.stripe &&
          received[0][$].kind == FRAME_IMAGE && received[1][$].kind == FRAME_IMAGE);
    wait_cycles(2_000);

    // A frame counts as done once both links have sent it whole
    random_images = 0;
    for (int n = 0; n < RANDOM_ABORTS; n++) begin
      int whole;
      string outcome;
      whole = 0;
      outcome = "";
      for (int l = 0; l < 2; l++) begin
        string kind;
        kind = "none";
        foreach (received[l][i])
          if (received[l][i].kind != FRAME_DARK && received[l][i].stripe == 9 && received[l][i].index == n) begin
            kind = received[l][i].kind.name();
            if (received[l][i].kind == FRAME_IMAGE) whole++;
          end
        outcome = {outcome, " ", kind};
      end
      $display("random frame %0d on links A and B:%s", n, outcome);
      if (whole == 2) random_images++;
    end
    $display("random aborts: %0d of %0d frames were whole on both links first", random_images, RANDOM_ABORTS);

    for (int l = 0; l < 2; l++)
      foreach (received[l][i])
        if (received[l][i].count >= 0 && received[l][i].count != i) fail($sformatf("link %0d frame %0d carries count %0d", l, i, received[l][i].count));

    if (image_done != 16'(6 + random_images) || dark_done != 16'(6 + RANDOM_ABORTS) ||
        aborts != 16'(3 + RANDOM_ABORTS))
      fail($sformatf("status counts image %0d dark %0d aborts %0d", image_done, dark_done, aborts));
    if (last_info != frame_z) fail("last trailer info is not frame Z");
    if (data_aborts != 0) fail($sformatf("%0d data aborts without a CODE_BAD group", data_aborts));
    if (busy) fail("busy after the last frame");
    for (int i = 0; i < 8; i++) begin
      if (fifo[i].size() != 0 || source[i].size() != 0) fail($sformatf("lane %0d not drained", i));
      if (dut.flush[i]) fail($sformatf("lane %0d still flushing", i));
    end

    $display("slots link A %0d, link B %0d", slots_seen[0], slots_seen[1]);
    $display("aborts that killed a frame on link A: %0d, K30.7 at most %0d cycles and the DARK frame's last slot %0d cycles after the abort",
             abort_kills, abort_k30_max, abort_dark_max);
    if (abort_kills == 0) fail("no abort killed a frame on link A");
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    fail("global timeout");
    $finish;
  end

endmodule
