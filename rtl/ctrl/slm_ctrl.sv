// Control plane: SPI register port, sequencer, resets of single domains and
// the crossings to every other domain.
// Each crossing is reset by the OR of its two domain resets on both sides, so
// a handshake never restarts with one side stale. Commands for a domain in
// reset are dropped, and its status is not trusted until it is back.
module slm_ctrl import slm_pkg::*, ctrl_pkg::*, sbuf_pkg::*; #(
  parameter int LOST_CYCLES   = 50,
  parameter int STABLE_CYCLES = 5000,
  parameter int CLOSE_TIMEOUT = 5000
) (
  input  logic           clk_ctrl,
  input  logic           rst_ctrl,
  input  logic           clk_pix,
  input  logic           rst_pix,
  input  logic           clk_sram,
  input  logic           rst_sram,
  input  logic           clk_tx,
  input  logic           rst_tx,
  input  logic           clk_rxa,
  input  logic           rst_rxa,
  input  logic           clk_rxb,
  input  logic           rst_rxb,

  // Reset requests, ctrl domain
  output logic           rst_req_rxa,
  output logic           rst_req_rxb,
  output logic           rst_req_sram,
  output logic           rst_req_pix,
  output logic           rst_req_tx,

  // Pins
  input  logic           spi_sck,
  input  logic           spi_cs_n,
  input  logic           spi_mosi,
  output logic           spi_miso,
  input  logic           strobe,
  output logic           flash_permit,
  output logic           irq_n,
  output logic           fault,

  // pix: lane_array
  output logic           pix_stripe_clear,
  output logic           pix_frame_start,
  output frame_params_t  pix_fp,
  output logic           pix_abort,
  output logic           pix_tbl_we,
  output table_write_t   pix_tbl,
  input  logic           pix_busy,
  input  logic           pix_frame_done,

  // sram: sbuf_ctrl
  output logic           sram_fill_start,
  output logic           sram_fill_half,
  output logic           sram_fill_open,
  output logic [15:0]    sram_fill_min_stripe,
  output logic           sram_expo_start,
  output stripe_params_t sram_expo_params,
  output logic           sram_expo_half,
  output logic           sram_expo_stop,
  output logic           sram_expo_stop_half,
  output logic           sram_check_ack,
  output logic [6:0]     sram_stripe_words,
  output logic [6:0]     sram_fill_stripe_words,
  input  sbuf_status_t   sram_status,

  // tx: frame_asm
  output logic           tx_dark_req,
  output frame_info_t    tx_dark_info,
  output logic           tx_abort_req,
  output frame_info_t    tx_abort_info,
  input  logic [15:0]    tx_image_done,
  input  logic [15:0]    tx_dark_done,
  input  logic [15:0]    tx_aborts,
  input  logic [15:0]    tx_data_aborts,
  input  frame_info_t    tx_last_info,
  input  logic           tx_busy,

  // rx_a, rx_b: rx_link
  output logic [6:0]     rxa_stripe_words,
  input  logic           rxa_aligned,
  input  logic [15:0]    rxa_code_errors,
  input  logic [15:0]    rxa_crc_errors,
  input  logic [15:0]    rxa_tiles,
  input  logic [15:0]    rxa_eos_packets,
  input  logic [15:0]    rxa_dropped_words,
  output logic [6:0]     rxb_stripe_words,
  input  logic           rxb_aligned,
  input  logic [15:0]    rxb_code_errors,
  input  logic [15:0]    rxb_crc_errors,
  input  logic [15:0]    rxb_tiles,
  input  logic [15:0]    rxb_eos_packets,
  input  logic [15:0]    rxb_dropped_words
);

  // Crossing resets
  // The far side of each crossing is reset at once by either domain. The near
  // side takes the domain reset through a plain two-flop synchronizer instead,
  // so it asserts on a ctrl edge and can serve as the "in reset" state that
  // the sequencer and the register file read as data.
  logic [4:0] domain_down;
  logic       near_pix, near_sram, near_tx, near_rxa, near_rxb;
  logic       far_pix, far_sram, far_tx, far_rxa, far_rxb;

  sync_bit #(.WIDTH(5), .RESET_VALUE(5'b11111)) u_down (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .d({rst_rxa, rst_rxb, rst_sram, rst_pix, rst_tx}), .q(domain_down)
  );

  assign near_tx   = domain_down[DOM_TX];
  assign near_pix  = domain_down[DOM_PIX];
  assign near_sram = domain_down[DOM_SRAM];
  assign near_rxb  = domain_down[DOM_RXB];
  assign near_rxa  = domain_down[DOM_RXA];

  reset_sync u_far_pix  (.clk(clk_pix),  .arst(rst_ctrl || rst_pix),  .rst(far_pix));
  reset_sync u_far_sram (.clk(clk_sram), .arst(rst_ctrl || rst_sram), .rst(far_sram));
  reset_sync u_far_tx   (.clk(clk_tx),   .arst(rst_ctrl || rst_tx),   .rst(far_tx));
  reset_sync u_far_rxa  (.clk(clk_rxa),  .arst(rst_ctrl || rst_rxa),  .rst(far_rxa));
  reset_sync u_far_rxb  (.clk(clk_rxb),  .arst(rst_ctrl || rst_rxb),  .rst(far_rxb));

  // SPI and registers
  logic        bus_write, bus_read, bus_first, bus_fail, bus_fail_command, bus_commit;
  logic [14:0] bus_addr;
  logic [15:0] bus_wdata, bus_rdata;
  logic [3:0]  bus_status;

  spi_slave u_spi (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .bus_write, .bus_read, .bus_first, .bus_fail, .bus_fail_command, .bus_commit, .bus_addr, .bus_wdata,
    .bus_rdata, .bus_status
  );

  logic           enable, fault_pending;
  logic [15:0]    deadline, lead, strobe_filter, permit_guard;
  logic [6:0]     stripe_words;
  logic [4:0]     domain_reset;
  logic           check_ack_request, check_ack_pending;
  logic [15:0]    bank_number [2];
  logic [15:0]    bank_rows [2];
  logic [1:0]     bank_committed, bank_hold, bank_error;
  logic           load_start, load_done;
  stripe_params_t active;
  logic           exposing, expo_bank, armed, bank_release, stripe_done;
  logic           log_push;
  logic [15:0]    log_stripe, log_cause, frame_count, strobe_count;
  logic [7:0]     stripe_strobe;
  logic           table_valid, table_ready;
  table_write_t   table_word;
  logic           yaw_read;
  logic [7:0]     yaw_read_addr;
  logic [15:0]    yaw_word;
  logic           lost_rxa, lost_rxb, hold_rxa, hold_rxb;

  rx_status_t     rxa_near, rxb_near;
  tx_status_t     tx_near;
  pix_status_t    pix_near;
  sram_status_t   sram_near;
  logic           rxa_new, rxb_new, tx_new, pix_new, sram_new;
  logic [4:0]     status_stale;

  reg_file u_regs (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .bus_write, .bus_read, .bus_first, .bus_fail, .bus_fail_command, .bus_commit, .bus_addr, .bus_wdata,
    .bus_rdata, .bus_status,
    .enable, .deadline, .lead, .strobe_filter, .permit_guard, .stripe_words, .domain_reset,
    .check_ack_request, .check_ack_pending,
    .bank_number, .bank_rows, .bank_committed, .bank_hold, .bank_error,
    .expo_active(exposing), .expo_bank, .bank_release, .load_start, .load_done, .active,
    .yaw_read, .yaw_read_addr, .yaw_word,
    .table_valid, .table_word, .table_ready,
    .log_push, .log_stripe, .log_cause, .stripe_done, .frame_count, .strobe_count,
    .stripe_strobe, .armed, .exposing, .flash_permit, .fault_pending,
    .domain_down, .status_stale, .clock_lost({lost_rxa, lost_rxb}),
    .rxa_status(rxa_near), .rxb_status(rxb_near), .tx_status(tx_near),
    .pix_status(pix_near), .sram_status(sram_near),
    .irq_n
  );

  assign fault = fault_pending;

  // Snapshots since each domain's reset
  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) status_stale <= '1;
    else begin
      if (near_tx)   status_stale[DOM_TX]   <= 1'b1; else if (tx_new)   status_stale[DOM_TX]   <= 1'b0;
      if (near_pix)  status_stale[DOM_PIX]  <= 1'b1; else if (pix_new)  status_stale[DOM_PIX]  <= 1'b0;
      if (near_sram) status_stale[DOM_SRAM] <= 1'b1; else if (sram_new) status_stale[DOM_SRAM] <= 1'b0;
      if (near_rxb)  status_stale[DOM_RXB]  <= 1'b1; else if (rxb_new)  status_stale[DOM_RXB]  <= 1'b0;
      if (near_rxa)  status_stale[DOM_RXA]  <= 1'b1; else if (rxa_new)  status_stale[DOM_RXA]  <= 1'b0;
    end

  // Sequencer
  logic      pix_valid, pix_ready, sram_valid, sram_ready, tx_valid, tx_ready;
  pix_cmd_t  pix_cmd;
  sram_cmd_t sram_cmd;
  tx_cmd_t   tx_cmd;

  seq #(.CLOSE_TIMEOUT(CLOSE_TIMEOUT)) u_seq (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .strobe_pin(strobe), .flash_permit,
    .enable, .deadline, .lead, .strobe_filter, .permit_guard, .stripe_words, .fault_pending,
    .check_ack_request, .check_ack_pending,
    .bank_number, .bank_rows, .bank_committed, .bank_hold, .bank_error,
    .exposing, .expo_bank, .armed, .bank_release, .stripe_done, .load_start, .load_done, .active,
    .yaw_read, .yaw_read_addr, .yaw_word,
    .log_push, .log_stripe, .log_cause,
    .domain_down, .clock_lost({lost_rxa, lost_rxb}),
    .sram_new, .sram_status(sram_near), .tx_new, .tx_status(tx_near),
    .rxa_new, .rxa_status(rxa_near), .rxb_new, .rxb_status(rxb_near),
    .pix_valid, .pix_cmd, .pix_ready, .sram_valid, .sram_cmd, .sram_ready,
    .tx_valid, .tx_cmd, .tx_ready,
    .frame_count, .strobe_count, .stripe_strobe
  );

  // Receive clocks and reset requests
  rx_clock_monitor #(.LOST_CYCLES(LOST_CYCLES), .STABLE_CYCLES(STABLE_CYCLES)) u_mon_rxa (
    .clk_rx(clk_rxa), .clk(clk_ctrl), .rst(rst_ctrl), .lost(lost_rxa), .hold(hold_rxa)
  );

  rx_clock_monitor #(.LOST_CYCLES(LOST_CYCLES), .STABLE_CYCLES(STABLE_CYCLES)) u_mon_rxb (
    .clk_rx(clk_rxb), .clk(clk_ctrl), .rst(rst_ctrl), .lost(lost_rxb), .hold(hold_rxb)
  );

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) begin
      // The receivers stay in reset until their clock monitors let them go
      rst_req_rxa  <= 1'b1;
      rst_req_rxb  <= 1'b1;
      rst_req_sram <= 1'b0;
      rst_req_pix  <= 1'b0;
      rst_req_tx   <= 1'b0;
    end else begin
      rst_req_rxa  <= domain_reset[DOM_RXA] || hold_rxa;
      rst_req_rxb  <= domain_reset[DOM_RXB] || hold_rxb;
      rst_req_sram <= domain_reset[DOM_SRAM];
      rst_req_pix  <= domain_reset[DOM_PIX];
      rst_req_tx   <= domain_reset[DOM_TX];
    end

  // pix crossings
  logic     pix_cmd_ready, pix_cmd_valid, pix_table_ready, pix_table_valid;
  pix_cmd_t pix_cmd_far;
  table_write_t pix_table_far;
  pix_status_t  pix_far;
  logic     pix_status_ready;

  assign pix_ready   = pix_cmd_ready && !near_pix;
  assign table_ready = pix_table_ready && !near_pix;

  cdc_handshake #(.WIDTH($bits(pix_cmd_t))) u_pix_cmd (
    .src_clk(clk_ctrl), .src_rst(near_pix), .src_valid(pix_valid && !near_pix), .src_data(pix_cmd),
    .src_ready(pix_cmd_ready),
    .dst_clk(clk_pix), .dst_rst(far_pix), .dst_valid(pix_cmd_valid), .dst_data(pix_cmd_far)
  );

  cdc_handshake #(.WIDTH($bits(table_write_t))) u_pix_table (
    .src_clk(clk_ctrl), .src_rst(near_pix), .src_valid(table_valid && !near_pix), .src_data(table_word),
    .src_ready(pix_table_ready),
    .dst_clk(clk_pix), .dst_rst(far_pix), .dst_valid(pix_table_valid), .dst_data(pix_table_far)
  );

  cdc_handshake #(.WIDTH($bits(pix_status_t))) u_pix_status (
    .src_clk(clk_pix), .src_rst(far_pix), .src_valid(1'b1), .src_data(pix_far),
    .src_ready(pix_status_ready),
    .dst_clk(clk_ctrl), .dst_rst(near_pix), .dst_valid(pix_new), .dst_data(pix_near)
  );

  ctrl_pix_agent u_pix_agent (
    .clk(clk_pix), .rst(far_pix),
    .cmd_valid(pix_cmd_valid), .cmd(pix_cmd_far),
    .table_valid(pix_table_valid), .table_word(pix_table_far),
    .stripe_clear(pix_stripe_clear), .frame_start(pix_frame_start), .fp(pix_fp),
    .abort(pix_abort), .tbl_we(pix_tbl_we), .tbl(pix_tbl),
    .busy(pix_busy), .frame_done(pix_frame_done), .status(pix_far)
  );

  // sram crossings
  logic         sram_cmd_ready, sram_cmd_valid, sram_status_ready;
  sram_cmd_t    sram_cmd_far;
  sram_status_t sram_far;

  assign sram_ready = sram_cmd_ready && !near_sram;

  cdc_handshake #(.WIDTH($bits(sram_cmd_t))) u_sram_cmd (
    .src_clk(clk_ctrl), .src_rst(near_sram), .src_valid(sram_valid && !near_sram), .src_data(sram_cmd),
    .src_ready(sram_cmd_ready),
    .dst_clk(clk_sram), .dst_rst(far_sram), .dst_valid(sram_cmd_valid), .dst_data(sram_cmd_far)
  );

  cdc_handshake #(.WIDTH($bits(sram_status_t))) u_sram_status (
    .src_clk(clk_sram), .src_rst(far_sram), .src_valid(1'b1), .src_data(sram_far),
    .src_ready(sram_status_ready),
    .dst_clk(clk_ctrl), .dst_rst(near_sram), .dst_valid(sram_new), .dst_data(sram_near)
  );

  ctrl_sram_agent u_sram_agent (
    .clk(clk_sram), .rst(far_sram),
    .cmd_valid(sram_cmd_valid), .cmd(sram_cmd_far),
    .fill_start(sram_fill_start), .fill_half(sram_fill_half), .fill_open(sram_fill_open),
    .fill_min_stripe(sram_fill_min_stripe), .expo_start(sram_expo_start),
    .expo_params(sram_expo_params), .expo_half(sram_expo_half), .expo_stop(sram_expo_stop),
    .expo_stop_half(sram_expo_stop_half), .check_ack(sram_check_ack),
    .stripe_words(sram_stripe_words), .fill_stripe_words(sram_fill_stripe_words),
    .sbuf_status(sram_status), .status(sram_far)
  );

  // tx crossings
  logic       tx_cmd_ready, tx_cmd_valid, tx_status_ready;
  tx_cmd_t    tx_cmd_far;
  tx_status_t tx_far;

  assign tx_ready = tx_cmd_ready && !near_tx;

  cdc_handshake #(.WIDTH($bits(tx_cmd_t))) u_tx_cmd (
    .src_clk(clk_ctrl), .src_rst(near_tx), .src_valid(tx_valid && !near_tx), .src_data(tx_cmd),
    .src_ready(tx_cmd_ready),
    .dst_clk(clk_tx), .dst_rst(far_tx), .dst_valid(tx_cmd_valid), .dst_data(tx_cmd_far)
  );

  cdc_handshake #(.WIDTH($bits(tx_status_t))) u_tx_status (
    .src_clk(clk_tx), .src_rst(far_tx), .src_valid(1'b1), .src_data(tx_far),
    .src_ready(tx_status_ready),
    .dst_clk(clk_ctrl), .dst_rst(near_tx), .dst_valid(tx_new), .dst_data(tx_near)
  );

  ctrl_tx_agent u_tx_agent (
    .clk(clk_tx), .rst(far_tx),
    .cmd_valid(tx_cmd_valid), .cmd(tx_cmd_far),
    .dark_req(tx_dark_req), .dark_info(tx_dark_info),
    .abort_req(tx_abort_req), .abort_info(tx_abort_info),
    .image_done(tx_image_done), .dark_done(tx_dark_done), .aborts(tx_aborts),
    .data_aborts(tx_data_aborts), .last_info(tx_last_info), .busy(tx_busy), .status(tx_far)
  );

  // rx crossings
  // The row stride is sent again whenever it changes or the link leaves reset
  logic [6:0] rxa_sent, rxb_sent;
  logic       rxa_sent_valid, rxb_sent_valid;
  logic       rxa_cfg_ready, rxb_cfg_ready, rxa_cfg_send, rxb_cfg_send;
  logic       rxa_cfg_valid, rxb_cfg_valid;
  logic [6:0] rxa_cfg_far, rxb_cfg_far;

  assign rxa_cfg_send = !near_rxa && rxa_cfg_ready && (!rxa_sent_valid || rxa_sent != stripe_words);
  assign rxb_cfg_send = !near_rxb && rxb_cfg_ready && (!rxb_sent_valid || rxb_sent != stripe_words);

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) begin
      rxa_sent       <= '0;
      rxb_sent       <= '0;
      rxa_sent_valid <= 1'b0;
      rxb_sent_valid <= 1'b0;
    end else begin
      if (near_rxa) rxa_sent_valid <= 1'b0;
      else if (rxa_cfg_send) begin
        rxa_sent_valid <= 1'b1;
        rxa_sent       <= stripe_words;
      end

      if (near_rxb) rxb_sent_valid <= 1'b0;
      else if (rxb_cfg_send) begin
        rxb_sent_valid <= 1'b1;
        rxb_sent       <= stripe_words;
      end
    end

  logic       rxa_status_ready, rxb_status_ready;
  rx_status_t rxa_far, rxb_far;

  cdc_handshake #(.WIDTH(7)) u_rxa_cfg (
    .src_clk(clk_ctrl), .src_rst(near_rxa), .src_valid(rxa_cfg_send), .src_data(stripe_words),
    .src_ready(rxa_cfg_ready),
    .dst_clk(clk_rxa), .dst_rst(far_rxa), .dst_valid(rxa_cfg_valid), .dst_data(rxa_cfg_far)
  );

  cdc_handshake #(.WIDTH($bits(rx_status_t))) u_rxa_status (
    .src_clk(clk_rxa), .src_rst(far_rxa), .src_valid(1'b1), .src_data(rxa_far),
    .src_ready(rxa_status_ready),
    .dst_clk(clk_ctrl), .dst_rst(near_rxa), .dst_valid(rxa_new), .dst_data(rxa_near)
  );

  ctrl_rx_agent u_rxa_agent (
    .clk(clk_rxa), .rst(far_rxa),
    .cfg_valid(rxa_cfg_valid), .cfg_stripe_words(rxa_cfg_far), .stripe_words(rxa_stripe_words),
    .aligned(rxa_aligned), .code_errors(rxa_code_errors), .crc_errors(rxa_crc_errors),
    .tiles(rxa_tiles), .eos_packets(rxa_eos_packets), .dropped_words(rxa_dropped_words),
    .status(rxa_far)
  );

  cdc_handshake #(.WIDTH(7)) u_rxb_cfg (
    .src_clk(clk_ctrl), .src_rst(near_rxb), .src_valid(rxb_cfg_send), .src_data(stripe_words),
    .src_ready(rxb_cfg_ready),
    .dst_clk(clk_rxb), .dst_rst(far_rxb), .dst_valid(rxb_cfg_valid), .dst_data(rxb_cfg_far)
  );

  cdc_handshake #(.WIDTH($bits(rx_status_t))) u_rxb_status (
    .src_clk(clk_rxb), .src_rst(far_rxb), .src_valid(1'b1), .src_data(rxb_far),
    .src_ready(rxb_status_ready),
    .dst_clk(clk_ctrl), .dst_rst(near_rxb), .dst_valid(rxb_new), .dst_data(rxb_near)
  );

  ctrl_rx_agent u_rxb_agent (
    .clk(clk_rxb), .rst(far_rxb),
    .cfg_valid(rxb_cfg_valid), .cfg_stripe_words(rxb_cfg_far), .stripe_words(rxb_stripe_words),
    .aligned(rxb_aligned), .code_errors(rxb_code_errors), .crc_errors(rxb_crc_errors),
    .tiles(rxb_tiles), .eos_packets(rxb_eos_packets), .dropped_words(rxb_dropped_words),
    .status(rxb_far)
  );

endmodule
