# Out-of-context timing of frame_asm

frame_asm runs on the 120 MHz tx clock, so we time it alone at 160 MHz. Each run was `SEED=n syn/ooc/frame_asm.sh <build folder>` with the default FRAME_ROWS of 256. The script synthesizes with `synth_ecp5` and places and routes with `nextpnr-ecp5 --out-of-context --freq 160`. The eight code FIFOs sit in slm_core, so the unit holds no EBR.

## First run

The first version missed the target on seed 1:

```
ERROR: Max frequency for clock 'clk': 127.62 MHz (FAIL at 160.00 MHz)
Info: 2.33 ns logic, 5.51 ns routing
```

The mapper had renamed the cells on the critical path, so the path could not be traced to a source line. Two cones were deep enough to explain it. The first was the 8b/10b encoder, where the running-disparity flop fed the 6b complement, the A7 choice and the 4b complement in one chain. The second was the CRC, written as a 32-step bit-serial update of the slot's four bytes, which the mapper leaves as a long XOR chain. We changed both in the second run, so their shares of the gain are not known. The encoder now codes the byte for both starting disparities and the disparity flop only picks one of the two results. The CRC became one XOR mask per result bit over `crc ^ data`, which maps to balanced trees. Seed 1 then reached 169.58 MHz.

## CRC from the shared package

The shared `crc32_pkg` became available afterwards, and we switched to it. Calling `crc32_next` on the live registers brought the deep chain back (122.29 MHz, 3,040 logic cells). We therefore take the masks from the package with `crc32_state_masks(4)` at elaboration. We also cut the multiplexers of the status counters, where `last_info` had six sources. The last run used this version on four seeds.

| Run | Version | Seed | Max frequency | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | serial CRC, encoder chained after the disparity flop | 1 | 127.62 MHz | not kept | 1,214 |
| 2 | encoder for both disparities, own CRC masks | 1 | 169.58 MHz | 2,755 | 1,214 |
| 3 | `crc32_next` of the package on the live registers | 1 | 122.29 MHz | 3,040 | 1,214 |
| 4 | masks from `crc32_state_masks(4)`, simpler status | 1 | 172.18 MHz | 2,584 | 1,214 |
| 4 | same | 2 | 169.89 MHz | 2,584 | 1,214 |
| 4 | same | 3 | 174.70 MHz | 2,584 | 1,214 |
| 4 | same | 4 | 171.38 MHz | 2,584 | 1,214 |

The synthesis log of run 4 gives 2,434 LUT4, 56 CCU2C, 364 PFUMX and 55 L6MUX21, against the customer's estimate of 3,200 LUTs for the frame assembler and driver link. With the hierarchy kept, each link's framer and CRC take about 700 LUT4, its four encoders and gearboxes about 300, and the lane flush and status logic of frame_asm about 500.

## Lane heads and planned pops

In the routed whole design the tx worst path ran from the framer's pop logic to the output buffers of the code FIFOs, 10.86 ns of 8.33 (runs/pnr_full.md). Out of context that path ended at the `cf_rd_en` port and was not timed, which is why the unit looked fast here. frame_asm now keeps each lane's next two words in its own flops and reads the FIFO with a registered read enable, so the pop logic ends inside the unit. The first version of that change showed the real depth of the pop logic: 136.59, 113.28 and 132.26 MHz on seeds 1 to 3, with the worst path from the framer state through five LUTs to the clock enables of the head flops (8.83 ns). Each link now plans the pops of a step in the cycle before it, which works because steps are at least two cycles apart, and registers them.

| Run | Version | Seed | Max frequency | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 5 | lane heads, pops from the framer logic | 1 | 136.59 MHz | not kept | not kept |
| 5 | same | 2 | 113.28 MHz | not kept | not kept |
| 5 | same | 3 | 132.26 MHz | not kept | not kept |
| 6 | lane heads, planned pops | 1 | 167.06 MHz | 3,339 | 1,910 |
| 6 | same | 2 | 162.13 MHz | 3,339 | 1,910 |
| 6 | same | 3 | 160.38 MHz | 3,339 | 1,910 |
| 6 | same | 4 | 161.16 MHz | 3,339 | 1,910 |

Run 6 is commit 50ead43. Its synthesis log gives 3,189 LUT4, 56 CCU2C, 702 PFUMX and 59 L6MUX21, so the heads cost about 750 LUT4 and 700 flip-flops. The unit meets 160 MHz on all four seeds, with less margin than before because the timed logic now includes the pops.

## Status flops and lane-valid flops

In the whole design of 1690353 the tx worst path on two seeds of four ran from the abort flop through an output link's plan logic and the dark decision to last_info's clock enables, and on the other two from a lane head through the lane status decode and the plan to a pop-plan flop (runs/pnr_full.md, Netlist of 1690353). Run 7 (commit acd1073) takes the links' done strobes, their frame information and the abort into local flops before the status counters and last_info, and keeps a flop per lane that equals `head_count != 0`, so that the plan no longer decodes the count. An assertion in frame_asm checks the lane-valid flop against the count in every simulation. The status now follows the links one cycle later, and TX_BUSY holds until it does; the unit testbench's status checks pass on it.

| Run | Version | Seed | Max frequency | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 7 | status and lane-valid flops | 1 | 149.77 MHz | 3,367 | 2,003 |
| 7 | same | 2 | 166.00 MHz | 3,367 | 2,003 |
| 7 | same | 3 | 158.15 MHz | 3,367 | 2,003 |
| 7 | same | 4 | 164.91 MHz | 3,367 | 2,003 |

Its synthesis log gives 3,217 LUT4, 56 CCU2C, 735 PFUMX and 60 L6MUX21. Seeds 1 and 3 miss 160 MHz out of context, where run 6 met it on all four. Their worst paths are not the two that the change shortened: they run from an output link's done flop or a head count through four LUTs to the clock enables of the link's frame information (info, done_info), with 5.0 to 5.4 ns of routing in 6.3 to 6.7 ns. These are the framer's state-step enables, which run 6 had as well; this placement spreads them further. In the whole design this version met every clock on seed 1 and missed sram on seeds 2 to 4 and tx on seeds 3 and 4 (runs/pnr_full.md, Netlist of acd1073), and c06a4e8 took it back out, so the released frame assembler is that of run 6.

## Not checked

nextpnr reports no hold figures out of context, so hold was not checked here. The out-of-context run does not time the ports. Since run 6, `cf_rd_en` comes straight from a flop and `cf_data` and `cf_empty` go to flops and one gate, so the paths to and from the FIFOs are routing only. Icarus 13 does not compile the current `crc32_pkg` (its two-dimensional mask functions), so no four-state run was made of this version. An earlier version with its own flat masks ran in Icarus with no unknown output after reset.

## Run 8: the output links plan a step ahead (6c7d3ca)

Each output link now plans every step in the tx cycle before it from its own request flops and the lane status flops that the frame assembler keeps, and the flush decides from a registered stop compare. Four seeds side by side, before (the RTL of 141cc73) and after:

| Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|
| 1 | 167.06 | 183.59 | flush into the lane status |
| 2 | 162.13 | 170.39 | kill_info into the stop compare flop |
| 3 | 160.38 | 172.06 | kill_info into the stop compare flop |
| 4 | 161.16 | 178.25 | slot data into the 8b/10b encoder |

No plan path is left among the worst. The unit grew by 35 LUT cells and 109 flops. A first version without the registered flush compare gave 159.95, 160.05, 159.74 and 164.07 MHz, limited by the flush compare. In lockstep with the old RTL over 40 frames (136,076 tx cycles) the link pairs and the FIFO reads were identical.
