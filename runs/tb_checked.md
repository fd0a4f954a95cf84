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
