Floorplan
=========

The design fills 85% of the LUT cells of the LFE5U-85F, and left alone the
placer spreads it evenly. That is right for the eight lanes, which only talk
to their own line-buffer RAMs and multipliers at 75 MHz. It is wrong for the
block RAMs of the dual-clock FIFOs, which the placer pulls toward the 75 MHz
side, and for the half-cycle SRAM read stage, which must sit next to its pin.
``syn/floorplan.py`` holds the FIFO block RAMs in rectangles next to the
faster side and fixes the two flops of each pin's read stage next to the pin.
``make pnr`` runs it in nextpnr with ``--pre-place``.

Device coordinates
------------------

nextpnr counts tiles from the top left corner, x from 0 to 125 and y from 0
to 94, so y = 1 is the row next to the top pins. The pins that the regions
serve are:

==========================================  ==========================
Pins                                        Tiles
==========================================  ==========================
SRAM address and controls                   top edge, x = 76 to 112
SRAM0 data (slice 0)                        top edge, x = 6 to 74
SRAM1 data (slice 1)                        left edge, y = 11 to 92
SRAM2 data (slice 2)                        right edge, y = 11 to 77
driver links A and B                        right edge, y = 11 to 71
==========================================  ==========================

Regions
-------

Each region holds the block RAMs whose names start with one of its prefixes.
A block RAM is a cell of its own, so a region on it can always be met.

==============  ================================================  ====================  ================================
Region          Cells                                             Box (x0, y0, x1, y1)  Next to
==============  ================================================  ====================  ================================
rows            row FIFO ``u_core.u_rows``                        50, 1, 112, 30        the controller
write_fifos     write FIFOs ``u_core.u_wfa``, ``u_core.u_wfb``    20, 1, 80, 30         between the receivers (left)
                                                                                        and the controller
code_fifos      code FIFOs ``u_core.g_code_fifo``                 96, 1, 125, 94        the frame assembler
==============  ================================================  ====================  ================================

rows
  The placer pulled the row FIFO's block RAMs toward the lanes that read
  them, and the controller's write address then crossed half the die at
  133 MHz (10.08 ns routed on commit 330652b). The lanes read at 75 MHz, so
  the RAMs go to the writer.

write_fifos
  The controller reads both write FIFOs at 133 MHz while the receivers write
  them at 120 MHz. The region keeps the RAMs between the two, close enough to
  the controller that the RAM read and the pop enables stay short.

code_fifos
  The lanes write the code FIFOs at 75 MHz and the assembler reads them at
  120 MHz, so the RAMs go to the reader.

Fixed flops: the SRAM read stage
--------------------------------

Read data pass from the capture register in the DQ pin's I/O cell (sram_rd)
to a falling-edge sram flop (``g_side[S].dq_fall[i]``, 5.0 ns) and then to a
rising-edge sram flop (``g_side[S].dq_in_stage[i]``, 3.75 ns). The second
transfer has half a cycle, so the two flops must sit next to each other, and
the first must not sit far from the pin. For each of the 108 DQ pins the
script takes the pin's tile from its I/O cell and binds the falling-edge flop
to the free flop site nearest the pin, and the rising-edge flop to the
nearest free site of another tile. A tile holds flops of one kind only,
because the flops of a tile share one clock and its polarity. The placer
treats these 216 flops as fixed, as it does the pins, so they do not enter
legalization.

The rest of the SRAM register stage next to the pads is not held: the write
data stage (``dq_out_stage``), the output enable copies (``dq_oe_stage``, one
for every four pins) and the tristate registers (``dq_tristate``). Each of
these flops has one pin, or four, as its only load, so the placer pulls it
toward them.

Not constrained
---------------

No logic cell is held by a region: the lanes, the link receivers, the
control plane, the stripe buffer controller, the frame assembler, the FIFO
output buffers, the middle SRAM stages and the reset copies are all placed
freely.

Four kinds of region were tried and dropped:

* Small regions around single pins. Flops held next to every pin within 3
  tiles, and then next to the SRAM data pins within 5, made the heap placer
  fail to legalize a transmit gearbox flop, then an SRAM output-stage flop,
  after some 24 and 35 million attempts.
* Strips five tiles deep along each side for the SRAM stages next to the
  pads (153 flops a side) and along the top for the command stage. With
  them, the heap placer's first legalization took more than 10 minutes
  instead of three, a strip that overlapped the frame assembler's region
  could not be legalized on three seeds of five, and once the overlap was
  removed the second iteration had not finished after 20 minutes, where it
  takes under a minute without the strips.
* Regions for the link receivers (the left 28 columns, each link in the rows
  of its own pins) and for the frame assembler over the whole right edge.
  They helped tx but pix fell below 75 MHz and the SRAM read stages missed
  their half-cycle budgets, so they were not kept.
* Regions for the stripe buffer controller (58, 1, 112, 26) and the frame
  assembler (96, 1, 117, 82). nextpnr legalizes a carry chain, a distributed
  RAM, and a look-up table with the flop that it feeds, as one cluster. A
  region that holds some members of a cluster and not the others can't be
  met wherever the rest lands. With the two units' flops held, only 2 of 11
  seeds of commit e4bd238 placed. On the netlist of this floorplan's commit
  the heap placer stopped at its first legalization on 3 of 3 seeds with the
  flops held, on 3 of 3 with every logic cell whose name has the unit's
  prefix held (a carry chain that nextpnr had named fell outside), and on 5
  of 6 with the cells pulled in along the cluster links that the script can
  see. Without the two regions it legalized on every seed
  (runs/pnr_full.md).

Checking the result
-------------------

The script prints the number of cells that it holds in each region, for
example ``floorplan: 4 cells in region rows (50, 1, 112, 30)``, and the
number of read-stage flops it fixed (216). It fails when one of a region's
prefixes matches no cell, for example after a FIFO was renamed, and when a
DQ pin has no falling-edge flop or that flop does not feed exactly one
rising-edge flop.

``tools/placement_png.py`` draws the placement of a routed nextpnr JSON, one
dot a tile and one color a unit, and ``make pnr`` writes it as
``build/pnr/placement_SEED.png``. Blues are the eight lanes, orange the link
receivers (with the control plane's rx agents, whose names match the same
pattern), green the stripe buffer controller, black the control plane,
magenta the frame assembler and grey the code FIFOs. Cells whose names match
no unit, which includes the write and row FIFOs, the reset stages and the
SRAM register stages of the top level, are drawn light grey. Row 0 of the
picture is the top edge of the die. In a good placement the green block
sits near the address pins at the top, magenta near the driver links on the
right edge, and light-grey cells line the SRAM pins.

runs/pnr_full_placement.png is the placement picture of the run named in the
run record in runs/pnr_full.md.
