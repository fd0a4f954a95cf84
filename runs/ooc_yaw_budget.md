# Resource budget of the stage yaw

The stage-yaw change may add at most a tenth of the eight coordinate generators of release 1.0, and no block RAM or multiplier. `make budget` (tools/ooc_budget.sh) takes the release tree from git (95c88dc), runs the out-of-context scripts of the coordinate generator and of the control plane on it and on the working tree with the same flags (seed 1, `syn/ooc/coord_gen.sh` and `syn/ooc/slm_ctrl.sh` with ROOT pointed at each tree), and `tools/ooc_resources.py` reads nextpnr's utilisation. A LUT site is a TRELLIS_COMB cell. That count already holds the six sites of every LUT RAM cell, four of storage and two under its write port (RAMW), so the yaw table's write ports are counted, which a LUT4 count would miss.

## Result

Commit 9250d20 (the yaw RTL), `make budget` on the working tree of de9403c, 65 s:

| Unit | Tree | LUT sites | logic | LUT RAM | Flops | RAMW | DP16KD | MULT18X18D |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| coord_gen | release 1.0 | 1,434 | 1,434 | 0 | 1,310 | 0 | 1 | 1 |
| coord_gen | with yaw | 1,434 | 1,434 | 0 | 1,310 | 0 | 1 | 1 |
| slm_ctrl | release 1.0 | 3,068 | 2,636 | 432 | 3,869 | 72 | 0 | 0 |
| slm_ctrl | with yaw | 4,007 | 3,335 | 672 | 4,266 | 112 | 0 | 0 |

| Figure | Budget | Change | Result |
|---|---:|---:|---|
| LUT sites | 0.10 x 8 x 1,434 = 1,147 | +939 | pass |
| Flops | 0.10 x 8 x 1,310 = 1,048 | +397 | pass |
| Block RAM, multipliers | none | 0, 0 | pass |

The coordinate generator does not change: it takes COS_k, SIN_k, X0_k and YB_k in the frame parameters where it took COS, SIN, X0 and YB(k). The whole change sits in the control plane: the yaw table (40 LUT RAM cells, 240 sites), its read mux and the commit check, and yaw_calc in the sequencer. Synthesized alone, yaw_calc takes 102 CCU2C, 116 LUT4 and 366 flops. The control plane still runs at 98.41 MHz on ctrl out of context (67 MHz target), against 100.24 MHz for release 1.0.

## How it got there

| Attempt | LUT sites | Flops | Block RAM | Cause and fix |
|---|---:|---:|---:|---|
| first RTL | +717 | +543 | +1 | The yaw table's registered read let Yosys map it to a DP16KD. The table now carries `ram_style = "distributed"`. |
| yaw table in LUT RAM, yaw_calc at full width | +1,382 | +517 | 0 | yaw_calc took 158 CCU2C: 34-bit accumulators, a separate negation adder for the sign bit of YAW, and 32- and 40-bit sums. |
| yaw_calc at the widths of the limits | +939 | +397 | 0 | The accumulators are 28 and 21 bits (COS within 2^24 - 840 to 2^24, abs(SIN) <= 167,772), the last step subtracts through an inverted operand with a carry in, and the seven zero bits at the bottom of 128*(4*DS + DC) are not added. A bank outside these limits fails its commit check and its stripe is sent dark, so the narrowed values are never used. |

The margin is 208 LUT sites, and the count moves by more than we expected with small changes. Rewriting the yaw limit compare alone in an equivalent form (`yaw_q[15] ? yaw_q < 16'hBE77 : yaw_q > 16'h4189`) gave +1,123 LUT sites, because ABC maps the register file's read muxes differently. A later change to the control plane can therefore cross the budget without adding logic of its own, and `make budget` must be run again after it. `make full` runs it.

## Not checked

Only seed 1 was run. Packing does not depend on the seed, but that was not checked here. The utilisation of the whole design is in runs/pnr_full.md.

The release 1.1 run (`make -j8 -k full` on a clean clone of 10a2cc4, runs/pnr_full.md) ran `make budget` again: +941 LUT sites and +398 flops, no block RAM or multiplier, pass. The control plane gives the figures above; the coordinate generator now takes 1,436 LUT sites and 1,311 flops, from the row-end flop of 1690353.

## Both trees from history

Later changes to the control plane (the checked SPI words and the stripe geometry checks) are not part of the stage yaw, so `make budget` now takes both trees from git: release 1.0 (95c88dc) before and release 1.1 (10a2cc4) after, set by RELEASE and YAW_RELEASE. Run at 141cc73 (build/lead/budget, seed 1, 61 s): coord_gen 1,434 and 1,436 LUT sites, slm_ctrl 3,068 and 4,007 LUT sites, +941 LUT sites of 1,147 and +398 flops of 1,048, no block RAM or multiplier, pass. These are the figures of the release 1.1 run above, so the yaw change is unchanged, and its margin no longer moves with later work on the control plane.
