// SPI master of the ctrl testbenches, included inside the testbench module

  // CRC-8, polynomial 0x2F, initial value 0xFF, over the low width bits of value
  function automatic logic [7:0] crc8(input logic [30:0] value, input int width);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'hFF;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[7] ^ value[i];
      crc      = {crc[6:0], 1'b0};
      if (feedback) crc ^= 8'h2F;
    end
    return crc;
  endfunction

  function automatic logic [23:0] command_word(input bit write, input logic [14:0] address);
    return {write, address, crc8({15'd0, write, address}, 16)};
  endfunction

  function automatic logic [23:0] data_word(input logic [14:0] address, input logic [15:0] value);
    return {value, crc8({address, value}, 31)};
  endfunction

  function automatic void push_word(ref logic bits [$], input logic [23:0] word);
    for (int i = 23; i >= 0; i--) bits.push_back(word[i]);
  endfunction

  // Word n of the MISO bits, zero past the last edge
  function automatic logic [23:0] miso_word(input logic bits [$], input int n);
    logic [23:0] word;
    word = '0;
    for (int i = 0; i < 24; i++)
      if (24 * n + i < bits.size()) word[23 - i] = bits[24 * n + i];
    return word;
  endfunction

  // Edges at which a single-word access is judged, counted from CS_N low:
  // the last CRC bit of a write's data word, the last CRC bit of a read's command
  localparam realtime WRITE_TAKEN = 4850ns;
  localparam realtime READ_TAKEN  = 2450ns;

  // Driver
  // Every transaction runs in this one process, and the tasks below only
  // hand it a job. Verilator inlines a task at each of its calls, and a
  // testbench of a few hundred transactions otherwise compiles to tens of
  // megabytes of C++.
  // A job is either raw bits (spi_job_raw) or a transfer of whole words,
  // whose status word and read words have their CRC checked. MISO is sampled
  // together with the rising SCK edge, before the board moves it on. pause
  // keeps SCK low after the command word, which mode 0 allows. spi_pausing
  // is high meanwhile, and spi_edge holds the time of the last rising edge.
  realtime     spi_edge;
  bit          spi_pausing = 0;
  bit          spi_job_pending = 0;
  bit          spi_job_raw, spi_job_write;
  logic [14:0] spi_job_address;
  logic [15:0] spi_job_words [$];
  logic [3:0]  spi_job_previous;
  realtime     spi_job_pause;
  logic        spi_job_mosi [$], spi_job_miso [$];

  initial forever begin
    logic        mosi_bits [$];
    logic [23:0] word;
    logic [14:0] address;
    wait (spi_job_pending);

    mosi_bits = spi_job_mosi;
    if (!spi_job_raw) begin
      mosi_bits = {};
      push_word(mosi_bits, command_word(spi_job_write, spi_job_address));
      foreach (spi_job_words[w])
        push_word(mosi_bits, spi_job_write ? data_word(spi_job_address + 15'(w), spi_job_words[w]) : 24'd0);
    end

    spi_job_miso = {};
    spi_cs_n = 0;
    #100ns;
    foreach (mosi_bits[i]) begin
      if (i == 24 && spi_job_pause > 0) begin
        spi_pausing = 1;
        #(spi_job_pause);
        spi_pausing = 0;
      end
      spi_mosi = mosi_bits[i];
      #50ns spi_sck = 1;
      spi_edge = $realtime;
      spi_job_miso.push_back(spi_miso);
      #50ns spi_sck = 0;
    end
    #100ns spi_cs_n = 1;
    spi_mosi = 0;
    #200ns;

    if (!spi_job_raw) begin
      word = miso_word(spi_job_miso, 0);
      check(word[7:0] == crc8({15'd0, word[23:8]}, 16) && word[23:12] == '0,
            $sformatf("status word %06h at address %04h: bad CRC or stray bits", word, spi_job_address));
      spi_job_previous = word[11:8];
      if (!spi_job_write)
        foreach (spi_job_words[w]) begin
          word    = miso_word(spi_job_miso, w + 1);
          address = spi_job_address + 15'(w);
          check(word[7:0] == crc8({address, word[23:8]}, 31),
                $sformatf("read of %04h returned %04h with CRC %02h, expected %02h", address,
                          word[23:8], word[7:0], crc8({address, word[23:8]}, 31)));
          spi_job_words[w] = word[23:8];
        end
    end
    spi_job_pending = 0;
  end

  // Shifts whole bits, with no check
  task automatic spi_shift(input logic mosi_bits [$], output logic miso_bits [$]);
    spi_job_raw     = 1;
    spi_job_mosi    = mosi_bits;
    spi_job_pause   = 0;
    spi_job_pending = 1;
    wait (!spi_job_pending);
    miso_bits = spi_job_miso;
  endtask

  // words holds the data to write, or returns the values read. previous is
  // the status of the transaction before, taken during the command word.
  task automatic spi_transfer(input bit write, input logic [14:0] address, inout logic [15:0] words [$],
                              output logic [3:0] previous, input realtime pause = 0);
    spi_job_raw     = 0;
    spi_job_write   = write;
    spi_job_address = address;
    spi_job_words   = words;
    spi_job_pause   = pause;
    spi_job_pending = 1;
    wait (!spi_job_pending);
    previous = spi_job_previous;
    words    = spi_job_words;
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [15:0] value);
    logic [15:0] words [$];
    logic [3:0]  previous;
    words.push_back(value);
    spi_transfer(1, address, words, previous);
  endtask

  task automatic spi_write_block(input logic [14:0] address, input logic [15:0] values [$]);
    logic [3:0] previous;
    spi_transfer(1, address, values, previous);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [15:0] value);
    logic [15:0] words [$];
    logic [3:0]  previous;
    words.push_back(16'd0);
    spi_transfer(0, address, words, previous);
    value = words[0];
  endtask

  // Status of the transaction before, taken during the next command
  task automatic spi_status(output logic [3:0] status);
    logic [15:0] words [$];
    words.push_back(16'd0);
    spi_transfer(0, 15'h0000, words, status);
  endtask

  // Removes the oldest flag log entry by its stripe number
  task automatic flag_ack(input logic [15:0] number, input string what);
    logic [3:0] status;
    spi_write(15'h0013, number);
    spi_status(status);
    check(status == 4'b0000, $sformatf("%s: FLAG_ACK of stripe %0d gave status %b", what, number, status));
  endtask
