// Shared sizes and stream formats
package slm_pkg;

  localparam int MIRROR_COLS = 1024;
  localparam int LANES = 8;
  localparam int LANE_COLS = 128;
  localparam int WINDOW_COLS = 148;
  localparam int RING_ROWS = 64;
  localparam int PIXELS_PER_WORD = 18;
  localparam int WORD_BITS = 108;
  localparam int MAX_STRIPE_WORDS = 64;
  localparam int SRAM_ADDR_BITS = 21;

  // rx -> sram write stream, one FIFO a link
  typedef enum logic [1:0] {
    RX_DATA = 2'd0,   // data word for the SRAM
    RX_TILE = 2'd1,   // end of tile; info.crc_ok says whether its CRC matched
    RX_EOS  = 2'd2,   // end of stripe packet
    RX_ERR  = 2'd3    // link error (decode, framing, short packet)
  } rx_kind_e;

  typedef struct packed {
    logic [15:0] stripe;
    logic [14:0] row;         // stripe row, bits 14..0
    logic [5:0]  column;      // word within the row
    logic [19:0] addr;        // row*STRIPE_WORDS + word, within the half
    logic [WORD_BITS-1:0] data;
  } rx_data_t;

  typedef struct packed {
    logic [15:0] stripe;
    logic        crc_ok;
    logic [31:0] tiles;       // RX_EOS: tiles sent on the link for the stripe
    logic [15:0] rows;        // RX_EOS: stripe rows
    logic [15:0] words;       // RX_TILE: words in the tile
    logic        column_over; // RX_TILE: first word column + width > STRIPE_WORDS
    logic [16:0] row_end;     // RX_TILE: first row + rows
    logic [65:0] spare;       // pads to the body width
  } rx_info_t;

  typedef struct packed {
    rx_kind_e kind;
    logic [15+15+6+20+WORD_BITS:0] body;   // rx_data_t or rx_info_t
  } rx_word_t;

  localparam int RX_WORD_BITS = $bits(rx_word_t);

  // sram -> pix row broadcast
  typedef struct packed {
    logic        first;       // first word of a frame's row window
    logic        last;        // last word of a row
    logic        bad;         // on a row's last word: the row failed its signature check
    logic [7:0]  frame;       // frame index in the stripe
    logic [9:0]  row;         // n, row within the frame window
    logic [5:0]  word;
    logic [WORD_BITS-1:0] data;
  } row_word_t;

  localparam int ROW_WORD_BITS = $bits(row_word_t);

  // pix -> tx code stream, one FIFO a lane
  typedef enum logic [1:0] {
    CODE_GROUP = 2'd1,        // eight codes, c0 in bits 4..0
    CODE_SOF   = 2'd2,        // start of an IMAGE frame, payload frame_info_t
    CODE_BAD   = 2'd3         // as CODE_GROUP, in a frame that used a failed row
  } code_kind_e;

  typedef struct packed {
    logic [15:0] stripe;
    logic [7:0]  index;       // frame index in the stripe
    logic [15:0] spare;
  } frame_info_t;

  typedef struct packed {
    code_kind_e  kind;
    logic [39:0] payload;
  } code_word_t;

  localparam int CODE_WORD_BITS = $bits(code_word_t);

  // per-stripe parameters, as held in a bank
  typedef struct packed {
    logic [15:0] stripe;
    logic [7:0]  frames;
    logic [15:0] stripe_rows;
    logic signed [31:0] cos_t;
    logic signed [31:0] sin_t;
    logic signed [39:0] x0;
    logic signed [39:0] y0;
    logic signed [39:0] pitch;
    logic signed [15:0] row_ofs;
    logic [10:0] row_count;
  } stripe_params_t;

  // per-frame values handed to the lanes at frame start
  typedef struct packed {
    logic signed [39:0] x0;
    logic signed [39:0] ybase;      // Y0 + k*PITCH
    logic signed [31:0] cos_t;
    logic signed [31:0] sin_t;
    logic signed [16:0] ws;         // (ybase >> 24) + ROW_OFS
    logic [10:0] row_count;
    logic [15:0] stripe_rows;
    logic [6:0]  stripe_words;
    logic [23:0] seq_base;          // k*ROW_COUNT
    logic        bank;
    logic [15:0] stripe;
    logic [7:0]  index;
  } frame_params_t;

  // table write port in the pix domain
  typedef enum logic [1:0] {
    TBL_GRID   = 2'd0,
    TBL_GAIN   = 2'd1,
    TBL_OFFSET = 2'd2,
    TBL_LEVEL  = 2'd3
  } table_e;

  typedef struct packed {
    table_e      sel;
    logic        bank;
    logic [9:0]  addr;      // grid index 0..593, column 0..1023, level 0..31
    logic [15:0] data;
  } table_write_t;

endpackage
