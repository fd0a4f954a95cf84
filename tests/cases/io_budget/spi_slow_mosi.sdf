(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "hand-made test case for tools/io_budget.py: MOSI routed to its first synchronizer flop in 13 ns")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        // SRAM clocks
        (INTERCONNECT u_pll_sram/CLKOP \$gbuf\$clk_sram/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_pll_sram/CLKOS \$gbuf\$clk_sram_rd/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_sram/CLKO sram_clk\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram/CLKO sram_clk\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram/CLKO sram_clk\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram/CLKO sram_addr\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram/CLKO sram_ce_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram/CLKO sram_we_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram/CLKO sram_adv_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram/CLKO sram_oe_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram_rd/CLKO g_dq\[0\].u_pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram_rd/CLKO g_dq\[1\].u_pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram_rd/CLKO g_dq\[2\].u_pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram_rd/CLKO dq_tristate_0/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram_rd/CLKO dq_tristate_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sram_rd/CLKO dq_tristate_2/CLK (0:0:0) (0:0:0))
        // SRAM outputs
        (INTERCONNECT sram_clk\[0\]\$tr_io\$IOL/IOLDO sram_clk\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sram_clk\[1\]\$tr_io\$IOL/IOLDO sram_clk\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sram_clk\[2\]\$tr_io\$IOL/IOLDO sram_clk\[2\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sram_addr\[0\]\$tr_io\$IOL/IOLDO sram_addr\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sram_ce_n\$tr_io\$IOL/IOLDO sram_ce_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sram_we_n\$tr_io\$IOL/IOLDO sram_we_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sram_adv_n\$tr_io\$IOL/IOLDO sram_adv_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sram_oe_n\$tr_io\$IOL/IOLDO sram_oe_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        // SRAM data
        (INTERCONNECT g_dq\[0\].u_pad\$IOL/IOLDO g_dq\[0\].u_pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT g_dq\[1\].u_pad\$IOL/IOLDO g_dq\[1\].u_pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT g_dq\[2\].u_pad\$IOL/IOLDO g_dq\[2\].u_pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT dq_tristate_0/Q g_dq\[0\].u_pad/T (300:350:400) (300:350:400))
        (INTERCONNECT dq_tristate_1/Q g_dq\[1\].u_pad/T (400:450:500) (400:450:500))
        (INTERCONNECT dq_tristate_2/Q g_dq\[2\].u_pad/T (500:550:600) (500:550:600))
        (INTERCONNECT g_dq\[0\].u_pad/O g_dq\[0\].u_pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT g_dq\[1\].u_pad/O g_dq\[1\].u_pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT g_dq\[2\].u_pad/O g_dq\[2\].u_pad\$IOL/PADDI (50:50:50) (50:50:50))
        // input links
        (INTERCONNECT rxa_clk\$tr_io/O u_eclk_rxa/ECLKI (250:250:250) (250:250:250))
        (INTERCONNECT u_eclk_rxa/ECLKO eclk_rxa\$buffer/ECLKI (100:100:100) (100:100:100))
        (INTERCONNECT eclk_rxa\$buffer/ECLKO rxa_d\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT rxa_d\[0\]\$tr_io/O rxa_d\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rxb_clk\$tr_io/O u_bridge_rxb/CLK0 (250:250:250) (250:250:250))
        (INTERCONNECT rxb_clk\$tr_io/O u_bridge_rxb/CLK1 (250:250:250) (250:250:250))
        (INTERCONNECT u_bridge_rxb/ECSOUT u_eclk_rxb/ECLKI (50:50:50) (50:50:50))
        (INTERCONNECT u_eclk_rxb/ECLKO eclk_rxb\$buffer/ECLKI (200:200:200) (200:200:200))
        (INTERCONNECT eclk_rxb\$buffer/ECLKO rxb_d\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT rxb_d\[0\]\$tr_io/O rxb_d\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rxb_d\[0\]\$tr_io\$IOL/INDD rxb_d\[0\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        // output links
        (INTERCONNECT u_pll_tx/CLKOP u_eclk_txa/ECLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_eclk_txa/ECLKO eclk_txa\$buffer/ECLKI (100:100:100) (100:100:100))
        (INTERCONNECT eclk_txa\$buffer/ECLKO txa_clk\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_txa\$buffer/ECLKO txa_d\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT txa_clk\$tr_io\$IOL/IOLDO txa_clk\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT txa_d\[0\]\$tr_io\$IOL/IOLDO txa_d\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_pll_tx/CLKOP u_eclk_txb/ECLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_eclk_txb/ECLKO eclk_txb\$buffer/ECLKI (100:100:100) (100:100:100))
        (INTERCONNECT eclk_txb\$buffer/ECLKO txb_clk\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_txb\$buffer/ECLKO txb_d\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT txb_clk\$tr_io\$IOL/IOLDO txb_clk\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT txb_d\[0\]\$tr_io\$IOL/IOLDO txb_d\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        // SPI
        (INTERCONNECT u_pll_pix/CLKOS \$gbuf\$clk_ctrl/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_ctrl/CLKO u_spi.u_sync.meta_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_ctrl/CLKO u_spi.sck_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT spi_sck\$tr_io/O u_spi.u_sync.meta_TRELLIS_FF_Q_2/M (1000:1000:1000) (1000:1000:1000))
        (INTERCONNECT u_spi.u_sync.meta_TRELLIS_FF_Q_2/Q u_spi.sck_TRELLIS_FF_Q/M (500:500:500) (500:500:500))
        (INTERCONNECT \$gbuf\$clk_ctrl/CLKO u_spi.u_sync.meta_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_ctrl/CLKO u_spi.cs_n_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT spi_cs_n\$tr_io/O u_spi.u_sync.meta_TRELLIS_FF_Q_1/M (1200:1200:1200) (1200:1200:1200))
        (INTERCONNECT u_spi.u_sync.meta_TRELLIS_FF_Q_1/Q u_spi.cs_n_TRELLIS_FF_Q/M (500:500:500) (500:500:500))
        (INTERCONNECT \$gbuf\$clk_ctrl/CLKO u_spi.u_sync.meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_ctrl/CLKO u_spi.mosi_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT spi_mosi\$tr_io/O u_spi.u_sync.meta_TRELLIS_FF_Q/M (13000:13000:13000) (13000:13000:13000))
        (INTERCONNECT u_spi.u_sync.meta_TRELLIS_FF_Q/Q u_spi.mosi_TRELLIS_FF_Q/M (500:500:500) (500:500:500))
        (INTERCONNECT \$gbuf\$clk_ctrl/CLKO spi_miso_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT spi_miso_TRELLIS_FF_Q/Q spi_miso\$tr_io/I (1000:1000:1000) (1000:1000:1000))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_sram)
    (DELAY (ABSOLUTE (IOPATH CLKI CLKO (0:0:0) (0:0:0))))
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_sram_rd)
    (DELAY (ABSOLUTE (IOPATH CLKI CLKO (0:0:0) (0:0:0))))
  )
  (CELL (CELLTYPE "EHXPLLL") (INSTANCE u_pll_sram))
  (CELL (CELLTYPE "EHXPLLL") (INSTANCE u_pll_tx))
  (CELL (CELLTYPE "ECLKSYNCB") (INSTANCE u_eclk_rxa))
  (CELL (CELLTYPE "ECLKSYNCB") (INSTANCE u_eclk_rxb))
  (CELL (CELLTYPE "ECLKSYNCB") (INSTANCE u_eclk_txa))
  (CELL (CELLTYPE "ECLKSYNCB") (INSTANCE u_eclk_txb))
  (CELL (CELLTYPE "ECLKBRIDGECS") (INSTANCE u_bridge_rxb))
  (CELL (CELLTYPE "TRELLIS_ECLKBUF") (INSTANCE eclk_rxa\$buffer))
  (CELL (CELLTYPE "TRELLIS_ECLKBUF") (INSTANCE eclk_rxb\$buffer))
  (CELL (CELLTYPE "TRELLIS_ECLKBUF") (INSTANCE eclk_txa\$buffer))
  (CELL (CELLTYPE "TRELLIS_ECLKBUF") (INSTANCE eclk_txb\$buffer))
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE dq_tristate_0)
    (DELAY (ABSOLUTE (IOPATH CLK Q (400:420:440) (400:420:440))))
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE dq_tristate_1)
    (DELAY (ABSOLUTE (IOPATH CLK Q (400:420:440) (400:420:440))))
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE dq_tristate_2)
    (DELAY (ABSOLUTE (IOPATH CLK Q (400:420:440) (400:420:440))))
  )
  (CELL (CELLTYPE "SIOLOGIC") (INSTANCE sram_clk\[0\]\$tr_io\$IOL))
  (CELL (CELLTYPE "IOLOGIC") (INSTANCE sram_clk\[1\]\$tr_io\$IOL))
  (CELL (CELLTYPE "IOLOGIC") (INSTANCE sram_clk\[2\]\$tr_io\$IOL))
  (CELL (CELLTYPE "SIOLOGIC") (INSTANCE sram_addr\[0\]\$tr_io\$IOL))
  (CELL (CELLTYPE "SIOLOGIC") (INSTANCE sram_ce_n\$tr_io\$IOL))
  (CELL (CELLTYPE "SIOLOGIC") (INSTANCE sram_we_n\$tr_io\$IOL))
  (CELL (CELLTYPE "SIOLOGIC") (INSTANCE sram_adv_n\$tr_io\$IOL))
  (CELL (CELLTYPE "SIOLOGIC") (INSTANCE sram_oe_n\$tr_io\$IOL))
  (CELL (CELLTYPE "SIOLOGIC") (INSTANCE g_dq\[0\].u_pad\$IOL))
  (CELL (CELLTYPE "IOLOGIC") (INSTANCE g_dq\[1\].u_pad\$IOL))
  (CELL (CELLTYPE "IOLOGIC") (INSTANCE g_dq\[2\].u_pad\$IOL))
  (CELL (CELLTYPE "IOLOGIC") (INSTANCE rxa_d\[0\]\$tr_io\$IOL))
  (CELL (CELLTYPE "IOLOGIC") (INSTANCE rxb_d\[0\]\$tr_io\$IOL))
  (CELL (CELLTYPE "IOLOGIC") (INSTANCE txa_clk\$tr_io\$IOL))
  (CELL (CELLTYPE "IOLOGIC") (INSTANCE txa_d\[0\]\$tr_io\$IOL))
  (CELL (CELLTYPE "IOLOGIC") (INSTANCE txb_clk\$tr_io\$IOL))
  (CELL (CELLTYPE "IOLOGIC") (INSTANCE txb_d\[0\]\$tr_io\$IOL))
  (CELL (CELLTYPE "TRELLIS_IO") (INSTANCE rxa_clk\$tr_io))
  (CELL (CELLTYPE "TRELLIS_IO") (INSTANCE rxb_clk\$tr_io))
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_ctrl)
    (DELAY (ABSOLUTE (IOPATH CLKI CLKO (0:0:0) (0:0:0))))
  )
  (CELL (CELLTYPE "EHXPLLL") (INSTANCE u_pll_pix))
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_spi.u_sync.meta_TRELLIS_FF_Q_2)
    (DELAY (ABSOLUTE (IOPATH CLK Q (400:400:400) (400:400:400))))
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (250:250:250))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (250:250:250))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_spi.sck_TRELLIS_FF_Q)
    (DELAY (ABSOLUTE (IOPATH CLK Q (400:400:400) (400:400:400))))
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (250:250:250))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (250:250:250))
    )
  )
  (CELL (CELLTYPE "TRELLIS_IO") (INSTANCE spi_sck\$tr_io))
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_spi.u_sync.meta_TRELLIS_FF_Q_1)
    (DELAY (ABSOLUTE (IOPATH CLK Q (400:400:400) (400:400:400))))
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (250:250:250))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (250:250:250))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_spi.cs_n_TRELLIS_FF_Q)
    (DELAY (ABSOLUTE (IOPATH CLK Q (400:400:400) (400:400:400))))
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (250:250:250))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (250:250:250))
    )
  )
  (CELL (CELLTYPE "TRELLIS_IO") (INSTANCE spi_cs_n\$tr_io))
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_spi.u_sync.meta_TRELLIS_FF_Q)
    (DELAY (ABSOLUTE (IOPATH CLK Q (400:400:400) (400:400:400))))
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (250:250:250))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (250:250:250))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_spi.mosi_TRELLIS_FF_Q)
    (DELAY (ABSOLUTE (IOPATH CLK Q (400:400:400) (400:400:400))))
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (250:250:250))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (250:250:250))
    )
  )
  (CELL (CELLTYPE "TRELLIS_IO") (INSTANCE spi_mosi\$tr_io))
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE spi_miso_TRELLIS_FF_Q)
    (DELAY (ABSOLUTE (IOPATH CLK Q (400:400:400) (400:400:400))))
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (250:250:250))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (250:250:250))
    )
  )
  (CELL (CELLTYPE "TRELLIS_IO") (INSTANCE spi_miso\$tr_io))
)
