# Checked SPI words and stripe geometry: tests and take-out runs

The checked SPI words and the stripe geometry checks (doc/interface.rst, SPI port and Stripe geometry) are covered by a ctrl unit testbench, a stripe buffer unit testbench and seven top-level tests, all in the CI set. Each was written from the specification and not from the RTL. Every check was also run once on a copy of the RTL with that check taken out, and the run record below says which test caught it.

## Unit tests

`make unit-ctrl` runs tests/unit/ctrl/tb_ctrl_checks.sv with 18 groups (CRC failures of each word type, partial words, CS_N inside the command, marks after a failed command and a failed burst including a burst that crosses from one bank's window into the other's, the bank in use never marked, marks stopping a commit check and surviving a swap, table holes, reads without side effects, FLAG_ACK against an empty log and in the cycle of a new entry, a board reset in the middle of a transaction, and the swap-time GEOMETRY causes). The three older ctrl testbenches now use the 24-bit words through one shared SPI master (tests/unit/ctrl/spi_master.svh). `make unit-sbuf-geometry` runs tests/unit/sbuf_geometry with 9 cases of the address sum (a tile over another, two moves that cancel and so pass, a move of exactly 2^20 that only the upper half of the sum sees), the column bit, the row end and the count mismatch that leaves the sum unjudged. Both passed on b17eeb2 (`make unit-ctrl unit-sbuf-geometry`, 306 s).

Each check of the RTL was taken out once in a copy (one exact edit each, by a script outside the repository) and the matching unit test was run on it: 36 of 36 were caught. The edits covered the CRC compare of each word type, the partial-word and CS_N-in-command failures, the status CRC and read CRC, the CS_N reset value, SPI_CRC_ERRORS and status bit 3, each mark rule, the mark's effect on the commit and the commit check, the hole count and its use at COMMIT, FLAG_ACK's compare, the empty log and the same-cycle entry, the old pop on a FLAG_CAUSE read, VERSION, each of the sequencer's geometry causes, the fill restart and the exposure's STRIPE_WORDS copy, and in sbuf_rx the sum compare, its upper half, the column bit, the row end, the sum judged on a count mismatch and the clear at fill start. Three of them passed at first (the STRIPE_WORDS copy written after the last frame had started, FLAG_ACK in the same cycle, which cannot be told from the cycle before at the pins, and a reset sweep in 200 ns steps that missed the word-aligned case) and the tests were tightened until they failed.

## Top-level tests

| Test : case | What it checks | +break= |
|---|---|---|
| spi_check:zero | bit errors in a data word, a CRC and a command refused, counted and shown in status bit 3 with no register changed; a lost and an added SCK edge in the last word of a single write and of a burst, the bank's next COMMIT failing and the one after passing | clean |
| spi_marks:zero | a failed command and a failed burst into committed banks, each stripe dark with UNCOMMITTED, the next COMMIT failing with BANK_STATUS bits 2 and 3, a rewrite committing and the next stripe compared code for code | command, burst |
| flag_read:zero | FLAG_STRIPE and FLAG_CAUSE read with MISO bits flipped, caught by the master's CRC, read again intact; a FLAG_ACK with the wrong number removes nothing with status bit 2 | miso, ack |
| geometry_rows:short_rot,zero | more and fewer rows than STRIPE_ROWS into a half that holds another stripe, both fills complete, both swaps GEOMETRY | rows |
| geometry_tiles:zero | a tile past STRIPE_WORDS, a tile over another and a tile past the last row, each breaking only its own rule, each stripe dark with exactly 0x4000 | column, over, row |
| geometry_half:zero | STRIPE_ROWS 18,078 x 58 (a half less 52 words) gives INCOMPLETE only, 18,079 gives GEOMETRY as well | half |
| stripe_words:words1,words64 | STRIPE_WORDS 1 and then 64, both stripes compared code for code, and a change while a received stripe waits for ENABLE, dark with GEOMETRY | words |

The SPI master of the top-level testbench sends and checks the CRC of every word in every test, and fails a test whose status bit 3 is set without a planted fault. start_board reads ID and VERSION in every test, and read_flags acknowledges every entry with FLAG_ACK. The four-state run's master sends and checks the CRCs as well.

Seven top-level take-out runs were made, each on a copy of rtl/ with one edit and the short-frame simulator built from it: the CRC compare forced to pass and the partial-word failure removed (spi_check failed, no count and no mark), FLAG_ACK matching any entry (flag_read failed), the address sum, the column bound and the row bound dropped in sbuf_rx (geometry_tiles failed, each stripe exposed with stale rows or without its entry), and the size check dropped in seq (geometry_half failed, cause 0002 without 4000). The rows against STRIPE_ROWS, the STRIPE_WORDS copy check and the marks were taken out at the unit level only (above), not under their top-level tests.

## Board-level faults and table bursts through the bus

Two tests of the board's faults went into the second simulator (tb/system/tb_board.svh, commit 0177acf). Both hold hierarchical references, so the gate-level build leaves them out.

| Test : case | What it checks | +break= and how it failed |
|---|---|---|
| pll_pix_loss:zero | PLL_PIX loses lock in frame 1 of a stripe, through the PLL model with its reference cut for 2 us. During the board reset the driver pairs stay low with their clock running, FLASH_PERMIT, FAULT and MISO low, IRQ_N and the SRAM controls high (2,421 samples). After it the frame in flight is cut, the next frame is DARK, every global register, counter, the flag log and both BANK_STATUS words read their reset values, and after the recovery of doc/interface.rst (STATUS bits 4 and 3 clear, settings written again, COMMIT, ENABLE) the stripe is sent again and compared code for code | lock (reference never cut): "PLL_PIX kept its lock with its reference cut" and 30-odd errors; relock (no wait for the lock): SPI status and register errors, 18 errors; commit (no commit after the reset): "strobe 9 flashed dark, expected image 3/0", 7 errors; enable (ENABLE set while the receivers are in reset): flag log cause 0400 and dark strobes, 6 errors |
| pix_table_reset:zero | a pix reset set while level 12 of a 32-level burst into the idle bank crosses: the burst status shows bit 0, BANK_STATUS reads the hole (bit 4), levels 0 to 11 read back new and 13 to 31 old, COMMIT fails with bits 0, 2 and 4 set, again after 31 levels are rewritten, passes after all 32, and the stripe is compared code for code | hole (no reset): "SPI status 000, expected 001" and a commit with a hole, 26 errors; rewrite (rewrite skipped, COMMIT expected to pass): "bank 0 status 10101 after a commit with the table rewritten" and dark strobes, 6 errors |

The PLL model (sim/ecp5/EHXPLLL.v) now drops LOCK when its reference stops for two periods or a period moves by more than an eighth, and locks again after 16 good periods (about 0.7 us, far shorter than a real PLL). A controller cannot start a pix reset inside a burst, because DOMAIN_RESET is itself an SPI write, so pix_table_reset sets the register file's pix reset bit with a force at the moment the word crosses and clears it afterwards with an ordinary write.

The tests that are not about the SPI port now send the grid, gain and offset bursts of a bank through the SPI port's bus: the testbench forces spi_slave's bus outputs with CS_N high, one word after the one before has crossed to pix and no commit check is running, so reg_file, the crossing, the lane tables and the hole count see ordinary writes. Bank registers, levels, yaw entries and COMMIT still go over SCK with their CRCs. The smoke tests, the two board tests, sram_release, the full frame and the gate-level runs keep every table over SCK (the checked-word tests send their level bursts over SCK as before), and `+spi_tables` puts any test back on it. The full-length rate runs use the bus too, because a full bank over SCK (6.65 ms) outlasts a 10-frame stripe (5 ms): on the previous testbench r6 and r7-short failed with UNCOMMITTED for that reason. Two planted errors show the path is checked: `+break=backdoor` doubles GAIN[500] on its way in and fails two:zero,short_rot on codes ("stripe 1 frame 0 row 0 column 500: code 31, model 15", 299 errors), and `+break=pace` writes without waiting and fails deadline:zero with refused words ("table word 0000 to 0400 refused on the bus after 1 ctrl cycles, status 0001", 2,113 errors). The row-stream monitor in tb_pipeline.svh is now left out of the gate-level build, whose netlist has no hierarchy to reach.

The two-stripe tests went from about 1,000 s to 140 to 270 s each on this machine; the smoke tests, which keep their tables over SCK, stay at about 470 to 520 s.

sram_release keeps its tables over SCK. With the test's events moved by the faster load, and with start delays added, it failed at offsets of 0 and 5,650 us and passed at 50, 500 and 2,000 us. In the failing runs the second sram reset restarts the fill after the last word of stripe 2 has arrived, the fill is then empty at the last strobe, and the swap's start-over branch in seq.sv (an empty fill and no committed bank) clears its causes, so stripe 2 is never logged, where the specification says that the stripe in a restarted fill stays flagged. A copy of the RTL in which such a fill does not start over logged the stripe with cause 0a02, but under stripe number 0. The test keeps its SCK timeline, on which it passes; the fault is listed in the README's known issues and the RTL was not changed. The start-offset runs, the `+spi_tables` runs of two, early, rxstop, pix_reset and sram_release (all passed, 890 to 1,011 s) and the planted runs used the testbench of 0177acf before its last edit, which puts the full-length rate runs on the bus path and does not reach a short-frame test.

## Fill restarted after a stripe's last word

b81c0a3 fixes the fault above in seq.sv. The fill now keeps the stripe number that sbuf reported, through a restart whose new status comes without one, and the swap starts an empty fill over only when no stripe came into it at all. A fill that an sram reset emptied after its stripe had come is swapped in dark with its causes under that stripe's number.

sram_release now loads its tables through the bus like the other tests, and `+start_us` delays the whole test. The runs below used the RTL of b81c0a3, and the same RTL with seq.sv of 0177acf, each with sram_release as committed in 898f3c6 (built before that commit's other testbench edits, which do not touch this test):

| Start delay | seq.sv of 0177acf | seq.sv of b81c0a3 |
|---|---|---|
| 0 us (the CI timing) | fail, 5,367 errors, "arming of the second stripe never happened" | pass, entry 1: stripe 2, causes 0a02 |
| 50 us | pass | pass |
| 500 us | pass | pass |
| 2,000 us | pass | pass |
| 5,650 us | fail, entry 1: stripe 3, causes 0800, stripe 2 never logged | pass, entry 1: stripe 2, causes 0a02 |

Cause 0a02 is INCOMPLETE, SRAM_RESET and UNCOMMITTED, the entry that the test expects. The ctrl unit testbench passes on b81c0a3 (`make unit-ctrl`).

## Take-outs at the top level, from committed files

`make takeouts` (tools/takeout_top.py) takes each check out of a copy of the RTL with one exact edit, builds the short-frame simulator from the copy and runs the check's top-level test, which must fail. Every test first runs on an unchanged copy, where it must pass. An edit that does not apply, a build that fails and a test that ends without its verdict are reported as "could not run" and fail the run. It ran on the tree of 3af387c at four jobs:

| Take-out | Edit | Test | Result |
|---|---|---|---|
| rows | rows_differ dropped from the swap's geometry check (seq.sv) | geometry_rows:short_rot,zero | caught, 64,896 errors, "0 entries in the flag log, expected 1" |
| words_copy | words_changed dropped from the swap's geometry check (seq.sv) | stripe_words:words1,words64 | caught, 166 errors, "0 entries in the flag log, expected 1" |
| marks | the mark block of a failed access never entered (reg_file.sv) | spi_marks:zero | caught, 28,525 errors, "bank 0 status 00001 after a failed command, expected 01000" |
| crc_compare | every word CRC taken as matched (spi_slave.sv) | spi_check:zero | caught, 23 errors |
| partial_word | a write that ends off a word boundary not failed (spi_slave.sv) | spi_check:zero | caught, 11 errors |
| flag_ack | FLAG_ACK removes the oldest entry whatever its number (reg_file.sv) | flag_read:zero | caught, 3 errors |
| address_sum | address sum compare dropped (sbuf_rx.sv) | geometry_tiles:zero | caught, 31,292 errors |
| column_bound | tile column bound dropped (sbuf_rx.sv) | geometry_tiles:zero | caught, 28,512 errors |
| row_bound | tile row bound dropped (sbuf_rx.sv) | geometry_tiles:zero | caught, 28,512 errors |
| size | STRIPE_ROWS x STRIPE_WORDS bound dropped (seq.sv) | geometry_half:zero | caught, 1 error, cause 0002 without 4000 |
| start_over | `!fill_stripe_valid` dropped from the start-over branch (seq.sv) | sram_release:zero,short_rot | caught, 5,367 errors |

```
takeouts: 11 caught, 0 not caught, 0 could not run, of 11 (1907 s)
```

With `--self-test` the script runs a control entry that changes only a comment in seq.sv; flag_read passes on it and the run ends "0 caught, 1 not caught" with status 1. An edit whose text is not found, an edit that breaks the build, an unknown test name and an unknown `--only` name each ended the run with status 1 in one-off runs with a replaced table.

The mark rule for banks reached by earlier words of a failed burst was also taken out alone (the `reached` term of the mark set to zero). Neither spi_marks, whose failed burst then failed at its first word, nor spi_check, whose failing word lies in the bank of the earlier words, failed on it. spi_marks now has a case for it. ENABLE holds the third stripe back, so both banks are idle and committed, and a level burst from L[30] of bank 0 runs on into bank 1 (the two level windows touch at 0x021F and 0x0220) and fails at L[1] of bank 1. The first three words take effect, both banks show their mark (01000), SPI_CRC_ERRORS reads 3, each bank's next COMMIT fails with 01101, the burst sent again intact lets both commit, and the third stripe is exposed code for code. With `+break=across` the burst goes through intact and the test fails with 7 errors. The test takes about 200 s, as before. The take-out table has a twelfth row for this rule:

```
baseline checked spi_marks:zero: passes (210 s)
marks          CAUGHT         spi_marks:zero  28529 errors, first: [964496667 ps] ERROR: bank 0 status 00001 after a failed command, expected 01000 (218 s)
marks_reached  CAUGHT         spi_marks:zero  2 errors, first: [2060496667 ps] ERROR: bank 0 status 00000 after a failed burst that left it, expected 01000 (225 s)
takeouts: 2 caught, 0 not caught, 0 could not run, of 2 (513 s)
```

This run used `--only marks_reached,marks` on the tree of d71b5f1, and the whole checked list of nine tests passed on a simulator built from the same tree.

### Data check take-outs, release run of a0fe4ce

`make takeouts` in the release run of a0fe4ce had 20 rows, the eight of the data check among them, and ended with 18 caught, 2 not caught, 0 could not run (10,207 s beside the rest of `make -j8 -k full`).

| Take-out | Test | Result |
|---|---|---|
| row_compare | sram_flip:zero,short_rot | caught, 23 errors |
| column_weights | sram_stuck:uniform,short_rot | caught, 1,809 errors |
| forwarding | data_one_word:zero,short_rot | caught, 12 errors |
| store_clear | data_long_short:zero,short1 | caught, 7 errors |
| sram_data_cause | sram_flip:zero,short_rot | caught, 1 error |
| held_writes | held_writes:zero | caught, 4 errors |
| lane_mark | sram_flip:zero,short_rot | not caught, the test passes |
| data_abort | sram_flip:zero,short_rot | not caught, the test passes |

The twelve rows of the checked words and the geometry were caught as before. The failing row of plain sram_flip belongs to frame 0, which is read before the lead-in strobe, so the stripe goes dark before any frame starts and neither the lanes' mark nor the frame assembler's data abort is reached. The two rows were moved to sram_flip with target=last, whose row is the last of a later frame's window, and run again alone (`takeout_top.py --only data_abort,lane_mark`, the RTL of a0fe4ce): the baseline passed in 301 s and both take-outs still passed (302 and 314 s). The frame was still ended with ABORT and DARK before its trailer, which leaves the sequencer's own reaction to the failed-row count as the path that ended it, so the top level sees the same frames with either path taken out. Each path is caught at unit level (tests/unit/lane/lane_mark_tb.sv and tests/unit/tx/tb_frame_asm_bad.sv, runs/data_check.md). At the top level a test would have to read the data abort count in the tx status, or the frame assembler's ABORT reason, to tell the two paths apart; that check was not written, and `make takeouts` fails on these two rows (README known issue 30).

### Data abort count and the in-band test (60228b4)

No port or register tells the two paths apart: TX_ABORTS counts every ABORT that the sequencer sends, also one that the frame assembler drops because a data abort has already ended that frame, and the data abort count is not in the register map. A probe copy of the checked simulator showed why the take-outs passed. In sram_flip with target=last the row stream flags the row at 1,611.78 us and the sequencer's ABORT reaches the frame assembler at 1,611.98 us, before any link has taken a CODE_BAD group, so the data abort count was 0 in every sram_* and check_first run on unchanged RTL. The specification allows this race.

Every top-level test now reads the frame assembler's data abort count at its end (`dut.u_core.data_aborts`, by hierarchical reference, left out of the gate-level build) and fails outside its expected range. The range is 0 to 0, and 0 to 1 in a data check test whose frame built from the first bad row started. The new option `+in_band` forces the sequencer's `sram_seen` to 0 during the first stripe, so the sequencer does not see the failed-row count. The lanes' mark and the data abort then have to end the frame alone, the expected count is exactly 1, and the sequencer reacts to the data abort count, a path that no top-level test reached before. With target=last, frame 0 then ends 24.68 us after the lead-in, against 16.89 us when the sequencer ends it. `sram_flip:zero,short_rot:target=last,in_band` is in the checked CI list, and both take-out rows run it with the Verilator error limit raised, because out_link.sv's own simulation check ("EOF or trailer of a frame that took a CODE_BAD group") otherwise stops the simulator before the testbench's verdict, and the script counts that as "could not run".

| Run (tree of eab87ac with these testbench changes) | Result |
|---|---|
| the 22 checked tests | 22 passed; 21 expect 0 data aborts, target=last 0 to 1, all read 0 |
| `+in_band` with target=last, the middle row and prefetch | 3 passed, 1 data abort each |
| first version of `+in_band`, whose force did not take effect in Verilator | all three failed on the new check: "0 frames ended for a failed row, expected 1 to 1" |
| `takeout_top.py --only lane_mark,data_abort` | baseline passes (235 s); both caught, `takeouts: 2 caught, 0 not caught, 0 could not run, of 2 (565 s)` |
| `takeout_top.py --self-test` | baseline passes; "0 caught, 1 not caught", status 1 (443 s) |
| smoke:zero and tx_reset:zero,short_rot in the main simulator | pass, 0 data aborts |

The data_abort take-out fails with 14 errors, among them frame 0 sent and shown as IMAGE, no flag log entry, and 0 data aborts against 1 expected. In the in-band run the abort comes about 8 us after the row flag, at the end of the frame, where the sequencer's abort comes about 0.2 us after it and cuts the frame short; this was not looked into further.

`tools/run_tests.py` exited 0 when it was given no tests. It now prints "FAIL no tests given" and exits 1, which was seen with an empty list.

### Long, short and long stripe at full length

`make -C tests/system long-short-long` builds the checked tests at 256 rows a frame and runs data_long_short on two new cases, tests/cases/long_full.cfg (two frames, 544 rows of 58 words) and short_full.cfg (one frame, 288 rows). Half 0 holds stripes 11, 13 and 15 (long, short, long) and half 1 stripes 12 and 14, so each half's store is cleared after a long stripe and refilled with a short one and the other way round. It passed in the working tree of 60228b4 in 3,708 s including the build, beside the release run:

```
after five stripes: SRAM_CHECK_ERRORS 0, SRAM_CHECK_FIRST 0000, SRAM_CHECK_ROW 0
link 0: 13 frames, IMAGE frames by stripe 4 3 0
sram: 690432 accesses checked on all slices
row stream: 116928 items checked in order
flag log: 0 entries in the test, 0 with SRAM_DATA
PASS data_long_short
```

With the two cases in the wrong order the test records its first error ("the second case is not the shorter one") and runs on, so the target's check was seen to fail only through a 600 s limit, with no PASS line. The target is part of `make full` from now on, and the release run, which started before it existed, did not run it.

In the release run of release 1.4 (clean clone of 60228b4) `make takeouts` caught every row, each test first passing on an unchanged copy:

```
lane_mark        CAUGHT         sram_flip:zero,short_rot:target=last,in_band,verilator+error+limit+100  14 errors, first: [2185196667 ps] ERROR: 0 entries in the flag log, expected 1 (279 s)
data_abort       CAUGHT         sram_flip:zero,short_rot:target=last,in_band,verilator+error+limit+100  14 errors, first: [2185196667 ps] ERROR: 0 entries in the flag log, expected 1 (203 s)
takeouts: 20 caught, 0 not caught, 0 could not run, of 20 (8190 s)
```
