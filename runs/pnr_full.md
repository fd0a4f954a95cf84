# Whole design: synthesis, placement and routing

The latest round is the section Round of commits 3d5aa25, a6ba75c and 95c88dc, with the release run of 95c88dc from a clean clone; the sections before it are the earlier rounds, oldest first after this introduction.

The whole design (slm_top with FRAME_ROWS 256) of commit 330652b was synthesized with `syn/synth.ys` (Yosys 0.69, read_slang, synth_ecp5 with `abc9 -W 1000`, 287 s) and placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7`, pin plan constraints/slm_top.lpf). It routes completely. Four of the six clocks missed their targets: sram, tx, rx_a and rx_b. pix and ctrl were met. With the FIFO levels registered (commit 5b155e2) and the FIFO block RAMs held by a floorplan next to the side whose paths are tightest (syn/floorplan.py), only sram (127.7 MHz of 133.3) and tx (92.1 of 120) still miss; see Floorplan below. Block RAM output registers and the frame assembler's lane heads (commit 2ac3748) raised tx to 107.9 to 109.2 MHz on three seeds, but sram fell to 115.1 to 120.5, and routing took two to three hours. With the output registers on the write FIFOs only (commit f01e8c0) one routed seed gives tx 113.1 and sram 122.2 MHz; see Output registers and lane heads below.

## Utilization

Synthesis, per unit (`tools/unit_report.py`), against the customer's estimates:

| Unit | LUT4 eq. | Estimate | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| Link receivers (both) | 4,744 | 3,000 | 2,383 | 0 | 8 | 0 | - |
| Stripe buffer controller | 1,979 | 3,500 | 1,833 | 0 | 12 | 0 | - |
| Coordinate generator | 11,249 | 12,800 | 10,468 | 8 | 16 | 8 | 32 |
| Bilinear interpolator | 12,083 | 13,600 | 11,424 | 64 | 64 | 24 | 32 |
| Dose correction and halftoner | 23,732 | 12,000 | 22,989 | 16 | 16 | 16 | 16 |
| Lane glue (packer, copies) | 1,647 | - | 4,340 | 0 | - | 0 | - |
| Frame assembler | 1,003 | 3,200 | 715 | 0 | 8 | 0 | - |
| Sequencer, strobe, register bus | 2,950 | 1,800 | 3,337 | 0 | 2 | 0 | - |
| Crossings and resets | 2,627 | - | 2,819 | 30 | - | 0 | - |
| Top level (I/O registers) | 91 | - | 706 | 0 | - | 0 | - |
| Total | 62,105 | 49,900 | 61,014 | 118 | 126 | 48 | 80 |

LUT4 equivalents count a carry cell or a 16 x 4 distributed RAM as two LUT4. The halftoner is twice its estimate: 31 compare targets, adders and comparators a lane hold the one-cycle error-diffusion loop. The interpolator grew by 1,200 LUT4 and 850 flip-flops since the last record, because each lane now derives its row limits from its own copy of the frame parameters, where synthesis used to merge the eight identical copies into one. The crossings line holds the FIFO block RAMs that the estimates count under the frame assembler and the stripe buffer controller.

After packing (nextpnr):

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 70,587 | 83,640 | 84% |
| TRELLIS_FF | 60,798 | 83,640 | 72% |
| DP16KD | 118 | 208 | 56% |
| MULT18X18D | 48 | 156 | 30% |
| EHXPLLL | 3 | 4 | 75% |
| TRELLIS_IO | 168 | 365 | 46% |
| IOLOGIC, SIOLOGIC | 94, 62 | 224, 141 | 41%, 43% |

## Routed timing

The flow of `make pnr` (heap placer with timing weight 30, router1, seed 2) was run in one nextpnr process with `--timing-allow-fail` added, so that every clock's figure is reported: placement took 811 s analytic and 503 s annealing, routing 3,399 s. An earlier run had routed the same placement again after reloading it, which drops the clock constraints that nextpnr derives from the PLLs while packing, so router1 then worked without timing targets (2,634 s). Both give the same figures within 1.5%. The frequencies are judged against each clock's own target by `tools/pnr_report.py`, which fails when any clock misses its target.

| Clock | Target (MHz) | Routed (MHz) | Result | Routed without constraints (MHz) | After placement (MHz) |
|---|---|---|---|---|---|
| pix | 75.00 | 84.02 | met | 83.87 | 59.59 |
| ctrl | 50.00 | 88.97 | met | 88.75 | 75.52 |
| sram | 133.33 | 99.21 | missed | 99.12 | 76.36 |
| tx | 120.00 | 87.57 | missed | 88.83 | 64.59 |
| rx_a | 120.00 | 116.32 | missed | 116.58 | 105.10 |
| rx_b | 120.00 | 104.80 | missed | 105.71 | 81.13 |

The placer's estimates are 20 to 30% below the routed figures on this design. The two SRAM transfers that nextpnr reports but cannot constrain fit their budgets (doc/io_timing.rst): sram to sram_rd 3.20 ns of 6.25 ns, and the read capture from sram_rd to the falling edge of sram 3.42 ns of 5.0 ns. nextpnr 0.11 does not report hold for this device.

Worst path of each clock, from the run with constraints, and the pix path of the run without:

```
pix   11.90 ns  u_lanes.g_lane[0].u_lane.u_interp.s6b_dy -> s7_v (through a multiplier)
pix   11.92 ns  u_lanes.g_lane[6].u_lane.u_dose.picked_reg -> picked_last   3.48 ns logic, 8.44 ns routing
tx    11.42 ns  tx_busy flop -> g_code_fifo[1].u_fifo.out_buffer[1] (CE)
sram  10.08 ns  u_rows.wr_gray -> u_rows.mem.0.1 (write address)
rx_b   9.54 ns  u_wfb.wr_gray -> u_rxb.u_deframe.take
rx_a   8.60 ns  u_rxa.u_deframe.final_due -> entry
ctrl  11.24 ns  u_ctrl.u_regs.walk_index -> levels check carry chain
```

Every worst path is mostly routing. The pix paths are the interpolator's vertical pass through its multiplier and the halftoner's error-diffusion loop, and both meet 75 MHz with 1.4 ns to spare. The sram path runs from the row FIFO's write pointer near the stripe buffer controller to its block RAM, which the placer pulled toward the lanes that read it. The tx path runs from the frame assembler to the output buffer of a code FIFO next to its block RAM, far from the assembler.

## Floorplan

The sram path above runs to a block RAM that the placer pulled far from its writer, and the tx path to an output buffer that sits beside its block RAM, far from the reader. A pre-place script (syn/floorplan.py) now holds the row FIFO's four block RAMs in the top-left region next to the stripe buffer controller, and the code FIFOs' sixteen in the right-hand columns next to the frame assembler. Only block RAMs are held, in wide regions. The netlist was that of commit 5b155e2, which also registers both FIFO levels, the cause of the sram worst path of the intermediate netlist (a write FIFO's pointer decode, level subtraction and overflow compare, 8.12 ns). Same flow, seed 2, one process with the constraints in force: placement 1,641 s and 613 s, routing 3,579 s.

| Clock | Target (MHz) | 330652b | 5b155e2 with the floorplan | Result |
|---|---|---|---|---|
| pix | 75.00 | 84.02 | 79.75 | met |
| ctrl | 50.00 | 88.97 | 89.24 | met |
| sram | 133.33 | 99.21 | 127.71 | missed |
| tx | 120.00 | 87.57 | 92.11 | missed |
| rx_a | 120.00 | 116.32 | 120.93 | met |
| rx_b | 120.00 | 104.80 | 134.52 | met |

The SRAM transfers stay inside their budgets (3.11 ns of 6.25 ns and 3.27 ns of 5.0 ns). The remaining worst paths:

```
sram  7.83 ns  u_wfa.mem.0.1 (4,46) -> u_wfa.out_buffer[0] (4,62)   4.85 ns block RAM clock-to-output, 2.65 ns routing
tx   10.86 ns  u_frame_asm.step (121,8) -> pop logic (121,80) -> g_code_fifo[4].u_fifo.out_buffer[1] CE (86,39)
              1.29 ns logic, 9.56 ns routing
pix  12.54 ns  lane 7 halftoner level load (read_valid) -> clock enable -> coord_gen.rd_step CE
```

The sram path is now one block RAM read into the flop behind it: the block RAM's own clock-to-output time takes 4.85 ns of the 7.5 ns, so the flop must sit next to it. The tx path crosses the right-hand columns twice, because the frame assembler spread over the whole height of the die and the code FIFOs' output buffers stayed near the lanes. A region for the frame assembler and the output buffers next to the transmit pins, and the block RAM output registers of the write FIFOs, are the next steps.

A second floorplan also held the link receivers (the left 28 columns, each in the rows of its own pins) and the frame assembler (the right 30 columns, whole height). It helped tx (103.48 MHz) and kept both receivers met (127.06, 130.01), but pix fell to 73.58 MHz (interpolator multiplier path, 13.59 ns), sram to 118.99 MHz (the falling-edge to rising-edge SRAM read stage, 4.20 ns of 3.75) and the read capture took 5.45 ns of its 5.0 ns budget. It was not kept.

## Output registers and lane heads

The two worst paths of the floorplan run each had a cause that RTL could remove. The write FIFO's block RAM now reads through its output register (REGMODE OUTREG, 0.84 ns clock-to-output instead of 4.85 ns), and the frame assembler keeps each lane's next two words in its own flops, reads the code FIFOs with a registered read enable and plans each step's pops one cycle ahead, so its pop logic no longer reaches across the die (runs/ooc_frame_asm.md). The same commit also gives the halftoner's ready from a flop, resets the SRAM address register and holds the receivers in reset after a board reset. In commit 2ac3748 every dual-clock FIFO used the output register, in the x18 mode of the block RAM, which takes 138 block RAMs. The flow was that of `make pnr` with `--timing-allow-fail` added, seeds 1 to 4 side by side, each writing its SDF for the hold check.

| Clock | Target (MHz) | 5b155e2, seed 2 | 2ac3748, seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| pix | 75.00 | 79.75 | 76.92 | 82.70 | 82.33 |
| ctrl | 50.00 | 89.24 | 89.02 | 89.49 | 83.98 |
| sram | 133.33 | 127.71 | 120.47 | 117.76 | 115.07 |
| tx | 120.00 | 92.11 | 108.17 | 107.89 | 109.18 |
| rx_a | 120.00 | 120.93 | 123.44 | 124.22 | 128.40 |
| rx_b | 120.00 | 134.52 | 139.72 | 118.50 | 134.25 |
| hold, worst slack (ns) | | not checked | 0.228 | 0.228 | 0.228 |
| placement, routing (s) | | 2,254, 3,579 | 1,786, 7,201 | 1,760, 10,885 | 1,631, 10,719 |

Seed 4 was stopped after four hours of routing with 28,000 arcs still to route. The utilization after packing is 71,658 TRELLIS_COMB (85%), 62,101 TRELLIS_FF (74%) and 138 DP16KD.

tx gained 16 MHz, and its worst paths are now inside the frame assembler. sram lost 7 to 13 MHz, because other paths of the sram domain came to the top once the block RAM read was gone. `tools/hold_check.py --max` on the routed SDF lists every failing endpoint, not only the worst, and groups them as follows (failing endpoints on seeds 1, 2 and 3):

| Clock | Start | End | Cause |
|---|---|---|---|
| sram | u_sbuf.u_rx state and stripe_valid | u_sbuf.u_rx state, write FIFO output buffer enables | the stripe buffer controller spread over 80 rows between its link FIFOs (left, middle) and the SRAM address pins (top): the write queue's state and the arbiter's issue_write make a loop of two 3 ns routes |
| sram | rst_sbuf, rst_rows_sram | sbuf state, the released-count synchronizer | one reset flop driving the whole unit, placed far from it |
| sram | a write FIFO's read pipeline flag | its output buffer (146 bits, three entries) | the fill and pop enables of 438 flops (seed 2, 166 endpoints) |
| tx | rst_asm | encoder and gearbox flops of link A, pop plan | the frame assembler's reset flop sat at (35, 72), the links at x = 116 to 124 |
| tx | link B's pop plan, the lane heads | finish_info, pop plan | the frame assembler spread over the whole height of the right edge |

The half-cycle SRAM read capture (falling-edge register to the sram register, 3.75 ns) also shows small negative slack in this analysis on seeds 1 and 3 (-0.110 and -0.018 ns, and -0.213 ns on seed 3 of f01e8c0 below), which nextpnr's own summary folds into the sram figure.

Routing took two to three hours instead of one. The output registers in the x18 mode take 20 more block RAMs than the inferred x36 mode, and the deeper output buffers and the lane heads add about 1,100 flip-flops, so commit f01e8c0 keeps the output register only on the write FIFOs, where the reader runs at 133 MHz; the row FIFO (read at 75 MHz) and the code FIFOs (read into the lane heads) go back to the one-cycle x36 read. That takes 126 block RAMs.

| Clock | Target (MHz) | f01e8c0, seed 3 |
|---|---|---|
| pix | 75.00 | 79.51 |
| ctrl | 50.00 | 92.72 |
| sram | 133.33 | 122.19 |
| tx | 120.00 | 113.05 |
| rx_a | 120.00 | 127.47 |
| rx_b | 120.00 | 122.13 |
| hold, worst slack (ns) | | 0.363 |
| placement, routing (s) | | 1,465, 6,574 |

Seeds 1 and 2 of f01e8c0 were stopped after two hours of routing with 33,000 and 30,000 arcs still to route. Seed 3 routed in 1.8 hours and gives the best tx figure so far. Its sram misses come from one cause, 200 of 210 failing endpoints: the stripe buffer controller picks a word from one of the two write FIFOs, and that decision (word_valid, take_b, five LUTs) pops the FIFO and so enables all its output buffer flops, 8.18 ns with 6.68 ns of routing. The two failing tx endpoints are a code FIFO's block RAM read into its output buffer, 4.85 ns clock-to-output plus the route, which the one-cycle read brings back (8.85 ns of 8.33).

```
sram  8.18 ns  u_sbuf.u_rx word_valid, take_b (16,27) -> u_wfb pop (9,51) -> u_wfb.out_buffer[1] CE (2,27)
tx    8.85 ns  g_code_fifo[3].u_fifo block RAM DOA17 -> out_buffer[1]
pix  12.58 ns  lane 5 interpolator s6b_fy -> s7_v (through a multiplier)
```

Hold was checked with `tools/hold_check.py` on each routed SDF: every same-clock path and the related pair sram and sram_rd have positive slack, the least 0.228 ns (a distributed RAM write in an interpolator) on 2ac3748 and 0.363 ns on f01e8c0. The SDF gives the same delay from each global clock buffer to every register, so clock skew is not in these figures.

## Placement

The placement picture of commit f01e8c0 has been replaced by that of 5c3abdb, seed 3, below.

## Round of commit e4bd238: every named cause in one netlist

The netlist of commit e4bd238 carries all the fixes that the per-endpoint analysis above asked for: the write FIFOs and code FIFOs keep their output words in a ring whose pop moves only a pointer, the code FIFOs read through the block RAM output register, the stripe buffer's write queue closes its loop inside the arbiter, SRAM commands and data pass two stages each way (READ_LATENCY 9) with the stage next to the pads copied per side, the input-link data pass DELAYG in the centred-clock mode, the halftoner holds one compare base a mirror instead of 31 registered targets (51,615 flops after synthesis instead of 60,783), and the floorplan holds the stripe buffer controller with its resets next to the address pins and the frame assembler with its resets next to the driver links. Flow as `make pnr` with `--timing-allow-fail` and `--placer-heap-cell-placement-timeout 0` added, seeds side by side.

| Clock | Target (MHz) | f01e8c0, seed 3 | e4bd238, seed 1 | seed 2 |
|---|---|---|---|---|
| pix | 75.00 | 79.51 | 84.60 | 82.57 |
| ctrl | 50.00 | 92.72 | 86.18 | 90.65 |
| sram | 133.33 | 122.19 | 101.64 | 104.67 |
| tx | 120.00 | 113.05 | 123.41 | 123.96 |
| rx_a | 120.00 | 127.47 | 125.90 | 122.12 |
| rx_b | 120.00 | 122.13 | 124.72 | 125.94 |
| half-cycle SRAM read stage (3.75 ns), slack | | -0.213 | -0.546 | -1.327 |
| hold, worst slack with the 0.30 ns skew allowance (ns) | | 0.063 | -0.005 (4 paths) | 0.094 |
| placement and routing, wall (h:mm) | | 2:17 | 1:43 | 2:53 |

tx, pix, ctrl, rx_a and rx_b are met on both seeds, tx for the first time. sram misses, and the per-endpoint setup analysis of seed 1 (the project's SDF analysis) finds only 20 failing sram endpoints:

```
 9  -2.339  dq_oe_mid  ->  g_side.dq_oe_stage       one flop drives the enables of all three sides
 4  -0.319  u_sbuf.u_rx.link_errors -> link_errors
 1  -0.477  u_sbuf.u_rx.crc_errors -> overflow
 2  -0.073  u_wfa.rd_gray -> its block RAM; 1 -0.113 u_wfb; 2 -0.034 u_rows; 1 -0.026 pop
sram  9.84 ns  dq_oe_mid (111,2) -> g_side[1].dq_oe_stage (5,88), 9.38 ns of routing
```

The cause of the worst group is a merge: the controller's three drive enables are equal, so synthesis kept one flop of the middle stage for all three sides, placed next to the controller, and its net crosses the whole die. The middle stage needs one flop a side, each in a process of its own with keep, as the stage next to the pads has. The half-cycle read stage (falling-edge sram register to the rising edge, 3.75 ns) takes 3.996 ns on seed 1, because the stage next to the pads is no longer held near its pins (see below). The hold misses are four write addresses of one halftoner level-table LUT RAM, -0.005 ns only with the assumed 0.30 ns skew (0.295 ns without it).

Placement was the hard part of this round. The SRAM pad stages held in five-tile strips along their sides stalled the heap placer's legalization (the second iteration had not finished after 20 minutes, against under a minute without the strips), so the strips were dropped and the committed floorplan holds only whole units. Even so, of eleven seeds started on this netlist, two placed and routed (1 and 2). With nextpnr's default cell placement timeout, seeds 6, 7 and 8 failed legalization (a carry cell twice, the write queue's LUT RAM once); with no timeout, seeds 3, 4, 5 and 10 stayed in legalization or annealing for more than 15 minutes without progress and were stopped. The netlist has 691 LUT RAM slices, against 243 before, because the new halftoner reads 7*L[Q] from LUT RAMs; with 76% of the LUT4s used, carry chains and LUT RAMs compete for the same slices. Seeds 9 and 11 were still routing when this record was written.

Checks run on seed 1 by `tools/pnr_report.py` and `tools/hold_check.py`: every crossing of the specification's table is met in the routed delays (Gray bits at most 2.06 ns against 7.5 or 8.33 ns, handshake data at most 2.98 ns), and the SRAM transfers are as in the table above; seed 2 gives the same crossing results. `tools/io_budget.py` was not run on this round's results.

The placement picture of e4bd238 has been replaced by that of 5c3abdb, seed 3, below.

Next round, each with its cause: one middle-stage enable flop a side with keep; the pad stages next to their pins by fixed placement from the floorplan script, since regions stall the legalizer; the two stripe-buffer status paths (link_errors, overflow) registered before their compare; the level table's write address one flop earlier or its RAM moved to reach hold with the skew allowance; and fewer LUT RAM slices in the halftoner's pick (or one seed with a finite, larger cell placement timeout), so that placement legalizes on most seeds.

## Round of commits 18ac140 and 5c3abdb: fixed read stage, fixed block RAMs, no unit regions

Changes in the netlist (18ac140), each with the cause it removes:

| Change | Cause on e4bd238 |
|---|---|
| The middle-stage drive enable is one flop a side, each in a process with keep | synthesis merged the three equal enables into one flop that drove all three sides (seed 1: -2.339 ns, nine endpoints) |
| The two flops of each DQ pin's half-cycle read stage are fixed on the free flop sites nearest the pin (syn/floorplan.py) | the half-cycle transfer took 3.996 and 5.077 ns of its 3.75 ns with the flops placed freely |
| Both driver links' ODDRX2F take ECLK from one ECLKSYNCB and SCLK from the CLKDIVF that divides it | link B's ODDRX2F had their own edge clock but link A's divided clock (known issue 10) |

The netlist of 18ac140 is the netlist of 5c3abdb: the second commit changes only the floorplan. Synthesis of both gives the same JSON file, byte for byte.

### Placement: what the floorplan can hold

The round's first runs showed that the floorplan, not the netlist, decided whether a seed placed at all. Every run below used the netlist of 18ac140, `--placer-heap-timingweight 30`, router1 and the flags of `make pnr`, with the floorplan variant named; "first legalization" is the heap placer's strict legalization in its first iteration, about four minutes in.

| Floorplan variant | Seeds | Result |
|---|---|---|
| stripe buffer controller and frame assembler regions holding every logic cell of the unit, with the cells linked to them as carry chains, distributed RAMs and look-up tables feeding their flops; block RAM regions | 1 to 6 | 1, 2, 3, 5, 6: first legalization failed (a look-up table of the tx domain, 10,001 attempts); 4 placed and routed, see below |
| the same two regions holding flops only | 1 to 3 | first legalization failed: a carry chain that nextpnr had named, and the stripe buffer's write-queue LUT RAM twice |
| the same two regions holding every logic cell whose name has the unit's prefix | 1 to 3 | first legalization failed: the same carry chain on all three |
| no unit region, block RAM regions (commit 18ac140) | 1 to 6 | all legalized; the annealing refinement after the heap placer then made no progress for 25 to 60 minutes, until stopped, on every seed (1 to 6), where it takes 13 to 18 minutes once the block RAMs are fixed |
| the same with `--parallel-refine --threads 2` | 1, 2 | the same stop in the annealing refinement |
| the same with `--placer static` | 1, 2 | seed 2 placed (annealing refinement 544 s) and routed, 51 minutes in all, see below; seed 1 was stopped in the refinement after 8 minutes without output |
| unit regions with every linked cell, fixed block RAMs, no limit on attempts | 1 to 3 | first legalization still running after 5 minutes (20 s on a good seed), stopped |
| unit regions with also the wide-function links followed, fixed block RAMs | 1 to 3 | first legalization failed on a look-up table of the tx domain or of the frame assembler |
| unit regions on flops, with carry chains and LUT RAMs linked to them, fixed block RAMs | 1 to 3 | first legalization failed on a LUT RAM of write FIFO B's output ring |
| no region, fixed block RAMs (commit 5c3abdb) | 1 to 6 | all placed, annealing refinement 774 to 1,062 s |

Two causes came out of these runs:

* Unit regions. A region on the stripe buffer controller or the frame assembler makes the legalizer fail or stall on most seeds, whatever it holds. With 85% of the LUT cells in use, the region's box is filled by cells of other units, which no region keeps out, and nextpnr legalizes carry chains, LUT RAMs and wide functions as clusters whose members must all fit. Of the 21 runs with a unit region, one placed.
* Block RAM regions. The annealing refinement draws new sites for a cell within a few tiles of its present site and inside its region, and draws again until it finds one. Four of the stopped processes were read in a debugger: each was in that loop, for a cell of the block RAM type with a region, and the values in its registers point to row y = 22 next to the x = 20 edge of the write FIFOs' box, where the nearest block RAM site (x = 19) lies outside it. Fixing the block RAMs on sites takes them out of the annealing, and every seed of 5c3abdb placed.

### Routed results

`make -j8 -k full` was started on a clean clone of 5c3abdb (netlist as above, the committed floorplan, `make pnr`'s flags without `--timing-allow-fail`, seeds 1 to 4 side by side). Its full-frame run, full-length rate runs and gate-level runs passed (see below). The table gives every clock of the seeds that had finished routing when this record was written, beside the seed of the same round that placed with unit regions (r5 floorplan, seed 4) and the static placer's seed; those two used the 18ac140 floorplan script with the variant named and are not release runs.

| Clock | Target (MHz) | e4bd238, seed 1 | 5c3abdb, seed 3 | unit regions, seed 4 | static placer, seed 2 |
|---|---|---|---|---|---|
| pix | 75.00 | 84.60 | 73.98 | 83.88 | 73.55 |
| ctrl | 50.00 | 86.18 | 93.26 | 81.77 | 52.18 |
| sram | 133.33 | 101.64 | 110.95 | 135.30 | 130.57 |
| tx | 120.00 | 123.41 | 131.63 | 141.68 | 133.01 |
| rx_a | 120.00 | 125.90 | 113.70 | 115.02 | 112.84 |
| rx_b | 120.00 | 124.72 | 123.14 | 134.23 | 100.51 |
| half-cycle SRAM read stage (3.75 ns), slack | | -0.546 | 2.113 | 2.118 | 2.113 |
| hold, worst slack with the 0.30 ns skew allowance (ns) | | -0.005 | -0.005 (4 paths) | -0.072 (1 path) | -0.072 (2 paths) |
| wall time, synthesis excluded (h:mm) | | 1:43 | 2:08 | 1:45 | 0:51 |

Seeds 1, 2 and 4 of the clean-clone run had not finished routing when this record was written, 3 hours 25 minutes after the run started: router1 had been at it for 2.9 hours and still had 31,917, 25,835 and 1,451 arcs to route, seed 4 at about 7 arcs a minute. Seed 3 took 2:08 in all (placement 24 minutes, routing 1.7 hours).

The changes of this round did what they were for. The half-cycle read stage, which missed by 0.55 and 1.33 ns on e4bd238, now has 2.1 ns to spare on every result, and the read capture 3.3 ns (1.34 and 1.41 ns of 3.75 and 5.0). The middle-stage drive enable no longer appears among the failing endpoints. tx is met on every result.

What the missing clocks come from, by the project's per-endpoint analysis of seed 3's SDF (endpoints with negative setup slack, grouped by start and end):

```
sram  83 endpoints
    4 to 10 per group, worst -1.513  u_sbuf.expo_frame (autonamed flop) -> u_rows block RAM write port, wr_gray, wr_bin
   44, worst -0.508  u_sbuf.u_rx (autonamed flops) -> u_sbuf.u_rx reception registers
    1 each, -0.324 and -0.059  write FIFO read pointer -> its block RAM
rx_a  10 endpoints, worst -0.462  u_wfa.wr_gray -> u_rxa.u_deframe.entry
pix    1 endpoint, -0.184  lane 1 level table ready -> the lane's clock enable (coord_gen rd_step)
```

The placement picture shows the cause of the sram group: without a region the stripe buffer controller (green) settles on the left, between the link receivers and their write FIFOs, while the row FIFO's block RAMs are fixed at x = 84 next to the address pins, so the controller's writes into the row FIFO cross half the die. The run with the unit regions, which holds the controller next to the address pins, meets sram at 135.3 MHz with the same netlist. The rx_a group is the write FIFO's full flag, compared from its Gray pointer, feeding the deframer's drop decision and the entry register; the adder that followed drop is taken off that path by commit 8a28046, which no routed run has yet used. The pix path is one clock-enable net.

I/O budgets: `tools/io_budget.py` as of commit 464efa7 was run by hand on seed 3 and on the unit-region seed. The version in 5c3abdb read nextpnr's input delay value, a 32-bit bit string, as a decimal number (1011 taps, 25 ns), and failed both input links by 26 ns; 464efa7 reads it as binary (11 taps); the pass case of tests/cases/io_budget now carries the 32-bit form, which the tool of 5c3abdb fails (exit 1, rx_b centred clock -25.975 ns). Both links then pass on seed 3 (centred clock, routed figures, setup and hold: rx_a 0.114 and 0.574 ns, rx_b 0.257 and 0.417 ns). The driver links pass (0.939 ns), and so do the SRAM address and controls (1.147 and 2.147 ns) and the read capture (0.368 and 0.270 ns) on every side. The SRAM fails in the write-to-read release on every side and in the write data on the left: the tristate registers of the DQ pins are fabric flops, and their routes to the pads take 0.35 to 5.88 ns (seed 3: SRAM1 write data -3.609 ns, DQ release -5.159 ns). Commit 6e1a40c puts the tristate registers into the pins' I/O cells as well (syn_useioff; 108 fewer fabric flops after packing); no routed run has yet used it.

Hold: four LUT RAM write addresses of a halftoner level table on seed 3 (-0.005 ns) and one block RAM data input on the unit-region and static seeds (-0.072 ns) are short with the assumed 0.30 ns skew allowance; every hold slack is positive without it. Crossings: every crossing of the specification's table is met on seed 3 (`tools/pnr_report.py`).

![placement](pnr_full_placement.png)

Seed 3 of 5c3abdb. The picture replaces that of e4bd238.

Next round, each with its cause: the row FIFO's block RAMs fixed next to the write FIFOs, where the controller settles, or the controller held by fixed anchor cells next to the address pins (regions can't be used); the row FIFO's write side and the reception registers' shared enable registered where the endpoints above show a decision fanning out; the write FIFO's full flag registered before the deframer's drop decision; the lanes' clock enable replicated from its ready flop; and the tristate registers in the I/O cells (6e1a40c) with the rx_a adder change (8a28046).

### Full-size simulation on 5c3abdb

From the same `make -j8 -k full` on the clean clone: the full-frame run (smoke:full, 399 s), the full-length rate runs (rate70, rate48, r7, r6, r7-short) and their planted failures, and the gate-level run on the full-frame netlist (smoke:full, 1,323 s, 524,288 codes equal to the model's) passed, and the gate-level run with the planted inverted LUT failed as it must. The figures of the rate runs equal those of runs/tb_system_rates.md to the last digit printed (rate70: lane time 436.907 us, lead at the driver 60.617 us, write FIFO peak 4 words, SRAM occupancy 46.972%).

Line coverage on the RTL of 18ac140 (the RTL of 5c3abdb): 2,582 of 2,734 lines, 94.4% (`make coverage`).

## Round of commits 3d5aa25, a6ba75c and 95c88dc: static placer, registered FIFO flags, hold buffers

This round carried every cause that the record of 5c3abdb named, moved placement to nextpnr's static placer, and then fixed what each routed batch showed, in three netlists. Each batch ran seeds side by side from a synthesized copy of the working tree (build/r6 to build/r10, not committed); every run used router1, the committed floorplan unless named, and no `--timing-allow-fail`.

Changes, each with the cause it removes:

| Commit | Change | Cause |
|---|---|---|
| 3d5aa25 | cdc_fifo FULL_REG: the write FIFOs' full flags from flops, formed for the pointer after this cycle's write, so never early | rx_a: wfa's Gray pointer through the full compare into the deframer's drop and entry (-0.462 ns, 5c3abdb seed 3) |
| 3d5aa25 | cdc_fifo EMPTY_REG on the write FIFOs: the reader's view of the RAM from a flop | sram: write FIFO read pointer to its block RAM enable (-0.324 ns) |
| 3d5aa25 | cdc_fifo WR_STAGE on the row FIFO: the RAM written from a register stage, the reader's pointer one write cycle later | sram: the controller's write decision through the full compare into the row FIFO's byte enables, wr_bin and wr_gray (37 endpoints, -1.513 ns) |
| 3d5aa25 | sbuf_rx: per-link tile and end-of-stripe qualifiers registered at the judge stage; the expected word count from a registered multiply | sram: judged_link through two gates into 44 counter and copy enables (-0.508 ns) |
| 3d5aa25 | sbuf_ctrl: the SRAM command flops take their own reset copy | sram: rst_sbuf to sram_we_n (-0.165 ns) |
| 3d5aa25 | lane: a local copy of the halftoner's ready flop for the clock enable | pix: level table ready to the coordinate generator's enable (-0.184 ns) |
| a6ba75c | tools/hold_buffers.py: an identity LUT4 in front of every block RAM DIB input and LUT RAM write address that a flop drives directly; the level tables store at a scrambled index | hold: with the 0.30 ns skew allowance, such flop-to-RAM pairs came out 0.005 to 0.072 ns short on every routed seed so far (DIB hold 0.228 ns, WAD hold 0.246 to 0.320 ns in the SDF) |
| a6ba75c | the write queue in four LUT RAM slices, each read with its own copy of the read pointer | sram: queue_rd to write_data (-0.52 and -0.56 ns on two static seeds of the 3d5aa25 netlist) |
| a6ba75c | reg_file: the read selects into flops first | ctrl: 35.4 to 42.0 MHz on static seeds, bus_addr through the read mux |
| a6ba75c | rx_link: the five pairs' error flags summed into a register before the counter; the write FIFOs also take WR_STAGE | rx_b: -2.6 ns on a static seed, the error counter's carry chain behind flags from five decoders |
| a6ba75c | `make pnr`: static placer, PNR_TIMEOUT | router1 took 1.7 to more than 3 hours a seed after the heap placer, and seeds were lost |
| 95c88dc | one inverted enable register a DQ pin (dq_off_stage) | sram to sram_rd: one register for four pins, behind an inverter, took 6.004 of 6.25 ns with the 0.30 ns allowance (a6ba75c seed 4) |
| 95c88dc | a copy of the write-queue write pointer a slice; four copies of the zero tag | sram: queue_wr through its hold buffer to the slices' write addresses (-0.12 to -0.49 ns on seeds 2, 3 and 6 of a6ba75c); the zero tag to 108 data flops (-0.50 ns, seed 3) |
| 95c88dc | cdc_fifo EMPTY_REG keeps the pointer after the next fetch in flops | sram: wfa rd_bin through the adder into the empty compare (-0.374 ns, seed 3) |
| 95c88dc | reg_file: the address decode registered | ctrl: 42.6 MHz on a6ba75c seed 5, bus_addr through the decode and write checks, 20.8 ns of routing |
| 95c88dc | io_budget reads a tristate register in the I/O cell on IOLTO; new case tests/cases/io_budget/iol_tristate, which the tool of a6ba75c fails (exit 2) and this one passes | the tool stopped on every routed run since 6e1a40c ("no routed delay into g_dq[0].u_pad/T") |

The address decode and the read mux rely on the address holding for at least a word of SCK cycles before the read or write that uses it, which the SPI port's framing guarantees (interface specification, SPI port); the top-level tests and the ctrl unit testbench read and write every register through the port. The specification's crossing bounds follow the FIFO changes (rx to sram 60 ns, sram to pix 60 ns).

### Placer

| Placement | Netlist | Seeds | Wire after refinement (nextpnr units) | Ripped-up arcs | Wall time a seed |
|---|---|---|---|---|---|
| heap, timing weight 30 | 5c3abdb | 3 (the only one that finished) | 660,085 | 301,922 | 2:08 |
| static | 6e1a40c to 95c88dc | 26 that finished | 517,130 to 571,038 | 122,579 to 212,481 | 0:30 to 0:58, one seed 1:41 |

With the heap placer on the 3d5aa25 netlist (two seeds, committed floorplan), router1 still had 72,248 and 77,066 arcs to route after 41 minutes, where the static seeds of the same netlist had finished; those two were stopped. On the netlist in between 3d5aa25 and a6ba75c, four of six static seeds stayed in the placer's strict legalization for more than 15 minutes and were stopped; every seed of the a6ba75c and 95c88dc netlists passed that step. Moving the row FIFO's block RAMs next to the write FIFOs (anchor 24, 22) with the static placer left rx_a and rx_b at 84.6 to 99.0 MHz on both seeds tried, against 123.6 to 137.6 with the committed floorplan, so the floorplan stayed as it is.

### Routed results by netlist

Figures in MHz from nextpnr's log; "all" means every clock and nextpnr's exit status 0.

| Netlist | Seed | pix | ctrl | sram | tx | rx_a | rx_b | Wall |
|---|---|---|---|---|---|---|---|---|
| 6e1a40c, static | 1 | 83.88 | 52.91 | 124.61 | 139.08 | 137.63 | 131.65 | 0:45 |
| same | 3 | 87.63 | 41.96 | 124.07 | 134.07 | 135.34 | 123.59 | 0:47 |
| 3d5aa25, static | 1 | 81.17 | 59.77 | 120.50 | 126.36 | 149.45 | 120.61 | 0:48 |
| same | 2 | 87.62 | 55.95 | 117.04 | 131.68 | 131.80 | 120.66 | 0:50 |
| same | 3 | 91.44 | 59.45 | 124.63 | 122.74 | 137.06 | 131.93 | 0:39 |
| a6ba75c, static | 1 | 84.65 | 50.44 | 136.07 | 149.01 | 135.04 | 125.58 | 0:39 |
| same | 2 | 80.85 | 55.02 | 126.53 | 123.32 | 138.91 | 137.63 | 0:45 |
| same | 3 | 86.04 | 53.76 | 124.97 | 137.67 | 147.86 | 130.53 | 0:39 |
| same | 4 | 80.05 | 53.77 | 136.95 | 134.41 | 139.20 | 129.05 | 0:38 |
| same | 5 | 83.77 | 42.55 | 137.78 | 147.28 | 128.60 | 84.65 | 0:41 |
| same | 6 | 79.13 | 56.06 | 125.19 | 138.31 | 123.29 | 118.85 | 0:46 |
| the RTL of 95c88dc before its zero-tag copies were rewritten for Icarus (same function, another netlist), static | 2 | 83.77 | 66.87 | 147.73 | 130.16 | 131.04 | 128.97 | 0:37 |
| same | 3 | 82.75 | 69.00 | 135.83 | 130.55 | 142.23 | 129.95 | 0:50 |
| same | 4 | 92.15 | 69.54 | 148.63 | 126.41 | 141.84 | 122.29 | 0:30 |
| same | 5 | 88.43 | 72.80 | 132.57 | 130.65 | 92.37 | 126.47 | 0:58 |
| same | 6 | 87.63 | 73.17 | 132.49 | 132.98 | 125.63 | 130.98 | 0:46 |

On a6ba75c, seed 1 passed every check by hand (`tools/pnr_report.py`, `tools/hold_check.py`, and `tools/io_budget.py` with the IOLTO change of 95c88dc): hold positive with the allowance (worst 0.094 ns, 0.394 ns without it), every SRAM transfer and crossing met, every I/O margin positive. Seed 4 met every clock but missed the sram to sram_rd transfer (above). Seeds 2, 3 and 6 missed sram at the write queue's write pointer; seed 5 missed rx_b (the deframer's entry, -3.48 ns, and the new error sum, -1.96 ns, with the link's logic spread over the die) and ctrl.

On the netlist before the Icarus rewrite, seeds 2, 3 and 4 met every clock, and seeds 2 and 4 passed hold (0 negative paths, 0.394 and 0.363 ns without the allowance) and every I/O margin by hand; seed 1 was stopped after 52 minutes of routing with 48,867 arcs left, and seeds 5 and 6 missed sram (132.57 and 132.49 MHz) and seed 5 also rx_a (92.37 MHz).

### Release run of 95c88dc from a clean clone

`make -j8 -k full` was started at 23:12 on a clean clone of 95c88dc, with the defaults of the committed Makefile (static placer, router1, seeds 1 to 4, no `--timing-allow-fail`, PNR_TIMEOUT three hours). Its synthesis gave the same netlist as the working tree, byte for byte (`tools/hold_buffers.py`: 570 LUT4 buffers in front of 1,722 RAM inputs). Every seed passed the placer's strict legalization and finished routing. Seeds 4, 2 and 1 were done 43 to 45 minutes after synthesis; while seed 3 was still routing, the reports were run by hand on those three with the tools of 95c88dc, as `make pnr` runs them (`tools/pnr_report.py`, `tools/hold_check.py`, `tools/io_budget.py`), and `ecppack --compress` packed the seeds that passed; the same was done for seed 3 once it finished. `make pnr`'s own summary (build/pnr/summary.md) then gave the same results for all four seeds: every clock met on seeds 1, 2 and 3, three clocks missed on seed 4, no hold path negative, 72 I/O checks on 4 runs with no negative margin; `make pnr` exits 1 because of seed 4, as it must. `make bitstream` then packed seeds 1, 2 and 3 and left seed 4 out ("bitstream: seed 4 misses timing, not packed"), and `make -j8 -k full` ended after 1 hour 59 minutes with status 2, from the failure of `make pnr` on seed 4 alone; every other part of the run passed.

| Clock | Target (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pix | 75.00 | 84.73 | 84.77 | 84.07 | 73.70 |
| ctrl | 50.00 | 69.69 | 54.28 | 68.85 | 48.20 |
| sram | 133.33 | 145.96 | 136.44 | 137.14 | 127.91 |
| tx | 120.00 | 129.12 | 131.60 | 128.55 | 130.11 |
| rx_a | 120.00 | 128.98 | 129.18 | 147.34 | 138.20 |
| rx_b | 120.00 | 135.15 | 123.87 | 137.27 | 131.06 |
| sram to sram_rd, slack of 6.25 ns with the allowance | | 3.044 | 3.307 | 3.097 | |
| half-cycle read stage, slack of 3.75 ns | | 2.118 | 2.118 | 2.113 | |
| read capture, slack of 5.0 ns | | 3.290 | 3.290 | 3.290 | |
| hold, worst slack with the 0.30 ns allowance (without) | | 0.063 (0.363) | 0.063 (0.363) | 0.063 (0.363) | 0.094 (0.394) |
| crossings of the specification's table | | all met | all met | all met | |
| I/O budgets (18 checks a seed) | | all positive | all positive | all positive | all positive |
| bitstream (ecppack) | | packed, 1,723,387 bytes | packed, 1,712,286 bytes | packed, 1,718,448 bytes | not packed |
| placement, routing (s) | | 451, 1,701 | 692, 1,337 | 722, 4,824 | 729, 1,319 |

Utilization after packing (seed 1): 71,414 of 83,640 LUT cells (85%), 51,991 flops (62%), 693 LUT RAM write cells, 134 of 208 block RAMs, 49 multipliers, 168 I/O, 3 PLLs.

I/O budgets, seed 1 (the SRAM and link figures are the same on seeds 2, 3 and 4, since every I/O register sits in its pin's I/O cell): SRAM address and controls 1.147 / 2.147 ns, write data 1.991 / 0.983, read capture 0.368 / 0.270, DQ release 0.499 on every side; rx_a 0.114 / 0.574 and rx_b 0.257 / 0.417 with the centred clock and routed figures; driver links 0.939 ns. The SRAM write and the write-to-read release, which failed on 5c3abdb with the tristate registers in the fabric, now pass.

Seed 4 misses three clocks:

```
sram  8 endpoints, worst -0.318  u_core.u_rows.accept -> u_core.u_rows.accept    (autonamed: the row FIFO's write accept and the pointer flops it enables)
pix   1 endpoint,  -0.236         u_interp.s1_pos -> u_interp.s2_pix0 (one lane)
ctrl  1 endpoint,  -0.747         u_regs.walk_index -> u_regs.commit_request   (the commit walker's compare)
```

Seeds 5 and 6 of the same netlist (byte for byte) ran in the working tree beside the release run, with the same flags: seed 6 met every clock (pix 90.12, ctrl 56.50, sram 141.06, tx 136.09, rx_a 128.22, rx_b 131.01 MHz, 39 minutes); seed 5 missed tx (96.45) and rx_b (119.06). Hold, crossings and I/O budgets were not run on them.

Seed 3 took 1 hour 41 minutes: 722 s of annealing refinement and 4,824 s of routing. Router1 went at 1 to 2 s per thousand arcs like the other seeds until about 170,000 arcs, then twice spent 10 to 15 minutes at 50 to 200 s per thousand while the number of arcs left stayed at 184,000 to 188,000 (ripping up as many as it routed), and then went on at 2 to 6 s per thousand to the end. The same stall was seen on the first seed of the RTL before the Icarus rewrite (stopped after 52 minutes with 48,867 arcs left), and the heap placer's seeds stalled the same way at their ends. Where it happens is not known: router1 does not report where it rips up, and router2's congestion maps were not made for these placements.

![placement](pnr_full_placement.png)

Seed 1 of the release run of 95c88dc: the stripe buffer controller (green) sits at the top between the link receivers (orange, upper left) and the address pins, the control plane (black) below it, the frame assembler (magenta) on the right edge next to the driver links.

The simulations of the same run: the full frame (smoke:full, 488 s) passed; the full-length rate runs passed (rate70: two 70-frame stripes at 3.17 Gb/s, lane time 436.907 us a frame, frame complete 60.598 us before its strobe, write FIFO peak 4 words, SRAM occupancy 46.972%; rate48 at 3.151 Gb/s; r7: the 70-frame stripe at 3.15 Gb/s goes dark, flag log stripe 11 cause 0002, and the next is exposed; r6: write FIFO peak 4 words during refills at line rate; r7-short), and each of the four planted rate failures failed as required; the gate-level run on the full-frame netlist (the netlist with the hold buffers that nextpnr read) passed, 524,288 codes equal to the model's in 1,315 s, and the same netlist with an inverted LUT in lane 2's halftoner failed (65,536 errors). These figures are within 0.03 us of those of 5c3abdb (runs/tb_system_rates.md), and the SRAM occupancy and FIFO peaks are the same, although the FIFO flags and stages of this round add a few cycles to the crossings.

## Round of the stage yaw: commits 9250d20 to ea62ec1

This round added the stage-yaw correction (9250d20) and put the causes of release 1.0's seed 4 into the same netlist. Each routed batch ran `make pnr SEEDS="1 2 3 4"` on the working tree (build/r12 and build/r13, not committed) with the committed flags: static placer, router1, no `--timing-allow-fail`.

| Commit | Change | Cause |
|---|---|---|
| 9250d20 | reg_file's walker reads each word into flops and judges it a cycle later | ctrl: walk_index through the level RAM into the order compare and the commit enables (-0.747 ns, release 1.0 seed 4) |
| 1fe9b54 | sbuf_rows: rows_done and frames_done flops in place of the counters' zero compares | sram: the row generator's enables behind the decrement's carry chain (8 endpoints, -0.318 ns; the record of release 1.0 named them the row FIFO's accept, which is how nextpnr named the nets) |
| 1fe9b54 | interp: the divide by 18 of s1_pos from nine constant truth tables | pix: s1_pos to s2_pix0 through compares and subtracts (-0.236 ns) |
| c10cf74 | sbuf_ctrl: only the first drive slot is cleared at an sram reset | functional, see doc/specification.rst (Domain resets) |

### Routed results

| Netlist | Seed | pix | ctrl | sram | tx | rx_a | rx_b | Result |
|---|---|---|---|---|---|---|---|---|
| c10cf74 (r12) | 1 | 79.59 | 67.32 | 141.28 | 141.58 | 129.77 | 131.13 | every clock met |
| c10cf74 (r12) | 2 | 85.84 | 68.83 | 150.97 | 128.47 | 138.56 | 129.42 | every clock met |
| c10cf74 (r12) | 3 | 85.51 | 58.53 | 143.08 | 136.48 | 130.77 | 124.42 | every clock met |
| c10cf74 (r12) | 4 | 87.99 | 57.76 | 136.37 | 137.01 | 136.50 | 108.96 | rx_b missed |
| de9403c (r13) | 1 | 89.66 | 59.23 | 140.13 | 132.66 | 131.77 | 136.74 | every clock met |
| de9403c (r13) | 2 | 74.48 | 62.21 | 116.48 | 140.25 | 128.30 | 151.75 | pix and sram missed |
| de9403c (r13) | 3 | 87.34 | 65.35 | 137.32 | 130.65 | 124.46 | 135.70 | every clock met |
| de9403c (r13) | 4 | 96.70 | 75.06 | 137.16 | 105.27 | 132.15 | 132.49 | tx missed |

All figures in MHz. The three fixes held: on the first netlist every seed met pix, ctrl and sram, where release 1.0's seed 4 missed all three. Seed 4 missed rx_b instead, from pair 3's input register at the pad through 4.11 ns of routing into the comma search and its enables:

```
clk-to-q  0.50  0.50 Source rxb_d[3]$tr_io$IOL.RXDATA0
routing   4.11  4.61 Net rxb_bits[12] (0,71) -> (2,6)
 ...  four LUTs to u_core.u_rxb.aligned...TRELLIS_FF_Q_1.CE at 9.18 ns, 1.54 ns logic, 7.64 ns routing
```

de9403c put a register between the pad and the comma search. That netlist placed differently and missed on two other seeds: seed 2's pix path ran from lane 6's column counter through its row-end compare to a clock-enable LUT 60 tiles away and back (13.43 ns, 10.63 of it routing), its sram path through the row generator's word stage (8.59 ns, 7.29 routing), and seed 4's tx path through the output link's plan logic. Since c10cf74's netlist met the bar and de9403c's did not do better, ea62ec1 reverted the register, and the release candidate is c10cf74's netlist byte for byte (the synthesized JSON of ea62ec1 has the same MD5 as r12's). The register, a flop for the coordinate generator's row end and a shorter word stage are the fixes for the next round.

Hold was 0 negative on all eight runs with the 0.30 ns allowance (on r12 worst 0.063 ns with it and 0.363 without on seeds 2 to 4, 0.094 and 0.394 on seed 1), every crossing of the specification's table was met and all 72 I/O checks were positive on both batches. `make pnr` took 71 minutes for r12's four seeds and 49 minutes for r13's, beside other runs.

### Release candidate ea62ec1 from a clean clone

`make -j8 -k full` ran on a clean clone of ea62ec1 from 06:12 to 07:42, with the committed defaults (static placer, router1, seeds 1 to 4, no `--timing-allow-fail`), beside the coverage run and other work. Its synthesized netlist is r12's byte for byte, and every seed gave r12's figures again. The run ended with status 2, from `make pnr` failing on seed 4 alone; every other part passed.

| Clock | Target (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pix | 75.00 | 79.59 | 85.84 | 85.51 | 87.99 |
| ctrl | 50.00 | 67.32 | 68.83 | 58.53 | 57.76 |
| sram | 133.33 | 141.28 | 150.97 | 143.08 | 136.37 |
| tx | 120.00 | 141.58 | 128.47 | 136.48 | 137.01 |
| rx_a | 120.00 | 129.77 | 138.56 | 130.77 | 136.50 |
| rx_b | 120.00 | 131.13 | 129.42 | 124.42 | 108.96 |
| sram to sram_rd, slack of 6.25 ns with the allowance | | 3.232 | 3.136 | 2.880 | 3.311 |
| half-cycle read stage, slack of 3.75 ns | | 2.118 | 2.118 | 2.113 | 2.118 |
| read capture, slack of 5.0 ns | | 3.290 | 3.290 | 3.290 | 3.290 |
| hold, worst slack with the 0.30 ns allowance (without) | | 0.094 (0.394) | 0.063 (0.363) | 0.063 (0.363) | 0.063 (0.363) |
| crossings of the specification's table | | all met | all met | all met | all met |
| I/O budgets (18 checks a seed) | | all positive | all positive | all positive | all positive |
| bitstream (ecppack) | | packed, 1,720,727 bytes | packed, 1,712,487 bytes | packed, 1,715,541 bytes | not packed |
| placement, routing (s) | | 756, 1,719 | 833, 1,414 | 734, 2,069 | 759, 3,005 |

Utilization after packing (seed 1): 70,521 of 83,640 LUT cells (84%), 52,236 flops (62%), 733 LUT RAM write cells, 134 of 208 block RAMs, 49 multipliers, 168 I/O, 3 PLLs. `tools/hold_buffers.py` put 570 LUT4 buffers in front of 1,882 RAM inputs.

The simulations of the same run compare every code with the model. The full frame (smoke:full, two frames with 10 mrad of rotation and +1 and -1 mrad of yaw) passed in 287 s. rate70, two 70-frame stripes at 3.17 Gb/s with a random and a ramped 70-frame yaw table, passed: lane time 436.907 us a frame, frame complete 60.593 us before its strobe, write FIFO peak 4 words, SRAM occupancy 46.972%. rate48, r6, r7 (flag log stripe 11 cause 0002, the next stripe exposed) and r7-short passed, and each of the four planted rate failures failed on its own check. Gate level on the full-frame netlist passed (524,288 codes, 1,387 s) and failed with an inverted LUT in lane 2's halftoner (65,536 errors). `make budget` passed with the figures of runs/ooc_yaw_budget.md. `make coverage` on a second clean clone of ea62ec1 gave 94.6% (2,745 of 2,901 lines) in 30 minutes.

The candidate is not a release. The four-state run, which `make test` holds and `make full` does not, stopped at compiling interp.sv in Icarus 13 ("sorry: packed array parameters are not supported yet"); 1fe9b54 had put the divide-by-18 tables into a two-dimensional packed parameter. 1690353 holds them in nine one-dimensional parameters and the four-state run passes on it, but its netlist is new.

![placement](pnr_yaw_placement.png)

Seed 1 of the candidate run: the link receivers (orange) on the upper left, the stripe buffer controller (green) at the top between them and the address pins, the control plane (black) below it, the frame assembler (magenta) on the right edge.

### Netlist of 1690353

1690353 holds the interpolator's tables in one-dimensional parameters so that Icarus reads them, makes the coordinate generator's row end a flop, and brings back the register in front of the comma search. `make pnr SEEDS="1 2 3 4"` on it (build/r15, 52 minutes after synthesis, beside other runs):

| Seed | pix | ctrl | sram | tx | rx_a | rx_b | Result |
|---|---|---|---|---|---|---|---|
| 1 | 90.33 | 69.08 | 138.43 | 131.23 | 134.59 | 139.53 | every clock met |
| 2 | 90.67 | 73.37 | 134.08 | 114.12 | 138.16 | 125.52 | tx missed |
| 3 | 94.39 | 68.76 | 139.28 | 121.23 | 122.23 | 121.18 | every clock met |
| 4 | 92.58 | 82.33 | 135.39 | 132.54 | 145.39 | 130.21 | every clock met |

pix now has 17 to 20% to spare on every seed (79.59 to 87.99 MHz on the candidate), and seed 4 meets rx_b. Seed 2 misses tx through the frame assembler's abort flop, the output link's plan logic and the dark decision into last_info's enables, spread over three places on the right half (8.76 ns, 7.39 of it routing):

```
clk-to-q  0.46  0.46 Source u_core.u_frame_asm.abort_TRELLIS_FF_Q.Q
routing   1.74  2.20 Net u_core.u_frame_asm.abort (105,40) -> ...
routing   2.71  5.26 Net ...g_link[1].u_link.plan_..._TRELLIS_FF_DI_Q[0] (121,32) -> ...
routing   2.28  7.89 Net u_core.u_frame_asm.dark_both_LUT4_C_D[1] (98,12) -> ...
setup     0.00  8.76 Source u_core.u_frame_asm.last_info_TRELLIS_FF_Q_14.CE
```

Hold was 0 negative on all four seeds (110,173 paths; worst 0.363 ns without the allowance on seeds 2 to 4, 0.394 on seed 1), every crossing was met, all 72 I/O checks were positive, and the sram to sram_rd slack with the allowance was 3.867, 3.653, 2.364 and 3.275 ns. Utilization (seed 1): 70,442 LUT cells, 52,284 flops. This netlist meets the bar (seed 1 and two others), and it is the one to run from a clean clone for release 1.1; that run is the release run of 10a2cc4 below. The fix for seed 2's path, a registered dark decision in the frame assembler, was tried in acd1073 below.

### Netlist of acd1073, taken back out

acd1073 put three fixes for the worst paths of 1690353 into one netlist: the frame assembler takes the links' done strobes, frame information and the abort into local flops before its status counters and last_info (seed 2's tx path above); each lane head gets a flop equal to `head_count != 0`, so that the output links' plan does not decode the count (the tx path of seeds 1 and 3, a lane head through seven LUTs to a pop-plan flop); and the row generator keeps `settle_wait == 0` in a flop (the sram path of seeds 1, 3 and 4, `word_last` through five LUTs to the word stage's enables). The unit tx and sbuf tests, the 28-test CI list and the four-state run passed on it. `make pnr SEEDS="1 2 3 4"` (build/r16, the committed flags: static placer, router1, no `--timing-allow-fail`; the batch was synthesized from the working tree, and a synthesis of acd1073's text gives the same netlist but for the source-line attributes):

| Seed | pix | ctrl | sram | tx | rx_a | rx_b | Result |
|---|---|---|---|---|---|---|---|
| 1 | 90.14 | 81.94 | 136.54 | 132.66 | 134.48 | 131.72 | every clock met |
| 2 | 86.71 | 60.82 | 127.86 | 126.86 | 124.78 | 125.08 | sram missed |
| 3 | 87.53 | 73.46 | 123.18 | 119.66 | 133.74 | 133.90 | sram and tx missed |
| 4 | 83.29 | 70.26 | 132.66 | 113.40 | 127.49 | 139.12 | sram and tx missed |

The abort-to-last_info path is gone from every seed, but the same two structures are again the worst, now with more routing: on seeds 2 to 4 the tx path runs from a lane head or a plan flop into a pop-plan flop's enable (6.37 to 6.75 ns of routing in 7.9 to 8.8 ns), and the sram path from the settled flop or `word_last` into the word stage's enables (6.04 to 6.83 ns of routing). Each fix removed a gate, and the placement took more than that back. Hold was 0 negative on all four seeds (110,297 paths) and all 72 I/O checks were positive. Out of context the frame assembler of acd1073 met 160 MHz on two of four seeds (runs/ooc_frame_asm.md, run 7). One seed of four meets the bar's committed seed but not one of three others, and 1690353 met it on three, so c06a4e8 took the change back out and the release is the netlist of 1690353.

### Release run of 10a2cc4 from a clean clone (release 1.1)

10a2cc4 holds the RTL, constraints, scripts and tools of 1690353; the commits between them change the README and run records only. `make -j8 -k full` ran on a clean clone of 10a2cc4 from 09:16 to 10:44 (5,307 s), with the committed defaults (static placer, router1, seeds 1 to 4, no `--timing-allow-fail`), beside the coverage run, the acd1073 batch and other work. Its synthesized netlist is byte for byte that of build/r15, and every seed gave r15's figures again. The run ended with status 2, from `make pnr` failing on seed 2's tx alone; every other part passed. The pinout is that of release 1.0: `git diff 95c88dc 10a2cc4 -- constraints/` is empty.

| Clock | Target (MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| pix | 75.00 | 90.33 | 90.67 | 94.39 | 92.58 |
| ctrl | 50.00 | 69.08 | 73.37 | 68.76 | 82.33 |
| sram | 133.33 | 138.43 | 134.08 | 139.28 | 135.39 |
| tx | 120.00 | 131.23 | 114.12 | 121.23 | 132.54 |
| rx_a | 120.00 | 134.59 | 138.16 | 122.23 | 145.39 |
| rx_b | 120.00 | 139.53 | 125.52 | 121.18 | 130.21 |
| sram to sram_rd, slack of 6.25 ns with the allowance | | 3.867 | 3.653 | 2.364 | 3.275 |
| half-cycle read stage, slack of 3.75 ns | | 2.118 | 2.118 | 2.113 | 2.100 |
| read capture, slack of 5.0 ns | | 3.290 | 3.290 | 3.290 | 3.290 |
| hold, worst slack with the 0.30 ns allowance (without) | | 0.094 (0.394) | 0.063 (0.363) | 0.063 (0.363) | 0.063 (0.363) |
| crossings of the specification's table | | all met | all met | all met | all met |
| I/O budgets (18 checks a seed) | | all positive | all positive | all positive | all positive |
| input delay taps, all ten receive pairs | | 11 | 11 | 11 | 11 |
| bitstream (ecppack) | | packed, 1,710,796 bytes | not packed | packed, 1,710,419 bytes | packed, 1,708,998 bytes |
| placement, routing (s) | | 727, 2,469 | 664, 2,569 | 570, 2,279 | 694, 2,232 |

Seed 1, the committed seed, and seeds 3 and 4 meet every clock, which is the bar. Utilization after packing (seed 1): 70,442 of 83,640 LUT cells (84%), 52,284 flops (63%), 733 LUT RAM write cells, 134 of 208 block RAMs, 49 multipliers, 168 I/O, 3 PLLs; `tools/hold_buffers.py` put 570 LUT4 buffers in front of 1,882 RAM inputs. Hold covered 110,173 paths a seed with 0 negative. The I/O budget tables of doc/io_timing.rst came out again identical to the character.

Excerpt of `make pnr`'s summary, seed 2:

```
| clk_tx | 120.00 | 114.12 | MISSED |
- posedge $glbnet$clk_tx -> posedge $glbnet$clk_tx: 8.76 ns, u_core.u_frame_asm.abort_TRELLIS_FF_Q -> u_core.u_frame_asm.last_info_TRELLIS_FF_Q_14
```

and of its I/O budget check:

```
rx_a (left)    input delay                                   0.275           11 taps in the JSON, step assumed
Result: 72 checks on 4 runs, 0 with a negative margin
```

The simulations of the same run compare every code with the model. The full frame (smoke:full, two frames with 10 mrad of rotation and +1 and -1 mrad of yaw) passed in 328 s. rate70, two 70-frame stripes at 3.17 Gb/s with 70-frame yaw tables, passed: lane time 436.907 us a frame (bar 437.000), frame complete 60.593 us before its strobe, 20,742 link slots an IMAGE frame, write FIFO peak 4 words, SRAM occupancy 46.972%. rate48 (3.151 Gb/s, lead 60.598 us, SRAM 46.812%), r6, r7 (flag log stripe 11 cause 0002, the next stripe exposed) and r7-short passed, and each of the four planted rate failures failed on its own check (bars 8 errors, cause 1, in time 14, codes 1). Gate level on the full-frame netlist passed (524,288 codes, 1,193 s) and failed with an inverted LUT in lane 2's halftoner (65,536 errors). `make budget` passed: +941 LUT sites of 1,147 and +398 flops of 1,048, no block RAM or multiplier. The control plane gives the figures of runs/ooc_yaw_budget.md (4,007 LUT sites, 4,266 flops); the two more LUT sites and one more flop are the coordinate generator's row-end flop of 1690353 (1,436 sites, 1,311 flops), which the budget counts over both units. `make coverage` on a second clean clone of 10a2cc4 gave 94.9% (2,756 of 2,904 lines, all 28 CI tests passing under coverage) in 59 minutes beside the other runs. The four-state run, which `make full` does not hold, passed in the CI run of 10a2cc4 itself (`make test`, 1,310 s).

![placement](pnr_release_1_1_placement.png)

Seed 1 of the release run: the link receivers (orange) on the upper left, the stripe buffer controller (green) at the top between them and the address pins, the control plane (black) below it, the frame assembler (magenta) on the right edge, the lanes (blues and teals) below.

## Checked SPI words and stripe geometry: batch of 6c7d3ca

The netlist of 6c7d3ca carries the checked SPI words and the stripe geometry checks (610d5df), with the SPI port's first synchronizer stage in the pins' input registers and MISO in its output register, and the two pipeline stages of 6c7d3ca: the output links plan each step a cycle ahead from their own request flops, and the row generator offers rows through a one-row register. `make synth pack pnr SEEDS="1 2 3 4"` ran on a synthesized copy of the working tree whose RTL is that of 6c7d3ca (build/s2, not committed), with the committed flags: static placer, router1, no `--timing-allow-fail`. Placement and routing took 30 to 55 minutes a seed.

| Seed | pix | ctrl | sram | tx | rx_a | rx_b |
|---|---|---|---|---|---|---|
| 1 (committed) | 81.51 | 74.97 | 138.52 | 139.14 | 143.10 | 130.28 |
| 2 | 90.33 | 78.19 | 144.30 | 138.06 | 125.60 | **111.99** |
| 3 | 81.31 | 92.59 | 147.56 | 147.78 | 129.89 | **118.86** |
| 4 | 88.45 | 76.08 | 137.82 | 145.12 | 129.38 | 135.30 |
| release 1.1, seeds 1 to 4 | 90.33 to 94.39 | 68.76 to 82.33 | 135.39 to 139.28 | 114.12 to 132.54 | 122.23 to 145.39 | 121.18 to 139.53 |

All figures in MHz, targets 75, 50, 133.33, 120, 120 and 120. Seeds 1 and 4 meet every clock, which is the bar. tx gained 6 to 24 MHz on every seed, with no plan or abort path among the worst, and sram has 3 to 11% to spare. Both misses are rx_b, on paths that the new tile-header logic of the deframer lengthened and that end in flops far from the receiver. Seed 3's ran from the CRC register through the CRC compare to the crc_failed flop, which the placer had put next to the status counters at (82, 32), 53 columns from the deframer:

```
routing  3.49  8.41 Net u_core.u_rxb.u_deframe.column_over_LUT4_A_Z_LUT4_Z_23_D[3] (29,21) -> (82,32)
setup    0.00  8.41 Source u_core.u_rxb.u_deframe.column_over_LUT4_A_Z_LUT4_Z_23_D_TRELLIS_FF_DI.M
1.66 ns logic, 6.75 ns routing
```

ac79653 registers the deframer's four event flags in rx_link before its counters, so that the flag flops can stay next to the compare. Seed 2's path ran from the deframer's pad count through five LUTs into the reset input of a flop at (71, 67) (8.93 ns, 7.07 of it routing); ac79653 does not address it.

The netlist of ac79653 was started the same way (build/s3). Seeds 2 and 3 were stopped during routing to make room for the CI run, so only seeds 1 and 4 have figures:

| Seed | pix | ctrl | sram | tx | rx_a | rx_b |
|---|---|---|---|---|---|---|
| 1 (committed) | 84.41 | 78.44 | 145.84 | 142.94 | 122.74 | 125.09 |
| 4 | 91.83 | 72.21 | **115.01** | 140.51 | 121.08 | 131.60 |

Seed 1 meets every clock. Seed 4 misses sram through the row generator's own offer logic into the frame register's clock enable, over four places between columns 70 and 92:

```
routing  2.02  8.69 Net u_core.u_sbuf.u_rows.offer_valid_..._LUT4_D_Z (74,27) -> (92,15)
setup    0.00  8.69 Source u_core.u_sbuf.u_rows.frame_TRELLIS_FF_Q_5.CE
1.50 ns logic, 7.20 ns routing
```

That is the generator stage ahead of the new one-row register, which the register was not meant to shorten, and the same netlist but for rx_link met sram at 137.82 to 147.56 MHz on all four seeds of 6c7d3ca. The hold, crossing and I/O checks were not run on this batch.

Hold was 0 negative of 112,067 paths on every seed (worst 0.363 ns without the allowance). The SRAM transfers were met (sram to sram_rd 2.624 ns of slack, half-cycle stage 2.118, read capture 3.290 on seed 1), and every crossing of the table was met. The I/O budget, now with the SPI port, gave 92 checks on the four seeds, 0 negative. The SPI flops sit in their I/O cells, which puts MISO 41.6 to 66.1 ns after SCK at the ball, inside the interface's 40 to 70 ns, where release 1.1's fabric flops missed the late side by 4.8 to 9.3 ns on every seed:

```
SPI (bottom)   SCK ball to MISO change at the ball                     41.553 to 66.077  computed
SPI (bottom)   MISO change within 40 to 70 ns                     3.923   slow    1.553   fast    ok
Result: 92 checks on 4 runs, 0 with a negative margin
```

Utilization after packing (seed 1): 71,670 of 83,640 LUT cells (85%) and 53,055 flops (63%), against 70,442 and 52,284 in release 1.1. The pinout is that of release 1.0: `git diff 95c88dc -- constraints/` is empty.

![placement](pnr_checked_placement.png)

Seed 1: the link receivers (orange) on the upper left, the stripe buffer controller (green) at the top, the control plane (black) below it, the frame assembler (magenta) on the right edge, the lanes (blues and teals) below.

## Frame step, CRC compare and write FIFO full flag: batch of 80c14e7

The netlist of ac79653 was synthesized again on a fresh machine and routed on seeds 2, 3 and 4 with the committed flags (build/h0, not committed). Seed 4 gave exactly the figures of the earlier run (115.01 MHz on sram), so the netlist is taken to be the same; the earlier netlist itself was not kept. Seeds 2 and 3, stopped last time, now have figures:

| Seed | pix | ctrl | sram | tx | rx_a | rx_b |
|---|---|---|---|---|---|---|
| 2 | 91.34 | 73.75 | 136.15 | 139.31 | **108.19** | 126.89 |
| 3 | 86.54 | 77.78 | 135.96 | 144.89 | 129.03 | 138.45 |
| 4 | 91.83 | 72.21 | **115.01** | 140.51 | 121.08 | 131.60 |

The worst sram path was the same on all three seeds: from a row counter of the row generator through five LUTs into the clock enable of the frame registers (frame, frames_left and the 40-bit ybase), spread over up to 30 columns. The enable was formed from `took`, `rows_done`, `frames_done` and the generator state inside the generator's case statement. Seed 2's rx_a path ran from the write FIFO's binary pointer through the increment's carry chain and a wide mux that the mapper had placed next to the deframer, 17 rows away, back into the FIFO's registered full flag:

```
routing  2.35  5.82 Net u_core.u_wfa.wr_bin_TRELLIS_FF_Q_7_DI_LUT4_C_Z[4] (50,11) -> (33,28)
routing  2.44  8.91 Net u_core.u_rxa.u_deframe.final_due_..._DI_LUT4_Z_D[3] (33,28) -> (49,11)
setup    0.00  9.24 Source ...(cdc_fifo.sv:85, full_q).DI
2.46 ns logic, 6.78 ns routing
```

80c14e7 makes three changes, one for each cause:

| Change | Cause |
|---|---|
| sbuf_rows forms the step after a frame's last row in two flops (`frame_step`, `last_step`) at the offer, and the frame registers sit in their own process with an enable of three flops | sram, seeds 2 to 4 |
| cdc_fifo with FULL_REG keeps the Gray pointer after the next write in flops, and both full compares run before the write enable picks one | rx_a, seed 2 |
| rx_deframe registers the CRC compare, and the packet end waits one cycle more for it | rx_b, seed 2 of 6c7d3ca (pad count into a far flop), not seen on ac79653 |

`make synth pack pnr SEEDS="1 2 3 4"` on the RTL of 80c14e7 (build/b1, not committed), about 40 minutes a seed beside other runs:

| Seed | pix | ctrl | sram | tx | rx_a | rx_b |
|---|---|---|---|---|---|---|
| 1 (committed) | 80.37 | 66.39 | 142.78 | 147.71 | 127.05 | 134.66 |
| 2 | 88.44 | 74.42 | 142.47 | 141.38 | 133.07 | 123.81 |
| 3 | 93.67 | 73.83 | 149.90 | 137.23 | 127.29 | 132.29 |
| 4 | 89.51 | 82.92 | 149.95 | 148.04 | 135.39 | 125.58 |

Every clock is met on all four seeds. sram has 7 to 12% to spare where ac79653 had 2% at best, and no path of the row generator's frame step is among the worst. The thinnest margins are rx_b on seed 2 (3%) and pix on seed 1 (7%). Hold was 0 negative of 112,204 paths on every seed (worst 0.363 ns without the 0.30 ns allowance), the SRAM transfers and every crossing of the specification's table were met, and the I/O budget gave 92 checks on the four seeds with none negative (MISO 41.6 to 66.1 ns after SCK). Out of context, sbuf_ctrl with the new row generator ran at 181.75, 198.10, 194.97 and 183.55 MHz on seeds 1 to 4 against its 178 MHz, and rx_link with the registered CRC compare at 170.42, 174.83, 173.37 and 172.09 MHz against 160. The pinout is release 1.0's (`git diff 95c88dc -- constraints/` is empty). Utilization after placement: 71,906 LUT cells of 83,640 (86%) and 53,096 flops.

![placement](pnr_fix_placement.png)

Seed 1 of 80c14e7: the link receivers (orange) on the upper left, the stripe buffer controller (green) at the top, the control plane (black) below it, the frame assembler (magenta) on the right edge, the lanes (blues and teals) below.

## Release run of 0177acf from a clean clone (release 1.2)

`make -j8 -k full` was started at 01:21 on a clean clone of 0177acf, with the committed flags (static placer, router1, seeds 1 to 4, no `--timing-allow-fail`). Its synthesis gave the netlist of the batch of 80c14e7 byte for byte, and seed 1's routed JSON was identical to that batch's too, so the placement picture above (runs/pnr_fix_placement.png) is the release's as well.

| Seed | pix | ctrl | sram | tx | rx_a | rx_b |
|---|---|---|---|---|---|---|
| 1 (committed) | 80.37 | 66.39 | 142.78 | 147.71 | 127.05 | 134.66 |
| 2 | 88.44 | 74.42 | 142.47 | 141.38 | 133.07 | 123.81 |
| 3 | 93.67 | 73.83 | 149.90 | 137.23 | 127.29 | 132.29 |
| 4 | 89.51 | 82.92 | 149.95 | 148.04 | 135.39 | 125.58 |
| release 1.1, seeds 1 to 4 | 90.33 to 94.39 | 68.76 to 82.33 | 135.39 to 139.28 | 114.12 to 132.54 | 122.23 to 145.39 | 121.18 to 139.53 |

Every clock is met on all four seeds, for the first time in a release run. From the reports:

```
Result: 112204 hold paths checked, 0 with negative slack      (each seed; worst 0.363 ns without the allowance)
| rise sram | rise sram_rd | 216 | 3.035 | 6.250 | 2.915 | 1.456 | met |
| fall sram | rise sram | 108 | 1.337 | 3.750 | 2.113 | 4.028 | met |
| rise sram_rd | fall sram | 108 | 1.410 | 5.000 | 3.290 | 2.753 | met |
Result: 92 checks on 4 runs, 0 with a negative margin
bitstream: seed 1 packed   (likewise seeds 2, 3 and 4)
```

Every crossing of the specification's table was met on the four seeds, with no unlisted clock-to-clock path. `make bitstream` packed all four seeds (1,731,958, 1,732,974, 1,724,608 and 1,728,450 bytes). `make budget` passed with +941 LUT sites of 1,147 and +398 flops of 1,048, no block RAM or multiplier. The four-state run passed, and its planted unknown failed it (8,583 unknown samples). `make coverage` ran all 37 tests of both lists under coverage, every one passing, and gave 95.4% (3,037 of 3,183 lines, 46 partly).

The simulations compare every code with the model. The full frame (smoke:full, two frames with 10 mrad of rotation and yaw, tables over SCK) passed in 866 s. Gate level on the full-frame netlist passed (524,288 codes, 1,845 s after a 34-minute build) and failed with an inverted LUT in lane 2's halftoner (65,536 errors).

The full-length rate runs passed: rate70, two 70-frame stripes of 17,952 rows x 58 words at 3.17 Gb/s with 70-frame yaw tables, with an empty flag log at the end, so no stripe raised GEOMETRY (lane time 436.907 us a frame against 437.000, frame complete 60.606 us before its strobe, 20,742 link slots an IMAGE frame, write FIFO peak 4 words, SRAM occupancy 46.972%); rate48 (3.151 Gb/s, lead 60.607 us, SRAM 46.811%); r7 (flag log stripe 11 cause 0002, the next stripe exposed), r6 and r7-short. Each of the four planted rate failures failed on its own check (8 MISS lines, the flag cause, the late stripe flashed, a wrong code of the last case). These runs load their tables through the SPI port's bus since 0177acf; on the testbench before it, r6 and r7-short had failed with UNCOMMITTED because a full bank over SCK outlasts a 10-frame stripe (runs/tb_checked.md). rate70 and r7 took about 2 hours each beside the other runs, and the whole `make -j8 -k full` ended with status 0 after 7,974 s.

Not run in this round: seeds beyond 4; out-of-context timing of the frame assembler and the control plane after 6c7d3ca (their figures are of 6c7d3ca and 610d5df); `make gate` on the short-frame netlist; `make model`.

## Release run of 3af387c from a clean clone (release 1.3)

`make -j8 -k full` was started at 05:35 on a clean clone of 3af387c, with the committed flags (static placer, router1, seeds 1 to 4, no `--timing-allow-fail`). Against release 1.2 the RTL differs only in seq.sv (b81c0a3): the fill keeps its stripe number through a restart, and the swap's start-over branch needs a fill without one. That moved every placement.

| Seed | pix | ctrl | sram | tx | rx_a | rx_b |
|---|---|---|---|---|---|---|
| 1 (committed) | 82.22 | 63.26 | 143.14 | 136.07 | 126.87 | 133.73 |
| 2 | 92.92 | 61.87 | 146.39 | 138.89 | 132.21 | 134.26 |
| 3 | 94.06 | 65.64 | 146.24 | 123.92 | 130.23 | 138.91 |
| 4 | 81.74 | 68.27 | **131.61** | 156.10 | 135.17 | 138.03 |
| release 1.2, seeds 1 to 4 | 80.37 to 93.67 | 66.39 to 82.92 | 142.47 to 149.95 | 137.23 to 148.04 | 127.05 to 135.39 | 123.81 to 134.66 |

Seeds 1, 2 and 3 meet every clock. Seed 4 misses sram (133.33 MHz) by 1.3%, so `make pnr` ended with status 2 and seed 4 got no bitstream. Its worst sram path runs from the stripe buffer's word_valid flop through the write-pending term (write_pending, which ORs word_valid, judged_valid, the queue push and both write FIFOs' empty flags) and the arbiter's turn end into the write_first and write_turn flops, five LUTs and 6.08 of 7.60 ns in routing:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_sbuf.u_rx.word_valid_TRELLIS_FF_Q.Q
Info:    routing  1.27  1.73 Net u_core.u_wfb.pop_LUT4_Z_C_LUT4_B_Z_LUT4_Z_1_C[1] (62,18) -> (66,16)
Info:    routing  1.24  3.18 Net u_core.u_wfb.pop_LUT4_Z_C_LUT4_B_Z[2] (66,16) -> (65,12)
Info:    routing  1.54  5.91 Net u_core.u_sbuf.u_rx.overflow_..._DI_Q[3] (65,12) -> (76,11)
Info: 1.52 ns logic, 6.08 ns routing
```

The term is combinational across sbuf_rx, both write FIFOs' read sides and the arbiter in sbuf_ctrl, which the placer spread over 14 columns on this seed. Registering it, or giving the arbiter a copy of each input, is the next fix. It changes when a write turn ends, so it needs the rate runs again, and it was not made in this round.

The other checks, from the reports:

```
Result: 112204 hold paths checked, 0 with negative slack      (each seed; worst 0.363 to 0.394 ns without the allowance)
| rise sram | rise sram_rd | 216 | 3.861 | 6.250 | 2.089 | 1.630 | met |      (seed 2, the least setup slack)
Result: 92 checks on 4 runs, 0 with a negative margin
takeouts: 11 caught, 0 not caught, 0 could not run, of 11 (2793 s)
PASS line coverage 95.4%, at least 90%
```

Every crossing of the specification's table was met on the four seeds. 71,831 LUT cells (85%), 53,096 flops, 134 block RAMs and 48 multipliers on seed 1. `make budget` passed with +941 LUT sites of 1,147 and +398 flops of 1,048. The four-state run passed and its planted unknown failed it (8,583 unknown samples). `make coverage` ran all 39 tests of both lists and gave 95.4% (3,038 of 3,184 lines). `make takeouts` caught eleven of eleven; the twelfth row (marks_reached) came with d71b5f1, after this run, and is recorded in runs/tb_checked.md. The short-frame smoke test with every table over SCK (full-spi) passed in 909 s, and the full frame (smoke:full, tables over SCK) in 1,305 s.

The simulations compare every code with the model. Gate level on the full-frame netlist passed (524,288 codes, 2,146 s after a 49-minute build) and failed with an inverted LUT in lane 2's halftoner (65,536 errors). The full-length rate runs passed: rate70 (3.170 Gb/s, lane time 436.907 us a frame, frame complete 60.606 us before its strobe, 20,742 link slots an IMAGE frame, write FIFO peak 4 words, SRAM occupancy 46.972%, empty flag log), rate48 (3.151 Gb/s, lead 60.607 us, SRAM 46.811%), r7 (flag log stripe 11 cause 0002, the next stripe exposed), r6 and r7-short. Each of the four planted rate failures failed on its own check (8 MISS lines, the flag cause, the late stripe flashed, a wrong code of the last case). The whole `make -j8 -k full` ended with status 2 after 9,404 s; the only failing step was `make pnr`, for seed 4.

Not run in this round: seeds beyond 4; a fix of seed 4's path; `make gate` on the short-frame netlist; `make model`; out-of-context timing of the stripe buffer controller (its RTL did not change).

![placement of seed 1](pnr_release_1_3_placement.png)

## Data check: engineering batch of 39106a9

The first netlist with the stripe buffer data check (469b2c7 to 39106a9: x18 signature stores, frame assembler before the trailer hold) went through `make pnr` with `--timing-allow-fail` on seeds 1 to 4, on a machine that also ran CI and the unit work. Seed 1 placed and routed in about 85 minutes (router1 3,260 s). Seeds 2 to 4 still had 26,000 to 50,000 overused wires after about 65 minutes of routing and were stopped to free the cores for the release run of a0fe4ce.

| Seed | pix | ctrl | sram | tx | rx_a | rx_b |
|---|---|---|---|---|---|---|
| 1 | 75.18 | 72.02 | 139.02 | 130.80 | 138.05 | 133.30 |
| release 1.3, seed 1 | 82.22 | 63.26 | 143.14 | 136.07 | 126.87 | 133.73 |

Every clock is met on seed 1, hold too (117,726 paths, worst 0.363 ns before the 0.30 ns allowance), and the three SRAM transfers and every crossing of the specification's table are met. The design takes 74,515 LUT cells (89%) against 71,831 on release 1.3, 55,833 flops, 168 block RAMs and 48 multipliers. The pix margin fell from 82.22 to 75.18 MHz. Its worst path is lane 7's clock enable, which leaves the interpolator at (102, 30) and reaches the coordinate generator's issue logic at (54, 83), 5.10 ns in one net:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_lanes.g_lane[7].u_lane.u_interp.present_advance_TRELLIS_FF_Q.Q
Info:    routing  5.10  6.69 Net u_core.u_lanes.g_lane[7].u_lane.ce (102,31) -> (54,83)
Info: 2.06 ns logic, 11.24 ns routing
```

The lane's RTL on this path did not change; the placer split lane 7 across the die on this seed. The sram worst path is inside the stripe buffer controller (zero_copy to captured, 7.19 ns), not in the check.

The 32 signature store blocks were placed on the block RAM rows y = 22 and y = 46 between x = 4 and x = 49, left of the controller, and the check's flops around x = 26, y = 13 (median; 80% between x = 14 and 61). The rest of the controller sits around x = 61, next to the address pins.

![placement of seed 1](pnr_data_check_placement.png)

## Release run of a0fe4ce from a clean clone (not a release)

`make -j8 -k full` was started at 19:15 on a clean clone of a0fe4ce, with the committed flags (static placer, router1, seeds 1 to 4, no `--timing-allow-fail`). A clean-clone CI run of the same commit and the out-of-context work of this round ran beside it for its first hour, so the machine's load stood at 30 to 60 on 15 cores.

| Seed | pix | ctrl | sram | tx | rx_a | rx_b | Router1 |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 89.80 | 62.13 | 135.89 | 141.10 | **89.76** | 126.95 | 6,387 s |
| 2 | 80.55 | 63.61 | 149.93 | 136.18 | **99.83** | 137.63 | 3,790 s |
| 3 | not routed: 65,000 overused wires after 6,500 s of routing, 22:17, then stopped by the three-hour limit of `make pnr` or by the end of the session | | | | | | |
| 4 | 86.21 | 61.38 | 147.10 | 131.72 | **108.15** | 142.51 | 5,342 s |
| engineering seed 1 of 39106a9 | 75.18 | 72.02 | 139.02 | 130.80 | 138.05 | 133.30 | 3,260 s |

rx_a misses its 120 MHz on seeds 1, 2 and 4, in the link receiver's deframer, so this run is not a release. On seed 1 the path also starts at the deframer's `width` register, 1.86 ns of logic and 9.28 ns of routing. On seed 2 the path runs from `multiplying` through `take` and the pad count into the CRC check's input, six LUTs with 8.31 of 10.02 ns in routing and a last net of 3.57 ns across the die:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_rxa.u_deframe.multiplying_TRELLIS_FF_Q.Q
Info:    routing  1.34  3.93 Net u_core.u_rxa.take (34,7) -> (38,4)
Info:    routing  3.57  10.02 Net u_core.u_rxa.u_deframe.crc_ok_..._DI_LUT4_D_Z[25] (38,4) -> (70,36)
Info: 1.71 ns logic, 8.31 ns routing
```

On seed 4 it runs from the tile `width` register through `last_col`, `rows_zero` and `last_word` into `taken_in_words` and back, 7.04 of 9.25 ns in routing, with two nets of about 2 ns between (37, 8) and (20, 21). Both are next-state paths of the deframer's word, row and column counting, which grew with the row and column that each word now carries (469b2c7). The link receiver gave 162.73 MHz out of context against its 160 MHz target on this RTL, so it had almost none of the third of margin that the whole device takes back. Registering the take decision away from the counters, as the CRC compare already is, is the next fix; it was not made in this session.

Seeds 2 and 4 meet every other clock, hold (117,458 paths, worst 0.363 and 0.394 ns before the 0.30 ns allowance) and the three SRAM transfers (least setup slack 3.098 ns, sram to sram_rd, seed 2). 74,306 LUT cells (89%) on seed 2.

Other steps of the run:

```
PASS smoke:zero:spi_tables (1956 s)
PASS smoke:full (2365 s)
PASS line coverage 94.7%, at least 90%
PASS: planted unknown on fault caught by the four-state run
FAIL smoke:full (1 s, gate_full)   DP16KD model: widths 9 and 9 or reset mode SYNC not modelled
make[1]: *** [Makefile:105: r6] Error 1   (the one-hour limit, no output)
```

The gate-level runs stopped at once on their block RAM model's own check, which did not know the x9 mode of the signature stores; the model takes it from 4cdb955, and the gate-level run was started again on the run's netlist (it was stopped while still building, to free the machine for a CI run, so there is no gate-level result for this netlist). r6 reached its one-hour limit beside the rest of the run and was started again on the same simulator binary; it passed in about 35 minutes (lane time 436.907 us, frame complete 60.625 us before its strobe, 20,742 link slots an IMAGE frame, trailer 439.375 us after the strobe, input 3.686 Gb/s, write FIFO peak 4 words, SRAM occupancy 44.493%, no SRAM_DATA flag). The rate runs now have three hours each (4c65cbd). r7-short passed and planted-bars failed on its eight bars as required. rate70, rate48 and r7 were stopped by their three-hour limit (10,800 s) with empty logs, where they took under an hour on release 1.3; r6 also ran about three times longer than on release 1.3 when run again (README known issue 32). planted-cause failed on its flag cause as required. `make budget`: the stage yaw +941 of 1,147 LUT sites (pass), the data check +2,136 of 2,000 LUT sites (missed), +34 of 34 block RAMs, no multiplier. `make takeouts`: 18 caught, 2 not caught, 0 could not run, of 20 (10,207 s). The two not caught are lane_mark and data_abort, both under sram_flip, whose failing row belongs to frame 0 and so reaches only the DARK path; run again under sram_flip with target=last (a0fe4ce's RTL, the rows as they now stand) they were still not caught (runs/tb_checked.md).

![placement of seed 2](pnr_a0fe4ce_placement.png)

## Release run of release 1.6, commit be4cf46

Release 1.6 mends two faults of release 1.5 (doc/design_review.rst, rows F5
and F6; runs/faults_1_5.md): every FIFO and count side is cleared
synchronously on its flops' LSR pins in synchronous mode, by its own domain's
reset and the far domain's, each through a two-flop synchronizer, with
three-stage pointer synchronizers (2d77325), and a COMMIT of either bank
holds the swap in its cycle (0b6e9e3). `make pnr` now also times the
far-reset paths of each seed (tools/far_reset_check.py, 3795a82). `make -j8
-k full` ran once on a clean clone of be4cf46, with HOME empty, from 08:51.
The committed seed is still seed 1. Committed flags: static placer, router1,
seeds 1 to 4, no `--timing-allow-fail`.

| Seed | pix | ctrl | sram | tx | rx_a | rx_b | Annealing | Router1 |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 84.35 | 69.58 | 139.24 | 145.43 | 121.85 | 132.17 | 1,204 s | 2,480 s |
| 2 | 78.25 | 69.71 | 133.87 | 136.20 | 124.58 | 126.23 | 846 s | 2,981 s |
| 3 | 84.48 | 68.02 | **128.11** | 132.64 | 124.19 | 126.06 | 1,103 s | 3,680 s |
| 4 | 81.83 | 71.84 | 136.76 | 135.15 | 135.21 | 132.96 | 1,037 s | 2,763 s |

Seeds 1, 2 and 4 meet every clock. Seed 3 misses sram on a path from the
stripe buffer's row queue read pointer (u_sbuf.u_rows.queue_rd) into the
enable logic of sbuf_rx's overflow flag, 7.81 ns against 7.5; its router1
spent more than seven minutes at about 167,000 arcs left before it went on. The
thinnest met margins are sram on seed 2 (133.87 MHz) and rx_a on seed 1
(121.85 MHz, the deframer's multiplicand into its word address). The worst
ctrl paths start at the handshakes' near-reset flops (near_tx, near_rxa) and
end at the register file's active parameter set (14.37 and 14.70 ns on seeds
1 and 3). All four seeds passed the placer's strict legalization, where the
netlist of dee210f had stalled on eight of ten. The run was the same, seed
for seed, as an engineering run of the working tree before it, which was
stopped in routing to free cores.

Hold is met on all four seeds (117,223 paths, 0 negative, worst 0.363 ns
before the 0.30 ns allowance, 0.394 ns on seed 2), and so are the three SRAM
transfers (least setup slack 2.113 ns, fall sram to rise sram) and every
crossing of the specification's table. The far-reset check found no flop
that a request clears asynchronously and no negative slack on any seed
(least 0.509 ns, u_rst_wfb_sram on seed 1). `tools/io_budget.py` gave 92
checks on the four seeds, none negative, and doc/io_timing.rst was generated
again from this run (only the SPI synchronizer figures changed).
Utilization after placement: 74,721 LUT cells of 83,640 (89%), 56,588
flops, 168 of 208 block RAMs, 48 multipliers. `git diff 95c88dc --
constraints/` is empty.

```
## Seed 1
| clk_ctrl | 50.00 | 69.58 | met |
| clk_pix | 75.00 | 84.35 | met |
| clk_sram | 133.33 | 139.24 | met |
| u_core.u_rst_wfb_sram | sram | 26 | 0 | 249 | 0 | 0.509 | 0 | 0.509 | 0 | met |
## Seed 3
| clk_sram | 133.33 | 128.11 | MISSED |
Result: 117223 hold paths checked, 0 with negative slack
Result: 92 checks on 4 runs, 0 with a negative margin
reset_check: 0 violations (endpoint bits, once for each reset or clear) at 0 endpoint bits in 0 groups, 31 synchronizer inputs, 42043 endpoints traced from 14 asynchronously asserted resets, 16.1 s
```

Steps of the simulation part, from the same run:

```
PASS smoke:full (1170 s, .../system/logs_full/smoke_full.log)
PASS smoke:zero:spi_tables (922 s)
PASS window:window_full:lead_in=swap (483 s)
PASS window:window_full:lead_in=late (532 s)
PASS line coverage 95.0%, at least 90%
PASS: planted unknown on fault caught by the four-state run
PASS smoke:full (1758 s, .../gate_full/logs/smoke_full.log)
gate: planted fault caught by every test
takeouts: 20 caught, 0 not caught, 0 could not run, of 20 (5138 s)
```

Every rate run passed with no SRAM_DATA flag: rate70 (input 3.170 Gb/s, bar
3.168), rate48 (3.151 Gb/s, bar 3.150), r7 (stripe 11 flagged 0002 and the
next stripe exposed), r6 and r7-short. In rate70 the lane time was 436.907 us
a frame, the frame complete 60.590 us before its strobe, 20,742 link slots
an IMAGE frame, the trailer 439.410 us after the strobe, the write FIFO peak
4 words and the SRAM occupancy 46.972%. planted-bars, planted-cause,
planted-in-time and planted-codes each failed on their own check. The
gate-level run on the full-frame netlist passed with the power-up read of
both banks, and its planted LUT failed it. The budget step gave +2,128 LUT
sites over release 1.3 against 2,000 (missed), +34 of 34 DP16KD and no
multiplier, and the stage yaw +941 of 1,147.

The long-short-long run (data_long_short at 256 rows a frame, five stripes)
passed: 7 IMAGE frames on each link, 690,432 SRAM accesses and 116,928
row-stream items checked, SRAM_CHECK_ERRORS 0 and no flag log entry.

`make -j8 -k full` ended with status 2 after 7,462 s. Two steps failed:
`make pnr`, because seed 3 misses sram (README known issue 1), so `make
bitstream` packed seeds 1, 2 and 4 (1,866,424, 1,872,423 and 1,864,866
bytes) and left seed 3 out, and `make budget`, because the data check's LUT
budget is missed (+2,128 against 2,000, README known issue 28). Every other
step passed. The CI of the same commit ran on another clean clone beside it
and passed in 2,207 s (runs/ci_time.md).

![placement of seed 1](pnr_1_6_placement.png)

## Release run of release 1.5, commit 4ae46e9

Release 1.5 mends four faults of release 1.4 (doc/design_review.rst, rows F1 to F4): the link receiver takes back-to-back packets (74fdc49, runs/ooc_rx_link.md), the row stream's credit accepts a released count ahead of the sequence number (adee092), the bank registers keep their power-up values in synthesis (43f5949), and each side of a FIFO crossing takes the far domain's reset at its own clock edge, with every FIFO flag in flops (b06539b). `make -j8 -k full` ran once on a clean clone of 4ae46e9, with HOME empty. The committed seed, seed 1, was set in the Makefile (32fd5b5) before the run. Committed flags: static placer, router1, seeds 1 to 4, no `--timing-allow-fail`.

| Seed | pix | ctrl | sram | tx | rx_a | rx_b | Placement | Router1 |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 89.70 | 64.30 | 141.46 | 138.39 | 141.80 | 137.57 | 1,063 s | 1,650 s |
| 2 | 82.52 | 59.97 | 134.93 | 140.33 | 129.62 | 133.30 | 904 s | 2,285 s |
| 3 | 83.28 | 60.50 | 140.43 | 123.59 | 139.66 | 141.52 | 934 s | 1,999 s |
| 4 | 81.72 | 56.61 | 143.14 | 127.53 | 134.84 | 126.76 | 1,081 s | 1,718 s |

Every seed meets every clock. The worst ctrl paths are the register file's global register decode from the SPI address (seeds 1 to 3, 15.55 to 16.68 ns) and, on seed 4, the flag log's read path from the sequencer's stripe number (17.66 ns). The ctrl path that failed seed 1 of release 1.4 is not among them. The thinnest margins are sram on seed 2 (134.93 MHz, 1.2%) and tx on seed 3 (123.59 MHz, 3%). Hold is met on all four seeds (117,289 paths, 0 negative, worst 0.363 ns before the 0.30 ns allowance, 0.394 ns on seed 1), and so are the three SRAM transfers (least setup slack 2.113 ns, fall sram to rise sram, seed 2) and every crossing of the specification's table, the new far-reset synchronizers among them (for example `rx to sram and back`, u_rst_wfa_sram.u_far, input 2.228 ns on seed 1). `tools/io_budget.py` gave 92 checks on the four seeds, none negative, and doc/io_timing.rst was generated again from this run (only the SPI synchronizer figures changed). Utilization after placement: 74,973 LUT cells of 83,640 (90%), 56,306 flops, 168 of 208 block RAMs, 48 multipliers. `git diff 95c88dc -- constraints/` is empty.

```
## Seed 1
| clk_ctrl | 50.00 | 64.30 | met |
| clk_pix | 75.00 | 89.70 | met |
| clk_sram | 133.33 | 141.46 | met |
Result: 117289 hold paths checked, 0 with negative slack
Result: 92 checks on 4 runs, 0 with a negative margin
reset_check: 0 violations (endpoint bits, once for each reset) at 0 endpoint bits in 0 groups, 13 synchronizer inputs, 212 contained bus bits
```

nextpnr's SDF times the LSR pins of the flops against their clock (SETUPHOLD) and has no LSR-to-Q arc. The crossing resets that now assert at a clock edge are timed to the LSR pins, but the clear's effect through the flop's output into the logic behind it, within the same cycle, is not in the timing model.

Steps of the simulation part, from the same run:

```
PASS smoke:full (1021 s, .../system/logs_full/smoke_full.log)
power-up: 0 of 40 bank registers differ from their power-up values
PASS smoke:zero:spi_tables (822 s)
PASS window:window_full:lead_in=swap (384 s)
PASS window:window_full:lead_in=late (426 s)
PASS line coverage 95.0%, at least 90%
PASS: planted unknown on fault caught by the four-state run
PASS smoke:full (1674 s, .../gate_full/logs/smoke_full.log)
FAIL smoke:full (1726 s, .../gate_planted/logs/smoke_full.log)
gate: planted fault caught by every test
takeouts: 20 caught, 0 not caught, 0 could not run, of 20 (4838 s)
```

Every rate run passed with no SRAM_DATA flag: rate70 (input 3.170 Gb/s, bar 3.168), rate48 (3.151 Gb/s, bar 3.150), r7 (stripe 11 flagged 0002 and the next stripe exposed), r6 and r7-short. Lane time was 436.907 us a frame, the frame complete 60.606 us before its strobe in rate70 (60.596 to 60.604 us in the other rate runs), 20,742 link slots an IMAGE frame, the trailer 439.394 us after the strobe, the write FIFO peak 4 words (15 in the r7 runs) and the SRAM occupancy 46.972% in rate70. The rate70 figures are those of release 1.4 to the nanosecond; the other runs' frame completion was not compared. planted-bars failed on its eight bars, planted-cause on its flag cause, planted-in-time on the missing flag log entry and planted-codes on a wrong code, each as required. The gate-level run on the full-frame netlist, byte for byte the netlist that was placed and routed, passed with the power-up read of both banks, and its planted LUT failed it with 65,536 errors. The budget step gave +2,116 LUT sites over release 1.3 against 2,000 (missed), +34 of 34 DP16KD and no multiplier, and the stage yaw +941 of 1,147. The reset crossing check of the synthesized netlist found no violation.

The long-short-long run (data_long_short at 256 rows a frame, five stripes) passed after 1,870 s of simulation: 7 IMAGE frames on each link, 690,432 SRAM accesses and 116,928 row-stream items checked, SRAM_CHECK_ERRORS 0 and no flag log entry.

`make -j8 -k full` ended with status 2 after 7,114 s. The only failed step is `make budget`, which fails because the data check's LUT budget is missed (+2,116 against 2,000, README known issue 28); every other step passed. The CI of the same commit ran on another clean clone beside it and passed in 1,704 s (runs/ci_time.md).

![placement of seed 1](pnr_1_5_placement.png)

## Release run of release 1.4, netlists of eab87ac and 60228b4

The deframer's next state is now planned in every cycle and applied after take (eab87ac, runs/ooc_rx_link.md). The testbench changes of 60228b4 leave the RTL alone, and the synthesized netlists of clean clones of both commits are byte for byte the same (slm_top.json, md5 fccbf04c...). `make -j8 -k full` was run in two parts on clean clones, side by side: `pnr-bitstream budget` on eab87ac from 23:37, as soon as the receiver change was in, and the simulation steps (`full-frame full-spi full-rates gate-full gate-planted four-state coverage takeouts`) on 60228b4 from 00:57. Committed flags: static placer, router1, seeds 1 to 4, no `--timing-allow-fail`.

| Seed | pix | ctrl | sram | tx | rx_a | rx_b | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 85.01 | **46.94** | 142.80 | 145.24 | 137.68 | 135.69 | 4,557 s |
| 2 | 87.06 | 62.94 | 133.74 | 137.72 | 131.23 | 125.05 | 3,446 s |
| 3 | 84.13 | 69.21 | 134.54 | 137.76 | 134.61 | 127.18 | 5,387 s |
| 4 | 84.08 | 67.73 | 145.71 | **116.58** | 147.17 | **116.80** | 6,198 s |
| a0fe4ce, seeds 1, 2, 4 | 80.55 to 89.80 | 61.38 to 63.61 | 135.89 to 149.93 | 131.72 to 141.10 | **89.76 to 108.15** | 126.95 to 142.51 | |

rx_a is met on all four seeds, at 131.23 to 147.17 MHz where a0fe4ce gave 89.76 to 108.15. Before routing, the placer's estimate for rx_a was 101.67 to 114.85 MHz against 59.90 to 84.77 on a0fe4ce. Seeds 2 and 3 meet every clock. Hold is met on all four seeds (117,738 paths, 0 negative, worst 0.363 ns before the 0.30 ns allowance), and so are the three SRAM transfers (least setup slack 2.100 ns, fall sram to rise sram, seed 2) and every crossing of the specification's table. `tools/io_budget.py` gave 92 checks on the four seeds, none negative, and doc/io_timing.rst was generated again from this run (only the SPI synchronizer figures changed). `make bitstream` packed seeds 2 and 3 (1,858,132 and 1,866,270 bytes). Utilization after placement: 74,459 LUT cells of 83,640 (89%) and 56,124 flops. The pnr part took 9,818 s.

Seed 1 misses ctrl on a register-file path from the SPI port's write data through the value checks and the commit decision into the enable of the active parameter set. It is six LUTs with 1.76 ns of logic, and the placer spread it over the die, with 19.54 ns of routing:

```
Info:    routing  4.26  7.23 Net u_core.u_ctrl.u_regs.yaw_beyond[6] (70,23) -> (110,62)
Info:    routing  5.29  12.74 Net u_core.u_ctrl.u_regs.is_yaw[6] (110,62) -> (29,39)
Info: 1.76 ns logic, 19.54 ns routing
```

The commit decision (write_ok) waits for the value checks on the write data, although no value check applies to a COMMIT word, and the active set's load sits in the same priority chain as the commit and abort branches of the walk, although it can only happen when neither applies. Both can be taken off the path without a change of behaviour; neither change was made in this run. Seed 4 misses rx_b on rx_b's decoder, from the symbol register through the running-disparity logic into the deskew FIFO's write data (six LUTs, 6.65 ns of routing in a corner of 5 x 8 tiles), and tx on code FIFO 4, whose read enable reaches the block RAM 57 rows away (3.41 ns, one net). The thinnest met margins are sram on seeds 2 and 3 (133.74 and 134.54 MHz), both on a single net: the stripe buffer's one drive-enable flop (Yosys merged the three equal ones) to the left side's middle-stage flop, 7.02 ns across the die, and a zero-copy flop into the capture register's reset.

Release 1.4 commits seed 2, and seed 3 is the other seed that meets every clock. Seed 1 was the committed seed of releases 1.0 to 1.3, and the change was made after this run, on its results.

Steps of the simulation part:

```
PASS smoke:full (2129 s, .../system/logs_full/smoke_full.log)
PASS smoke:zero:spi_tables (1876 s)
PASS line coverage 95.0%, at least 90%
PASS: planted unknown on fault caught by the four-state run
PASS smoke:full (2767 s, .../gate_full/logs/smoke_full.log)
FAIL smoke:full (2805 s, .../gate_planted/logs/smoke_full.log)
gate: planted fault caught by every test
takeouts: 20 caught, 0 not caught, 0 could not run, of 20 (8190 s)
```

The simulation part ended with status 0 after 9,693 s. Every rate run passed with no SRAM_DATA flag: rate70 (input 3.170 Gb/s, bar 3.168), rate48 (3.151 Gb/s, bar 3.150), r7 (stripe 11 flagged 0002 and the next stripe exposed), r6 and r7-short. Lane time was 436.907 us a frame in each, the frame complete 60.606 us before its strobe (60.625 us at line rate), 20,742 link slots an IMAGE frame, the trailer 439.394 us after the strobe, the write FIFO peak 4 words (15 in the r7 runs) and the SRAM occupancy 46.972% in rate70. planted-bars failed on its eight bars, planted-cause on its flag cause, planted-in-time on the missing flag log entry and planted-codes on a wrong code, each as required. Against the run of a0fe4ce, where rate70, rate48 and r7 reached their three-hour limit, the runs finished within the limit with the testbench's shared SPI trigger (runs/tb_system_rates.md). The gate-level run on the full-frame netlist, byte for byte the netlist that was placed and routed, passed, and its planted LUT failed it with 65,536 errors. The full-length long-short-long run was not part of this run (runs/tb_checked.md).

![placement of seed 2](pnr_1_4_placement.png)

## What changed since the last record

The last record (commit ce46d56) had no routed run: router2 did not converge on either placer's result. This time the congestion heatmaps of router2 were read. Overuse was spread over the whole die rather than concentrated, and after the power nets the eight most congested nets were the lanes' clock enables, each reaching about 5,500 flip-flops. Three changes followed, each with its cause:

| Change | Cause |
|---|---|
| The lane's clock enable holds only the coordinate generator and the interpolator up to its fetch stage; the stages behind it and the halftoner run freely, and the code FIFO keeps room for them | the eight enable nets, the most congested signal nets |
| Every dual-clock FIFO reads its block RAM into a buffer of flops | a code FIFO's block RAM output feeding the frame assembler's logic directly, which is the tx worst path of the intermediate netlist's routed run: 4.85 ns clock-to-output, then six LUTs to a flop |
| Each lane copies the frame parameters at its frame start | single-cycle paths from one shared register to eight lanes across the die |

Router1, which earlier runs had stopped after an hour, finishes on every netlist that it was given time for:

| Netlist | Placement | Router | Result | pix | sram | tx | rx_a | rx_b | ctrl |
|---|---|---|---|---|---|---|---|---|---|
| ce46d56 (last record) | heap, seed 2 | router2, reloaded | 18,000 to 19,000 overused wires from the 9th to the 11th pass, stopped | | | | | | |
| ce46d56 | heap, seed 2 | router1, reloaded | routed in 9,193 s | 78.78 | 128.34 | 84.20 | 112.47 | 120.85 | 83.97 |
| ce46d56 and the free-running lane stages | heap, seed 2 | router2, reloaded | 17,000 to 18,000 overused from the 10th to the 13th pass, stopped | | | | | | |
| same | heap, seed 2 | router1, reloaded | routed in 6,477 s | 78.73 | 123.20 | 83.02 | 120.61 | 127.93 | 87.35 |
| 330652b | heap, seed 2 | router2, reloaded | 27,000 to 30,000 overused at the 19th and 20th pass, stopped | | | | | | |
| 330652b | heap, seed 2 | router1, reloaded | routed in 2,634 s | 83.87 | 99.12 | 88.83 | 116.58 | 105.71 | 88.75 |
| 330652b | heap, seed 2 | router1, one process with constraints | routed in 3,399 s | 84.02 | 99.21 | 87.57 | 116.32 | 104.80 | 88.97 |

All routed figures are in MHz. The intermediate netlist's worst pix path ran through an interpolator multiplier that the placer had put 40 rows away from its lane (12.70 ns, 7.27 ns of it in the two nets to and from the multiplier). Its tx path was the block RAM path above, which 330652b removes. The sram figure fell from 123 to 99 MHz with 330652b, where the row FIFO's block RAM moved away from its writer.

## Runs that failed

The static placer (`--placer static`, seed 1) was tried once on the netlist of 2ac3748 next to the heap runs. It was still legalizing 64,204 cells after 45 minutes, against 30 minutes for the whole heap placement, and was stopped.

Two earlier floorplans, which held the flops next to the pins in small regions (next to every pin within 3 tiles, then next to the SRAM data pins within 5), failed: the heap placer could not legalize a transmit gearbox flop, then an SRAM output-stage flop, after some 24 and 35 million attempts. The capture path met its budget without them. A router2 run with its alternative weights started with fewer overused wires (59,348 against 96,902) but was higher after five passes (32,219 against 26,931) and was stopped.

## Not run

Round of the stage yaw: seeds beyond 4 of any netlist; out-of-context timing of coord_gen and rx_align after their last changes (1690353), and of sbuf_ctrl beyond one run (157.26 MHz against its 178 MHz target, on sbuf_rx's registered multiply of 3d5aa25, README known issue 18); `make gate` on the short-frame netlist. The clean-clone run of 1690353's RTL was made as the release run of 10a2cc4 above. Seeds beyond 4 of acd1073, and out-of-context timing of sbuf_ctrl on acd1073's row generator beyond two seeds (156.64 and 151.88 MHz against 178, README known issue 18), were not run further.

Round of 95c88dc: hold, crossings and I/O budgets on seeds 5 and 6 of the release netlist, and on the earlier netlists of the round except where named; router2's congestion maps of the static placements; the heap placer on the netlists of a6ba75c and 95c88dc; out-of-context timing of the units changed in this round (sbuf_ctrl, sbuf_rx, cdc_fifo, reg_file, rx_link), which were timed only in the whole design.

This round: seeds 1, 2 and 4 of the clean-clone run of 5c3abdb were still routing when this record was written and were lost with the stop (seeds 1, 2 and 4, with 31,917, 25,835 and 1,451 arcs left after 2.9 hours of routing); so the run's own `make pnr` summary, which waits for all four seeds, and `make bitstream` did not run, and the figures above come from `tools/pnr_report.py`, `tools/hold_check.py` and `tools/io_budget.py` run by hand on each finished seed. Seeds 5 and 6 of 5c3abdb's netlist and floorplan, and seeds 1 to 4 of the netlist with the rx_a change (8a28046), were routing as well and were lost the same way. Neither the rx_a change nor the tristate registers in the I/O cells (6e1a40c) has a routed result.

Earlier rounds: a fourth routed seed of 2ac3748, seeds 1 and 2 of f01e8c0, the bitstream pack, and the I/O paths against doc/io_timing.rst beyond the SRAM transfers above. Hold was checked by the project's own analysis of nextpnr's SDF, without clock skew, since nextpnr 0.11 gives no hold figures for this device. Every run before this round used `--timing-allow-fail`, so that every clock's figure is reported; a release run must not, and `make pnr` does not.
