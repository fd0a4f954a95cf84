# lane out of context

The whole lane (coordinate generator, interpolator, dose correction and halftoner, packer) was run at `LANE = 0` and `FRAME_ROWS = 256` through `syn/ooc/lane.sh`. The target is 100 MHz, a third above the 75 MHz pix clock. The halftoner (`dose_halftone`) was taken as it stood in the checkout at each run. It changed several times during this work, so its version differs between the rows below, and "final version" is the one in the checkout at the end.

## Results

| Flow | Halftoner | Seed | Fmax (MHz) | Critical path |
|---|---|---|---|---|
| default | early version | 1 | 75.72 | halftoner loop, `error7x` to `error7x7` |
| default | later version | 1 | 80.38 | halftoner column table RAM into its gain multiplier |
| default | later version | 1 | 94.05 | halftoner loop, `picked_reg` through `above` to `picked` |
| default | later version | 2 | 96.37 | same |
| default | later version | 3 | 100.15 | same |
| default | later version | 1 | 97.57 | same |
| default | later version | 2 | 93.82 | same |
| abc9 -W 1000, timing weight 30 | later version | 1 | 102.25 | same |
| abc9 -W 1000, timing weight 30 | later version | 2 | 105.23 | same |
| abc9 -W 1000, timing weight 30 | final version | 1 | 103.11 | same |
| abc9 -W 1000, timing weight 30 | final version | 2 | 103.90 | same |
| default | register stand-in | 1 | 131.82 | grid write decode in `coord_gen` |

Utilization with the final halftoner, seed 1:

| Resource | Used | Customer's estimate (three units) |
|---|---|---|
| TRELLIS_COMB (LUT4, including carry halves) | 8,160 | 4,800 LUTs |
| TRELLIS_FF | 7,148 | |
| TRELLIS_RAMW | 12 | |
| DP16KD | 11 | 12 |
| MULT18X18D | 6 | 10 |

## Cause and fix

Every failing run of the lane was limited by the halftoner's own loop or its table, never by the lane's other stages or by the shared clock enable. To see what the rest of the lane can do, we replaced `dose_halftone` by a stand-in of plain registers with the same ports (kept in the build folder only). That lane reaches 131.82 MHz, with the grid write decode of the coordinate generator as its worst path.

With the real halftoner, the default flow leaves the loop a few percent short on most seeds:

```
Info:   clk-to-q  0.46  0.46 Source u_dose.picked_reg_TRELLIS_FF_Q_30.Q
Info:      setup  0.00 10.66 Source u_dose.picked_reg_TRELLIS_FF_Q_30.M
Info: 2.64 ns logic, 8.01 ns routing
ERROR: Max frequency for clock 'clk': 93.82 MHz (FAIL at 100.00 MHz)
```

The path is three quarters routing. The lane script therefore uses the settings of the halftoner's own script: LUT mapping by `abc9 -W 1000`, which keeps the loop's select tree shallow, and `--placer-heap-timingweight 30`. Both seeds then pass:

```
Info:   clk-to-q  0.46  0.46 Source u_dose.picked_reg_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  9.70 Source u_dose.picked_reg_TRELLIS_FF_Q_60.M
Info: 2.68 ns logic, 7.02 ns routing
Info: Max frequency for clock 'clk': 103.11 MHz (PASS at 100.00 MHz)
```

The top-level synthesis will need the same settings, or the lanes are likely to fall back to the figures of the default flow.

## Not checked

The margin of 3 to 4% rests on the halftoner loop and was shown on two seeds of the final version only. Hold is not reported separately out of context. The lane array (eight lanes and the broadcast) was not placed out of context, so the broadcast fan-out to eight lanes has not been timed. The LUT count is well above the sum of the three estimates. About 4,700 of it is the halftoner, judged by the difference with the stand-in run (3,431), and the halftoner is reported by its own run.
