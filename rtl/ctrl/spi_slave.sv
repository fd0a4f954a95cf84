// SPI register port in mode 0, sampled by the 50 MHz ctrl clock.
// Every word is 24 SCK edges, a 16-bit value and its CRC-8. We latch the value
// at edge 16, form the expected CRC in flops during the eight CRC bits and
// compare at edge 24, so a write reaches the bus only after its CRC matched.
// A failed check stops the transaction, holds MISO low and is reported once
// on bus_fail, and the status of each transaction goes out during the next
// command word. A transaction that ends with every check passed is reported
// on bus_commit, one cycle after its CS_N rise.
module spi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        bus_write,
  output logic        bus_read,
  output logic        bus_first,
  output logic        bus_fail,
  output logic        bus_fail_command,
  output logic        bus_commit,
  output logic [14:0] bus_addr,
  output logic [15:0] bus_wdata,
  input  logic [15:0] bus_rdata,
  input  logic [3:0]  bus_status
);

  // CRC-8, polynomial 0x2F, MSB first
  function automatic logic [7:0] crc_bit(input logic [7:0] state, input logic data);
    return {state[6:0], 1'b0} ^ ((state[7] ^ data) ? 8'h2F : 8'h00);
  endfunction

  function automatic logic [7:0] crc_value(input logic [7:0] state, input logic [15:0] value);
    for (int i = 15; i >= 0; i--) state = crc_bit(state, value[i]);
    return state;
  endfunction

  function automatic logic [7:0] crc_address(input logic [14:0] address);
    logic [7:0] state;
    state = 8'hFF;
    for (int i = 14; i >= 0; i--) state = crc_bit(state, address[i]);
    return state;
  endfunction

  // Pin synchronizers
  // The first stage sits in the pins' input registers and MISO in its output
  // register, because flops placed in the fabric left MISO outside its 40 to
  // 70 ns window on every routed seed. CS_N resets to low, so a transaction
  // that runs across the end of a reset never looks like a new one. Only a
  // CS_N fall seen after the reset begins a transaction.
  (* syn_useioff *) logic sck_pin, cs_n_pin, mosi_pin;
  (* syn_useioff *) logic miso_pin;
  logic sck, cs_n, mosi, sck_prev, cs_prev, active;

  always_ff @(posedge clk) begin
    sck_pin  <= spi_sck;
    cs_n_pin <= spi_cs_n;
    mosi_pin <= spi_mosi;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sck      <= 1'b0;
      cs_n     <= 1'b0;
      mosi     <= 1'b0;
      sck_prev <= 1'b0;
      cs_prev  <= 1'b0;
    end else begin
      sck      <= sck_pin;
      cs_n     <= cs_n_pin;
      mosi     <= mosi_pin;
      sck_prev <= sck;
      cs_prev  <= cs_n;
    end

  assign spi_miso = miso_pin;

  logic rise, begin_txn, end_txn;

  assign rise      = active && !cs_n && sck && !sck_prev;
  assign begin_txn = !cs_n && cs_prev;
  assign end_txn   = cs_n && !cs_prev;

  // Word framing
  logic [4:0]  bit_index;
  logic [15:0] shift_in;
  logic [15:0] word_in;
  logic [7:0]  crc_in, crc_expect, address_state;
  logic        command_done, write_txn, failed;
  logic        value_end, word_end, crc_ok;

  assign word_in   = {shift_in[14:0], mosi};
  assign crc_in    = {shift_in[6:0], mosi};
  assign value_end = rise && bit_index == 5'd15;
  assign word_end  = rise && bit_index == 5'd23;
  assign crc_ok    = crc_in == crc_expect;

  // Expected CRCs
  // Both inputs hold for eight SCK edges before the compare, so these
  // trees run a cycle behind without harm.
  always_ff @(posedge clk) begin
    address_state <= crc_address(bus_addr);
    crc_expect    <= crc_value(command_done ? address_state : 8'hFF, bus_wdata);
  end

  // Failed checks
  logic fail_word, fail_end, fail_now;

  assign fail_word = word_end && !failed && !crc_ok && (!command_done || write_txn);
  assign fail_end  = end_txn && active && !failed && bit_index != 5'd0 && (!command_done || write_txn);
  assign fail_now  = fail_word || fail_end;

  assign bus_read  = word_end && !failed && !write_txn && (command_done || crc_ok);
  assign bus_first = !command_done;

  // MISO shift register
  // The CRC of a loaded word is filled in one cycle after the load. SCK cannot
  // rise in two consecutive ctrl cycles, so no shift is lost.
  logic [23:0] shift_out;
  logic [7:0]  out_state;
  logic        crc_fill, closing;
  logic [3:0]  txn_status, last_status, status_next;

  assign status_next = (bus_write || bus_read || bus_fail || bus_commit) ? txn_status | bus_status : txn_status;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active           <= 1'b0;
      bit_index        <= '0;
      shift_in         <= '0;
      shift_out        <= '0;
      out_state        <= '0;
      crc_fill         <= 1'b0;
      miso_pin         <= 1'b0;
      command_done     <= 1'b0;
      write_txn        <= 1'b0;
      failed           <= 1'b0;
      bus_addr         <= '0;
      bus_wdata        <= '0;
      bus_write        <= 1'b0;
      bus_fail         <= 1'b0;
      bus_fail_command <= 1'b0;
      bus_commit       <= 1'b0;
      closing          <= 1'b0;
      txn_status       <= '0;
      last_status      <= '0;
    end else begin
      crc_fill  <= 1'b0;
      bus_write <= word_end && !failed && command_done && write_txn && crc_ok;
      bus_fail  <= fail_now;
      if (fail_now) bus_fail_command <= !command_done;
      bus_commit <= end_txn && active && !failed && !fail_end;

      txn_status <= status_next;
      closing    <= end_txn && active && (command_done || bit_index != 5'd0);
      if (closing) last_status <= status_next;

      if (crc_fill) shift_out[7:0] <= crc_value(out_state, shift_out[23:8]);

      // Status of the previous transaction
      if (begin_txn) begin
        active       <= 1'b1;
        bit_index    <= '0;
        command_done <= 1'b0;
        failed       <= 1'b0;
        txn_status   <= '0;
        shift_out    <= {12'd0, last_status, 8'd0};
        out_state    <= 8'hFF;
        crc_fill     <= 1'b1;
        miso_pin     <= 1'b0;
      end

      if (end_txn) begin
        active   <= 1'b0;
        miso_pin <= 1'b0;
      end

      if (rise) begin
        bit_index <= word_end ? 5'd0 : bit_index + 1'b1;
        shift_in  <= word_in;
        shift_out <= {shift_out[22:0], 1'b0};
        miso_pin  <= shift_out[22] && !failed;
      end

      if (value_end) begin
        bus_wdata <= word_in;
        if (!command_done) begin
          bus_addr  <= word_in[14:0];
          write_txn <= word_in[15];
        end
      end

      if (word_end) begin
        command_done <= 1'b1;
        shift_out    <= '0;
        miso_pin     <= 1'b0;
      end

      if (fail_now) failed <= 1'b1;

      // Next read word, value now and CRC in the next cycle
      if (bus_read) begin
        shift_out[23:8] <= bus_rdata;
        miso_pin        <= bus_rdata[15];
        out_state       <= address_state;
        crc_fill        <= 1'b1;
        bus_addr        <= bus_addr + 1'b1;
      end

      if (bus_write) bus_addr <= bus_addr + 1'b1;
    end

endmodule
