# Stripe buffer data check and held global writes (469b2c7 to a0fe4ce)

The check adds a row signature to every word written to the fill half and compares it with the same signature over every row read back (doc/specification.rst, Stripe buffer data check). This record holds the unit, top-level, out-of-context and resource runs made on the new RTL. The routed runs are in runs/pnr_full.md.

## Unit tests

Each testbench was written from the specification, not by reading the RTL, and has its own reference where one is needed.

| Testbench | Cases | Result | Seen to fail |
|---|---|---|---|
| tests/unit/sbuf/tb_sbuf_data.sv (sbuf_ctrl with a fault stub, bit-serial CRC and GF(2^8) reference) | 13, at read latencies 5 and 9 | all pass | `+faults_off` fails the six fault cases; `+break_reference=weight` fails the stuck-line and late-slice cases (the even-count cancellation of design review D1); RTL copies with forwarding removed, the clear write disabled, the clear wait taken out of the fill, the ack given priority over a failure in the same cycle, the EXPO_STOP clear removed and the reset clear removed are each caught |
| tests/unit/ctrl/tb_ctrl_data.sv | 4 groups | all pass | each of its 112 checks turned round by `+flip=` fails; nine RTL copies with planted faults (LEAD or DOMAIN_RESET applied per word, a commit despite an edge-count failure, DEADLINE not suppressed, EXPO_STOP with the wrong half, data aborts ignored, first failure shown during an ack, the row limit at 32,769, globals applied per word) are each caught |
| tests/unit/lane/lane_mark_tb.sv | 8 | all pass | `no_bad`, `clear_bad`, `no_abort` switches fail; five RTL copies (mark at once, waiting mark at the next frame start, clear keeps the waiting mark, abort keeps the mark, mark deferred for the current frame) are caught; `<=` to `<` in `bad_now` is equivalent and passes |
| tests/unit/tx/tb_frame_asm_bad.sv | 56 | 50 pass and 6 fail up to 39106a9; 56 pass from a0fe4ce | `clean`, `next_bad`, `double_abort` switches fail; four RTL copies caught; the RTL of 39106a9 fails the six cases below |
| existing sbuf, geometry, rx, lane, tx and ctrl testbenches | | all pass with the new formats | |

Up to 39106a9 six frame assembler cases failed, all with the bad group last in its link's frame or with the output links a frame apart: a link sent the trailer of a frame that the other link then ended with ABORT, and its next frame was the one cut short, for example

```
link 1 got FRAME_IMAGE(22,3) FRAME_ABORTED(22,4) FRAME_DARK(22,3)
```

From a0fe4ce each link holds the EOF slot of an IMAGE frame, sending K28.5 fill slots, until both links have taken every group of the frame (doc/specification.rst, Acting on a failure). A CODE_BAD group's ABORT is pending in both links two cycles after the step that took it, and the EOF release is planned at least a cycle after that, so the abort always wins. `make unit-tx` then passes all 56 cases, and tests/unit/tx/run.sh requires all 56: the script with the RTL of 39106a9 fails with "6 of 56 cases fail". Over 71 IMAGE frames of the unit tests the EOF went out at the first step after the later link reached it, as without the hold; the earlier link waited at most 367 cycles in tb_frame_asm and 1,807 in tb_frame_asm_bad, whose cases skew the links on purpose. Out of context the frame assembler gives 169.46 and 172.12 MHz (160) with 3,595 TRELLIS_COMB, against 171.38 and 168.24 MHz and 3,601 before the hold with the same tools. A top-level subset (smoke, tx_reset, early, deadline, permit_guard, tx_release and four sram_flip and sram_late variants) passed on it.

Seven existing expectations of tests/unit/ctrl/tb_ctrl_checks.sv changed, because a burst whose later word fails its check now applies none of its global writes (version, two data CRC cases, four partial-word cases). A copy of the RTL in which the commit ignored failed checks failed exactly those lines.

## Planted faults (tests/mutants.tsv)

Two rows were added, one on the stripe buffer controller's check (group data_check, `make unit-sbuf`) and one on the lane mark (group lane_mark, `make unit-lane`). The first row drawn for the check put `<=` in place of `<` in the loop that builds the weight table. That multiplies every weight by alpha on the write side and on the read side alike, which changes no result at the ports, and the CI run of 2598576 on a clean clone reported it missed. It was replaced before the change was published by the failed-row count (`if (bad)` inverted). `python3 tools/mutants.py run` then gave 10 of 10 baselines passing and 10 of 10 rows caught.

## Top-level tests

Run on the checked simulator of the working tree of 53d9aaa, 4 jobs at a time:

| Test | Result | Time |
|---|---|---|
| sram_flip:zero,short_rot (frame 0, window row 24) | pass | 255 s |
| sram_flip, target=last (window row ROW_COUNT-1) | pass | 272 s |
| sram_flip, target=prefetch (a row of frame 1 read while frame 0 runs) | pass | 281 s |
| sram_stuck:uniform,short_rot (DQ5 stuck at 0, level 63) | pass | 256 s |
| sram_stuck:vlines,short_rot, stuck_line=23 | pass | 265 s |
| sram_addr:zero,short_rot (A6 stuck at 1) | pass | 253 s |
| sram_lost:zero,short_rot | pass | 264 s |
| sram_late:uniform,short_rot and vlines,short_rot | pass | 253 s, 260 s |
| check_first:zero,short_rot | pass | 270 s |
| data_one_word:zero,short_rot (write FIFO peak 2 words on each link) | pass | 309 s |
| data_long_short:zero,short1 (half 0 holds long, short, long) | pass | 506 s |
| held_writes:zero | pass | 110 s |

Planted failures: `+break=no_fault` (no flag entry), `+break=row` and `+break=order` (sram_addr), `+break=ack` (check_first), `+break=edge` (held_writes: LEAD taken as 27, no status bit 3), `+break=expect_clean` and `+break=stray_flip` (the end-of-test SRAM_DATA check) each fail. On the RTL of release 1.3 with the new packages, sram_flip gives wrong codes and held_writes applies the shifted LEAD write as 29.

Where a failed row belongs to frame 0, which is read before the lead-in strobe, the stripe goes dark before any frame starts, and the links carry a DARK frame for index 0 with no ABORT. The tests require ABORT and DARK where the frame's SOF went out and a DARK frame alone otherwise. Only the target=last and target=prefetch variants reach the ABORT and DARK path.

## Out of context

| Unit | Before (3af387c) | After | Target |
|---|---|---|---|
| sbuf_ctrl, seeds 1 and 2 | 181.75, 198.10 MHz | 191.09, 178.06 MHz | 178 |
| sbuf_ctrl cells | 2,391 COMB, 2,046 FF, 0 DP16KD | 4,050 COMB, 3,992 FF, 32 DP16KD | |
| slm_ctrl (ctrl clock), seeds 1 and 2 | 100.19, 106.20 MHz | 99.95, 99.65 MHz | 67 |
| slm_ctrl cells | 4,691 LUT sites, 4,671 FF | 5,080 LUT sites, 4,937 FF | |
| frame_asm, seeds 1 and 2 | 183.59, 170.39 MHz | 162.89, 173.10 MHz | 160 |
| frame_asm cells | 3,374 COMB, 2,019 FF | 3,544 COMB, 2,077 FF | |

The sbuf_ctrl figure depends on placement: functionally equal versions gave 191.17 and 186.22 MHz on one build and 164.91 and 171.85 MHz on another, depending on whether Yosys put the signature hold queue in LUT RAM; it is now kept in logic. Where it misses, the worst path is the existing stripe number compare in sbuf_rx (`word` to `tile_new` and `judged_match`). The slm_ctrl figure was taken one line before 469b2c7 (the SRAM_DATA condition no longer waits for the lead-in strobe). The lanes were not timed out of context; the mark adds about 11 flops and two 8-bit compares a lane.

### Out of context on a0fe4ce

| Unit | Seeds 1 and 2 | Cells | Target |
|---|---|---|---|
| sbuf_ctrl | 186.99, 191.57 MHz | 3,808 COMB, 3,986 FF, 32 DP16KD | 178 |
| frame_asm | 169.46, 172.12 MHz | 3,595 COMB, 2,074 FF | 160 |
| slm_ctrl, rx_link, lane (seed 1, `make budget`) | ctrl 110.55, rx 162.73, pix 108.54 MHz | see the budget table | 67, 160, 100 |

The seed 1 figures of sbuf_ctrl, frame_asm, rx_link and lane are those of the `make budget` run of the release run of a0fe4ce; seed 2 of sbuf_ctrl and frame_asm was run with syn/ooc on the same tree. The x9 stores one commit earlier (a09f9f4, the same logic before the block select was rewritten for Icarus) gave 178.35 and 159.08 MHz, seed 2 limited by sbuf_rx's row-bound compare (eos_rows to sums_match, 6.29 ns, 4.52 ns of it routing), so this unit's margin moves with the build.

A version of sbuf_rx that compares each link's FIFO head word with the fill stripe a cycle before the word is judged, holds the reference and the reference plus one in registers, and registers the row-bound and tile-count compares a cycle later inside the close wait, was written and checked: the sbuf unit tests gave the same logs line for line, a side-by-side bench of the old and new sbuf_rx ran 4,000,000 random cycles with no output difference (and failed on each of eight planted faults), and a copy of the Murphi model of the sbuf_rx pipeline with the early compare found no error. It gave 200.04 and 198.85 MHz on a0fe4ce with no sbuf_rx path in the lead, for 100 more LUT sites. It is not in the design, because the LUT budget is already missed (README known issue 28).

## Whole-design synthesis

`make synth` on 469b2c7 against the same on 3af387c:

| Resource | 3af387c | 469b2c7 |
|---|---|---|
| LUT4 equivalents | 61,039 | 63,520 |
| TRELLIS_FF | 53,424 | 56,161 |
| DP16KD | 134 | 168 |
| MULT18X18D | 48 | 48 |
| hold buffers (tools/hold_buffers.py) | 570 | 571 |

The LUT4 equivalents grew by 2,481 against the 2,000 LUT sites allowed, so the resource target is missed on this first netlist. The out-of-context counts place most of it in the stripe buffer controller (+1,659 cells: two signature trees of 114 inputs, the read-modify-write pipeline with its forwarding and its hold queue kept in logic for timing, the 16-way block select of each store and the clear counters), then the control plane (+389 LUT sites: the held values and their pending bits, the new registers and the wider status crossing) and the frame assembler (+170). The synthesis count also carries the lanes' marks and the wider deframer and FIFO words. A LUT4 equivalent counts a carry cell or a LUT RAM as two, so the figure after placement will differ; it comes from the next routed run.

The 34 block RAMs are the two 16-block stores and one more block in each write FIFO, whose words grew by the 21 bits of row and column.

## Resource budget, second and third attempts

`make budget` now measures the change out of context, release 1.3 (3af387c) against a commit, unit by unit with its number of instances (tools/ooc_budget.sh; a LUT site is a TRELLIS_COMB cell, and a LUT RAM counts six). On 39106a9, seed 1:

| Unit | Instances | LUT sites before, after | Change |
|---|---|---|---|
| sbuf_ctrl | 1 | 2,391, 4,050 | +1,659 |
| slm_ctrl | 1 | 4,691, 4,931 | +240 |
| frame_asm | 1 | 3,374, 3,601 | +227 |
| lane | 8 | 6,862, 6,871 each | +72 |
| rx_link | 2 | 2,683, 2,746 each | +126 |
| write and row FIFOs of slm_core | 1 | 1,270, 1,330 | +60 |
| Sum | | | +2,384 of 2,000, missed |

DP16KD +34 of 34 (32 stores, one block more in each write FIFO) and no multiplier: met. The script exited 1 after 582 s.

The second attempt put the stores in the x9 mode that the specification gives (2,048 x 9, one entry a word) in place of 1,024 x 18 with an entry in each byte lane, which drops the byte-lane half of each store's read select (a09f9f4). sbuf_check alone went from 1,532 to 1,390 LUT4 in Yosys, sbuf_ctrl out of context from 4,050 to 3,821 TRELLIS_COMB, and the whole design from 63,520 to 63,366 LUT4 equivalents. The unit tests and a top-level subset (smoke, sram_reset, sram_flip, data_long_short, sram_lost, data_one_word) passed on it.

The third attempt was on the two signature trees, about 353 LUT4 each (220 of them the CRC, 133 the weight by alpha^column). Two rewrites with the same result were synthesized alone with the flow of syn/synth.ys: the weight as two or three stages of conditional multiplies by constant powers of alpha (470 and 503 LUT4, worse, because each stage's eight-way choice of XOR sets maps worse than the 64-entry matrix table and its product) and the CRC summed in four or two groups instead of eight (340 and 348 LUT4, 13 fewer at the price of a deeper first stage). Neither was kept. The budget stays missed by some 150 to 230 LUT sites; the `make budget` figure of the release netlist is in README.

## Not run

The full-length long-short-long run: the checked tests, data_long_short among them, are built only into the short-frame simulator, and at 256 rows a frame it would run some 16 times longer than the 506 s of the short run.

## Budget in the release run of release 1.4

`make budget` on a clean clone of eab87ac (against 3af387c): +2,172 LUT sites against 2,000 (missed), +34 of 34 DP16KD, no multiplier. The 36 sites over a0fe4ce's +2,136 are the two link receivers' registered deframer next state (+18 LUT4 each out of context, runs/ooc_rx_link.md), which closed rx_a. By unit: sbuf_ctrl +1,417, slm_ctrl +240, frame_asm +221, rx_link +162 (two), core_fifos +60, lane +72 (eight). The stage yaw's budget in the same run: +941 of 1,147 LUT sites, pass.

## Planted-fault rows M009 and M011

The table holds the first row drawn for the data check again, as M009: `<=` in place of `<` in the loop that builds the weight table of rtl/sbuf/sbuf_check.sv. It scales every weight by alpha on the write side and the read side alike, so no signature compare changes, and the CI run of 2598576 reported it missed. tools/mutants.py now takes a sixth column, the reason a row is equivalent. Such a row stays listed, its line and operator are still checked, and the run reports it as equivalent instead of running it.

`python3 tools/mutants.py draw data_check 1 35` then drew M011, `<=` in place of `<` in the loop over the input bits that builds the CRC masks. That extra pass, k = IN_BITS (114), matches no input bit, so its CRC is zero and it writes zeros into mask bits 114 of each row, which are zero already. The mask function was evaluated both ways in Icarus and gave the same 1,024 bits (and different bits with one pass fewer, so the compare works). M011 is listed as equivalent with that reason, and the same command drew M012, `forward[5]` in place of `forward[4]` in the read-modify-write forwarding. The row on the failed-row count (`if (bad)` inverted), which had been written over M009, is M013.

| Run | Result |
|---|---|
| `python3 tools/mutants.py run`, working tree of this change | 10 of 10 baselines pass, 11 caught (M012 and M013 among them), 0 missed, 2 listed as equivalent (M009, M011), status 0 |
| the same on a copy whose table holds M001 to M003 and M009 and M011 with their reasons removed | M009 and M011 MISSED, status 1 (the model baseline also failed there, because the copy's own git history has no commit 95c88dc) |
