# coord_gen out of context

The coordinate generator of lane 0 (`LANE = 0`, `FRAME_ROWS = 256`) was synthesized with `synth_ecp5` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100` by `syn/ooc/coord_gen.sh`. The target is 100 MHz, a third above the 75 MHz pix clock.

## Results

| Version | Seed | Fmax (MHz) | Critical path |
|---|---|---|---|
| first | 1 | 101.33 | grid write decode, `33*row` in a MULT18X18D, then the column compare |
| decode by compares | 1 | 114.18 | grid RAM clock-to-output (5.05 ns) into the node difference |
| RAM output registered | 1 | 151.45 | row engine, node difference through the MULT18X18D |
| RAM output registered | 2 | 143.18 | mirror loop, column count through the step select into `x_acc` |

Utilization of the final version (nextpnr, seed 1):

| Resource | Used | Customer's estimate |
|---|---|---|
| TRELLIS_COMB (LUT4, including carry halves) | 1,441 | 1,600 LUTs |
| TRELLIS_FF | 1,310 | |
| DP16KD | 1 | 2 |
| MULT18X18D | 1 | 4 |

## Cause and fix

The first netlist met 100 MHz by only 1.3%. Its worst path started at the grid write decode, where `node - 33*row` had been mapped to a multiplier:

```
Info:   clk-to-q  0.46  0.46 Source gk_row_TRELLIS_FF_Q_1.Q
Info:      logic  3.50  5.26 Source gk_row_MULT18X18D_B3.P1
Info: Max frequency for clock 'clk': 101.33 MHz (PASS at 100.00 MHz)
```

We now find the grid row and column in one pass of constant compares, so no multiplier is left in the decode. The next limit was the block RAM output, which has no output register in this mapping and takes 5.05 ns before the node difference. One fabric register behind the RAM leaves the row engine's multiplier as the worst path, with a third of the cycle to spare:

```
Info:      logic  3.50  5.46 Source node_diff_MULT18X18D_A9.P14
Info:      setup  0.00  6.60 Source node_product_TRELLIS_FF_Q_8.M
Info: 3.96 ns logic, 2.65 ns routing
Info: Max frequency for clock 'clk': 151.45 MHz (PASS at 100.00 MHz)
```

On seed 2 the worst path is the mirror loop itself, the 40-bit accumulate of `x_acc` with its four-way step select.

The unit uses fewer resources than estimated, because the per-mirror work is incremental. The only multiplier is the 17 x 5 product of the row engine that interpolates the grid down to each row. We keep only the lane's five grid columns in both banks, which fits one block RAM.

## Not checked

Hold is not reported separately by nextpnr out of context. The unit was not timed with `LANE` other than 0. Its constant shifts differ by lane, but they sit on the per-frame base path, which is far from critical.
