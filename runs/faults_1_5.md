# Faults of release 1.5: far-reset paths and a COMMIT at the swap

## Far-reset paths through an asynchronous clear

In release 1.5 each side of a FIFO crossing took the far domain's reset,
after a two-flop synchronizer, on the asynchronous LSR pins of its flops.
nextpnr's SDF has no LSR-to-Q arc, so the path from the request flop through
the reset net, the cleared flops and the logic behind them into flops of the
same clock that this reset does not clear was neither constrained nor
reported. `tools/far_reset_check.py` now times exactly these paths on each
routed seed (run by `tools/pnr_report.py`, so `make pnr` fails and the seed
is not packed). It starts at the request flops of every reset_sync_req,
follows the latest arrival through the routed SDF, passes an asynchronous
clear with an LSR-to-Q figure that it assumes (the largest slice
clock-to-Q of the same SDF, 0.460 ns, marked as assumed, and again with 0 ns),
and checks every setup-checked input of the launch clock that the reset does
not clear.

Release 1.5's routed seeds (the release run's results, build/pnr of the
clean clone of 4ae46e9), endpoints with negative slack and worst slack in ns,
at 0 ns and at 0.460 ns LSR-to-Q:

| Instance | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| u_rst_wfa_sram | 16 / -0.464, 100 / -0.924 | 14 / -0.343, 99 / -0.803 | 199 / -0.911, 330 / -1.371 | 157 / -1.862, 297 / -2.322 |
| u_rst_wfb_sram | 25 / -0.539, 112 / -0.999 | 12 / -0.687, 55 / -1.147 | 3 / -0.141, 23 / -0.601 | 26 / -0.727, 100 / -1.187 |
| u_rst_codes_tx | 595 / -2.443, 882 / -2.903 | 426 / -2.340, 676 / -2.800 | 814 / -2.858, 1,220 / -3.318 | 719 / -2.735, 1,172 / -3.195 |
| u_rst_rows_sram | 0 / 0.948, 0 / 0.488 | 8 / -0.480, 14 / -0.940 | 0 / 0.163, 7 / -0.297 | 15 / -0.720, 17 / -1.180 |
| u_rst_wfa_rx | met | met | 1 / -0.226 at 0.460 | met |
| u_rst_wfb_rx | met | 4 / -0.265 at 0.460 | 3 / -0.184 at 0.460 | met |
| u_rst_codes_pix, u_rst_rows_pix | met | met | met | met |

The worst path of u_rst_wfb_sram on seed 1 (times from the sram edge):

| Arrival (ns) | Pin |
|---|---|
| 0.460 | u_rst_wfb_sram.u_far.q, Q |
| 1.718 | u_wfb.rd_rst LUT, F |
| 2.473 | u_wfb.head flop, LSR |
| 2.933 | u_wfb.head flop, Q (0.460 ns assumed) |
| 6.628 | u_wfb.out_buffer LUT RAM read, F |
| 8.377 | read mux, F |
| 8.499 | u_sbuf.u_rx.word, DI (required 7.500) |

The 595 endpoints of the tx side include 184 write-address pins of the code
FIFOs' LUT RAM ring, whose write pointer the clear moves.

### First mend: a synchronous clear in the LUTs (dee210f)

The far request became a synchronous clear in the D logic of each side's
flops, the own domain's reset stayed on LSR, and the pointer and count
synchronizers got a third stage, because a clear that acts at the next edge
is one edge later than an asynchronous one. Synthesis needed a LUT in front
of most cleared flops, since a slice flop's LSR pin is either asynchronous
or synchronous: 30,968 LUT4 against 30,274 in release 1.5 (a code FIFO alone
grew from 113 to 172 LUT4), and 75,669 of 83,640 LUT sites after packing.
nextpnr's static placer then stayed in its strict legalization on 8 of 10
seeds (1, 3, 4 for over 40 minutes, 6 to 10 for over 13 minutes) and was
stopped; release 1.5's netlist had legalized on all four. Seed 2 placed and
routed and missed three clocks:

| Clock | Target | Seed 2 |
|---|---|---|
| ctrl | 50.00 | 47.65 |
| pix | 75.00 | 82.38 |
| sram | 133.33 | 141.86 |
| tx | 120.00 | 117.54 |
| rx_a | 120.00 | 115.30 |
| rx_b | 120.00 | 138.85 |

On that seed the far-reset check found no path through a cleared flop any
more; its one negative endpoint (u_rst_codes_tx, -0.175 ns) was an ordinary
tx path that nextpnr also reported.

### The mend kept: the LSR pin in synchronous mode (2d77325)

A crossing side now has no asynchronous reset at all. reset_sync_req passes
the side's own domain reset flop, the far domain's and the stripe clear
through the two-flop synchronizer u_far and holds the result for eight
cycles, and every flop of cdc_fifo, cdc_count and code_afull takes it as a
synchronous clear, which synthesis maps onto LSR in synchronous mode without
a LUT. The netlist has 30,020 LUT4 and 56,916 flops (release 1.5: 30,274 and
56,634), 74,721 LUT sites after packing, and all four seeds legalized.

## A COMMIT judged in the cycle of the swap decision

The register file refused a COMMIT while a commit check ran or while the
load that a swap starts was under way (walk_busy, load_start), and held the
swap for a bus write only when the write was on the bank being taken into
use. A COMMIT of the bank leaving use, judged in the very cycle in which the
sequencer took the swap, passed both tests, started its check, and the next
cycle's load_start set the walker to the load. Its SPI status was 0 and the
bank's BANK_STATUS stayed 0x0. The register file now holds the swap for a
COMMIT of either bank in its cycle (0b6e9e3), so the check starts, walk_busy
holds the swap on, and the swap follows the check.

The ctrl unit testbench tb_ctrl_meet has the case commit_at_swap. From a
board reset, stripe A exposes from bank 0 and stripe B, with different bank
values and FRAMES 2, is complete and committed in bank 1. A COMMIT of bank 0
with A's STRIPE_NUM goes over the SPI pins, placed on a 60 ns strobe grid at
an offset from the swap decision that a calibration run measures (eight ctrl
cycles after bank 0's release). For every offset from -5 to +5 cycles the
test requires either a refusal (status 0001, BANK_STATUS 0x0000, no check
run) or an acceptance (BANK_STATUS 0x0001, the check ending no later than
the swap), B's load copying exactly bank 1's values, both B frames flashing,
and no flag entry other than A's.

| Offset (ctrl cycles) | Release 1.5 (5b345dd) | 0b6e9e3 |
|---|---|---|
| -5 to -1 | accepted, 0x0001, swap 49 to 53 cycles after the decision, at the check's end | the same |
| 0 | accepted (status 0000), BANK_STATUS 0x0000, swap at once, check lost: fails | accepted, 0x0001, swap 54 cycles later, at the check's end |
| +1 to +5 | refused (status 0001), 0x0000, swap at once | the same |

On release 1.5 the testbench ends `RESULT commit_at_swap FAIL (2 errors)`
("COMMIT accepted, but bank 0 BANK_STATUS 0000" and the swap not waiting for
the check), and the other 16 cases of tb_ctrl_meet pass. The case adds about
4 s to the ctrl unit run. Its own checks were each seen failing on scratch
copies: the RTL of release 1.5, a load that gives way to a running check,
walk_busy taken out of bank_hold, a swap marker without the fill-open term,
a COMMIT placed a cycle late and a load that skips ROW_OFS.

In the release run of be4cf46 (runs/pnr_full.md, Release run of release
1.6) the far-reset check found no flop cleared asynchronously by a request
and no negative slack on any of the four seeds (least slack 0.509 ns, u_rst_wfb_sram on seed 1). Seed 1:

| Instance | Clock | Start flops | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_rst_codes_pix | pix | 9 | 335 | 6.939 |
| u_rst_codes_tx | tx | 11 | 287 | 2.035 |
| u_rst_rows_pix | pix | 18 | 411 | 7.132 |
| u_rst_rows_sram | sram | 10 | 99 | 3.208 |
| u_rst_wfa_rx | rx_a | 10 | 56 | 3.801 |
| u_rst_wfa_sram | sram | 9 | 75 | 2.005 |
| u_rst_wfb_rx | rx_b | 10 | 56 | 3.518 |
| u_rst_wfb_sram | sram | 26 | 249 | 0.509 |

The start flops are u_far's output stages and the hold chains; Yosys merges
equal request stages across instances (the stage of rst_sram is shared by
three sram sides), so an instance can count another's. The endpoints are
now the LSR pins of the cleared flops, in synchronous mode, and the logic
behind the request flops.

## Checks of the check

`tests/tools/crossing_check_test.sh` runs the far-reset check on cases that
tests/tools/make_timing_cases.py generates into tests/cases/far_reset: an
asynchronous clear in front of a long path fails (-0.140 ns at 0 ns, -0.560
ns at 0.460 ns), the same request as a synchronous clear passes, an
LSR-to-Q of 0.1 ns changes the figure, a related sram to sram_rd pair is
timed with its phase and fails against 6.25 ns, a netlist with no start flop
and instance lists that differ from the RTL in either direction cannot run
and fail, and pnr_report passes, fails and fails on the default RTL list.
Each expectation was seen failing with the inputs swapped, and four
weakened versions of the tool (no LSR-to-Q, related clocks taken as
crossings, made-up names accepted, nextpnr's constant driver taken as an
outside input) each failed a case.

Not checked by it: recovery and removal of a clear, asynchronous clears of
block RAM and I/O registers (none is reached in these netlists), and a flop
set only by a near request whose RTL name did not survive.
