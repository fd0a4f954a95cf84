// Stripe buffer controller status
package sbuf_pkg;

  typedef enum logic [1:0] {
    FILL_IDLE       = 2'd0,   // no fill_start since reset
    FILL_OPEN       = 2'd1,   // receiving, or closing while writes drain
    FILL_COMPLETE   = 2'd2,   // closed, every completeness check passed
    FILL_INCOMPLETE = 2'd3    // closed, at least one check failed
  } fill_state_e;

  // write queue entries, one of which is never filled
  localparam int WRITE_QUEUE_DEPTH = 16;
  // the write queue is kept in this many LUT RAM slices side by side
  localparam int WRITE_QUEUE_SLICES = 4;

  // one row word on its way to the arbiter
  typedef struct packed {
    logic        zero;       // row outside the stripe, no SRAM access
    logic        first;
    logic        last;
    logic [7:0]  frame;
    logic [9:0]  row;
    logic [5:0]  word;
    logic [14:0] stripe_row;  // store entry of the row check
    logic [20:0] addr;
  } read_item_t;

  // Fill fields are cleared by fill_start; counters wrap
  typedef struct packed {
    fill_state_e      state;
    logic             stripe_valid;     // a stripe number has been taken
    logic [15:0]      stripe;           // the fill stripe
    logic             late_stripe;      // closed by a later stripe number
    logic [23:0]      words_written;    // data words of the fill stripe sent to the SRAM
    logic [23:0]      dropped_words;    // data words discarded, any reason
    logic [1:0][23:0] tiles_ok;         // per link, fill-stripe tiles with a good CRC
    logic [1:0][15:0] crc_errors;       // per link, fill-stripe tiles with a bad CRC
    logic [1:0][15:0] link_errors;      // per link, RX_ERR words
    logic [1:0]       eos_seen;         // per link, end of stripe taken
    logic [1:0]       eos_crc_ok;
    logic [1:0][31:0] eos_tiles;        // per link, tile count from its end of stripe
    logic [1:0][15:0] eos_rows;         // per link, stripe rows from its end of stripe
    logic             geometry_bad;     // a tile bound or the address sum failed, final once closed
    logic             overflow;         // a write FIFO was seen full
    logic [9:0]       peak_level;       // highest write-FIFO level seen
  } sbuf_fill_status_t;

  // Exposure fields are cleared by expo_start
  typedef struct packed {
    logic             busy;             // rows still to be read or broadcast
    logic [7:0]       frame;            // frame of the word being read
    logic [23:0]      rows_sent;        // rows whose last word entered the broadcast FIFO
    logic             bc_overflow;      // a word met a full broadcast FIFO
  } sbuf_expo_status_t;

  // Row check fields; cleared by an sram reset only, except first_valid
  typedef struct packed {
    logic [15:0]      errors;           // rows that failed their check, wraps
    logic             first_valid;      // held until an SRAM_CHECK_ACK command
    logic             first_half;
    logic [14:0]      first_row;
    logic [1:0]       ack_seq;          // SRAM_CHECK_ACK commands applied
    logic [1:0]       clearing;         // per half, store clear running
  } sbuf_check_status_t;

  typedef struct packed {
    sbuf_fill_status_t  fill;
    sbuf_expo_status_t  expo;
    sbuf_check_status_t check;
  } sbuf_status_t;

endpackage
