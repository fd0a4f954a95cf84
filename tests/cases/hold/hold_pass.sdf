// Hold check case written for this project: every path meets hold, clk_a -> clk_b is a crossing
(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "hold_pass")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT u_pll/CLKOP \$gbuf\$clk_a/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_a/CLKO first/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO second/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO third/CLK (0:0:0) (0:0:0))
        (INTERCONNECT first/Q second/M (40:50:60) (40:50:60))
        (INTERCONNECT second/Q invert/A (30:35:40) (30:35:40))
        (INTERCONNECT invert/F third/DI (30:35:40) (30:35:40))
        (INTERCONNECT u_pll/CLKOS \$gbuf\$clk_b/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clk_b/CLKO fourth/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO fifth/CLK (0:0:0) (0:0:0))
        (INTERCONNECT third/Q fourth/M (40:50:60) (40:50:60))
        (INTERCONNECT first/Q fifth/M (40:50:60) (40:50:60))
      )
    )
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_pll)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE first)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:110:120) (100:110:120))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE second)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:110:120) (100:110:120))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (50:60:70))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (50:60:70))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE invert)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (200:210:220) (200:210:220))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE third)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (100:110:120) (100:110:120))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (400:410:420) (100:110:120))
      (SETUPHOLD (negedge DI) (posedge CLK) (400:410:420) (100:110:120))
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_b)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fourth)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (50:60:70))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (50:60:70))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifth)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (50:60:70))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (50:60:70))
    )
  )
)
