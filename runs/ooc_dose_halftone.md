# Out-of-context timing of dose_halftone

The dose correction and halftoner of one lane (rtl/lane/dose_halftone.sv) must
run at 100 MHz out of context, a third above the 75 MHz pixel clock. The run
uses syn/ooc/dose_halftone.sh with Yosys 0.69 (read_slang, synth_ecp5 with
`abc9 -W 1000`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7
--out-of-context --freq 100 --placer-heap-timingweight 30`) on seeds 1 to 3.

## Result

| Seed | Max frequency (MHz) |
|---|---|
| 1 | 105.57 |
| 2 | 105.32 |
| 3 | 107.43 |

| Resource | Used | Customer's estimate |
|---|---|---|
| TRELLIS_COMB (LUT4 1,808, CCU2C 1,070, LUTRAM) | 4,504 | 1,500 LUTs |
| TRELLIS_FF | 4,324 | |
| DP16KD | 2 | 2 |
| MULT18X18D | 2 | 2 |

The unit meets 100 MHz on all three seeds with at least 5% to spare. It takes
three times the estimated LUTs, because every one of the 31
thresholds has its own compare target, adder and comparator (about 960 CCU2C
in total), and both banks of thresholds and levels are held in registers and
selected per mirror (about 850 LUTs of bank multiplexers).

On every seed the worst path is the select path of the loop. Seed 1, with
the carry chain steps left out:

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
LUTs, and the new 7*L[Q] drives seven register copies.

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

Step 11 was made for Icarus, which cannot elaborate the earlier forms. Its
gain in frequency comes from a different mapping of the same logic, and we
read it as seed and mapping noise rather than an improvement.

Two tool effects cost us time. A `(* keep *)` on a signal does not stop
opt_merge from merging identical registers, and with read_slang a keep on an
always_ff inside a generate loop is lost. Only a keep on a top-level
always_ff survives, and only when the copies are a packed vector or separate
variables. Second, with the
default wire delay of 0.3 ns abc9 maps the select XOR tree four to five LUTs
deep, and a wire delay of 1 ns brings it back to about three levels.

## Open points

With the default flow (abc9 with its 0.3 ns wire delay, nextpnr without the
timing weight) the final RTL reaches 96.56 and 95.45 MHz on seeds 1 and 2.
That is still well above 75 MHz but short of the margin we want, so the
whole-design synthesis and place and route should use the same two settings,
or place the lanes as regions. Neither has been tried in the full design.

The residue clamp of B never acted in any testbench run, including a level
table with a 4,064-wide gap, so the clamp is checked only by reading the RTL.

In this run ce and rst come from ports, which out-of-context timing does not
check. In the lane they drive about 4,300 registers and should come straight
from a register.

The LUT count is well over the estimate. A single active threshold set
loaded at a bank change would save the bank multiplexers, but only if the
controller never rewrites both banks between two frames, which the
specification does not promise.
