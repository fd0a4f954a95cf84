// Everything behind the I/O cells: the units, the clock-domain crossings and
// the reset tree. Each domain reset is asserted asynchronously and released in
// its own clock. A crossing is held in reset while either of its domains is,
// so neither side can leave reset with stale pointers.
module slm_core import slm_pkg::*, sbuf_pkg::*; #(
  parameter int FRAME_ROWS = 256,
  parameter int LOST_CYCLES = 50,
  parameter int STABLE_CYCLES = 5000
) (
  input  logic clk_sram,
  input  logic clk_pix,
  input  logic clk_ctrl,
  input  logic clk_tx,
  input  logic clk_rxa,
  input  logic clk_rxb,
  input  logic pll_sram_lock,
  input  logic pll_pix_lock,
  input  logic pll_tx_lock,
  input  logic reset_n,

  input  logic [4:0][3:0] rxa_bits,
  input  logic [4:0][3:0] rxb_bits,
  output logic [3:0][3:0] txa_bits,
  output logic [3:0][3:0] txb_bits,

  output logic [20:0]  sram_addr,
  output logic         sram_ce_n,
  output logic         sram_we_n,
  output logic         sram_adv_n,
  output logic         sram_oe_n,
  output logic [107:0] dq_out,
  output logic [2:0]   dq_oe,
  input  logic [107:0] dq_in,

  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic strobe,
  output logic flash_permit,
  output logic irq_n,
  output logic fault
);

  // Reset tree
  logic board_reset;
  logic req_rxa, req_rxb, req_sram, req_pix, req_tx;
  logic arst_ctrl, arst_pix, arst_sram, arst_tx, arst_rxa, arst_rxb;
  logic rst_ctrl, rst_pix, rst_sram, rst_tx, rst_rxa, rst_rxb;

  assign board_reset = !reset_n;
  assign arst_ctrl = board_reset || !pll_pix_lock;
  assign arst_pix  = arst_ctrl || req_pix;
  assign arst_sram = arst_ctrl || !pll_sram_lock || req_sram;
  assign arst_tx   = arst_ctrl || !pll_tx_lock || req_tx;
  assign arst_rxa  = board_reset || req_rxa;
  assign arst_rxb  = board_reset || req_rxb;

  reset_sync u_rst_ctrl (.clk(clk_ctrl), .arst(arst_ctrl), .rst(rst_ctrl));
  reset_sync u_rst_pix  (.clk(clk_pix),  .arst(arst_pix),  .rst(rst_pix));
  reset_sync u_rst_sram (.clk(clk_sram), .arst(arst_sram), .rst(rst_sram));
  reset_sync u_rst_tx   (.clk(clk_tx),   .arst(arst_tx),   .rst(rst_tx));
  reset_sync u_rst_rxa  (.clk(clk_rxa),  .arst(arst_rxa),  .rst(rst_rxa));
  reset_sync u_rst_rxb  (.clk(clk_rxb),  .arst(arst_rxb),  .rst(rst_rxb));

  // the large units take resets of their own, so no reset net spans the die
  logic rst_lanes, rst_sbuf, rst_asm;

  reset_sync u_rst_lanes (.clk(clk_pix),  .arst(arst_pix),  .rst(rst_lanes));
  reset_sync u_rst_sbuf  (.clk(clk_sram), .arst(arst_sram), .rst(rst_sbuf));
  reset_sync u_rst_asm   (.clk(clk_tx),   .arst(arst_tx),   .rst(rst_asm));

  // Stripe start clears the row stream, the released count and the code
  // FIFOs. The pulse is stretched so that every side's reset synchronizer
  // sees it.
  logic       stripe_clear;
  logic [3:0] clear_stretch;
  logic       crossing_clear;

  always_ff @(posedge clk_pix or posedge rst_pix)
    if (rst_pix)           clear_stretch <= '0;
    else if (stripe_clear) clear_stretch <= 4'hf;
    else                   clear_stretch <= clear_stretch >> 1;

  assign crossing_clear = clear_stretch[0];

  // Each side of a crossing is cleared at its own clock edges while its own
  // domain's reset, the far side's domain reset or the stripe clear is
  // asserted, so that a reset of one domain reaches the logic of another only
  // at that domain's clock edges.
  logic clr_wfa_rx, clr_wfa_sram, clr_wfb_rx, clr_wfb_sram;
  logic clr_rows_sram, clr_rows_pix, clr_codes_pix, clr_codes_tx;

  reset_sync_req #(.REQUESTS(2)) u_rst_wfa_rx (
    .clk(clk_rxa), .far_req({rst_rxa, rst_sram}), .near_req(1'b0), .clr(clr_wfa_rx));
  reset_sync_req #(.REQUESTS(2)) u_rst_wfa_sram (
    .clk(clk_sram), .far_req({rst_sram, rst_rxa}), .near_req(1'b0), .clr(clr_wfa_sram));
  reset_sync_req #(.REQUESTS(2)) u_rst_wfb_rx (
    .clk(clk_rxb), .far_req({rst_rxb, rst_sram}), .near_req(1'b0), .clr(clr_wfb_rx));
  reset_sync_req #(.REQUESTS(2)) u_rst_wfb_sram (
    .clk(clk_sram), .far_req({rst_sram, rst_rxb}), .near_req(1'b0), .clr(clr_wfb_sram));
  reset_sync_req #(.REQUESTS(3)) u_rst_rows_sram (
    .clk(clk_sram), .far_req({rst_sram, rst_pix, crossing_clear}), .near_req(1'b0), .clr(clr_rows_sram));
  reset_sync_req #(.REQUESTS(2)) u_rst_rows_pix (
    .clk(clk_pix), .far_req({rst_pix, rst_sram}), .near_req(crossing_clear), .clr(clr_rows_pix));
  reset_sync_req #(.REQUESTS(2)) u_rst_codes_pix (
    .clk(clk_pix), .far_req({rst_pix, rst_tx}), .near_req(crossing_clear), .clr(clr_codes_pix));
  reset_sync_req #(.REQUESTS(3)) u_rst_codes_tx (
    .clk(clk_tx), .far_req({rst_tx, rst_pix, crossing_clear}), .near_req(1'b0), .clr(clr_codes_tx));

  // Link receivers
  logic [6:0]  rxa_stripe_words, rxb_stripe_words;
  logic        rxa_wr_en, rxb_wr_en, rxa_full, rxb_full;
  rx_word_t    rxa_word, rxb_word;
  logic        rxa_aligned, rxb_aligned;
  logic [15:0] rxa_code_errors, rxa_crc_errors, rxa_tiles, rxa_eos, rxa_dropped;
  logic [15:0] rxb_code_errors, rxb_crc_errors, rxb_tiles, rxb_eos, rxb_dropped;

  rx_link u_rxa (
    .clk(clk_rxa), .rst(rst_rxa), .pair_bits(rxa_bits), .stripe_words(rxa_stripe_words),
    .wr_en(rxa_wr_en), .wr_word(rxa_word), .wr_full(rxa_full), .aligned(rxa_aligned),
    .code_errors(rxa_code_errors), .crc_errors(rxa_crc_errors), .tiles(rxa_tiles),
    .eos_packets(rxa_eos), .dropped_words(rxa_dropped)
  );

  rx_link u_rxb (
    .clk(clk_rxb), .rst(rst_rxb), .pair_bits(rxb_bits), .stripe_words(rxb_stripe_words),
    .wr_en(rxb_wr_en), .wr_word(rxb_word), .wr_full(rxb_full), .aligned(rxb_aligned),
    .code_errors(rxb_code_errors), .crc_errors(rxb_crc_errors), .tiles(rxb_tiles),
    .eos_packets(rxb_eos), .dropped_words(rxb_dropped)
  );

  // Write FIFOs, rx -> sram
  logic [1:0] wf_empty, wf_rd_en;
  rx_word_t   wf_data [2];
  logic [9:0] wf_level [2];
  logic [9:0] wfa_wr_level, wfb_wr_level;

  cdc_fifo #(.WIDTH(RX_WORD_BITS), .ADDR_BITS(9), .WR_STAGE(1), .FULL_REG(1), .EMPTY_REG(1)) u_wfa (
    .wr_clk(clk_rxa), .wr_clr(clr_wfa_rx), .wr_en(rxa_wr_en), .wr_data(rxa_word),
    .wr_full(rxa_full), .wr_level(wfa_wr_level),
    .rd_clk(clk_sram), .rd_clr(clr_wfa_sram), .rd_en(wf_rd_en[0]), .rd_data(wf_data[0]),
    .rd_empty(wf_empty[0]), .rd_level(wf_level[0])
  );

  cdc_fifo #(.WIDTH(RX_WORD_BITS), .ADDR_BITS(9), .WR_STAGE(1), .FULL_REG(1), .EMPTY_REG(1)) u_wfb (
    .wr_clk(clk_rxb), .wr_clr(clr_wfb_rx), .wr_en(rxb_wr_en), .wr_data(rxb_word),
    .wr_full(rxb_full), .wr_level(wfb_wr_level),
    .rd_clk(clk_sram), .rd_clr(clr_wfb_sram), .rd_en(wf_rd_en[1]), .rd_data(wf_data[1]),
    .rd_empty(wf_empty[1]), .rd_level(wf_level[1])
  );

  // Stripe buffer controller
  logic           fill_start, fill_half, fill_open, expo_start, expo_half, expo_stop, expo_stop_half;
  logic           check_ack;
  logic [15:0]    fill_min_stripe;
  stripe_params_t expo_params;
  logic [6:0]     sram_stripe_words, sram_fill_stripe_words;
  logic [23:0]    released_sram;
  logic           bc_wr_en, bc_full;
  row_word_t      bc_wr_data;
  logic [9:0]     bc_level;
  sbuf_status_t   sbuf_status;

  sbuf_ctrl #(.READ_LATENCY(9), .WRITE_DELAY(2)) u_sbuf (
    .clk(clk_sram), .rst(rst_sbuf), .stripe_words(sram_stripe_words), .fill_stripe_words(sram_fill_stripe_words),
    .wf_empty, .wf_data, .wf_rd_en, .wf_level,
    .fill_start, .fill_half, .fill_open, .fill_min_stripe,
    .expo_start, .expo_params, .expo_half, .expo_stop, .expo_stop_half, .released(released_sram), .check_ack,
    .bc_wr_en, .bc_wr_data, .bc_full, .bc_level,
    .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_n, .sram_oe_n, .dq_out, .dq_oe, .dq_in,
    .status(sbuf_status)
  );

  // Row stream, sram -> pix, and the released count back
  logic      row_empty, row_rd_en;
  row_word_t row_data;
  logic [9:0] row_rd_level;
  logic [23:0] released_pix;

  // Both flags of every FIFO below come from flops, so a pointer that the far
  // side's synchronizer takes while that side enters reset reaches no block
  // RAM enable before this side's clear holds it.
  cdc_fifo #(.WIDTH(ROW_WORD_BITS), .ADDR_BITS(9), .OUT_DEPTH(3), .OUTREG(0), .WR_STAGE(1), .FULL_REG(1), .EMPTY_REG(1)) u_rows (
    .wr_clk(clk_sram), .wr_clr(clr_rows_sram), .wr_en(bc_wr_en), .wr_data(bc_wr_data),
    .wr_full(bc_full), .wr_level(bc_level),
    .rd_clk(clk_pix), .rd_clr(clr_rows_pix), .rd_en(row_rd_en), .rd_data(row_data),
    .rd_empty(row_empty), .rd_level(row_rd_level)
  );

  cdc_count #(.WIDTH(24)) u_released (
    .src_clk(clk_pix), .src_clr(clr_rows_pix), .src_count(released_pix),
    .dst_clk(clk_sram), .dst_clr(clr_rows_sram), .dst_count(released_sram)
  );

  // Lanes
  logic          frame_start, lane_abort, tbl_we, lanes_busy, lanes_done;
  frame_params_t fp;
  table_write_t  tbl;
  logic [7:0]    code_push, code_afull;
  code_word_t    code_word [8];

  lane_array #(.FRAME_ROWS(FRAME_ROWS)) u_lanes (
    .clk(clk_pix), .rst(rst_lanes), .stripe_clear, .frame_start, .fp, .abort(lane_abort),
    .row_empty, .row_data, .row_rd_en, .tbl_we, .tbl,
    .code_push, .code_word, .code_afull,
    .released_min(released_pix), .busy(lanes_busy), .frame_done(lanes_done)
  );

  // Code FIFOs, pix -> tx
  localparam int CODE_ADDR_BITS = 7;

  logic [7:0] cf_empty, cf_rd_en;
  code_word_t cf_data [8];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_code_fifo
    logic [CODE_ADDR_BITS:0] wr_level, rd_level;
    logic                    full;

    // The block RAM is read through its output register, because its plain
    // clock-to-output time leaves too little of the tx cycle for the route.
    cdc_fifo #(.WIDTH(CODE_WORD_BITS), .ADDR_BITS(CODE_ADDR_BITS), .OUT_DEPTH(3), .OUTREG(1),
               .FULL_REG(1), .EMPTY_REG(1)) u_fifo (
      .wr_clk(clk_pix), .wr_clr(clr_codes_pix), .wr_en(code_push[lane]), .wr_data(code_word[lane]),
      .wr_full(full), .wr_level(wr_level),
      .rd_clk(clk_tx), .rd_clr(clr_codes_tx), .rd_en(cf_rd_en[lane]), .rd_data(cf_data[lane]),
      .rd_empty(cf_empty[lane]), .rd_level(rd_level)
    );

    // A lane still pushes the mirrors that have left its fetch stage when
    // afull rises, at most five words, so 18 entries are ample.
    always_ff @(posedge clk_pix)
      if (clr_codes_pix) code_afull[lane] <= 1'b1;
      else               code_afull[lane] <= full || wr_level >= (CODE_ADDR_BITS + 1)'((1 << CODE_ADDR_BITS) - 18);

    // pragma translate_off
    always_ff @(posedge clk_pix)
      if (!clr_codes_pix && code_push[lane] && full)
        $error("code FIFO %0d written while full", lane);
    // pragma translate_on
  end

  // Frame assembler and driver links
  logic        dark_req, abort_req, tx_busy;
  frame_info_t dark_info, abort_info, last_info;
  logic [15:0] image_done, dark_done, aborts, data_aborts;

  frame_asm #(.FRAME_ROWS(FRAME_ROWS)) u_frame_asm (
    .clk(clk_tx), .rst(rst_asm), .cf_empty, .cf_data, .cf_rd_en,
    .dark_req, .dark_info, .abort_req, .abort_info, .txa_bits, .txb_bits,
    .image_done, .dark_done, .aborts, .data_aborts, .last_info, .busy(tx_busy)
  );

  // Control plane
  slm_ctrl #(.LOST_CYCLES(LOST_CYCLES), .STABLE_CYCLES(STABLE_CYCLES)) u_ctrl (
    .clk_ctrl, .rst_ctrl, .clk_pix, .rst_pix, .clk_sram, .rst_sram, .clk_tx, .rst_tx,
    .clk_rxa, .rst_rxa, .clk_rxb, .rst_rxb,
    .rst_req_rxa(req_rxa), .rst_req_rxb(req_rxb), .rst_req_sram(req_sram),
    .rst_req_pix(req_pix), .rst_req_tx(req_tx),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .strobe, .flash_permit, .irq_n, .fault,
    .pix_stripe_clear(stripe_clear), .pix_frame_start(frame_start), .pix_fp(fp),
    .pix_abort(lane_abort), .pix_tbl_we(tbl_we), .pix_tbl(tbl),
    .pix_busy(lanes_busy), .pix_frame_done(lanes_done),
    .sram_fill_start(fill_start), .sram_fill_half(fill_half), .sram_fill_open(fill_open),
    .sram_fill_min_stripe(fill_min_stripe), .sram_expo_start(expo_start),
    .sram_expo_params(expo_params), .sram_expo_half(expo_half), .sram_expo_stop(expo_stop),
    .sram_expo_stop_half(expo_stop_half), .sram_check_ack(check_ack),
    .sram_stripe_words, .sram_fill_stripe_words, .sram_status(sbuf_status),
    .tx_dark_req(dark_req), .tx_dark_info(dark_info), .tx_abort_req(abort_req),
    .tx_abort_info(abort_info), .tx_image_done(image_done), .tx_dark_done(dark_done),
    .tx_aborts(aborts), .tx_data_aborts(data_aborts), .tx_last_info(last_info), .tx_busy,
    .rxa_stripe_words, .rxa_aligned, .rxa_code_errors, .rxa_crc_errors, .rxa_tiles,
    .rxa_eos_packets(rxa_eos), .rxa_dropped_words(rxa_dropped),
    .rxb_stripe_words, .rxb_aligned, .rxb_code_errors, .rxb_crc_errors, .rxb_tiles,
    .rxb_eos_packets(rxb_eos), .rxb_dropped_words(rxb_dropped)
  );

endmodule
