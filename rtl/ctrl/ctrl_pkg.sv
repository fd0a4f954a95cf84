// Control plane commands, status snapshots and fault causes
package ctrl_pkg;

  import slm_pkg::*;

  // Flag log cause bits
  localparam int CAUSE_CRC         = 0;   // tile CRC or link decode error
  localparam int CAUSE_INCOMPLETE  = 1;   // missing tile, closed incomplete, nothing received
  localparam int CAUSE_STRIPE      = 2;   // received stripe number is not the committed one
  localparam int CAUSE_CLOCK       = 3;   // receive clock lost during the fill
  localparam int CAUSE_DROP        = 4;   // dropped word or FIFO overflow
  localparam int CAUSE_DEADLINE    = 5;
  localparam int CAUSE_EARLY       = 6;   // strobe before FLASH_PERMIT had settled
  localparam int CAUSE_PIX_RESET   = 7;
  localparam int CAUSE_TX_RESET    = 8;
  localparam int CAUSE_SRAM_RESET  = 9;
  localparam int CAUSE_RX_RESET    = 10;
  localparam int CAUSE_UNCOMMITTED = 11;
  localparam int CAUSE_PARAMS      = 12;
  localparam int CAUSE_LATE_SWAP   = 13;  // lead-in strobe came before the swap
  localparam int CAUSE_GEOMETRY    = 14;  // stripe shape or tile placement disagrees with the bank
  localparam int CAUSE_SRAM_DATA   = 15;  // a row read back from the SRAMs failed its signature check

  // Domain bits, as in STATUS and DOMAIN_RESET
  localparam int DOM_TX   = 0;
  localparam int DOM_PIX  = 1;
  localparam int DOM_SRAM = 2;
  localparam int DOM_RXB  = 3;
  localparam int DOM_RXA  = 4;

  // ctrl -> pix
  typedef enum logic [1:0] {
    PIX_FRAME_START  = 2'd0,
    PIX_STRIPE_CLEAR = 2'd1,
    PIX_ABORT        = 2'd2
  } pix_kind_e;

  typedef struct packed {
    pix_kind_e     kind;
    frame_params_t fp;
  } pix_cmd_t;

  // ctrl -> sram
  typedef enum logic [2:0] {
    SRAM_FILL_START = 3'd0,
    SRAM_FILL_OPEN  = 3'd1,
    SRAM_EXPO_START = 3'd2,
    SRAM_EXPO_STOP  = 3'd3,   // half: the exposure half, no longer read
    SRAM_CHECK_ACK  = 3'd4    // clear the first row check failure
  } sram_kind_e;

  typedef struct packed {
    sram_kind_e     kind;
    logic           half;
    logic           open;
    logic [15:0]    min_stripe;
    logic [6:0]     stripe_words;   // the register in FILL_START, the stripe's copy in EXPO_START
    stripe_params_t params;
  } sram_cmd_t;

  // ctrl -> tx
  typedef struct packed {
    logic        abort;
    frame_info_t info;
  } tx_cmd_t;

  // Snapshots back to ctrl
  typedef struct packed {
    logic        busy;
    logic [15:0] frames_done;
  } pix_status_t;

  typedef struct packed {
    logic [15:0] image_done;
    logic [15:0] dark_done;
    logic [15:0] aborts;
    logic [15:0] data_aborts;     // frames ended with ABORT for a failed row
    frame_info_t last_info;
    logic        busy;
  } tx_status_t;

  typedef struct packed {
    logic        aligned;
    logic [15:0] code_errors;
    logic [15:0] crc_errors;
    logic [15:0] tiles;
    logic [15:0] eos_packets;
    logic [15:0] dropped_words;
  } rx_status_t;

  // The part of sbuf_status_t that the sequencer and the register map use
  typedef struct packed {
    logic [2:0]       fill_seq;       // FILL_START commands applied, lagged past the status update
    logic [1:0]       fill_state;     // sbuf_pkg::fill_state_e
    logic             stripe_valid;
    logic [15:0]      stripe;
    logic             late_stripe;
    logic [23:0]      words_written;
    logic [23:0]      dropped_words;
    logic [1:0][15:0] crc_errors;
    logic [1:0][15:0] link_errors;
    logic [1:0]       eos_seen;
    logic [1:0][15:0] eos_rows;       // stripe rows of each link's end-of-stripe packet
    logic             geometry_bad;   // a tile bound or the address sum failed, valid once closed
    logic             overflow;
    logic             expo_busy;
    logic [7:0]       expo_frame;
    logic             bc_overflow;
    logic [15:0]      check_errors;      // rows that failed their check, wraps
    logic             check_first_valid;
    logic             check_first_half;
    logic [14:0]      check_first_row;
    logic [1:0]       check_ack_seq;     // SRAM_CHECK_ACK commands applied, lagged like fill_seq
    logic [1:0]       store_clearing;    // per half, signature store clear running
  } sram_status_t;

endpackage
