// Hold check case written for this project: the file ends inside a CELL, as a cut-off write would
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
        (INTERCONNECT first/Q second/M (40:50:60) (40:50:60))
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
