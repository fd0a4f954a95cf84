Clock and reset plan
====================

The board has one 25 MHz reference and two forwarded receive clocks. Three
PLLs make every clock of the design from the reference, and the input links
bring their own. Each clock has its own domain, and each domain has its own
reset, so that any one of them except ctrl can be reset alone while the
others carry on. Every figure below follows from ``rtl/slm_top.sv``,
``rtl/slm_core.sv``, ``rtl/ctrl/slm_ctrl.sv`` and the units they instantiate.

Clocks
------

PLL settings
~~~~~~~~~~~~

All three PLLs take ``ref_clk`` (ball A2) and feed back from CLKOP. A CPHASE
of DIV - 1 is the zero-phase setting, and every further step is one VCO
period.

========  ========  =========  =======  ======  ========================  ==============
PLL       CLKI_DIV  CLKFB_DIV  VCO      Output  Divider and phase         Clock
========  ========  =========  =======  ======  ========================  ==============
PLL_SRAM  3         16         800 MHz  CLKOP   6, CPHASE 5 (0 ns)        sram
\         \         \          \        CLKOS   6, CPHASE 10 (+6.25 ns)   sram_rd
PLL_PIX   1         3          600 MHz  CLKOP   8, CPHASE 7 (0 ns)        pix
\         \         \          \        CLKOS   12, CPHASE 11 (0 ns)      ctrl
PLL_TX    5         48         480 MHz  CLKOP   2, CPHASE 1 (0 ns)        240 MHz, edge
========  ========  =========  =======  ======  ========================  ==============

For example PLL_SRAM compares 25/3 = 8.33 MHz at its phase detector, and the
feedback divider of 16 sets CLKOP to 133.33 MHz, so the VCO runs at 6 x
133.33 = 800 MHz. CLKOS is five VCO periods of 1.25 ns later than CLKOP,
which puts sram_rd 6.25 ns (300 degrees) behind sram. External interface
timing derives this phase from the SRAM read window.

Clock table
~~~~~~~~~~~

==========  ==========  ==================================  ===========================  ==========================================
Clock       Frequency   Source                              Resources                    Drives
==========  ==========  ==================================  ===========================  ==========================================
sram        133.33 MHz  PLL_SRAM CLKOP                      primary clock                stripe buffer controller, write FIFO read
                                                                                         sides, row FIFO write side, released
                                                                                         count receiver, both SRAM register stages,
                                                                                         address and control ODDRX1F, forwarded
                                                                                         SRAM clocks, falling-edge read register
sram_rd     133.33 MHz  PLL_SRAM CLKOS, 6.25 ns late        primary clock                DQ output and capture registers in the
                                                                                         I/O cells, DQ tristate registers
pix         75 MHz      PLL_PIX CLKOP                       primary clock                lanes, row FIFO read side, released count,
                                                                                         code FIFO write sides, pix agent
ctrl        50 MHz      PLL_PIX CLKOS                       primary clock                SPI port with the I/O registers of its
                                                                                         pins, registers, sequencer, clock
                                                                                         monitors, ctrl sides of every handshake
tx          120 MHz     PLL_TX, one ECLKSYNCB,              one edge clock on ECLK0 of   frame assembler, code FIFO read sides,
                        CLKDIVF by 2                        banks 2 and 3, one           ODDRX2F of both driver links
                                                            right-side CLKDIVF, primary
                                                            clock
rx_a        120 MHz     rxa_clk (PCLK pair, bank 7),        edge clock of bank 7,        IDDRX2F of link A, link A receiver, write
                        ECLKSYNCB, CLKDIVF by 2             left-side CLKDIVF, primary   FIFO A write side, its clock monitor's
                                                            clock                        divider
rx_b        120 MHz     rxb_clk (PCLK pair, bank 6),        ECLK1 of bank 6 through the  the same for link B
                        ECLKBRIDGECS, ECLKSYNCB, CLKDIVF    edge clock bridge, second
                        by 2                                left-side CLKDIVF, primary
                                                            clock
==========  ==========  ==================================  ===========================  ==========================================

That is seven primary clocks, three edge clock synchronizers driving four banks' edge clocks, and three of the four PLLs.
Link B's receive clock goes through the edge clock bridge only so that the
packer takes ECLK1 of bank 6, because with both left-side banks on ECLK0 the
two links would have to share one CLKDIVF.

The SPI port has no clock of its own. The first flop of the SCK, CS_N and MOSI
synchronizers is the input register in each pin's I/O cell, and MISO leaves
from the output register of its pin, all on ctrl. The routes between those
registers and the pads are fixed by the device, so the port's timing at its
balls does not depend on the placement (External interface timing, SPI port).
Only the second synchronizer stage and the port's logic are placed in the
fabric.

The SRAM forwarded clocks are ODDRX1F cells on sram with D0 = 0 and D1 = 1,
so each SRAM clock rises in the middle of the sram cycle in which address and
controls leave. The driver links' forwarded clocks are ODDRX2F cells on their
link's edge clock with the pattern 1010, so they are edge aligned with the
data. The input link data pass a DELAYG in ECLK_CENTERED mode, which matches
the delay of the edge clock tree, so the centred forwarded clock still samples
in the middle of the bit.

Related clocks
~~~~~~~~~~~~~~

Only clocks of one PLL have a fixed phase. pix, sram and tx come from one
reference, so their rates are exact, but their phases are not fixed and every
transfer between them goes through a crossing. rx_a and rx_b are asynchronous
to everything. The pairs that do share a PLL are timed as follows.

===================  ===========================  ==========  ==========================================
Transfer             Registers                    Budget      How it is timed
===================  ===========================  ==========  ==========================================
sram to sram_rd      write data and tristate      6.25 ns     nextpnr reports the paths but holds them
                     stage to the DQ I/O                      to no target, so
                     registers                                ``tools/crossing_check.py`` judges setup
                                                              and hold on the routed SDF, with the
                                                              0.30 ns skew allowance below.
sram_rd to sram      capture register to the      5.0 ns      the same
falling edge         falling-edge register
sram falling to      falling-edge register to     3.75 ns     nextpnr, as a half-cycle path of sram,
rising edge          the first read stage                     and the crossing check as above
pix and ctrl         handshakes and two-flop      \-          Every path between them belongs to a
                     synchronizers                            crossing, so they are handled as unrelated
                                                              although their edges meet every 40 ns.
ECLK to SCLK         inside every IDDRX2F and     \-          not timed by the flow, see below
                     ODDRX2F
===================  ===========================  ==========  ==========================================

Every other path between two clocks belongs to a crossing listed in the
Pattern generator specification, section Crossing instances. nextpnr reports
such paths without a target. ``make pnr`` therefore runs the crossing check on
every seed, which reads that table, bounds each listed crossing in the routed
delays and fails on any clock-to-clock path that the table does not list.

Hold within a clock
~~~~~~~~~~~~~~~~~~~

``tools/hold_check.py`` checks hold on every register-to-register path of the
routed SDF and takes an assumed clock skew allowance of 0.30 ns from every
slack, since nextpnr's SDF gives one delay from each global buffer to all its
registers. Two kinds of RAM input have long hold times in that SDF: a block
RAM's DIB inputs 0.228 ns and a LUT RAM's write address 0.246 to 0.320 ns. A
flop one tile away reaches them about 0.46 ns after its clock edge, which
leaves less than the allowance, and the placer puts such a flop next to its
RAM whenever the RAM is its only load. ``tools/hold_buffers.py`` therefore
moves every such input that a flop drives directly onto a LUT4 that passes the
flop's value on; ``make synth`` runs it on the Yosys netlist, so place and
route and the gate-level runs read the netlist with these buffers (their
count is in runs/pnr_full.md). Each halftoner's level table also stores its
entries at a scrambled index, so its write address passes a gate of its own.
The register file's yaw table is such a LUT RAM too, and its write address
gets the same buffers.

Edge-clock transfers of the I/O gearing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each IDDRX2F and ODDRX2F moves four bits between its 240 MHz edge clock
(ECLK) and the 120 MHz divided clock (SCLK) inside the I/O logic. nextpnr's
timing model has no arcs for these transfers, and its SDF has none either, so
neither nextpnr nor ``tools/hold_check.py`` sees them. What guarantees them is
the device's high-speed I/O gearing rule: the gearing cell's ECLK comes from
an ECLKSYNCB, and its SCLK from a CLKDIVF that divides that same edge clock,
so the divided clock is derived from the edges that it is transferred
against (ECP5 and ECP5-5G High-Speed I/O Interface, Lattice technical note,
section High-Speed I/O Interface Building Blocks, Edge Clocks). We have read
that note's contents and its timing-analysis sections, not the full text of
the section cited.

The design keeps that rule as follows:

* Input link A: ECLKSYNCB of bank 7 and the CLKDIVF that divides its output
  feed every IDDRX2F of the link.
* Input link B: the same with the bridged clock of bank 6 and the second
  left-side CLKDIVF.
* Driver links A and B: one ECLKSYNCB, driven by CLKOP of PLL_TX, and the
  right-side CLKDIVF that divides its output feed every ODDRX2F of both
  links. nextpnr promotes that one edge clock to ECLK0 of bank 2 and ECLK0 of
  bank 3 on the dedicated edge clock wiring, so both banks' gearing cells
  take ECLK and SCLK from the same synchronizer and divider. The two banks'
  edge clock trees still differ by their own insertion delays, which the
  routed SDF gives and ``tools/io_budget.py`` uses for each link's clock and
  data at the balls.

The flow does not check any of this beyond the structure: nextpnr times
neither the ECLK to SCLK transfer nor the phase of a divider, and the
simulation models (``sim/ecp5/``) treat
every edge clock as ideal, restart each output word at the SCLK edge and
start every divider in the same phase. The edge clocks are never stopped and the dividers never reset either (STOP
of every ECLKSYNCB and RST of every CLKDIVF and gearing cell are tied low), so
each divider starts in whatever phase the device gives it. On the input links
that only rotates the 4-bit words, which the comma search in the fabric
absorbs. On the driver links the start-up phase of each pair's words is not
checked anywhere.

Resets
------

Sources
~~~~~~~

========================  ====================================  ==========================================
Source                    Kind                                  Resets
========================  ====================================  ==========================================
RESET_N low               asynchronous pin, no filter           every domain and crossing
PLL_PIX loses lock        asynchronous                          every domain and crossing: ctrl, pix,
                                                                sram and tx directly, rx_a and rx_b
                                                                through their request flops
PLL_SRAM loses lock       asynchronous                          sram
PLL_TX loses lock         asynchronous                          tx
DOMAIN_RESET bit          ctrl register, through a request      its domain while the bit is set
                          flop
receive clock monitor     ctrl domain, through the same         its rx domain from 1 us without a clock
                          request flop                          edge until 100 us of clean edges
stripe clear              pix pulse stretched to 4 pix cycles   the row FIFO, the released count and the
                                                                code FIFOs, both sides
========================  ====================================  ==========================================

A ctrl reset from either source therefore resets the whole board, as the
Pattern generator specification, section Domain resets, requires. The sram
and tx resets take the ctrl sources directly, because their request flops
reset to 0. The rx request flops reset to 1, so both rx domains follow the
ctrl reset and then stay in reset until their clock monitors release them.

Domain resets
~~~~~~~~~~~~~

Every domain reset is the OR of its sources, fed to the asynchronous input of
a three-flop ``reset_sync`` in the domain's clock. It asserts at once and
releases on the third rising edge of the domain clock after the last source
has gone. Large units take their own copy from a synchronizer of their own,
so that no single reset flop has to reach across the die.

==========  ============================  ======================  ===============================  ============
Domain      Sources                       Synchronizers           Local stages                     Release
==========  ============================  ======================  ===============================  ============
ctrl        RESET_N, PLL_PIX lock         u_rst_ctrl              none                             60 ns
pix         ctrl's sources, DOMAIN_RESET  u_rst_pix (crossings,   one flop per lane and one for    40 ns, lanes
            bit 1                         stripe-clear stretch),  the minimum and completion       53 ns
                                          u_rst_lanes (lanes)     logic in ``lane_array``
sram        ctrl's sources, PLL_SRAM      u_rst_sram (ctrl        none                             22.5 ns
            lock, DOMAIN_RESET bit 2      crossings), u_rst_sbuf
                                          (controller)
tx          ctrl's sources, PLL_TX lock,  u_rst_tx (ctrl          none                             25 ns
            DOMAIN_RESET bit 0            crossings), u_rst_asm
                                          (frame assembler)
rx_a        RESET_N, DOMAIN_RESET bit 4,  u_rst_rxa               none                             25 ns
            clock monitor A
rx_b        RESET_N, DOMAIN_RESET bit 3,  u_rst_rxb               none                             25 ns
            clock monitor B
==========  ============================  ======================  ===============================  ============

The release column is three periods of the domain clock, the longest time
from the last source going away to the reset falling. The per-lane stages in
``lane_array`` are plain registers of ``rst_lanes`` with ``keep``, so each of
the eight lanes takes the reset one pix cycle after the synchronizer, on both
assertion and release. The SRAM register stages in ``slm_top`` have no reset.
They pass on the idle command that the controller drives in reset, so the
SRAM pins go idle three sram cycles after the controller enters reset (two
stages and the ODDRX1F).

The SPI port's input registers have no reset. Its second synchronizer stage
and the MISO output register are reset with ctrl, and the CS_N flop of that
stage resets low. A transaction that is running when a ctrl reset ends is
therefore ignored until CS_N has risen and fallen again, and MISO stays low
meanwhile.

Crossing resets
~~~~~~~~~~~~~~~

A crossing is reset while either of its domains is, on both sides, so that
its pointers or its handshake restart together. Each FIFO side has a
``reset_sync_req``, which passes its own domain's reset flop, the far
domain's and, where it applies, the stripe clear through a two-flop
synchronizer and holds the result for eight cycles after the last request
goes. Its output ``clr`` is the side's only reset, and every flop of the side
takes it as a synchronous clear, on the slice flop's LSR pin in synchronous
mode.

================================  ===============================  ==========================================
Crossing                          Reset sources                    Side synchronizers
================================  ===============================  ==========================================
write FIFO A                      rx_a or sram                     u_rst_wfa_rx (rx_a), u_rst_wfa_sram (sram)
write FIFO B                      rx_b or sram                     u_rst_wfb_rx (rx_b), u_rst_wfb_sram (sram)
row FIFO and released count       sram or pix or stripe clear      u_rst_rows_sram, u_rst_rows_pix
code FIFOs                        pix or tx or stripe clear        u_rst_codes_pix, u_rst_codes_tx
ctrl handshakes with domain X     ctrl or X                        ctrl side: two-flop synchronizer of X's
                                                                   reset; X side: ``reset_sync`` of ctrl or X
================================  ===============================  ==========================================

The side is cleared at its own clock edges because the FIFO's status outputs
(empty, full, levels) feed logic that only the near domain's reset clears.
Link B's write FIFO enable, for example, depends on link A's empty flag, and
the frame assembler's requests on the code FIFOs' flags. Had an rx_a reset
cleared link A's read side between two sram edges, link B's head pointer and
count could have taken different values at the next edge. The clear is
synchronous for the own domain's reset as well, since a flop's LSR pin is
either asynchronous or synchronous, and nextpnr has no LSR-to-Q arc: an
asynchronous clear would leave the path from the request flop through the
cleared flops into the logic behind them untimed. A synchronous clear in the
LUTs in front of the flops would cost about 700 LUT4. With the LSR pin in synchronous mode every
such path is an ordinary timed path of the side's clock, and no LUT is added.
A side is cleared at the third edge after a request rises, or the fourth
after a metastable first stage (30 ns in sram, 53 ns in pix), so it lags the
rest of its own domain, which is reset asynchronously at once. Its inputs
from that domain are then at their reset values and its outputs go to logic
in reset or to the far side's synchronizers. Each side releases eight cycles
of its own clock after its last request leaves the synchronizer.

The near side's Gray pointer jumps to zero when it is cleared, and the far
side's pointer synchronizer can take that jump as a mixed value. The jump
comes at least three near-side edges after the reset flop rises, and the far
side's clear at most four far-side edges after it, so the pointer and count
synchronizers have three stages against the request's two, and the clear
holds the flops past them by the time the mixed value could reach them. The
eight-cycle hold keeps the clear on until the far side's jump has passed the
synchronizer, even for a request of three cycles. Every FIFO also forms its
full and empty flags, its levels and the released count in those flops, so
no logic outside the side and no block RAM enable meets a synchronizer output
directly. ``tools/reset_check.py`` checks these rules on the synthesized
netlist: no asynchronously asserted reset reaches, through logic or through a
flop that it clears, a flop that a reset with the same sources does not hold,
and every multi-bit synchronizer that takes such a jump is held this way.
The crossing check times every path from a request flop on each routed seed,
through any flop whose asynchronous clear it drives, with an assumed LSR-to-Q
delay, and fails on negative slack.

The stripe clear is a one-cycle pix pulse from the pix agent, stretched to
four pix cycles (53 ns) and taken by the row and code crossings as a synchronous clear, directly on the
pix sides and through the two-flop synchronizers on the sram and tx sides. The
sequencer waits 16 ctrl cycles (320 ns) after the clear has been acknowledged
before it sends the exposure start to sram, which covers the 53 ns pulse and
the eight-cycle release on both sides (at most 160 ns from the pulse's start
in pix).

Latencies
~~~~~~~~~

============================================  ==============================================
Event                                         Effect
============================================  ==============================================
DOMAIN_RESET bit written                      domain in reset 3 ctrl cycles (60 ns) after
                                              the SPI port sees CS_N rise at the end of
                                              the writing transaction, since the write is
                                              held until then
DOMAIN_RESET bit cleared                      domain released 3 ctrl cycles plus 3 cycles
                                              of its own clock after that CS_N rise
domain reset asserts or releases              STATUS bit and the sequencer follow 2 to 3
                                              ctrl cycles later
receive clock stops                           rx domain in reset 53 ctrl cycles (1.06 us)
                                              after the monitor's last edge, which lags the
                                              clock by up to 8 rx cycles and 3 ctrl cycles
receive clock returns                         rx domain released 5,003 ctrl cycles
                                              (100.06 us) after the first edge seen, plus 3
                                              rx cycles
RESET_N rises                                 ctrl 60 ns, pix 40 ns and lanes 53 ns, sram
                                              22.5 ns, tx 25 ns later with the PLLs locked,
                                              rx_a and rx_b 100 us after their clocks are
                                              seen
sram domain released                          both signature stores clear in the next
                                              2,048 sram cycles (15.36 us), and a fill
                                              takes no word until its store is clear
============================================  ==============================================

An sram reset leaves the row signature stores with whatever they held, so the
stripe buffer controller clears both of them after every release, and a fill
that opens or starts again meanwhile waits for its store. The words that
arrive in that time wait in the write FIFOs, which hold them (Pattern
generator specification, Stripe buffer data check).

The clock monitor watches bit 3 of a free-running divider in the rx domain,
which toggles every eight rx cycles (67 ns at 120 MHz). Its gap counter takes
50 ctrl cycles without a toggle to call the clock lost, and a further cycle
each for the hold flag and the request flop. The divider has no reset,
because its domain is held in reset exactly while we wait for its clock.

Where the local stages are placed
---------------------------------

The floorplan (``syn/floorplan.py``, described in Floorplan) holds no cell in
a region, so every reset synchronizer is placed freely. The large units take
copies of their own (u_rst_sbuf, u_rst_asm, u_rst_lanes), and each FIFO
crossing has a synchronizer for each side, so every copy drives the flops of
one unit or one side only and the placer pulls it toward them. Each lane's
stage is kept apart by ``keep``, so the placer puts it among that lane's
flops.
