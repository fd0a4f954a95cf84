// Top-level testbench: drives the pins of slm_top with two rasterizer links,
// three SRAM models, an SPI master and the strobe, decodes both driver links
// and compares every mirror code with the reference model's expected codes.
`timescale 1ps / 1fs
module tb_system;
  import link_pkg::*;

  localparam int FRAME_ROWS = `FRAME_ROWS;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_CODES = 4 * 256 * 1024;

  // case
  string       case_dir, test_name;
  int          stripe_num, frames, stripe_rows, stripe_words, case_frame_rows;
  logic [107:0] stripe [MAX_WORDS];
  logic [7:0]  expected [MAX_CODES];
  int          spi_addr[$], spi_data[$];
  int          errors;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40) $display("[%0t ps] ERROR: %s", $time, what);
  endfunction

  // clocks and pins
  logic ref_clk = 0;
  always #20000 ref_clk = !ref_clk;

  logic        rxa_clk, rxb_clk;
  logic [4:0]  rxa_d, rxb_d;
  logic        txa_clk, txb_clk;
  logic [3:0]  txa_d, txb_d;
  logic [2:0]  sram_clk;
  logic [20:0] sram_addr;
  logic        sram_ce_n, sram_we_n, sram_adv_n, sram_oe_n;
  wire  [107:0] sram_dq;
  logic        spi_sck = 0, spi_cs_n = 1, spi_mosi = 0, spi_miso;
  logic        strobe = 0, flash_permit, reset_n = 0, irq_n, fault;

  slm_top #(.FRAME_ROWS(FRAME_ROWS)) dut (.*);

  raster_link link_a (.clk(rxa_clk), .d(rxa_d));
  raster_link link_b (.clk(rxb_clk), .d(rxb_d));

  driver_rx #(.LINK(0), .FRAME_ROWS(FRAME_ROWS)) driver_a (.clk(txa_clk), .d(txa_d));
  driver_rx #(.LINK(1), .FRAME_ROWS(FRAME_ROWS)) driver_b (.clk(txb_clk), .d(txb_d));

  for (genvar slice = 0; slice < 3; slice++) begin : g_sram
    sram_model #(.INDEX(slice)) u_sram (
      .clk(sram_clk[slice]), .addr(sram_addr), .ce_n(sram_ce_n), .we_n(sram_we_n),
      .adv_n(sram_adv_n), .oe_n(sram_oe_n), .dq(sram_dq[36*slice +: 36])
    );
  end

  // case files
  function automatic void load_case();
    int fd, value, code;
    string name;
    fd = $fopen({case_dir, "/params.txt"}, "r");
    if (fd == 0) $fatal(1, "no params.txt in %s", case_dir);
    while ($fscanf(fd, "%s %d", name, value) == 2) begin
      case (name)
        "STRIPE_NUM":   stripe_num = value;
        "FRAMES":       frames = value;
        "STRIPE_ROWS":  stripe_rows = value;
        "STRIPE_WORDS": stripe_words = value;
        "FRAME_ROWS":   case_frame_rows = value;
        default: ;
      endcase
    end
    $fclose(fd);
    if (case_frame_rows != FRAME_ROWS)
      $fatal(1, "case has FRAME_ROWS %0d, testbench was built for %0d", case_frame_rows, FRAME_ROWS);
    $readmemh({case_dir, "/stripe.hex"}, stripe);
    $readmemh({case_dir, "/codes.hex"}, expected);
    fd = $fopen({case_dir, "/spi_bank0.hex"}, "r");
    if (fd == 0) $fatal(1, "no spi_bank0.hex in %s", case_dir);
    while ($fscanf(fd, "%h %h", value, code) == 2) begin
      spi_addr.push_back(value);
      spi_data.push_back(code);
    end
    $fclose(fd);
    $display("case %s: stripe %0d, %0d frames of %0d rows, %0d x %0d words, %0d register writes",
             case_dir, stripe_num, frames, FRAME_ROWS, stripe_rows, stripe_words, spi_addr.size());
  endfunction

  // SPI master, mode 0, 10 MHz
  logic [15:0] last_status;

  task automatic spi_word(input logic [15:0] out, output logic [15:0] in);
    for (int b = 15; b >= 0; b--) begin
      spi_mosi = out[b];
      #50000;
      spi_sck = 1;
      in[b] = spi_miso;
      #50000;
      spi_sck = 0;
    end
  endtask

  task automatic spi_write_burst(input int address, input int data[$]);
    logic [15:0] ignored;
    spi_cs_n = 0;
    #50000;
    spi_word(16'h8000 | address[14:0], last_status);
    foreach (data[i]) spi_word(data[i][15:0], ignored);
    #50000;
    spi_cs_n = 1;
    #100000;
  endtask

  task automatic spi_write(input int address, input int value);
    int data[$];
    data.push_back(value);
    spi_write_burst(address, data);
  endtask

  task automatic spi_read(input int address, output logic [15:0] value);
    logic [15:0] ignored;
    spi_cs_n = 0;
    #50000;
    spi_word({1'b0, address[14:0]}, last_status);
    spi_word(16'h0000, ignored);
    spi_word(16'h0000, value);
    #50000;
    spi_cs_n = 1;
    #100000;
  endtask

  // bank writes grouped into bursts of consecutive addresses
  task automatic load_bank(input int bank);
    int start, data[$];
    int offset;
    int i = 0;
    while (i < spi_addr.size()) begin
      start = spi_addr[i];
      data.delete();
      while (i < spi_addr.size() && spi_addr[i] == start + data.size()) begin
        data.push_back(spi_data[i]);
        i++;
      end
      offset = 0;
      if (bank == 1) begin
        if (start >= 16'h0100 && start < 16'h0140) offset = 16'h40;
        else if (start >= 16'h0200 && start < 16'h0220) offset = 16'h20;
        else if (start >= 16'h0400 && start < 16'h0800) offset = 16'h400;
        else if (start >= 16'h1000 && start < 16'h1800) offset = 16'h800;
      end
      spi_write_burst(start + offset, data);
    end
  endtask

  // the stripe as tiles of eight rows, alternating between the links
  task automatic send_stripe(int half_rows_per_tile);
    int tiles_a = 0, tiles_b = 0;
    int row = 0, tile = 0;
    while (row < stripe_rows) begin
      logic [107:0] words[$];
      int rows = (stripe_rows - row < half_rows_per_tile) ? stripe_rows - row : half_rows_per_tile;
      for (int r = row; r < row + rows; r++)
        for (int w = 0; w < stripe_words; w++) words.push_back(stripe[r * stripe_words + w]);
      if (tile % 2 == 0) begin
        link_a.push_tile(stripe_num, 0, stripe_words, row, rows, tiles_a, words);
        tiles_a++;
      end else begin
        link_b.push_tile(stripe_num, 0, stripe_words, row, rows, tiles_b, words);
        tiles_b++;
      end
      row += rows;
      tile++;
    end
    link_a.push_end_of_stripe(stripe_num, tiles_a, stripe_rows);
    link_b.push_end_of_stripe(stripe_num, tiles_b, stripe_rows);
  endtask

  // driver model: at every strobe the driver flashes the last complete IMAGE
  // frame if FLASH_PERMIT is high at the strobe, else dark
  string flashes[$];

  function automatic string latest_frame();
    if (driver_a.frames.size() == 0 || driver_b.frames.size() == 0) return "dark";
    if (driver_a.frames[$].kind != 1 || driver_b.frames[$].kind != 1) return "dark";
    if (driver_a.frames[$].index != driver_b.frames[$].index) return "dark";
    return $sformatf("image %0d/%0d", driver_a.frames[$].stripe, driver_a.frames[$].index);
  endfunction

  always @(posedge strobe) flashes.push_back(flash_permit ? latest_frame() : "dark");

  task automatic strobe_pulse();
    strobe = 1;
    #1000000;
    strobe = 0;
  endtask

  // checks
  int images[2];

  `define CHECK_LINK(LINK, RX) \
    images[LINK] = 0; \
    foreach (RX.frames[i]) begin \
      if (RX.frames[i].kind == 1) begin \
        if (!RX.frames[i].crc_ok) fail($sformatf("link %0d frame %0d: CRC", LINK, i)); \
        if (RX.frames[i].rows != FRAME_ROWS) \
          fail($sformatf("link %0d frame %0d: %0d rows", LINK, i, RX.frames[i].rows)); \
        if (RX.frames[i].stripe != stripe_num || RX.frames[i].index != images[LINK]) \
          fail($sformatf("link %0d frame %0d: stripe %0d index %0d", LINK, i, RX.frames[i].stripe, \
                         RX.frames[i].index)); \
        for (int r = 0; r < FRAME_ROWS; r++) \
          for (int c = 0; c < 512; c++) begin \
            int want; \
            want = expected[(images[LINK] * FRAME_ROWS + r) * 1024 + 512 * LINK + c]; \
            if (RX.frames[i].codes[r * 512 + c] != want) \
              fail($sformatf("frame %0d row %0d column %0d: code %0d, model %0d", images[LINK], r, \
                             512 * LINK + c, RX.frames[i].codes[r * 512 + c], want)); \
          end \
        images[LINK]++; \
      end else if (RX.frames[i].kind != 2) begin \
        fail($sformatf("link %0d frame %0d: kind %0d", LINK, i, RX.frames[i].kind)); \
      end \
    end \
    if (images[LINK] != frames) \
      fail($sformatf("link %0d: %0d IMAGE frames, expected %0d", LINK, images[LINK], frames)); \
    if (RX.frames.size() == 0 || RX.frames[RX.frames.size() - 1].kind != 2) \
      fail($sformatf("link %0d: no DARK frame after the stripe", LINK)); \
    if (RX.code_errors != 0 || RX.protocol_errors != 0) \
      fail($sformatf("link %0d: %0d code errors, %0d protocol errors", LINK, RX.code_errors, \
                     RX.protocol_errors)); \
    $display("link %0d: %0d frames, %0d IMAGE", LINK, RX.frames.size(), images[LINK]);

  // Every SRAM access is checked against the stripe, slice by slice, so a
  // slice one pipeline stage off its neighbours shows up at its first word.
  int sram_checked;

  `define CHECK_SLICE(SLICE) \
    while (g_sram[SLICE].u_sram.accesses.size() != 0) begin \
      logic [57:0] entry; \
      int index; \
      entry = g_sram[SLICE].u_sram.accesses.pop_front(); \
      index = entry[55:36]; \
      if (entry[56] == 0 && index < stripe_rows * stripe_words) begin \
        if (entry[35:0] != stripe[index][36*SLICE +: 36]) \
          fail($sformatf("sram %0d %s at %h: %h, stripe word %h", SLICE, entry[57] ? "write" : "read", \
                         entry[56:36], entry[35:0], stripe[index][36*SLICE +: 36])); \
        sram_checked++; \
      end else begin \
        fail($sformatf("sram %0d access outside the stripe at %h", SLICE, entry[56:36])); \
      end \
    end

  always @(posedge ref_clk) begin
    `CHECK_SLICE(0)
    `CHECK_SLICE(1)
    `CHECK_SLICE(2)
  end

  // test
  initial begin
    logic [15:0] status;
    int waited;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "+case=DIR missing");
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    load_case();
    link_a.set_ppm(60.0, 20.0);
    link_b.set_ppm(-45.0, 20.0);
    link_b.set_skew(2, 7);

    #1000000;
    reset_n = 1;

    // receive domains come out of reset 100 us after their clocks run
    waited = 0;
    do begin
      #20000000;
      spi_read(16'h0003, status);
      waited++;
    end while ((status[4] || status[3]) && waited < 20);
    if (status[4] || status[3]) fail("receive domains still in reset");

    spi_write(16'h000A, stripe_words);
    spi_write(16'h0006, 2250);
    spi_write(16'h0007, 250);
    load_bank(0);
    spi_write(16'h0002, 1);
    send_stripe(8);

    waited = 0;
    do begin
      #20000000;
      spi_read(16'h0003, status);
      waited++;
    end while (!status[11] && waited < 100);
    if (!status[11]) fail("stripe never armed");
    $display("[%0t ps] armed, STATUS %h", $time, status);

    for (int s = 0; s <= frames + 1; s++) begin
      strobe_pulse();
      #59000000;
    end

    `CHECK_LINK(0, driver_a)
    `CHECK_LINK(1, driver_b)
    $display("sram: %0d accesses checked on all slices", sram_checked);
    if (sram_checked == 0) fail("no SRAM access checked");
    foreach (flashes[i]) begin
      string want;
      want = (i >= 1 && i <= frames) ? $sformatf("image %0d/%0d", stripe_num, i - 1) : "dark";
      if (flashes[i] != want) fail($sformatf("strobe %0d flashed %s, expected %s", i, flashes[i], want));
    end
    spi_read(16'h0010, status);
    if (status[5:0] != 0) fail($sformatf("%0d entries in the flag log", status[5:0]));
    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
