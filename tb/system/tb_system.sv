// Top-level testbench: drives the pins of slm_top with two rasterizer links,
// three SRAM models, an SPI master and the strobe, decodes both driver links
// and compares every mirror code with the reference model's expected codes.
`timescale 1ps / 1fs
module tb_system;
  import link_pkg::*;

  localparam int FRAME_ROWS = `FRAME_ROWS;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_CODES = 4 * 256 * 1024;
  localparam int PERIOD_US = FRAME_ROWS == 256 ? 500 : 60;

  // cases: up to two stripes, the second loaded into the other bank
  string       case_dir[2], test_name;
  int          stripe_num[2], frames[2], stripe_rows[2], stripe_words, case_frame_rows;
  logic [107:0] stripe0 [MAX_WORDS];
  logic [107:0] stripe1 [MAX_WORDS];
  logic [7:0]  expected0 [MAX_CODES];
  logic [7:0]  expected1 [MAX_CODES];
  int          spi_addr0[$], spi_data0[$], spi_addr1[$], spi_data1[$];
  int          errors;
  int          cases;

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
  function automatic void read_params(int which);
    int fd, value;
    string name;
    fd = $fopen({case_dir[which], "/params.txt"}, "r");
    if (fd == 0) $fatal(1, "no params.txt in %s", case_dir[which]);
    while ($fscanf(fd, "%s %d", name, value) == 2) begin
      case (name)
        "STRIPE_NUM":   stripe_num[which] = value;
        "FRAMES":       frames[which] = value;
        "STRIPE_ROWS":  stripe_rows[which] = value;
        "STRIPE_WORDS": stripe_words = value;
        "FRAME_ROWS":   case_frame_rows = value;
        default: ;
      endcase
    end
    $fclose(fd);
    if (case_frame_rows != FRAME_ROWS)
      $fatal(1, "case has FRAME_ROWS %0d, testbench was built for %0d", case_frame_rows, FRAME_ROWS);
  endfunction

  function automatic void read_writes(string file, ref int addresses[$], ref int values[$]);
    int fd, address, value;
    fd = $fopen(file, "r");
    if (fd == 0) $fatal(1, "no %s", file);
    while ($fscanf(fd, "%h %h", address, value) == 2) begin
      addresses.push_back(address);
      values.push_back(value);
    end
    $fclose(fd);
  endfunction

  function automatic void load_cases();
    string list;
    if (!$value$plusargs("case=%s", list)) $fatal(1, "+case=DIR missing");
    cases = 1;
    case_dir[0] = list;
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",") begin
        case_dir[0] = list.substr(0, i - 1);
        case_dir[1] = list.substr(i + 1, list.len() - 1);
        cases = 2;
      end
    read_params(0);
    $readmemh({case_dir[0], "/stripe.hex"}, stripe0);
    $readmemh({case_dir[0], "/codes.hex"}, expected0);
    read_writes({case_dir[0], "/spi_bank0.hex"}, spi_addr0, spi_data0);
    if (cases == 2) begin
      read_params(1);
      $readmemh({case_dir[1], "/stripe.hex"}, stripe1);
      $readmemh({case_dir[1], "/codes.hex"}, expected1);
      read_writes({case_dir[1], "/spi_bank0.hex"}, spi_addr1, spi_data1);
    end
    for (int i = 0; i < cases; i++)
      $display("case %s: stripe %0d, %0d frames of %0d rows, %0d x %0d words", case_dir[i],
               stripe_num[i], frames[i], FRAME_ROWS, stripe_rows[i], stripe_words);
  endfunction

  function automatic logic [107:0] stripe_word(int which, int index);
    return which == 0 ? stripe0[index] : stripe1[index];
  endfunction

  function automatic int expected_code(int which, int index);
    return which == 0 ? expected0[index] : expected1[index];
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
  task automatic load_bank(input int which, input int bank);
    int start, data[$], addresses[$], values[$];
    int offset;
    int i = 0;
    addresses = which == 0 ? spi_addr0 : spi_addr1;
    values = which == 0 ? spi_data0 : spi_data1;
    while (i < addresses.size()) begin
      start = addresses[i];
      data.delete();
      while (i < addresses.size() && addresses[i] == start + data.size()) begin
        data.push_back(values[i]);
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
  task automatic send_stripe(int which, int rows_per_tile);
    int tiles_a = 0, tiles_b = 0;
    int row = 0, tile = 0, rows;
    while (row < stripe_rows[which]) begin
      logic [107:0] words[$];
      rows = (stripe_rows[which] - row < rows_per_tile) ? stripe_rows[which] - row : rows_per_tile;
      for (int r = row; r < row + rows; r++)
        for (int w = 0; w < stripe_words; w++) words.push_back(stripe_word(which, r * stripe_words + w));
      if (tile % 2 == 0) begin
        link_a.push_tile(stripe_num[which], 0, stripe_words, row, rows, tiles_a, words);
        tiles_a++;
      end else begin
        link_b.push_tile(stripe_num[which], 0, stripe_words, row, rows, tiles_b, words);
        tiles_b++;
      end
      row += rows;
      tile++;
    end
    link_a.push_end_of_stripe(stripe_num[which], tiles_a, stripe_rows[which]);
    link_b.push_end_of_stripe(stripe_num[which], tiles_b, stripe_rows[which]);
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
  int expect_images[2];     // IMAGE frames expected of each stripe, -1 for any number
  bit link_loss_allowed;    // a tx reset holds the driver links low
  int images[2][2];         // [link][stripe]

  `define CHECK_LINK(LINK, RX) \
    images[LINK] = '{0, 0}; \
    foreach (RX.frames[i]) begin \
      if (RX.frames[i].kind == 1) begin \
        int which, want; \
        which = (cases == 2 && RX.frames[i].stripe == stripe_num[1]) ? 1 : 0; \
        if (RX.frames[i].stripe != stripe_num[which]) \
          fail($sformatf("link %0d frame %0d: stripe %0d", LINK, i, RX.frames[i].stripe)); \
        if (!RX.frames[i].crc_ok) fail($sformatf("link %0d frame %0d: CRC", LINK, i)); \
        if (RX.frames[i].rows != FRAME_ROWS) \
          fail($sformatf("link %0d frame %0d: %0d rows", LINK, i, RX.frames[i].rows)); \
        if (RX.frames[i].index >= frames[which]) \
          fail($sformatf("link %0d frame %0d: index %0d", LINK, i, RX.frames[i].index)); \
        else \
          for (int r = 0; r < FRAME_ROWS; r++) \
            for (int c = 0; c < 512; c++) begin \
              want = expected_code(which, (RX.frames[i].index * FRAME_ROWS + r) * 1024 + 512 * LINK + c); \
              if (RX.frames[i].codes[r * 512 + c] != want) \
                fail($sformatf("stripe %0d frame %0d row %0d column %0d: code %0d, model %0d", \
                               stripe_num[which], RX.frames[i].index, r, 512 * LINK + c, \
                               RX.frames[i].codes[r * 512 + c], want)); \
            end \
        images[LINK][which]++; \
      end else if (RX.frames[i].kind != 2 && RX.frames[i].kind != 3) begin \
        fail($sformatf("link %0d frame %0d: kind %0d", LINK, i, RX.frames[i].kind)); \
      end \
    end \
    for (int w = 0; w < cases; w++) \
      if (expect_images[w] >= 0 && images[LINK][w] != expect_images[w]) \
        fail($sformatf("link %0d: %0d IMAGE frames of stripe %0d, expected %0d", LINK, images[LINK][w], \
                       stripe_num[w], expect_images[w])); \
    if (RX.frames.size() == 0 || RX.frames[RX.frames.size() - 1].kind != 2) \
      fail($sformatf("link %0d: the last frame is not DARK", LINK)); \
    if ((RX.code_errors != 0 && !link_loss_allowed) || RX.protocol_errors != 0) \
      fail($sformatf("link %0d: %0d code errors, %0d protocol errors", LINK, RX.code_errors, \
                     RX.protocol_errors)); \
    $display("link %0d: %0d frames, IMAGE frames by stripe %0d %0d", LINK, RX.frames.size(), \
             images[LINK][0], images[LINK][1]);

  // Every SRAM access is checked against the stripe of its half, slice by
  // slice, so a slice one pipeline stage off its neighbours shows up at its
  // first word. The first stripe after reset fills half 0, the second half 1.
  int  sram_checked;
  bit  sram_check_on = 1;
  bit  break_sram = 0;

  `define CHECK_SLICE(SLICE) \
    while (g_sram[SLICE].u_sram.accesses.size() != 0) begin \
      logic [57:0] entry; \
      int index, which; \
      entry = g_sram[SLICE].u_sram.accesses.pop_front(); \
      index = entry[55:36]; \
      which = entry[56]; \
      if (!sram_check_on) ; \
      else if (which < cases && index < stripe_rows[which] * stripe_words) begin \
        logic [107:0] reference; \
        reference = stripe_word(which, index) ^ ((break_sram && index == 5) ? (108'h1 << 40) : '0); \
        if (entry[35:0] != reference[36*SLICE +: 36]) \
          fail($sformatf("sram %0d %s at %h: %h, stripe word %h", SLICE, entry[57] ? "write" : "read", \
                         entry[56:36], entry[35:0], reference[36*SLICE +: 36])); \
        sram_checked++; \
      end else begin \
        fail($sformatf("sram %0d access outside the stripes at %h", SLICE, entry[56:36])); \
      end \
    end

  always @(posedge ref_clk) begin
    `CHECK_SLICE(0)
    `CHECK_SLICE(1)
    `CHECK_SLICE(2)
  end

  // test steps
  logic [15:0] status;

  task automatic wait_status(int bit_index, bit value, int limit_us, string what);
    int waited = 0;
    do begin
      #20000000;
      spi_read(16'h0003, status);
      waited += 20;
    end while (status[bit_index] != value && waited < limit_us);
    if (status[bit_index] != value) fail({what, " never happened"});
  endtask

  task automatic start_board();
    #1000000;
    reset_n = 1;
    // receive domains come out of reset 100 us after their clocks run
    #100000000;
    spi_read(16'h0003, status);
    if (status[4] || status[3]) wait_status(4, 0, 400, "receive domains out of reset");
    spi_write(16'h000A, stripe_words);
    // short frames run on a 60 us strobe period, full frames on 500 us
    spi_write(16'h0006, FRAME_ROWS == 256 ? 22250 : 2250);
    spi_write(16'h0007, FRAME_ROWS == 256 ? 2500 : 250);
  endtask

  // strobes of one stripe; period in us
  task automatic strobes(int count, int period_us, int early_strobe = -1, int early_us = 0);
    for (int i = 0; i < count; i++) begin
      strobe_pulse();
      #(((i + 1 == early_strobe) ? early_us : period_us) * 1000000 - 1000000);
    end
  endtask

  // flag log entries, returned as stripe << 16 | causes
  task automatic read_flags(output int entries[$]);
    logic [15:0] count, stripe_value, causes;
    spi_read(16'h0010, count);
    for (int i = 0; i < count[5:0]; i++) begin
      spi_read(16'h0011, stripe_value);
      spi_read(16'h0012, causes);
      entries.push_back({stripe_value, causes});
    end
  endtask

  task automatic expect_flag(int entries[$], int stripe_value, int cause_bit);
    bit found = 0;
    foreach (entries[i])
      if (entries[i][31:16] == stripe_value && entries[i][cause_bit]) found = 1;
    if (!found) fail($sformatf("no flag of stripe %0d with cause bit %0d", stripe_value, cause_bit));
  endtask

  function automatic void expect_flashes(string want[$]);
    if (flashes.size() != want.size())
      fail($sformatf("%0d strobes recorded, expected %0d", flashes.size(), want.size()));
    foreach (want[i])
      if (i < flashes.size() && flashes[i] != want[i])
        fail($sformatf("strobe %0d flashed %s, expected %s", i, flashes[i], want[i]));
  endfunction

  // stripe w exposed without fault: dark lead-in, then every frame
  function automatic void good_flashes(int which, ref string want[$]);
    want.push_back("dark");
    for (int k = 0; k < frames[which]; k++) want.push_back($sformatf("image %0d/%0d", stripe_num[which], k));
  endfunction

  function automatic void dark_flashes(int which, ref string want[$]);
    for (int k = 0; k <= frames[which]; k++) want.push_back("dark");
  endfunction

  // The first stripe runs on slow strobes (2.5 ms) so that the second
  // stripe's bank, 4.3 ms of SPI writes, and its tiles arrive during it.
  task automatic overlap_second_stripe(int early_strobe = -1, int early_us = 0, bit stop_link_a = 0);
    fork
      strobes(frames[0] + 1, 2500, early_strobe, early_us);
      begin
        wait_status(9, 1, 2000, "exposure of the first stripe");
        load_bank(1, 1);
        if (stop_link_a) link_a.stop_clock(40.0, 5.0);
        send_stripe(1, 8);
      end
    join
  endtask

  // test
  initial begin
    int entries[$];
    string want[$];
    string broken;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    load_cases();

    // a planted error in the expected data, to see each check fail once
    if ($value$plusargs("break=%s", broken)) begin
      if (broken == "codes") expected0[1000] = expected0[1000] ^ 8'h01;
      if (broken == "sram") break_sram = 1;
      if (broken == "flash") frames[0]++;
      $display("planted error: %s", broken);
    end
    link_a.set_ppm(60.0, 20.0);
    link_b.set_ppm(-45.0, 20.0);
    link_b.set_skew(2, 7);
    expect_images = '{frames[0], cases == 2 ? frames[1] : 0};

    start_board();
    load_bank(0, 0);
    spi_write(16'h0002, 1);

    case (test_name)
      // one stripe, every code compared
      "smoke": begin
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        strobes(frames[0] + 2, PERIOD_US);
        good_flashes(0, want);
        want.push_back("dark");
      end

      // two stripes; the second stripe's bank is loaded during the first
      // stripe's exposure, which runs on slow strobes to leave time for it
      "two": begin
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        overlap_second_stripe();
        strobes(frames[1] + 2, PERIOD_US);
        good_flashes(0, want);
        good_flashes(1, want);
        want.push_back("dark");
      end

      // a tile with a bad CRC: the whole stripe dark and flagged; the next
      // stripe is exposed without a reset
      "crc": begin
        link_a.corrupt_crc_of_tile = 1;
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        expect_images[0] = 0;
        overlap_second_stripe();
        spi_write(16'h0002, 3);
        strobes(frames[1] + 2, PERIOD_US);
        read_flags(entries);
        expect_flag(entries, stripe_num[0], 0);
        dark_flashes(0, want);
        good_flashes(1, want);
        want.push_back("dark");
      end

      // the second strobe comes 20 us after the lead-in, before FLASH_PERMIT
      // has risen: that frame and the rest of the stripe dark, flagged early
      "early": begin
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        expect_images[0] = -1;
        overlap_second_stripe(.early_strobe(1), .early_us(20));
        read_flags(entries);
        expect_flag(entries, stripe_num[0], 6);
        spi_write(16'h0002, 3);
        strobes(frames[1] + 2, PERIOD_US);
        dark_flashes(0, want);
        good_flashes(1, want);
        want.push_back("dark");
      end

      // link A's clock stops for 5 us while the second stripe is received
      // during the first one's exposure: the second stripe closes incomplete
      // at the end of that exposure and goes dark, flagged
      "rxstop": begin
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        expect_images[1] = 0;
        overlap_second_stripe(.stop_link_a(1));
        strobes(frames[1] + 2, PERIOD_US);
        read_flags(entries);
        expect_flag(entries, stripe_num[1], 1);
        good_flashes(0, want);
        dark_flashes(1, want);
        want.push_back("dark");
      end

      // DEADLINE shorter than a frame: every frame aborted and sent dark
      "deadline": begin
        spi_write(16'h0006, 500);
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        expect_images[0] = 0;
        strobes(frames[0] + 2, 60);
        read_flags(entries);
        expect_flag(entries, stripe_num[0], 5);
        dark_flashes(0, want);
        want.push_back("dark");
      end

      // one domain reset alone in the middle of the first stripe's exposure,
      // then an SPI access right after it ends and a clean second stripe
      "pix_reset", "tx_reset", "sram_reset": begin
        int domain_bit, cause_bit;
        domain_bit = test_name == "pix_reset" ? 1 : test_name == "tx_reset" ? 0 : 2;
        cause_bit = test_name == "pix_reset" ? 7 : test_name == "tx_reset" ? 8 : 9;
        // an sram reset also flags the stripe whose fill is open, which may
        // be the second one
        if (test_name == "sram_reset") expect_images[1] = -1;
        link_loss_allowed = test_name == "tx_reset";
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        expect_images[0] = -1;
        fork
          strobes(frames[0] + 1, 2500);
          begin
            wait_status(9, 1, 2000, "exposure of the first stripe");
            #200000000;
            spi_write(16'h0020, 1 << domain_bit);
            spi_write(16'h0020, 16'h0000);
            spi_read(16'h0000, status);
            if (status != 16'h5A4D) fail($sformatf("ID read %h right after the reset", status));
            load_bank(1, 1);
            send_stripe(1, 8);
          end
        join
        read_flags(entries);
        expect_flag(entries, stripe_num[0], cause_bit);
        spi_write(16'h0002, 3);
        strobes(frames[1] + 2, PERIOD_US);
        want.delete();
      end

      default: $fatal(1, "unknown test %s", test_name);
    endcase

    #20000000;
    `CHECK_LINK(0, driver_a)
    `CHECK_LINK(1, driver_b)
    $display("sram: %0d accesses checked on all slices", sram_checked);
    if (sram_checked == 0) fail("no SRAM access checked");
    if (want.size() != 0) expect_flashes(want);
    if (test_name inside {"smoke", "two"}) begin
      read_flags(entries);
      if (entries.size() != 0) fail($sformatf("%0d entries in the flag log", entries.size()));
    end
    foreach (flashes[i]) $display("strobe %0d: %s", i, flashes[i]);
    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
