// Hold check case written for this project: a delay with two values where min:typ:max belongs
(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "hold_fail")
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
        (INTERCONNECT first/Q second/M (40:60) (40:60))
        (INTERCONNECT second/Q invert/A (30:35:40) (30:35:40))
        (INTERCONNECT invert/F third/DI (30:35:40) (30:35:40))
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
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (300:310:320))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (300:310:320))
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
)
