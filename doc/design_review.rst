Pattern generator design review
===============================

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Rows R1 to R10 are the faults found
in the plan, and rows S1 to S4 further failing cases that the specification
settles. Each fix is part of the Pattern generator specification, and no
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Strobe k+1 comes 470 us after strobe k, 30 us after frame k's trailer. The driver flashes frame k with too little lead, and a DARK frame sent after the strobe is too late. A strobe at 430 us flashes a half-loaded frame.
     - serious
     - FLASH_PERMIT output. It rises 50 us after a good frame's trailer and falls at every strobe and fault, and the driver shows dark while it is low. The frame and the rest of its stripe go dark and the stripe is flagged.
     - top-level test early (strobe 20 us after the lead-in: flashed dark, stripe flagged, next stripe exposed); permit-guard window in the ctrl unit testbench
   * - R2
     - Frame k is late at a deadline of 450 us. ABORT waits behind up to a row of codes (1.7 us), so the DARK frame is complete only at 450.2 to 452 us, inside the driver's 50 us lead.
     - serious
     - DEADLINE defaults to 445 us. ABORT is injected at the serializer side of the code FIFOs, and ABORT plus DARK take under 2 us.
     - top-level test deadline (DEADLINE shorter than a frame: every frame aborted and sent dark, flagged, and the DARK frame that follows the ABORT complete on both links within 2 us of the strobe plus DEADLINE); frame assembler unit testbench (for every abort that kills a frame on link A, K30.7 loaded within 5 tx cycles of the abort and the DARK frame's last slot within 20)
   * - R3
     - The sram domain is reset alone for 1 us while stripe S+1 fills. About 30 words are lost, S+1 has already passed its CRC checks and is exposed with stale pixels. Half ownership could also fall back to its reset value.
     - serious
     - An sram or rx reset, a dropped word or a FIFO overflow during a fill flags the stripe in fill. Half ownership, stripe state and flags live in the ctrl domain, which only a board reset clears.
     - top-level test sram_reset (sram reset in mid-exposure: the stripe being exposed and the one in fill flagged and sent dark); top-level test sram_release (sram reset in mid-tile, no SRAM command during it and a write to the fill half as the first one after it, then a second reset that ends in the ctrl cycle of the last strobe while the fill is open, and the stripe after it exposed code for code; at the test's default start the second reset restarts the fill after the stripe's last word, and the stripe must still be logged under its own number); sram reset during a fill in the sbuf and ctrl unit testbenches
   * - R4
     - pix is reset alone in frame 10. The sram side's sent-row count stays at 2,940 while the pix side's released count returns to 0, so every later stripe starves or overruns the ring.
     - serious
     - A domain reset resets both sides of every crossing it touches, and both are released together. Row FIFO and row credit are also cleared at every stripe start.
     - top-level tests pix_reset and tx_reset (reset in mid-exposure, SPI access right after it, next stripe compared code for code) and rxa_reset and rxb_reset (one receiver reset during a fill: that stripe flagged, the next one exposed); top-level tests pix_release and tx_release (the first access after the reset on the domain's own port, a pix status read or the DARK frame on the driver links, then a second reset that ends so that the next stripe starts in the first ctrl cycle with pix back, or so that the last strobe's DARK request meets the reset's in the first cycle with tx back); top-level test rx_idle_reset (rx resets with no fill open flag nothing, and an rx_a status read judged between the release and the first snapshot is refused)
   * - R5
     - Link A's clock stops 20 us before the end of stripe S+1. Its end-of-stripe packet never comes, so the swap waits for ever, or the next stripe's packet completes the wrong stripe.
     - serious
     - Reception closes on both end-of-stripe packets, on a later stripe number on either link, or at the end of the old exposure. End-of-stripe packets carry the stripe number. An incomplete stripe is flagged.
     - top-level test rxstop (link A stopped 5 us during the next stripe's reception: that stripe closes incomplete, goes dark and is flagged)
   * - R6
     - A write floor of one slot in four gives 23.3 M words a second at 70% efficiency, below the 35.6 M line-rate input. An uncapped 110-row prefetch refill (91 us) then leaves a backlog of about 1,120 words, more than two 512-word FIFOs hold.
     - serious
     - Read bursts are capped at one source row (58 words) and writes take priority while a write FIFO holds more than 256 words. The specification derives the FIFO depth from the burst length.
     - full-length run r6 (runs/tb_system_rates.md): a 10-frame stripe at line rate, 738 words into each write FIFO during the first prefetch refill, peak level 4 words against the derived bar of 22; peak write-FIFO fill 261 of 512 under a 120 M words/s stress in the sbuf unit testbench
   * - R7
     - A 70-frame stripe is 112.5 Mbit. At exactly 3.15 Gb/s it takes 35.7 ms to arrive, longer than the 35.5 ms of its predecessor's exposure, so frame 0 of every such stripe is late.
     - serious
     - The rasterizer rate needed for each stripe length is stated (48 frames at 3.15 Gb/s with the 288-row window, 3.17 Gb/s for 70 frames, against 3.60 Gb/s of link payload). A stripe that is still arriving when its predecessor's exposure ends is closed by that end, flagged INCOMPLETE and sent dark, and the stripe after it starts at its own lead-in strobe. LATE_SWAP is left for a swap that something else holds back past the lead-in strobe.
     - full-length runs (runs/tb_system_rates.md): rate70, two consecutive 70-frame stripes at 3.17 Gb/s, every code compared and no dark frame; r7, the second 70-frame stripe at exactly 3.15 Gb/s, goes dark for all its strobes with cause INCOMPLETE and the stripe after it is exposed clean; r7-short in the same form at 2.0 Gb/s
   * - R8
     - The lead-in strobe of a stripe has no frame of its own, so the driver flashes whatever it still holds, the previous stripe's last frame or its power-up contents.
     - serious
     - The board sends a DARK frame after every stripe's last frame and after reset, and FLASH_PERMIT is low at the lead-in strobe.
     - every top-level test checks the dark flash at each lead-in strobe and the DARK frame after the last frame
   * - R9
     - Stripe n+1's rotation, origin and tables can only be written while stripe n is exposed, so stripe n's remaining frames would use them. The gain and offset table alone, 2,048 words of 24 SCK cycles, takes 4.9 ms over SPI at 10 MHz.
     - serious
     - Per-stripe registers and all tables have two banks, switched with the half. An interrupt tells the controller when a bank is idle.
     - top-level test two (second stripe's bank loaded during the first exposure, both compared code for code)
   * - R10
     - Only SRAM1 and SRAM2 had the extra pipeline register, so a read would take pixels 0 to 5 from address A+1 and pixels 6 to 17 from A.
     - minor
     - Every slice has the same pipeline depth in both directions.
     - every top-level test checks every SRAM access slice by slice against the stripe
   * - S1
     - A dose outside the level table (CS above L[31] or below L[0]) charges every mirror with the difference, which is discharged as stray light into the next dark area.
     - serious
     - The corrected dose is clamped to L[0]..L[31] before the residue is added, and the row residue B is clamped to -8,192..8,191, which bounds abs(E) at 14,564.
     - model test bright_area_leaves_no_residue and top-level test smoke on case saturate
   * - S2
     - A pix reset loses the strobe count, so the next stripe is exposed one or more strobes out of place.
     - serious
     - The strobe count and stripe position live in the ctrl domain with their own strobe synchronizer and count through every other domain's reset. pix receives only frame starts. After a pix reset the rest of the stripe is dark and flagged, and the next stripe starts at its own lead-in strobe.
     - top-level test pix_reset (the next stripe starts at its own lead-in strobe and matches the model); pix reset after strobe 20 of a 49-frame stripe in the ctrl unit testbench
   * - S3
     - A bank can swap in while the controller is still loading it. A full load (594 grid values, 2,048 column values, 32 levels, the bank registers, the yaw entries and COMMIT, 2,763 words of 24 SCK cycles at 10 MHz) takes 6.65 ms, longer than a 10-frame stripe's 5.5 ms.
     - serious
     - COMMIT register, written last with the stripe number. A bank that is uncommitted or committed for another number at the swap sends its whole stripe dark and flagged. Writes to the bank in use are rejected.
     - top-level test uncommitted (writes to the bank in use rejected and counted, a bank committed for another stripe number sent dark and flagged at the swap, the stripe after it exposed); uncommitted and mismatched banks in the ctrl unit testbench
   * - S4
     - A strobe just before FLASH_PERMIT rises gives a dark flash that nobody flags. The driver samples the permit at the strobe, but the sequencer sees the strobe about 0.15 us later, when the permit is already high.
     - serious
     - A strobe counts as good only if the permit had been high for PERMIT_GUARD (200 ns by default, more than the strobe latency plus the driver's skew) when the strobe was detected. Any other strobe is early.
     - ctrl unit testbench (strobes 50 ns before, 30 ns and 300 ns after the permit rises); top-level test early covers the plain early strobe; top-level test permit_sweep (one strobe a frame from 300 ns before to 300 ns after the rise in 15 ns steps: every strobe that the driver can have seen with the permit low is flagged EARLY, and every strobe that counts had the permit high for PERMIT_GUARD)

Two risks were not raised as faults, because no failure could be shown
without data sheet figures: the SRAM interface timing at 133 MHz and the
75 MHz error-diffusion loop on speed grade 7. They are covered by External
interface timing and by the out-of-context timing runs.

Stage yaw
---------

The per-frame stage-yaw correction of the second release was reviewed in the
same way before its RTL was written. Rows Y1 to Y4 are the faults found in
its plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The plan moved the lanes' row window WS(k) with the yaw shift of YB_k, while the stripe buffer controller forms WS(k) for the row stream from Y0, PITCH and ROW_OFS alone. With Y0 at 16.0 rows, a pitch of 256 rows, no rotation and YAW[1] of +16,777 (or just +1), YB_1 lies just below row 272, the lanes take the window from row 255 and the row stream sends from row 256. Frame 1 is built one row off and flashed unflagged.
     - serious
     - WS(k) = ((Y0 + k*PITCH) >> 24) + ROW_OFS on both sides, without yaw. YB_k is used in Y only, and its shift is counted in the row skew c*SIN + (c - 512)*DC of the window and ring sums.
     - top-level test smoke on case yaw_row (whole-row Y0, yaw of +1, -1, +200, -200 and +-16,777 units, every code compared); model test of the row window (YAW[1] of +-1 and +-16,777 leave WS(k) unchanged)
   * - Y2
     - Frame 0 of a stripe has no previous frame to hide its yaw products behind. With the swap's load finishing 0.3 us before the lead-in strobe, two 16-step serial products (0.64 us) are not done, and frame 0 goes out with the old stripe's yaw, 2 mrad wrong with +1 and -1 mrad and a row off at the field edges, unflagged.
     - serious
     - Frame 0's values are formed as the last step of the working-set load at the swap, so a lead-in strobe before they are ready is a late swap (LATE_SWAP) like any other. A frame start waits until its values are formed.
     - top-level tests yaw_swap (load of a stripe with opposite yaw ending just before the lead-in strobe, frame 0 compared code for code) and yaw_swap_late (strobe just before the load ends, stripe dark and flagged LATE_SWAP, the stripe after it exposed); the sequencer's assertion that every frame start carries its own frame's values
   * - Y3
     - A combined rule abs(SIN) + abs(YAW) <= 167,772 refuses stripes that a board without yaw accepts. SIN at 10 mrad with YAW[3] = 200 is refused with PARAMS, and so is every rewrite with the same yaw.
     - minor
     - abs(YAW[k]) <= 16,777 is checked on its own at COMMIT for k below FRAMES. With Y1 fixed, 10 mrad of rotation and 1 mrad of yaw give 10.74 rows of skew, Y within -14.75 to 270.75 rows, and the window and ring sums hold. The X0 range narrows to 6.8 to 13.3 pixels.
     - top-level test smoke on case yaw_max (10 mrad with +-16,777 units, accepted and exposed); top-level test yaw_limit (an entry of 16,778 below FRAMES refused at COMMIT with BANK_STATUS bit 2 and the stripe flagged PARAMS, the same entry above FRAMES accepted, an index above 69 refused with status bit 2); model limit tests
   * - Y4
     - The resource rule counted LUT4s and flops, but the 2 x 70 x 16-bit yaw table maps to about 36 to 40 LUT RAM cells, whose write ports take about 200 LUT sites that neither count shows.
     - minor
     - The change is counted in nextpnr's packed LUT sites (logic and LUT RAM) and flops, from the same out-of-context runs of the coordinate generator and the control plane before and after.
     - `make budget` (runs/ooc_yaw_budget.md)

Checked configuration and stripe geometry
-----------------------------------------

The checked SPI words and the stripe geometry checks of the third release
were reviewed in the same way before their RTL was written. Rows G1 to G6 are
the faults found in the plan, and G4 was also a fault of release 1.1 itself.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A single write of X0_1 loses an SCK edge to a runt in its data word, so only 23 bits arrive before CS_N rises. The port drops the partial word without a CRC compare, counts nothing, and COMMIT passes with the X0 of two stripes before. An extra edge that doubles a bit passes the CRC one time in 256 and leaves a 25th bit, which is dropped the same way.
     - serious
     - The port counts the SCK edges of each transaction. A write that does not end on a whole 24-bit word fails its check, with status bit 3, SPI_CRC_ERRORS and the bank marks.
     - top-level test spi_check (bit errors in a command, a data word and a CRC, then a lost and an added SCK edge in the last word of a single write of X0_1 and of a burst, each refused, counted in SPI_CRC_ERRORS and shown in status bit 3, the bank's next COMMIT failing and the one after passing); ctrl unit testbench tb_ctrl_checks, groups partial_word (a lost, an added and a doubled edge in single writes, and a lost edge in a burst) and mark_burst (X0_1 with a lost and an added edge marking its bank)
   * - G2
     - A bit error in the command of a 594-word grid burst writes nothing and marks no bank, because its address cannot be trusted, so COMMIT of stripe 43 passes with stripe 41's grid. A burst after COMMIT whose first word fails writes nothing and leaves the commit standing, and the swap takes the bank.
     - serious
     - A failed command marks every bank not in use, and a failed burst marks each bank that its words reached. A mark withdraws the commit at once and fails the bank's next COMMIT (BANK_STATUS bits 2 and 3).
     - top-level test spi_marks (a failed command and a failed burst into a committed bank, the swap flagging UNCOMMITTED, the next COMMIT failing with BANK_STATUS bits 2 and 3, a rewrite committing and the stripe after it exposed code for code); tb_ctrl_checks, groups mark_command (failed write and read commands and a command cut after 5 edges), mark_burst (bursts failing in one bank and across both), mark_in_use, mark_swap and mark_stops_check
   * - G3
     - The board removed a flag log entry after the last bit of FLAG_CAUSE, but it cannot see the master's CRC check. Noise turns FLAG_STRIPE 41 into 45, the master reads again, finds the log empty, and stripe 41 is never rewritten.
     - serious
     - Reads have no side effects. A write of the stripe number to FLAG_ACK removes the oldest entry, and only if the numbers match.
     - top-level test flag_read (corrupted FLAG_STRIPE and FLAG_CAUSE reads caught by the master's CRC, the entry read again, a FLAG_ACK with a wrong number removing nothing with status bit 2, the right numbers removing the entries in order); tb_ctrl_checks, groups reads_no_side_effects, flag_ack and flag_ack_meets_entry
   * - G4
     - Release 1.1 took STRIPE_WORDS in the stripe buffer controller only from the exposure-start command, after the fill had opened. After a change to 64 the first stripe of 544 rows was judged against 31,552 words, received 34,816 and went dark. With ENABLE cleared, a complete stripe that waits while STRIPE_WORDS changes from 58 to 60 was exposed at 60 words a row, unflagged.
     - serious
     - The fill-start command carries STRIPE_WORDS, and the fill and the stripe's exposure use that copy. A change before the fill has taken a word starts the fill again, and the swap flags GEOMETRY when the register no longer equals the copy.
     - top-level test stripe_words (STRIPE_WORDS changed from 58 to 1 while the first fill is open and empty and later to 64, both stripes exposed code for code, and the change to 64 made while a received stripe waits for ENABLE, which goes dark with GEOMETRY); tb_ctrl_checks, group geometry_words (the restart before the first word, GEOMETRY after it and with ENABLE cleared, and an exposure that keeps its own copy while the next fill starts again)
   * - G5
     - STRIPE_WORDS 64 with 17,952 rows needs 1,148,928 words, more than a half, and the 20-bit address wraps rows 16,384 to 17,951 onto rows 0 to 1,567 with every count matching. A header computed with first row 64 in place of 128 writes a tile over another one and leaves rows 128 to 191 from an earlier stripe, again with every count and bound matching.
     - serious
     - STRIPE_ROWS x STRIPE_WORDS is checked against the half at the swap. The stripe buffer controller sums the half addresses that it writes and compares the sum with N(N-1)/2 at the close. Tile bounds and the end-of-stripe rows are checked as well.
     - top-level tests geometry_half (STRIPE_ROWS of 18,078 rows of 58 words closing INCOMPLETE only and 18,079 rows GEOMETRY as well), geometry_tiles (a tile past STRIPE_WORDS, one past the last row and one placed over another tile, each failing only its own rule) and geometry_rows (8 rows more and 16 fewer than STRIPE_ROWS into a half that holds an earlier stripe); tb_ctrl_checks, groups geometry_rows (end-of-stripe rows against STRIPE_ROWS and the size of a half at the swap) and geometry_words (16,384 and 16,385 rows of 64 words); stripe buffer unit testbench tb_sbuf_geometry (a tile over another, two moves that cancel and pass, a move that only the upper half of the sum sees, the column bit, the row end, and a count mismatch that leaves the sum unjudged)
   * - G6
     - The plan gave GEOMETRY cause bit 13, which is LATE_SWAP, so the controller could not tell a late swap, which a rewrite cures, from a size mismatch, which comes back with every rewrite.
     - minor
     - GEOMETRY is cause bit 14.
     - top-level tests geometry_rows, geometry_tiles, geometry_half and stripe_words, which require cause bit 14 in the flag log entry and allow no bit outside the expected ones (0x4000, or 0x4002 with INCOMPLETE in geometry_half). The unit tests compare with the RTL's own cause constant and do not cover this row.

Stripe buffer data check
------------------------

The stripe buffer data check and the held global writes of the fourth release
were reviewed in the same way before their RTL was written. Rows D1 to D3 are
the faults found in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan's row entry was the XOR of the words' plain CRC-8s. The CRC's linear part is the same in every column, so an error that repeats in an even number of words of a row cancels. With SRAM0's DQ5 stuck at 0 in a field at level 63, all 58 words of every row carry the same error and every row passes, while every 18th mirror column is flashed at 31 in place of 63. A slice captured a cycle late gives each word the XOR of two neighbours, which telescopes to the row's two end words. These lie in the margin and often agree, so whole rows of wrong data pass.
     - serious
     - Each word's CRC is multiplied by alpha^column in GF(2^8) before it is added, so the entry acts as a CRC of the whole row. The same error in up to 64 consecutive words (up to 254) can no longer cancel, and the specification names exactly the column sets that still do and gives the stuck DQ5 case as its worked example.
     - tests/unit/sbuf, the data check unit tests (a stuck data line on a uniform field and on vertical lines, a late slice, a flipped bit, a lost write, and a pattern that the specification says escapes); top-level tests sram_stuck and sram_late, each on a uniform field and on a vertical line pattern, and sram_flip, sram_addr and sram_lost, each requiring the frame built from the bad row to go out as ABORT and DARK, the rest of the stripe dark with SRAM_DATA alone in the flag log, and the next stripe exposed code for code; sram_flip with the failed-row count hidden from the sequencer (in_band), in which the lanes' mark and the frame assembler's data abort must end the frame alone
   * - D2
     - Clearing the 32 entries of a group of rows at its first write stalls the write stream. With link A sending one-word tiles at rows 0, 32, ..., 17,920 and link B sending full rows, every A word waits for a 32-cycle clear, B is served at about 7.4 M words a second while 16.7 M arrive, and B's write FIFO overflows after about 55 us, so a good stripe is flagged DROP.
     - serious
     - A half's store is cleared in bulk, all 16 EBRs in parallel in 2,048 sram cycles, as soon as the half is no longer read: after the row stream's last row, when the exposure is stopped (a dark stripe), after an sram reset, and when a fill starts again. A fill takes no word while its store clears, and the specification shows that the write FIFOs hold what arrives meanwhile.
     - tests/unit/sbuf, the data check unit tests (one word a cycle with the row changing every cycle, a fill that waits for its store to clear, an sram reset that clears both stores, and a long, a short and a long stripe in one half); top-level tests data_one_word (one-word tiles alternating between the links, and on link A against full rows on link B, with no DROP and no SRAM_DATA) and data_long_short (a long, a short and a long stripe in one half with no SRAM_DATA)
   * - D3
     - The plan held the first failing row "since the last read", which gave a read a side effect. A read that returns a snapshot taken just before a failure, or one whose MISO CRC fails and that the master repeats, re-arms the register, and the failure is never seen. Half 0, row 0 also read the same as no failure at all.
     - minor
     - The first failure is held with a valid bit (SRAM_CHECK_FIRST bit 15) until the controller writes SRAM_CHECK_ACK, and reads change nothing.
     - top-level test check_first (the first failure read twice, once with a MISO CRC error, before the clearing write, and STRIPE_ROWS above 32,768 refused at COMMIT); tests/unit/sbuf, the data check unit tests (first failure held and cleared by the acknowledge only)

Faults found in release 1.4
---------------------------

Four faults were found in the RTL of release 1.4 after its release run. Each
has a test that fails on release 1.4 and passes on the fifth release.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Packets of one- or two-word tiles sent back to back overran the link receiver. The deskew started a packet only while the deframer showed ready, and the deframer held ready low for about four rx cycles after each packet's last slot, so a packet of N slots took 2N + 6 rx cycles and more against 2.5(N + 1) on the wire. The pair FIFOs filled, and words, CRCs and the end-of-stripe packet were lost.
     - serious
     - The next packet starts in the cycle after a close, while the deframer finishes the last one. A packet now takes 2N + 2 rx cycles and the multiply wait, which leaves 1.5 cycles or more a packet for every tile shape and STRIPE_WORDS from 1 to 64.
     - top-level test back_to_back (one-word tiles at STRIPE_WORDS 4 on link A, two-word tiles at 64 on link B, no idle); tests/unit/rx, six back-to-back shapes
   * - F2
     - A frame window wider than the rows sent by the frame's end stopped the row stream for good. At the end of a frame the lanes release the whole window, the released count passes the stream's sequence number, and the credit difference wrapped negative, so no credit came back and the stripe went dark with DEADLINE.
     - serious
     - A released count ahead of the sequence number gives credit. A count left from the previous stripe is kept out by a flag that is set once the new stripe's count has been seen at or below the sequence number.
     - top-level test window (100 rows on 16-row frames in CI, 359 rows on full frames in make full, each with an early and a late lead-in strobe)
   * - F3
     - The bank registers lost their power-up values in synthesis. The initial block set them through a loop with a computed index, which the synthesis front end did not evaluate, so FRAMES, COS_HI, ROW_OFS and ROW_COUNT read 0 on the device while every RTL simulation showed the documented values.
     - serious
     - Each default is set by its own line, which synthesis keeps in the LUT RAM's initial contents.
     - every smoke test reads both banks right after power-up against the Power-up column, at gate level too (make gate, make gate-full)
   * - F4
     - An rx reset reached the other link's write FIFO through logic in the same sram cycle. Link A's FIFO read side was reset asynchronously from the ctrl request, and its empty flag fed link B's FIFO enable and the link pick, which rx_a does not reset, so link B's head and count could go out of step. A pix reset or stripe clear reached the frame assembler's request flops the same way through the code FIFOs.
     - serious
     - Each side of a FIFO crossing takes the far domain's reset at its own clock edges (a synchronous clear since F5), and every FIFO flag and level comes from flops that this clear holds (Clock and reset plan, Crossing resets).
     - tools/reset_check.py on the synthesized netlist in CI (3,555 violating endpoint bits on release 1.4, none now) and its planted designs in tests/cases/reset_crossing

Faults found in release 1.5
---------------------------

Two faults were found in release 1.5 after its release run. Each has a check
or test that fails on release 1.5 and passes on the sixth release.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - A far domain's reset still reached another domain's logic between its clock edges in the routed design. The synchronized request drove the LSR pins of a FIFO side's flops asynchronously, nextpnr has no LSR-to-Q arc, and the path on through the cleared flops into logic that the reset does not clear (link A's head from an rx_b reset, the frame assembler from a pix reset or the stripe clear) ran past the period: 8.04 ns against 7.5 in sram and 10.49 against 8.33 in tx on seed 1.
     - serious
     - Every FIFO and count side is cleared synchronously, on the flops' LSR pins in synchronous mode, by its own domain's reset and the far domain's, each through a two-flop synchronizer, and the pointer synchronizers have three stages (Clock and reset plan, Crossing resets).
     - the crossing check's far-reset timing on every routed seed (fails on release 1.5's seed 1); tools/reset_check.py on the synthesized netlist and its planted designs
   * - F6
     - A COMMIT of the bank leaving use, judged in the ctrl cycle of the swap decision, was accepted with status 0, and the load that the swap started next cycle took over the walker, so the bank's check never ran and BANK_STATUS stayed 0x0.
     - serious
     - A COMMIT of either bank holds the swap in its cycle, so the check starts and the swap waits for it.
     - tests/unit/ctrl tb_ctrl_meet, commit_at_swap (a COMMIT from five cycles before to five after the swap decision)
