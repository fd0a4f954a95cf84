# sbuf_ctrl out of context

sbuf_ctrl runs on the 133.33 MHz sram clock, so we time it alone at 178 MHz. Each run was `SEED=n syn/ooc/sbuf_ctrl.sh <build folder>` with the default parameters (READ_LATENCY 5, WRITE_DELAY 2, BC_DEPTH 512). The script synthesizes with `synth_ecp5` and places and routes with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 178`. The two write FIFOs and the broadcast FIFO sit in slm_core, so the unit holds no EBR.

## Results

| Version | Seeds | Fmax (MHz) | Critical path |
|---|---|---|---|
| first | 1 | 139.04 | arbiter grant into the word stage of the row sequencer |
| read queue, registered arbiter inputs | 1 | 138.31 | stripe number compare into the write-queue push and counters |
| compare in its own stage | 1 | 136.37 | push into the adder that limits FIFO pops |
| pop limit from the queue count alone | 1 | 160.03 | 24-bit credit subtract and compare in one cycle |
| credit compare over two cycles | 1 | 152.35 | close decision into the enables of the close bookkeeping |
| close one cycle after the closing word | 1 | 159.24 | judged flags through the accept logic into counter enables |
| accept flags decoded in the compare stage | 1 | 168.75 | push into the queue count adder |
| queue count stepped by case | 1 | 166.83 | link select in front of the tile counters |
| counters per link | 1, 2, 3 | 185.01, 168.35, 160.54 | take of a row into the generator registers |
| generator steps a cycle after the take | 1, 2 | 197.90, 165.10 | push fanout to the write enables of the queue RAM |
| free queue slot written every cycle | 1, 2, 3, 4 | 185.70, 196.93, 188.93, 191.20 | peak level compare, take of a row |
| final | 1, 2, 3, 4 | 201.41, 196.62, 197.24, 200.20 | stripe number compare into the judged flags |

Utilization of the final version (nextpnr, seed 1):

| Resource | Used | Customer's estimate |
|---|---|---|
| TRELLIS_COMB (LUT4, including carry halves and distributed RAM) | 2,043 | 3,500 LUTs |
| TRELLIS_FF | 1,793 | |
| TRELLIS_RAMW (16 x 4 distributed RAM) | 45 | |
| DP16KD | 0 | 12 |

## Cause and fix

The first netlist reached 139 MHz. Its grant was computed from the word being issued and fed straight back into the row sequencer, so one path ran from the sequencer's registers through the arbiter and back into about 100 enables. We put a four-entry read queue between the sequencer and the arbiter and made every arbiter input a flop of its own. The grant is now a function of five flops.

The next limits were all on the write side. The stripe number compares, the decision to accept a word, the counters, the queue pointers and the pop limit sat in one cycle. We moved the compares into a stage of their own, made the pop limit depend on the queue count alone, closed the fill one cycle after the closing word, and gave each link its own counters instead of a counter selected by link. The rule that only one word is in flight until the fill stripe is known keeps the early compare correct.

Seed 1 then passed, but seeds 2 and 3 failed on the take of a new row, which fanned out into the whole generator. The generator now steps one cycle after the take, and a new row is offered three cycles after the previous one. That costs nothing for rows of four words or more. The next fix writes the free slot of the write queue every cycle and lets push move only the pointer, which takes push off the write enables of the 45 RAM blocks. For the final version we register the larger of the two write-FIFO levels, the urgent flag and the broadcast level before use, and rebuild the read tags for Icarus. This gives at least 10% margin on all four seeds.

```
Info: Max frequency for clock 'clk': 139.04 MHz (FAIL at 178.00 MHz)          first, seed 1
Info:   clk-to-q  0.46  0.46 Source u_rx.word_TRELLIS_FF_Q_24.Q                final, seed 2
Info:      setup  0.00  5.09 Source fill_open_LUT4_C_1_Z_TRELLIS_FF_CE_Q_LUT4_Z_1_D_TRELLIS_FF_Q_1.M
Info: 2.04 ns logic, 3.05 ns routing
Info: Max frequency for clock 'clk': 196.62 MHz (PASS at 178.00 MHz)
```

## Write queue read side moved to the arbiter

In the routed whole design the write queue and the arbiter formed a loop across the unit. wq_valid, queue_rd and queue_count sat in sbuf_rx, issue_write was formed from wq_valid in sbuf_ctrl, and wq_pop went back into sbuf_rx to update them. With sbuf_rx placed near the link FIFOs and the arbiter near the SRAM pins, the loop took two routes of about 3 ns each cycle, and the queue's distributed RAM was read through queue_rd into sram_addr and the write data in the same way.

The queue RAM, its read pointer, its count and wq_valid now belong to sbuf_ctrl, so the loop through issue_write closes inside the arbiter. sbuf_rx hands over a registered push (queue_push), its write pointer and the entry, and reads the arbiter's queue_count for its room check and for the close. That count takes a push one cycle late, so the room limit drops from 11 to 10 entries (WRITE_QUEUE_DEPTH - 6) and a full queue still keeps one slot free. A new entry is seen by the arbiter one cycle later than before, and the write turn watches queue_push as well as wq_valid, so no turn starts or ends on a word that is on its way. Yosys confirms the cut on the elaborated design before flattening: the combinational input cone of issue_write used to contain u_rx.wq_valid and its output cone u_rx.wq_pop, while now it holds only flops of sbuf_ctrl and sbuf_rows. The only input of sbuf_rx driven from sbuf_ctrl is queue_count, which comes straight from a flop.

The figures below come from `SEED=n syn/ooc/sbuf_ctrl.sh` on commit 2898232 and on the uncommitted working tree on top of it.

| Version | Seed 1 | Seed 2 | Seed 3 | Critical path |
|---|---|---|---|---|
| 2898232 | 170.77 (fail) | 198.65 | 201.17 | expo_stop into the frame enables of the row sequencer (seeds 1, 2), stripe number compare (seed 3) |
| working tree | 195.01 | 196.50 | 209.82 | expo_stop into the row sequencer (seeds 1, 2), stripe number compare (seed 3) |

```
Info: Max frequency for clock 'clk': 170.77 MHz (FAIL at 178.00 MHz)          2898232, seed 1
Info: 1.08 ns logic, 4.77 ns routing
Info: Max frequency for clock 'clk': 195.01 MHz (PASS at 178.00 MHz)          working tree, seed 1
Info: 1.23 ns logic, 3.90 ns routing
```

Out of context the whole unit is placed in one small area, so the loop was never the critical path here, and the failure of seed 1 on 2898232 lies on the exposure side. The change is neutral out of context (the spread is placement noise) and costs 14 LUT4s and one flop: 2,047 TRELLIS_COMB, 1,794 TRELLIS_FF and 45 TRELLIS_RAMW. Its effect on the routed whole design has not been measured.

The unit testbench passes at READ_LATENCY 5 and 6 with a write-queue peak of 15 entries. With the limit planted back at WRITE_QUEUE_DEPTH - 5, so that the lag is ignored, the testbench stops with `write queue overrun, 16 entries`. The pipeline model in formal/sbuf_rx_pipeline.m now has the registered push, and it fails with `write queue overflow` when the lag is left out of its limit.

## Not checked

Hold is not reported separately by nextpnr out of context. Paths from and to the ports are not timed here. The module registers `wf_level`, `bc_level` and `released` before using them, because at the top level these come from Gray decoders. `wf_rd_en` and `bc_wr_en` are one LUT from flops, so they depend on the timing of the FIFOs behind them. Yosys merges the three `dq_oe` flops into one, so the copy per SRAM slice must come from the top level's pipeline registers.

## Word count by shift and add, with the geometry sums (610d5df)

sbuf_rx's registered multiply of the expected word count (MULT18X18D, 3.96 ns of logic, 157.26 MHz) became a shift and add with one 23-bit adder that starts a new round every 8 cycles, and the close wait grew from 10 to 20 cycles so that the product and the checks have settled. The same commit adds the two 40-bit address sums of the geometry check, each a 20-bit low part with a registered carry into the high part. `SEED=n syn/ooc/sbuf_ctrl.sh`, seeds 1 to 4 side by side, the RTL of 610d5df without the row generator's new stage:

| Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|
| 1 | 157.26 | 195.20 | |
| 2 | 156.49 | 178.73 | stripe number compare |
| 3 | 161.03 | 185.70 | row-end maximum into its clock enable |
| 4 | 157.21 | 178.57 | sbuf_rows, expo_stop into the row frame enable |

The unit grew from 1,994 to 2,394 LUT cells and from 1,821 to 2,001 flops, and its MULT18X18D went away. The row generator's one-row register of 6c7d3ca was timed only in its own branch (sbuf_rows alone 208.59 to 219.93 MHz on four seeds, with the old multiply still limiting sbuf_ctrl there at 157.73 to 165.13), and the merged unit was not timed again.

## Row credit of release 1.5 (43f5949)

The row credit now also counts a released count that is ahead of the sequence number (adee092): two registered compares from the same flops as before and a flag for the new stripe. `syn/ooc/sbuf_ctrl.sh` on seed 1, and seeds 2 and 3 by hand on the same netlist, at 178 MHz:

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 191.98 | |
| 2 | 177.68 | sbuf_rx's row-bound compare, the carry chain from the word's row (README known issue 25) |
| 3 | 189.07 | |

Utilization: 3,788 TRELLIS_COMB, 3,971 TRELLIS_FF, 51 TRELLIS_RAMW, 32 DP16KD. Seed 2 misses the out-of-context target by 0.32 MHz on logic that this change does not touch; seed 4 was not run. In the whole design the sram clock met on all four seeds of the release run (134.93 to 143.14 MHz).
