// Four-state run of slm_top: no unknown output after reset, idle and with register traffic
`timescale 1ns / 1ps

// Idle rasterizer link: K28.5 of alternating disparity on every pair, and the
// forwarded clock centred in each bit
module idle_link #(
  parameter real BIT_NS = 1000.0 / 480.0
) (
  output logic       clk,
  output logic [4:0] d
);
  localparam logic [9:0] COMMA_NEG = 10'h17C;    // bit a in bit 0, sent first

  logic [19:0] pattern;

  initial begin
    pattern = {~COMMA_NEG, COMMA_NEG};
    clk = 1'b0;
    d = '0;
    forever
      for (int i = 0; i < 20; i++) begin
        d = {5{pattern[i]}};
        #(BIT_NS / 2.0) clk = !clk;
        #(BIT_NS / 2.0);
      end
  end
endmodule

module tb_four_state_top;

  localparam int FRAME_ROWS = 16;

  // Reset is released well after the PLL models lock (18th reference edge,
  // 0.7 us). The settle time after release is the longest reset path to a
  // flop behind an output, counted in clock periods:
  //   rst_ctrl                      3 ctrl cycles    60.0 ns
  //   far-side crossing resets      3 pix cycles     40.0 ns (sram and tx are faster)
  //   near-side domain status       2 ctrl cycles    40.0 ns
  //   SRAM I/O stage and register   2 sram cycles    15.0 ns, and 3.25 ns to the pad
  // which is 158.25 ns, rounded up to 200 ns. The rx domains are left out,
  // because the receive clock monitors hold them in reset for 100 us.
  localparam real RESET_NS  = 2000.0;
  localparam real SETTLE_NS = 200.0;
  localparam real IDLE_NS   = 30000.0;
  localparam real TAIL_NS   = 5000.0;

  logic ref_clk = 1'b0;
  always #20 ref_clk = !ref_clk;

  logic        rxa_clk, rxb_clk;
  logic [4:0]  rxa_d, rxb_d;
  logic        txa_clk, txb_clk;
  logic [3:0]  txa_d, txb_d;
  logic [2:0]  sram_clk;
  logic [20:0] sram_addr;
  logic        sram_ce_n, sram_we_n, sram_adv_n, sram_oe_n;
  wire  [107:0] sram_dq;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0, spi_miso;
  logic        strobe = 1'b0, flash_permit, reset_n = 1'b0, irq_n, fault;

  slm_top #(.FRAME_ROWS(FRAME_ROWS)) dut (.*);

  // link B runs 200 ppm fast, as a separate rasterizer clock may
  idle_link link_a (.clk(rxa_clk), .d(rxa_d));
  idle_link #(.BIT_NS(1000.0 / 480.0 * (1.0 - 200e-6))) link_b (.clk(rxb_clk), .d(rxb_d));

  // Port bookkeeping
  localparam int PORTS = 15;
  localparam int TXA_CLK = 0, TXA_D = 1, TXB_CLK = 2, TXB_D = 3, SRAM_CLK = 4, SRAM_ADDR = 5,
                 SRAM_CE_N = 6, SRAM_WE_N = 7, SRAM_ADV_N = 8, SRAM_OE_N = 9, SRAM_DQ = 10,
                 SPI_MISO = 11, FLASH_PERMIT = 12, IRQ_N = 13, FAULT = 14;

  string port_name [PORTS];
  int    samples [3][PORTS];
  int    unknown [3][PORTS];
  real   first_unknown [3][PORTS];
  real   last_unknown [3][PORTS];
  int    phase = 0;       // 0 before settling, 1 idle, 2 traffic
  int    errors = 0;
  int    sram_commands = 0;
  int    dq_released [3];

  initial begin
    port_name[TXA_CLK]    = "txa_clk";
    port_name[TXA_D]      = "txa_d";
    port_name[TXB_CLK]    = "txb_clk";
    port_name[TXB_D]      = "txb_d";
    port_name[SRAM_CLK]   = "sram_clk";
    port_name[SRAM_ADDR]  = "sram_addr";
    port_name[SRAM_CE_N]  = "sram_ce_n";
    port_name[SRAM_WE_N]  = "sram_we_n";
    port_name[SRAM_ADV_N] = "sram_adv_n";
    port_name[SRAM_OE_N]  = "sram_oe_n";
    port_name[SRAM_DQ]    = "sram_dq";
    port_name[SPI_MISO]   = "spi_miso";
    port_name[FLASH_PERMIT] = "flash_permit";
    port_name[IRQ_N]      = "irq_n";
    port_name[FAULT]      = "fault";
    for (int p = 0; p < 3; p++) begin
      dq_released[p] = 0;
      for (int i = 0; i < PORTS; i++) begin
        samples[p][i] = 0;
        unknown[p][i] = 0;
        first_unknown[p][i] = -1.0;
        last_unknown[p][i] = -1.0;
      end
    end
  end

  function automatic void note(int port, bit bad);
    samples[phase][port]++;
    if (bad) begin
      if (unknown[phase][port] == 0) first_unknown[phase][port] = $realtime;
      last_unknown[phase][port] = $realtime;
      unknown[phase][port]++;
    end
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("[%0.3f us] ERROR: %s", $realtime / 1000.0, what);
  endfunction

  // A DQ bit may float only while the board's own driver for it is off. The
  // pad enable is delayed like the pad data, so both change together.
  function automatic bit dq_unknown();
    for (int b = 0; b < 108; b++)
      if (sram_dq[b] === 1'bx || (sram_dq[b] === 1'bz && dut.dq_pad_tristate[b] !== 1'b1)) return 1;
    return 0;
  endfunction

  // Sampling
  // Every output is looked at on each edge of the clock that launches it,
  // which sees the value held since the edge before.
  always @(dut.eclk_tx) begin
    note(TXA_CLK, $isunknown(txa_clk));
    note(TXA_D, $isunknown(txa_d));
  end

  always @(dut.eclk_tx) begin
    note(TXB_CLK, $isunknown(txb_clk));
    note(TXB_D, $isunknown(txb_d));
  end

  always @(dut.clk_sram) begin
    note(SRAM_CLK, $isunknown(sram_clk));
    note(SRAM_ADDR, $isunknown(sram_addr));
    note(SRAM_CE_N, $isunknown(sram_ce_n));
    note(SRAM_WE_N, $isunknown(sram_we_n));
    note(SRAM_ADV_N, $isunknown(sram_adv_n));
    note(SRAM_OE_N, $isunknown(sram_oe_n));
    note(SRAM_DQ, dq_unknown());
    if (sram_dq === 108'bz) dq_released[phase]++;
  end

  // ctrl outputs change on the rising edge, so look in the middle of the cycle
  always @(negedge dut.clk_ctrl) begin
    note(SPI_MISO, $isunknown(spi_miso));
    note(FLASH_PERMIT, $isunknown(flash_permit));
    note(IRQ_N, $isunknown(irq_n));
    note(FAULT, $isunknown(fault));
  end

  // With ENABLE clear the stripe buffer has nothing to read or write
  always @(posedge sram_clk[0])
    if (phase != 0 && sram_ce_n === 1'b0) sram_commands++;

  // Receive domain resets, logged to compare with the hold of the clock monitors
  always @(dut.u_core.rst_rxa)
    if (reset_n === 1'b1)
      $display("[%0.3f us] rx_a domain reset %s", $realtime / 1000.0,
               dut.u_core.rst_rxa ? "asserted" : "released");

  always @(dut.u_core.rst_rxb)
    if (reset_n === 1'b1)
      $display("[%0.3f us] rx_b domain reset %s", $realtime / 1000.0,
               dut.u_core.rst_rxb ? "asserted" : "released");

  // SPI master, mode 0, 10 MHz, 24-bit words of a value and its CRC-8.
  // The status and every read word must pass their CRC, and status bit 3
  // must stay clear, since this run spoils no transaction.
  logic [15:0] last_status;

  function automatic logic [7:0] crc8(input logic [30:0] bits, input int count);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = count - 1; i >= 0; i--) crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h2F : 8'h00);
    return crc;
  endfunction

  task automatic spi_word(input logic [23:0] out, output logic [23:0] in);
    for (int b = 23; b >= 0; b--) begin
      spi_mosi = out[b];
      #50;
      spi_sck = 1'b1;
      in[b] = spi_miso;
      #50;
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_command(input logic [15:0] command);
    logic [23:0] received;
    spi_cs_n = 1'b0;
    #60;
    spi_word({command, crc8({15'd0, command}, 16)}, received);
    last_status = received[23:8];
    if (received[7:0] !== crc8({15'd0, received[23:8]}, 16))
      fail($sformatf("SPI status %h with CRC %h", received[23:8], received[7:0]));
    else if (last_status[3] !== 1'b0 || last_status[15:4] !== 12'd0)
      fail($sformatf("SPI status %h", last_status));
  endtask

  task automatic spi_end();
    #60;
    spi_cs_n = 1'b1;
    #200;
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [15:0] value);
    logic [23:0] received;
    spi_command({1'b1, address});
    spi_word({value, crc8({address, value}, 31)}, received);
    spi_end();
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [15:0] value);
    logic [23:0] received;
    spi_command({1'b0, address});
    spi_word(24'h0, received);
    value = received[23:8];
    if (received[7:0] !== crc8({address, received[23:8]}, 31))
      fail($sformatf("read of %h: %h with CRC %h", address, received[23:8], received[7:0]));
    spi_end();
  endtask

  task automatic expect_read(input logic [14:0] address, input logic [15:0] mask,
                             input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                     what, address, value, expected, mask));
  endtask

  task automatic strobe_pulse();
    strobe = 1'b1;
    #300;
    strobe = 1'b0;
    #1000;
  endtask

  // Every domain reset of the core, checked at the settle time. The PLL locks
  // are part of the ctrl, sram and tx resets. rx_a and rx_b are left out,
  // held by the clock monitors.
  function automatic bit reset_tree_released();
    return !(dut.u_core.rst_ctrl || dut.u_core.rst_pix || dut.u_core.rst_sram || dut.u_core.rst_tx
             || dut.u_core.rst_lanes || dut.u_core.rst_sbuf || dut.u_core.rst_asm
             || dut.u_core.clr_rows_sram || dut.u_core.clr_rows_pix
             || dut.u_core.clr_codes_pix || dut.u_core.clr_codes_tx
             || dut.u_core.u_ctrl.far_pix || dut.u_core.u_ctrl.far_sram
             || dut.u_core.u_ctrl.far_tx || dut.u_core.u_ctrl.near_pix
             || dut.u_core.u_ctrl.near_sram || dut.u_core.u_ctrl.near_tx) === 1'b1;
  endfunction

  // Domain reset through DOMAIN_RESET, with STATUS read while it is held
  task automatic domain_reset(input int bit_index, input string name, input bit with_strobe);
    spi_write(15'h0020, 16'(1 << bit_index));
    #1000;
    expect_read(15'h0003, 16'(1 << bit_index), 16'(1 << bit_index), {name, " in reset"});
    if (with_strobe) strobe_pulse();
    spi_write(15'h0020, 16'h0000);
    #1000;
  endtask

  // The clock monitors release the rx domains 100 us after the board reset
  task automatic wait_receivers();
    logic [15:0] status;
    for (int tries = 0; tries < 10; tries++) begin
      spi_read(15'h0003, status);
      if (status[4:3] === 2'b00) return;
    end
    fail("rx domains still in reset");
  endtask

  real release_ns, settle_ns, traffic_ns, end_ns;

  initial begin
    #(RESET_NS);
    reset_n = 1'b1;
    release_ns = $realtime;

    #(SETTLE_NS);
    settle_ns = $realtime;
    phase = 1;
    if (!reset_tree_released()) fail("reset tree still asserted at the settle time");
    $display("[%0.3f us] reset released at %0.3f us, checking from here", settle_ns / 1000.0,
             release_ns / 1000.0);

    #(IDLE_NS);

    // Register traffic
    phase = 2;
    traffic_ns = $realtime;
    $display("[%0.3f us] register traffic", traffic_ns / 1000.0);
    expect_read(15'h0000, 16'hffff, 16'h5A4D, "ID");
    spi_write(15'h0006, 16'd2250);
    spi_write(15'h0005, 16'h000f);
    expect_read(15'h0006, 16'hffff, 16'd2250, "DEADLINE");
    expect_read(15'h0005, 16'hffff, 16'h000f, "IRQ_ENABLE");
    strobe_pulse();

    domain_reset(0, "tx", 0);
    domain_reset(1, "pix", 1);
    domain_reset(2, "sram", 0);
    wait_receivers();
    domain_reset(3, "rx_b", 0);
    domain_reset(4, "rx_a", 0);

    expect_read(15'h001A, 16'hffff, 16'd2, "STROBE_COUNT");
    expect_read(15'h0003, 16'h001f, 16'h0000, "STATUS after the domain resets");
    #(TAIL_NS);
    end_ns = $realtime;

    report();
    $finish;
  end

  task automatic report();
    int bad;
    string phase_name [3];
    phase_name[0] = "before settling";
    phase_name[1] = "idle";
    phase_name[2] = "traffic";
    $display("");
    $display("reset released %0.3f us, settled %0.3f us, traffic from %0.3f us, end %0.3f us",
             release_ns / 1000.0, settle_ns / 1000.0, traffic_ns / 1000.0, end_ns / 1000.0);
    $display("%-14s %-16s %9s %9s %12s %12s", "port", "phase", "samples", "unknown",
             "first (us)", "last (us)");
    for (int i = 0; i < PORTS; i++)
      for (int p = 0; p < 3; p++)
        if (unknown[p][i] == 0)
          $display("%-14s %-16s %9d %9d %12s %12s", port_name[i], phase_name[p], samples[p][i],
                   0, "-", "-");
        else
          $display("%-14s %-16s %9d %9d %12.3f %12.3f", port_name[i], phase_name[p],
                   samples[p][i], unknown[p][i], first_unknown[p][i] / 1000.0,
                   last_unknown[p][i] / 1000.0);
    $display("sram_dq undriven in %0d of %0d idle samples and %0d of %0d traffic samples",
             dq_released[1], samples[1][SRAM_DQ], dq_released[2], samples[2][SRAM_DQ]);
    $display("SRAM commands after settling: %0d", sram_commands);

    bad = 0;
    for (int i = 0; i < PORTS; i++)
      bad += unknown[1][i] + unknown[2][i];
    for (int p = 1; p < 3; p++)
      for (int i = 0; i < PORTS; i++)
        if (samples[p][i] == 0) fail({port_name[i], " never sampled in phase ", phase_name[p]});
    if (sram_commands != 0) fail("SRAM commands issued with ENABLE clear");

    if (bad != 0 || errors != 0) begin
      $display("FAIL: %0d unknown samples after settling, %0d other errors", bad, errors);
      $fatal(1);
    end
    $display("PASS: no unknown output after reset, idle and under register traffic");
  endtask

  // watchdog
  initial begin
    #(RESET_NS + SETTLE_NS + IDLE_NS + 250000.0);
    $display("FAIL: watchdog at %0.3f us", $realtime / 1000.0);
    $fatal(1);
  end

endmodule
