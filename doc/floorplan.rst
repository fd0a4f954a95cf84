Floorplan
=========

The design fills 74,721 of the 83,640 LUT cells of the LFE5U-85F after
placement (release 1.6, runs/pnr_full.md), and left alone the
placer spreads it evenly. That is right for the eight lanes, which only talk
to their own line-buffer RAMs and multipliers at 75 MHz. It is wrong for the
block RAMs of the dual-clock FIFOs, which the placer pulls toward the 75 MHz
side, and for the half-cycle SRAM read stage, which must sit next to its pin.
``syn/floorplan.py`` fixes the FIFO block RAMs on sites next to the faster
side and the two flops of each pin's read stage next to the pin, and holds
nothing in a region. ``make pnr`` runs it in nextpnr with ``--pre-place``,
with the static placer.

Placer
------

From commit a6ba75c ``make pnr`` uses nextpnr's static placer instead of the
heap placer. It leaves a sixth to a fifth less wire after the annealing
refinement (517,000 to 571,000 in nextpnr's measure on 26 seeds of the
netlists up to 95c88dc, against 660,000 on the heap placer's seed 3 of commit
5c3abdb), router1 rips up about half as many arcs, and a seed takes 30 to 58
minutes in all (one seed of the release 1.0 run 1 hour 41 minutes), where
after the heap placer it took 1.7 hours to more than three and seeds were lost
at the end of sessions (runs/pnr_full.md). The seeds of the batch of 6c7d3ca
took 30 to 55 minutes each. The heap placer's timing weight does not apply to it; the
netlist carries the timing fixes instead (registered FIFO flags and RAM write
stages, copies of wide enables and pointers). The static placer's strict
legalization can run without end on some seeds: on one netlist of this
round it stayed in that step for more than 15 minutes on four seeds of six,
which were stopped, while every seed of the netlists before and after it
passed the step within a few minutes. ``make pnr`` stops a seed after ``PNR_TIMEOUT`` seconds (three
hours), and the seed then fails.

Device coordinates
------------------

nextpnr counts tiles from the top left corner, x from 0 to 125 and y from 0
to 94, so y = 1 is the row next to the top pins. The pins that the fixed
cells serve are:

==========================================  ==========================
Pins                                        Tiles
==========================================  ==========================
SRAM address and controls                   top edge, x = 76 to 112
SRAM0 data (slice 0)                        top edge, x = 6 to 74
SRAM1 data (slice 1)                        left edge, y = 11 to 92
SRAM2 data (slice 2)                        right edge, y = 11 to 77
driver links A and B                        right edge, y = 11 to 71
==========================================  ==========================

Fixed block RAMs
----------------

Block RAM sites lie in four rows, y = 22, 46, 70 and 82, 52 sites a row. Each
group's block RAMs, in name order, take the free sites of its box in order of
their distance from the group's anchor, so a FIFO's RAMs sit side by side.

==============  ================================================  ====================  ==========  ================================
Group           Cells                                             Box (x0, y0, x1, y1)  Anchor      Next to
==============  ================================================  ====================  ==========  ================================
rows            row FIFO ``u_core.u_rows`` (4)                    50, 1, 112, 30        84, 22      the controller and the address
                                                                                                    pins
write_fifos     write FIFOs ``u_core.u_wfa``, ``u_core.u_wfb``    20, 1, 80, 30         56, 22      between the receivers (left)
                (18)                                                                                and the controller
code_fifos      code FIFOs ``u_core.g_code_fifo`` (24)            96, 1, 125, 94        125, 46     the frame assembler and the
                                                                                                    driver links
==============  ================================================  ====================  ==========  ================================

rows
  The placer pulled the row FIFO's block RAMs toward the lanes that read
  them, and the controller's write address then crossed half the die at
  133 MHz (10.08 ns routed on commit 330652b). The lanes read at 75 MHz, so
  the RAMs go to the writer.

write_fifos
  The controller reads both write FIFOs at 133 MHz while the receivers write
  them at 120 MHz. The RAMs sit between the two, close enough to the
  controller that the RAM read and the pop enables stay short.

code_fifos
  The lanes write the code FIFOs at 75 MHz and the assembler reads them at
  120 MHz, so the RAMs go to the reader.

Until this floorplan the three groups were held by regions of the same boxes.
nextpnr's annealing refinement, which follows the heap placer, draws a new
site for a cell only within a few tiles of its present site and inside its
region, and draws again until it finds one. On the netlist of commit 18ac140
the refinement stopped making progress on all eight heap placer runs
(seeds 1 to 6, and seeds 1 and 2 with nextpnr's parallel refinement option),
each for 25 minutes or more where it takes 13 to 18 with fixed block RAMs; one static placer run
and one heap run with other regions got through. Four of the stopped
processes were read
in a debugger: each was in that drawing loop, for a cell of the block RAM
type with a region, and the window values in its registers point to row
y = 22 next to the x = 20 edge of the write FIFOs' box, where the nearest
site, x = 19, lies outside it. Fixed sites take the block RAMs out of the
annealing.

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
data stage (``dq_out_stage``) and the inverted output enable copies
(``dq_off_stage``, one a pin). Each of these flops has one I/O cell as its
only load, so the placer pulls it toward the pin. The output, capture and
tristate registers themselves sit in the pins' I/O cells.

The SPI port needs no fixed flops either. In release 1.1 its first
synchronizer flops and its MISO flop were fabric flops, which the placer put
well inside the die, and MISO changed too late on every routed seed. They are
now the input registers of SCK, CS_N and MOSI and the output register of MISO
(``syn_useioff``), so only the second synchronizer stage is placed freely.

Not constrained
---------------

No cell is held by a region: the lanes and their block RAMs, the link
receivers, the control plane, the stripe buffer controller, the frame
assembler, the FIFO output buffers, the middle SRAM stages and the reset
copies are all placed freely.

Five kinds of region were tried and dropped, the block RAM regions above and
these four:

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

Signature stores
----------------

The data check adds 32 block RAMs, two stores of 16 blocks of 2,048 x 9, and
brings the design to 168 of the 208 block RAM sites. They are not fixed. The
stores are read and written only by the check's logic, through address,
write and select registers in front of and behind the blocks, so no
path from the SRAM capture or the arbiter reaches them. On seed 1 of the
first routed data check netlist (39106a9, runs/pnr_full.md) the placer put
them on rows y = 22 and y = 46 between x = 4 and x = 49, left of the
controller, with the check's flops around x = 26, y = 13 and the rest of the
controller around x = 61. The sram clock was met at 139.02 MHz there, and its
worst path stayed inside the controller's capture logic. Each store's read
side selects its block in two registered stages, each group of four blocks
with its own copy of the select, because the 16 blocks of a store spread over
some 45 columns. On seed 2 of release 1.4 they sit in the same place, on rows
y = 22 (13 blocks) and y = 46 (19 blocks) between x = 4 and x = 46, and the
sram clock's worst paths there are single nets of the controller, not paths
into or out of the stores (runs/pnr_full.md).

Checking the result
-------------------

The script prints the number of block RAMs that it fixes in each group, for
example ``floorplan: 4 block RAMs of group rows fixed in (50, 1, 112, 30)
from (84, 22)``, and the number of read-stage flops it fixed (216). It fails
when one of a group's prefixes matches no block RAM, for example after a
FIFO was renamed, when a group's box has too few free sites, and when a DQ
pin has no falling-edge flop or that flop does not feed exactly one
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

runs/ keeps the pictures of the runs recorded in runs/pnr_full.md:
pnr_full_placement.png of release 1.0, pnr_release_1_1_placement.png of
seed 1 of release 1.1, pnr_checked_placement.png of seed 1 of the batch
of 6c7d3ca and pnr_fix_placement.png of seed 1 of the batch of 80c14e7,
which the release 1.2 run placed identically,
pnr_data_check_placement.png of seed 1 of the batch of 39106a9, and
pnr_1_4_placement.png of seed 2 of release 1.4, pnr_1_5_placement.png of
seed 1, the committed seed, of release 1.5, and pnr_1_6_placement.png of
seed 1, the committed seed, of release 1.6.
