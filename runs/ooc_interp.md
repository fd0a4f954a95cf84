# interp out of context

The interpolator of lane 0 (ring, 2x2 fetch and bilinear) was run through `syn/ooc/interp.sh`, which is `synth_ecp5` followed by `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100`. The target is 100 MHz, a third above the 75 MHz pix clock.

## Results

| Version | Seed | Fmax (MHz) | Critical path |
|---|---|---|---|
| ring read into a 2-D array | | | not run, ring mapped to 1,792 TRELLIS_DPR16X4 |
| ring in block RAM | 1 | 83.58 | RAM clock-to-output, then the pixel select into `s5_p` |
| RAM output registered | 1 | 98.85 | row release, clamp, add and compare in one cycle |
| release pipelined | 1 | 104.34 | `H1 - H0` in front of the multiplier of the vertical pass |
| differences registered | 1 | 130.96 | horizontal pass, MULT18X18D into the `H0` add |
| final | 1 | 132.57 | vertical pass, MULT18X18D into the `V` add |
| final | 2 | 128.80 | same |

Utilization of the final version (nextpnr, seed 1):

| Resource | Used | Customer's estimate |
|---|---|---|
| TRELLIS_COMB (LUT4, including carry halves) | 1,903 | 1,700 LUTs |
| TRELLIS_FF | 1,428 | |
| DP16KD | 8 | 8 |
| MULT18X18D | 3 | 4 |

## Cause and fix

The first synthesis put the ring into distributed RAM. The read register was an element of an unpacked 2-D array, which Yosys took for a memory of its own, so it found no output register for the ring and could not use the block RAM. Each bank now has its own read register inside the generate block, and the four banks map to eight DP16KD (two per bank, 512 x 54).

The block RAM in this mapping has no output register, and its clock-to-output takes about half the cycle:

```
Info:   clk-to-q  5.05  5.05 Source g_row[1].g_col[0].mem.0.0.DOB5
Info:      setup  0.00 11.96 Source s5_p[0]_TRELLIS_FF_Q_6.DI
Info: Max frequency for clock 'clk': 83.58 MHz (FAIL at 100.00 MHz)
```

We added a fabric register behind the RAM (stage 4b) and moved the nine-way pixel select to the following cycle. The same was needed for the row release, which had the lowest-row clamp, the add to `seq_base` and the compare with the release target in one cycle. These are now three registered steps, which delays a release by three cycles and costs nothing in throughput. The last fix registers the differences in front of the multipliers (`P10 - P00`, `P11 - P01` and `H1 - H0`), so each multiplier sees a register at its input. The worst path is now one of the multipliers with the add behind it:

```
Info:    routing  1.29  6.29 Net s6b_fy_MULT18X18D_B7_P7[8] (40,10) -> (39,9)
Info:      setup  0.00  7.54 Source s7_v_TRELLIS_FF_Q_21.DI
Info: 5.09 ns logic, 2.46 ns routing
Info: Max frequency for clock 'clk': 132.57 MHz (PASS at 100.00 MHz)
```

The final version differs from the one before only in signal names and in the form of two constant compares.

Two smaller changes removed multipliers that did no real work. `18*STRIPE_WORDS` and the division of a column by 18 had been mapped to MULT18X18D, and both are now shifts and constant compares.

## Not checked

The interpolator was timed at `LANE = 0` only. Hold is not reported separately out of context. The LUT count is 12% above the customer's estimate. We have not looked for savings, because the estimate is neither a pad nor a cut target.
