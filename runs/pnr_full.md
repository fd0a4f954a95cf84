# Whole design: synthesis, placement and routing attempts

The whole design (slm_top with FRAME_ROWS 256) of commit ce46d56 was synthesized with `syn/synth.ys` (Yosys 0.69, read_slang, synth_ecp5 with `abc9 -W 1000`, 375 s) and placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7`) and the pin plan constraints/slm_top.lpf. No run finished routing in this session, so there is no routed timing report and no list of worst paths. What was run and what it showed is below.

## Utilization

Synthesis, per unit (`tools/unit_report.py`), against the customer's estimates:

| Unit | LUT4 eq. | Estimate | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| Link receivers (both) | 4,723 | 3,000 | 2,383 | 0 | 8 | 0 | - |
| Stripe buffer controller | 1,460 | 3,500 | 1,784 | 0 | 12 | 0 | - |
| Coordinate generator | 11,043 | 12,800 | 10,478 | 8 | 16 | 8 | 32 |
| Bilinear interpolator | 10,840 | 13,600 | 10,569 | 64 | 64 | 24 | 32 |
| Dose correction and halftoner | 23,805 | 12,000 | 23,121 | 16 | 16 | 16 | 16 |
| Lane glue (packer, copies) | 1,656 | - | 2,382 | 0 | - | 0 | - |
| Frame assembler | 1,014 | 3,200 | 722 | 0 | 8 | 0 | - |
| Sequencer, strobe, register bus | 2,597 | 1,800 | 3,134 | 0 | 2 | 0 | - |
| Crossings and resets | 2,127 | - | 1,255 | 30 | - | 0 | - |
| Top level (I/O registers) | 195 | - | 767 | 0 | - | 0 | - |
| Total | 59,460 | 49,900 | 56,595 | 118 | 126 | 48 | 80 |

LUT4 equivalents count a carry cell or a 16 x 4 distributed RAM as two LUT4. The dose correction and halftoner is twice its estimate: 31 compare targets, adders and comparators a lane hold the one-cycle error-diffusion loop at 100 MHz. The crossings line holds the eight code FIFOs, the row FIFO and the two write FIFOs (30 block RAMs), which the estimates count under the frame assembler and the stripe buffer controller.

After packing (nextpnr, heap placer run):

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 67,694 | 83,640 | 80% |
| TRELLIS_FF | 56,379 | 83,640 | 67% |
| DP16KD | 118 | 208 | 56% |
| MULT18X18D | 48 | 156 | 30% |
| EHXPLLL | 3 | 4 | 75% |
| TRELLIS_IO | 168 | 365 | 46% |
| IOLOGIC, SIOLOGIC | 94, 62 | 224, 141 | 41%, 43% |

## Timing after placement

nextpnr estimates every clock after placement. These are estimates, not routed figures.

| Clock | Target (MHz) | Heap placer, timing weight 30, seed 2 | Static placer, seed 4 |
|---|---|---|---|
| sram | 133.33 | 102.40 | 75.56 |
| pix | 75.00 | 59.66 | 47.24 |
| ctrl | 50.00 | 67.92 | 35.75 |
| tx | 120.02 | 65.36 | 81.27 |
| rx_a | 120.02 | 100.60 | 51.57 |
| rx_b | 120.02 | 101.12 | 70.41 |

```
Info: Max frequency for clock  '$glbnet$clk_pix': 59.66 MHz (FAIL at 75.00 MHz)
Info: Max frequency for clock '$glbnet$clk_sram': 102.40 MHz (FAIL at 133.33 MHz)
Info: Max delay posedge $glbnet$clk_sram    -> posedge $glbnet$clk_sram_rd: 3.12 ns
Info: Max delay posedge $glbnet$clk_sram_rd -> negedge $glbnet$clk_sram   : 4.19 ns
Info: [ -1705,   -389) |*****+          (slack histogram, heap placer; one * is 327 endpoints)
```

A third heap placement (seed 3) gave sram 77.63, pix 64.91, ctrl 60.60, tx 72.05, rx_a 99.30 and rx_b 101.98 MHz; its router2 run and a router1 run on the seed 2 placement were stopped at the end of the session, still routing.

With the heap placer about 2,000 of 56,000 endpoints have negative slack after placement, with the static placer about 20,000. The two SRAM capture paths fit their budgets (3.12 ns of 6.25 ns, 4.19 ns of 5.0 ns).

## Routing

Router2 was started on both placements. Neither converged: the heap placement went from 100,856 overused wires after the first iteration to 28,302 after the eighth and then rose again, and the static placement fell to 20,627 after nine iterations and rose to 24,546 by the fourteenth. Router1 on an earlier, larger netlist (89% of the LUTs) was still at 130,000 overused wires after an hour. The session ended these runs.

## Placement

![placement](pnr_full_placement.png)

Heap placer, seed 2. Blues are the eight lanes, orange the link receivers (left), green the stripe buffer controller, black the control plane, magenta the frame assembler (right), grey the FIFOs. The lanes fill most of the die.

## Runs that decided something

| Run | Netlist | Result | What followed |
|---|---|---|---|
| static placer, router1 | first netlist, default abc9, 66,546 LUT4 eq. | COMB 89%; pix 42 MHz after placement; routing at 130,000 overused after an hour | the halftoner keeps only the active bank's level set, and synthesis uses `abc9 -W 1000`: 58,662 LUT4 eq. |
| heap placer, seeds 2 and 3 | 58,662 LUT4 eq. | pix 52 and 56 MHz, sram 71 and 73 MHz after placement | the pix reset fanned out from one register over all lanes, and the SRAM pads sit on three sides: every lane and unit now takes registered copies of its reset and commands, and the SRAM path has one more register stage each way |
| heap placer | 60,947 LUT4 eq., 59,510 FF | could not legalize 'u_sbuf.write_data' flip-flops after 10,001 attempts | the per-lane copies of the frame parameters (2,000 flip-flops) were removed |
| heap and static placers, router2 | 59,460 LUT4 eq., 56,595 FF | this record | see Next |

Not run: place and route on four seeds to completion, hold analysis, the bitstream pack, the timing of the I/O paths against doc/io_timing.rst.

## Next

The units meet their clocks alone and lose a third to a half of their speed in the full device, mostly because the eight lanes spread over the whole die and the nets between units grow long. A floorplan that gives each lane a band of the die next to its block RAMs, keeps the link receivers on the left and the frame assembler on the right, and places the stripe buffer controller near the top, is the first step. The second is fewer flip-flops in the halftoner (2,900 a lane), so the heap placer can legalize with more freedom.
