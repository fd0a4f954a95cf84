// Driver link receiver: samples four pairs 0.5 ns after each edge of the
// forwarded clock, aligns on K28.5, decodes 8b/10b and rebuilds frames
`timescale 1ps / 1fs
module driver_rx #(
  parameter int LINK = 0,
  parameter int FRAME_ROWS = 256
) (
  input logic       clk,
  input logic [3:0] d
);
  import link_pkg::*;

  typedef struct {
    int          kind;        // 1 IMAGE, 2 DARK, 3 aborted
    bit          crc_ok;
    int          count;
    int          stripe;
    int          index;
    int          rows;
    realtime     start;       // SOF slot
    realtime     done;        // last trailer slot
    int          slots;       // from SOF to the last trailer slot
    int          fill_slots;  // K28.5 slots among them
    byte unsigned codes[];    // FRAME_ROWS x 512
  } frame_t;

  frame_t      frames[$];
  int          code_errors;
  int          protocol_errors;
  int          broken_frames;

  logic [9:0]  shift[4];
  int          phase[4];
  bit          locked[4];
  bit          rd[4];
  logic [3:0]  sample;

  // frame parser state
  typedef enum {IDLE, HEADER, BETWEEN, ROW, TRAILER} state_e;
  state_e       state = IDLE;
  byte unsigned header[8];
  byte unsigned trailer[8];
  byte unsigned row_bytes[320];
  int           fill, rows;
  logic [31:0]  crc;
  frame_t       current;

  function automatic void error(string what);
    protocol_errors++;
    $display("[%0d ps] driver link %0d: %s", $time, LINK, what);
  endfunction

  function automatic void finish_frame(int kind);
    current.kind = kind;
    current.done = $realtime;
    frames.push_back(current);
    state = IDLE;
  endfunction

  function automatic void take_slot(bit k[4], byte unsigned value[4]);
    bit all_k = k[0] && k[1] && k[2] && k[3];
    bit any_k = k[0] || k[1] || k[2] || k[3];
    if (state != IDLE) current.slots++;
    if (all_k && value[0] == K28_5 && value[1] == K28_5 && value[2] == K28_5 && value[3] == K28_5) begin
      if (state != IDLE) current.fill_slots++;
      return;
    end
    if (all_k && value[0] == K30_7) begin
      if (state != IDLE) finish_frame(3);
      else error("ABORT outside a frame");
      return;
    end
    case (state)
      IDLE: begin
        if (all_k && value[0] == K27_7) begin
          state = HEADER;
          fill = 0;
          crc = 32'hFFFF_FFFF;
          current.kind = 0;
          current.crc_ok = 0;
          current.rows = 0;
          current.start = $realtime;
          current.slots = 1;
          current.fill_slots = 0;
          current.codes = new[FRAME_ROWS * 512];
        end else error($sformatf("unexpected slot outside a frame, k %b%b%b%b value %h",
                                 k[0], k[1], k[2], k[3], value[0]));
      end
      HEADER: begin
        if (any_k) begin error("control code in header"); state = IDLE; return; end
        for (int p = 0; p < 4; p++) begin
          header[fill + p] = value[p];
          crc = crc32_byte(crc, value[p]);
        end
        fill += 4;
        if (fill == 8) begin
          current.count = {header[3], header[2]};
          current.stripe = {header[5], header[4]};
          current.index = header[6];
          if (header[1] != LINK) error("header carries the other link's number");
          state = BETWEEN;
          rows = 0;
        end
      end
      BETWEEN: begin
        if (all_k && value[0] == K28_0) begin
          state = ROW;
          fill = 0;
        end else if (all_k && value[0] == K29_7) begin
          state = TRAILER;
          fill = 0;
        end else begin
          error("expected start of row or end of frame");
          state = IDLE;
        end
      end
      ROW: begin
        if (any_k) begin error("control code inside a row"); state = IDLE; return; end
        for (int p = 0; p < 4; p++) begin
          row_bytes[fill + p] = value[p];
          crc = crc32_byte(crc, value[p]);
        end
        fill += 4;
        if (fill == 320) begin
          if (rows < FRAME_ROWS)
            for (int group = 0; group < 64; group++) begin
              logic [39:0] packed_codes;
              for (int b = 0; b < 5; b++) packed_codes[8*b +: 8] = row_bytes[5*group + b];
              for (int c = 0; c < 8; c++)
                current.codes[rows * 512 + 8 * group + c] = packed_codes[5*c +: 5];
            end
          rows++;
          state = BETWEEN;
        end
      end
      TRAILER: begin
        if (any_k) begin error("control code in trailer"); state = IDLE; return; end
        for (int p = 0; p < 4; p++) trailer[fill + p] = value[p];
        fill += 4;
        if (fill == 8) begin
          logic [31:0] sent;
          sent = {trailer[7], trailer[6], trailer[5], trailer[4]};
          current.crc_ok = sent == ~crc;
          current.rows = rows;
          if ({trailer[1], trailer[0]} != current.count) error("trailer count differs from header");
          finish_frame(header[0] == 8'h01 ? 1 : header[0] == 8'h02 ? 2 : 0);
        end
      end
    endcase
  endfunction

  task automatic take_bit(int pair, logic value);
    shift[pair] = {value, shift[pair][9:1]};
    if (!locked[pair] && (shift[pair] == COMMA_NEG || shift[pair] == COMMA_POS)) begin
      locked[pair] = 1;
      phase[pair] = 0;
      rd[pair] = shift[pair] == COMMA_POS;
    end else if (locked[pair]) begin
      phase[pair]++;
      if (phase[pair] == 10) phase[pair] = 0;
    end
  endtask

  task automatic take_sample();
    for (int p = 0; p < 4; p++) take_bit(p, sample[p]);
    if (locked[0] && locked[1] && locked[2] && locked[3] && phase[0] == 0) begin
      bit k[4];
      byte unsigned value[4];
      bit bad = 0;
      for (int p = 0; p < 4; p++) begin
        decoded_t result;
        if (phase[p] != 0) error("pairs out of symbol alignment");
        result = decode(shift[p], rd[p]);
        if (!result.ok || result.rd_error) bad = 1;
        rd[p] = result.rd;
        k[p] = result.k;
        value[p] = result.value;
      end
      // A bad symbol drops the lock, as a receiver would, and the link
      // realigns on the next comma; a frame it cut is counted as broken.
      if (bad) begin
        code_errors++;
        for (int p = 0; p < 4; p++) locked[p] = 0;
        if (state != IDLE) begin
          broken_frames++;
          state = IDLE;
        end
      end else begin
        take_slot(k, value);
      end
    end
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      shift[p] = '0;
      locked[p] = 0;
      phase[p] = 0;
      rd[p] = 0;
    end
  end

  always @(clk) begin
    #500;
    sample = d;
    take_sample();
  end

endmodule
