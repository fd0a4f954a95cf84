External interface timing
=========================

Every figure marked *assumed* below comes from no measurement and no data
sheet read for this project. They are typical values for this class of part
and must be replaced by the data sheet figures of the chosen parts and by the
board's trace lengths before the board is released. The simulation models use
the typical values given here (sim/ecp5/ODDRX1F.v and the testbench's SRAM
model), so the testbench exercises the same capture phase.

SRAM interface
--------------

The three SRAMs share address and control, and each slice has its own data
bus and forwarded clock. Address, controls and the forwarded clocks leave
through ODDRX1F output registers clocked by sram (133.33 MHz, 7.5 ns). The
forwarded clocks are the same registers driven with D0 = 0 and D1 = 1, so each
SRAM clock rises in the middle of the window in which address and controls
are stable. A DQ pin's I/O cell takes a single clock, and its capture register
must run on sram_rd, so its output register runs on sram_rd as well.

=====================================  ======  ======  =========
Figure                                 Min     Max     Source
=====================================  ======  ======  =========
FPGA clock to pad, ODDRX1F (tCO)       2.5 ns  4.0 ns  assumed
Skew between any two SRAM outputs      \-      0.6 ns  assumed
Board flight time, each direction      0.2 ns  0.8 ns  assumed
SRAM setup (tS) / hold (tH)            1.4 ns  0.4 ns  assumed
SRAM clock to output (tCO)             \-      3.2 ns  assumed
SRAM output hold (tOH)                 1.0 ns  \-      assumed
FPGA input setup / hold at IDDRX1F     0.5 ns  0.5 ns  assumed
=====================================  ======  ======  =========

Write and address path
~~~~~~~~~~~~~~~~~~~~~~

Address and controls change at the pad between 2.5 and 4.0 ns after an sram
edge, and the SRAM clock rises 3.75 ns after the same change, give or take
the 0.6 ns skew. The setup margin is 3.75 - 0.6 - 1.4 = 1.75 ns and the hold
margin is 3.75 - 0.6 - 0.4 = 2.75 ns. Flight time cancels to first order,
because clock and data travel together.

Write data is launched by sram_rd, 1.25 ns before the sram edge that launches
the matching address cycle, so it is stable from 1.25 ns before the address
changes to 6.25 ns after. Against the SRAM clock that gives a setup margin of
5.0 - 0.6 - 1.4 = 3.0 ns and a hold margin of 2.5 - 0.6 - 0.4 = 1.5 ns. The
fabric path from sram to sram_rd has 6.25 ns.

Read path
~~~~~~~~~

Take the sram edge at which an ODDRX1F launches a read address as t = 0. The
SRAM clock edge that registers it (E0) reaches the SRAM between 3.75 + 2.5 +
0.2 = 6.45 ns and 3.75 + 4.0 + 0.8 = 8.55 ns. The SRAM's output register
loads the word at the next edge (E1, 7.5 ns later) and holds it until tOH
after the edge after that, so at the FPGA pads the word is valid from 8.55 +
7.5 + 3.2 + 0.8 = 20.05 ns to 6.45 + 15 + 1.0 + 0.2 = 22.65 ns. That is a
2.6 ns window, which holds the 1.0 ns the capture register needs, with 0.8 ns
to spare on each side.

The window lies 5.05 to 7.65 ns after the second sram edge, so an sram edge
can't capture it. The sram_rd clock of PLL_SRAM runs 6.25 ns (five VCO
periods of 1.25 ns, CLKOS_CPHASE 10 against CLKOP_CPHASE 5) behind sram, and
the capture registers in the I/O cells take the data at 21.25 ns, 1.2 ns
after the window opens and 1.4 ns before it closes.

From sram_rd the data moves to a falling-edge sram register (5.0 ns later)
and then to a rising-edge sram register (3.75 ns later). Both are ordinary
paths between related clocks of one PLL. One more sram register stage sits
between the pads and the stripe buffer controller in each direction, so the
placer can bridge the distance from the controller to the three sides that
carry SRAM pins. Counting from the command register in the controller, the
command reaches the ODDRX1F after one stage and read data is valid in the
controller seven cycles after the command (READ_LATENCY 7).

The testbench's SRAM model uses tCO 3.5 ns and tOH 1.5 ns, and the primitive
models add the 3.25 ns clock-to-pad time with no flight time, so in
simulation the word is valid from 25.5 to 31.0 ns after the ODDRX1F's
sampling edge less 7.5 ns, and the sram_rd edge at 28.75 ns sits 3.25 ns and
2.25 ns from its ends.

The address, CE_N, WE_N, ADV_N and OE_N stage registers power up high, so the
first SRAM clock edges after configuration see no command.

Bus turnaround
~~~~~~~~~~~~~~

The SRAMs are no-bus-latency parts, so reads and writes can follow each other
without dead cycles on the SRAM side. The FPGA's own drivers are enabled by
fabric registers next to the pads. The stripe buffer controller keeps one idle
cycle between the last read data and the first write data on the bus, so the
SRAM's output driver (turned off by OE_N) and the FPGA's never overlap.

Input links
-----------

Each input link is source synchronous: the rasterizer forwards a 240 MHz clock
with its edges in the middle of the 2.08 ns bit, so the data eye at the
IDDRX2F is the bit time less the rasterizer's skew and jitter. The receiver
needs no training because every pair is aligned by its own comma search and
the pairs are deskewed by packet-start codes, so any fixed skew between pairs
up to two symbols is absorbed in the fabric. The skew within one bit between
the clock and a data pair must stay inside the IDDRX2F's setup and hold
window, which is the rasterizer's and the board's budget (assumed 0.4 ns
each side of the centre).

Driver links
------------

The driver links send data and a 240 MHz clock from ODDRX2F cells of one edge
clock, so the clock is edge aligned with the data at the pads. The driver must
delay the clock (or the data) by a quarter of a bit, which is an assumption
about the driver.
