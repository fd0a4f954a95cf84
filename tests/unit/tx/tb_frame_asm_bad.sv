// frame_asm testbench: frames that carry a failed row's CODE_BAD groups
module tb_frame_asm_bad;
  import slm_pkg::*;

  localparam int FRAME_ROWS = 16;
  localparam int ROW_BYTES = 320;
  localparam int FRAME_GROUPS = 16 * FRAME_ROWS;
  localparam realtime TX_PERIOD = 25.0ns / 3.0;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // Planted faults in the stimulus or the expectation, to see each check fail once
  string broken = "";

  initial void'($value$plusargs("broken=%s", broken));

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
  // at the next edge. While hold_bad is set, a held group (every CODE_BAD group, and
  // a mate in the other link) stays in its lane's source with everything behind it.
  code_word_t fifo [8][$];
  code_word_t source [8][$];
  bit         source_held [8][$];

  logic hold_bad = 1'b0;
  int   bad_pushes;

  initial begin
    bad_pushes = 0;
    for (int i = 0; i < 8; i++) begin
      cf_empty[i] = 1'b1;
      cf_data[i]  = '0;
    end
  end

  int pause [8];
  int pops [8];
  int written [8];

  initial for (int i = 0; i < 8; i++) begin
    pause[i]   = 0;
    pops[i]    = 0;
    written[i] = 0;
  end

  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      bit push;

      if (cf_rd_en[i]) begin
        if (fifo[i].size() == 0) fail($sformatf("pop of empty lane %0d", i));
        else void'(fifo[i].pop_front());
        pops[i]++;
      end

      // Lane pacing with random gaps, a held group goes at once when released
      push = 1'b0;
      if (source[i].size() != 0) begin
        if (source[i][0].kind == CODE_SOF) push = 1'b1;
        else if (source_held[i][0]) push = !hold_bad;
        else if (pause[i] > 0) pause[i]--;
        else if ($urandom_range(99) == 0) pause[i] = $urandom_range(150, 20);
        else push = $urandom_range(2) == 0;
      end
      if (push) begin
        if (source[i][0].kind == CODE_BAD) bad_pushes++;
        fifo[i].push_back(source[i].pop_front());
        void'(source_held[i].pop_front());
      end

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

  // bad_lane < 0 writes a clean frame
  task automatic write_frame(frame_info_t info, int bad_lane = -1, int bad_group = -1, int mate_lane = -1);
    int key = frame_key(info);
    for (int lane = 0; lane < 8; lane++) begin
      sent_groups[8 * key + lane] = {};
      source[lane].push_back('{kind: CODE_SOF, payload: info});
      source_held[lane].push_back(1'b0);
      written[lane] += 1 + FRAME_GROUPS;
      for (int g = 0; g < FRAME_GROUPS; g++) begin
        logic [39:0] group = {$urandom, $urandom};
        code_kind_e kind = lane == bad_lane && g == bad_group ? CODE_BAD : CODE_GROUP;
        sent_groups[8 * key + lane].push_back(group);
        source[lane].push_back('{kind: kind, payload: group});
        source_held[lane].push_back(kind == CODE_BAD || (lane == mate_lane && g == bad_group));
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

  int seq_aborts = 0;

  task automatic pulse_abort(frame_info_t info);
    abort_req  = 1'b1;
    abort_info = info;
    seq_aborts++;
    @(negedge clk);
    abort_req  = 1'b0;
  endtask

  function automatic bit image_received(int link, frame_info_t info, int from);
    for (int i = from; i < received[link].size(); i++)
      if (received[link][i].kind == FRAME_IMAGE && received[link][i].stripe == info.stripe &&
          received[link][i].index == info.index)
        return 1'b1;
    return 1'b0;
  endfunction

  // Counters and decoder positions at the start of a case
  typedef struct {
    int    first [2];
    int    image;
    int    dark;
    int    aborts;
    int    data_aborts;
  } mark_t;

  function automatic mark_t take_mark();
    mark_t m;
    for (int l = 0; l < 2; l++) m.first[l] = received[l].size();
    m.image       = image_done;
    m.dark        = dark_done;
    m.aborts      = aborts;
    m.data_aborts = data_aborts;
    return m;
  endfunction

  // These lanes have handed frame_asm everything before the last frame written
  task automatic wait_lanes_taken(int lane_first, int lane_last);
    for (int i = lane_first; i <= lane_last; i++) wait (pops[i] >= written[i] - 1 - FRAME_GROUPS);
  endtask

  int cases_run = 0, cases_failed = 0;

  // The bad frame ends with ABORT and DARK on both links and no trailer, the
  // clean frame after it goes out whole, and the counters agree.
  // aborts counts the sequencer's requests only, as it did before data aborts.
  task automatic check_case(string name, mark_t m, frame_info_t bad, frame_info_t next,
                            int data_min, int data_max, int requests);
    int errors_before = errors;
    int image_delta, dark_delta, abort_delta, data_delta;

    for (int i = 0; i < 60_000 && !(image_received(0, next, m.first[0]) && image_received(1, next, m.first[1])); i++)
      @(posedge clk);
    wait_cycles(1_500);

    for (int l = 0; l < 2; l++) begin
      string seen = "";
      int n = received[l].size() - m.first[l];
      for (int i = m.first[l]; i < received[l].size(); i++)
        seen = {seen, $sformatf(" %s(%0d,%0d)", received[l][i].kind.name(), received[l][i].stripe, received[l][i].index)};
      $display("%s: link %0d got%s", name, l, seen);
      for (int i = m.first[l]; i < received[l].size(); i++)
        if (received[l][i].kind == FRAME_IMAGE && received[l][i].stripe == bad.stripe && received[l][i].index == bad.index)
          fail($sformatf("%s: link %0d sent a trailer for the bad frame", name, l));
      if (n != 3) begin
        fail($sformatf("%s: link %0d carried %0d frames, expected ABORT, DARK and the next IMAGE", name, l, n));
      end else begin
        frame_record_t a, d, g;
        a = received[l][m.first[l]];
        d = received[l][m.first[l] + 1];
        g = received[l][m.first[l] + 2];
        if (a.kind != FRAME_ABORTED || a.stripe != bad.stripe || a.index != bad.index)
          fail($sformatf("%s: link %0d first frame is not the bad frame ended by ABORT", name, l));
        if (d.kind != FRAME_DARK)
          fail($sformatf("%s: link %0d no DARK frame after the ABORT", name, l));
        else if (d.stripe != bad.stripe || d.index != bad.index)
          fail($sformatf("%s: link %0d DARK frame carries stripe %0d index %0d", name, l, d.stripe, d.index));
        if (g.kind != FRAME_IMAGE || g.stripe != next.stripe || g.index != next.index)
          fail($sformatf("%s: link %0d next frame not whole", name, l));
      end
    end

    image_delta = int'(16'(image_done - m.image));
    dark_delta  = int'(16'(dark_done - m.dark));
    abort_delta = int'(16'(aborts - m.aborts));
    data_delta  = int'(16'(data_aborts - m.data_aborts));
    $display("%s: image_done +%0d, dark_done +%0d, aborts +%0d, data_aborts +%0d", name,
             image_delta, dark_delta, abort_delta, data_delta);
    if (image_delta != 1) fail($sformatf("%s: image_done rose by %0d, expected 1", name, image_delta));
    if (dark_delta != 1)  fail($sformatf("%s: dark_done rose by %0d, expected 1", name, dark_delta));
    if (abort_delta != requests)
      fail($sformatf("%s: aborts rose by %0d for %0d requests", name, abort_delta, requests));
    if (data_delta < data_min || data_delta > data_max)
      fail($sformatf("%s: data_aborts rose by %0d, expected %0d to %0d", name, data_delta, data_min, data_max));
    if (last_info != next) fail($sformatf("%s: last_info is not the next frame", name));
    if (busy) fail($sformatf("%s: busy after the next frame", name));
    for (int i = 0; i < 8; i++)
      if (fifo[i].size() != 0 || source[i].size() != 0) fail($sformatf("%s: lane %0d not drained", name, i));

    cases_run++;
    if (errors != errors_before) cases_failed++;
    $display("%s: %s", name, errors == errors_before ? "pass" : "FAIL");
  endtask

  // One CODE_BAD group, optionally held back until the other link has taken the
  // whole frame, so the link with the bad group lags far behind.
  int stripe_next = 20;

  task automatic bad_frame_case(string name, int lane, int group, bit skew);
    frame_info_t bad, next;
    mark_t m;
    int other_first;

    bad  = make_info(stripe_next, 3);
    next = make_info(stripe_next, 4);
    stripe_next++;
    m = take_mark();

    hold_bad = skew;
    write_frame(bad, broken == "clean" ? -1 : lane, group);
    write_frame(next, broken == "next_bad" ? 5 : -1, 10);
    if (skew) begin
      other_first = lane < 4 ? 4 : 0;
      wait_lanes_taken(other_first, other_first + 3);
      wait_cycles(3_000);
      @(negedge clk);
      hold_bad = 1'b0;
    end
    check_case(name, m, bad, next, 1, 1, 0);
  endtask

  // A seq abort of the same frame offset cycles after the CODE_BAD group is
  // written, negative for before. The mate group in the other link is held with
  // it, so both links wait at the same point of the frame.
  task automatic race_case(string name, int lane, int group, int mate, int offset);
    frame_info_t bad, next;
    mark_t m;

    bad  = make_info(stripe_next, 7);
    next = make_info(stripe_next, 8);
    stripe_next++;
    m = take_mark();

    hold_bad = 1'b1;
    write_frame(bad, lane, group, mate);
    write_frame(next);
    wait (fifo[lane].size() == 0 && source[lane].size() != 0 && source[lane][0].kind == CODE_BAD);
    wait (fifo[mate].size() == 0 && source[mate].size() != 0 && source_held[mate][0]);
    wait_cycles(300);

    @(negedge clk);
    fork
      begin
        repeat (offset < 0 ? 0 : offset) @(negedge clk);
        pulse_abort(bad);
        if (broken == "double_abort") begin
          wait_cycles(400);
          @(negedge clk);
          pulse_abort(bad);
        end
      end
      begin
        repeat (offset < 0 ? -offset : 0) @(negedge clk);
        hold_bad = 1'b0;
      end
    join
    check_case(name, m, bad, next, 0, 1, broken == "double_abort" ? 2 : 1);
  endtask

  initial begin
    static int race_offsets [] = '{-16, -10, -6, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 16, 20, 24};

    if (broken != "") $display("planted fault: %s", broken);
    check_known_symbols();

    rst = 1'b1;
    wait_cycles(10);
    rst = 1'b0;
    wait_cycles(50);

    // Clean frame first
    write_frame(make_info(1, 0));
    for (int i = 0; i < 60_000 && image_done == 0; i++) @(posedge clk);
    if (image_done != 1) fail("clean first frame not done");
    wait_cycles(500);

    // One CODE_BAD group on either link, first, middle and last group of the frame
    bad_frame_case("link A first group",  0, 0,   1'b0);
    bad_frame_case("link A middle group", 2, 128, 1'b0);
    bad_frame_case("link A last group",   3, FRAME_GROUPS - 1, 1'b0);
    bad_frame_case("link B first group",  4, 0,   1'b0);
    bad_frame_case("link B middle group", 6, 133, 1'b0);
    bad_frame_case("link B last group",   7, FRAME_GROUPS - 1, 1'b0);

    // The link with the bad group far behind the other one
    bad_frame_case("link A first group, link B ahead", 0, 0, 1'b1);
    bad_frame_case("link A last group, link B ahead",  3, FRAME_GROUPS - 1, 1'b1);
    bad_frame_case("link B first group, link A ahead", 4, 0, 1'b1);
    bad_frame_case("link B last group, link A ahead",  7, FRAME_GROUPS - 1, 1'b1);

    // Seq abort of the same frame about when the CODE_BAD group arrives
    foreach (race_offsets[i])
      race_case($sformatf("race middle group, abort %0d cycles after", race_offsets[i]), 1, 100, 5, race_offsets[i]);
    foreach (race_offsets[i])
      race_case($sformatf("race last group, abort %0d cycles after", race_offsets[i]), 7, FRAME_GROUPS - 1, 3, race_offsets[i]);

    // Header counts run on across ABORTs
    for (int l = 0; l < 2; l++)
      foreach (received[l][i])
        if (received[l][i].count >= 0 && received[l][i].count != i)
          fail($sformatf("link %0d frame %0d carries count %0d", l, i, received[l][i].count));
    for (int i = 0; i < 8; i++)
      if (dut.flush[i]) fail($sformatf("lane %0d still flushing", i));

    $display("seq aborts requested %0d, aborts counter %0d, data_aborts counter %0d, CODE_BAD groups written %0d",
             seq_aborts, aborts, data_aborts, bad_pushes);
    $display("%0d cases, %0d failed", cases_run, cases_failed);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #40ms;
    fail("global timeout");
    $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
