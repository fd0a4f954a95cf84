# Stripe buffer data check and held global writes (469b2c7 to 2598576)

The check adds a row signature to every word written to the fill half and compares it with the same signature over every row read back (doc/specification.rst, Stripe buffer data check). This record holds the unit, top-level and out-of-context runs made on the new RTL. No place and route of the whole design, full frame, rate run, gate-level run or coverage run has been made on it yet.

## Unit tests

Each testbench was written from the specification, not by reading the RTL, and has its own reference where one is needed.

| Testbench | Cases | Result | Seen to fail |
|---|---|---|---|
| tests/unit/sbuf/tb_sbuf_data.sv (sbuf_ctrl with a fault stub, bit-serial CRC and GF(2^8) reference) | 13, at read latencies 5 and 9 | all pass | `+faults_off` fails the six fault cases; `+break_reference=weight` fails the stuck-line and late-slice cases (the even-count cancellation of design review D1); RTL copies with forwarding removed, the clear write disabled, the clear wait taken out of the fill, the ack given priority over a failure in the same cycle, the EXPO_STOP clear removed and the reset clear removed are each caught |
| tests/unit/ctrl/tb_ctrl_data.sv | 4 groups | all pass | each of its 112 checks turned round by `+flip=` fails; nine RTL copies with planted faults (LEAD or DOMAIN_RESET applied per word, a commit despite an edge-count failure, DEADLINE not suppressed, EXPO_STOP with the wrong half, data aborts ignored, first failure shown during an ack, the row limit at 32,769, globals applied per word) are each caught |
| tests/unit/lane/lane_mark_tb.sv | 8 | all pass | `no_bad`, `clear_bad`, `no_abort` switches fail; five RTL copies (mark at once, waiting mark at the next frame start, clear keeps the waiting mark, abort keeps the mark, mark deferred for the current frame) are caught; `<=` to `<` in `bad_now` is equivalent and passes |
| tests/unit/tx/tb_frame_asm_bad.sv | 56 | 50 pass, 6 fail (README known issue 24) | `clean`, `next_bad`, `double_abort` switches fail; four RTL copies caught |
| existing sbuf, geometry, rx, lane, tx and ctrl testbenches | | all pass with the new formats | |

The six failing frame assembler cases all have the output links a frame apart: the link that is ahead sends the trailer of the frame that the other link ends with ABORT, and then its next frame is the one cut short, for example

```
link 1 got FRAME_IMAGE(22,3) FRAME_ABORTED(22,4) FRAME_DARK(22,3)
```

The driver sees no trailer pair for frame 3, so it is not flashed, but the test expects no trailer on either link. tests/unit/tx/run.sh requires exactly these six to fail, which fails when the list is changed (a copy of the script with one case left out of the list exited 1).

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

## Not run

Place and route of the whole design on the new netlist, the full frame, full-spi, the rate runs, gate level, coverage and `make budget` for this change.
