# Out-of-context timing of dose_halftone

The dose correction and halftoner of one lane (rtl/lane/dose_halftone.sv) must
run at 100 MHz out of context, a third above the 75 MHz pixel clock. The run
uses syn/ooc/dose_halftone.sh with Yosys 0.69 (read_slang, synth_ecp5 with
`abc9 -W 1000`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7
--out-of-context --freq 100 --placer-heap-timingweight 30`) on seeds 1 to 3.

## Result

The unit holds the derived levels of the bank in use only (step 13 below),
and it meets 100 MHz on all three seeds with at least 2.6% to spare. Step 11
held both banks and took 27% more LUT cells.

| Seed | Step 11 (MHz) | Step 13 (MHz) |
|---|---|---|
| 1 | 105.57 | 102.64 |
| 2 | 105.32 | 106.42 |
| 3 | 107.43 | 103.78 |

| Resource | Step 11 | Step 13 | Customer's estimate |
|---|---|---|---|
| TRELLIS_COMB | 4,504 | 3,542 | 1,500 LUTs |
| LUT4 after synthesis | 1,808 | 910 | |
| CCU2C after synthesis | 1,070 | 1,046 | |
| TRELLIS_FF | 4,324 | 2,911 | |
| TRELLIS_RAMW | | 12 | |
| DP16KD | 2 | 2 | 2 |
| MULT18X18D | 2 | 2 | 2 |

Eight lanes save about 7,700 of the device's 83,640 LUT cells, or 9.2% of the
device. The unit is still more than twice the estimate, because every one of
the 31 thresholds has its own compare target, adder and comparator (about 960
CCU2C in total).

In step 13 the worst path has moved to the carry path on every seed (W - P,
then 7*RC, then the add into carry_total or Y). Seed 1:

```
clk-to-q  0.46  0.46 picked_last_TRELLIS_FF_Q_10.Q
routing   2.08  2.54 picked_last[10]
logic     0.79  3.33 difference_CCU2C_S1_7$CCU2_COMB0.F
routing   1.18  4.51 carry[8]
logic     0.87  5.38 carry7x_row_..._CCU2C_S1$CCU2_COMB1.F
routing   1.38  6.76 carry7x_row_LUT4_Z_7_D[1]
logic     0.21  6.97 carry7x_row_LUT4_Z_7.F
routing   1.78  8.74 carry7x_row[13]
logic     0.88  9.62 sum7x9_CCU2C_A1$CCU2_COMB1.F
routing   0.12  9.74 carry_total_TRELLIS_FF_Q_17.DI
```

Routing takes 6.5 ns of the 9.7 ns here. In step 11 the worst path was the
select path on every seed. Seed 1, with the carry chain steps left out:

```
clk-to-q  0.46  0.46 picked_reg_TRELLIS_FF_Q_3.Q
routing   1.18  1.64 above_CCU2C_COUT_17_CIN_..._CCU2C_.B
logic     0.38  3.00 $nextpnr_CCU2C_216$CCU2_COMB0.F
routing   2.32  5.31 picked_LUT4_Z_4_D_LUT4_Z_3_D_LUT4_Z_3.D
logic     0.21  5.52 picked_LUT4_Z_4_D_LUT4_Z_3_D_LUT4_Z_3.F
routing   0.53  6.05 picked_LUT4_Z_4_D_LUT4_Z_3.D
logic     0.21  6.26 picked_LUT4_Z_4_D_LUT4_Z_3.F
routing   0.79  7.05 picked_LUT4_Z_4.C
logic     0.21  7.26 picked_LUT4_Z_4.F
routing   2.21  9.47 picked_last_TRELLIS_FF_Q_7.M
```

Routing takes 7.0 ns of the 9.5 ns. Each comparator output drives 15 select
LUTs, and the new 7*L[Q] drives seven register copies. In step 12 the same
path is 9.93 ns on seed 1, 7.51 ns of it routing.

## Rerun after the lane changes

The halftoner now runs with its clock enable tied high inside the lane, and
its level table gives ready from a flop (commit 223da01). The same script on
that RTL gave:

| Seed | Step 13 (MHz) | 223da01 (MHz) |
|---|---|---|
| 1 | 102.64 | 105.94 |
| 2 | 106.42 | 95.53 |
| 3 | 103.78 | 109.96 |

Seeds 4 to 6 gave 106.36, 102.24 and 99.90 MHz, so four seeds of six meet
100 MHz. Seed 2 misses by 4.5%. Its worst path is the error-diffusion loop, from the
picked level through the carry chain of the threshold compare, the same loop
as before, so the spread between seeds is placement and not a new path. In
the whole design the pix clock meets 75 MHz on the routed seeds
(runs/pnr_full.md). The unit is listed as missing its out-of-context target
on two seeds of six.

## How we got there

The first structure kept 7*E in the loop register, compared RC with T[q] -
(A+B) for all 31 levels, selected 7*L[Q] with a multiplexer tree driven by the
comparator outputs and subtracted it. It reached 64 MHz. The signed compares
needed a LUT after each carry chain, the mapper built the 32-way selection
seven levels deep, and the row-start clear of RC sat in front of the register
as a LUT.

We then biased both compare operands by half their range so that each compare is a plain
carry-out, replaced the multiplexer tree by an XOR of the bits that flip
between adjacent 7*L values (three LUT levels in principle), and moved the
clear to the synchronous reset of the register. That gave 72 MHz. The select
still came out five levels deep, and the loop still had three carry chains in
series (compare, adder, and the compare of the next mirror).

The step that mattered was splitting the loop. For mirror j the compare
Y[q] >= 7*L[Q(j-1)] uses Y[q] = W(j-1) + 16*(A+B - T[q]), with A+B of
mirror j and W = 7*(A+B) + 7*RC, so the select path only has compare and select, and the
carry path (W - P, 7*RC, Y) forms the targets of the next mirror in the same
cycle. A gap in front of a mirror takes its 7*RC from a register instead. This
gave 83 MHz and moved the worst path out of the loop.

| Step | Change | Seed 1 / seed 2 (MHz) | Worst path after the change |
|---|---|---|---|
| 1 | single loop on 7*E, multiplexer select | 63.9 / - | loop, select tree 7.7 ns |
| 2 | biased compares, XOR select, synchronous clear | 71.9 / - | loop, select five levels |
| 3 | keep on the select wires, nine copies of the loop register | 71.4 / 71.2 | loop, select still five levels |
| 4 | select path and carry path split | 83.2 / 81.0 | block RAM to multiplier, 12.0 ns |
| 5 | register behind the gain and offset RAM | 96.2 / 94.1 | threshold sweep, 10.4 ns |
| 6 | sweep pipelined, copies in one keep process | 96.1 / 96.1 | select path, four to five LUT levels |
| 7 | X taken from the carry path, six copies | 94.4 / 95.5 | select path |
| 8 | `abc9 -W 1000` | 99.0 / - | select path |
| 9 | `--placer-heap-timingweight 30` | 107.1 / 100.9 | select path |
| 10 | four copies of P instead of six (not kept) | 100.7 / 101.5 | select path |
| 11 | bank selection as plain multiplexers, tags as a packed array | 105.6 / 105.3 | select path |
| 12 | derived levels of the bank in use only, shifted in, P cleared at column 0 | 100.7 / 102.3 | select path |
| 13 | as 12, but the set written by index | 102.6 / 106.4 | carry path |

Step 11 was made for Icarus, which cannot elaborate the earlier forms. Its
gain in frequency comes from a different mapping of the same logic, and we
read it as seed and mapping noise rather than an improvement.

Two tool effects cost us time. A `(* keep *)` on a signal does not stop
opt_merge from merging identical registers, and with read_slang a keep on an
always_ff inside a generate loop is lost. Only a keep on a top-level
always_ff survives, and only when the copies are a packed vector or separate
variables. Second, with the default wire delay of 0.3 ns abc9 maps the
select XOR tree four to five LUTs deep, and a wire delay of 1 ns brings it
back to about three levels.

## One level set

Step 12 removes the bank multiplexers. Banks change only between stripes and
the board rejects writes to the bank in use, so the mirror path needs one set
of thresholds, 7*L[0] and flip masks. The raw levels of both banks stay in a
64-entry LUT RAM. At every frame start the lane pulses load with the frame's
bank, and a sweep reads the 32 levels in order and writes the derived values
into the set, one level a cycle. Ready returns 34 cycles after the load, and
the lane keeps its clock enable low until then, so no mirror reaches the
thresholds early. A level write to the idle bank only touches the RAM.

We reload at every frame start instead of only at a bank change. It needs no
record of the loaded bank and also covers a bank rewritten while idle with no
frame of the other bank in between. The cost is 34 cycles (0.45 us) per
frame, out of the 63 us that the 500 us frame period leaves after the
32,768 mirror cycles.

With one set, the registered copies of the flips and 7*L[0] in front of the
select tree (480 registers) and the bank bit in the tags are gone as well.
Together with the second bank's set (876 registers) they make up most of the
1,413 registers saved.

Step 12 shifted the values into the set, which saves the write decode. Step
13 writes each entry by its index instead, for 31 more LUT4. It was faster on
all three seeds (102.6, 106.4 and 103.8 MHz against 100.7, 102.3 and
103.2 MHz), and we kept it for the margin. The loop is the same in both, so
part of the difference is likely placement noise.

Step 12 also fixes the clear of the right carry. The compare copies of P
used to be cleared as column 127 left the loop, so a frame aborted in mid-row
left its P for column 0 of the next frame, and the lane pushed a dummy
column-127 mirror after every abort to flush it. P is now cleared as column
0 enters the loop, from a flag registered one stage ahead (row_entry), so
the reset term of picked_reg is as small as before. The dummy mirror has
been taken out of lane.sv. The testbench now cuts every fifth frame short in
mid-row, and with the old clear it reports mismatches at column 0 of the
following frame (six on lane 0, seed 1).

We also looked at the compare targets. The low four bits of 16*T[q] are zero,
but writing the subtract 16 bits wide changes nothing, because Yosys already
strips those bits (1,046 CCU2C either way). Y itself cannot be narrower than
20 bits without saturation, because 16*(U - T) spans about +-300,000.

## Verification

| Check | Command | Result |
|---|---|---|
| Unit testbench, lanes 0, 5, 7, seeds 1 to 3 | `make -C tests/unit/dose_halftone run` | 0 mismatches, 0 latency errors |
| Model cross-check, lane 3, seed 4 | `make -C tests/unit/dose_halftone model-check` | 0 mismatches, 0 disagreements |
| Four-state run (Icarus) | `make -C tests/unit/dose_halftone four-state` | 384 codes, none unknown |
| Lane array, seeds 1 to 3 | `make -C tests/unit/lane run` | passed, with one abort per seed |
| Top-level lint | `make lint` | no errors |

## Open points

With the default flow (abc9 with a 0.3 ns wire delay, nextpnr without the
timing weight) step 11 reached 96.56 and 95.45 MHz on seeds 1 and 2, and step
13 reaches 96.64 and 97.06 MHz (`ABC9_WIRE=300 PNR_FLAGS=""`). That is still
well above 75 MHz but short of the margin we want, so the
whole-design synthesis and place and route should use the same two settings,
or place the lanes as regions. Neither has been tried in the full design.

The residue clamp of B never acted in any testbench run, including a level
table with a 4,064-wide gap, so the clamp is checked only by reading the RTL.

In this run ce and rst come from ports, which out-of-context timing does not
check. In the lane they drive about 2,900 registers and should come straight
from a register.

The LUT count is still over twice the estimate. What remains is mostly the
31 compare targets, adders and comparators of the loop.

The lane now waits for ready after each frame start. With a counter added to
a copy of lane.sv, the lane testbench shows the wait holding the enable for
up to 33 cycles at some frame starts. The same testbench also passes with
the wait removed, because no mirror reached the thresholds within the load
in its runs. We kept the wait so that the lane does not depend on a minimum
latency of coord_gen and interp. The full design has not been simulated with
it.
