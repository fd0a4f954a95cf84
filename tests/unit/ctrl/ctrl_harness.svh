// Clocks, domain resets and slm_ctrl of the ctrl unit testbenches

  // Clocks
  logic clk_ctrl = 0, clk_pix = 0, clk_sram = 0, clk_tx = 0, clk_rxa = 0, clk_rxb = 0;

  always #10ns    clk_ctrl = !clk_ctrl;
  always #6.667ns clk_pix  = !clk_pix;
  always #3.75ns  clk_sram = !clk_sram;
  always #4.167ns clk_tx   = !clk_tx;
  always #4.171ns clk_rxa  = !clk_rxa;
  always #4.160ns clk_rxb  = !clk_rxb;

  // Resets as slm_core builds them. hold stands for a PLL lock term of one domain.
  logic reset_n = 0;
  logic [4:0] hold = '0;
  logic rst_ctrl, rst_pix, rst_sram, rst_tx, rst_rxa, rst_rxb;
  logic rst_req_rxa, rst_req_rxb, rst_req_sram, rst_req_pix, rst_req_tx;

  reset_sync u_rs_ctrl (.clk(clk_ctrl), .arst(!reset_n),                .rst(rst_ctrl));
  reset_sync u_rs_pix  (.clk(clk_pix),  .arst(!reset_n || rst_req_pix  || hold[DOM_PIX]),  .rst(rst_pix));
  reset_sync u_rs_sram (.clk(clk_sram), .arst(!reset_n || rst_req_sram || hold[DOM_SRAM]), .rst(rst_sram));
  reset_sync u_rs_tx   (.clk(clk_tx),   .arst(!reset_n || rst_req_tx   || hold[DOM_TX]),   .rst(rst_tx));
  reset_sync u_rs_rxa  (.clk(clk_rxa),  .arst(!reset_n || rst_req_rxa  || hold[DOM_RXA]),  .rst(rst_rxa));
  reset_sync u_rs_rxb  (.clk(clk_rxb),  .arst(!reset_n || rst_req_rxb  || hold[DOM_RXB]),  .rst(rst_rxb));

  // Pins
  logic spi_sck = 0, spi_cs_n = 1, spi_mosi = 0, spi_miso;
  logic strobe = 0, flash_permit, irq_n, fault;

  // Unit ports
  logic           pix_stripe_clear, pix_frame_start, pix_abort, pix_tbl_we;
  frame_params_t  pix_fp;
  table_write_t   pix_tbl;
  logic           pix_busy = 0, pix_frame_done = 0;

  logic           sram_fill_start, sram_fill_half, sram_fill_open, sram_expo_start;
  logic           sram_expo_half, sram_expo_stop, sram_expo_stop_half, sram_check_ack;
  logic [15:0]    sram_fill_min_stripe;
  logic [6:0]     sram_stripe_words, sram_fill_stripe_words;
  stripe_params_t sram_expo_params;
  sbuf_status_t   sram_status;

  logic           tx_dark_req, tx_abort_req;
  frame_info_t    tx_dark_info, tx_abort_info, tx_last_info;
  logic [15:0]    tx_image_done, tx_dark_done, tx_aborts;
  logic [15:0]    tx_data_aborts = 0;
  logic           tx_busy;

  logic [6:0]     rxa_stripe_words, rxb_stripe_words;

  slm_ctrl #(.STABLE_CYCLES(STABLE_SIM)) dut (
    .clk_ctrl, .rst_ctrl, .clk_pix, .rst_pix, .clk_sram, .rst_sram, .clk_tx, .rst_tx,
    .clk_rxa, .rst_rxa, .clk_rxb, .rst_rxb,
    .rst_req_rxa, .rst_req_rxb, .rst_req_sram, .rst_req_pix, .rst_req_tx,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .strobe, .flash_permit, .irq_n, .fault,
    .pix_stripe_clear, .pix_frame_start, .pix_fp, .pix_abort, .pix_tbl_we, .pix_tbl,
    .pix_busy, .pix_frame_done,
    .sram_fill_start, .sram_fill_half, .sram_fill_open, .sram_fill_min_stripe,
    .sram_expo_start, .sram_expo_params, .sram_expo_half, .sram_expo_stop,
    .sram_expo_stop_half, .sram_check_ack,
    .sram_stripe_words, .sram_fill_stripe_words, .sram_status,
    .tx_dark_req, .tx_dark_info, .tx_abort_req, .tx_abort_info,
    .tx_image_done, .tx_dark_done, .tx_aborts, .tx_data_aborts, .tx_last_info, .tx_busy,
    .rxa_stripe_words, .rxa_aligned(1'b1), .rxa_code_errors(16'd0), .rxa_crc_errors(16'd0),
    .rxa_tiles(16'd0), .rxa_eos_packets(16'd0), .rxa_dropped_words(16'd0),
    .rxb_stripe_words, .rxb_aligned(1'b1), .rxb_code_errors(16'd0), .rxb_crc_errors(16'd0),
    .rxb_tiles(16'd0), .rxb_eos_packets(16'd0), .rxb_dropped_words(16'd0)
  );

  // Checking
  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("%t ERROR %s", $realtime, message);
    end
  endtask
