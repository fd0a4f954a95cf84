// Simulation model of the ECP5 PLL: output frequencies and phases from the
// divider settings, locked to the measured input period. Feedback must be
// taken from CLKOP (FEEDBK_PATH "CLKOP"), which is all the design uses.
`timescale 1ns / 1ps
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED"
) (
  input  CLKI, CLKFB, RST, STDBY, PHASESEL0, PHASESEL1, PHASEDIR, PHASESTEP,
  input  PHASELOADREG, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP, CLKOS, CLKOS2, CLKOS3,
  output reg LOCK,
  output INTLOCK, REFCLK, CLKINTFB
);

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  realtime t_last, t_in, t_vco, t_ref;
  integer edges, good_periods;

  // A testbench sets this through a hierarchical reference to take this PLL
  // alone off the reference, which all PLLs of the design share.
  reg reference_cut;

  initial begin
    CLKOP = 0; CLKOS = 0; CLKOS2 = 0; CLKOS3 = 0; LOCK = 0;
    edges = 0; t_in = 0; t_vco = 0; t_ref = 0; good_periods = 0;
    reference_cut = 0;
  end

  // input period from the first edges, then lock after 16 reference cycles
  always @(posedge CLKI) if (!reference_cut) begin
    if (edges > 0) t_in = $realtime - t_last;
    t_last = $realtime;
    if (edges <= 18) edges = edges + 1;
    if (edges == 2) begin
      t_vco = t_in * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
      t_ref = t_in;
    end
    if (edges == 18) LOCK = 1;

    // Once locked, a period more than an eighth off the first one drops LOCK,
    // and 16 good periods in a row bring it back.
    if (edges > 18) begin
      if (t_in > 1.125 * t_ref || t_in < 0.875 * t_ref) begin
        LOCK = 0;
        good_periods = 0;
      end else if (!LOCK) begin
        good_periods = good_periods + 1;
        if (good_periods == 16) LOCK = 1;
      end
    end
  end

  // A reference that stops drops LOCK after two to four periods without an
  // edge. The outputs keep the locked frequency meanwhile, where a real VCO
  // would drift.
  initial begin
    wait (LOCK);
    forever begin
      #(2 * t_ref);
      if ($realtime - t_last > 2 * t_ref) begin
        LOCK = 0;
        good_periods = 0;
      end
    end
  end

  task automatic run_output(input integer div, input integer cphase, input integer fphase,
                            input integer which);
    realtime half, offset;
    begin
      wait (t_vco > 0);
      half = t_vco * div / 2.0;
      offset = t_vco * ((cphase - CLKOP_CPHASE) + fphase / 8.0);
      while (offset < 0) offset = offset + 2 * half;
      #(offset);
      forever begin
        case (which)
          0: CLKOP = 1; 1: CLKOS = 1; 2: CLKOS2 = 1; default: CLKOS3 = 1;
        endcase
        #(half);
        case (which)
          0: CLKOP = 0; 1: CLKOS = 0; 2: CLKOS2 = 0; default: CLKOS3 = 0;
        endcase
        #(half);
      end
    end
  endtask

  initial run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
  initial if (CLKOS_ENABLE == "ENABLED") run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

endmodule
