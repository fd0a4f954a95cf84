// Top-level testbench: drives the pins of slm_top with two rasterizer links,
// three SRAM models, an SPI master and the strobe, decodes both driver links
// and compares every mirror code with the reference model's expected codes.
`timescale 1ps / 1fs
module tb_system;
  import link_pkg::*;

  localparam int FRAME_ROWS = `FRAME_ROWS;
  // full frames hold a whole half and 70 frames of codes
  localparam int MAX_WORDS = FRAME_ROWS == 256 ? 1 << 20 : 1 << 16;
  localparam int MAX_CODES = FRAME_ROWS == 256 ? 70 * 256 * 1024 : 4 * 256 * 1024;
  localparam int PERIOD_US = FRAME_ROWS == 256 ? 500 : 60;

  // cases: up to three stripes, the second loaded into the other bank
  string       case_dir[3], test_name;
  int          stripe_num[3], frames[3], stripe_rows[3], case_words[3], case_frame_rows;
  longint      case_y0[3], case_pitch[3];
  int          row_ofs[3], row_count[3];
  int          stripe_words;    // of the first case, which every case had before words1 and words64
  logic [107:0] stripe0 [MAX_WORDS];
  logic [107:0] stripe1 [MAX_WORDS];
  logic [107:0] stripe2 [MAX_WORDS];
  logic [7:0]  expected0 [MAX_CODES];
  logic [7:0]  expected1 [MAX_CODES];
  logic [7:0]  expected2 [MAX_CODES];
  int          spi_addr0[$], spi_data0[$], spi_addr1[$], spi_data1[$], spi_addr2[$], spi_data2[$];
  int          errors;
  int          cases;
  string       broken;          // planted error, +break=NAME

  function automatic void fail(string what);
    errors++;
    if (errors <= 40) $display("[%0d ps] ERROR: %s", $time, what);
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

`ifdef GATE_LEVEL
  // The netlist has FRAME_ROWS built in and no parameters left to set.
  slm_top dut (.*);
`else
  slm_top #(.FRAME_ROWS(FRAME_ROWS)) dut (.*);
`endif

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
    int fd;
    longint value;
    string name;
    fd = $fopen({case_dir[which], "/params.txt"}, "r");
    if (fd == 0) $fatal(1, "no params.txt in %s", case_dir[which]);
    while ($fscanf(fd, "%s %d", name, value) == 2) begin
      case (name)
        "STRIPE_NUM":   stripe_num[which] = value;
        "FRAMES":       frames[which] = value;
        "STRIPE_ROWS":  stripe_rows[which] = value;
        "STRIPE_WORDS": case_words[which] = value;
        "FRAME_ROWS":   case_frame_rows = value;
        "Y0":           case_y0[which] = value;
        "PITCH":        case_pitch[which] = value;
        "ROW_OFS":      row_ofs[which] = value;
        "ROW_COUNT":    row_count[which] = value;
        default: ;
      endcase
    end
    $fclose(fd);
    if (which == 0) stripe_words = case_words[0];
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
    int from = 0;
    if (!$value$plusargs("case=%s", list)) $fatal(1, "+case=DIR missing");
    cases = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (cases == 3) $fatal(1, "more than three cases in +case=%s", list);
        case_dir[cases] = list.substr(from, i - 1);
        cases++;
        from = i + 1;
      end
    read_params(0);
    $readmemh({case_dir[0], "/stripe.hex"}, stripe0);
    $readmemh({case_dir[0], "/codes.hex"}, expected0);
    read_writes({case_dir[0], "/spi_bank0.hex"}, spi_addr0, spi_data0);
    if (cases >= 2) begin
      read_params(1);
      $readmemh({case_dir[1], "/stripe.hex"}, stripe1);
      $readmemh({case_dir[1], "/codes.hex"}, expected1);
      read_writes({case_dir[1], "/spi_bank0.hex"}, spi_addr1, spi_data1);
    end
    if (cases == 3) begin
      read_params(2);
      $readmemh({case_dir[2], "/stripe.hex"}, stripe2);
      $readmemh({case_dir[2], "/codes.hex"}, expected2);
      read_writes({case_dir[2], "/spi_bank0.hex"}, spi_addr2, spi_data2);
    end
    for (int i = 0; i < cases; i++)
      $display("case %s: stripe %0d, %0d frames of %0d rows, %0d x %0d words", case_dir[i],
               stripe_num[i], frames[i], FRAME_ROWS, stripe_rows[i], case_words[i]);
  endfunction

  // Words past the case's rows, for stripes sent with more rows than their
  // bank gives, are a pattern of their own address.
  function automatic logic [107:0] stripe_word(int which, int index);
    if (index >= stripe_rows[which] * case_words[which]) return {3{36'(index) * 36'h9E3779B1}};
    return which == 0 ? stripe0[index] : which == 1 ? stripe1[index] : stripe2[index];
  endfunction

  function automatic int expected_code(int which, int index);
    return which == 0 ? expected0[index] : which == 1 ? expected1[index] : expected2[index];
  endfunction

  // SPI master, mode 0, 10 MHz, 24-bit words of a value and its CRC-8
  logic [15:0] last_status;
  bit          checksum_expected;   // the transaction before was spoiled on purpose
  int          miso_errors;         // received words of the last transaction with a bad CRC

  // Faults for the next transaction only. Words count from 0 at the command
  // and bits from 23 (value MSB) down to 0 (CRC LSB). A lost SCK edge drops
  // the pulse of its bit and an added one pulses the bit twice.
  int          mosi_fault_word = -1, mosi_fault_bit;
  int          sck_fault_word = -1, sck_fault_bit, sck_fault_edges;
  int          miso_fault_word = -1;
  logic [23:0] miso_fault_mask;

  function automatic void plant_mosi(int word, int bit_index);
    mosi_fault_word = word;
    mosi_fault_bit = bit_index;
  endfunction

  function automatic void plant_sck(int word, int bit_index, int edges);
    sck_fault_word = word;
    sck_fault_bit = bit_index;
    sck_fault_edges = edges;
  endfunction

  function automatic void plant_miso(int word, logic [23:0] mask);
    miso_fault_word = word;
    miso_fault_mask = mask;
  endfunction

  function automatic logic [7:0] crc8(logic [30:0] bits, int count);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = count - 1; i >= 0; i--) crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h2F : 8'h00);
    return crc;
  endfunction

  task automatic spi_word(input int word, input logic [23:0] out, output logic [23:0] in);
    bit lost, added;
    for (int b = 23; b >= 0; b--) begin
      lost = word == sck_fault_word && b == sck_fault_bit && sck_fault_edges < 0;
      added = word == sck_fault_word && b == sck_fault_bit && sck_fault_edges > 0;
      spi_mosi = out[b] ^ (word == mosi_fault_word && b == mosi_fault_bit);
      #50000;
      spi_sck = !lost;
      in[b] = spi_miso;
      #50000;
      spi_sck = 0;
      if (added) begin
        #50000;
        spi_sck = 1;
        #50000;
        spi_sck = 0;
      end
    end
    if (word == miso_fault_word) in = in ^ miso_fault_mask;
  endtask

  // Transactions run in one process of their own and callers queue a
  // request, because the simulator build inlines a task at every call, and
  // a master inlined at several hundred calls made C++ that took hours to
  // compile.
  logic [15:0] request_command;
  int          request_data[$];
  int          request_count;
  logic [15:0] reply_values[$];
  int          requests, replies;
  bit          request_backdoor;    // a table burst for the bus backdoor, CS_N stays high

  // One transaction: the command, then the data words of a write or
  // request_count words of a read. The status and every read word must pass
  // their CRC, and status bit 3 must be set exactly after a transaction
  // spoiled on purpose. Read words after a planted MOSI or SCK fault may
  // fail their CRC, because MISO stays low after a failed command.
  initial forever begin
    logic [23:0] received;
    logic [14:0] address;
    logic [7:0]  want;
    bit          write, planted, spoiled, status_good;
    int          words;

    wait (requests != replies && !request_backdoor);
    write = request_command[15];
    words = write ? request_data.size() : request_count;
    planted = mosi_fault_word >= 0 || sck_fault_word >= 0;
    spoiled = mosi_fault_word == 0 || sck_fault_word == 0 || write && planted;
    miso_errors = 0;
    reply_values.delete();
    spi_cs_n = 0;
    #50000;

    // command, answered with the status of the transaction before
    spi_word(0, {request_command, crc8(request_command, 16)}, received);
    last_status = received[23:8];
    want = crc8(received[23:8], 16);
    status_good = received[7:0] == want;
    if (!status_good) miso_errors++;
    if (!status_good && miso_fault_word != 0)
      fail($sformatf("SPI status %h with CRC %h, expected %h", received[23:8], received[7:0], want));
    if (status_good && miso_fault_word == 0) fail("planted MISO error in the status word passed its CRC");
    if (status_good && (last_status[15:4] != 0 || last_status[3] != checksum_expected))
      fail($sformatf("SPI status %h after a %s transaction", last_status, checksum_expected ? "spoiled" : "clean"));

    address = request_command[14:0];
    for (int i = 1; i <= words; i++) begin
      if (write) begin
        spi_word(i, {request_data[i - 1][15:0], crc8({address, request_data[i - 1][15:0]}, 31)}, received);
        if (received != 0) fail($sformatf("MISO %h in write word %0d to %h", received, i, address));
      end else begin
        spi_word(i, 24'h0, received);
        reply_values.push_back(received[23:8]);
        want = crc8({address, received[23:8]}, 31);
        if (received[7:0] != want) begin
          miso_errors++;
          if (miso_fault_word != i && !planted)
            fail($sformatf("read of %h: %h with CRC %h, expected %h", address, received[23:8], received[7:0], want));
        end else if (miso_fault_word == i) begin
          fail($sformatf("planted MISO error in the read of %h passed its CRC", address));
        end
      end
      address++;
    end

    #50000;
    spi_cs_n = 1;
    #100000;
    checksum_expected = spoiled;
    mosi_fault_word = -1;
    sck_fault_word = -1;
    miso_fault_word = -1;
    replies++;
  end

  task automatic spi_transfer(input logic [15:0] command, input int data[$], input int count,
                              output logic [15:0] values[$]);
    int ticket;
    request_backdoor = 0;
    request_command = command;
    request_data = data;
    request_count = count;
    requests++;
    ticket = requests;

    // The wait is on replies alone, so every inlined call shares one trigger.
    // A wait on the local ticket gave each of about 300 call sites its own,
    // and the simulator checked all of them at every time step.
    while (replies != ticket) @(replies);
    values = reply_values;
  endtask

  task automatic spi_write_burst(input int address, input int data[$]);
    logic [15:0] ignored[$];
    spi_transfer({1'b1, address[14:0]}, data, 0, ignored);
  endtask

  task automatic spi_write(input int address, input int value);
    int data[$];
    data.push_back(value);
    spi_write_burst(address, data);
  endtask

  task automatic spi_read(input int address, output logic [15:0] value);
    int none[$];
    logic [15:0] values[$];
    spi_transfer({1'b0, address[14:0]}, none, 1, values);
    value = values[0];
  endtask

  task automatic spi_read_burst(input int address, input int count, output logic [15:0] values[$]);
    int none[$];
    spi_transfer({1'b0, address[14:0]}, none, count, values);
  endtask

  // CS_N low for 1 us without an SCK edge, which is no transaction
  task automatic spi_select_only();
    spi_cs_n = 0;
    #1000000;
    spi_cs_n = 1;
    #100000;
  endtask

  // Table bursts through the SPI port's bus
  // A bank's grid, gain and offset words take 6.4 ms over SCK. The backdoor
  // forces them onto spi_slave's bus outputs instead, with CS_N high, so
  // reg_file, the pix crossing, the lanes and the hole count see ordinary
  // SPI writes. Each word waits for the one before it to cross and for any
  // commit check to end, because a word in flight refuses the next one and
  // a busy table path stalls the commit walker. After 1,000 cycles the word
  // goes anyway, and a refused word is an error. The port's address is left
  // one past the burst, as SCK would leave it. +break=backdoor doubles
  // GAIN[500] on its way in, which the code compare must catch, and
  // +break=pace writes without waiting.
  bit spi_tables;           // table bursts over SCK as well, +spi_tables

  task automatic table_burst(input int address, input int data[$]);
    int ticket;
    request_backdoor = 1;
    request_command = {1'b1, address[14:0]};
    request_data = data;
    requests++;
    ticket = requests;
    while (replies != ticket) @(replies);
  endtask

`ifndef GATE_LEVEL
  logic        backdoor_write;
  logic [14:0] backdoor_addr;
  logic [15:0] backdoor_data;

  initial forever begin
    int waited;
    wait (requests != replies && request_backdoor);
    backdoor_write = 0;
    backdoor_addr = request_command[14:0];
    @(negedge dut.u_core.clk_ctrl);
    force dut.u_core.u_ctrl.u_spi.bus_write = backdoor_write;

    foreach (request_data[i]) begin
      backdoor_data = request_data[i][15:0];
      if (broken == "backdoor" && backdoor_addr[14:12] == 3'd1 && !backdoor_addr[10]
          && backdoor_addr[9:0] == 10'd500)
        backdoor_data = backdoor_data << 1;
      force dut.u_core.u_ctrl.u_spi.bus_addr = backdoor_addr;
      force dut.u_core.u_ctrl.u_spi.bus_wdata = backdoor_data;

      // the decode registers take the address in the first cycle
      waited = 0;
      do begin
        @(negedge dut.u_core.clk_ctrl);
        waited++;
      end while ((dut.u_core.u_ctrl.u_regs.table_valid || dut.u_core.u_ctrl.u_regs.table_flight
                  || dut.u_core.u_ctrl.u_regs.walk_busy && !dut.u_core.u_ctrl.u_regs.walk_load)
                 && waited < 1000 && broken != "pace");

      backdoor_write = 1;
      force dut.u_core.u_ctrl.u_spi.bus_write = backdoor_write;
      #1;
      if (!dut.u_core.u_ctrl.u_regs.write_ok)
        fail($sformatf("table word %h to %h refused on the bus after %0d ctrl cycles, status %b", backdoor_data,
                       backdoor_addr, waited, dut.u_core.u_ctrl.bus_status));
      @(negedge dut.u_core.clk_ctrl);
      backdoor_write = 0;
      force dut.u_core.u_ctrl.u_spi.bus_write = backdoor_write;
      backdoor_addr++;
    end

    force dut.u_core.u_ctrl.u_spi.bus_addr = backdoor_addr;
    @(negedge dut.u_core.clk_ctrl);
    release dut.u_core.u_ctrl.u_spi.bus_write;
    release dut.u_core.u_ctrl.u_spi.bus_addr;
    release dut.u_core.u_ctrl.u_spi.bus_wdata;
    replies++;
  end
`endif

  // bank writes grouped into bursts of consecutive addresses; without
  // tables only the bank registers, the levels and COMMIT are written.
  // Grid, gain and offset bursts go through the bus backdoor unless
  // spi_tables is set.
  task automatic load_bank(input int which, input int bank, input bit tables = 1);
    int start, data[$], addresses[$], values[$];
    int offset;
    int i = 0;
    foreach (spi_addr0[j])
      if (which == 0 && (tables || spi_addr0[j] < 16'h0400)) begin
        addresses.push_back(spi_addr0[j]);
        values.push_back(spi_data0[j]);
      end
    foreach (spi_addr1[j])
      if (which == 1 && (tables || spi_addr1[j] < 16'h0400)) begin
        addresses.push_back(spi_addr1[j]);
        values.push_back(spi_data1[j]);
      end
    foreach (spi_addr2[j])
      if (which == 2 && (tables || spi_addr2[j] < 16'h0400)) begin
        addresses.push_back(spi_addr2[j]);
        values.push_back(spi_data2[j]);
      end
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
        else if (start >= 16'h0300 && start < 16'h0380) offset = 16'h80;
        else if (start >= 16'h0400 && start < 16'h0800) offset = 16'h400;
        else if (start >= 16'h1000 && start < 16'h1800) offset = 16'h800;
      end
      if (start >= 16'h0400 && !spi_tables) table_burst(start + offset, data);
      else spi_write_burst(start + offset, data);
    end
  endtask

  // The stripe as tiles, alternating between the links, under its own
  // number or another one. With a rate in Gb/s each link carries its half of
  // the pixel payload at half that rate, and rate 0 keeps both links busy.
  // Without one the whole stripe is queued at once. sent_rows gives the rows
  // sent and named in the end-of-stripe packets, if not the case's own.
  task automatic send_stripe(int which, int rows_per_tile, int number = -1, real rate_gbps = -1.0,
                             int sent_rows = -1);
    int tiles_a = 0, tiles_b = 0;
    int row = 0, tile = 0, rows, width;
    real link_bits[2] = '{0.0, 0.0};
    realtime start = $realtime, due;
    if (number < 0) number = stripe_num[which];
    if (sent_rows < 0) sent_rows = stripe_rows[which];
    width = case_words[which];
    while (row < sent_rows) begin
      logic [107:0] words[$];
      rows = (sent_rows - row < rows_per_tile) ? sent_rows - row : rows_per_tile;
      for (int r = row; r < row + rows; r++)
        for (int w = 0; w < width; w++) words.push_back(stripe_word(which, r * width + w));
      if (rate_gbps > 0) begin
        due = start + link_bits[tile % 2] * 2000.0 / rate_gbps;
        if (due > $realtime) #(due - $realtime);
        link_bits[tile % 2] += 108.0 * words.size();
      end else if (rate_gbps == 0) begin
        while ((tile % 2 == 0 ? link_a.pending() : link_b.pending()) > 2000) #1000000;
      end
      if (tile % 2 == 0) begin
        link_a.push_tile(number, 0, width, row, rows, tiles_a, words);
        tiles_a++;
      end else begin
        link_b.push_tile(number, 0, width, row, rows, tiles_b, words);
        tiles_b++;
      end
      row += rows;
      tile++;
    end
    link_a.push_end_of_stripe(number, tiles_a, sent_rows);
    link_b.push_end_of_stripe(number, tiles_b, sent_rows);
  endtask

  // A tile with a header of the test's choosing. Each word carries the
  // stripe word of the address that the receiver computes for it with the
  // case's STRIPE_WORDS, so the SRAM check holds wherever the tile lands.
  int tiles_pushed[2];

  function automatic void push_placed_tile(int link, int which, int number, int first_word, int width,
                                           int first_row, int rows);
    logic [107:0] words[$];
    for (int r = first_row; r < first_row + rows; r++)
      for (int w = first_word; w < first_word + width; w++)
        words.push_back(stripe_word(which, r * case_words[which] + w));
    if (link == 0) link_a.push_tile(number, first_word, width, first_row, rows, tiles_pushed[0], words);
    else link_b.push_tile(number, first_word, width, first_row, rows, tiles_pushed[1], words);
    tiles_pushed[link]++;
  endfunction

  function automatic void push_ends(int number, int rows);
    link_a.push_end_of_stripe(number, tiles_pushed[0], rows);
    link_b.push_end_of_stripe(number, tiles_pushed[1], rows);
    tiles_pushed = '{0, 0};
  endfunction

  // bit of a write word whose doubling by an added SCK edge leaves 24 bits
  // that fail their CRC, so the word is refused for its CRC as well
  function automatic int doubled_bit_caught(logic [14:0] address, logic [15:0] value);
    logic [23:0] sent, taken;
    sent = {value, crc8({address, value}, 31)};
    for (int b = 20; b > 0; b--) begin
      taken = ((sent >> b) << b) | ((sent >> 1) & ((24'h1 << b) - 1));
      if (taken[7:0] != crc8({address, taken[23:8]}, 31)) return b;
    end
    return -1;
  endfunction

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
  int expect_images[3];     // IMAGE frames expected of each stripe, -1 for any number
  bit link_loss_allowed;    // a tx reset holds the driver links low
  int images[2][3];         // [link][stripe]
  int repeat_num = -1;      // stripe number under which the first case is sent again
  int number_case[int];     // other stripe numbers and their cases

  `define CHECK_LINK(LINK, RX) \
    images[LINK] = '{0, 0, 0}; \
    foreach (RX.frames[i]) begin \
      if (RX.frames[i].kind == 1) begin \
        int which, want; \
        which = number_case.exists(RX.frames[i].stripe) ? number_case[RX.frames[i].stripe] \
              : (cases >= 2 && RX.frames[i].stripe == stripe_num[1]) ? 1 \
              : (cases == 3 && RX.frames[i].stripe == stripe_num[2]) ? 2 : 0; \
        if (RX.frames[i].stripe != stripe_num[which] && RX.frames[i].stripe != repeat_num \
            && !number_case.exists(RX.frames[i].stripe)) \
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
                               RX.frames[i].stripe, RX.frames[i].index, r, 512 * LINK + c, \
                               RX.frames[i].codes[r * 512 + c], want)); \
            end \
        images[LINK][RX.frames[i].stripe == repeat_num ? 2 : which]++; \
      end else if (RX.frames[i].kind != 2 && RX.frames[i].kind != 3) begin \
        fail($sformatf("link %0d frame %0d: kind %0d", LINK, i, RX.frames[i].kind)); \
      end \
    end \
    for (int w = 0; w < 3; w++) \
      if ((w < cases || w == 2) && expect_images[w] >= 0 && images[LINK][w] != expect_images[w]) \
        fail($sformatf("link %0d: %0d IMAGE frames of stripe %0d, expected %0d", LINK, images[LINK][w], \
                       w == 2 ? repeat_num : stripe_num[w], expect_images[w])); \
    if (RX.frames.size() == 0 || RX.frames[RX.frames.size() - 1].kind != 2) \
      fail($sformatf("link %0d: the last frame is not DARK", LINK)); \
    if ((RX.code_errors != 0 && !link_loss_allowed) || RX.protocol_errors != 0) \
      fail($sformatf("link %0d: %0d code errors, %0d protocol errors", LINK, RX.code_errors, \
                     RX.protocol_errors)); \
    $display("link %0d: %0d frames, IMAGE frames by stripe %0d %0d %0d", LINK, RX.frames.size(), \
             images[LINK][0], images[LINK][1], images[LINK][2]);

  // Every SRAM access is checked against the stripe of its half, slice by
  // slice, so a slice one pipeline stage off its neighbours shows up at its
  // first word. The first stripe after reset fills half 0, the second half 1,
  // and a third case takes half 0 once its fill opens.
  int  sram_checked;
  bit  sram_faults;                 // a test has switched on an SRAM model fault
  int  fault_reads;                 // read words that a fault changed
  int  half_case[2] = '{0, 1};
  int  half_words[2] = '{-1, -1};   // words of the half that are checked, if not the case's
  bit  break_sram = 0;

  `define CHECK_SLICE(SLICE) \
    while (g_sram[SLICE].u_sram.accesses.size() != 0) begin \
      logic [57:0] entry; \
      int index, which; \
      entry = g_sram[SLICE].u_sram.accesses.pop_front(); \
      index = entry[55:36]; \
      which = half_case[entry[56]]; \
      if (which < cases && index < (half_words[entry[56]] >= 0 ? half_words[entry[56]] \
                                    : stripe_rows[which] * case_words[which])) begin \
        logic [107:0] reference; \
        reference = stripe_word(which, index) ^ ((break_sram && index == 5) ? (108'h1 << 40) : '0); \
        if (entry[35:0] == reference[36*SLICE +: 36]) ; \
        else if (!entry[57] && sram_faults) \
          fault_reads++; \
        else \
          fail($sformatf("sram %0d %s at %h: %h, stripe word %h", SLICE, entry[57] ? "write" : "read", \
                         entry[56:36], entry[35:0], reference[36*SLICE +: 36])); \
        if (!entry[57]) row_read(SLICE, entry[56], index, which, reference, entry[35:0]); \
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

  // Bank registers of both banks before any write, against their power-up
  // values: offsets 0x00 to 0x11, then COMMIT and BANK_STATUS.
  // +break=power_up expects ROW_COUNT 289.
  task automatic check_power_up();
    int power_up[18] = '{0, 1, 0, 0, 16'h0100, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 16'hFFF0, 288};
    int mismatches = 0;
    logic [15:0] values[$];
    if (broken == "power_up") power_up[17] = 289;
    for (int bank = 0; bank < 2; bank++) begin
      spi_read_burst(16'h0100 + 16'h40 * bank, 18, values);
      foreach (power_up[i])
        if (values[i] !== 16'(power_up[i])) begin
          fail($sformatf("bank %0d offset %h reads %h after power-up, expected %h", bank, 8'(i), values[i],
                         16'(power_up[i])));
          mismatches++;
        end
      spi_read_burst(16'h011F + 16'h40 * bank, 2, values);
      foreach (values[i])
        if (values[i] !== 16'h0000) begin
          fail($sformatf("bank %0d %s reads %h after power-up, expected 0000", bank,
                         i == 0 ? "COMMIT" : "BANK_STATUS", values[i]));
          mismatches++;
        end
    end
    $display("power-up: %0d of 40 bank registers differ from their power-up values", mismatches);
  endtask

  task automatic start_board();
    #1000000;
    reset_n = 1;
    // receive domains come out of reset 100 us after their clocks run
    #100000000;
    spi_read(16'h0003, status);
    if (status[4] || status[3]) wait_status(4, 0, 400, "receive domains out of reset");
    spi_read(16'h0000, status);
    if (status != 16'h5A4D) fail($sformatf("ID reads %h", status));
    spi_read(16'h0001, status);
    if (status != (broken == "version" ? 16'h0131 : 16'h0130)) fail($sformatf("VERSION reads %h", status));
    if (test_name == "smoke") check_power_up();
    // test stripe_words starts from the power-up value 58 with the fill open
    if (test_name != "stripe_words") spi_write(16'h000A, stripe_words);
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

  // Flag log entries, returned as stripe << 16 | causes. Each entry is read
  // in one burst and then removed with FLAG_ACK, whose status comes back
  // with the next command.
  int flag_history[$];       // every entry that read_flags removed

  task automatic read_flags(output int entries[$]);
    logic [15:0] count, values[$];
    spi_read(16'h0010, count);
    for (int i = 0; i < count[5:0]; i++) begin
      spi_read_burst(16'h0011, 2, values);
      if (i > 0 && last_status[2]) fail("FLAG_ACK removed no flag log entry");
      entries.push_back({values[0], values[1]});
      flag_history.push_back({values[0], values[1]});
      spi_write(16'h0013, values[0]);
    end
    if (count[5:0] != 0) begin
      spi_read(16'h0010, count);
      if (last_status[2]) fail("FLAG_ACK removed no flag log entry");
    end
  endtask

  task automatic expect_flag(int entries[$], int stripe_value, int cause_bit);
    bit found = 0;
    foreach (entries[i])
      if (entries[i][31:16] == stripe_value && entries[i][cause_bit]) found = 1;
    if (!found) fail($sformatf("no flag of stripe %0d with cause bit %0d", stripe_value, cause_bit));
  endtask

  // entry `index` of the log: its stripe, every required cause and none
  // outside the allowed ones
  function automatic void expect_entry(int entries[$], int index, int stripe_value, int required,
                                       int allowed);
    if (index >= entries.size()) begin
      fail($sformatf("flag log: no entry %0d, expected stripe %0d", index, stripe_value));
      return;
    end
    $display("flag log entry %0d: stripe %0d, causes %h", index, entries[index][31:16], entries[index][15:0]);
    if (entries[index][31:16] != stripe_value || (entries[index][15:0] & required) != required
        || (entries[index][15:0] & ~allowed) != 0)
      fail($sformatf("flag log entry %0d: stripe %0d causes %h, expected stripe %0d causes %h (allowed %h)",
                     index, entries[index][31:16], entries[index][15:0], stripe_value, required, allowed));
  endfunction

  // status bits of the previous SPI transaction, as the last command returned them
  function automatic void expect_status(string what, logic [2:0] want);
    if (last_status[2:0] != want)
      fail($sformatf("%s: SPI status %b, expected %b", what, last_status[2:0], want));
  endfunction

  // FLASH_PERMIT must fall within 0.2 us of every strobe edge
  realtime permit_fall_limit = 200000;

  task automatic strobe_checked(string what);
    strobe = 1;
    #(permit_fall_limit);
    if (flash_permit)
      fail($sformatf("%s: FLASH_PERMIT high %0.0f ns after the strobe edge", what, permit_fall_limit / 1000.0));
    #(1000000 - permit_fall_limit);
    strobe = 0;
  endtask

  // time at which FLASH_PERMIT rises
  task automatic wait_permit(input string what, output realtime rise);
    realtime start = $realtime;
    while (!flash_permit && $realtime - start < PERIOD_US * 1000000) #1000;
    rise = $realtime;
    if (!flash_permit) fail({"no FLASH_PERMIT ", what});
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

  // The second stripe's bank is loaded and its tiles are sent during the
  // first stripe's exposure, which runs on slow strobes for them (period_us,
  // slow_period_us by default). A bank takes under 1 ms through the bus
  // backdoor and 6.6 ms over SPI, where it can outlast the exposure, and the
  // empty fill of the second stripe then starts over at the last strobe.
  // After the last strobe the next lead-in waits the usual period and for
  // the second stripe to be armed.
  int slow_period_us;

  task automatic overlap_second_stripe(int early_strobe = -1, int early_us = 0, bit stop_link_a = 0,
                                       int period_us = -1);
    realtime start = $realtime, last_strobe, landed;
    if (period_us < 0) period_us = slow_period_us;
    fork
      begin
        strobes(frames[0], period_us, early_strobe, early_us);
        last_strobe = $realtime;
        strobes(1, PERIOD_US);
      end
      begin
        wait_status(9, 1, 2000, "exposure of the first stripe");
        load_bank(1, 1);
        if (stop_link_a) link_a.stop_clock(40.0, 5.0);
        send_stripe(1, 8);
        while (link_a.pending() != 0 || link_b.pending() != 0) #1000000;
        landed = $realtime;
      end
    join
    $display("second bank and stripe sent %0.0f us after the first stripe's lead-in, its last strobe at %0.0f us",
             (landed - start) / 1.0e6, (last_strobe - start) / 1.0e6);
    wait_status(11, 1, 400, "arming of the second stripe");
  endtask


  // The first case sent again in bank 0 under another stripe number. Its
  // tables stay from the first load, so only the number and COMMIT change.
  task automatic commit_repeat();
    logic [15:0] value;
    spi_write(16'h0100, repeat_num);
    spi_write(16'h011F, broken == "recommit" ? repeat_num + 1 : repeat_num);
    spi_read(16'h0120, value);
    if (value[2:0] != 3'b001) fail($sformatf("bank 0 status %b after its commit", value[2:0]));
  endtask

  // the first case again in bank 0 as the third stripe, exposed after the
  // second stripe's frames
  task automatic expose_repeat();
    commit_repeat();
    send_stripe(0, 8, repeat_num);
    strobes(frames[1] + 1, PERIOD_US);
    wait_status(11, 1, 400, "arming of the third stripe");
    strobes(frames[0] + 2, PERIOD_US);
  endtask

  // Full-rate figures. Every one is judged against its bar in check_rates,
  // and +break=bars tightens all the bars at once.

  real send_rate;            // +rate=, Gb/s of pixel payload, 0 for line rate

  function automatic void judge(string figure, real value, real bar, bit at_most, string unit);
    bit ok = at_most ? value <= bar : value >= bar;
    $display("rates: %-38s %11.3f %-6s bar %s %0.3f  %s", figure, value, unit, at_most ? "<=" : ">=", bar,
             ok ? "ok" : "MISS");
    if (!ok) fail($sformatf("%s: %0.3f %s misses its bar of %0.3f", figure, value, unit, bar));
  endfunction

  // strobes, and how long before its strobe each flashed frame was complete
  realtime strobe_times[$];
  realtime lead_min = 1.0e18;
  int      lead_frames;

  always @(posedge strobe) begin
    strobe_times.push_back($realtime);
    if (flash_permit && latest_frame() != "dark") begin
      realtime complete;
      complete = driver_a.frames[$].done > driver_b.frames[$].done ? driver_a.frames[$].done
                                                                   : driver_b.frames[$].done;
      if ($realtime - complete < lead_min) lead_min = $realtime - complete;
      lead_frames++;
    end
  end

  // lanes: first and last code group of every lane in every frame
  localparam realtime PIX_PERIOD = 1.0e6 / 75.0;
  realtime lane_first[8], frame_strobe, lane_span_max, code_after_strobe_max;
  int      lane_groups[8], lane_frames;

  // sram side: bus cycles, the writes of each fill, write FIFO levels and
  // the prefetch refill after each exposure start (64 rows, one ring)
  longint  sram_cycles, sram_reads, sram_writes;
  longint  cycles_at_strobe[$], reads_at_strobe[$], writes_at_strobe[$];
  int      fills;
  realtime fill_open_time[8], fill_first[8], fill_last[8], fill_close_time[8];
  int      fill_words[8];
  bit      fill_running;
  int      fifo_peak[2], fifo_peak_rx[2], refill_peak[2], refill_arrivals[2];
  int      refills, refill_rows;
  bit      refilling, fifo_full_seen;
  realtime refill_start, refill_time_max;

`ifndef GATE_LEVEL
  always @(posedge dut.u_core.clk_pix) begin
    if (dut.u_core.frame_start) begin
      lane_groups = '{default: 0};
      frame_strobe = strobe_times.size() != 0 ? strobe_times[$] : 0;
    end
    for (int lane = 0; lane < 8; lane++)
      if (dut.u_core.code_push[lane] && dut.u_core.code_word[lane].kind == slm_pkg::CODE_GROUP) begin
        if (lane_groups[lane] == 0) lane_first[lane] = $realtime;
        lane_groups[lane]++;
        if (lane_groups[lane] == FRAME_ROWS * 16) begin
          if ($realtime - lane_first[lane] + 8 * PIX_PERIOD > lane_span_max)
            lane_span_max = $realtime - lane_first[lane] + 8 * PIX_PERIOD;
          if ($realtime - frame_strobe > code_after_strobe_max) code_after_strobe_max = $realtime - frame_strobe;
          lane_frames++;
        end
      end
  end

  always @(posedge dut.u_core.clk_sram) begin
    sram_cycles++;
    if (!dut.u_core.sram_ce_n && dut.u_core.sram_we_n) sram_reads++;
    if (!dut.u_core.sram_ce_n && !dut.u_core.sram_we_n) begin
      sram_writes++;
      if (fills > 0) begin
        if (fill_words[fills - 1] == 0) fill_first[fills - 1] = $realtime;
        fill_last[fills - 1] = $realtime;
        fill_words[fills - 1]++;
      end
    end

    if (dut.u_core.fill_start && fills < 8) begin
      fill_open_time[fills] = $realtime;
      fill_running = 0;
      fills++;
    end else if (fills > 0) begin
      if (dut.u_core.sbuf_status.fill.state == sbuf_pkg::FILL_OPEN) fill_running = 1;
      else if (fill_running) begin
        fill_close_time[fills - 1] = $realtime;
        fill_running = 0;
      end
    end

    for (int link = 0; link < 2; link++) begin
      if (dut.u_core.wf_level[link] > fifo_peak[link]) fifo_peak[link] = dut.u_core.wf_level[link];
      if (refilling && dut.u_core.wf_level[link] > refill_peak[link]) refill_peak[link] = dut.u_core.wf_level[link];
    end

    if (dut.u_core.expo_start) begin
      refilling = 1;
      refill_start = $realtime;
      refill_rows = 0;
      refills++;
    end else if (refilling) begin
      if (dut.u_core.bc_wr_en && dut.u_core.bc_wr_data.last) refill_rows++;
      if (refill_rows == 64 || $realtime - refill_start > 200.0e6) begin
        refilling = 0;
        if ($realtime - refill_start > refill_time_max) refill_time_max = $realtime - refill_start;
      end
    end
  end

  always @(posedge dut.u_core.clk_rxa) begin
    if (dut.u_core.wfa_wr_level > fifo_peak_rx[0]) fifo_peak_rx[0] = dut.u_core.wfa_wr_level;
    if (dut.u_core.rxa_wr_en && dut.u_core.rxa_full) fifo_full_seen = 1;
    if (refilling && dut.u_core.rxa_wr_en) refill_arrivals[0]++;
  end

  always @(posedge dut.u_core.clk_rxb) begin
    if (dut.u_core.wfb_wr_level > fifo_peak_rx[1]) fifo_peak_rx[1] = dut.u_core.wfb_wr_level;
    if (dut.u_core.rxb_wr_en && dut.u_core.rxb_full) fifo_full_seen = 1;
    if (refilling && dut.u_core.rxb_wr_en) refill_arrivals[1]++;
  end
`endif

  always @(posedge strobe) begin
    cycles_at_strobe.push_back(sram_cycles);
    reads_at_strobe.push_back(sram_reads);
    writes_at_strobe.push_back(sram_writes);
  end

  // link time, SOF to trailer and trailer after its strobe of every IMAGE frame
  `define RATE_LINK(RX) \
    foreach (RX.frames[i]) \
      if (RX.frames[i].kind == 1) begin \
        strobe_at = 0; \
        foreach (strobe_times[j]) if (strobe_times[j] <= RX.frames[i].start) strobe_at = strobe_times[j]; \
        content = RX.frames[i].slots - RX.frames[i].fill_slots; \
        if (content > content_max) content_max = content; \
        trailer = RX.frames[i].done - strobe_at; \
        if (trailer > trailer_max) trailer_max = trailer; \
        if (RX.frames[i].done - RX.frames[i].start > sof_to_trailer_max) \
          sof_to_trailer_max = RX.frames[i].done - RX.frames[i].start; \
        images_seen++; \
      end

  // The figures of a run of two or more stripes. The input rate is judged
  // for the second stripe only when the run sends it at the specification's
  // rate for its length, and bus use over the first stripe's exposure, while
  // the second one fills.
  task automatic check_rates(bit rate_bar);
    bit      tight = broken == "bars";
    int      content, content_max, images_seen;
    realtime trailer, trailer_max, sof_to_trailer_max, strobe_at;
    real     required, reached, occupancy, window_us;

    if (lane_frames == 0) fail("no lane frame measured");
    judge("lane compute time per frame", lane_span_max / 1.0e6, tight ? 430.0 : 437.0, 1, "us");
    // Reported only. It lies within 10 ns of the 437.9 us of the frame timing
    // table, and the strobe's phase to the ctrl clock, fixed within a run,
    // moves it by up to a ctrl cycle from one run to the next.
    $display("rates: %-38s %11.3f us, %0d lane frames measured", "last code after the strobe",
             code_after_strobe_max / 1.0e6, lane_frames);

    if (lead_frames == 0) fail("no flashed frame measured");
    judge("frame complete before its strobe", lead_min / 1.0e6, tight ? 70.0 : 50.0, 0, "us");

    content_max = 0;
    trailer_max = 0;
    sof_to_trailer_max = 0;
    images_seen = 0;
    `RATE_LINK(driver_a)
    `RATE_LINK(driver_b)
    if (images_seen == 0) fail("no IMAGE frame on the driver links");
    judge("link slots per IMAGE frame", content_max, tight ? 20000.0 : FRAME_ROWS * 81 + 6, 1, "slots");
    $display("rates: %-38s %11.3f us, codes alone %0.3f us", "link time per IMAGE frame",
             content_max / 48.0, FRAME_ROWS * 80 / 48.0);
    $display("rates: %-38s %11.3f us", "SOF to last trailer slot", sof_to_trailer_max / 1.0e6);
    judge("trailer after the strobe", trailer_max / 1.0e6, tight ? 430.0 : 440.0, 1, "us");

    if (fills < 2 || fill_words[1] < 2) begin
      fail("the second stripe's fill was not seen");
    end else begin
      required = real'(stripe_rows[1]) * stripe_words * 108.0 / ((frames[1] + 1) * PERIOD_US * 1.0e3);
      reached = fill_words[1] * 108.0 * 1.0e3 / (fill_last[1] - fill_first[1]);
      $display("rates: second stripe, %0d words written in %0.1f us from the fill start, rate needed %0.4f Gb/s",
               fill_words[1], (fill_last[1] - fill_open_time[1]) / 1.0e6, required);
      if (rate_bar) judge("input rate reached", reached, tight ? 4.0 : required, 0, "Gb/s");
      else $display("rates: %-38s %11.3f Gb/s, not judged", "input rate reached", reached);
      if (fill_close_time[1] != 0 && strobe_times.size() > frames[0])
        $display("rates: second stripe's reception closed %0.1f us before the first stripe's last strobe",
                 (strobe_times[frames[0]] - fill_close_time[1]) / 1.0e6);
      if (fills > 2 && strobe_times.size() > frames[0])
        $display("rates: second stripe's fill start %0.2f us after the first one's last strobe",
                 (fill_open_time[2] - strobe_times[frames[0]]) / 1.0e6);
    end

    for (int link = 0; link < 2; link++) begin
      judge($sformatf("write FIFO %s peak level", link == 0 ? "A" : "B"), fifo_peak[link],
            tight ? 0.0 : 22.0, 1, "words");
      $display("rates: write FIFO %s: %0d words at the write side, %0d during a refill, %0d words arrived in the first refill",
               link == 0 ? "A" : "B", fifo_peak_rx[link], refill_peak[link], refill_arrivals[link]);
    end
    if (fifo_full_seen) fail("a write FIFO was full");
    $display("rates: %0d prefetch refills, the longest %0.1f us", refills, refill_time_max / 1.0e6);

    if (cycles_at_strobe.size() <= frames[0]) begin
      fail("too few strobes for the bus figures");
    end else begin
      occupancy = 100.0 * (reads_at_strobe[frames[0]] - reads_at_strobe[0] + writes_at_strobe[frames[0]]
                           - writes_at_strobe[0]) / (cycles_at_strobe[frames[0]] - cycles_at_strobe[0]);
      window_us = (strobe_times[frames[0]] - strobe_times[0]) / 1.0e6;
      judge("SRAM occupancy", occupancy, tight ? 10.0 : 70.0, 1, "%");
      $display("rates: %-38s %11.3f M words/s reads, %0.3f M words/s writes", "SRAM traffic",
               (reads_at_strobe[frames[0]] - reads_at_strobe[0]) / window_us,
               (writes_at_strobe[frames[0]] - writes_at_strobe[0]) / window_us);
    end
  endtask

`include "tb_pipeline.svh"
`include "tb_data_check.svh"
`include "tb_traffic.svh"

  // test
  initial begin
    int entries[$];
    string want[$];
    bit unexposed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    load_cases();

    // Tables go over SCK in full-frame runs, which are release runs, and
    // with +spi_tables, which the CI list gives one smoke test. The checked
    // SPI word tests send their own bursts over SCK. The gate-level netlist
    // has no bus to force.
`ifdef GATE_LEVEL
    spi_tables = 1;
`else
    // The rate runs load their tables through the bus as well, because a
    // full bank over SCK (6.65 ms) outlasts a 10-frame stripe (5 ms), and
    // what they measure is the links, lanes and SRAM. So does the window
    // test, which is about the row stream.
    spi_tables = $test$plusargs("spi_tables")
                 || FRAME_ROWS == 256 && !(test_name inside {"rate", "late_swap", "window"});
`endif
    if (spi_tables) $display("table bursts over SPI");
    else $display("table bursts through the bus backdoor");
    slow_period_us = spi_tables ? 2500 : 800;

    // a planted error in the expected data, to see each check fail once
    if ($value$plusargs("break=%s", broken)) begin
      if (broken == "codes") expected0[1000] = expected0[1000] ^ 8'h01;
      if (broken == "sram") break_sram = 1;
      if (broken == "flash") frames[0]++;
      if (broken == "fall") permit_fall_limit = 0;
      if (broken == "last_codes") expected2[1000] = expected2[1000] ^ 8'h01;
      if (broken == "stray_flip") plant_stray_flip();
      $display("planted error: %s", broken);
    end
    if (!$value$plusargs("rate=%f", send_rate)) send_rate = 0.0;
    link_a.set_ppm(60.0, 20.0);
    link_b.set_ppm(-45.0, 20.0);
    link_b.set_skew(2, 7);
    expect_images = '{frames[0], cases == 2 ? frames[1] : 0, 0};

    // Tests that expose no stripe load bank 0 without its tables, to save
    // the 6.5 ms that the tables take over SPI, and have no row stream.
    unexposed = test_name inside {"spi_check", "flag_read", "geometry_tiles", "geometry_half"};
    start_board();
    load_bank(0, 0, .tables(!unexposed));
    spi_write(16'h0002, 1);

    // The checked-word and geometry tests go into a simulator of their own
    // (CHECKED_TESTS), because gcc takes much longer for one coroutine with
    // every test in it than for two halves built side by side.
    case (test_name)
`ifndef CHECKED_TESTS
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
        // the early strobe takes a period off the exposure, so the strobes
        // are slower still
        overlap_second_stripe(.early_strobe(1), .early_us(20), .period_us(spi_tables ? 4000 : 1400));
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
        overlap_second_stripe(.stop_link_a(1), .period_us(spi_tables ? 4000 : slow_period_us));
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
        check_abort_dark(500);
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
          begin
            strobes(frames[0], slow_period_us);
            strobes(1, PERIOD_US);
          end
          begin
            wait_status(9, 1, 2000, "exposure of the first stripe");
            #200000000;
            spi_write(16'h0020, 1 << domain_bit);
            spi_write(16'h0020, 16'h0000);
            spi_read(16'h0000, status);
            if (status != 16'h5A4D) fail($sformatf("ID read %h right after the reset", status));
            load_bank(1, 1);
            send_stripe(1, 8);
            while (link_a.pending() != 0 || link_b.pending() != 0) #1000000;
          end
        join
        wait_status(11, 1, 400, "arming of the second stripe");
        read_flags(entries);
        expect_flag(entries, stripe_num[0], cause_bit);
        spi_write(16'h0002, 3);
        strobes(frames[1] + 2, PERIOD_US);
        want.delete();
      end

      // rx_a or rx_b reset alone in mid-tile while the second stripe fills
      // and the first is exposed: the second stripe goes dark and flagged,
      // the first is untouched, and the first case sent again as stripe 3 is
      // exposed clean. The rest of the tile on the wire at the release must
      // be dropped.
      "rxa_reset", "rxb_reset": begin
        int link, domain_bit, status_base, started, at_reset, at_release, after_read, tiles_after;
        int left_at_reset, left_at_release;
        logic [15:0] value, counters[$];
        link = test_name == "rxa_reset" ? 0 : 1;
        domain_bit = link == 0 ? 4 : 3;
        status_base = link == 0 ? 16'h0030 : 16'h0038;
        repeat_num = stripe_num[1] + 1;
        expect_images = '{frames[0], 0, frames[0]};
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");

        // bank 1 needs no tables, its stripe never shows
        load_bank(1, 1, .tables(0));
        fork
          strobes(frames[0] + 1, 200);
          begin
            wait_status(9, 1, 400, "exposure of the first stripe");
            started = link == 0 ? link_a.tiles_started : link_b.tiles_started;
            send_stripe(1, 8);
            while ((link == 0 ? link_a.tiles_started : link_b.tiles_started) < started + 2) #100000;

            // reset, reads while in reset
            spi_write(16'h0020, broken == "reset" ? 0 : broken == "other" ? 24 : 1 << domain_bit);
            left_at_reset = link == 0 ? link_a.packet_left : link_b.packet_left;
            at_reset = link == 0 ? link_a.tiles_started : link_b.tiles_started;
            spi_read(16'h0003, status);
            if (!status[domain_bit]) fail($sformatf("STATUS %h: domain not in reset", status));
            spi_read(status_base + 3, value);
            if (value != 0) fail($sformatf("tile count %0d read while the link is in reset", value));

            // release in mid-tile, then read at once
            if (broken == "late")
              while ((link == 0 ? link_a.tiles_started : link_b.tiles_started) == at_reset) #100000;
            if (broken != "release") spi_write(16'h0020, 0);
            expect_status("link status read in reset", 3'b001);
            left_at_release = link == 0 ? link_a.packet_left : link_b.packet_left;
            at_release = link == 0 ? link_a.tiles_started : link_b.tiles_started;
            spi_read(status_base + 3, value);
            after_read = link == 0 ? link_a.tiles_started : link_b.tiles_started;
            if (left_at_reset < 100 || left_at_release < 100 || after_read != at_reset)
              fail($sformatf("reset and first read not inside one tile: %0d and %0d slots left, %0d tiles started",
                             left_at_reset, left_at_release, after_read - at_reset));
            spi_read(16'h0003, status);
            expect_status("first link status read after the reset", 3'b000);
            if (value != 0) fail($sformatf("tile count %0d right after the reset", value));
            if (status[domain_bit]) fail($sformatf("STATUS %h: domain still in reset", status));
            if (broken == "release") spi_write(16'h0020, 0);

            // link counters once both links are idle: the interrupted tile
            // is not counted, every later one is, the other link lost nothing
            while (link_a.pending() != 0 || link_b.pending() != 0) #1000000;
            #5000000;
            tiles_after = (link == 0 ? link_a.tiles_started : link_b.tiles_started) - at_release;
            spi_read_burst(status_base, 6, counters);
            if (counters[0] != 1 || counters[2] != 0 || counters[3] != tiles_after || counters[4] != 1
                || counters[5] != 0)
              fail($sformatf("link %0d after its reset: aligned %0d, CRC errors %0d, tiles %0d (%0d sent), ends %0d, dropped %0d",
                             link, counters[0], counters[2], counters[3], tiles_after, counters[4], counters[5]));
            spi_read_burst(link == 0 ? 16'h0038 : 16'h0030, 6, counters);
            value = link == 0 ? link_b.tiles_started : link_a.tiles_started;
            if (counters[0] != 1 || counters[2] != 0 || counters[3] != value || counters[4] != 2
                || counters[5] != 0)
              fail($sformatf("link %0d without reset: aligned %0d, CRC errors %0d, tiles %0d (%0d sent), ends %0d, dropped %0d",
                             1 - link, counters[0], counters[2], counters[3], value, counters[4], counters[5]));
          end
        join

        // second stripe swapped in dark, flagged RX_RESET alone or with
        // INCOMPLETE or DROP for the lost words
        wait_status(11, 1, 400, "arming of the second stripe");
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, stripe_num[1], 1 << 10, 1 << 10 | 1 << 4 | 1 << 1);
        spi_write(16'h0002, 3);

        expose_repeat();
        read_flags(entries);
        if (entries.size() != 0)
          fail($sformatf("%0d entries in the flag log after the third stripe", entries.size()));
        good_flashes(0, want);
        dark_flashes(1, want);
        want.push_back("dark");
        for (int k = 0; k < frames[0]; k++) want.push_back($sformatf("image %0d/%0d", repeat_num, k));
        want.push_back("dark");
      end

      // Bank 0 loses its commit to a late write and bank 1 is committed for
      // stripe 7 while stripe 2 arrives: both stripes go dark with their
      // causes, writes to bank 0 while it is in use are rejected, and the
      // first case sent again as stripe 8 in bank 0 is exposed clean.
      "uncommitted": begin
        logic [15:0] value, loaded, row_count, in_use, rejects;
        logic [2:0] write_status;
        int bank_base, gain_base;
        repeat_num = 8;
        expect_images = '{0, 0, frames[0]};
        spi_read(16'h0120, loaded);
        spi_read(16'h0111, row_count);
        if (broken != "commit") spi_write(16'h0111, row_count);
        spi_read(16'h0120, value);
        if (loaded[2:0] != 3'b001 || last_status[2:0] != 3'b000 || value[2:0] != 3'b000)
          fail($sformatf("bank 0 status %b after its load, write status %b, bank status %b after the write",
                         loaded[2:0], last_status[2:0], value[2:0]));
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");

        // a register and a gain of a lit column, written to the bank in use
        // (to the idle bank 1 with break=reject)
        bank_base = broken == "reject" ? 16'h0140 : 16'h0100;
        gain_base = broken == "reject" ? 16'h1800 : 16'h1000;
        spi_read(bank_base + 16'h20, in_use);
        spi_write(bank_base + 1, 1);
        spi_read(bank_base + 1, value);
        write_status = last_status[2:0];
        spi_write(gain_base + 500, 0);
        spi_read(16'h0019, rejects);
        if (in_use[1:0] != 2'b10 || write_status != 3'b010 || last_status[2:0] != 3'b010
            || value != frames[0] || rejects != 2)
          fail($sformatf("bank in use: status %b, write status %b and %b, FRAMES reads %0d, REJECT_COUNT %0d",
                         in_use[2:0], write_status, last_status[2:0], value, rejects));

        // bank 1 committed for stripe 7
        load_bank(1, 1, .tables(0));
        spi_write(16'h0140, 7);
        if (broken != "number") spi_write(16'h015F, 7);
        spi_read(16'h0160, value);
        if (value[2:0] != 3'b001) fail($sformatf("bank 1 status %b after its commit", value[2:0]));
        send_stripe(1, 8);
        strobes(frames[0] + 1, 100);
        wait_status(11, 1, 400, "arming of the second stripe");
        read_flags(entries);
        if (entries.size() != 2) fail($sformatf("%0d entries in the flag log, expected 2", entries.size()));
        expect_entry(entries, 0, stripe_num[0], 1 << 11, 1 << 11);
        // the entry names the stripe number that the bank was committed for
        expect_entry(entries, 1, 7, 1 << 2, 1 << 2);
        spi_write(16'h0002, 3);

        expose_repeat();
        dark_flashes(0, want);
        dark_flashes(1, want);
        want.push_back("dark");
        for (int k = 0; k < frames[0]; k++) want.push_back($sformatf("image %0d/%0d", repeat_num, k));
        want.push_back("dark");
      end

      // Strobe 1 comes 80 ns after FLASH_PERMIT rises and counts. Strobe 2
      // comes 40 ns after the next rise, when the permit has been high for
      // less than PERMIT_GUARD at detection, so the stripe is flagged EARLY.
      // The driver model samples the permit at the edge and still shows
      // frame 1 there, where a real driver may sample before the rise.
      "permit_guard": begin
        realtime rise;
        logic [15:0] value;
        send_stripe(0, 8);
        wait_status(11, 1, 2000, "arming of the first stripe");
        expect_images[0] = 2;
        strobe_checked("lead-in");
        wait_permit("after frame 0", rise);

        // outside the guard
        #(broken == "outside" ? 20000 : 80000);
        strobe_checked("strobe 1");
        spi_read(16'h0010, value);
        if (value[5:0] != 0) fail($sformatf("%0d entries in the flag log after strobe 1", value[5:0]));

        // inside the guard
        wait_permit("after frame 1", rise);
        #(broken == "inside" ? 300000 : 40000);
        strobe_checked("strobe 2");
        #20000000;
        read_flags(entries);
        if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
        expect_entry(entries, 0, stripe_num[0], 1 << 6, 1 << 6);
        #(rise + PERIOD_US * 1000000 - $realtime);
        strobes(2, PERIOD_US);
        want = '{"dark", $sformatf("image %0d/0", stripe_num[0]), $sformatf("image %0d/1", stripe_num[0]),
                 "dark", "dark"};
      end

      // Two consecutive stripes. The first is loaded at line rate. The second
      // is sent at +rate= Gb/s (0 for line rate) from the moment its fill
      // opens, during the first one's exposure, and its bank is loaded then
      // too. The lead-in comes 0.5 us short of a period after the fill opens,
      // where it would be if the fill had opened at the previous stripe's
      // last strobe (0.44 us after it when reception has closed).
      "rate": begin
        send_stripe(0, 8, -1, 0.0);
        wait (fills >= 2);
        fork
          send_stripe(1, 8, -1, send_rate);
          load_bank(1, 1);
          begin
            #(fill_open_time[1] + PERIOD_US * 1.0e6 - 500000 - $realtime);
            strobes(frames[0] + 1, PERIOD_US);
            strobes(frames[1] + 2, PERIOD_US);
          end
        join
        good_flashes(0, want);
        good_flashes(1, want);
        want.push_back("dark");
      end

      // The second stripe arrives too slowly for the first one's exposure
      // (+rate=3.15 for two 70-frame stripes). Its reception is closed at the
      // first stripe's last strobe, it is swapped in dark and flagged, and the
      // rest of it is dropped. The third case, which the rasterizer sends
      // after it, fills half and bank 0 and is exposed clean.
      "late_swap": begin
        int required, allowed;
        required = broken == "late" ? 1 << 13 : 1 << 1;
        allowed = broken == "late" ? 1 << 13 : 1 << 1 | 1 << 13;
        repeat_num = stripe_num[2];
        expect_images = '{frames[0], 0, frames[2]};
        send_stripe(0, 8, -1, 0.0);
        wait (fills >= 2);
        fork
          // the third stripe only once its fill has opened, because a word
          // with a later number closes an open fill
          begin
            send_stripe(1, 8, -1, send_rate);
            wait (fills >= 3);
            send_stripe(2, 8, -1, 0.0);
          end
          load_bank(1, 1);
          begin
            #(fill_open_time[1] + PERIOD_US * 1.0e6 - 500000 - $realtime);
            strobes(frames[0] + frames[1] + 2, PERIOD_US);
            strobes(frames[2] + 2, PERIOD_US);
          end
          begin
            wait (fills >= 3);
            half_case[0] = 2;
            load_bank(2, 0);
            read_flags(entries);
            if (entries.size() != 1) fail($sformatf("%0d entries in the flag log, expected 1", entries.size()));
            expect_entry(entries, 0, stripe_num[1], required, allowed);
            spi_write(16'h0002, 3);
          end
        join
        good_flashes(0, want);
        dark_flashes(1, want);
        good_flashes(2, want);
        want.push_back("dark");
      end

      // back-to-back tiles and wide row windows
      "back_to_back", "window": traffic_test(want);

      // reset and strobe tests
`include "tb_resets.svh"
      // end of reset and strobe tests

      // stage-yaw tests
`include "tb_yaw.svh"

`else
      // checked SPI words and stripe geometry
`include "tb_checked.svh"

      // board-level faults: PLL_PIX lock loss, pix reset in a table burst
`include "tb_board.svh"

      // stripe buffer data check and held global writes
      "sram_flip", "sram_stuck", "sram_addr", "sram_lost", "sram_late", "check_first", "data_one_word",
      "data_long_short", "held_writes":
        data_check_test(want);
`endif

      default: $fatal(1, "unknown test %s", test_name);
    endcase

    #20000000;
    `CHECK_LINK(0, driver_a)
    `CHECK_LINK(1, driver_b)
    $display("sram: %0d accesses checked on all slices", sram_checked);
    if (sram_checked == 0) fail("no SRAM access checked");
    if (!unexposed) report_pipeline();
    if (want.size() != 0) expect_flashes(want);
    if (test_name inside {"smoke", "two", "rate", "late_swap", "back_to_back", "window"}) begin
      read_flags(entries);
      foreach (entries[i]) $display("flag log entry %0d: stripe %0d, causes %h", i, entries[i][31:16], entries[i][15:0]);
      if (entries.size() != 0) fail($sformatf("%0d entries in the flag log", entries.size()));
    end
    if (test_name inside {"rate", "late_swap"}) check_rates(test_name == "rate");
    check_sram_data_flags();
    foreach (flashes[i]) $display("strobe %0d: %s", i, flashes[i]);
    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
