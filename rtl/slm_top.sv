// Pattern generator top level: pins, PLLs, edge clocks, I/O gearing and I/O registers.
// Everything behind the I/O cells is in slm_core. The SRAM clocks are forwarded
// inverted, so the SRAMs sample address and write data in the middle of the
// 7.5 ns window that the I/O registers launch.
module slm_top #(
  parameter int FRAME_ROWS = 256
) (
  input  logic        ref_clk,

  input  logic        rxa_clk,
  input  logic [4:0]  rxa_d,
  input  logic        rxb_clk,
  input  logic [4:0]  rxb_d,

  output logic        txa_clk,
  output logic [3:0]  txa_d,
  output logic        txb_clk,
  output logic [3:0]  txb_d,

  output logic [2:0]  sram_clk,
  output logic [20:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_n,
  output logic        sram_oe_n,
  inout  wire  [107:0] sram_dq,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        strobe,
  output logic        flash_permit,
  input  logic        reset_n,
  output logic        irq_n,
  output logic        fault
);

  // PLL_SRAM: VCO 800 MHz, sram 133.33 MHz, and sram_rd 6.25 ns (300 degrees)
  // later, in the middle of the read data window at the pins
  logic clk_sram, clk_sram_rd, pll_sram_lock;

  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(10), .CLKOS_FPHASE(0)
  ) u_pll_sram (
    .CLKI(ref_clk), .CLKFB(clk_sram), .CLKOP(clk_sram), .CLKOS(clk_sram_rd),
    .CLKOS2(), .CLKOS3(), .LOCK(pll_sram_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // PLL_PIX: VCO 600 MHz, pix 75 MHz, ctrl 50 MHz
  logic clk_pix, clk_ctrl, pll_pix_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(11), .CLKOS_FPHASE(0)
  ) u_pll_pix (
    .CLKI(ref_clk), .CLKFB(clk_pix), .CLKOP(clk_pix), .CLKOS(clk_ctrl),
    .CLKOS2(), .CLKOS3(), .LOCK(pll_pix_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // PLL_TX: VCO 480 MHz, 240 MHz edge clock for the driver links
  logic clk_tx_fast, pll_tx_lock;

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(48), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) u_pll_tx (
    .CLKI(ref_clk), .CLKFB(clk_tx_fast), .CLKOP(clk_tx_fast), .CLKOS(), .CLKOS2(),
    .CLKOS3(), .LOCK(pll_tx_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // driver links: one edge clock synchronizer for both banks, and the divided
  // clock taken from it, so that every ODDRX2F of both links sees its ECLK and
  // SCLK in the phase that CLKDIVF sets. nextpnr carries the one edge clock to
  // ECLK0 of banks 2 and 3 on dedicated wiring.
  logic eclk_tx, clk_tx;

  ECLKSYNCB u_eclk_tx (.ECLKI(clk_tx_fast), .STOP(1'b0), .ECLKO(eclk_tx));
  CLKDIVF #(.DIV("2.0")) u_div_tx (.CLKI(eclk_tx), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_tx));

  logic [3:0][3:0] txa_bits, txb_bits;

  for (genvar pair = 0; pair < 4; pair++) begin : g_tx_pair
    ODDRX2F u_txa (
      .D0(txa_bits[pair][0]), .D1(txa_bits[pair][1]), .D2(txa_bits[pair][2]), .D3(txa_bits[pair][3]),
      .SCLK(clk_tx), .ECLK(eclk_tx), .RST(1'b0), .Q(txa_d[pair])
    );
    ODDRX2F u_txb (
      .D0(txb_bits[pair][0]), .D1(txb_bits[pair][1]), .D2(txb_bits[pair][2]), .D3(txb_bits[pair][3]),
      .SCLK(clk_tx), .ECLK(eclk_tx), .RST(1'b0), .Q(txb_d[pair])
    );
  end

  // forwarded 240 MHz clocks, edge aligned with the data
  ODDRX2F u_txa_clk (.D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .SCLK(clk_tx), .ECLK(eclk_tx), .RST(1'b0), .Q(txa_clk));
  ODDRX2F u_txb_clk (.D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .SCLK(clk_tx), .ECLK(eclk_tx), .RST(1'b0), .Q(txb_clk));

  // input links: forwarded clock to its bank's edge clock, 4:1 gearing
  logic eclk_rxa, eclk_rxb, clk_rxa, clk_rxb;

  ECLKSYNCB u_eclk_rxa (.ECLKI(rxa_clk), .STOP(1'b0), .ECLKO(eclk_rxa));
  CLKDIVF #(.DIV("2.0")) u_div_rxa (.CLKI(eclk_rxa), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_rxa));
  // Link B enters through the edge clock bridge, which makes the packer take
  // bank 6's ECLK1; both left-side banks on ECLK0 would need the same CLKDIVF.
  logic rxb_bridged;

  ECLKBRIDGECS u_bridge_rxb (.CLK0(rxb_clk), .CLK1(rxb_clk), .SEL(1'b0), .ECSOUT(rxb_bridged));
  ECLKSYNCB u_eclk_rxb (.ECLKI(rxb_bridged), .STOP(1'b0), .ECLKO(eclk_rxb));
  CLKDIVF #(.DIV("2.0")) u_div_rxb (.CLKI(eclk_rxb), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_rxb));

  logic [4:0][3:0] rxa_bits, rxb_bits;

  // The links forward a clock centred in the bit. The data pass the input
  // delay in its centred-clock mode, which matches the edge clock's insertion
  // delay, so the sampling edge stays in the middle of the eye.
  for (genvar pair = 0; pair < 5; pair++) begin : g_rx_pair
    logic rxa_delayed, rxb_delayed;

    DELAYG #(.DEL_MODE("ECLK_CENTERED")) u_rxa_delay (.A(rxa_d[pair]), .Z(rxa_delayed));
    DELAYG #(.DEL_MODE("ECLK_CENTERED")) u_rxb_delay (.A(rxb_d[pair]), .Z(rxb_delayed));

    IDDRX2F u_rxa (
      .D(rxa_delayed), .SCLK(clk_rxa), .ECLK(eclk_rxa), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(rxa_bits[pair][0]), .Q1(rxa_bits[pair][1]), .Q2(rxa_bits[pair][2]), .Q3(rxa_bits[pair][3])
    );
    IDDRX2F u_rxb (
      .D(rxb_delayed), .SCLK(clk_rxb), .ECLK(eclk_rxb), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(rxb_bits[pair][0]), .Q1(rxb_bits[pair][1]), .Q2(rxb_bits[pair][2]), .Q3(rxb_bits[pair][3])
    );
  end

  // SRAM commands and forwarded clocks through the I/O registers. Two sram
  // register stages sit between the controller and the pads in both
  // directions. The stage next to the pads has a copy for each side that
  // carries SRAM pins, and the floorplan holds it along that side; the middle
  // stage is free to bridge the distance from the controller, which sits next
  // to the address pins, to the far banks.
  logic [20:0]  core_addr, addr_mid, addr_stage;
  logic         core_ce_n, core_we_n, core_adv_n, core_oe_n;
  // The controls power up inactive: the SRAM clock starts with the PLL, and
  // its first edge must not see a command left by configuration.
  logic         ce_n_mid = 1'b1, we_n_mid = 1'b1, adv_n_mid = 1'b1, oe_n_mid = 1'b1;
  logic         ce_n_stage = 1'b1, we_n_stage = 1'b1, adv_n_stage = 1'b1, oe_n_stage = 1'b1;
  logic [107:0] core_dq_out, core_dq_in, dq_out_mid, dq_in_mid;
  logic [2:0]   core_dq_oe, dq_oe_mid;

  // The controller's three drive enables are equal, and Yosys merges equal
  // flops of one process, which left one middle-stage enable driving all
  // three sides across the die. Each side's enable has a process with keep.
  for (genvar side = 0; side < 3; side++) begin : g_oe_mid
    (* keep *) always_ff @(posedge clk_sram) dq_oe_mid[side] <= core_dq_oe[side];
  end

  always_ff @(posedge clk_sram) begin
    addr_mid    <= core_addr;
    ce_n_mid    <= core_ce_n;
    we_n_mid    <= core_we_n;
    adv_n_mid   <= core_adv_n;
    oe_n_mid    <= core_oe_n;
    dq_out_mid  <= core_dq_out;
    core_dq_in  <= dq_in_mid;
  end

  always_ff @(posedge clk_sram) begin
    addr_stage  <= addr_mid;
    ce_n_stage  <= ce_n_mid;
    we_n_stage  <= we_n_mid;
    adv_n_stage <= adv_n_mid;
    oe_n_stage  <= oe_n_mid;
  end

  for (genvar bit_ = 0; bit_ < 21; bit_++) begin : g_addr
    ODDRX1F u_addr (.D0(addr_stage[bit_]), .D1(addr_stage[bit_]), .SCLK(clk_sram), .RST(1'b0), .Q(sram_addr[bit_]));
  end

  ODDRX1F u_ce  (.D0(ce_n_stage),  .D1(ce_n_stage),  .SCLK(clk_sram), .RST(1'b0), .Q(sram_ce_n));
  ODDRX1F u_we  (.D0(we_n_stage),  .D1(we_n_stage),  .SCLK(clk_sram), .RST(1'b0), .Q(sram_we_n));
  ODDRX1F u_adv (.D0(adv_n_stage), .D1(adv_n_stage), .SCLK(clk_sram), .RST(1'b0), .Q(sram_adv_n));
  ODDRX1F u_oe  (.D0(oe_n_stage),  .D1(oe_n_stage),  .SCLK(clk_sram), .RST(1'b0), .Q(sram_oe_n));

  for (genvar slice = 0; slice < 3; slice++) begin : g_sram_clk
    ODDRX1F u_clk (.D0(1'b0), .D1(1'b1), .SCLK(clk_sram), .RST(1'b0), .Q(sram_clk[slice]));
  end

  // SRAM data: the output and capture registers of a DQ pin sit in its I/O
  // cell (syn_useioff) and run on sram_rd, because an I/O cell takes one clock.
  // Write data moves from sram to sram_rd 6.25 ns after it is launched and
  // leaves 1.25 ns ahead of the address, which the mid-cycle SRAM clock
  // absorbs. Read data goes from the sram_rd capture to a falling-edge sram
  // register (5 ns), then to the rising edge (3.75 ns); a rising-edge transfer
  // would leave 1.25 ns. Slice N of DQ sits on side N (top, left, right).
  logic [107:0] dq_pad_out, dq_pad_tristate, dq_pad_in;

  for (genvar side = 0; side < 3; side++) begin : g_side
    (* syn_useioff *) logic [35:0] dq_out_reg, dq_captured;
    logic [35:0] dq_out_stage, dq_fall, dq_in_stage, dq_in_middle;
    logic [35:0] dq_off_stage;
    // The tristate register sits in the pin's I/O cell as well, so that the
    // driver turns on and off a fixed time after the data clock edge.
    (* syn_useioff *) logic [35:0] dq_tristate;

    always_ff @(posedge clk_sram) begin
      dq_out_stage <= dq_out_mid[36*side +: 36];
      dq_in_stage  <= dq_fall;
      dq_in_middle <= dq_in_stage;
    end

    assign dq_in_mid[36*side +: 36] = dq_in_middle;

    // One inverted enable register and one tristate register a pin, so that
    // the sram to sram_rd transfer into the I/O cell is a single route from
    // a flop with no other load (one register for four pins, behind an
    // inverter, took 6.0 of its 6.25 ns on one seed). Each copy needs its own
    // process with keep, since Yosys merges equal bits of one register.
    for (genvar bit_ = 0; bit_ < 36; bit_++) begin : g_tristate
      (* keep *) always_ff @(posedge clk_sram) dq_off_stage[bit_] <= !dq_oe_mid[side];
      (* keep *) always_ff @(posedge clk_sram_rd) dq_tristate[bit_] <= dq_off_stage[bit_];
    end

    always_ff @(posedge clk_sram_rd) begin
      dq_out_reg  <= dq_out_stage;
      dq_captured <= dq_pad_in[36*side +: 36];
    end

    always_ff @(negedge clk_sram) dq_fall <= dq_captured;

`ifdef SYNTHESIS
    assign dq_pad_out[36*side +: 36] = dq_out_reg;
    assign dq_pad_tristate[36*side +: 36] = dq_tristate;
`else
    // clock-to-pad delay of the I/O register, as in the ODDRX1F model
    assign #3.25 dq_pad_out[36*side +: 36] = dq_out_reg;
    assign #3.25 dq_pad_tristate[36*side +: 36] = dq_tristate;
`endif
  end

  for (genvar bit_ = 0; bit_ < 108; bit_++) begin : g_dq
    BB u_pad (.I(dq_pad_out[bit_]), .T(dq_pad_tristate[bit_]), .O(dq_pad_in[bit_]), .B(sram_dq[bit_]));
  end

  slm_core #(.FRAME_ROWS(FRAME_ROWS)) u_core (
    .clk_sram, .clk_pix, .clk_ctrl, .clk_tx, .clk_rxa, .clk_rxb,
    .pll_sram_lock, .pll_pix_lock, .pll_tx_lock, .reset_n,
    .rxa_bits, .rxb_bits, .txa_bits, .txb_bits,
    .sram_addr(core_addr), .sram_ce_n(core_ce_n), .sram_we_n(core_we_n),
    .sram_adv_n(core_adv_n), .sram_oe_n(core_oe_n),
    .dq_out(core_dq_out), .dq_oe(core_dq_oe), .dq_in(core_dq_in),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .strobe, .flash_permit, .irq_n, .fault
  );

endmodule
